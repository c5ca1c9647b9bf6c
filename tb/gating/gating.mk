# Clock-gate simulation of the tile: the tile testbench with a monitor of every
# gate bound into the RTL, and the faults that the monitor must catch
.PHONY: gating-sim gating-faults

GATING_BUILD ?= build/gating
GATING_THREADS ?= 4

gating-sim:
	OUT=$(GATING_BUILD) JOBS=$(GATING_THREADS) tb/gating/run.sh

gating-faults:
	OUT=$(GATING_BUILD) JOBS=$(GATING_THREADS) tb/gating/run.sh --faults
