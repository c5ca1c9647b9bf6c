top-13: where the placer puts the top's units
=============================================

The top's flow places its units freely since the west-end region of top-05
was removed. This run measures where they end up on the placed top of run
top-13 (spine 72.36 um, SRAMs at its middle height), so that guides can be
judged on data. Nothing was placed again. The pictures and the unit table
come from ``flow/common/unit_picture.py`` (``make unit-pictures``) on the
placed databases of top-13 and of the tile's tile-10 chain.

.. image:: ../doc/images/cse_top_units.png

Every standard cell is coloured by the first part of its instance name.
Repair buffers inside a unit carry that unit's name and count with it.
The buffers class holds the 482 top-level buffers (342 repair buffers, 55
input and 85 output buffers). Others are the reset synchronizers, the
lockup latches and the tie cells. The placed database has no clock tree
yet. Taps and end caps (2,874) are not drawn.

Units of the top
----------------

The spine holds 5,080 um2 of cells in 15,572 um2 of rows, a density of
0.326. A guide of each unit's area at that density is given in the table.
Its length is for a guide of the full spine height outside the SRAMs
(65.9 um2 of rows per um of spine). At the placer's target density of 0.65
both figures halve.

==========  =====  ========  ==========  ===========  ============  =====  ======
unit        cells  area um2  x range um  x 10-90%     centroid um   guide  length
                                                                    um2    um
==========  =====  ========  ==========  ===========  ============  =====  ======
u_link_rx   905    163.6     2.3-34.3    4.5-20.4     12.8, 160.8   501    7.6
u_parser    2,800  462.8     40.3-207.8  115.0-203.3  166.5, 161.7  1,419  21.5
u_history   4,367  591.5     75.5-203.3  167.6-197.6  184.6, 146.7  1,813  27.5
u_bcast     2,321  396.6     23.2-250.5  29.0-242.8   139.6, 146.0  1,216  18.5
u_cand_arb  6,982  1,221.9   32.9-255.6  45.4-238.7   149.1, 147.5  3,746  56.8
u_combiner  3,324  531.7     28.6-163.9  38.0-86.8    62.9, 152.8   1,630  24.7
u_refiner   9,727  1,377.3   13.0-152.1  79.9-143.0   115.3, 141.4  4,222  64.1
u_link_tx   984    187.1     0.2-40.3    3.7-37.7     25.8, 150.1   574    8.7
buffers     482    44.5      0.2-249.5   0.2-181.6    91.9, 149.2   137    2.1
others      93     18.9      0.2-254.4   2.4-253.3    127.4, 147.8  58     0.9
==========  =====  ========  ==========  ===========  ============  =====  ======

Most units span nearly the spine's full height (y 113 to 180 um), so only
x is given. The link receiver keeps to y 153 to 168 um. The SRAMs stand at
x 43.3 (comb_cur), 70.0 (comb_sum), 88.7 (replica), 122.9 (hist0) and
154.5 um (hist1), each 42 um tall.

Some units are made of parts that belong elsewhere. The candidate
arbiter's eight four-beat buffers (260 flops each, ``g_tile[k]``) sit
11 to 30 um from their tile's candidate pins, and S2 of the broadcast
stands at x 146 and 168 um. The refiner's CORDIC (2,170 cells) lies at
x 67 to 103 um below the combiner SRAMs, and its multiplier (1,975 cells)
at x 134 to 148 um, in the column between the history SRAMs.

Distances to the SRAMs and pins
-------------------------------

Nets are followed through buffers. The distance runs from the unit's
centroid to the mean of the pins it is joined to (Manhattan), and the net
length is the median half-perimeter of those nets.

==========  ============================  ====  ===========  ============
unit        joined to                     nets  distance um  net um
==========  ============================  ====  ===========  ============
u_history   u_hist0                       74    54.4         23.9
u_history   u_hist1                       74    31.1         23.5
u_history   u_replica                     11    102.0        56.2
u_history   u_link_rx (ready, pointer)    32    187.4        170.8
u_combiner  u_comb_cur                    123   9.0          9.2
u_combiner  u_comb_sum                    138   13.9         6.7
u_parser    u_link_rx (sample words)      34    153.4        170.0
u_parser    smp pins (through u_link_rx)  0     167.2
u_parser    u_history                     218   16.1         5.1
u_parser    u_refiner                     204   39.4         2.9
u_link_rx   smp pins                      35    14.4         14.9
u_link_tx   res pins                      35    35.0         2.0
u_link_tx   afc pins                      34    44.9         1.8
u_cand_arb  tile cand pins, each          66    72 to 146    13.0 to 31.4
u_bcast     tile bc pins, each            49    68 to 150    5.8 to 28.1
==========  ============================  ====  ===========  ============

An earlier placement (top-05, on the 48 um spine) had the history unit and
the parser at the east end, about 100 um from the history SRAMs. On the
current spine the history unit sits just east of ``u_hist1``, 31 and
54 um from the two SRAMs' pins. The parser sits with it, between its two
main partners (history and refiner), and the refiner covers the centre
west rather than the west half. The link units stay at the west edge and
the combiner between its SRAMs.

