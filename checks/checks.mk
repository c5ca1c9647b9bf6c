# Own checks of what signoff does not measure: scan shift, clock gating, SLVT
# share, broadcast latency and flat timing
SHELL := /bin/bash

CHECKS_BUILD := build/checks
CHECKS_THREADS := 3
CHECKS_PYTHON ?= python3

# Netlists
# The checks judge the routed levels. CHECKS_STAGE=place points them at the
# placed netlists, and flat timing then runs without parasitics.
CHECKS_STAGE ?= final
ifeq ($(CHECKS_STAGE),place)
CHECKS_TILE_NETLIST ?= build/tile/3_place.v
CHECKS_TOP_NETLIST ?= build/top/3_place.v
else
CHECKS_TILE_NETLIST ?= build/tile/6_final.v
CHECKS_TOP_NETLIST ?= build/top/6_final.v
endif
CHECKS_TILE_CHAINS ?= build/tile/scan_chains_cts.txt
CHECKS_TOP_CHAINS ?= build/top/scan_chains.txt

# Cell models from Liberty, and the kit cells that Liberty leaves out
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECKS_LIBERTY := $(foreach vt,LVT SLVT RVT,$(foreach family,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_TT_nldm_*.lib*)))
CHECKS_CELLS := $(CHECKS_BUILD)/cells/asap7_cells.v
CHECKS_MODELS := tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_256x32.v tb/models/fakeram_256x64.v
CHECKS_ALL_MODELS := $(CHECKS_CELLS) $(CHECKS_MODELS)

.PHONY: checks check-scan check-scan-tile check-scan-top check-scan-bad check-gating check-slvt check-broadcast \
        check-flat-timing check-flat-timing-bad

checks: check-scan check-gating check-slvt check-broadcast check-flat-timing

$(CHECKS_CELLS): $(CHECKS_LIBERTY)
	@test -n "$(CHECKS_LIBERTY)" || { echo "checks: no ASAP7 Liberty under $(CHECKS_PLATFORM)"; exit 1; }
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(@D)/yosys.log -p "$(foreach lib,$(CHECKS_LIBERTY),read_liberty -ignore_miss_func $(lib);) \
	  write_verilog -noattr $@"

# Scan shift
# Verilator builds each level once for its netlist. The run shifts a pattern
# through every chain with scan_en high, and the comparison finds each
# chain's length and inversion from the bits that come out.
CHECKS_SCAN := $(CHECKS_BUILD)/scan
CHECKS_SCAN_TOOL := $(CHECKS_PYTHON) checks/scan/scan_check.py
CHECKS_VERILATOR := verilator --binary --timing -O1 -j $(CHECKS_THREADS) --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT

$(CHECKS_SCAN)/tile/sim: $(CHECKS_TILE_NETLIST) checks/scan/scan_tile_tb.sv checks/scan/scan_check.py \
  checks/common/netlist.py $(CHECKS_ALL_MODELS)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(CHECKS_SCAN_TOOL) prepare --netlist $(CHECKS_TILE_NETLIST) --models $(CHECKS_ALL_MODELS) \
	  --stubs $(@D)/stubs.v --faults $(@D)/faults.txt
	$(CHECKS_VERILATOR) --top-module scan_tile_tb --Mdir $(@D)/obj -o ../sim checks/scan/scan_tile_tb.sv \
	  $(CHECKS_TILE_NETLIST) $(CHECKS_ALL_MODELS) $(@D)/stubs.v > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; echo "FAIL scan tile: the simulation did not build"; exit 1; }

$(CHECKS_SCAN)/top/sim: $(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST) checks/scan/scan_top_tb.sv \
  checks/scan/scan_check.py checks/common/netlist.py $(CHECKS_ALL_MODELS)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(CHECKS_SCAN_TOOL) prepare --netlist $(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST) --models $(CHECKS_ALL_MODELS) \
	  --stubs $(@D)/stubs.v --faults $(@D)/faults.txt
	$(CHECKS_VERILATOR) --top-module scan_top_tb --Mdir $(@D)/obj -o ../sim checks/scan/scan_top_tb.sv \
	  $(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST) $(CHECKS_ALL_MODELS) $(@D)/stubs.v > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; echo "FAIL scan top: the simulation did not build"; exit 1; }

