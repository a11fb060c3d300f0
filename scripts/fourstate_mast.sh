#!/usr/bin/env bash
# Four-state run of dpc_mast from reset: fails when a control output is unknown.
# Usage: scripts/fourstate_mast.sh [MAST_RTL_DIR]   (default: rtl/mast of this checkout)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
mast=$(cd "${1:-$root/rtl/mast}" && pwd)
work=$root/build/fourstate_mast
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$work"
rm -f "$work/sim.vvp" "$work/sim.log"

iverilog -g2012 -gno-assertions -o "$work/sim.vvp" -s mast_fourstate_tb \
  "$root"/rtl/common/*.sv "$root"/rtl/models/*.sv "$mast"/*.sv \
  "$cells" "$root/tb/mast_fourstate_tb.sv" 2>&1 | grep -v "sorry: ifnone\|sorry: constant selects\|cannot be synthesized" || true
test -s "$work/sim.vvp"

vvp -n "$work/sim.vvp" | tee "$work/sim.log"
grep -q "^FOURSTATE PASS" "$work/sim.log"
