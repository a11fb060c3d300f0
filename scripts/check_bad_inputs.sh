#!/usr/bin/env bash
# each own check must fail on a known bad input
set -u
cd "$(dirname "$0")/.."
work=build/bad_inputs
rm -rf "$work"
mkdir -p "$work"
status=0

expect_failure() {
  local name=$1
  local pattern=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "MISS $name: the check passed on a bad input"
    status=1
  elif ! grep -q "$pattern" "$work/$name.log"; then
    echo "MISS $name: the check failed without '$pattern'"
    status=1
  else
    echo "caught $name"
  fi
}

# partition reset: dl_credit left without its reset
cp -r rtl/mast "$work/mast"
sed -i "138{/dl_credit <= 1'b0;/d}" "$work/mast/mast_dl_ingress.sv"
cmp -s rtl/mast/mast_dl_ingress.sv "$work/mast/mast_dl_ingress.sv" && { echo "MISS fourstate_mast: the patch did not apply"; status=1; }
expect_failure fourstate_mast "FOURSTATE FAIL" bash scripts/fourstate_mast.sh "$work/mast"

# top reset: egress occupancy left without its reset
cp -r rtl "$work/rtl"
sed -i "40{/count <= '0;/d}" "$work/rtl/top/top_ru_egress.sv"
cmp -s rtl/top/top_ru_egress.sv "$work/rtl/top/top_ru_egress.sv" && { echo "MISS fourstate_top: the patch did not apply"; status=1; }
expect_failure fourstate_top "FOURSTATE FAIL" bash scripts/fourstate_top.sh "$work/rtl"

# partition floorplan: one pin moved to the far edge and one flop made SLVT
openroad -python -no_init -exit scripts/make_bad_pin.py build/dpc_mast/7_scan_stitch.odb "$work/bad_pin.odb" > "$work/make_bad_pin.log" 2>&1
expect_failure check_floorplan "MISS pin dl_valid" env DESIGN=dpc_mast openroad -python -no_init -exit scripts/check_floorplan.py "$work/bad_pin.odb"
expect_failure check_floorplan_vt "MISS 1 SLVT sequential" env DESIGN=dpc_mast openroad -python -no_init -exit scripts/check_floorplan.py "$work/bad_pin.odb"

# partition utilization: ten points of unconnected buffers added to the placed database
openroad -python -no_init -exit scripts/make_bad_utilization.py build/dpc_mast/7_scan_stitch.odb "$work/bad_utilization.odb" > "$work/make_bad_utilization.log" 2>&1
expect_failure check_floorplan_utilization "MISS utilization .* above 53%" env DESIGN=dpc_mast openroad -python -no_init -exit scripts/check_floorplan.py "$work/bad_utilization.odb"

# partition scan shift: chain 5 two flops shorter than listed
expect_failure scan_shift_dpc_mast "^FAIL chain 5 (dpc_mast)" bash scripts/scan_shift.sh dpc_mast --stage 7_scan_stitch --break-chain 5

# flat timing: the top's extraction with every capacitance twenty times its value
# it needs both levels' sign-off runs, which CI does not make
top_out=build/signoff/dpc_top
partition_out=build/signoff/dpc_mast
if [ -f "$top_out/layout/final.v" ] && [ -f "$partition_out/layout/final.v" ]; then
  mkdir -p "$work/top_out/layout" "$work/top_out/parasitics"
  ln -sf "$(pwd)/$top_out/layout/final.v" "$work/top_out/layout/final.v"
  for spef in SS FF; do
    awk '/^\*D_NET/ { $3 = $3 * 20 } /^\*CAP/ { cap = 1 } /^\*(RES|END)/ { cap = 0 }
      cap && NF >= 3 && $1 ~ /^[0-9]+$/ { $NF = $NF * 20 } { print }' \
      "$top_out/parasitics/$spef.spef" > "$work/top_out/parasitics/$spef.spef"
  done
  expect_failure flat_timing "FLAT TIMING FAIL" env FLAT_WORK="$work/flat_timing" \
    bash scripts/flat_timing.sh "$work/top_out" "$partition_out"
else
  echo "skipped flat_timing: no sign-off run of both levels under build/signoff"
fi

exit $status
