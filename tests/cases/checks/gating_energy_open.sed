# Energy unit gate held open (rtl/tile/cse_energy.sv)
s/\.enable     (walk_start | walk_active | write_valid | ~rst_n),/.enable     (1'b1),/
