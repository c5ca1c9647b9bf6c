# bc_ready that ignores the block in flight (rtl/tile/cse_tile_cfg.sv)
s/bc_ready <= ~field_start \& ~block_busy;/bc_ready <= ~field_start;/
