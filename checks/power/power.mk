# Idle, partial-load and full-load power of the engine at TT
SHELL := /bin/bash

POWER_BUILD := build/power
POWER_CORES := 3
POWER_CORNER := TT
POWER_SIGNOFF := build/signoff

# Inputs: routed views from sign-off, or the placed databases with
# estimated parasitics until the levels are routed
POWER_STAGE ?= placed
ifeq ($(POWER_STAGE),routed)
POWER_TILE_NETLIST ?= $(POWER_SIGNOFF)/cse_tile/layout/final.v
POWER_TOP_NETLIST ?= $(POWER_SIGNOFF)/cse_top/layout/final.v
POWER_TILE_SPEF ?= $(POWER_SIGNOFF)/cse_tile/parasitics/$(POWER_CORNER).spef
POWER_TOP_SPEF ?= $(POWER_SIGNOFF)/cse_top/parasitics/$(POWER_CORNER).spef
POWER_STAGE_TEXT := routed netlists and parasitics from sign-off
else
POWER_TILE_NETLIST ?= build/tile/3_place.v
POWER_TOP_NETLIST ?= build/top/3_place.v
POWER_TILE_ODB ?= build/tile/3_place.odb
POWER_TOP_ODB ?= build/top/3_place.odb
POWER_TILE_SPEF ?= $(POWER_BUILD)/tile.estimated.spef
POWER_TOP_SPEF ?= $(POWER_BUILD)/top.estimated.spef
POWER_STAGE_TEXT := ESTIMATE on placed netlists with estimated parasitics, not routed
endif

# Loads and the bench runs that give them
POWER_LOADS := full partial idle
POWER_LEAKAGE_CORNERS := SS TT FF
POWER_RUN_full ?= +test=workload
POWER_RUN_partial ?= +test=partial
POWER_RUN_idle ?= +test=idle
POWER_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("designs/cse_top.json"))["clocks"][0]["period_ns"])')
POWER_SEED := +verilator+seed+1
POWER_SAIF_SCOPE := cse_tb/cse_tb/dut

POWER_LIBS := $(foreach vt,LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_$(POWER_CORNER)_nldm_*)))
POWER_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cse_top.json"))["files"]))')
POWER_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -Wno-UNOPTFLAT -Wno-MODDUP --x-initial unique --x-assign unique -O1 --top-module cse_tb -Irtl/common

.PHONY: check-power check-power-bad power-runs power-force
.PRECIOUS: $(POWER_BUILD)/rtl/%.log $(POWER_BUILD)/gate/%.saif $(POWER_BUILD)/%.saif

check-power:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j $(POWER_CORES) power-runs
	python3 checks/power/evaluate.py --build $(POWER_BUILD) --period-ns $(POWER_PERIOD_NS) \
	  --stage "$(POWER_STAGE_TEXT)" $(foreach load,$(POWER_LOADS),--load $(load) "$(POWER_RUN_$(load))") \
	  $(foreach corner,$(POWER_LEAKAGE_CORNERS),--leakage $(corner)) \
	  | tee $(POWER_BUILD)/report.txt; exit $${PIPESTATUS[0]}

# The full load's STA log with one driver added that has loads and no
# parasitics: the evaluation must refuse it
check-power-bad: $(POWER_BUILD)/full.power.json tests/cases/checks/power_loaded_driver.py
	python3 tests/cases/checks/power_loaded_driver.py $(POWER_BUILD)/full.sta.log $(POWER_BUILD)/bad.sta.log
	@if python3 -c 'import sys; sys.path.insert(0, "checks/power"); import evaluate; \
	    evaluate.read_sta_log(open("$(POWER_BUILD)/bad.sta.log").read())' 2> $(POWER_BUILD)/bad.txt; then \
	  echo "FAIL check-power-bad: a driver with loads and no parasitics passed"; exit 1; \
	fi; \
	if ! grep -q "drivers without parasitics" $(POWER_BUILD)/bad.txt; then \
	  tail -3 $(POWER_BUILD)/bad.txt; echo "FAIL check-power-bad: the evaluation failed for another reason"; exit 1; \
	fi
	@echo "PASS check-power-bad: the evaluation refuses a driver with loads and no parasitics"

