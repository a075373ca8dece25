#!/usr/bin/env bash
# Scan shift simulation of a gate-level rpe netlist. With --self-test it shows that broken copies fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

case "${1:-}" in
  "") mode=check ;;
  --self-test) mode=self-test ;;
  *)
    echo "usage: tests/scan/run.sh [--self-test]" >&2
    exit 2
    ;;
esac

netlist=${NETLIST:-build/rpe/final.v}
simulator=${SIMULATOR:-verilator}
threads=${THREADS:-8}
out=build/scan
export TMPDIR=/tmp
export PYTHONDONTWRITEBYTECODE=1

stop() {
  echo "SCAN FAIL: $*"
  exit 1
}

seconds_since() {
  echo "$(( $(date +%s) - $1 )) s"
}

# tools and inputs
for tool in yosys python3 tclsh iverilog vvp; do
  command -v "$tool" > /dev/null || stop "$tool is not on PATH"
done
case $simulator in
  verilator) command -v verilator > /dev/null || stop "verilator is not on PATH" ;;
  icarus) ;;
  *) stop "SIMULATOR is '$simulator', not verilator or icarus" ;;
esac
[[ -n ${FLOW_HOME:-} ]] || stop "FLOW_HOME is not set"
[[ -f $netlist ]] || stop "netlist $netlist does not exist"
mkdir -p "$out"

# cell models from the SS Liberty of every Vt in use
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

# Trace, cell check and shift simulation of one netlist into one folder. The ICG model is an
# argument so that the self-test can swap in a broken one.
scan_check() {
  local netlist=$1 dir=$2 icg_model=$3
  local start status
  mkdir -p "$dir"
  rm -f "$dir"/chains.* "$dir"/shift_*.log "$dir"/trace_*.txt

  # chains from the netlist
  start=$(date +%s)
  status=0
  python3 tests/scan/check_netlist.py --netlist "$netlist" --liberty "${liberty[@]}" \
    --models "$out/cells.v" "$icg_model" tb/models/*.sv --out "$dir" > "$dir/check_netlist.log" 2>&1 || status=$?
  cat "$dir/check_netlist.log"
  echo "chain trace: $(seconds_since "$start")"
  if (( status != 0 )); then
    echo "SCAN FAIL: the netlist check failed, see $dir/check_netlist.log and $dir/chains.txt"
    return 1
  fi

  # every model against its Liberty function
  if ! iverilog -g2012 -o "$dir/cell_check.vvp" "$dir/cell_check_tb.v" "$out/cells.v" "$icg_model" \
      > "$dir/cell_check.log" 2>&1; then
    cat "$dir/cell_check.log"
    echo "SCAN FAIL: Icarus could not compile the cell check"
    return 1
  fi
  vvp -n "$dir/cell_check.vvp" >> "$dir/cell_check.log" 2>&1 || true
  grep -m 10 '^cell mismatch' "$dir/cell_check.log" || true
  if ! grep -q '^CELLS PASS' "$dir/cell_check.log"; then
    grep '^CELLS' "$dir/cell_check.log" || true
    echo "SCAN FAIL: cell models disagree with Liberty, see $dir/cell_check.log"
    return 1
  fi
  grep '^CELLS PASS' "$dir/cell_check.log"

  # shift simulation
  local sources=(tests/scan/scan_tb.sv "$netlist" "$out/cells.v" "$icg_model" tb/models/*.sv)
  local plusargs
  read -r -a plusargs <<< "$(tr '\n' ' ' < "$dir/chains.args")"
  local runs=()
  start=$(date +%s)
  if [[ $simulator == verilator ]]; then
    # C++ at -O0 builds five times faster, and the run stays around a second.
    rm -rf "$dir/verilator"
    if ! verilator --binary --timing -j "$threads" --x-assign unique --x-initial unique \
        -Wno-fatal -Wno-lint -Wno-style --top-module scan_tb -Mdir "$dir/verilator" -o scan_sim \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" "${sources[@]}" > "$dir/verilator.log" 2>&1; then
      tail -20 "$dir/verilator.log"
      echo "SCAN FAIL: Verilator could not build the simulation, see $dir/verilator.log"
      return 1
    fi
    echo "verilator build: $(seconds_since "$start")"

    # Verilator has no unknown value, so every run starts its flops from a different
    # state: all zero, all one and random. A stage that does not shift shows as a mismatch.
    local init states=(zero one random)
    for init in 0 1 2; do
      start=$(date +%s)
      timeout 1800 "$dir/verilator/scan_sim" "${plusargs[@]}" +trace="$dir/trace_$init.txt" \
        +verilator+rand+reset+$init +verilator+seed+1 > "$dir/shift_$init.log" 2>&1 || true
      echo "shift run from the ${states[init]} state: $(tail -n 5 "$dir/shift_$init.log" | grep -m 1 '^SHIFT' || echo 'no result'), $(seconds_since "$start")"
      runs+=("$init")
    done
  else
    if ! iverilog -g2012 -s scan_tb -o "$dir/shift.vvp" "${sources[@]}" > "$dir/icarus.log" 2>&1; then
      tail -20 "$dir/icarus.log"
      echo "SCAN FAIL: Icarus could not compile the simulation, see $dir/icarus.log"
      return 1
    fi
    echo "icarus compile: $(seconds_since "$start")"
    start=$(date +%s)
    timeout 3600 vvp -n "$dir/shift.vvp" "${plusargs[@]}" +trace="$dir/trace_x.txt" \
      > "$dir/shift_x.log" 2>&1 || true
    echo "shift run, four-state: $(tail -n 5 "$dir/shift_x.log" | grep -m 1 '^SHIFT' || echo 'no result'), $(seconds_since "$start")"
    runs+=(x)
  fi

  local run failed=0
  grep '^chain' "$dir/shift_${runs[-1]}.log" | sort -V || true
  for run in "${runs[@]}"; do
    if [[ $(tail -n 5 "$dir/shift_$run.log" | grep -c '^SHIFT PASS') != 1 ]]; then
      grep -m 20 -E '^(mismatch|unknown)' "$dir/shift_$run.log" || tail -5 "$dir/shift_$run.log"
      echo "shift run $run failed, see $dir/shift_$run.log"
      failed=1
    fi
  done

  # length and polarity seen at scan_out
  if ! python3 tests/scan/shift_report.py --chains "$dir/chains.txt" --trace "$dir/trace_${runs[-1]}.txt"; then
    failed=1
  fi
  if (( failed )); then
    echo "SCAN FAIL: the shift simulation failed"
    return 1
  fi
  return 0
}

if [[ $mode == check ]]; then
  if scan_check "$netlist" "$out" tests/scan/icg_model.v; then
    echo "SCAN PASS: every chain of $netlist shifts"
    exit 0
  fi
  exit 1
fi

# self-test: each broken copy must fail with its own message
tests=$out/selftest
mkdir -p "$tests"
python3 tests/scan/check_netlist.py --netlist "$netlist" --liberty "${liberty[@]}" \
  --models "$out/cells.v" tests/scan/icg_model.v tb/models/*.sv --out "$tests" > "$tests/good.log" 2>&1 \
  || { tail -5 "$tests/good.log"; echo "SCAN SELF-TEST FAIL: $netlist itself fails the chain check"; exit 1; }

refused=0
expect() {
  local name=$1 log=$2 pattern=$3
  if grep -qE "$pattern" "$log"; then
    echo "$name: $(grep -m 1 -E "$pattern" "$log" | sed 's/^ *//')"
    refused=$(( refused + 1 ))
  else
    echo "$name: no line matches '$pattern', see $log"
  fi
}

