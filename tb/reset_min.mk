# The tile's minimum-length resets, and the bad inputs that the run must catch
.PHONY: bench-reset-min bench-reset-min-faults

RESET_MIN_BUILD ?= build/reset_min
RESET_MIN_THREADS ?= 4

bench-reset-min:
	OUT=$(RESET_MIN_BUILD) JOBS=$(RESET_MIN_THREADS) tb/reset_min/run.sh

bench-reset-min-faults:
	OUT=$(RESET_MIN_BUILD) JOBS=$(RESET_MIN_THREADS) tb/reset_min/run.sh --faults
