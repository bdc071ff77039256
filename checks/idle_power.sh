#!/usr/bin/env bash
set -euo pipefail

odb=$1
netlist=$2
spef=$3
out=$4
root=$(cd "$(dirname "$0")/.." && pwd)
limit=${IDLE_POWER_LIMIT:-0.15}
windows_filter=${IDLE_POWER_WINDOWS_FILTER:-}
sim=${IDLE_POWER_SIM:-$4/sim}
threads=${THREADS:-4}
time_limit=${IDLE_POWER_TIME_LIMIT:-3600}
sdc=$root/flow/constraints/vcs_chip_func.sdc

fail() {
  echo "IDLE POWER FAIL: $*"
  exit 1
}

elapsed() {
  echo "$1: $(( $(date +%s) - $2 )) s"
}

# INPUTS
for tool in verilator yosys openroad timeout md5sum; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
models=(
  $root/checks/idle_power_cells.v
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $root/views/clkmul_pll.v
)
for file in $liberty "${models[@]}" $root/tb/vcs_tb.sv $root/checks/idle_power_window.sv $root/checks/idle_power.tcl $sdc \
    $root/views/clkmul_pll_typ_1p20V_25C.lib $odb; do
  [ -s "$file" ] || fail "$file is missing"
done
[ -z "$netlist" ] || [ -s "$netlist" ] || fail "netlist $netlist is missing"
mkdir -p $out

# SNAPSHOT
# The flow may rewrite its database while this check runs, so the check works on its own copy.
start=$(date +%s)
cp $odb $out/design.odb
if [ -n "$netlist" ]; then
  cp $netlist $out/design.v
  echo "netlist $netlist, database $odb"
else
  cat > $out/write_netlist.tcl <<EOF
read_db $out/design.odb
write_verilog $out/design.v
EOF
  openroad -exit -no_init $out/write_netlist.tcl > $out/write_netlist.log 2>&1 || fail "writing the netlist of $odb failed"
  [ -s $out/design.v ] || fail "no netlist written from $odb"
  echo "netlist written from the database $odb"
fi

# CELL MODELS
# Standard cells are simulated from the functions in the kit's Liberty view, because Verilator ignores the edge rows
# of the flop primitives in the kit's Verilog view. The clock gates have only a statetable there and the bond pads
# have no Verilog view, so idle_power_cells.v models them.
yosys -q -l $out/cells.log -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
  || fail "yosys could not read $liberty"
for cell in $(grep -oE '^ *[A-Za-z_][A-Za-z0-9_$]* +(\\[^ ]+|[A-Za-z_][A-Za-z0-9_$]*) *\(' $out/design.v \
    | awk '$1 != "module" {print $1}' | sort -u); do
  grep -qE "^ *module +$cell *\(" $out/cells.v "${models[@]}" || fail "no simulation model for cell $cell"
done

# SIMULATOR
# Rebuilt only when the content of a source changes, since the build takes about ten minutes. The self-test
# shares the build.
sources=($out/cells.v "${models[@]}" $out/design.v $root/tb/vcs_tb.sv $root/checks/idle_power_window.sv)
# The pads' inout pin drives a chip input, which Verilator reports as ASSIGNIN and otherwise simulates as a wire.
options=(--binary --timing --trace-vcd --trace-underscore -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN
  -Wno-ASSIGNIN -Wno-ZERODLY -Wno-TIMESCALEMOD -MAKEFLAGS OPT_FAST=-O1 --top-module vcs_tb)
{ cat "${sources[@]}"; echo "${options[@]}"; } | md5sum > $out/sim_sources.md5.new
if ! cmp -s $out/sim_sources.md5.new $sim/sources.md5 || [ ! -x $sim/vcs_tb ]; then
  rm -rf $sim
  step=$(date +%s)
  timeout $time_limit verilator "${options[@]}" -j $threads --Mdir $sim -o vcs_tb "${sources[@]}" \
    > $out/verilator.log 2>&1 || { tail -n 20 $out/verilator.log; fail "Verilator build failed"; }
  mv $out/sim_sources.md5.new $sim/sources.md5
  elapsed "verilator build" $step
else
  rm $out/sim_sources.md5.new
  echo "verilator build: reused, sources unchanged"
fi

# WINDOWS
step=$(date +%s)
timeout $time_limit $sim/vcs_tb +test=workload > $out/bench.log 2>&1 || { tail -n 20 $out/bench.log; fail "the workload run crashed or timed out"; }
grep -q "^BENCH PASS" $out/bench.log || { grep "BENCH FAIL" $out/bench.log | head; fail "the workload run did not pass on the netlist"; }
grep -E "^FIGURE (load|idle)_(start|end)_ns " $out/bench.log | awk '{print $2, $3}' > $out/windows.txt
elapsed "workload run" $step
windows=$out/windows.txt
if [ -n "$windows_filter" ]; then
  windows=$out/windows_filtered.txt
  $windows_filter $out/windows.txt $windows || fail "$windows_filter failed"
  echo "windows passed through $windows_filter"