check-scan: check-scan-tile check-scan-top

check-scan-tile: $(CHECKS_SCAN)/tile/sim
	cycles=$$($(CHECKS_SCAN_TOOL) cycles --level tile --tile-chains $(CHECKS_TILE_CHAINS)) || { echo "$$cycles"; exit 1; }; \
	  timeout 600 $< +cycles=$$cycles +verilator+seed+1 +verilator+rand+reset+2 > $(CHECKS_SCAN)/tile/run.log 2>&1 || true
	set -o pipefail; $(CHECKS_SCAN_TOOL) compare --level tile --tile-chains $(CHECKS_TILE_CHAINS) \
	  --log $(CHECKS_SCAN)/tile/run.log --faults $(CHECKS_SCAN)/tile/faults.txt \
	  --netlist $(CHECKS_TILE_NETLIST) --models $(CHECKS_ALL_MODELS) | tee $(CHECKS_SCAN)/tile/result.txt

check-scan-top: $(CHECKS_SCAN)/top/sim
	cycles=$$($(CHECKS_SCAN_TOOL) cycles --level top --tile-chains $(CHECKS_TILE_CHAINS) \
	  --top-chains $(CHECKS_TOP_CHAINS)) || { echo "$$cycles"; exit 1; }; \
	  timeout 1800 $< +cycles=$$cycles +verilator+seed+1 +verilator+rand+reset+2 > $(CHECKS_SCAN)/top/run.log 2>&1 || true
	set -o pipefail; $(CHECKS_SCAN_TOOL) compare --level top --tile-chains $(CHECKS_TILE_CHAINS) --top-chains $(CHECKS_TOP_CHAINS) \
	  --log $(CHECKS_SCAN)/top/run.log --faults $(CHECKS_SCAN)/top/faults.txt \
	  --netlist $(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST) --models $(CHECKS_ALL_MODELS) | tee $(CHECKS_SCAN)/top/result.txt

# The tile with scan outputs 0 and 1 swapped at their port buffers, which
# must fail both the walk of the netlist and the shift
CHECKS_SCAN_BAD := $(CHECKS_BUILD)/scan_bad

check-scan-bad: $(CHECKS_TILE_NETLIST) tests/cases/checks/scan_swap_outputs.sed
	mkdir -p $(CHECKS_SCAN_BAD)
	sed -f tests/cases/checks/scan_swap_outputs.sed $(CHECKS_TILE_NETLIST) > $(CHECKS_SCAN_BAD)/cse_tile.v
	! cmp -s $(CHECKS_TILE_NETLIST) $(CHECKS_SCAN_BAD)/cse_tile.v
	rm -f $(CHECKS_SCAN_BAD)/tile/result.txt
	if $(MAKE) --no-print-directory check-scan-tile CHECKS_SCAN=$(CHECKS_SCAN_BAD) \
	  CHECKS_TILE_NETLIST=$(CHECKS_SCAN_BAD)/cse_tile.v > $(CHECKS_SCAN_BAD)/check.log 2>&1; then \
	  cat $(CHECKS_SCAN_BAD)/tile/result.txt; echo "FAIL check-scan-bad: the tile with swapped outputs passed"; exit 1; \
	fi
	grep '^scan: ' $(CHECKS_SCAN_BAD)/tile/result.txt
	grep -E '^ +[01] .*FAIL' $(CHECKS_SCAN_BAD)/tile/result.txt
	grep '^FAIL scan tile' $(CHECKS_SCAN_BAD)/tile/result.txt
	@echo "PASS check-scan-bad: the scan check fails on the tile with swapped outputs"

# Clock gating, SLVT share and broadcast latency on both netlists
CHECKS_NETLISTS := --tile $(CHECKS_TILE_NETLIST) --top $(CHECKS_TOP_NETLIST)

