#!/bin/bash
# Back-to-back pair latency over many bench seeds
set -euo pipefail

build=${PAIRS_BUILD:-build/latency_pairs}
seeds=${PAIRS_SEEDS:-$(seq 1 12)}
pairs=${PAIRS_PER_SEED:-8000}
jobs=${PAIRS_JOBS:-12}
limit=11
if [ "$jobs" -gt 12 ]; then jobs=12; fi
mkdir -p "$build"

# Build the bench once
source "$(dirname "$0")/build_bench.sh"
build_bench "$build" latency-pairs

# Run the seeds, at most $jobs at a time
echo "latency-pairs: $pairs pairs on each of seeds" $seeds", $jobs at a time"
running=0
for seed in $seeds; do
    if [ "$running" -ge "$jobs" ]; then
        wait -n || true
        running=$((running - 1))
    fi
    (
        "$build/obj/bench" +test=pairs +pairs="$pairs" +seed="$seed" +period_ns=1 > "$build/pairs_$seed.log" 2>&1 || true
        echo "latency-pairs: seed $seed finished"
    ) &
    running=$((running + 1))
done
wait

# Sum the histograms and collect the late pairs
declare -A histogram
total=0
worst=0
late=0
failed=0
late_lines=()
for seed in $seeds; do
    log=$build/pairs_$seed.log
    if ! grep -q '^BENCH PASS' "$log" || ! grep -q '^HISTOGRAM pair_latency_cycles ' "$log"; then
        echo "latency-pairs: seed $seed did not pass or printed no histogram, see $log"
        grep -m 5 -E '^(BENCH|MISMATCH)' "$log" || true
        failed=$((failed + 1))
        continue
    fi
    while read -r cycles count; do
        histogram[$cycles]=$(( ${histogram[$cycles]:-0} + count ))
        total=$((total + count))
        if [ "$cycles" -gt "$worst" ]; then worst=$cycles; fi
        if [ "$cycles" -gt "$limit" ]; then late=$((late + count)); fi
    done < <(sed -n 's/^HISTOGRAM pair_latency_cycles \([0-9][0-9]*\) \([0-9][0-9]*\)$/\1 \2/p' "$log")
    while IFS= read -r line; do
        late_lines+=("seed $seed: ${line#LATE }")
    done < <(grep '^LATE pair ' "$log" || true)
done

# Report
echo "latency-pairs: largest segment latency of each pair, $total pairs"
echo "    cycles     pairs"
for cycles in $(printf '%s\n' "${!histogram[@]}" | sort -n); do
    printf '    %6d %9d\n' "$cycles" "${histogram[$cycles]}"
done
for line in "${late_lines[@]}"; do
    echo "latency-pairs: $line"
done
echo "latency-pairs: worst $worst cycles against $limit, $late late pairs of $total, $failed failed seeds"
[ "$failed" -eq 0 ] && [ "$late" -eq 0 ] && [ "$total" -gt 0 ]
