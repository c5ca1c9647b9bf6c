# The tile's own testbench, the faults that its checks must catch, and the
# sample link FIFO across a fabric reset with a delayed reset wire
.PHONY: bench-tile bench-faults bench-link-rx

BENCH_THREADS ?= 4
BENCH_FAULTS_BUILD ?= build/bench_faults
BENCH_LINK_RX_BUILD ?= build/bench_link_rx

bench-tile:
	DESIGN=cse_tile OUT=build/bench_tile JOBS=$(BENCH_THREADS) tb/run_bench.sh

bench-faults:
	OUT=$(BENCH_FAULTS_BUILD) JOBS=$(BENCH_THREADS) tb/run_bench_faults.sh

bench-link-rx:
	OUT=$(BENCH_LINK_RX_BUILD) JOBS=$(BENCH_THREADS) tb/link_rx/run.sh
