# Placement pictures coloured by unit (committed under doc/images), and the unit tables
UNITS_BUILD := build/units
UNITS_PICTURE := openroad -python -exit -threads 2 flow/common/unit_picture.py

.PHONY: unit-pictures

unit-pictures: doc/images/cse_top_units.png doc/images/cse_tile_units.png

# The table goes to build/units and lists the worst setup paths by unit
# pair from the level's own timing reports. The placed databases are
# order-only prerequisites, so that a picture never starts a new placement.
doc/images/cse_top_units.png: flow/common/unit_picture.py | build/top/3_place.odb
	mkdir -p $(UNITS_BUILD)
	$(UNITS_PICTURE) --level top --odb $| --png $@ --width 1000 --table $(UNITS_BUILD)/top_units.txt \
	  --paths $(sort $(wildcard build/top/timing_paths*.txt))

doc/images/cse_tile_units.png: flow/common/unit_picture.py | build/tile/3_place.odb
	mkdir -p $(UNITS_BUILD)
	$(UNITS_PICTURE) --level tile --odb $| --png $@ --width 600 --table $(UNITS_BUILD)/tile_units.txt \
	  --paths $(sort $(wildcard build/tile/timing_paths*.txt))
