top-23: hold at the top timed with the tile's hold view
=======================================================

Flat timing of top-22 with tile-20 missed hold at FF by 0.5 ps on three
paths from tile 5's candidate FIFO into ``u_cand_arb``, where the top's own
run read +6.63 ps. top-23 is top-22's routed database with the timing ECO run
again from its first round, now against a hold view of the tile. The RTL
(c1381a5), the tile and every stage before the ECO are those of top-22.

Cause
-----

The top sees each tile through the Liberty view that ``write_timing_model``
writes at FF. That command takes every clock-to-output arc from the latest
arrival at the output, and it moves the derates aside while it times the
tile, so the setup and hold margins of the inputs carry no on-chip
variation. For hold both choices are optimistic. On the worst path of
top-22 the tile alone gives (FF, no derate, no port load)::

    cand_data[36]  earliest rise 240.56 ps  latest rise 250.27 ps

The 9.7 ps between them comes from the tile's own clock tree (the register's
clock pin is reached 6.5 ps earlier on the early path, with smaller pin
capacitances and slews) and from the register and its output buffer. The
top derates the view's arc by 0.95 as a whole, which reproduces the flat
derate on the earliest arrival but not the gap. On the input side the same
view read +18.74 ps on ``u_bcast/g_tile[4].cfg_data_port[14]`` into tile 4,
where flat timing read +6.9 ps, because the hold margin of ``cfg_data[14]``
(147.8 ps) leaves out 5% on the tile's capture clock (185 ps) and on its
data path.

Nothing before flat timing saw either difference. The ECO repaired hold to
6 ps on the view, and the 7.1 ps that the view hid on tile 5's paths left
them 0.5 ps short in flat timing.

The hold view
-------------

``flow/tile/hold_view.tcl`` (``make tile-abstract``, file
``build/tile/cse_tile_ff_hold.lib``) starts from the FF view and changes two
kinds of arc:

* each output's rise and fall delay tables are lowered by the gap between
  its latest and earliest arrival, both timed as the model times them;
* each input's hold margin is raised to the one that the tile gives with
  its derates, measured as the hold slack of a zero port delay from an
  ideal copy of ``core_clk``.

============================  ============================  ==================
arc                           range over the tile's ports   largest
============================  ============================  ==================
clock to output, lowered by   4.4 to 11.6 ps                ``scan_out[7]``
input hold margin, raised by  11.4 to 21.7 ps               ``tile_id[0]``
============================  ============================  ==================

The ECO (``flow/common/eco.tcl``) and sign-off's fast corner
(``signoff/cse_top.toml``) read the hold view. The stages before the ECO
keep the plain FF view, so that top-22's routed database stays the ECO's
input and ``make`` rebuilds top-23 as it was made. On top-22's final
netlist the hold view reads the worst path out of tile 5 at -2.31 ps, 1.8 ps
below flat timing, and the worst path into tile 4 at +6.27 ps against flat
timing's +6.9 ps, so it errs to the safe side on both.

The ECO
-------

With the hold view the routed top of top-22 reads -5.16 ps of hold at FF
(404 endpoints under the 6 ps margin) where the plain view read -2.89 ps.
A first run of the ECO, with a first version of the hold view that lowered
only the outputs, stopped after three rounds at -2.36 ps on
``u_cand_arb/g_tile[3].g_entry[3].stored[2]``::

    eco: round 1, after, setup 14.62 ps, hold -3.47 ps (extracted)
    eco: round 2, after, setup 14.49 ps, hold -1.70 ps (extracted)
    eco: round 3, after, setup 14.49 ps, hold -2.36 ps (extracted)

That endpoint sat at -1.03 ps after round 1 and got worse in each later
round, and no round put a cell on its path. Timed again in a session of its
own on round 3's database, ``repair_timing -hold`` began at -2.36 ps and
reported +5.66 ps after ten iterations with no buffer inserted. Its net from
``u_tile3/cand_data[2]`` read 7.02 fF of wire from the extraction before the
repair and 11.25 fF after it, so the repair had replaced the extracted
parasitics of a net that it never changed with its own estimate, and the
tile's output then switched later. Each round meanwhile moved loads of the
neighbouring bits behind delay cells, which made the tile's output faster.

