#!/usr/bin/env bash
# Four-state run of dpc_top from reset: fails when a control output is unknown.
# Usage: scripts/fourstate_top.sh [RTL_DIR]   (default: rtl of this checkout)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
work=$root/build/fourstate_top
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$work"
rm -f "$work/sim.vvp" "$work/sim.log"

# the kit's cell file is read in place for the clock gate
if ! iverilog -g2012 -gno-assertions -o "$work/sim.vvp" -s top_fourstate_tb \
    "$rtl"/common/*.sv "$rtl"/models/*.sv "$rtl"/mast/*.sv "$rtl"/top/*.sv \
    "$cells" "$root/tb/top_fourstate_tb.sv" > "$work/compile.log" 2>&1; then
  grep -v -e "sorry:" -e "warning:" "$work/compile.log"
  exit 1
fi

vvp -n "$work/sim.vvp" > "$work/sim.log"
grep -E "^(unknown|FOURSTATE|ru0_tvalid never)" "$work/sim.log" || true
grep -q "^FOURSTATE PASS" "$work/sim.log"