power-runs: $(foreach load,$(POWER_LOADS),$(POWER_BUILD)/$(load).power.json) \
  $(foreach corner,$(POWER_LEAKAGE_CORNERS),$(POWER_BUILD)/leakage_$(corner).json)

# Stamps that change with the inputs named above, so that a new netlist,
# SPEF or run is picked up even when its file is older than the results
$(POWER_BUILD)/inputs.txt: power-force
	mkdir -p $(POWER_BUILD)
	echo "$(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) $(POWER_TILE_SPEF) $(POWER_TOP_SPEF)" | cmp -s - $@ \
	  || echo "$(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) $(POWER_TILE_SPEF) $(POWER_TOP_SPEF)" > $@

$(POWER_BUILD)/%.run: power-force
	echo "$(POWER_RUN_$*)" | cmp -s - $@ || echo "$(POWER_RUN_$*)" > $@

# Netlists, with port-named nets renamed
$(POWER_BUILD)/tile.v: $(POWER_TILE_NETLIST) $(POWER_BUILD)/inputs.txt checks/power/prepare_netlist.py
	python3 checks/power/prepare_netlist.py $(POWER_TILE_NETLIST) $@

$(POWER_BUILD)/top.v: $(POWER_TOP_NETLIST) $(POWER_BUILD)/inputs.txt checks/power/prepare_netlist.py
	python3 checks/power/prepare_netlist.py $(POWER_TOP_NETLIST) $@

# Cell models from the Liberty functions; the clock gate has its own model
$(POWER_BUILD)/cells.v: $(POWER_BUILD)/tile.v $(POWER_BUILD)/top.v checks/power/cell_models.py
	python3 checks/power/cell_models.py --output $@ --netlist $(POWER_BUILD)/tile.v --netlist $(POWER_BUILD)/top.v \
	  --skip ICGx1_ASAP7_75t_L --physical TAPCELL_ASAP7_75t_L $(POWER_LIBS)

# Parasitics
$(POWER_BUILD)/tile.estimated.spef: $(POWER_TILE_ODB) checks/power/estimate_spef.tcl
	mkdir -p $(POWER_BUILD)
	set -o pipefail; POWER_THREADS=$(POWER_CORES) POWER_TILE_LIB= POWER_ODB=$< POWER_SDC=constraints/cse_tile_func.sdc \
	  POWER_SPEF=$@ openroad -exit -no_init -threads $(POWER_CORES) checks/power/estimate_spef.tcl 2>&1 \
	  | tee $(POWER_BUILD)/tile.estimate.log

$(POWER_BUILD)/top.estimated.spef: $(POWER_TOP_ODB) checks/power/estimate_spef.tcl
	mkdir -p $(POWER_BUILD)
	set -o pipefail; POWER_THREADS=$(POWER_CORES) POWER_TILE_LIB=build/tile/cse_tile_tt.lib POWER_ODB=$< \
	  POWER_SDC=constraints/cse_top_func.sdc POWER_SPEF=$@ openroad -exit -no_init -threads $(POWER_CORES) \
	  checks/power/estimate_spef.tcl 2>&1 | tee $(POWER_BUILD)/top.estimate.log

$(POWER_BUILD)/tile.spef: $(POWER_TILE_SPEF) $(POWER_BUILD)/tile.v checks/power/prepare_spef.py
	python3 checks/power/prepare_spef.py $(POWER_TILE_SPEF) $(POWER_BUILD)/tile.v.renamed $@

$(POWER_BUILD)/top.spef: $(POWER_TOP_SPEF) $(POWER_BUILD)/top.v checks/power/prepare_spef.py
	python3 checks/power/prepare_spef.py $(POWER_TOP_SPEF) $(POWER_BUILD)/top.v.renamed $@

