# Correlator tile: synthesis (ORFS), own floorplan and placement stages, timing views
SHELL := /bin/bash

TILE_BUILD := build/tile
TILE_THREADS := 8
TILE_ORFS_WORK := $(abspath $(TILE_BUILD)/orfs)
TILE_ORFS_RESULTS := $(TILE_ORFS_WORK)/results/asap7/cse_tile/base
TILE_ORFS_REPORTS := $(TILE_ORFS_WORK)/reports/asap7/cse_tile/base

include flow/tile/dont_use.mk
TILE_ORFS := env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/tile/config.mk) WORK_HOME=$(TILE_ORFS_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(TILE_THREADS) DONT_USE_CELLS="$(TILE_DONT_USE)"
TILE_OPENROAD := openroad -exit -no_init -threads $(TILE_THREADS)

TILE_RTL := rtl/common/cse_pkg.sv rtl/common/cse_tables_pkg.sv rtl/common/cse_clock_gate.sv \
  $(sort $(wildcard rtl/tile/*.sv))
TILE_TCL := flow/tile/settings.tcl flow/common/libraries.tcl

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-gds \
        tile-abstract tile-check tile-ir tile-early

tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-place: $(TILE_BUILD)/3_place.odb
tile-cts: $(TILE_BUILD)/4_cts.odb
tile-grt: $(TILE_BUILD)/5_1_grt.odb
tile-route: $(TILE_BUILD)/5_2_route.odb
tile-final: $(TILE_BUILD)/6_final.odb
tile-gds: $(TILE_BUILD)/6_final.gds
tile-abstract: $(TILE_BUILD)/cse_tile.lef $(TILE_BUILD)/cse_tile_ss.lib $(TILE_BUILD)/cse_tile_tt.lib $(TILE_BUILD)/cse_tile_ff.lib \
  $(TILE_BUILD)/cse_tile_ff_hold.lib

# Synthesis
$(TILE_BUILD)/1_synth.v: $(TILE_RTL) flow/tile/config.mk flow/tile/dont_use.mk constraints/cse_tile_func.sdc
	mkdir -p $(TILE_BUILD)/logs
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth
	cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TILE_ORFS_REPORTS)/synth_stat.txt $(TILE_BUILD)/1_synth_stat.txt

# Scan swap, outline, taps, power grid and pins
$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/1_synth.v flow/tile/floorplan.tcl flow/tile/power_grid.tcl \
  flow/common/scan.tcl $(TILE_TCL)
	set -o pipefail; $(TILE_OPENROAD) flow/tile/floorplan.tcl 2>&1 | tee $(TILE_BUILD)/logs/2_floorplan.log

# Placement, scan chains, repair
$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/2_floorplan.odb flow/tile/place.tcl flow/common/scan.tcl \
  constraints/cse_tile_func.sdc $(TILE_TCL)
	set -o pipefail; $(TILE_OPENROAD) flow/tile/place.tcl 2>&1 | tee $(TILE_BUILD)/logs/3_place.log

# Clock tree and repair at SS and FF
$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/3_place.odb flow/tile/cts.tcl flow/common/clock_tree.tcl flow/common/scan.tcl flow/common/hold_cells.tcl \
  constraints/cse_tile_func.sdc $(TILE_TCL)
	set -o pipefail; $(TILE_OPENROAD) flow/tile/cts.tcl 2>&1 | tee $(TILE_BUILD)/logs/4_cts.log

# Routing and the final database
TILE_ROUTE_TCL := flow/common/level.tcl flow/common/hold_cells.tcl $(TILE_TCL) constraints/cse_tile_func.sdc
$(TILE_BUILD)/5_1_grt.odb: $(TILE_BUILD)/4_cts.odb flow/common/global_route.tcl $(TILE_ROUTE_TCL)
	mkdir -p $(TILE_BUILD)/reports
	set -o pipefail; LEVEL=tile $(TILE_OPENROAD) flow/common/global_route.tcl 2>&1 | tee $(TILE_BUILD)/logs/5_1_grt.log

$(TILE_BUILD)/5_2_route.odb: $(TILE_BUILD)/5_1_grt.odb flow/common/detail_route.tcl flow/common/fill.tcl \
  $(TILE_ROUTE_TCL)
	set -o pipefail; LEVEL=tile $(TILE_OPENROAD) flow/common/detail_route.tcl 2>&1 | tee $(TILE_BUILD)/logs/5_2_route.log

$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.v &: $(TILE_BUILD)/5_2_route.odb \
  flow/common/final.tcl $(TILE_ROUTE_TCL)
	set -o pipefail; LEVEL=tile $(TILE_OPENROAD) flow/common/final.tcl 2>&1 | tee $(TILE_BUILD)/logs/6_final.log

# GDS by the flow's own KLayout merge, from the DEF in its results folder
$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.def
	cp $< $(TILE_ORFS_RESULTS)/6_final.def
	$(TILE_ORFS) do-gds
	cp $(TILE_ORFS_RESULTS)/6_final.gds $@

# Timing views, one corner in each session, from the routed tile once it
# exists and from the placed one before that
TILE_VIEW_DB := $(if $(wildcard $(TILE_BUILD)/6_final.odb),$(TILE_BUILD)/6_final.odb,$(TILE_BUILD)/3_place.odb)
$(TILE_BUILD)/cse_tile.lef $(TILE_BUILD)/cse_tile_ss.lib &: $(TILE_VIEW_DB) flow/tile/abstract.tcl \
  constraints/cse_tile_func.sdc $(TILE_TCL)
	set -o pipefail; TILE_VIEW_DB=$(TILE_VIEW_DB) TILE_CORNER=SS $(TILE_OPENROAD) flow/tile/abstract.tcl 2>&1 | tee $(TILE_BUILD)/logs/4_abstract_ss.log

$(TILE_BUILD)/cse_tile_tt.lib: $(TILE_VIEW_DB) flow/tile/abstract.tcl constraints/cse_tile_func.sdc $(TILE_TCL)
	set -o pipefail; TILE_VIEW_DB=$(TILE_VIEW_DB) TILE_CORNER=TT $(TILE_OPENROAD) flow/tile/abstract.tcl 2>&1 | tee $(TILE_BUILD)/logs/4_abstract_tt.log

$(TILE_BUILD)/cse_tile_ff.lib: $(TILE_VIEW_DB) flow/tile/abstract.tcl constraints/cse_tile_func.sdc $(TILE_TCL)
	set -o pipefail; TILE_VIEW_DB=$(TILE_VIEW_DB) TILE_CORNER=FF $(TILE_OPENROAD) flow/tile/abstract.tcl 2>&1 | tee $(TILE_BUILD)/logs/4_abstract_ff.log

# Hold view: the fast view with each output at its earliest arrival
$(TILE_BUILD)/cse_tile_ff_hold.lib: $(TILE_BUILD)/cse_tile_ff.lib $(TILE_VIEW_DB) flow/tile/hold_view.tcl \
  constraints/cse_tile_func.sdc $(TILE_TCL)
	set -o pipefail; TILE_VIEW_DB=$(TILE_VIEW_DB) $(TILE_OPENROAD) flow/tile/hold_view.tcl 2>&1 | tee $(TILE_BUILD)/logs/4_abstract_ff_hold.log

# Floorplan and scan targets on the placed tile
tile-check: $(TILE_BUILD)/3_place.odb
	$(TILE_OPENROAD) flow/tile/check_floorplan.tcl

# Static IR drop estimate
tile-ir: $(TILE_BUILD)/3_place.odb
	set -o pipefail; $(TILE_OPENROAD) flow/tile/ir.tcl 2>&1 | tee $(TILE_BUILD)/logs/3_place_ir.log

tile-early: $(TILE_BUILD)/3_place.odb
	signoff run signoff/cse_tile.toml --early $(TILE_BUILD)/3_place.odb --out build/signoff/cse_tile.early
