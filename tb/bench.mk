# The tile's own testbench, the faults that its checks must catch, the
# sample link FIFO across a fabric reset with a delayed reset wire, and the
# top's search enabled late in a long stream
.PHONY: bench-tile bench-faults bench-link-rx bench-late-enable

BENCH_THREADS ?= 4
BENCH_FAULTS_BUILD ?= build/bench_faults
BENCH_LINK_RX_BUILD ?= build/bench_link_rx
BENCH_LATE_ENABLE_BUILD ?= build/bench_late_enable

bench-tile:
	DESIGN=cse_tile OUT=build/bench_tile JOBS=$(BENCH_THREADS) tb/run_bench.sh

bench-faults:
	OUT=$(BENCH_FAULTS_BUILD) JOBS=$(BENCH_THREADS) tb/run_bench_faults.sh

bench-link-rx:
	OUT=$(BENCH_LINK_RX_BUILD) JOBS=$(BENCH_THREADS) tb/link_rx/run.sh

# The run simulates 17 ms and takes about 13 minutes of CPU, so it gets a
# longer limit than the 10 minutes that run_bench.sh gives by default.
bench-late-enable:
	OUT=$(BENCH_LATE_ENABLE_BUILD) JOBS=$(BENCH_THREADS) RUN_TIMEOUT=1800 tb/run_bench.sh "+test=late_enable"
