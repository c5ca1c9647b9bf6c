# bc_ready held low until every beat is sent and every credit is back (rtl/tile/cse_tile_cfg.sv)
s/bc_ready <= ~field_start \& ~block_busy;/bc_ready <= ~field_start \& ~block_busy \& ~unit_busy;/
