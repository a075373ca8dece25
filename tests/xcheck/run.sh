#!/usr/bin/env bash
# Four-state reset check of a gate-level rpe netlist under Icarus, in both reset release orders.
# --self-test shows that a copy with the reset input of the axi_arvalid logic left open fails, and --rtl
# tries the RTL instead.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

case "${1:-}" in
  "") mode=check ;;
  --self-test) mode=self-test ;;
  --rtl) mode=rtl ;;
  *)
    echo "usage: tests/xcheck/run.sh [--self-test | --rtl]" >&2
    exit 2
    ;;
esac

netlist=${NETLIST:-build/rpe/final.v}
run_limit=${XCHECK_TIMEOUT:-600}
max_jobs=${XCHECK_JOBS:-2}
planted_output=axi_arvalid
out=build/xcheck
export TMPDIR=/tmp
export PYTHONDONTWRITEBYTECODE=1

stop() {
  echo "XCHECK FAIL: $*"
  exit 1
}

seconds_since() {
  echo "$(( $(date +%s) - $1 )) s"
}

# tools
for tool in yosys python3 tclsh iverilog vvp timeout; do
  command -v "$tool" > /dev/null || stop "$tool is not on PATH"
done
mkdir -p "$out"

# cases: name, plusargs
# The core-first runs hold the crossing's power-up request at each level, see README.rst.
cases=(
  "apb_first|"
  "core_first_request0_ack0|+core_first"
  "core_first_request0_ack1|+core_first +ack_high"
  "core_first_request1_ack0|+core_first +request_high"
  "core_first_request1_ack1|+core_first +request_high +ack_high"
)

compile_bench() {
  local dir=$1
  shift
  local start
  start=$(date +%s)
  if ! iverilog -g2012 -s rpe_xcheck_tb "$@" -o "$dir/xcheck.vvp" tests/xcheck/rpe_xcheck_tb.sv \
      > "$dir/compile.log" 2>&1; then
    tail -n 20 "$dir/compile.log"
    stop "Icarus could not compile the design, see $dir/compile.log"
  fi
  echo "icarus compile: $(seconds_since "$start")"
}