for fault in moved clock enable; do
  mkdir -p "$tests/$fault"
  python3 tests/scan/break_netlist.py --netlist "$netlist" --chains "$tests/chains.txt" \
    --fault "$fault" --out "$tests/$fault/final.v" | sed "s/^/$fault: /"
done

# scan input moved to another chain: chain 2 is cut and chain 3 forks
scan_check "$tests/moved/final.v" "$tests/moved" tests/scan/icg_model.v > "$tests/moved/run.log" 2>&1 || true
expect moved "$tests/moved/run.log" '^error: chain 2: cut after'
expect moved "$tests/moved/run.log" '^error: chain 3: .* drives 2 scan inputs'

# flop of a clk chain on the pclk tree
scan_check "$tests/clock/final.v" "$tests/clock" tests/scan/icg_model.v > "$tests/clock/run.log" 2>&1 || true
expect clock "$tests/clock/run.log" '^error: chain 1 mixes clocks: clk \([0-9]+\), pclk \(1\)'

# clock gate model that ignores SE
mkdir -p "$tests/model"
sed 's/ENA | SE/ENA/' tests/scan/icg_model.v > "$tests/model/icg_model.v"
scan_check "$netlist" "$tests/model" "$tests/model/icg_model.v" > "$tests/model/run.log" 2>&1 || true
expect model "$tests/model/run.log" '^cell mismatch: ICGx1_ASAP7_75t_R'

# scan enable of one chain 5 flop tied low: the trace passes and only the simulation can see it
start=$(date +%s)
scan_check "$tests/enable/final.v" "$tests/enable" tests/scan/icg_model.v > "$tests/enable/run.log" 2>&1 || true
echo "enable: simulated in $(seconds_since "$start")"
expect enable "$tests/enable/run.log" '^CHAINS PASS'
expect enable "$tests/enable/run.log" '^mismatch: chain 5 '
expect enable "$tests/enable/run.log" '^ +5 +clk +[0-9]+ +none .* DIFFERS'

for name in moved clock model enable; do
  if grep -q '^SCAN PASS' "$tests/$name/run.log" || ! grep -q '^SCAN FAIL' "$tests/$name/run.log"; then
    echo "$name: the broken copy did not end in SCAN FAIL"
    refused=-100
  fi
done

if (( refused == 7 )); then
  echo "SCAN SELF-TEST PASS: all four broken copies failed with the expected messages"
  exit 0
fi
echo "SCAN SELF-TEST FAIL: a broken copy was not refused as expected"
exit 1
