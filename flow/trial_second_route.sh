#!/bin/bash
# Trial of a second route that keeps the first route's wires (runs/second_route.rst); not a stage of make.
# Usage: flow/trial_second_route.sh DIR THREADS, from the project's root, where DIR holds a first route's
# detail_route.odb. It runs the ECO stages on DIR with their extraction in sessions of their own (copies of
# flow/eco_move.tcl and flow/eco_repair.tcl in DIR/flow without their extract_corners line, since extraction in the
# session that writes a database rewrites its wire ends, DRT-1010), then flow/eco_route_incremental.tcl and
# flow/eco_final.tcl. Logs and times go to DIR/logs.
set -euo pipefail
dir=$(realpath "$1")
threads=$2
export BUILD=$dir THREADS=$threads PLL_LIB=views/clkmul_pll_slow_1p08V_125C.lib
openroad="openroad -exit -no_init"
func=flow/constraints/vcs_chip_func.sdc
shift_sdc=flow/constraints/vcs_chip_shift.sdc
test -f "$dir/detail_route.odb" || { echo "trial: $dir/detail_route.odb not found"; exit 1; }
rm -rf "$dir/flow"
cp -r flow "$dir/flow"
for file in eco_move eco_repair; do
  grep -q '^extract_corners ' "$dir/flow/$file.tcl" || { echo "trial: no extract_corners line in $file.tcl"; exit 1; }
  sed -i 's/^extract_corners .*/# extracted by flow\/extract.tcl ahead of this session (trial)/' "$dir/flow/$file.tcl"
done
mkdir -p "$dir/logs" "$dir/reports"
step() {
  local name=$1
  shift
  echo "$name $(date +%T)"
  /usr/bin/time -f "%e s %M kB" -o "$dir/logs/$name.time" "$@" > "$dir/logs/$name.log" 2>&1 ||
    { tail -n 20 "$dir/logs/$name.log"; exit 1; }
}
step extract_move env EXTRACT_ODB="$dir/detail_route.odb" EXTRACT_DIR="$dir/eco_move" $openroad "$dir/flow/extract.tcl"
step eco_move env SDC=$func $openroad "$dir/flow/eco_move.tcl"
step extract_repair env EXTRACT_ODB="$dir/eco_move.odb" EXTRACT_DIR="$dir/eco" $openroad "$dir/flow/extract.tcl"
step eco_repair env SDC=$func $openroad "$dir/flow/eco_repair.tcl"
step eco_shift_hold env SDC=$shift_sdc $openroad "$dir/flow/eco_shift_hold.tcl"
step snapshot env TRIAL_STEP=snapshot $openroad "$dir/flow/eco_route_incremental.tcl"
step eco_route env TRIAL_STEP=route $openroad "$dir/flow/eco_route_incremental.tcl"
step eco_final_extract env EXTRACT_ODB="$dir/eco_route.odb" EXTRACT_DIR="$dir/eco_final" $openroad "$dir/flow/extract.tcl"
step eco_final env SDC=$func $openroad "$dir/flow/eco_final.tcl"
echo "trial: done $(date +%T)"