The ECO now keeps the list of endpoints under the margin as the extraction
gives them, and after the repair it puts a delay cell at each one whose path
still has the same nets and pins. The cell is the smallest whose early delay
at FF covers the miss of the margin (HB1 at 14.4 ps in every case here), and
only on paths with 100 ps of setup slack at SS. Rerun from round 1::

    eco: round 1, before, setup 15.60 ps, hold -5.16 ps
    eco: round 1, after, setup 14.62 ps, hold -3.53 ps (extracted)
    eco: round 2, after, setup 14.45 ps, hold -0.60 ps (extracted)
    eco: round 3, after, setup 14.40 ps, hold 0.87 ps (extracted)
    eco: round 3 done

=============================  ===================  =======================
figure                         top-22               top-23
=============================  ===================  =======================
hold view at the ECO           no (FF view)         yes
ECO rounds                     2                    3
cells new, resized or moved    150 + 6              268 + 34 + 16
delay cells off the repair     0                    8 (rounds 2 and 3)
nets routed again              288 + 11             511 + 68 + 31
hold cells in the routed top   5,091                5,253
ECO result, setup and hold     +15.61, +6.15 ps     +14.40, +0.87 ps
=============================  ===================  =======================

The third round ends above zero but under the 6 ps margin, which the make
rule accepts in its last round. Every miss that rounds 2 and 3 met was on a
tile output shared by the four entries of ``u_cand_arb``, where a delay cell
on one entry takes load off the tile's output buffer and speeds up the
other three.

Sign-off and own checks
-----------------------

``signoff run signoff/cse_top.toml --record`` on top-23 (``-j 10``, no other
flow job beside it, the own checks niced on the cores it left idle) ended
SIGNOFF OPEN with 28 checks passing and ``levels`` open::

    figures: ... synth_cells=33048 ... cell_area_um2=5723.2 wire_length_um=2.734e+05 power_mw=112.2
             period_ns=0.943 setup_slack_ns=0.014397 hold_slack_ns=0.000874 ...
    SIGNOFF OPEN cse_top (not signed off): 28 passed; open: levels; ...

Its worst hold at FF is the path that the ECO ended on,
``u_tile3/cand_data[34]`` into ``u_cand_arb/g_tile[3].g_entry[3]``, timed
with the hold view. ``rtl`` passed (7 of 7 items, 1,845 s), as did the
mutants (27 of 30) and all 24 gate-level runs. The tile's own run on the
layout of tile-20 ended SIGNOFF OPEN with 27 checks passing and its figures
unchanged.

``make check-flat-timing``, which failed on top-22, passes on top-23::

    mode   corner check    WNS ps     TNS ps  failing  into tile out of tile
    func   SS     setup      11.2        0.0        0      469.1       180.0
    func   FF     hold        2.8        0.0        0        6.9         3.1
    shift  SS     setup     262.3        0.0        0     1996.0      2176.5
    shift  FF     hold        2.8        0.0        0       18.1         8.6
    PASS flat timing: setup at SS and hold at FF met in both modes

==========================================  ===================  ===================
figure                                      top-22               top-23
==========================================  ===================  ===================
top setup at SS, hold at FF (sign-off)      +15.61, +5.08 ps     +14.40, +0.87 ps
fast view of the tile at sign-off           FF view              hold view
flat setup at SS, hold at FF                +11.2, -0.5 ps       +11.2, +2.8 ps
flat hold, out of a tile and into one       -0.5, +6.9 ps        +3.1, +6.9 ps
port skew, clock slew at TT, data slew      10.9, 50.0, 288.9    10.9, 52.1, 288.9
top cell area, wire length                  5,707.0 um2,         5,723.2 um2,
                                            271,632 um           273,404 um
top cells, routed                           39,248               39,410
engine power full, partial, idle (TT)       91.40, 18.47, 5.93   91.40, 18.48, 5.93
                                            mW                   mW
==========================================  ===================  ===================

The other own checks pass on top-23 and tile-20: scan shift through 17
chains and 44,900 flops, gating 97.8%, SLVT 1.0%, broadcast 7 cycles, and
the skew report's worst change of a pair from SS to FF, 32.1 ps routed.
``make handoff`` and ``make check-handoff`` pass, with every port arc of the
engine's SS and FF views within 0.6 ps of flat timing.

Not done
--------

The stages before the ECO still read the plain FF view, so the tree and
global-route stages do not repair tile-boundary hold against the earliest
arrivals, and the ECO carried it (404 endpoints). No ``--release`` run was
made on this layout, and the top was not built again from an empty
``build/``.