# RTL bench, which gives each run's window
$(POWER_BUILD)/rtl/obj/cse_tb: $(POWER_RTL) tb/cse_tb.sv $(wildcard tb/models/*.v) designs/cse_top.json
	mkdir -p $(POWER_BUILD)/rtl
	$(POWER_VERILATOR) -j 1 --binary --Mdir $(POWER_BUILD)/rtl/obj -o cse_tb $(POWER_RTL) tb/models/*.v tb/cse_tb.sv \
	  > $(POWER_BUILD)/rtl/build.log 2>&1 || { tail -20 $(POWER_BUILD)/rtl/build.log; exit 1; }

$(POWER_BUILD)/rtl/%.log: $(POWER_BUILD)/rtl/obj/cse_tb $(POWER_BUILD)/%.run
	timeout 600 $< $(POWER_SEED) $(POWER_RUN_$*) +period_ns=$(POWER_PERIOD_NS) > $@ 2>&1 || true

# Gate-level bench: both netlists, the cell models and the SAIF window
$(POWER_BUILD)/gate/obj/cse_power_sim: $(POWER_BUILD)/cells.v $(POWER_BUILD)/tile.v $(POWER_BUILD)/top.v \
  tb/cse_tb.sv rtl/common/cse_pkg.sv $(wildcard tb/models/*.v) checks/power/sim_main.cpp
	mkdir -p $(POWER_BUILD)/gate
	$(POWER_VERILATOR) -j 2 --cc --exe --build --trace-saif --trace-underscore --Mdir $(POWER_BUILD)/gate/obj -o cse_power_sim \
	  rtl/common/cse_pkg.sv $(POWER_BUILD)/cells.v tb/models/*.v $(POWER_BUILD)/tile.v $(POWER_BUILD)/top.v \
	  tb/cse_tb.sv $(abspath checks/power/sim_main.cpp) > $(POWER_BUILD)/gate/build.log 2>&1 \
	  || { grep -m5 '%Error' $(POWER_BUILD)/gate/build.log; exit 1; }

$(POWER_BUILD)/gate/%.saif: $(POWER_BUILD)/gate/obj/cse_power_sim $(POWER_BUILD)/rtl/%.log
	window=($$(sed -n 's/^FIGURE power_\(start\|end\)_ns //p' $(POWER_BUILD)/rtl/$*.log)); \
	if [ $${#window[@]} -ne 2 ]; then echo "power: run $(POWER_RUN_$*) printed no power window"; exit 1; fi; \
	timeout 3600 $< $(POWER_SEED) $(POWER_RUN_$*) +period_ns=$(POWER_PERIOD_NS) +power_saif=$@ \
	  +power_from_ns=$${window[0]} +power_to_ns=$${window[1]} > $(POWER_BUILD)/gate/$*.log 2>&1 || true

$(POWER_BUILD)/%.saif: $(POWER_BUILD)/gate/%.saif checks/power/saif_pins.py
	set -o pipefail; python3 checks/power/saif_pins.py --saif $< --scope $(POWER_SAIF_SCOPE) \
	  --top $(POWER_BUILD)/top.v --tile $(POWER_BUILD)/tile.v --output $@ | tee $(POWER_BUILD)/$*.pins.log

# Power of each load
$(POWER_BUILD)/%.power.json: $(POWER_BUILD)/%.saif $(POWER_BUILD)/tile.spef $(POWER_BUILD)/top.spef checks/power/power.tcl
	POWER_TILE_NETLIST=$(POWER_BUILD)/tile.v POWER_TOP_NETLIST=$(POWER_BUILD)/top.v POWER_SDC=constraints/cse_top_func.sdc \
	  POWER_TILE_SPEF=$(POWER_BUILD)/tile.spef POWER_TOP_SPEF=$(POWER_BUILD)/top.spef POWER_SAIF=$< \
	  POWER_SAIF_SCOPE=$(POWER_SAIF_SCOPE) POWER_REPORT=$(POWER_BUILD)/$*.power \
	  sta -no_init -exit -threads 1 checks/power/power.tcl > $(POWER_BUILD)/$*.sta.log 2>&1 || true

# Leakage at each corner of the kit's libraries, on the full load's activity
$(POWER_BUILD)/leakage_%.json: $(POWER_BUILD)/full.saif $(POWER_BUILD)/tile.v $(POWER_BUILD)/top.v checks/power/leakage.tcl
	POWER_LEAKAGE_CORNER=$* POWER_TILE_NETLIST=$(POWER_BUILD)/tile.v POWER_TOP_NETLIST=$(POWER_BUILD)/top.v \
	  POWER_SDC=constraints/cse_top_func.sdc POWER_SAIF=$< POWER_SAIF_SCOPE=$(POWER_SAIF_SCOPE) \
	  POWER_REPORT=$(POWER_BUILD)/leakage_$* sta -no_init -exit -threads 1 checks/power/leakage.tcl \
	  > $(POWER_BUILD)/leakage_$*.log 2>&1 || true
