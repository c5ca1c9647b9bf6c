# Root gates that ignore the block's root mask (rtl/tile/cse_lane_seq.sv)
s/{ROOTS{window_next}} & root_mask}/{ROOTS{window_next}}}/
