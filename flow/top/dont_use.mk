# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# Same list as the tile: synthesis maps to LVT alone, and SLVT is left to
# timing repair in the own stages.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* *_ASAP7_75t_SL
