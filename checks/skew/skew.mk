# Clock skew between register groups at SS and FF
SHELL := /bin/bash

# SKEW_STAGE=tree reads the top after its clock tree with parasitics
# estimated from placement, routed the final top with its SPEF. SKEW_LEVEL=tile
# points the same sessions at the tile.
SKEW_STAGE ?= routed
SKEW_LEVEL ?= top
SKEW_THREADS := 4
SKEW_PYTHON ?= python3
SKEW_OUT ?= build/checks/skew/$(if $(filter tile,$(SKEW_LEVEL)),tile_)$(SKEW_STAGE)
ifeq ($(SKEW_STAGE),tree)
SKEW_DATABASE ?= build/$(SKEW_LEVEL)/4_cts.odb
SKEW_SPEF ?=
else ifeq ($(SKEW_STAGE),routed)
SKEW_DATABASE ?= build/$(SKEW_LEVEL)/6_final.odb
SKEW_SPEF ?= build/$(SKEW_LEVEL)/6_final.spef
else
$(error SKEW_STAGE is tree or routed, not $(SKEW_STAGE))
endif

.PHONY: check-skew check-skew-arrivals check-skew-bad

# The routed top's table is one of the own checks.
checks: check-skew

# The build files are no prerequisites here, so that the check never starts
# the flow. Each corner's session reads its own views, and the two run side
# by side. CORNER in SKEW_SPEF stands for the corner's name.
check-skew-arrivals:
	@test -f $(SKEW_DATABASE) || { echo "FAIL skew: no database $(SKEW_DATABASE)"; exit 1; }
	@for corner in SS FF; do spef=$(subst CORNER,$$corner,$(SKEW_SPEF)); \
	  test -z "$$spef" -o -f "$$spef" || { echo "FAIL skew: no parasitics $$spef"; exit 1; }; done
	mkdir -p $(SKEW_OUT)
	rm -f $(SKEW_OUT)/arrivals_SS.txt $(SKEW_OUT)/arrivals_FF.txt
	printf '%s\n' SS FF | xargs -P 2 -I{} bash -c 'SKEW_LEVEL=$(SKEW_LEVEL) SKEW_CORNER=$$1 \
	  SKEW_DATABASE=$(SKEW_DATABASE) SKEW_SPEF=$(subst CORNER,$$1,$(SKEW_SPEF)) \
	  SKEW_OUTPUT=$(SKEW_OUT)/arrivals_$$1.txt timeout 3600 openroad -exit -no_init -threads $(SKEW_THREADS) \
	  checks/skew/arrivals.tcl > $(SKEW_OUT)/arrivals_$$1.log 2>&1 \
	  || echo "skew: the $$1 session failed, see $(SKEW_OUT)/arrivals_$$1.log"' _ {}

check-skew: check-skew-arrivals
	set -o pipefail; $(SKEW_PYTHON) checks/skew/skew_report.py --ss $(SKEW_OUT)/arrivals_SS.txt \
	  --ff $(SKEW_OUT)/arrivals_FF.txt | tee $(SKEW_OUT)/result.txt

# The FF arrivals with the first clock sink's line taken out, which the
# report must refuse. The sessions run first if their files are missing.
SKEW_BAD := $(SKEW_OUT)/bad

check-skew-bad: tests/cases/checks/skew_drop_sink.sed
	test -s $(SKEW_OUT)/arrivals_SS.txt -a -s $(SKEW_OUT)/arrivals_FF.txt || $(MAKE) --no-print-directory check-skew-arrivals
	mkdir -p $(SKEW_BAD)
	sed -f tests/cases/checks/skew_drop_sink.sed $(SKEW_OUT)/arrivals_FF.txt > $(SKEW_BAD)/arrivals_FF.txt
	! cmp -s $(SKEW_OUT)/arrivals_FF.txt $(SKEW_BAD)/arrivals_FF.txt
	if $(SKEW_PYTHON) checks/skew/skew_report.py --ss $(SKEW_OUT)/arrivals_SS.txt --ff $(SKEW_BAD)/arrivals_FF.txt \
	  > $(SKEW_BAD)/result.txt 2>&1; then \
	  tail -5 $(SKEW_BAD)/result.txt; echo "FAIL check-skew-bad: the FF arrivals without a clock sink passed"; exit 1; \
	fi
	cat $(SKEW_BAD)/result.txt
	grep -E '^FAIL skew: clock sink .* has no arrival at FF' $(SKEW_BAD)/result.txt
	! grep '^PASS' $(SKEW_BAD)/result.txt
	@echo "PASS check-skew-bad: the skew report fails on the FF arrivals without a clock sink"