check-gating: $(CHECKS_CELLS)
	mkdir -p $(CHECKS_BUILD)/gating
	set -o pipefail; $(CHECKS_PYTHON) checks/gating/gating.py $(CHECKS_NETLISTS) --models $(CHECKS_ALL_MODELS) \
	  | tee $(CHECKS_BUILD)/gating/result.txt

check-slvt:
	mkdir -p $(CHECKS_BUILD)/slvt
	set -o pipefail; $(CHECKS_PYTHON) checks/slvt/slvt.py $(CHECKS_NETLISTS) | tee $(CHECKS_BUILD)/slvt/result.txt

check-broadcast: $(CHECKS_CELLS)
	mkdir -p $(CHECKS_BUILD)/broadcast
	set -o pipefail; $(CHECKS_PYTHON) checks/broadcast/broadcast.py $(CHECKS_NETLISTS) --models $(CHECKS_ALL_MODELS) \
	  | tee $(CHECKS_BUILD)/broadcast/result.txt

# Flat timing
# Sign-off's final netlists go with its extracted parasitics, one SPEF for
# each corner, the tile's read at every instance. The placed levels get
# parasitics estimated from placement and ideal clocks.
CHECKS_FLAT := $(CHECKS_BUILD)/flat_timing
ifeq ($(CHECKS_STAGE),place)
CHECKS_FLAT_TILE_NETLIST ?= build/tile/3_place.v
CHECKS_FLAT_TOP_NETLIST ?= build/top/3_place.v
CHECKS_FLAT_TILE_ODB ?= build/tile/3_place.odb
CHECKS_FLAT_TOP_ODB ?= build/top/3_place.odb
CHECKS_FLAT_TILE_SPEF ?= $(CHECKS_FLAT)/estimated/cse_tile.spef
CHECKS_FLAT_TOP_SPEF ?= $(CHECKS_FLAT)/estimated/cse_top.spef
CHECKS_FLAT_CLOCKS ?= ideal
else
CHECKS_FLAT_TILE_NETLIST ?= build/signoff/cse_tile/layout/final.v
CHECKS_FLAT_TOP_NETLIST ?= build/signoff/cse_top/layout/final.v
CHECKS_FLAT_TILE_SPEF ?= build/signoff/cse_tile/parasitics/CORNER.spef
CHECKS_FLAT_TOP_SPEF ?= build/signoff/cse_top/parasitics/CORNER.spef
CHECKS_FLAT_CLOCKS ?= propagated
endif
CHECKS_FLAT_SESSIONS := func:SS func:FF shift:SS shift:FF
CHECKS_SRAM_LIBS := $(CHECKS_PLATFORM)/lib/NLDM/fakeram7_256x32.lib $(CHECKS_PLATFORM)/lib/NLDM/fakeram_256x64.lib
CHECKS_OPENROAD := openroad -exit -no_init -threads $(CHECKS_THREADS)

$(CHECKS_FLAT)/estimated/cse_tile.spef: $(CHECKS_FLAT_TILE_ODB) checks/flat_timing/estimate_spef.tcl
	mkdir -p $(@D)
	set -o pipefail; ESTIMATE_EXTRA_LIBS="" ESTIMATE_ODB=$< ESTIMATE_SPEF=$@ \
	  $(CHECKS_OPENROAD) checks/flat_timing/estimate_spef.tcl 2>&1 | tail -20 > $(@D)/cse_tile.log

$(CHECKS_FLAT)/estimated/cse_top.spef: $(CHECKS_FLAT_TOP_ODB) build/tile/cse_tile_ss.lib checks/flat_timing/estimate_spef.tcl
	mkdir -p $(@D)
	set -o pipefail; ESTIMATE_EXTRA_LIBS="$(CHECKS_SRAM_LIBS) build/tile/cse_tile_ss.lib" ESTIMATE_ODB=$< ESTIMATE_SPEF=$@ \
	  $(CHECKS_OPENROAD) checks/flat_timing/estimate_spef.tcl 2>&1 | tail -20 > $(@D)/cse_top.log

