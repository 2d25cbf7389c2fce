# Segment latency over many bench seeds

.PHONY: latency-seeds latency-pairs

# run the latency run under seeds 1 to 20 and hold each to the 11-cycle bound
latency-seeds:
	tests/latency/seeds.sh

# run back-to-back pairs under 12 seeds in parallel and list every pair above 11 cycles (outside CI)
latency-pairs:
	tests/latency/pairs.sh
