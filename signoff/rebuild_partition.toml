# -----------------------------------------------------------------------------
# rebuild_partition.toml : sign-off configuration of the hardened partition
# -----------------------------------------------------------------------------

include = "signoff/rebuild_partition.limits.toml"
design  = "designs/rebuild_partition.json"

[files]
synth = "build/rebuild_partition/1_synth.v"
odb   = "build/rebuild_partition/6_final.odb"
gds   = "build/rebuild_partition/6_final.gds"

# Accumulator memory: own model with plain writes and the Liberty's two ports
[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Coefficient memory of the top, needed where the bench tests the partition in place
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# Scan flops are swapped in at the floorplan and chains stitched at global
# placement, so the netlists differ from the RTL only in shift mode.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# =============================================================================
# Timing modes and port budgets
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rebuild_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rebuild_partition.shift.sdc"]

# Coefficient straight from the top's coefficient SRAM
[[timing.port]]
name      = "in_coef"
modes     = ["func"]
input_ns  = [0.0, 0.600]

# Beat input and bank status
[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 0.377]
output_ns = [0.0, 0.566]

# Drain handshake with the egress arbiter
[[timing.port]]
name      = "out_*"
modes     = ["func"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.620]

# Reset from a register of the top below the partition
[[timing.port]]
name      = "core_rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.620]

# Scan wired from the top's south ports
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.720]
output_ns = [0.0, 0.720]

# Shift mode, every port
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
