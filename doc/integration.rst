Integration notes
=================

The cell-search engine is handed over as one hard block, ``cse_top``. It
holds the eight correlator tiles (``cse_tile``, two rows of four), the five
SRAMs in a horizontal spine between the rows, and the logic that feeds the
tiles and combines their results. To the modem it is a rectangle with one
supply, two clocks, two resets, three 32-bit valid/ready links and the scan
ports, all signal pins on its west edge. What the ports carry (packets,
registers, result words, reset behaviour) is specified in
``doc/interface.rst``.

The design is **not signed off**. Both levels' last sign-off runs ended
SIGNOFF OPEN, and the open items are listed under *Status* at the end.
Each measured figure appears once, in a table that names the run that
produced it (``runs/runs.csv``), so that a rebuilt layout changes one place.

Outline and pins
----------------

=============  ====================  =======
item           value                 run
=============  ====================  =======
outline        285.714 x 293.760 um  top-22
area           83,931 um²            top-22
tile outline   67.662 x 110.700 um   tile-20
=============  ====================  =======

The origin is at the south-west corner. Every signal pin sits on the west
edge, which should face the front end and the control subsystem. Signals
use M1 to M7 inside the block, and M8 and M9 carry its supply mesh, so
there are no tracks for routing across the block. The LEF abstract
obstructs M1 to M7 over the whole outline and gives the supply pins on M8
and M9.

The 144 signal pins are on M4 at x = 0, each 0.192 um long and 0.024 um
wide, six M4 tracks apart. They lie within the height of the spine, and the
core clock pin is near the die's centre line, where the clock trunk runs
east. Within a group the control pins come first from the north (valid,
ready, last), and buses run from the most significant bit in the north to
bit 0 in the south.

==============================================================  ====  ====  =====  ========  ===================
group (north to south)                                          pins  edge  layer  pitch     pin centres, y (um)
==============================================================  ====  ====  =====  ========  ===================
``smp_valid``, ``smp_ready``, ``smp_last``, ``smp_data[31:0]``  35    west  M4     0.288 um  157.548 to 167.340
``scan_en``, ``scan_mode``                                      2     west  M4     0.288 um  156.972 to 157.260
``scan_in[16:0]``                                               17    west  M4     0.288 um  152.076 to 156.684
``scan_out[16:0]``                                              17    west  M4     0.288 um  147.180 to 151.788
``fab_clk``, ``core_clk``, ``core_rst_n``, ``fab_rst_n``        4     west  M4     0.288 um  146.028 to 146.892
``res_valid``, ``res_ready``, ``res_last``, ``res_data[31:0]``  35    west  M4     0.288 um  135.948 to 145.740
``afc_valid``, ``afc_ready``, ``afc_data[31:0]``                34    west  M4     0.288 um  126.156 to 135.660
==============================================================  ====  ====  =====  ========  ===================

For example, ``smp_data[31]`` is at y = 166.476 um and ``smp_data[0]`` at
157.548 um, and ``core_clk`` is at 146.604 um. The positions were read from
the routed top of run top-15.

Supplies
--------

The block has one supply domain, ``VDD`` and ``VSS``, always on, with no
power switches and no level shifters. The cells are characterized at
0.63 V (SS, 100 C), 0.70 V (TT, 25 C) and 0.77 V (FF, 0 C).

The chip connects to the M9 straps. They run north to south over the whole
block, 2 um wide on a 6 um pitch for each net, ``VSS`` centred at
x = 1 + 6k um and ``VDD`` at x = 4 + 6k um. The M8 straps below them run
east to west on the same pitch. Inside, M7 straps cross every tile's M6
supply pins and feed the spine's cell rails and the SRAM grids.

The block's IR analysis feeds each rail at fixed points on M9, which stand
for the modem's bump array. Each rail has a bump on a 50 um pitch with a
16 um pad, and the two arrays are offset by 25 um in both directions. A bump
feeds every M9 strap of its net under its pad, which gives 90 points for
``VDD`` and 96 for ``VSS``.

======  ======================================  ======================================  ======
rail    bump centres, x (um)                    bump centres, y (um)                    points
======  ======================================  ======================================  ======
VDD     30.36, 80.36, 130.36, 180.36, 230.36,   34.38, 84.38, 134.38, 184.38, 234.38,   90
        280.36                                  284.38
VSS     5.36, 55.36, 105.36, 155.36, 205.36,    9.38, 59.38, 109.38, 159.38, 209.38,    96
        255.36                                  259.38
======  ======================================  ======================================  ======

The exact points are in ``signoff/cse_top.sources.toml``, which
``make top-sources`` writes from the placed top. The modem's bumps must feed
the block at least at these points, or at a denser array, for the figures
below to hold.

