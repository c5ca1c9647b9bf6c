# Crema-CSE cell-search engine: build, test and sign-off
SHELL := /bin/bash
export TMPDIR ?= /tmp

PYTHON ?= python3
LANES := $(shell sed -n 's/.*localparam int LANES = \([0-9]*\);.*/\1/p' rtl/common/cse_pkg.sv)

.PHONY: all tables cases model-test bench reset-x check-cases signoff-quick signoff-quick-tile signoff-quick-top \
        ci-flow ci pictures signoff clean

all: tables cases

# Generated sources and test cases
tables:
	$(PYTHON) model/gen_tables.py

cases:
	$(PYTHON) model/gen_cases.py --lanes $(LANES)

check-cases: tables cases
	git diff --exit-code -- rtl/common/cse_tables_pkg.sv model/tables.py tests/cases

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# Own simulations
bench:
	tb/run_bench.sh

reset-x:
	tb/reset_x/run.sh

# Physical flow of each level
-include flow/tile/tile.mk
-include flow/top/top.mk

# Own checks of what sign-off does not measure
-include checks/checks.mk
-include checks/skew/skew.mk
-include checks/power/power.mk

# The tile's own bench, the bench faults and the clock-gate simulation
-include tb/bench.mk
-include tb/gating/gating.mk
-include tb/reset_min.mk

# Hand-off views for chip integration and their port-arc check
-include flow/handoff/handoff.mk

# Placement pictures coloured by unit
-include flow/common/pictures.mk

# Layout pictures of the routed levels (committed under doc/images)
pictures: build/tile/6_final.def build/top/6_final.def
	DEF=build/tile/6_final.def PNG=doc/images/cse_tile.png WIDTH=500 HEIGHT=800 klayout -zz -r flow/common/layout_picture.py
	DEF=build/top/6_final.def EXTRA_LEFS=build/tile/cse_tile.lef PNG=doc/images/cse_top.png WIDTH=800 HEIGHT=750 \
	  klayout -zz -r flow/common/layout_picture.py

# Sign-off
signoff-quick: signoff-quick-tile signoff-quick-top

signoff-quick-tile:
	signoff run signoff/cse_tile.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/cse_tile.quick

signoff-quick-top:
	signoff run signoff/cse_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/cse_top.quick

# Tile through placement with its floorplan check and early sign-off, then
# its views, and the top through placement with the same checks. The top is
# made by a separate make call so that it sees the tile views just written.
ci-flow: tile-place tile-check tile-early
	$(MAKE) tile-abstract
	$(MAKE) top-place
	$(MAKE) top-check
	signoff run signoff/cse_top.toml --early build/top/3_place.odb --out build/signoff/cse_top.early

# The simulations' sign-off groups of both levels and the long late-enable
# run go beside the flow.
ci:
	$(MAKE) check-cases model-test reset-x bench-reset-min bench-reset-min-faults bench-link-rx
	$(MAKE) -j4 --output-sync=target signoff-quick-tile signoff-quick-top ci-flow bench-late-enable

# Every level to GDS (the top through its timing ECO), the tile's views from
# its routed database, the whole sign-off of each level, tile first, the own
# checks on the routed levels and the hand-off views. Each step is a make
# call of its own, so that it sees the files that the one before wrote. A
# failed sign-off stops nothing after it; the target fails at the end if any
# step did.
signoff:
	$(MAKE) tile-gds
	$(MAKE) tile-abstract
	$(MAKE) top-gds
	status=0; \
	signoff run signoff/cse_tile.toml -j 8 || status=1; \
	signoff run signoff/cse_top.toml -j 8 || status=1; \
	$(MAKE) -k checks check-power POWER_STAGE=routed || status=1; \
	$(MAKE) -j2 handoff check-handoff || status=1; \
	exit $$status

clean:
	rm -rf build/*
