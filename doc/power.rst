Power record
============

The engine's standard-cell power was measured at three loads on the routed
netlists and parasitics of both levels. Full load searches all eight
hypotheses with all three roots. The idle load keeps the search off while
samples still arrive at 7.68 Msps, and the partial load enables two tiles
and one root. The targets are ratios to full load: idle at most 15% and
partial at most 30%. The same layouts give the clock-gating share (at least
90% of flops behind a gate) and the SLVT share (at most 28% of cells).

All figures rest on the routed tile of run tile-20 (equal to tile-18) and the
routed top of run top-23 after its ECO.
Each figure appears once, in the tables, so that a rebuilt layout changes
one place.

Measurement
-----------

=====================  ===========================================================
item                   value
=====================  ===========================================================
command                ``make check-power POWER_STAGE=routed``, tree of commit
                       e94c933
netlists, parasitics   ``layout/final.v`` and ``parasitics/TT.spef`` written by the
                       sign-off runs of tile-20 and top-23
corner                 TT, 0.70 V, 25 C, ``core_clk`` 0.943 ns, ``fab_clk`` 2.0 ns
activity               gate-level run of the top netlist with the tile netlist in
                       all eight places, SAIF over the window, seed 1
window                 333 samples paced at 7.68 Msps (138 core cycles each),
                       46,000 core cycles, starting 16 samples after the first
                       block's samples are in
=====================  ===========================================================

Each load is one run of the top-level testbench. The RTL run prints the
window, and the gate-level run must pass and print the same window before
its activity counts. OpenSTA then reads each level's parasitics (the tile's
for all eight instances) and reports power. The check itself is described
in ``checks/power/README.rst``.

==========  ===================  ===================================================  ================
load        run                  setting                                              window (ns)
==========  ===================  ===================================================  ================
full        ``+test=workload``   8 tiles, 3 roots, service threshold factor (256),    3,008 to 46,387
                                 320-sample periods
partial     ``+test=partial``    2 tiles (``u_tile0`` and ``u_tile7``), 1 root        3,298 to 46,677
idle        ``+test=idle``       search off, samples written, configuration writes    3,004 to 46,382
                                 and a replica packet
==========  ===================  ===================================================  ================

Results
-------

==========  ==========  ========  ========  =============  ===============  ========
load        engine      top       tiles     clock network  share of full    limit
==========  ==========  ========  ========  =============  ===============  ========
full        91.40 mW    5.07 mW   86.33 mW  22.42 mW       100%
partial     18.48 mW    4.31 mW   14.17 mW  6.99 mW        20.2%            30%
idle        5.93 mW     2.88 mW   3.05 mW   4.07 mW        6.5%             15%
==========  ==========  ========  ========  =============  ===============  ========

Both ratios pass. Leakage at TT is 0.45 to 0.56 mW, depending on the load's
signal states (see *Leakage* below for the corners). The clock network
(the trees of both levels and the clock gates) is a quarter of full-load
power and two thirds of idle power.

==========  ============================================================
load        each tile
==========  ============================================================
full        10.67 to 10.87 mW
partial     5.98 and 5.90 mW for the two enabled tiles, 0.38 mW for each
            of the six masked ones
idle        0.38 mW
==========  ============================================================

With the search off, a tile's entry gate stays closed and only its ungated
flops (the ``cfg_`` port, ``cse_tile_cfg`` and the entry gate's enable
logic) and its leakage draw power. In the top, the logic that stays
clocked with the search off is the links, the parser, the history writer
and the clock trunk. An enabled tile with one root draws a little more than
half its full-load power, because its rotator and lane sequencer run at the
full rate whatever the root mask, and only the lanes drop to one root.

The partial ratio holds only while the top's own power with the search off
stays below one tile's full-load power, since six tiles and two roots are
gated and the top is not. The check compares the two: 2.88 mW against
10.79 mW for the mean tile, which passes. The top's clock network carries
the 197 delay buffers of the group balancing (``runs/top-19.rst``).

