#!/usr/bin/env bash
set -euo pipefail

netlist=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
sim=${GATE_BENCH_SIM:-$out/sim}
threads=${THREADS:-4}
build_limit=${GATE_BENCH_BUILD_LIMIT:-3600}
run_limit=${GATE_BENCH_RUN_LIMIT:-900}
only=${GATE_BENCH_RUNS:-}
starts=(${GATE_BENCH_STARTS:-seed101 seed102 seed103 ones})

fail() {
  echo "GATE BENCH FAIL: $*"
  exit 1
}

elapsed() {
  echo "$1: $(( $(date +%s) - $2 )) s"
}

# INPUTS
for tool in verilator yosys python3 timeout md5sum; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
own_models=($root/checks/gate_bench_cells.v $root/checks/idle_power_cells.v)
models=(
  "${own_models[@]}"
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $root/views/clkmul_pll.v
)
for file in $liberty "${models[@]}" $root/tb/vcs_tb.sv $root/checks/gate_bench_start.sv $root/checks/gate_bench_models.sh \
    $root/design.json; do
  [ -s "$file" ] || fail "$file is missing"
done
[ -s "$netlist" ] || fail "netlist $netlist is missing"
mkdir -p $out

# RUN LIST
# The runs are those of sign-off's bench check, read from design.json. GATE_BENCH_RUNS keeps the runs whose test
# name it lists.
mapfile -t runs < <(python3 -c '
import json, sys
for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(plusargs)
' $root/design.json) || fail "bench plusargs not read from design.json"
[ ${#runs[@]} -gt 0 ] || fail "no bench runs in design.json"
if [ -n "$only" ]; then
  selected=()
  for plusargs in "${runs[@]}"; do
    test_name=$(sed -E 's/^\+test=([^ ]+).*/\1/' <<< "$plusargs")
    [[ " $only " == *" $test_name "* ]] && selected+=("$plusargs")
  done
  [ ${#selected[@]} -gt 0 ] || fail "none of the runs $only is in design.json"
  runs=("${selected[@]}")
fi
for start in "${starts[@]}"; do
  [[ "$start" =~ ^(seed[1-9][0-9]*|ones)$ ]] || fail "start $start is neither seedN nor ones"
done
echo "netlist $netlist, ${#runs[@]} runs from ${#starts[@]} starts (${starts[*]})"

# SNAPSHOT
start_time=$(date +%s)
cp $netlist $out/design.v

# CELL MODELS
# Combinational cells come from the functions of the kit's Liberty view, as in the idle power check. Every cell that
# the Liberty view gives a flop, latch or state table is removed from that set, since its reset would act only on an
# edge, and the netlist's sequential cells must all be among the own models (gate_bench_cells.v for the reset flops
# and latches, idle_power_cells.v for the clock gates).
yosys -q -l $out/cells.log -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/liberty_cells.v" \
  || fail "yosys could not read $liberty"
mapfile -t sequential < <(python3 -c '
import re, sys
cell = None
sequential = []
for line in open(sys.argv[1]):
    name = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
    if name:
        cell = name.group(1)
    elif cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) and cell not in sequential:
        sequential.append(cell)
kept = []
inside = False
for line in open(sys.argv[2]):
    name = re.match(r"module\s+(\S+?)\s*\(", line)
    if name:
        inside = name.group(1) in sequential
    if not inside:
        kept.append(line)
    if line.startswith("endmodule"):
        inside = False
open(sys.argv[3], "w").writelines(kept)
print("\n".join(sequential))
' $liberty $out/liberty_cells.v $out/cells.v) || fail "sequential cells not read from $liberty"
[[ " ${sequential[*]} " == *" sg13g2_sdfrbpq_1 "* ]] || fail "no sequential cells found in $liberty"
for cell in "${sequential[@]}"; do
  ! grep -qE "^ *module +$cell *\(" $out/cells.v || fail "sequential cell $cell still in $out/cells.v"
done

used=$(grep -oE '^ *[A-Za-z_][A-Za-z0-9_$]* +(\\[^ ]+|[A-Za-z_][A-Za-z0-9_$]*) *\(' $out/design.v \
  | awk '$1 != "module" {print $1}' | sort -u)
[ -n "$used" ] || fail "no cells found in $netlist"
used_sequential=()
for cell in $used; do
  if [[ " ${sequential[*]} " == *" $cell "* ]]; then
    grep -qE "^ *module +$cell *\(" "${own_models[@]}" || fail "sequential cell $cell has no reviewed model"
    used_sequential+=($cell)
  else
    grep -qE "^ *module +$cell *\(" $out/cells.v "${models[@]}" || fail "no simulation model for cell $cell"
  fi
done

# Verilator keeps the first of two modules with one name, so a duplicate would hide a model.
duplicates=$(cat $out/cells.v "${models[@]}" | sed -nE 's/^ *module +([A-Za-z_][A-Za-z0-9_$]*).*/\1/p' | sort | uniq -d)
[ -z "$duplicates" ] || fail "modules defined twice: $duplicates"

echo "sequential cells: ${used_sequential[*]}, all from own models"
$root/checks/gate_bench_models.sh $out/model_test $root/checks/gate_bench_cells.v \
  || fail "the reset flop and latch models failed their test"

# SIMULATOR
# Every four-state variable without an initial value is set at power-up from +verilator+rand+reset, which needs
# --x-initial unique. The build is kept while the content of its sources and options stays the same.
sources=($out/cells.v "${models[@]}" $out/design.v $root/tb/vcs_tb.sv $root/checks/gate_bench_start.sv)
options=(--binary --timing --x-initial unique -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN
  -Wno-ZERODLY -Wno-TIMESCALEMOD -MAKEFLAGS OPT_FAST=-O1 --top-module vcs_tb)
{ cat "${sources[@]}"; echo "${options[@]}"; } | md5sum > $out/sim_sources.md5.new
if ! cmp -s $out/sim_sources.md5.new $sim/sources.md5 || [ ! -x $sim/vcs_tb ]; then
  rm -rf $sim
  step=$(date +%s)
  timeout $build_limit verilator "${options[@]}" -j $threads --Mdir $sim -o vcs_tb "${sources[@]}" \
    > $out/verilator.log 2>&1 || { tail -n 20 $out/verilator.log; fail "Verilator build failed"; }
  mv $out/sim_sources.md5.new $sim/sources.md5
  elapsed "verilator build" $step
else
  rm $out/sim_sources.md5.new
  echo "verilator build: reused, sources unchanged"
fi

# RUNS
# One job per run and start, THREADS at a time. Each job leaves its log and its wall time.
start_options() {
  case $1 in
    ones) echo "+verilator+rand+reset+1" ;;
    seed*) echo "+verilator+rand+reset+2 +verilator+seed+${1#seed}" ;;
  esac
}

run_name() {
  sed -E -e 's/^\+test=//' -e 's/ \+/ /g' <<< "$1"
}

log_name() {
  echo "$(run_name "$1" | tr -c 'A-Za-z0-9=\n' '_' | tr -d '=')_$2"
}

step=$(date +%s)
mkdir -p $out/runs
jobs_running=0
for plusargs in "${runs[@]}"; do
  for start in "${starts[@]}"; do
    log=$out/runs/$(log_name "$plusargs" $start)
    rm -f $log.log $log.status $log.time
    (
      began=$(date +%s)
      status=0
      timeout $run_limit $sim/vcs_tb $plusargs $(start_options $start) > $log.log 2>&1 || status=$?
      echo $status > $log.status
      echo $(( $(date +%s) - began )) > $log.time
    ) &
    jobs_running=$(( jobs_running + 1 ))
    if [ $jobs_running -ge $threads ]; then
      wait -n || true
      jobs_running=$(( jobs_running - 1 ))
    fi
  done
done
wait
elapsed "bench runs" $step

# RESULTS
# A run passes only with the bench's pass line, no fail line, status 0 and the power-up value its start asks for.
failed=0
passed=0
declare -A fingerprints
for plusargs in "${runs[@]}"; do
  test_name=$(sed -E 's/^\+test=([^ ]+).*/\1/' <<< "$plusargs")
  for start in "${starts[@]}"; do
    log=$out/runs/$(log_name "$plusargs" $start)
    label="$(run_name "$plusargs"), start $start"
    status=$(cat $log.status 2> /dev/null || echo none)
    seconds=$(cat $log.time 2> /dev/null || echo "?")
    fingerprint=$(grep -m1 -oE '^START [0-9a-f]{16}$' $log.log | cut -d' ' -f2 || true)
    simulated=$(grep -m1 -oE '\$finish at [0-9.]+ ?[munp]?s' $log.log | sed 's/\$finish at //' || true)
    reason=""
    if [ "$status" = 124 ]; then
      reason="stopped after $run_limit s"
    elif [ "$status" != 0 ]; then
      reason="ended with status $status"
    elif ! grep -q "^test $test_name, seed " $log.log; then
      reason="the bench did not start test $test_name"
    elif [ -z "$fingerprint" ]; then
      reason="no power-up value printed"
    elif [ "$start" = ones ] && [ "$fingerprint" != ffffffffffffffff ]; then
      reason="power-up value $fingerprint, not all ones"
    elif [ "$start" != ones ] && [[ "$fingerprint" =~ ^(0{16}|f{16})$ ]]; then
      reason="power-up value $fingerprint, not random"
    elif grep -q "^BENCH FAIL" $log.log; then
      errors=$(grep -oE "^BENCH FAIL [0-9]+ errors" $log.log | tail -n 1 | cut -d' ' -f3 || true)
      reason="bench: ${errors:-?} errors, first $(grep -m1 "^BENCH FAIL" $log.log | sed 's/^BENCH FAIL //')"
    elif [ "$(grep -c '^BENCH PASS$' $log.log)" -ne 1 ]; then
      reason="no pass line"
    fi
    if [ "$start" != ones ] && [ -n "$fingerprint" ]; then
      fingerprints[$start]=$fingerprint
    fi
    if [ -z "$reason" ]; then
      echo "GATE BENCH PASS $label: $simulated simulated, $seconds s"
      passed=$(( passed + 1 ))
    else
      echo "GATE BENCH FAIL $label: $reason ($log.log)"
      failed=$(( failed + 1 ))
    fi
  done
done

# Two random starts with the same power-up value would mean the seed was not applied.
distinct=$(printf '%s\n' "${fingerprints[@]}" | sort -u | wc -l)
if [ ${#fingerprints[@]} -gt 0 ] && [ "$distinct" -ne ${#fingerprints[@]} ]; then
  echo "GATE BENCH FAIL: random starts share a power-up value (${fingerprints[*]})"
  failed=$(( failed + 1 ))
fi

elapsed "gate bench check" $start_time
total=$(( ${#runs[@]} * ${#starts[@]} ))
[ $(( passed + failed )) -ge $total ] || fail "$(( passed + failed )) results for $total runs"
if [ $failed -eq 0 ]; then
  echo "GATE BENCH PASS: $passed of $total runs and starts passed on $netlist"
else
  echo "GATE BENCH FAIL: $failed failed, $passed of $total runs and starts passed on $netlist"
  exit 1
fi
