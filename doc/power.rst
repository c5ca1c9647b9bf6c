Power record
============

The engine's standard-cell power was measured at three loads on the routed
netlists and parasitics of both levels. Full load searches all eight
hypotheses with all three roots. The idle load keeps the search off while
samples still arrive at 7.68 Msps, and the partial load enables two tiles
and one root. The targets are ratios to full load: idle at most 15% and
partial at most 30%. The same layouts give the clock-gating share (at least
90% of flops behind a gate) and the SLVT share (at most 28% of cells).

All figures rest on the routed tile of run tile-10 and the routed top of
run top-16 after its ECO, which added 16 hold buffers and one clock buffer.
Each figure appears once, in the tables, so that a rebuilt layout changes
one place.

Measurement
-----------

=====================  ===========================================================
item                   value
=====================  ===========================================================
command                ``make check-power POWER_STAGE=routed``, tree of commit
                       f23c031
netlists, parasitics   ``layout/final.v`` and ``parasitics/TT.spef`` written by the
                       sign-off runs of tile-16 and top-16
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
full        91.73 mW    5.18 mW   86.55 mW  22.44 mW       100%
partial     18.59 mW    4.39 mW   14.20 mW  7.04 mW        20.3%            30%
idle        6.03 mW     2.98 mW   3.05 mW   4.12 mW        6.6%             15%
==========  ==========  ========  ========  =============  ===============  ========

Both ratios pass. Leakage is 0.5 to 0.6 mW at every load. The clock network
(the trees of both levels and the clock gates) is a quarter of full-load
power and two thirds of idle power.

==========  ============================================================
load        each tile
==========  ============================================================
full        10.70 to 10.90 mW
partial     5.91 and 5.99 mW for the two enabled tiles, 0.38 mW for each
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
gated and the top is not. The check compares the two: 2.85 mW against
10.90 mW for the largest tile, which passes.

The tile's own sign-off run gave 10.69 mW at TT for a tile alone on the
top's workload (tile-10), which agrees with the tiles in the engine run. Its
own testbench's workload gives 10.94 mW on the same layout (tile-15).

Clock gating
------------

``make check-gating`` counts the flops with a clock gate between them and
the clock port, on the routed netlists (tree of commit f23c031).

==================  =======  =======  =======  ======  =============
level               flops    gated    ungated  share   layout
==================  =======  =======  =======  ======  =============
tile                4,722    4,640    82       98.3%   tile-10
top                 7,092    6,776    316      95.5%   top-16
engine (8 tiles)    44,868   43,896   972      97.8%   tile-10, top-16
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
netlists, leaving out taps, fill and decaps (tree of commit f23c031).

==================  =======  =======  =====  ======  ===============
level               cells    LVT      SLVT   share   layout
==================  =======  =======  =====  ======  ===============
tile                33,723   33,414   309    0.9%    tile-10
top                 39,957   35,923   4,034  10.1%   top-16
engine (8 tiles)    309,741  303,235  6,506  2.1%    tile-10, top-16
==================  =======  =======  =====  ======  ===============

In the tile, every SLVT cell comes from timing repair, because the tile's
synthesis maps to LVT alone. The top's synthesis loads both Vts and has no
SLVT don't-use list, so it already maps 5,184 of its 32,661 cells to SLVT
(``build/top/1_synth.v`` of top-16), and placement and repair bring that to
4,034 of 39,957. Both levels stay far below the limit.

What the figures leave out
--------------------------

* **SRAM power.** The five SRAMs are the platform's fakeram models. OpenSTA
  reports 14.9 mW for them at every load from their Liberty, which is not a
  usable power model, so they are left out of every figure above. The
  specification plans 0.8 mW for each 256x32 and 1.2 mW for each 256x64,
  4.8 mW in all, and the IR analysis uses those figures. Added to every
  load as a constant, they would give 96.4 mW at full load, and ratios of
  11.1% (idle) and 24.1% (partial). These three numbers are estimates.
* **Corners.** Power is measured at TT alone. Nothing was measured at SS or
  FF.
* **Glitches.** The gate-level run has no cell delays, so glitch power is
  missing.
* **Workload.** Each load is one synthetic case from ``model/gen_cases.py``
  with one cell in noise. The workload case uses 320-sample periods, so its
  window holds about one combiner sweep and report, where service has one
  every 20 ms.
* **Not measured.** Power in scan shift, and dynamic IR drop.
