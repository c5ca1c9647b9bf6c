# Candidate FIFO that sends without a credit (rtl/tile/cse_cand_fifo.sv)
s/assign send = (count != 0) \& (credits != 0);/assign send = (count != 0);/
