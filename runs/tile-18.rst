tile-18: scan chains walked leaf by leaf, hold cells sized to the miss
======================================================================

The routed tile of tile-10 held 2,080 ``HB4xp67`` hold cells against 4,722
flops, most of them on the scan inputs. Tile-18 is the same synthesis and
floorplan, rebuilt from placement by ``make tile-gds tile-abstract`` (8
threads) with two changes in the clock-tree stage, and signed off by
``signoff run signoff/cse_tile.toml -j 6`` (then again with ``--record``).

Cause
-----

We timed every shift path (QN of one flop to SI of the next) on the tree
of tile-10 before repair (``4_1_tree.odb``, FF, placement parasitics, scan
enable free), with a script kept outside the repository. 1,768 of the 4,714
flop-to-flop shift paths were under the 6 ps repair margin, 346 of them
below zero. A typical miss::

    33.23  219.59 v ...u_mac.half_q[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.13  219.73 v g_lane[0].u_lane.half_sums[103]$_DFF_P_/SI
           218.89 ^ g_lane[0].u_lane.half_sums[103]$_DFF_P_/CLK
    10.00  228.89   clock uncertainty
   -13.48  215.41   clock reconvergence pessimism
     6.39  221.80   library hold time
                    -2.07   slack (VIOLATED)

Clock-to-QN (33 ps) must cover the SI hold time (6.4 ps), the uncertainty
(10 ps), the repair margin (6 ps), the skew and the early-late derate on the
part of the two clock paths that is not shared. The chains were already
ordered by early arrival in 10 ps buckets, so the real skew was small
(median +0.4 ps on the misses). The derate was not: the two flops hung on
different clock leaves, and the derate on the unshared part of their clock
paths cost some 15 ps that reconvergence pessimism removal does not give
back (13.5 ps of the 29 ps early-late spread at the capture flop above).

================================================  =========  ========
shift paths under the margin, by kind             tile-10    tile-18
================================================  =========  ========
both flops on one clock leaf                      0          0
different leaves, capture no later than launch    699        119
different leaves, capture up to 5 ps later        1,018      206
different leaves, capture more than 5 ps later    51         4
total (of them below 0 ps)                        1,768      329
                                                  (346)      (33)
shift paths between flops on one leaf             1,268      3,830
================================================  =========  ========

No path between two flops on one leaf missed: their median slack was
+18 ps. The margin alone accounts for 1,422 of the 1,768 misses (slack
between 0 and 6 ps).

Fix
---

* ``scan_reorder_by_leaf`` (``flow/common/scan.tcl``) walks each chain leaf
  by leaf. The next leaf is the nearest one whose mean early arrival lies
  within 3 ps of the latest leaf left, and each leaf is entered at the end
  nearer the last flop. On the tree of tile-10 a window of 0 left 117 misses
  at 33 mm of chain, 3 ps left 337 at 17.7 mm, 10 ps 369 at 16.5 mm (tile-10's
  order: 1,776 at 14.0 mm). A window of 0 would save some 220 small cells
  for 15 mm more of scan wire, which switches with every flop, so 3 ps was
  taken.
* ``repair_timing -hold`` uses one cell for every insertion, the one with
  the most delay per area (``HB4xp67``). ``downsize_hold_cells``
  (``flow/common/hold_cells.tcl``) then tries each inserted cell at the
  smaller sizes and keeps the first at which its paths and its driver's
  keep the hold margin and setup loses nothing under its margin. A smaller
  cell speeds up the driver's other loads, so a second hold repair follows.

The hold margin stays at 6 ps for every path: the flat timing of top-16
showed hold inside the tile 2.9 ps above zero, so it has no room to give.

Results
-------

===================================  ================  ================
figure                               tile-10           tile-18
===================================  ================  ================
hold cells after the tree stage      1,966 HB4         432 HB1, 29 HB2,
                                                       14 HB3, 99 HB4
hold cells, routed                   2,080 HB4         506 HB1, 28 HB2,
                                                       32 HB3, 61 HB4
placed cells                         33,723            32,241
cell area                            5,022.5 um2       4,848.4 um2
utilization                          67.9%             65.5%
wire length                          160,246 um        162,011 um
scan chain length (placement)        14.0 mm           17.7 mm
setup, func SS                       +12.14 ps         +11.15 ps
hold, func and shift FF              +2.88 ps          +2.84 ps
power, tile workload at TT           10.94 mW          10.91 mW
leakage at TT                        0.0486 mW         0.0484 mW
===================================  ================  ================

Setup, hold, area and power are the sign-off run's. The cell area fell by
3.5% and the hold cells by 70%, but the tile's power by only 0.3%: the
1,453 cells that went were the smallest loads on their nets, and the chain
is 3.7 mm longer. The router had no violation after repair, and the
sign-off run ended SIGNOFF OPEN with 26 checks passed and only the
mutants open (25 of 30), as at tile-16. Its first pass failed ``record``
on the cell area (4,848.4 against 5,022.6 recorded), and the run with
``--record`` wrote the new figures to ``runs/signoff.csv``.

Not checked here: the engine's power and flat timing with this tile are in
run top-18.
