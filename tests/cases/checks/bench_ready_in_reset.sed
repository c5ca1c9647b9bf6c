# bc_ready kept through a reset (rtl/tile/cse_tile_cfg.sv)
s/      bc_ready <= 1'b0;/      bc_ready <= bc_ready;/