Density along the spine is uneven. From x 30 to 200 um the rows are 40 to
61% full in 10 um slices, in line with the placer's target. East of
x 200 um they hold 494 um2 of cells in 5,664 um2 (8.7%), mostly the arbiter
(284 um2, with the buffers of tiles 3 and 7) and the parser (91 um2). West
of ``u_comb_cur`` they are 26% full.

Setup paths by unit pair
------------------------

The flow's own reports hold ten paths a clock group, too few to compare
pairs, so we timed every endpoint at SS twice, with the top-13 databases
and the functional SDC. The placed top was timed as at the end of
``flow/top/place.tcl`` (ideal clocks, placement parasitics, endpoints within
300 ps). The routed top was timed with ``load_stage`` of
``flow/common/level.tcl`` and the top-13 SPEF (propagated clocks, endpoints
within 150 ps). Both gave the worst slack of top-13 (+25.83 and +28.49 ps).
The worst path of each pair, in ps (none means no path within the
window):

========================  ==============  ==============
pair                      placed          routed
                          (paths, worst)  (paths, worst)
========================  ==============  ==============
u_cand_arb to itself      116, 25.83      62, 28.49
u_history to u_hist0      10, 121.09      10, 34.80
u_refiner to itself       355, 95.60      73, 35.92
u_history to u_parser     7, 67.91        7, 42.41
u_history to u_link_rx    7, 36.48        7, 44.50
u_history to u_hist1      10, 139.06      10, 46.23
u_history to itself       111, 120.31     13, 51.93
u_parser to itself        49, 135.05      2, 60.42
rst_n flop to u_history   58, 228.47      21, 63.24
u_combiner to u_cand_arb  none            39, 72.36
u_link_rx to u_parser     225, 217.24     4, 98.58
========================  ==============  ==============

In the flow's reports of top-13 the worst paths before repair at global
route were inside the refiner (-33.7 ps) and the parser (-33.4 ps), and
from the history unit to the link receiver (-19.8 ps). After that repair
the worst pairs were history to parser (+9.6 ps) and history to
``u_hist0`` (+10.7 ps). The ``rst_n`` flop is the top's reset pipeline
register.

What the data says about guides
-------------------------------

The units with a clear home already sit there without guides. The link
units are at the west edge, the combiner is between its SRAMs with median
nets under 10 um, and the per-tile parts of the arbiter and the broadcast
sit at their tiles. One guide for the arbiter or the broadcast would pull
those parts away from the tiles, since each unit serves all eight.

The history unit is the one that misses its planned place. Its SRAM nets
are 24 um long, and its pairs with the SRAMs are the second and sixth worst
of the routed top (34.8 and 46.2 ps). The column between the history SRAMs
has 1,452 um2 of rows and holds 811 um2 of cells now, 463 um2 of them the
refiner's (242 um2 its multiplier). The history unit needs 1,813 um2 at
the spine's density, more than the column holds, and 910 um2 at the
placer's 0.65.

The long wires are the 34 sample-word nets from the link receiver to the
parser and the 32 ready and pointer nets between the history unit and the
link receiver, each about 170 um. The history to link receiver path has
44.5 ps of slack routed, and the sample words 98.6 ps. Moving the parser
west would shorten its 34 long nets and stretch its 422 short ones to the
history unit and the refiner.

At the spine's density the guides add up to every row of the spine, so
the units would spread over the empty east end. At the placer's density
they fill about half of it, as the placement does now. A refiner guide at
the west end would need 64 um of full-height spine at the spine's density
and 32 um at 0.65, while the rows west of ``u_comb_cur`` give 2,803 um2 (a
region of 44 um failed there in top-05).

The worst path at both stages lies inside the arbiter. The worst pair
between a unit and anything else has 36.5 ps placed (history to link
receiver) and 34.8 ps routed (history to ``u_hist0``).

Tile
----

.. image:: ../doc/images/cse_tile_units.png

The tile is synthesized flat, so only its flops and clock gates carry a
unit name. The other 24,256 cells were given the unit of the nearest flop
that their output reaches, so the lane and energy borders in the picture
are approximate. The T1 port registers are among others. The rotator, the
candidate FIFO and the configuration sit at the pin edge (south), the
energy unit runs up the east side, and the lanes fill the north and west,
lane 0 near the centre and lanes 3 and 4 at the north edge. Nearly every
path in the tile's reports stays inside one unit. The exception is
sequencer to rotator (+16.3 ps routed).

=============== =====  ========  ============
unit            cells  area um2  centroid um
=============== =====  ========  ============
lane 0          3,174     517.1  33.2, 49.7
lane 1          3,291     530.0  24.1, 56.8
lane 2          3,241     522.6  21.1, 76.0
lane 3          3,178     519.1  24.3, 89.6
lane 4          3,386     529.4  35.2, 92.8
rotator         3,757     484.0  13.8, 15.4
energy          7,187     964.1  54.3, 43.8
candidate FIFO  1,202     283.9  40.6, 16.2
sequencer         412      73.5  42.0, 25.9
config            135      27.9  31.5, 5.3
buffers         1,510     161.3  29.3, 47.1
others             58      18.1  26.2, 4.9
=============== =====  ========  ============

Not checked
-----------

No placement with guides or regions was run, so their effect on timing,
global route and density is not known. Congestion was not measured by
unit. The routed paths come from one corner (SS). The unit classes of the
tile's unnamed cells are an estimate from their output cones.
