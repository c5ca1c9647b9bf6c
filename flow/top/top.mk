# Engine top: synthesis (ORFS), own floorplan and placement stages
SHELL := /bin/bash

TOP_BUILD := build/top
TOP_ORFS_WORK := $(abspath $(TOP_BUILD)/orfs)
TOP_ORFS_RESULTS := $(TOP_ORFS_WORK)/results/asap7/cse_top/base
TOP_ORFS_REPORTS := $(TOP_ORFS_WORK)/reports/asap7/cse_top/base

# Tile views from the tile flow. Until they exist the top is planned with an
# abstract of the planned tile outline and four threads; afterwards eight.
TOP_TILE_LEF := build/tile/cse_tile.lef
TOP_TILE_LIB := build/tile/cse_tile_ss.lib
TOP_TILE_VIEWS := $(wildcard $(TOP_TILE_LEF) $(TOP_TILE_LIB))
TOP_THREADS := $(if $(TOP_TILE_VIEWS),8,4)
TOP_PLAN_LEF := $(TOP_BUILD)/cse_tile_plan.lef
TOP_TILE_STUB := $(TOP_BUILD)/cse_tile_stub.v

include flow/top/dont_use.mk
TOP_ORFS := env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(TOP_ORFS_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
  TILE_STUB=$(abspath $(TOP_TILE_STUB)) TILE_LEF="$(abspath $(wildcard $(TOP_TILE_LEF)))" TILE_LIB_SLOW="$(abspath $(wildcard $(TOP_TILE_LIB)))" \
  TILE_GDS="$(abspath $(wildcard build/tile/6_final.gds))"
TOP_OPENROAD := TOP_THREADS=$(TOP_THREADS) openroad -exit -no_init -threads $(TOP_THREADS)

TOP_RTL := $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv))
TOP_TCL := flow/top/settings.tcl flow/common/libraries.tcl

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-gds top-ir top-check top-early

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-eco: $(TOP_BUILD)/5_3_eco.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds

# Synthesis, with cse_tile as a black box. The tile's views are not read
# for mapping, so a new tile layout restarts the top from its floorplan.
$(TOP_BUILD)/1_synth.v: $(TOP_RTL) $(TOP_TILE_STUB) flow/top/config.mk flow/top/dont_use.mk flow/common/synth_registers.tcl \
  constraints/cse_top_func.sdc
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) $(TOP_ORFS_RESULTS)/1_2_yosys.v
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP_BUILD)/1_synth_stat.txt

