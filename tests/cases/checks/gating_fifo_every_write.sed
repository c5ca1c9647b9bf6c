# Every candidate FIFO entry gate opened by every write (rtl/tile/cse_cand_fifo.sv)
s/\.enable     ((write_valid & (write_pointer == POINTER_BITS'(entry))) | ~rst_n),/.enable     (write_valid | ~rst_n),/
