# Tile entry gate without the configuration write term (rtl/tile/cse_tile_cfg.sv)
s/assign entry_enable = ~rst_n | write_hit | /assign entry_enable = ~rst_n | /
