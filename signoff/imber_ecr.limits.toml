# Imber-ECR top level: limits from the Imber-ECR specification
kind = "block"
kit = "asap7"
cells = 82000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x32 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "rebuilt_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.943]
output_ns = [0.0, 0.943]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.943]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "stripe_cycles_at_64_lanes"
value = "bench_stripe_cycles * bench_lanes / 64"
max = 640

[[goal]]
figure = "die_area_um2"
max = 104700
