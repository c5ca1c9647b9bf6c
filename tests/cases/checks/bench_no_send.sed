# Candidate FIFO without credits after reset, so it never sends (rtl/tile/cse_cand_fifo.sv)
s/localparam int CREDITS = 4;/localparam int CREDITS = 0;/
