#!/usr/bin/env bash
# Seed sweep of the rpe bench outside sign-off.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: tests/sweep/run.sh [-n SEEDS] [-j JOBS] [-t SECONDS] [-r RTL_DIR] [-o OUT]" >&2
  exit 2
}

seeds=70
jobs=3
run_limit=300
rtl_dir=rtl
out=build/sweep
while getopts "n:j:t:r:o:" option; do
  case $option in
    n) seeds=$OPTARG ;;
    j) jobs=$OPTARG ;;
    t) run_limit=$OPTARG ;;
    r) rtl_dir=${OPTARG%/} ;;
    o) out=$OPTARG ;;
    *) usage ;;
  esac
done
(( $# == OPTIND - 1 )) || usage
[[ $seeds =~ ^[1-9][0-9]*$ && $jobs =~ ^[1-9][0-9]*$ && $run_limit =~ ^[1-9][0-9]*$ ]] || usage
export TMPDIR=/tmp

stop() {
  echo "SWEEP FAIL: $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || stop "$tool is not on PATH"
done
[[ -d $rtl_dir ]] || stop "RTL folder $rtl_dir does not exist"

# bench top, sources, clock and runs from design.json
read_design() {
  python3 - "$1" "$rtl_dir" << 'EOF'
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
kind, rtl = sys.argv[1], sys.argv[2]
if kind == "top":
    print(bench["top"])
elif kind == "files":
    files = [rtl + path[3:] if path.startswith("rtl/") else path for path in design["files"]]
    print("\n".join(files + bench["files"]))
elif kind == "period":
    print(design["clocks"][0]["period_ns"])
elif kind == "runs":
    # each run once, without its seed
    runs = []
    for entry in bench["plusargs"]:
        words = [w for w in entry.split() if not w.startswith(("+seed=", "+seeds="))]
        if " ".join(words) not in runs:
            runs.append(" ".join(words))
    print("\n".join(runs))
EOF
}

top=$(read_design top) || stop "cannot read the bench top from design.json"
period=$(read_design period) || stop "cannot read the clock period from design.json"
mapfile -t files < <(read_design files)
mapfile -t runs < <(read_design runs)
(( ${#runs[@]} > 0 )) || stop "design.json lists no bench run"
for file in "${files[@]}"; do
  [[ -f $file ]] || stop "source $file does not exist"
done

# Verilator bench as sign-off builds it, with our clock gate model in place of the kit cell.
mkdir -p "$out"
rm -rf "$out/obj" "$out/logs"
mkdir -p "$out/logs"
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module "$top" -Mdir "$out/obj" -o bench \
    tb/models/*.sv tests/scan/icg_model.v "${files[@]}" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  stop "Verilator could not build the bench, see $out/build.log"
fi
echo "bench build: $(( $(date +%s) - start )) s, sources from $rtl_dir"

# one run: exit code into its .status file
run_one() {
  local name=$1 seed=$2
  local log=$out/logs/$name.seed$seed.log
  local plusargs
  read -r -a plusargs <<< "+test=$name ${run_args[$name]}"
  local status=0
  timeout "$run_limit" "$out/obj/bench" +verilator+seed+1 "${plusargs[@]}" +seed="$seed" +period_ns="$period" \
    > "$log" 2>&1 || status=$?
  echo "$status" > "$log.status"
}

declare -A run_args
names=()
for run in "${runs[@]}"; do
  [[ $run =~ ^\+test=([A-Za-z0-9_]+)(.*)$ ]] || stop "run '$run' has no +test= first"
  names+=("${BASH_REMATCH[1]}")
  run_args[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
done

start=$(date +%s)
active=0
for seed in $(seq 1 "$seeds"); do
  for name in "${names[@]}"; do
    run_one "$name" "$seed" &
    active=$(( active + 1 ))
    if (( active >= jobs )); then
      wait -n || true
      active=$(( active - 1 ))
    fi
  done
done
wait
echo "runs: ${#names[@]} runs x $seeds seeds in $(( $(date +%s) - start )) s, $jobs at a time"

# Verdict of each run. A run without a verdict, a time-out or a crash fails like a BENCH FAIL.
failures=()
total=0
for seed in $(seq 1 "$seeds"); do
  for name in "${names[@]}"; do
    log=$out/logs/$name.seed$seed.log
    total=$(( total + 1 ))
    status=$(cat "$log.status" 2> /dev/null || echo missing)
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" 2> /dev/null | tail -n 1 || true)
    first=""
    if [[ $status == 124 ]]; then
      first="time-out after $run_limit s"
    elif [[ $status != 0 ]]; then
      first="exit $status: $(grep -m 1 -E '^%Error|Assertion|Segmentation|Aborted' "$log" 2> /dev/null || tail -n 1 "$log" 2> /dev/null || echo 'no log')"
    elif [[ -z $verdict ]]; then
      first="no BENCH PASS or BENCH FAIL: $(tail -n 1 "$log")"
    elif [[ $verdict != "BENCH PASS" ]] || grep -qE '^BENCH FAIL|^%Error|Assertion failed' "$log"; then
      first=$(grep -m 1 -E '^ERROR cycle|^%Error|Assertion failed|^BENCH FAIL' "$log")
    fi
    if [[ -n $first ]]; then
      failures+=("$(printf '%-13s %5s  %s' "$name" "$seed" "$first")")
    fi
  done
done

{
  printf '%-13s %5s  %s\n' run seed "first error"
  for line in "${failures[@]}"; do
    printf '%s\n' "$line"
  done
} > "$out/failures.txt"

if (( ${#failures[@]} > 0 )); then
  cat "$out/failures.txt"
  echo "SWEEP FAIL: ${#failures[@]} of $total runs failed (seeds 1 to $seeds), logs in $out/logs"
  exit 1
fi
echo "SWEEP PASS: $total runs (seeds 1 to $seeds)"