# Port-only views of the tile: the black-box stub, and the planned outline
# for the floorplan until the tile flow has written its LEF
TOP_TILE_RTL := rtl/common/cse_pkg.sv rtl/common/cse_tables_pkg.sv rtl/common/cse_clock_gate.sv \
  $(sort $(wildcard rtl/tile/*.sv))
$(TOP_BUILD)/cse_tile_ports.json: $(TOP_TILE_RTL)
	mkdir -p $(TOP_BUILD)
	yosys -q -p "read_liberty -lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; \
	  read_slang $(TOP_TILE_RTL) --top cse_tile; select cse_tile; write_json -selected $@"

$(TOP_TILE_STUB): $(TOP_BUILD)/cse_tile_ports.json flow/top/tile_stub.py
	python3 flow/top/tile_stub.py $< --verilog $@

$(TOP_PLAN_LEF): $(TOP_BUILD)/cse_tile_ports.json flow/top/tile_stub.py
	python3 flow/top/tile_stub.py $< --lef $@

# Die, tiles, SRAMs, pins, channels, taps and power grid
TOP_FLOORPLAN_LEF := $(if $(wildcard $(TOP_TILE_LEF)),$(TOP_TILE_LEF),$(TOP_PLAN_LEF))
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_FLOORPLAN_LEF) flow/top/floorplan.tcl \
  flow/top/power_grid.tcl $(TOP_TCL)
	set -o pipefail; TOP_TILE_LEF=$(TOP_FLOORPLAN_LEF) $(TOP_OPENROAD) flow/top/floorplan.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/2_floorplan.log

# Global placement, repair, detailed placement and the SS timing report
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/place.tcl flow/common/scan.tcl constraints/cse_top_func.sdc $(TOP_TCL)
	set -o pipefail; $(TOP_OPENROAD) flow/top/place.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_place.log

# Clock trees, SRAM clocks and repair at SS and FF
$(TOP_BUILD)/4_2_repaired.odb: $(TOP_BUILD)/3_place.odb flow/top/cts.tcl flow/top/clock_groups.tcl flow/common/clock_tree.tcl \
  flow/common/hold_cells.tcl constraints/cse_top_func.sdc $(TOP_TCL) $(TOP_TILE_VIEWS)
	set -o pipefail; $(TOP_OPENROAD) flow/top/cts.tcl 2>&1 | tee $(TOP_BUILD)/logs/4_cts.log

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_2_repaired.odb flow/top/mirror.tcl constraints/cse_top_func.sdc $(TOP_TCL) $(TOP_TILE_VIEWS)
	set -o pipefail; $(TOP_OPENROAD) flow/top/mirror.tcl 2>&1 | tee $(TOP_BUILD)/logs/4_mirror.log

# Routing and the final database
TOP_ROUTE_TCL := flow/common/level.tcl flow/common/hold_cells.tcl $(TOP_TCL) constraints/cse_top_func.sdc
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb flow/common/global_route.tcl $(TOP_ROUTE_TCL)
	mkdir -p $(TOP_BUILD)/reports
	set -o pipefail; LEVEL=top $(TOP_OPENROAD) flow/common/global_route.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_1_grt.log

$(TOP_BUILD)/5_2_route_drt.odb: $(TOP_BUILD)/5_1_grt.odb flow/common/detail_route.tcl $(TOP_ROUTE_TCL)
	set -o pipefail; LEVEL=top ROUTE_STEP=first $(TOP_OPENROAD) flow/common/detail_route.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_2_route.log

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_2_route_drt.odb flow/common/detail_route.tcl \
  flow/common/fill.tcl $(TOP_ROUTE_TCL)
	set -o pipefail; LEVEL=top ROUTE_STEP=finish $(TOP_OPENROAD) flow/common/detail_route.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_2_route_finish.log

# Timing ECO on the extracted routed top: hold and setup repair on the
# routed parasitics and an incremental route of the changed nets
$(TOP_BUILD)/5_2_route.spef: $(TOP_BUILD)/5_2_route.odb flow/common/extract.tcl $(TOP_ROUTE_TCL)
	set -o pipefail; LEVEL=top $(TOP_OPENROAD) flow/common/extract.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_3_extract.log

$(TOP_BUILD)/reports/clock_slew_tt.txt: $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route.spef \
  flow/common/clock_slew.tcl $(TOP_ROUTE_TCL) $(TOP_TILE_VIEWS)
	set -o pipefail; LEVEL=top $(TOP_OPENROAD) flow/common/clock_slew.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_3_clock_slew.log

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route.spef $(TOP_BUILD)/reports/clock_slew_tt.txt \
  build/tile/cse_tile_ff_hold.lib flow/common/eco.tcl flow/common/fill.tcl $(TOP_ROUTE_TCL)
	set -o pipefail; rm -f $(TOP_BUILD)/5_3_eco_r*.odb $(TOP_BUILD)/5_3_eco_r*.spef $(TOP_BUILD)/logs/5_3_eco.log; \
	for round in 1 2 3; do \
	  ECO_ROUND=$$round LEVEL=top $(TOP_OPENROAD) flow/common/eco.tcl 2>&1 | tee -a $(TOP_BUILD)/logs/5_3_eco.log || exit 1; \
	  grep -q "^eco: round $$round done" $(TOP_BUILD)/logs/5_3_eco.log && break; \
	done; \
	cp $(TOP_BUILD)/5_3_eco_r$$round.odb $@

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v &: $(TOP_BUILD)/5_3_eco.odb \
  flow/common/final.tcl $(TOP_ROUTE_TCL)
	set -o pipefail; LEVEL=top $(TOP_OPENROAD) flow/common/final.tcl 2>&1 | tee $(TOP_BUILD)/logs/6_final.log

# GDS by the flow's own KLayout merge, with the routed tile's GDS
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def build/tile/6_final.gds
	cp $< $(TOP_ORFS_RESULTS)/6_final.def
	$(TOP_ORFS) do-gds
	cp $(TOP_ORFS_RESULTS)/6_final.gds $@

# Static IR drop of the placed top
top-ir: $(TOP_BUILD)/3_place.odb
	set -o pipefail; $(TOP_OPENROAD) flow/top/ir_drop.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_ir_drop.log

# Bump feed points of each rail for sign-off's IR check. The file is
# committed; this target writes it again from the placed top's M9 straps.
.PHONY: top-sources
top-sources: $(TOP_BUILD)/3_place.odb
	$(MAKE) top-ir
	{ echo "# Generated by 'make top-sources' (flow/top/ir_drop.tcl): M9 feed points of each rail"; \
	  echo "# under the 50 um bump array, one on each strap under a bump's 16 um pad."; \
	  echo "[power]"; cat $(TOP_BUILD)/power_sources.toml; } > signoff/cse_top.sources.toml

# Floorplan targets on the placed top
top-check:
	$(TOP_OPENROAD) flow/top/check_floorplan.tcl

top-early: $(TOP_BUILD)/3_place.odb
	signoff run signoff/cse_top.toml --early $(TOP_BUILD)/3_place.odb
