top-17: a clean rebuild, and an ECO stage that checks its own result
=====================================================================

Top-17 is ``make signoff`` on a clean clone of commit 2201333, with an
empty ``build/`` of its own, started while top-16 ran (the same tree).

Repeatability
-------------

The tile rebuilt byte for byte: ``1_synth.v``, ``6_final.def``,
``6_final.v`` and the three Liberty views equal those of tile-10 (the GDS
differs only in its time stamps). The top's synthesis (apart from the source
paths in its attributes), floorplan, placement and clock tree
(``4_1_tree.odb``) equal top-16's. The first difference is in the step
after the tree, where ``optimize_mirroring`` mirrored 17,646 cells against
17,644 in top-16 (``logs/4_cts.log``), with the same slack reports before it.
The global route's capacities then differ by one track on M2, and repair at
global route ended at -16.68 ps of setup (top-16: +2.70 ps). The cause
inside the mirroring step was not looked into.

The ECO stage as it was
-----------------------

The route met setup (+8.66 ps) and missed hold by 0.98 ps. The ECO added
148 cells and rerouted 279 nets, and the sign-off run on its result failed
``slack``::

    fail setup/func/SS: -0.007158 ns (at least 0),
         u_refiner/report_count[3]$_DFF_P_/QN to u_refiner/issue_step[0]$_SDFF_PN0_/D

Two delay cells of the ECO (``hold6789``, ``hold10677``, ``HB4xp67``,
172 ps together) sat on the register's output, ahead of a buffer that feeds
both the setup-critical path (76.08 ps of slack on the route's extraction)
and ``last_count[3]``, whose hold slack was +11.42 ps against the ECO's
12 ps margin. The ECO judged its changes on estimated parasitics and did
not time its result again.

The ECO stage now
-----------------

Three changes to ``flow/common/eco.tcl`` and its make rule:

* The ECO's hold margin is 6 ps, not the top's 12 ps. The ECO times
  extracted parasitics, so its margin needs to cover only what flat timing
  finds inside a block beyond its own view (4 to 6 ps), not the 6 ps that
  extraction takes from a global-route estimate. At 12 ps the ECO mended an
  endpoint already at +11.42 ps with 172 ps of delay cells.
* Hold repair is held to the setup margin too (5 ps). That alone did not
  change round 1 here (148 cells again).
* Each round extracts its own result and times it at SS and FF, and the make
  rule runs another round (from the last round's database and SPEF, in a new
  session) while setup or hold misses, three at most.

Round 1 with the 12 ps margin gave -4.55 ps of setup and +8.39 ps of hold on
its own extraction. Round 2 then stopped with RSZ-0074 as soon as setup
repair took up the refiner's net ``u_refiner/net3568`` ("found route to 1
pins, expected 4"), in the same session as round 1, again in a new session,
and again after a fresh full global route ahead of the incremental one. A
later round is therefore untested; an error stops the stage, so a database
that misses is not passed on in silence.

Result
------

With the ECO of commit f23c031 (the database written ahead of the stage's
extraction; the round-2 code in the clone's copy differed and did not run),
round 1 added 16 cells and rerouted 32 nets and met on its own extraction:
setup +8.67 ps, hold +6.00 ps. The whole sign-off run on that database
(``signoff run signoff/cse_top.toml -j 4`` in the clone) then read setup
+8.668 ps and hold +6.003 ps, the same to the picosecond, and passed 28
checks with ``levels`` OPEN (the clone's tile run is OPEN on the mutants).
It ended SIGNOFF FAIL on ``record`` alone: the clone's tree carries the
figures recorded at top-15, and its wire length (272,520 um) is 3.3% under
the recorded 281,940 um. Top-16 has since recorded 272,860 um, within the
2% that the check allows.
