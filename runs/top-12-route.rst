top-12: the top's detailed route, stopped on violations at the rails' via stacks
================================================================================

``make top-route`` rebuilt the tile's route (its database came out
bit-identical to tile-10's, sha256 522c5563...) and, from it, the top's
floorplan, placement, tree and global route on 8 threads. Placement
matched top-11 (+37.55 ps setup, +20.41 ps hold); after global-route
repair setup was -18.68 ps (TNS -34.0 ps), hold +4.05 ps.

The detailed route now stops after the router's guide-tile passes
(``-droute_end_iter 5``) and routes the nets at the remaining violations
again, so that the stubborn-tile passes that took 46.9 GB in top-11 are
not reached. Peak memory was 16.7 GB:

=====  ==========
pass   violations
=====  ==========
0      12,552
1      1,055
2      722
3      66
4      36
5      35
=====  ==========

All 35 were M3 spacing (33, and 2 rechecks) between a signal wire and
VSS, at y = 114 to 179 um, the spine's rows. The VSS shapes are the M3
pads of the stacks from the M2 rails to the M7 straps: 0.522 x 0.034 um,
under a 15-cut VIA23 and 10-cut VIA34 across the strap's 0.544 um::

    violation type: Metal Spacing
        srcs: net:net4000 net:VSS
        bbox = (33.7320, 118.2770) - (33.7500, 118.2910) on Layer M3
    VSS M3 33489 118243 34011 118277      (pad, dbu)

Most of the 27 nets were buffered scan-enable nets of the parser's queue
(67 SE pins on net3959). The tile, whose stacks end on 0.216 um M5
straps (6-cut VIA23, 4-cut VIA34), routes these rails clean. Rerouting the
27 nets with the rest in place raised the count to 57 after five passes;
the run was stopped.

The same stacks put their 8 V6 cuts at a 66 nm pitch, 34 nm apart: the
LEF's spacing, below the 45 nm that the DRC deck wants.

Fix for top-13: ``add_pdn_connect -grid top -layers {M2 M7} -max_columns 3
-cut_pitch 0.078`` (three cuts a layer at 78 nm; a pdngen trial on the
floorplan gave VIA23_1_3_78_78 up to via6_7_544_54_1_3_78_78 on 5,483
stacks).
