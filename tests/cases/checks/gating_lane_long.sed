# Lane input gates open for one beat more in each pass (rtl/tile/cse_lane_seq.sv)
s/localparam int LANE_LAST_BEAT = TAPS;/localparam int LANE_LAST_BEAT = TAPS + 1;/
