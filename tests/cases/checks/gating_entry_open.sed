# Tile entry gate held open (rtl/tile/cse_tile_cfg.sv)
s/assign entry_enable = ~rst_n | .*;/assign entry_enable = 1'b1;/
