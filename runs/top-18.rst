top-18: top on LVT alone, with the tile of tile-18
===================================================

Top-18 synthesizes the top with the SLVT cells barred, as the tile has
always been, so that SLVT comes only from timing repair, and places and
routes it around the tile of tile-18 (``make top-gds``, 8 threads). Hold
cells are downsized after each hold repair as in the tile.

Synthesis
---------

==================================  ===================  ===================
synthesized top (``1_synth.v``)     top-16               top-18
==================================  ===================  ===================
standard cells                      32,661               32,987
LVT                                 27,477               32,987
SLVT                                5,184 (15.9%)        0
==================================  ===================  ===================

Placement on LVT alone ended at -10.00 ps setup with ideal clocks (top-16:
+7.62 ps), on ``u_cand_arb``'s select fanout.

First attempts, stopped before detailed routing
-----------------------------------------------

The first run, with the flow of top-16 (hold margin 12 ps), ended the tree
stage at -45.13 ps setup and global routing at -24.10 ps (TNS -159.75 ps).
The worst path ran from the refiner's ``capture_beat`` registers through
two hold cells on their output stem::

    72.73  720.35 v u_refiner/capture_beat[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    81.73  802.07 v hold6020/Y (HB3xp67_ASAP7_75t_L)
   106.12  908.19 v hold10651/Y (HB4xp67_ASAP7_75t_L)
    39.29  947.49 ^ u_refiner/_05855_/Y (INVx2_ASAP7_75t_L)

The ``capture_beat`` registers hang on the register tree behind its chain
of 16 delay buffers. Against the refiner's stores they feed, their clock
comes 23 ps late at SS and 88 ps early at FF, so the same stem has a hold
miss at FF and a long path at SS. Hold repair buffered the stem, and a
second run with the hold margin at 8 ps and hold repair given the 5 ps
setup margin buffered it again (-40.01 ps after the tree), so the guard
does not hold it back. That run was stopped at global route too.

Fix: a setup pass after each hold repair in the tree and global-route
stages of the top.

Stages of the routed run
------------------------

===========================  ==============  ==============  ==========================================
stage                        setup (ps)      hold (ps)       note
===========================  ==============  ==============  ==========================================
placement                    -10.00          +18.67          ideal clocks; top-16: +7.62
tree, after repair           -22.79          -0.95           setup pass after hold: -40.01 before it
global route, after repair   -16.42          -13.28          no overflow; top-16: +2.70 and +11.67
route, extracted             +6.45           -15.69          0 router violations
ECO round 1, extracted       +6.25           +5.60           92 cells, 183 nets routed again
===========================  ==============  ==============  ==========================================

At global route seven endpoints still missed setup, all of them the
``u_link_rx`` read pointer and its Gray copy, fed from ``u_history``'s write
count through the parser. The launching registers sit behind
``u_history``'s write gate, 123 ps later than the ``u_link_rx`` registers at
SS, and the path crosses the spine (90 ps on one wire). The one hold miss
was a scan path in the refiner, where the setup pass had resized a hold cell
on the ``capture_beat`` stem to a ``BUFx4`` SLVT. Extraction gained 22 ps of
setup, as at top-16, and the ECO's hold repair on the extracted top mended
the hold miss. The ECO also split one refiner leaf whose eight sinks read
78 to 80 ps of clock slew at TT (``reports/clock_slew_tt.txt``).

Hold cells in the routed top: 2,937 ``HB1xp67``, 538 ``HB2xp67``, 585
``HB3xp67`` and 2,290 ``HB4xp67`` (6,350 cells, 495 um2), against 6,235
``HB4xp67`` (636 um2) at top-16.

Sign-off and own checks
-----------------------

``signoff run signoff/cse_top.toml -j 8 --record`` on the tree of commit
74fef45 ended SIGNOFF OPEN: 28 checks pass, only ``levels`` is open
(the tile is OPEN), and ``record`` wrote the new figures. The own checks ran
on the same layouts (``make checks``, ``make check-power POWER_STAGE=routed``,
``make handoff check-handoff``) and all passed. ``signoff run --release`` on
the same tree then gave SIGNOFF FAIL with 29 groups passed, ``record``
among them, and ``levels`` failed, as at release 1.0.

==================================  =========================  =========================
figure                              top-16 (tile-10)           top-18 (tile-18)
==================================  =========================  =========================
setup, func SS                      +14.46 ps                  +6.25 ps
hold, func FF                       +5.51 ps                   +5.61 ps
port skew, core, SS                 27.7 ps                    21.3 ps
clock slew, TT                      40.1 ps                    48.6 ps
data slew, SS                       312.9 ps                   275.4 ps
IR drop VDD, VSS                    1.167%, 0.771%             0.968%, 0.784%
top cell area                       5,953.0 um2                5,849.8 um2
top wire length                     272,861 um                 269,261 um
top SLVT cells (routed)             4,034 of 39,957 (10.1%)    557 of 40,350 (1.4%)
flat timing, func setup SS          +12.1 ps                   +4.8 ps
flat timing, hold FF (both modes)   +2.9 ps                    +2.6 ps
engine power full, partial, idle    91.73, 18.59, 6.03 mW      91.44, 18.51, 5.98 mW
idle and partial ratios             6.6%, 20.3%                6.5%, 20.2%
leakage SS, TT, FF                  4.559, 0.497, 0.278 mW     4.309, 0.454, 0.250 mW
==================================  =========================  =========================

Power and leakage are the engine's standard cells on routed parasitics,
full load's signal probabilities for the leakage. The leakage of top-16 was
measured with the new check on its netlists and the SAIF of its full-load
run. The check was seen to fail once on a corner with no report
(``--leakage SSHOT``: ``FAIL leakage at SSHOT ... POWER FAIL``).

The engine's full-load power fell by only 0.3%: the smaller hold cells and
the top's LVT cells save a little switching and 0.04 mW of leakage at TT,
and the tile's longer chains (3.7 mm a tile) switch more wire, which was not measured apart. At SS leakage fell by
5.5%, most of it in the top.

Left open
---------

* The top's setup margin fell from 14.5 to 6.3 ps. The seven
  ``u_link_rx`` read-pointer endpoints are the top's worst paths at every
  stage, from ``u_history``'s gated write count, whose clock arrives 123 ps
  after theirs at SS. Useful skew on those seven registers or a placement
  of ``u_link_rx`` nearer the parser was not tried.
* The ``capture_beat`` stems still carry hold cells; the setup pass works
  around them, and the ECO mends what it leaves for hold.
* Top-18 was not rebuilt from a clean checkout, so its repeatability
  (``optimize_mirroring``, top-17) is not known for this flow.