# Runs each named case in its own folder, two at a time. A time-out fails the case.
run_cases() {
  local dir=$1
  shift
  local case name plusargs
  for case in "$@"; do
    while (( $(jobs -pr | wc -l) >= max_jobs )); do
      wait -n || true
    done
    name=${case%%|*}
    plusargs=${case#*|}
    mkdir -p "$dir/$name"
    rm -f "$dir/$name/status"
    (
      start=$(date +%s)
      status=0
      # shellcheck disable=SC2086
      timeout "$run_limit" vvp -n "$dir/xcheck.vvp" $plusargs > "$dir/$name/xcheck.log" 2>&1 || status=$?
      echo "$status $(( $(date +%s) - start ))" > "$dir/$name/status"
    ) &
  done
  wait
}

# Prints a case's result and sets status to the exit code of its run.
case_result() {
  local log=$1/xcheck.log
  local seconds=-
  status=1
  [[ -f $1/status ]] && read -r status seconds < "$1/status"
  echo "== $(basename "$1"): simulation $seconds s, exit $status"
  if (( status == 124 )); then
    echo "the simulation did not finish within $run_limit s"
  fi
  grep -m 20 '^unknown: ' "$log" || true
  grep -E '^(resets|resolved|unknown in|XCHECK)' "$log" || true
}

passed() {
  (( status == 0 )) && grep -q '^XCHECK PASS' "$1/xcheck.log"
}

# RTL, which Icarus 13 cannot elaborate at present
if [[ $mode == rtl ]]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  for file in "${rtl[@]}"; do
    [[ -f $file ]] || stop "RTL file $file does not exist"
  done
  mkdir -p "$out/rtl"
  compile_bench "$out/rtl" "${rtl[@]}" tb/models/*.sv tests/scan/icg_model.v
  run_cases "$out/rtl" "${cases[0]}" "core_first|+core_first"
  failed=0
  for name in apb_first core_first; do
    case_result "$out/rtl/$name"
    passed "$out/rtl/$name" || failed=$((failed + 1))
  done
  (( failed == 0 )) || stop "$failed of 2 RTL cases failed, see $out/rtl"
  exit 0
fi

# The flow can write a new netlist during the run, so the check works on its own copy.
[[ -f $netlist ]] || stop "netlist $netlist does not exist"
cp "$netlist" "$out/netlist.v"
echo "netlist: $netlist"

# cell models from the SS Liberty of every Vt in use, as for the scan shift simulation
[[ -n ${FLOW_HOME:-} ]] || stop "FLOW_HOME is not set"
start=$(date +%s)
liberty=$(printf 'source flow/rpe/setup.tcl\nsource flow/lib/kit.tcl\nputs [cell_liberty SS]\n' | tclsh) \
  || stop "cannot list the Liberty files"
read -r -a liberty <<< "$liberty"
reads=""
for file in "${liberty[@]}"; do
  [[ -f $file ]] || stop "Liberty file $file does not exist"
  reads+="read_liberty -ignore_miss_func $file; "
done
yosys -q -l "$out/models.log" -p "${reads}write_verilog -noattr $out/cells.v" > /dev/null \
  || stop "Yosys could not build the cell models, see $out/models.log"
echo "cell models: $(grep -c '^module' "$out/cells.v") from ${#liberty[@]} Liberty files in $(seconds_since "$start")"
models=("$out/cells.v" tests/scan/icg_model.v tb/models/*.sv)

if [[ $mode == check ]]; then
  # every cell modelled, and every model against its Liberty function
  start=$(date +%s)
  python3 tests/xcheck/check_models.py --netlist "$out/netlist.v" --liberty "${liberty[@]}" \
    --models "${models[@]}" --bench "$out/cell_check_tb.v" > "$out/models_check.log" 2>&1 \
    || { cat "$out/models_check.log"; stop "the netlist cannot be simulated with these models"; }
  if ! iverilog -g2012 -o "$out/cell_check.vvp" "$out/cell_check_tb.v" "$out/cells.v" tests/scan/icg_model.v \
      > "$out/cell_check.log" 2>&1; then
    cat "$out/cell_check.log"
    stop "Icarus could not compile the cell check"
  fi
  vvp -n "$out/cell_check.vvp" >> "$out/cell_check.log" 2>&1 || true
  grep -m 10 '^cell mismatch' "$out/cell_check.log" || true
  grep -q '^CELLS PASS' "$out/cell_check.log" || stop "cell models disagree with Liberty, see $out/cell_check.log"
  tail -n 1 "$out/models_check.log"
  grep '^CELLS PASS' "$out/cell_check.log"
  echo "model checks: $(seconds_since "$start")"

  python3 tests/xcheck/resolve_nodes.py --netlist "$out/netlist.v" --out "$out/resolve.sv" \
    || stop "cannot name the crossing's power-up nodes in the netlist"
  compile_bench "$out" -s rpe_xcheck_resolve "$out/resolve.sv" "$out/netlist.v" "${models[@]}"
  run_cases "$out" "${cases[@]}"
  failed=0
  for case in "${cases[@]}"; do
    name=${case%%|*}
    case_result "$out/$name"
    if [[ $case == *+core_first* ]] && ! grep -q '^resolved: ' "$out/$name/xcheck.log"; then
      echo "$name: FAIL, the power-up nodes were not resolved"
      failed=$((failed + 1))
    elif passed "$out/$name"; then
      echo "$name: pass"
    else
      echo "$name: FAIL"
      failed=$((failed + 1))
    fi
  done
  (( failed == 0 )) || stop "$failed of ${#cases[@]} cases failed, see $out/<case>/xcheck.log"
  echo "XCHECK PASS: all ${#cases[@]} cases"
  exit 0
fi

# self-test: the reset input of the logic behind one control output is left open, which must fail the check
tests=$out/selftest
mkdir -p "$tests"
start=$(date +%s)
python3 tests/xcheck/plant_unknown.py --netlist "$out/netlist.v" --liberty "${liberty[@]}" \
  --output "$planted_output" --out "$tests/netlist.v" > "$tests/plant.log" 2>&1 \
  || { cat "$tests/plant.log"; echo "XCHECK SELF-TEST FAIL: no broken copy"; exit 1; }
cat "$tests/plant.log"
echo "broken copy: $(seconds_since "$start")"

python3 tests/xcheck/resolve_nodes.py --netlist "$tests/netlist.v" --out "$tests/resolve.sv" \
  || { echo "XCHECK SELF-TEST FAIL: cannot name the crossing's power-up nodes in the broken copy"; exit 1; }
compile_bench "$tests" -s rpe_xcheck_resolve "$tests/resolve.sv" "$tests/netlist.v" "${models[@]}"

# one case of each release order
selftest_cases=("${cases[0]}" "${cases[3]}")
run_cases "$tests" "${selftest_cases[@]}"
missed=0
for case in "${selftest_cases[@]}"; do
  name=${case%%|*}
  case_result "$tests/$name"
  if (( status != 0 )) && grep -q "^unknown: $planted_output " "$tests/$name/xcheck.log" \
      && grep -q 'XCHECK FAIL' "$tests/$name/xcheck.log"; then
    echo "$name: $planted_output was reported unknown and the check failed (exit $status)"
  else
    echo "$name: the copy with an open reset on $planted_output passed, see $tests/$name/xcheck.log"
    missed=$((missed + 1))
  fi
done
if (( missed == 0 )); then
  echo "XCHECK SELF-TEST PASS: both release orders fail on the broken copy"
  exit 0
fi
echo "XCHECK SELF-TEST FAIL: $missed of ${#selftest_cases[@]} cases passed the broken copy"
exit 1
