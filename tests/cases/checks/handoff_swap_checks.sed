# Setup and hold arcs of the engine's Liberty swapped
s/timing_type : setup_rising;/timing_type : SWAPPED;/
s/timing_type : hold_rising;/timing_type : setup_rising;/
s/timing_type : SWAPPED;/timing_type : hold_rising;/
