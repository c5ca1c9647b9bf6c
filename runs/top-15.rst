top-15: a clock buffer for each SRAM, fill of the stack sites, slew margin at global route
==========================================================================================

Run top-14 routed without a router violation, but its sign-off failed on
three layout faults: clock slew at TT on 41 register clock pins, the n-wells
of LVS, and three data pins just over the slew limit at SS. Top-15 is the
same RTL and synthesis (32,661 cells) built from the tree again with the
three fixes below, on the tree of commit f52732b. A clock-slew step in the
ECO stage followed (commit f9b76bd) for the pins that the fixes left just over
the limit. The tile is the layout of tile-10.

Clock slew at TT
----------------

Top-14 hung each SRAM's clock pin straight on the register-tree leaf whose
driver was nearest it. The SRAM's clock pin is 25 fF, far more than a
register's, so each leaf that took an SRAM slowed all of its other sinks::

    fail slew/func/TT: 158.55 ps (at most 60),
         u_cand_arb/read_pointer[0][1]$_SDFFCE_PN0P_/CLK; 41 of 7156 pins over

``flow/top/cts.tcl`` now gives every SRAM a ``BUFx12_ASAP7_75t_L`` of its
own, fed from the branch net that feeds the nearest leaf, so the SRAM sits at
the depth of the leaves and no leaf carries its pin::

    sram clocks: u_combiner/u_comb_cur/u_mem driven by clkbuf_sram_u_combiner_u_comb_cur_u_mem from net4370, leaf 15.4 um away
    sram clocks: u_history/u_hist0/u_mem driven by clkbuf_sram_u_history_u_hist0_u_mem from clknet_1_1_0_core_clk_regs, leaf 15.4 um away

The 41 pins are gone. Nine others remain just over the limit, and they
have nothing to do with the SRAMs: four ``beat_energy`` registers of
``u_combiner`` and five ``cell_root`` and ``cell_tile`` registers of
``u_refiner``, on branches of the gated clocks ``u_combiner/beat_clk``
and ``u_refiner/adopt_clk``::

    fail slew/func/TT: 61.635 ps (at most 60),
         u_combiner/beat_energy[28]$_DFF_P_/CLK; 9 of 7156 pins over

LVS wells
---------

Top-14 put placement blockages under the rail stacks beside the scan-enable
wires, so that no cell would sit under a stack. The filler respects those
blockages too, so the stack sites stayed empty and cut every row's n-well
into pieces with no tap::

    fail wells: 6393 n-wells reach no tap (fill every row): 135,164.43 um, ...

``flow/common/fill.tcl`` lifts the 184 blockages before the row fill and
keeps their boxes in a property of the block, so that the ECO stage can put
them back while it legalizes new cells::

    fill: 184 placement blockages lifted
    [INFO DPL-0001] Placed 333522 filler instances.

Slow data pins
--------------

Three pins in ``u_bcast`` met the 320 ps slew limit at global route and read
322.9 ps once routed and extracted. The top's ``repair_design`` at global
route now runs with a 10% slew margin (the tile keeps none). It found two
nets and added three buffers::

    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 2 nets.

Clock-slew ECO
--------------

A TT session on the routed database now lists every register clock pin
within 10% of the limit (``flow/common/clock_slew.tcl``)::

    clock slew: worst 61.6 ps at TT, 13 register clock pins over 54 ps

For each net that drives such pins, the ECO stage (``flow/common/eco.tcl``)
moves the sinks that lie nearer their centre than the driver to a new
``BUFx12_ASAP7_75t_L`` at that centre, then repairs hold as before, puts the
stack blockages back while it legalizes, and routes the changed nets::

    eco: 8 sinks of clknet_3_2_0_u_combiner\/beat_clk moved to clkbuf_eco_0
    eco: 5 sinks of clknet_3_0__leaf_u_refiner\/adopt_clk moved to clkbuf_eco_1
    [INFO RSZ-0032] Inserted 78 hold buffers.
    eco: 81 cells new, resized or moved; 162 nets route again

The incremental route took four passes (122, 4, 2 and 0 violations).

Results
-------

The first route needed five passes (8,562, 668, 281, 6 and 0 violations).
Sign-off ran as ``signoff run signoff/cse_top.toml`` on the workspace, once
on the routed database (tree of commit f52732b) and once after the
clock-slew ECO (tree of commit f9b76bd).

========================================  =================  =================  =================
figure                                    top-14             top-15, route      top-15, ECO
========================================  =================  =================  =================
hold buffers at global route              534                267                267
router violations after the last pass     0 (3 passes)       0 (5 passes)       0 (4 passes)
setup at SS, extracted                    +6.89 ps           +2.19 ps           +4.85 ps
hold at FF, extracted                     +2.02 ps           +4.07 ps           +5.23 ps
clock slew at TT (limit 60 ps)            158.6 ps, 41 pins  61.6 ps, 9 pins    39.0 ps, none over
data slew at SS (limit 320 ps)            322.9 ps, 3 pins   266.8 ps           267.0 ps
n-wells without a tap                     6,393              0                  0
wire length                               283,140 um         281,929 um         281,940 um
standard-cell area                        5,993 um²          5,956 um²          5,964 um²
sign-off checks passed                    19                 25                 28
verdict                                   FAIL               FAIL               OPEN
========================================  =================  =================  =================

After the ECO, top-15 passed every check but ``levels``: ``rtl`` (7,205 of
7,215 registers' next states proved equal to the RTL, the other 10 in the
refiner's period counter held by 64 random runs of 20,000 cycles),
``equiv``, every setup and hold check, port skew (11.1 ps at SS against
47.2 ps), IR drop (1.166% on ``VDD``, 0.814% on ``VSS``, with every tile at
the 10.94 mW of its own run), LVS, DRC on 174 of 870 windows, the bench and
gate-level runs, and mutants at 27 of 30 (control 17 of 20).

What failed or was not checked
------------------------------

* Before the ECO, ``electrical`` and ``lvs`` failed only on their pending
  rows, under which nothing failed any more, and ``clocks`` was open on the
  nine pins. The rows for data slew, wells and clock slew came out of
  ``signoff/pending`` with the ECO.
* ``levels`` failed before the ECO with "no run of its own has judged this
  GDS", read before the tile's run (tile-15) had written its report. After
  the ECO it is open, because tile-15 ended OPEN on its mutants. It cannot
  pass until the tile's mutant bar is met.
* The own checks ran again on the ECO database. Scan shift through all 17
  chains, clock gating (97.8%), SLVT share (2.1%), broadcast latency
  (7 cycles), the power ratios (idle 6.6%, partial 20.3% of 91.79 mW) and
  the hand-off port arcs (within 0.6 ps at SS and FF) pass.
* Flat timing fails functional setup at SS on nine core ``scan_out`` ports,
  by up to 26.1 ps (``build/checks/flat_timing/result.txt``). Sign-off gives
  the same ports +27.2 ps: it takes the port budget from the mean clock
  arrival at the top's own registers, while the flat view takes the mean
  over the tiles' registers as well, which comes earlier. The path from
  ``chain_end[0]`` runs through four wire buffers, the port inverter and
  three port buffers (1,055.9 ps clock to output at SS). No register path
  fails flat, and hold at FF is +2.9 ps. A shorter ``chain_end`` to
  ``scan_out`` path is the fix and was not run.
* The release runs (``signoff run --release``) gave SIGNOFF FAIL at both
  levels: the tile on its mutants, the top on ``levels``.