CHECKS_FLAT_INPUTS := $(if $(filter place,$(CHECKS_STAGE)),$(CHECKS_FLAT_TILE_SPEF) $(CHECKS_FLAT_TOP_SPEF))

check-flat-timing: $(CHECKS_FLAT_INPUTS)
	mkdir -p $(CHECKS_FLAT)
	rm -f $(CHECKS_FLAT)/*.log
	printf '%s\n' $(CHECKS_FLAT_SESSIONS) | xargs -P $(CHECKS_THREADS) -I{} bash -c 'mode=$${1%:*}; corner=$${1#*:}; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/cse_top_$$mode.sdc FLAT_CLOCKS=$(CHECKS_FLAT_CLOCKS) \
	  FLAT_TOP_NETLIST=$(CHECKS_FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(CHECKS_FLAT_TILE_NETLIST) \
	  FLAT_TOP_SPEF=$(subst CORNER,$$corner,$(CHECKS_FLAT_TOP_SPEF)) \
	  FLAT_TILE_SPEF=$(subst CORNER,$$corner,$(CHECKS_FLAT_TILE_SPEF)) FLAT_REPORTS=$(CHECKS_FLAT) \
	  timeout 3600 sta -exit -no_splash checks/flat_timing/flat_timing.tcl > $(CHECKS_FLAT)/$${mode}_$${corner}.log 2>&1 \
	  || echo "flat timing: the $$mode $$corner session failed, see $(CHECKS_FLAT)/$${mode}_$${corner}.log"' _ {}
	set -o pipefail; $(CHECKS_PYTHON) checks/flat_timing/summary.py $(CHECKS_FLAT)/*.log | tee $(CHECKS_FLAT)/result.txt

# The func SS session on the top's parasitics with one loaded net left out,
# which must fail the summary on that driver
CHECKS_FLAT_BAD := $(CHECKS_BUILD)/flat_timing_bad
CHECKS_FLAT_BAD_NET := $(shell cat tests/cases/checks/flat_timing_dropped_net.txt)

check-flat-timing-bad: tests/cases/checks/flat_timing_dropped_net.txt checks/flat_timing/drop_net.py
	mkdir -p $(CHECKS_FLAT_BAD)
	rm -f $(CHECKS_FLAT_BAD)/*.log
	$(CHECKS_PYTHON) checks/flat_timing/drop_net.py $(subst CORNER,SS,$(CHECKS_FLAT_TOP_SPEF)) \
	  $(CHECKS_FLAT_BAD)/cse_top_SS.spef --net '$(CHECKS_FLAT_BAD_NET)'
	FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=constraints/cse_top_func.sdc FLAT_CLOCKS=$(CHECKS_FLAT_CLOCKS) \
	  FLAT_TOP_NETLIST=$(CHECKS_FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(CHECKS_FLAT_TILE_NETLIST) \
	  FLAT_TOP_SPEF=$(CHECKS_FLAT_BAD)/cse_top_SS.spef FLAT_TILE_SPEF=$(subst CORNER,SS,$(CHECKS_FLAT_TILE_SPEF)) \
	  FLAT_REPORTS=$(CHECKS_FLAT_BAD) timeout 3600 sta -exit -no_splash checks/flat_timing/flat_timing.tcl \
	  > $(CHECKS_FLAT_BAD)/func_SS.log 2>&1 || true
	if $(CHECKS_PYTHON) checks/flat_timing/summary.py $(CHECKS_FLAT_BAD)/func_SS.log > $(CHECKS_FLAT_BAD)/result.txt; then \
	  cat $(CHECKS_FLAT_BAD)/result.txt; echo "FAIL check-flat-timing-bad: the summary passed without the net's parasitics"; exit 1; \
	fi
	grep -F ' drives ' $(CHECKS_FLAT_BAD)/result.txt
	grep '^FAIL flat timing: .*loaded drivers without parasitics' $(CHECKS_FLAT_BAD)/result.txt
	@echo "PASS check-flat-timing-bad: the flat timing check fails with $(CHECKS_FLAT_BAD_NET) left unannotated"
