top-22: the engine rebuilt with the queue-order restart point
=============================================================

Commit c1381a5 changes ``cse_parser`` so that an enable written before the
last fabric reset is found by its place in the configuration queue, not by
the signed difference of two 24-bit sample counts. The change is a
4-bit counter in place of a 24-bit subtract and compare, far from any
patch that an ECO on the routed top could carry by hand, so the top was run
again from synthesis (``make top-gds``, 8 threads) with the scripts of
top-21. The tile's RTL and scripts did not change, so its database and
views of tile-20 were kept.

The fault
---------

``enable_margin = head_tag - fabric_point`` was read as a signed 24-bit
number, and a negative margin sent the restart to ``fabric_point``, the
sample count at the last fabric release. That count stands still between
fabric resets (0 after power-up), so from 2^23 samples after the release
(1.09 s at 7.68 Msps) every ordinary enable read as queued before the
reset. The search restarted 2^23 samples in the past, ``fill_distance``
kept ``samples_ready`` low, and no block ran until the stream count
wrapped, about 1.08 s later.

The parser now keeps ``entries_before_release``, the queue's fill at the
release, and counts it down at each apply. The release cycle neither pushes
(the decoder is still discarding) nor applies, so the counter names exactly
the entries written before the reset. The other comparisons of stream
counts, ``head_margin`` and the history's run, next and fill distances,
span at most the history's 512 samples and were kept.

The bench's new ``late_enable`` run (``make bench-late-enable``, commit
ef7a737) sends 8,453,100 filler samples with the search off and then case
``full``. On 63ee31c it fails with::

    BENCH FAIL time-out: 824 of 824 words sent, 0 of 9 result words, 0 of 2 AFC words

and on c1381a5 it passes (761 s of CPU for 17 ms of simulated time). The
12 runs of the design pass on c1381a5 with the new bench.

Stages
------

================================  ===================  ===================
stage (setup at SS, hold at FF)   top-21               top-22
================================  ===================  ===================
placement, ideal clocks           -7.15, +20.44        -3.61, +17.85
tree, after repair                +9.14, +6.29         -22.54, +8.00
global route, after repair        +4.11, -3.80         +5.67, +8.00
route, extracted                  +22.50, -4.64        +15.60, -2.89
ECO, extracted                    +22.49, +6.04        +15.61, +6.15
sign-off                          +22.49, +5.73        +15.61, +5.08
flat timing                       +11.2, +0.3          +11.2, -0.5
ECO size                          55 cells, 110 nets   150 + 6 cells, 288 + 11 nets
hold cells (routed)               5,814                5,091
balancing pads (tree)             198                  197
================================  ===================  ===================

The tree stage's first setup repair stopped at -22.54 ps on 53 endpoints
into ``u_link_rx``'s read pointer (the path from the history's write state
through ``sample_ready`` and the parser's ``rx_ready`` to the pop), where
top-21 had ended at +9.14 ps. The setup pass after hold repair reported no
violation, and the mirroring session then read +3.29 ps of setup and
-33.96 ps of hold. Global route met both after its repair (+5.67 ps and
+8.00 ps) with no overflow, and routing gained another 10 ps of setup.

The ECO's first round mended the 157 hold misses of the routed top with
115 delay cells and reached +6.04 ps in its own estimate, but once the
changed nets were routed and extracted a scan input of
``u_cand_arb/write_pointer[3][1]`` read -2.44 ps. The make rule ran a second
round, which put 6 more cells on 11 nets::

    eco: round 1, before, setup 15.60 ps, hold -2.89 ps
    eco: round 1, after, setup 15.61 ps, hold -2.44 ps (extracted)
    eco: round 1 misses hold -2.44 ps at u_cand_arb/write_pointer[3][1]$_SDFFCE_PN0P_/SI
    eco: round 2, after, setup 15.61 ps, hold 6.15 ps (extracted)
    eco: round 2 done

This is the first run in which the second round was needed and ran to the
end (at top-17 it stopped with RSZ-0074).

Sign-off and own checks
-----------------------

``signoff run signoff/cse_top.toml --record`` on the routed top-22 ended
SIGNOFF FAIL, with 27 groups passing, ``levels`` open as the tile is, and
``rtl`` failing::

    FAIL  rtl          4 of 6 items passed, 3903 s
            fail registers: 818 of 7195 registers' next states differ from the RTL: u_link_tx.u_afc_write_sync.capture, ...
            fail macros: 7 of 1023 macro inputs differ from the RTL: u_tile7/core_rst_n, u_tile6/core_rst_n, ...
    figures: ... synth_cells=33048 ... cell_area_um2=5707 wire_length_um=2.7163e+05 power_mw=112.19
             period_ns=0.943 setup_slack_ns=0.01561 hold_slack_ns=0.005076 ...
    SIGNOFF FAIL cse_top (not signed off): 27 passed; failed: rtl; open: levels

Its ``points.txt`` lists 3 registers that differ and 815 that found no
partner. They begin at registers that synthesis merged, ``tile_rst_n`` (one
flop drives all eight tiles' reset) and the top bits of the link FIFOs'
Gray pointers, which top-21's run matched, and from there they take in the
link FIFOs' pointers and the parser's link-side state. The check's ABC call
ran with a conflict limit of 100 (``&fraig -x -C 100``), where top-21's
passing release run used 3,000, and it took 3,903 s against 2,318 s for
top-21's recorded run, while this
machine ran the power, flat-timing and scan checks and a CI run beside it
(a load of 17 to 18 on 15 cores). ``equiv``, the final netlist against
synthesis, and ``gatesim`` (24 of 24) pass.

The release run on the same tree and layout, with the machine left to it
(load 6 to 10), passed ``rtl``::

    PASS  rtl          7 of 7 items passed, 2400 s

Its last ABC call ran at ``-C 3000``, and its ``points.txt`` lists only 28
undecided registers, which the check settles by its random runs. Both runs
made a first call at ``-C 100``; the loaded run ended the group there. A
sign-off run therefore gets the machine to itself from now on.

Flat timing misses hold at FF by 0.5 ps on 3 endpoints, from
``u_tile5/u_fifo.cand_data`` into ``u_cand_arb/g_tile[5].g_entry[0..2]``,
where the top's own run reads +6.63 ps, so the tile's FF view hides 7.1 ps
on those paths::

    mode   corner check    WNS ps     TNS ps  failing  into tile out of tile
    func   SS     setup      11.2        0.0        0      469.4       216.0
    func   FF     hold       -0.5       -0.7        3        6.9        -0.5

The other own checks pass: scan shift through 17 chains and 44,900 flops
(four more flops, the parser's ``entries_before_release``), gating 97.8%,
SLVT 1.0%, broadcast 7 cycles, port arcs within 0.6 ps at SS and FF, and
power 91.40, 18.47 and 5.93 mW at full, partial and idle load (6.5% and
20.2%). The skew report reads 25.6 ps as the worst change of a pair's skew
from SS to FF at the tree stage and 32.1 ps routed; the compare gate's
group, 65 ps late in top-21, lies inside the others here (604.8 ps at SS
against 592.7 to 631.3 ps at the tree stage).

Not done
--------

The flat hold miss was not mended: the ECO takes its targets from the top's
own timing, and an ECO driven by flat timing, with another sign-off run,
did not fit this run. The top was built once for this RTL.
