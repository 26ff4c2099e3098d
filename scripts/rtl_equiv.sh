#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# rtl_equiv.sh : sequential equivalence of one RTL module against an earlier
# commit's version of it
#
#   scripts/rtl_equiv.sh MODULE REFERENCE [CANDIDATE_FILE]
#
# The module's file at the commit REFERENCE is the gold design, and
# CANDIDATE_FILE (by default the working tree's rtl/MODULE.sv) the gate
# design. Yosys matches their registers by name and proves every output and
# register input equal with equiv_simple and equiv_induct. The script fails
# unless equiv_status reports no unproven cell; a missing commit, file or
# tool, or a run that ends without that line, fails as well.
# -----------------------------------------------------------------------------
set -u
module="${1:?module}"
reference="${2:?reference commit}"
candidate="${3:-rtl/$module.sv}"
root="$(cd "$(dirname "$0")/.." && pwd)"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

if ! git -C "$root" show "$reference:rtl/$module.sv" > "$work/gold.sv"; then
  echo "RTL-EQUIV FAIL: rtl/$module.sv not found at $reference"
  exit 1
fi
[ -f "$candidate" ] || { echo "RTL-EQUIV FAIL: $candidate not found"; exit 1; }
sed "s/^module $module\b/module ${module}_gold/" "$work/gold.sv" > "$work/gold_renamed.sv"
sed "s/^module $module\b/module ${module}_gate/" "$candidate" > "$work/gate.sv"

# The clock gate's cell model is the bench's
cat > "$work/equiv.ys" <<YS
read_slang $root/rtl/imber_ecr_pkg.sv $root/rtl/clock_gate.sv $root/tb/ICGx1_ASAP7_75t_R.sv $work/gold_renamed.sv $work/gate.sv --top ${module}_gold --top ${module}_gate
proc
opt_clean
setattr -mod -unset top *
flatten
async2sync
equiv_make ${module}_gold ${module}_gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status
YS
yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1
status=$?
summary="$(grep -E 'Of those cells [0-9]+ are proven and [0-9]+ are unproven' "$work/equiv.log" | tail -1)"
echo "RTL-EQUIV $module against $reference: ${summary:-no equiv_status summary (yosys exit $status)}"
if [ $status -ne 0 ] || ! echo "$summary" | grep -qE ' and 0 are unproven'; then
  grep -E '^ERROR|Unproven \$equiv' "$work/equiv.log" | head -20
  echo "RTL-EQUIV FAIL"
  exit 1
fi
echo "RTL-EQUIV PASS"
