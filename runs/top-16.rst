top-16: scan_out inverters beside the chain ends, ECO judged on its own extraction
===================================================================================

Top-15 signed off as OPEN, but the own flat timing failed functional setup
at SS on nine core ``scan_out`` ports (-26.1 ps). Top-16 is the same RTL,
synthesis and floorplan, placed and routed again from the tree of commit
2201333 (``make top-gds``, 8 threads), with the tile of tile-10.

Cause of the ``scan_out`` miss
------------------------------

``flat_timing/func_SS_worst.txt`` of top-15 showed the path from the clock
pin of ``chain_end[0]`` to ``scan_out[0]``::

    76.77  725.57 v chain_end[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    33.98  759.55 v wire4369/Y (BUFx6f_ASAP7_75t_L)      (four of them)
    26.27  893.61 ^ _36_/Y (INVx2_ASAP7_75t_SL)
    55.34  948.95 ^ place3881/Y (BUFx3_ASAP7_75t_L)
   100.99 1049.94 ^ place3880/Y (BUFx3_ASAP7_75t_L)
    68.58 1118.52 ^ wire958/Y (BUFx16f_ASAP7_75t_L)
    33.28 1151.80 ^ output4250/Y (BUFx2_ASAP7_75t_L)

The end register sat 30 um from the west edge, where ``flow/top/place.tcl``
puts it, but the inverter that synthesis puts behind its QN (SDFHx1 has no
Q) stood at x = 246 um, where global placement had left it beside the
register's first place, and the timing-driven placer had buffered the path
from there (``place3880``, ``place3881``, ``wire958``). The wire went 216 um
east and back.

``flow/top/place.tcl`` now follows each ``scan_out`` pin back to its end
register through one-input cells, removes the placement buffers on the way
(by name, three a chain) and puts the inverter halfway between the register
and the pin. At placement the path from the clock pin is 135.5 ps (was
503 ps of data delay), 402.5 ps inside the port budget with ideal clocks.

Stages
------

===========================  ==============  ==============  ==========================================
stage                        setup (ps)      hold (ps)       note
===========================  ==============  ==============  ==========================================
placement                    +7.62           +20.09          as top-15; 16 x 3 buffers removed
global route, after repair   +2.70           +11.67          top-15: -13.69 and +11.85
route, extracted             +14.52          +1.79           0 router violations
ECO as at top-15, extracted  +14.87          +6.00           hold margin 12 ps: 113 cells, 215 nets
ECO of f59b16e, extracted    +14.46          +5.51           hold margin 6 ps: 17 cells, 34 nets
===========================  ==============  ==============  ==========================================

The ECO was run three times on the same routed database: as at top-15, then
with the changes that the clean rebuild top-17 called for (hold margin 6 ps,
result extracted and timed in the stage, commit f59b16e), and then with the
database written ahead of that extraction (commit f23c031), which gave the
same round as the second.

TT clock slew on the final database, by the project's TT probe: 0 pins over
60 ps, worst 46.1 ps (``u_tile7/core_clk``) before sign-off's own reading.

Sign-off
--------

Three whole runs were made on the final database of top-16.

1. On the first ECO (hold margin 12 ps): SIGNOFF FAIL with 28 checks
   passing, setup +14.87 ps at SS, hold +6.00 ps at FF, port skew 27.7 ps,
   TT clock slew 40.1 ps, IR 1.167%. Only ``levels`` failed, and for a
   reason outside the design: it read the tile's release run, which was
   newer than the tile's ordinary run and says FAIL. After a new ordinary
   tile run (tile-16, SIGNOFF OPEN), ``--only levels`` gives OPEN.
2. On the ECO of commit f59b16e: ``routing`` failed (Corner_Spacing on M2
   to M7 in thousands of places, three end-of-line keep-outs) and ``lvs``
   failed ``gds/wires`` (7 wires of the database missing from the GDS). The
   ECO had written its database after extracting it, and the extraction
   drops the router's patches, as ``flow/common/final.tcl`` already notes.
   The run was stopped; top-17 showed the same.
3. On the ECO of commit f23c031:

   SIGNOFF OPEN, 29 checks pass and only ``levels`` is open (the tile is
   OPEN on its mutants). Setup +14.46 ps at SS, hold +5.51 ps at FF, the
   same as the ECO's own extraction; port skew 27.7 ps (top-15: 11.1 ps),
   TT clock slew 40.1 ps, data slew at SS 312.9 ps at
   ``u_refiner/u_cordic/_2327_/A`` (top-15: 267.0 ps, limit 320 ps), IR drop
   1.167% on VDD and 0.771% on VSS, DRC 0 on 174 windows, LVS and routing
   pass, mutants 27 of 30 and 17 of 20, power 112.55 mW. An identical run just before it (with ``--record``,
   SIGNOFF OPEN, 28 checks passing, ``record`` not compared) wrote the
   figures in ``runs/signoff.csv``; its folder was then emptied by an
   ``--only`` run into the same folder, and this run, which passes
   ``record`` against those figures, made it again.

Own checks
----------

On the final databases of top-16 and tile-10:

* ``make check-scan check-gating check-slvt check-broadcast``: scan shift
  through all 17 chains (44,868 flops), clock gating 97.8% of the engine's
  flops, SLVT 2.1% of its cells, broadcast 7 cycles in all 8 tiles: pass.
* ``make handoff check-handoff``: every port arc within 0.6 ps of flat
  timing at SS and FF; the core ``scan_out`` clock-to-output is 731.5 ps at
  SS (top-15: 1,055.9 ps).
* ``make check-flat-timing`` (after the sign-off run, whose netlists and
  SPEF it reads): functional setup at SS +12.1 ps (top-15: -26.1 ps on nine
  ``scan_out`` ports), hold at FF +2.9 ps inside a tile, shift setup
  +285.1 ps and hold +2.9 ps: pass.
* ``make check-power POWER_STAGE=routed`` on sign-off's netlists and
  parasitics: full load 91.73 mW, idle 6.6%, partial 20.3%: pass.