Static IR drop may take 2% of the supply on each rail, and the engine
spends that budget inside itself: 0.5% inside a tile, from its M6 pins to
its cells, and 1.5% at the top, from the M9 points to the tiles' pins and
the top's cells. The drops of the two levels add. Sign-off treats the M9
points as ideal sources, so whatever the bumps and the package drop is the
modem's to budget on top of this. The SRAMs draw the planning figures of
0.8 mW for a 256x32 and 1.2 mW for a 256x64, and the cells their workload
activity at TT. Sign-off states the drop against the 0.70 V supply of the
typical corner.

=====  =====================  =========================  ========================
rail   tile, limit 0.5%       top, limit 1.5%            engine (sum)
=====  =====================  =========================  ========================
VDD    0.127% (0.89 mV)       0.804% (5.63 mV)           0.93% (6.52 mV)
VSS    0.119% (0.83 mV)       0.791% (5.54 mV)           0.91% (6.37 mV)
=====  =====================  =========================  ========================

The tile figures are from tile-20 (equal to tile-18's) and the top figures
from top-23, with every tile at the 10.91 mW of the tile's own workload run.
The sum adds the worst point of each level, so it is an upper bound. The
top's worst ``VDD`` point is on a clock buffer of the registers' tree in
the spine (x = 99.1, y = 146.6 um), and its worst ``VSS`` point on that
tree's root buffer (x = 132.8, y = 146.3 um), not at a tile pin. Measured
against the 0.63 V of the slow corner, the worst rail's 6.52 mV is 1.03%.
The engine thus uses about 47% of its 2% on ``VDD`` and about 46% on
``VSS``. Every IR figure is an estimate, since the SRAMs draw a planning
figure.

Clocks
------

================  ==========  ==================  ==========================  ================
clock             period      uncertainty         clocks                      shift mode
                              (setup, hold)
================  ==========  ==================  ==========================  ================
``core_clk``      0.943 ns    28 ps, 10 ps        tiles, SRAMs, the top's     5.0 ns, 60 ps,
                  (1.06 GHz)                      datapath, core side of the  10 ps
                                                  link FIFOs
``fab_clk``       2.000 ns    60 ps, 10 ps        link side of the three      5.0 ns, 60 ps,
                  (500 MHz)                       link FIFOs, scan chain 16   10 ps
================  ==========  ==================  ==========================  ================

The two clocks are asynchronous, and the block needs no phase or frequency
relation between them. They meet only in the three link FIFOs, whose Gray
pointers cross through two-flop synchronizers, and in the reset
synchronizers that carry each reset to the other side of every FIFO. The
constraints bound every crossing path to one core period (943 ps) and cut
its hold check. ``fab_clk`` clocks only the west end of the spine.

The insertion delay from the clock pins to the top's own flops is given
below as the mean arrival, which is also the reference of the port budgets
(next section). The tiles' flops are clocked about 285 to 356 ps after
their own clock pins at SS (tile-20), and the top's tree is built so that
its registers' mean arrival equals the tiles' pins plus the late insertion
delay of their views (353 ps at SS). The tiles hang on a branch of their
own, with a buffer at each tile's clock pin.

================  ==========  ==========  ==========  ======
clock             SS          TT          FF          run
================  ==========  ==========  ==========  ======
``core_clk``      573 ps      430 ps      347 ps      top-23
``fab_clk``       146 ps      108 ps      87 ps       top-23
================  ==========  ==========  ==========  ======

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low. Each pin
must stay low for at least **20 ns**. They may be asserted in any order and
may overlap. Each is synchronized in its own domain by two flops and is then
a synchronous reset everywhere, so the pins need no timing relation to
either clock. The 20 ns come from the longest chain from a pin to a flop that
it must clear, which is 14.8 ns from the core pin to the fabric side of a
link FIFO (specification, *Minimum reset length*). The constraints bound the
wire from each pin to its synchronizer to one core period.

While a reset is in effect, ``smp_ready``, ``res_valid`` and ``afc_valid``
are low, except for the abort word that closes a result packet cut by a
core reset. What each reset alone clears is given in the interface under
*Clocks and resets*. With ``scan_mode`` at 1 the synchronizers are bypassed
and the pins drive the reset nets directly, so a tester controls them like
any other input.

Port budgets
------------

The budgets give the time outside the block, counted from the mean arrival
of the clock at the block's own flops (table above) rather than from the
clock pin. They hold as given when the modem's clock tree balances those
flops against the partner's flops. Every input is timed as driven by a
``BUFx4_ASAP7_75t_L``.

==================  ============================================  =========  ==============  ==============  ======
link                ports                                         clock      input delay     output delay    load
==================  ============================================  =========  ==============  ==============  ======
sample              ``smp_valid``, ``smp_data``, ``smp_last``      fab_clk    800 ps          800 ps          5 fF
                    in, ``smp_ready`` out
result              ``res_ready`` in, ``res_valid``,               fab_clk    900 ps          900 ps          10 fF
                    ``res_data``, ``res_last`` out
AFC                 ``afc_ready`` in, ``afc_valid``,               fab_clk    900 ps          900 ps          10 fF
                    ``afc_data`` out
scan chains 0-15    ``scan_in[15:0]``, ``scan_out[15:0]``          core_clk   377 ps          377 ps          5 fF
scan chain 16       ``scan_in[16]``, ``scan_out[16]``              fab_clk    800 ps          800 ps          5 fF
scan controls       ``scan_en``, ``scan_mode``                     core_clk   377 ps          --              --
every port, shift   all                                            both       2,000 ps        2,000 ps        as above
==================  ============================================  =========  ==============  ==============  ======

The minimum delays are 0 ps throughout. The front-end DMA sits next to the
block, so the sample link leaves the block 2,000 - 800 - 60 = 1,140 ps of
the fabric period, and the result and AFC links, whose partner sits farther
away, leave it 1,040 ps. The scan ports take the tile ports' 40% of the core
period in functional mode, where the scan controls are held at 0.

Modes and scan
--------------

======  ===========  =============  ==========================================================
mode    ``scan_en``  ``scan_mode``  clocks
======  ===========  =============  ==========================================================
func    0            0              ``core_clk`` 0.943 ns, ``fab_clk`` 2.0 ns
shift   1            1              both 5.0 ns (200 MHz)
======  ===========  =============  ==========================================================

In functional use both scan pins are tied to 0. ``scan_en`` selects the scan
input of every flop and is also the test enable of every clock gate, so all
clocks run in shift. Capture uses the functional clocks with ``scan_en`` at 0
and ``scan_mode`` still at 1. No constraint mode of its own covers that
combination: the functional mode's timing stands for capture, except at the
reset synchronizers, which ``scan_mode`` bypasses.

Every flop is an ASAP7 SDFH scan flop. Its only output is QN, so a chain
inverts at each flop. Each core chain of the top ends in a ``chain_end``
register whose port is driven through an inverter, which inverts once more.
There are 17 chains. Chain c of 0 to 7 enters at ``scan_in[c]``, runs through
chain c of tiles 0, 1, 2 and 3 (the north row, west to east), then through
its share of the top's core flops, and leaves at ``scan_out[c]``. Chains 8 to
15 do the same through tiles 4 to 7 of the south row. Chain 16 holds the
fabric flops alone. No chain mixes the two clocks.

A lockup latch (``DLLx1_ASAP7_75t_L``, open while ``core_clk`` is low)
follows each tile on every chain, four on each of chains 0 to 15 and 64 in
all. The next tile, or the top's flops after the last tile of a row, thus
takes the bit half a cycle later, and the difference in clock arrival
between the tiles can cause no hold race. The latches add no shift cycle.

=================  ==========  ===========  ==========  =========  ========
chains             clock       tile chain   top flops   length     inverts
=================  ==========  ===========  ==========  =========  ========
0, 1               core_clk    591          423         2,787      no
2, 3               core_clk    590          423         2,783      no
4 to 7             core_clk    590          422         2,782      yes
8, 9               core_clk    591          422         2,786      yes
10 to 15           core_clk    590          422         2,782      yes
16                 fab_clk     --           368         368        no
=================  ==========  ===========  ==========  =========  ========

The lengths are those of the chain files of tile-20 and top-22, where a tile
chain counts four times. Each tile chain is walked clock leaf by clock leaf
(``runs/tile-18.rst``), which changes the order of its flops but not their
number. ``make check-scan`` walked every chain in the routed netlists and
then shifted patterns through all 17 (44,900 flops, tile-20 and top-23,
tree of commit e94c933). It found the order of the chain files, a lockup latch after
every tile, and these lengths and inversions. A load of the longest chain
takes 2,787 cycles, 13.9 us at 200 MHz.

Hand-off files
--------------

``make handoff`` writes the views below into ``build/handoff/`` from the
routed databases of both levels. The SRAMs are the platform's
``fakeram7_256x32`` and ``fakeram_256x64`` models: they have a LEF and a
single typical Liberty view, but no layout. The modem must supply the
memories and merge their layout, and every timing figure through an SRAM
rests on the typical view with a 10% derate, so it is an estimate.

=========================  ======================================================  ==========================
file                       contents                                                corner
=========================  ======================================================  ==========================
``cse_top.gds``            ``cse_top`` with the eight tiles' layout merged in,     --
                           the five SRAMs as black boxes
``cse_top.lef``            outline, signal pins on M4, supply pins on M8 and M9,   --
                           M1 to M7 obstructed
``cse_top_ss.lib``,        timing model of ``cse_top``, one file a corner,         SS (0.63 V, 100 C),
``cse_top_ff.lib``         written without input drivers                           FF (0.77 V, 0 C)
``cse_top.v``,             routed ``cse_top`` (tiles as instances) and routed      --
``cse_tile.v``             ``cse_tile``
``cse_top_ss.spef``,       each level's extracted parasitics, the tile's for       SS and FF, copies of one
``cse_top_ff.spef``,       every instance                                          RC corner
``cse_tile_ss.spef``,
``cse_tile_ff.spef``
``cse_top_func.sdc``,      ``cse_top`` in ``func`` and in ``shift``, resolved on   --
``cse_top_shift.sdc``      the routed top
``MANIFEST``               each file's source, size and SHA-256, and the commit    --
=========================  ======================================================  ==========================

The extraction has one set of RC rules, so the slow and the fast corners
see the same wire capacitance. For a flat analysis the tile's SPEF applies
to all eight instances.

``make check-handoff`` compares every port arc of each Liberty with the same
arc timed flat on the hand-off netlists and SPEF, and passes when they agree
within 5 ps. On the views of run top-23 (written by ``make handoff`` from
the databases of commit e94c933) every arc agreed within 0.6 ps. The worst
arcs, taken from the flat timing:

============  ===============  =========  =========
link          arc              SS (ps)    FF (ps)
============  ===============  =========  =========
sample        setup            133.2      65.3
sample        hold             81.2       56.0
sample        clock to output  333.4      181.8
result        setup            138.4      68.5
result        hold             60.9       43.3
result        clock to output  321.6      175.2
AFC           setup            102.9      51.5
AFC           hold             86.6       55.1
AFC           clock to output  291.8      159.2
scan          clock to output  696.1      422.6
============  ===============  =========  =========

The core chains' ``scan_out`` clock-to-output at SS is 696.1 ps, most of
it the clock's insertion delay to ``chain_end``: its QN goes through the
port inverter, placed halfway between the register and the pin, and the
port buffer. At top-15 that inverter stood 216 um east of the pins, and the
arc was 1,055.9 ps. ``scan_en``, ``scan_mode`` and ``scan_in[15:0]`` have no
arc in either view.

Status
------

The last whole sign-off runs were tile-20 and top-23 (tree of commit
e94c933, RTL of commit c1381a5). The tile ended SIGNOFF OPEN and passes
every check but the mutant bar. The top's recorded run passes 28 checks,
among them setup and hold at every corner (+14.40 ps at SS, +0.87 ps at
FF), clock slew (52.1 ps at TT against 60 ps), port skew (10.9 ps at SS
against 47.2 ps), data slew (288.9 ps at SS against 320 ps), routing with no
router violation, DRC (0 on the windows that sign-off reads, with the
stock-class markers not judged), LVS, the IR drop above, crossings, ``rtl``
and ``equiv``, coverage, mutants (27 of 30) and the gate-level testbench.
What stays open:

==========================================================  =======================================  =======
item                                                        figure                                   run
==========================================================  =======================================  =======
tile mutants                                                25 of 30 caught against 26               tile-20
levels (the top judged with its tiles)                      open while the tile is OPEN              top-23
==========================================================  =======================================  =======

The top is timed at FF with a hold view of the tile, in which each output
switches at its earliest arrival and each input carries its derated hold
margin. Flat timing of both routed netlists with their parasitics
(``make check-flat-timing``, top-23 with tile-20) meets setup at SS by
+11.2 ps and hold at FF by +2.8 ps in both modes. The hand-off's Liberty
views of the engine come from ``write_timing_model`` and give each output
its latest arrival, so the modem should check hold at the engine's ports
with the hand-off netlists and SPEF.

LVS traces the metal and vias to the cells' pins, since ASAP7 has no LVS
deck. The testbench checks the combiner and AFC results against the
reference model bit for bit, and all 24 of its gate-level runs pass on the
routed netlists (``gatesim``, top-23). The top's own cells are twice the
first estimate (see the specification under *Cells and flops*). Its clock
tree is balanced by register group (``runs/top-19.rst``), with 197 small
delay buffers in front of early groups (top-22) and one chain of six for the tiles'
insertion delay, in place of release 1.1's 170 delay buffers. Power, clock
gating and the SLVT share are recorded in ``doc/power.rst``.
