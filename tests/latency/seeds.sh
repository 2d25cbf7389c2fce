#!/bin/bash
# Segment latency over many seeds of the latency run
set -euo pipefail

build=${LATENCY_BUILD:-build/latency}
seeds=${LATENCY_SEEDS:-$(seq 1 20)}
limit=11
mkdir -p "$build"

# Build the bench once
source "$(dirname "$0")/build_bench.sh"
build_bench "$build" latency-seeds

# Run each seed and read its figure
worst=0
late=0
for seed in $seeds; do
    log=$build/seed_$seed.log
    "$build/obj/bench" +test=latency +seed=$seed +period_ns=1 > "$log" 2>&1 || true
    figure=$(sed -n 's/^FIGURE segment_latency_cycles \([0-9][0-9]*\)$/\1/p' "$log")
    if [ -z "$figure" ]; then
        echo "latency-seeds: seed $seed printed no segment latency, see $log"
        exit 1
    fi
    verdict=ok
    if [ "$figure" -gt "$limit" ]; then
        verdict=LATE
        late=$((late + 1))
    fi
    [ "$figure" -gt "$worst" ] && worst=$figure
    echo "latency-seeds: seed $seed, segment latency $figure cycles ($verdict)"
done

echo "latency-seeds: worst $worst cycles against $limit, $late late seeds"
[ "$late" -eq 0 ]
