# Energy unit compares against twice the block's threshold (rtl/tile/cse_energy.sv)
s/candidate <= energy > threshold;/candidate <= energy > (threshold << 1);/