The tile's own sign-off run gives 10.91 mW at TT on its own testbench's
workload (tile-20), which agrees with the tiles in the engine run.

Clock gating
------------

``make check-gating`` counts the flops with a clock gate between them and
the clock port, on the routed netlists (tree of commit e94c933).

==================  =======  =======  =======  ======  =============
level               flops    gated    ungated  share   layout
==================  =======  =======  =======  ======  =============
tile                4,722    4,640    82       98.3%   tile-20
top                 7,124    6,808    316      95.6%   top-23
engine (8 tiles)    44,900   43,928   972      97.8%   tile-20, top-23
==================  =======  =======  =======  ======  =============

The tile's 82 ungated flops are the ``cfg_`` port registers and
``cse_tile_cfg`` with ``bc_ready`` (53), the T1 registers of the replica and
block-field lines (28) and the reset register. The top's 316 are control
state that must follow every beat and reset: valid bits, state machines,
pointers and fill counts of the candidate buffers and link FIFOs, the
combiner's outstanding end-of-block counts, the refiner's sequencer, and the
synchronizers, 277 of them on ``core_clk`` and 39 on ``fab_clk``.

SLVT share
----------

``make check-slvt`` counts the standard cells of each Vt on the routed
netlists, leaving out taps, fill and decaps (tree of commit e94c933).

==================  =======  =======  =====  ======  ===============
level               cells    LVT      SLVT   share   layout
==================  =======  =======  =====  ======  ===============
tile                32,241   31,920   321    1.0%    tile-20
top                 39,410   39,099   311    0.8%    top-23
engine (8 tiles)    297,338  294,459  2,879  1.0%    tile-20, top-23
==================  =======  =======  =====  ======  ===============

Both levels are synthesized on LVT alone, so every SLVT cell comes from
timing repair. Until top-16 the top's synthesis loaded both Vts without an
SLVT don't-use list and mapped 5,184 of its 32,661 cells to SLVT, and the
routed top held 4,034 SLVT cells of 39,957 (10.1%). Both levels stay far
below the limit.

Leakage
-------

``make check-power`` also reports the standard cells' leakage at each corner
of the kit's libraries, on the netlists above with the full load's signal
probabilities. Each corner is read in a session of its own.

==========================  ==========  ==========  ==========  =============
corner                      engine      top         tiles       one tile
==========================  ==========  ==========  ==========  =============
SS (0.63 V, 100 C)          4.286 mW    0.592 mW    3.694 mW    0.462 mW
TT (0.70 V, 25 C)           0.450 mW    0.063 mW    0.388 mW    0.049 mW
FF (0.77 V, 0 C)            0.248 mW    0.035 mW    0.213 mW    0.027 mW
==========================  ==========  ==========  ==========  =============

At SS the die is hot, and leakage is 9.5 times that at TT, or 4.7% of the
full-load power at TT. The layouts of tile-10 and top-16 leaked 4.559 mW at
SS and 0.497 mW at TT on the same measurement. Most of the 0.25 mW saved at
SS is the top's (0.846 to 0.615 mW), now that it is synthesized on LVT
alone.

What the figures leave out
--------------------------

* **SRAM power.** The five SRAMs are the platform's fakeram models. OpenSTA
  reports 14.9 mW for them at every load from their Liberty, which is not a
  usable power model, so they are left out of every figure above. The
  specification plans 0.8 mW for each 256x32 and 1.2 mW for each 256x64,
  4.8 mW in all, and the IR analysis uses those figures. Added to every
  load as a constant, they would give 96.2 mW at full load, and ratios of
  11.2% (idle) and 24.2% (partial). These three numbers are estimates.
* **Corners.** Dynamic power is measured at TT alone, and leakage at SS,
  TT and FF.
* **Glitches.** The gate-level run has no cell delays, so glitch power is
  missing.
* **Workload.** Each load is one synthetic case from ``model/gen_cases.py``
  with one cell in noise. The workload case uses 320-sample periods, so its
  window holds about one combiner sweep and report, where service has one
  every 20 ms.
* **Not measured.** Power in scan shift, and dynamic IR drop.
