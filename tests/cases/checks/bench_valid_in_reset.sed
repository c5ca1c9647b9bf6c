# cand_valid kept through a reset (rtl/tile/cse_cand_fifo.sv)
s/      cand_valid <= 1'b0;/      cand_valid <= cand_valid;/
