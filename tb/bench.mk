# The tile's own testbench, and the faults that its checks must catch
.PHONY: bench-tile bench-faults

BENCH_THREADS ?= 4
BENCH_FAULTS_BUILD ?= build/bench_faults

bench-tile:
	DESIGN=cse_tile OUT=build/bench_tile JOBS=$(BENCH_THREADS) tb/run_bench.sh

bench-faults:
	OUT=$(BENCH_FAULTS_BUILD) JOBS=$(BENCH_THREADS) tb/run_bench_faults.sh
