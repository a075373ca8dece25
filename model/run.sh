#!/usr/bin/env bash
# Murphi models of the page-ordering protocol and their mutated copies
set -eu

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir="$(dirname "$model_dir")/build/model"
mkdir -p "$build_dir"
cd "$build_dir"

# verifiers at a time, and threads for each full exploration
max_jobs=${MODEL_JOBS:-1}
threads=${MODEL_THREADS:-2}

throttle() {
    while [ "$(jobs -pr | wc -l)" -ge "$max_jobs" ]; do
        wait -n || true
    done
}

if ! command -v rumur >/dev/null 2>&1; then
    echo "model/run.sh: rumur is not installed (Debian package rumur)" >&2
    exit 1
fi

# Each job is: name, model, expected result, rumur options, sed script.
# "pass" means no error. Anything else is text the counterexample must contain.
jobs_file=jobs.txt
cat > "$jobs_file" <<'EOF'
messages|rpe_messages|pass||
messages_no_tracker_compare|rpe_messages|write to a slot with a read in flight||s/^  TRACKER_COMPARE: true;/  TRACKER_COMPARE: false;/
messages_read_closed_page|rpe_messages|write of a page that is not closed||s/^  READ_CLOSED_PAGE: false;/  READ_CLOSED_PAGE: true;/
messages_release_at_issue|rpe_messages|R for a page that is not being read||s/^  RELEASE_AT_ISSUE: false;/  RELEASE_AT_ISSUE: true;/
pipeline|rpe_pipeline|pass||
pipeline_b_frees_entry_at_once|rpe_pipeline|B completion for a page that is not being written||s/if TRACKER_COMPARE & tracker_hit(queue, slot) then/if TRACKER_COMPARE \& tracker_hit(queue, slot) \& !(b_entry != TRACKER_DEPTH \& tracker[b_entry].page.queue = queue \& tracker[b_entry].page.slot = slot) then/;/^          cover b_entry != TRACKER_DEPTH/d;/"read compared in the cycle its entry takes B";/d
pipeline_no_tracker_compare|rpe_pipeline|read overlapped the write of its slot||s/^  TRACKER_COMPARE: true;/  TRACKER_COMPARE: false;/
pipeline_read_closed_page|rpe_pipeline|write to a slot with a read in flight||s/^  READ_CLOSED_PAGE: false;/  READ_CLOSED_PAGE: true;/
pipeline_ring_write_when_busy|rpe_pipeline|page opened on a slot that still holds a page||s/^  RING_WRITE_WHEN_BUSY: false;/  RING_WRITE_WHEN_BUSY: true;/
pipeline_beat_in_ring_reset|rpe_pipeline|"at most one open page per queue" failed||s/ & !(ring_reset & spill_queue = 0)//
pipeline_completion_overwrites_reading|rpe_pipeline|R data for a page that is not being read||s/^      if entry.state = WRITING then/      if entry.state = WRITING | entry.state = READING then/
pipeline_no_fabric_order|rpe_pipeline|deadlock||s/^  FABRIC_ORDER: true;/  FABRIC_ORDER: false;/
pipeline_no_fabric_order_liveness|rpe_pipeline|"every launch completes" violated|--deadlock-detection off|s/^  FABRIC_ORDER: true;/  FABRIC_ORDER: false;/
EOF

# generate and build
while IFS='|' read -r name model expect options script; do
    rm -f "$name" "$name.c" "$name.log" "$name.status"
    if [ -z "$script" ]; then
        cp "$model_dir/$model.m" "$name.m"
    else
        sed -e "$script" "$model_dir/$model.m" > "$name.m"
        if cmp -s "$model_dir/$model.m" "$name.m"; then
            echo "model/run.sh: the edit for $name no longer matches $model.m" >&2
            exit 1
        fi
    fi

    # A mutant stops at its first error, so one thread keeps its counterexample repeatable.
    job_threads=$threads
    if [ "$expect" != "pass" ] && [ -z "$options" ]; then
        job_threads=1
    fi
    throttle
    (
        # shellcheck disable=SC2086
        rumur --quiet --pack-state off --threads "$job_threads" $options --output "$name.c" "$name.m" < /dev/null
        cc -O2 -mcx16 -o "$name" "$name.c" -lpthread < /dev/null
    ) &
done < "$jobs_file"
wait
while IFS='|' read -r name model expect options script; do
    if [ ! -x "$name" ]; then
        echo "model/run.sh: $name did not build" >&2
        exit 1
    fi
done < "$jobs_file"

# run, each within the five-minute limit
while IFS='|' read -r name model expect options script; do
    throttle
    (
        start=$(date +%s)
        status=0
        timeout 300 "./$name" < /dev/null > "$name.log" 2>&1 || status=$?
        echo "$status $(( $(date +%s) - start ))" > "$name.status"
    ) &
done < "$jobs_file"
wait

# judge
failures=0
printf '%-40s %-8s %10s %8s\n' job result states seconds
while IFS='|' read -r name model expect options script; do
    read -r status seconds < "$name.status"
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$name.log" | tail -n 1)
    if [ "$status" -eq 124 ]; then
        result="timeout"
    elif [ "$expect" = "pass" ]; then
        if [ "$status" -eq 0 ] && grep -q "No error found" "$name.log"; then
            result="pass"
        else
            result="FAIL"
        fi
    elif [ "$status" -ne 0 ] && grep -qF -- "$expect" "$name.log"; then
        result="caught"
    else
        result="MISSED"
    fi
    printf '%-40s %-8s %10s %8s\n' "$name" "$result" "${states:--}" "$seconds"
    case "$result" in
        pass|caught) ;;
        *) failures=$((failures + 1)) ;;
    esac
done < "$jobs_file"

if [ "$failures" -ne 0 ]; then
    echo "model/run.sh: $failures job(s) failed, logs in $build_dir" >&2
    exit 1
fi
