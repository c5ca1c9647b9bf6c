# Tile entry gate without the reset term (rtl/tile/cse_tile_cfg.sv)
s/assign entry_enable = ~rst_n | /assign entry_enable = /
