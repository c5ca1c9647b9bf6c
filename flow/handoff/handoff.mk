# Hand-off views of the engine for chip integration, and their port-arc check
SHELL := /bin/bash

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_TOP := build/top
HANDOFF_TILE := build/tile

# Two sessions of two threads each may run at once (make -j2).
HANDOFF_THREADS := 2
HANDOFF_OPENROAD := TOP_THREADS=$(HANDOFF_THREADS) openroad -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_PYTHON ?= python3
HANDOFF_KLAYOUT_PYTHON ?= $(PYTHON_EXE)
HANDOFF_TCL := flow/top/settings.tcl flow/common/libraries.tcl

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,cse_top.gds cse_top.lef cse_top_ss.lib cse_top_ff.lib cse_top.v cse_tile.v \
  cse_top_ss.spef cse_top_ff.spef cse_tile_ss.spef cse_tile_ff.spef cse_top_func.sdc cse_top_shift.sdc)

.PHONY: handoff check-handoff check-handoff-bad

handoff: $(HANDOFF)/MANIFEST

$(HANDOFF)/MANIFEST: $(HANDOFF_VIEWS) flow/handoff/manifest.py
	$(HANDOFF_PYTHON) flow/handoff/manifest.py $(HANDOFF)

# GDS, copied once the tiles and SRAMs are found in it
$(HANDOFF)/cse_top.gds: $(HANDOFF_TOP)/6_final.gds $(HANDOFF_TILE)/6_final.gds flow/handoff/check_views.py
	mkdir -p $(@D) $(HANDOFF_WORK)
	set -o pipefail; $(HANDOFF_KLAYOUT_PYTHON) flow/handoff/check_views.py gds --gds $< \
	  --tile-gds $(HANDOFF_TILE)/6_final.gds | tee $(HANDOFF_WORK)/gds_check.txt
	cp $< $@

# LEF abstract
$(HANDOFF)/cse_top.lef: $(HANDOFF_TOP)/6_final.odb flow/handoff/abstract.tcl flow/handoff/abstract_lef.py \
  flow/handoff/check_views.py flow/top/settings.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	set -o pipefail; HANDOFF_RAW_LEF=$(HANDOFF_WORK)/cse_top_raw.lef HANDOFF_SUPPLY_SHAPES=$(HANDOFF_WORK)/supply_shapes.txt \
	  $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl 2>&1 | tee $(HANDOFF_WORK)/abstract.log
	$(HANDOFF_PYTHON) flow/handoff/abstract_lef.py $(HANDOFF_WORK)/cse_top_raw.lef $(HANDOFF_WORK)/supply_shapes.txt \
	  $(HANDOFF_WORK)/cse_top.lef
	set -o pipefail; $(HANDOFF_PYTHON) flow/handoff/check_views.py lef --lef $(HANDOFF_WORK)/cse_top.lef \
	  --shapes $(HANDOFF_WORK)/supply_shapes.txt | tee $(HANDOFF_WORK)/lef_check.txt
	cp $(HANDOFF_WORK)/cse_top.lef $@

# Liberty, one corner a session
$(HANDOFF)/cse_top_%.lib: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.spef $(HANDOFF_TILE)/cse_tile_%.lib \
  constraints/cse_top_func.sdc flow/handoff/timing_model.tcl $(HANDOFF_TCL)
	mkdir -p $(@D) $(HANDOFF_WORK)
	set -o pipefail; HANDOFF_CORNER=$$(echo $* | tr a-z A-Z) HANDOFF_LIBERTY=$(HANDOFF_WORK)/cse_top_$*.lib \
	  $(HANDOFF_OPENROAD) flow/handoff/timing_model.tcl 2>&1 | tee $(HANDOFF_WORK)/liberty_$*.log
	grep -q 'cell ("cse_top")' $(HANDOFF_WORK)/cse_top_$*.lib
	cp $(HANDOFF_WORK)/cse_top_$*.lib $@

# Netlists and parasitics of both levels. The kit's extraction rules hold
# one RC corner, so each level's SS and FF SPEF are copies of one file.
$(HANDOFF)/cse_top.v: $(HANDOFF_TOP)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/cse_tile.v: $(HANDOFF_TILE)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/cse_top_ss.spef $(HANDOFF)/cse_top_ff.spef: $(HANDOFF_TOP)/6_final.spef $(HANDOFF_TOP)/6_final.odb
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/cse_tile_ss.spef $(HANDOFF)/cse_tile_ff.spef: $(HANDOFF_TILE)/6_final.spef $(HANDOFF_TILE)/6_final.odb
	mkdir -p $(@D)
	cp $< $@

# Mode SDC, with the port drivers and loads
$(HANDOFF)/cse_top_%.sdc: constraints/cse_top_%.sdc $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.spef \
  $(HANDOFF_TILE)/cse_tile_ss.lib $(HANDOFF_TILE)/cse_tile_ff.lib flow/handoff/constraints.tcl $(HANDOFF_TCL)
	mkdir -p $(@D) $(HANDOFF_WORK)
	set -o pipefail; HANDOFF_MODE_SDC=$< HANDOFF_SDC=$(HANDOFF_WORK)/cse_top_$*.sdc \
	  $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl 2>&1 | tee $(HANDOFF_WORK)/sdc_$*.log
	grep -q '^create_clock -name core_clk' $(HANDOFF_WORK)/cse_top_$*.sdc
	cp $(HANDOFF_WORK)/cse_top_$*.sdc $@