fi
declare -A figure
while read -r name value; do
  figure[$name]=$value
done < $windows
for name in load_start_ns load_end_ns idle_start_ns idle_end_ns; do
  [[ "${figure[$name]:-}" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "window limit $name not found in $windows"
done
awk -v a="${figure[load_start_ns]}" -v b="${figure[load_end_ns]}" -v c="${figure[idle_start_ns]}" -v d="${figure[idle_end_ns]}" \
  'BEGIN { exit !(a < b && c < d && (b <= c || d <= a)) }' || fail "the windows are empty or overlap"
echo "load window ${figure[load_start_ns]} to ${figure[load_end_ns]} ns, idle window ${figure[idle_start_ns]} to ${figure[idle_end_ns]} ns"

# ACTIVITY
# One run per window, each dumping from its start and stopping the bench at its end.
step=$(date +%s)
jobs_running=()
for window in load idle; do
  rm -f $out/$window.vcd
  timeout $time_limit $sim/vcs_tb +test=workload +window_start_ns=${figure[${window}_start_ns]} \
    +window_end_ns=${figure[${window}_end_ns]} +window_file=$out/$window.vcd > $out/dump_$window.log 2>&1 &
  jobs_running+=($!)
done
status=0
for job in "${jobs_running[@]}"; do
  wait $job || status=1
done
jobs_running=()
[ $status -eq 0 ] || fail "a dump run crashed or timed out"
for window in load idle; do
  grep -q "^WINDOW " $out/dump_$window.log || { tail -n 5 $out/dump_$window.log; fail "the $window dump did not end at its window"; }
  [ -s $out/$window.vcd ] || fail "no $window VCD"

  # The first time stamp must be the window start and the last within a fabric_clk half period of its end.
  first=$(grep -m1 '^#' $out/$window.vcd | tr -d '#')
  last=$(tail -c 2000000 $out/$window.vcd | grep '^#' | tail -n 1 | tr -d '#')
  grep -q '^\$timescale 1ps' $out/$window.vcd || fail "$window VCD is not in ps"
  awk -v first=$first -v last=$last -v s=${figure[${window}_start_ns]} -v e=${figure[${window}_end_ns]} \
    'BEGIN { exit !(first == s * 1000 && last <= e * 1000 && last > e * 1000 - 10000) }' \
    || fail "$window VCD covers $first to $last ps, not the window"
  echo "$window VCD $(du -h $out/$window.vcd | cut -f1), $first to $last ps"

  # The timer's VCD reader takes an identifier that starts with # after a real value for a time stamp, and stops
  # (stoll). On run route-17 the bench's spi_request_t got the identifier #/). Real values belong to the bench's own
  # variables, never to a net of the netlist, so their changes are dropped.
  sed -i '/^r/d' $out/$window.vcd
done
elapsed "dump runs" $step

# POWER
step=$(date +%s)
half=$(( threads > 1 ? threads / 2 : 1 ))
for window in load idle; do
  rm -f $out/$window.power
  POWER_WINDOW=$window POWER_ODB=$out/design.odb POWER_SDC=$sdc POWER_VCD=$out/$window.vcd POWER_SPEF=$spef \
    POWER_RESULT=$out/$window.power POWER_CLOCK_TREE=${IDLE_POWER_CLOCK_TREE:-0} THREADS=$half \
    timeout $time_limit openroad -exit -no_init $root/checks/idle_power.tcl > $out/power_$window.log 2>&1 &
  jobs_running+=($!)
done
status=0
for job in "${jobs_running[@]}"; do
  wait $job || status=1
done
for window in load idle; do
  grep -E "^(window|parasitics|IDLE POWER FAIL)" $out/power_$window.log || true
  grep -E "^\[ERROR" $out/power_$window.log && status=1
  [ -s $out/$window.power ] || status=1
done
[ $status -eq 0 ] || fail "the power analysis failed (see $out/power_load.log and $out/power_idle.log)"
elapsed "power analysis" $step

# RATIO
read -r _ load_mw _ <<< "$(cat $out/load.power)"
read -r _ idle_mw _ <<< "$(cat $out/idle.power)"
parasitics=$(awk '{print $7}' $out/load.power | tr _ ' ')
ratio=$(awk -v i=$idle_mw -v l=$load_mw 'BEGIN { printf "%.4f", i / l }')
printf "standard-cell power at the typical corner, parasitics %s\n" "$parasitics"
printf "  load %.3f mW, idle %.3f mW, idle / load %.2f%% (limit %.0f%%)\n" $load_mw $idle_mw \
  $(awk -v r=$ratio 'BEGIN { print 100 * r }') $(awk -v l=$limit 'BEGIN { print 100 * l }')
elapsed "idle power check" $start
if awk -v r=$ratio -v l=$limit 'BEGIN { exit !(r <= l) }'; then
  echo "IDLE POWER PASS: idle is ${ratio} of load"
else
  echo "IDLE POWER FAIL ratio: idle is ${ratio} of load, above ${limit}"
  exit 1
fi