# Port arcs
# Each corner's Liberty against the flat engine (both hand-off netlists,
# the tile's SPEF at every instance). An arc may differ by at most 5 ps,
# half the hold uncertainty of either clock, so that a model error cannot
# take more than half of the hold margin kept outside the engine.
HANDOFF_ARCS := $(HANDOFF_WORK)/port_arcs
HANDOFF_ARC_TOLERANCE := 5

$(HANDOFF_ARCS)/flat_%.log: $(HANDOFF)/cse_top.v $(HANDOFF)/cse_tile.v $(HANDOFF)/cse_top_%.spef \
  $(HANDOFF)/cse_tile_%.spef constraints/cse_top_func.sdc checks/handoff/port_arcs.tcl flow/common/libraries.tcl
	mkdir -p $(@D)
	ARCS_CORNER=$$(echo $* | tr a-z A-Z) ARCS_TOP_NETLIST=$(HANDOFF)/cse_top.v ARCS_TILE_NETLIST=$(HANDOFF)/cse_tile.v \
	  ARCS_TOP_SPEF=$(HANDOFF)/cse_top_$*.spef ARCS_TILE_SPEF=$(HANDOFF)/cse_tile_$*.spef \
	  ARCS_SDC=constraints/cse_top_func.sdc timeout 3600 sta -exit -no_splash checks/handoff/port_arcs.tcl > $@.part 2>&1 \
	  || { tail -5 $@.part; echo "FAIL port arcs: the $* session failed, see $@.part"; exit 1; }
	mv $@.part $@

HANDOFF_ARC_TOOL := $(HANDOFF_PYTHON) checks/handoff/port_arcs.py --tolerance $(HANDOFF_ARC_TOLERANCE)

check-handoff: $(HANDOFF_ARCS)/flat_ss.log $(HANDOFF_ARCS)/flat_ff.log $(HANDOFF)/cse_top_ss.lib $(HANDOFF)/cse_top_ff.lib \
  checks/handoff/port_arcs.py
	status=0; \
	for corner in ss ff; do \
	  $(HANDOFF_ARC_TOOL) --liberty $(HANDOFF)/cse_top_$$corner.lib --flat $(HANDOFF_ARCS)/flat_$$corner.log \
	    --corner $${corner^^} || status=1; \
	done > $(HANDOFF_ARCS)/result.txt; \
	cat $(HANDOFF_ARCS)/result.txt; exit $$status

# The same checks on edited copies, which must fail: the SS Liberty with
# setup and hold swapped, and the LEF with one pin off the west edge
check-handoff-bad: $(HANDOFF_ARCS)/flat_ss.log $(HANDOFF)/cse_top_ss.lib tests/cases/checks/handoff_swap_checks.sed \
  checks/handoff/port_arcs.py $(HANDOFF)/cse_top.lef tests/cases/checks/handoff_lef_west_pin.sed flow/handoff/check_views.py
	sed -f tests/cases/checks/handoff_lef_west_pin.sed $(HANDOFF)/cse_top.lef > $(HANDOFF_WORK)/edited.lef
	! cmp -s $(HANDOFF)/cse_top.lef $(HANDOFF_WORK)/edited.lef
	if $(HANDOFF_PYTHON) flow/handoff/check_views.py lef --lef $(HANDOFF_WORK)/edited.lef \
	  --shapes $(HANDOFF_WORK)/supply_shapes.txt > $(HANDOFF_WORK)/edited_lef_check.txt; then \
	  cat $(HANDOFF_WORK)/edited_lef_check.txt; echo "FAIL check-handoff-bad: the edited LEF passed"; exit 1; \
	fi
	grep 'res_valid\|^FAIL' $(HANDOFF_WORK)/edited_lef_check.txt
	sed -f tests/cases/checks/handoff_swap_checks.sed $(HANDOFF)/cse_top_ss.lib > $(HANDOFF_ARCS)/edited_ss.lib
	! cmp -s $(HANDOFF)/cse_top_ss.lib $(HANDOFF_ARCS)/edited_ss.lib
	if $(HANDOFF_ARC_TOOL) --liberty $(HANDOFF_ARCS)/edited_ss.lib --flat $(HANDOFF_ARCS)/flat_ss.log --corner SS \
	  > $(HANDOFF_ARCS)/edited_result.txt; then \
	  cat $(HANDOFF_ARCS)/edited_result.txt; echo "FAIL check-handoff-bad: the edited Liberty passed"; exit 1; \
	fi
	grep '^FAIL' $(HANDOFF_ARCS)/edited_result.txt
	@echo "PASS check-handoff-bad: the LEF and port-arc checks fail on the edited views"
