# Crema-CSE cell-search engine

The engine searches a two-antenna 7.68 Msps sample stream for the three 5G NR
primary synchronization signals over eight carrier-frequency hypotheses at
once, and reports the strongest cell with a refined frequency offset. It is
built for ASAP7 at 1.06 GHz as two levels: `cse_tile`, a hardened correlator
tile placed eight times, and `cse_top`, which holds the tiles, five SRAMs, the
three 500 MHz links and the logic that feeds the tiles and combines their
results. The specification is in [doc/specification.rst](doc/specification.rst)
and everything visible at the ports in [doc/interface.rst](doc/interface.rst).

![Units of the placed top (top-18): two rows of four tiles around the SRAM spine, 285.7 x 293.8 um](doc/images/cse_top_units.png)

## Status

The design is **not signed off**. Both levels are routed to GDS from
`make`. The last whole sign-off runs are tile-20 and top-23, on the tree of
commit e94c933. The RTL is that of commit c1381a5, which decides by queue
order whether an enable was written before the last fabric reset
(`runs/top-22.rst`). top-23 is the routed top of top-22 with its timing ECO
run again from the first round against the tile's hold view at FF, which
gives each tile output its earliest arrival and each tile input its derated
hold margin (`runs/top-23.rst`). The tile, whose RTL and scripts did not
change, keeps its layout of tile-20.

* `cse_tile`: SIGNOFF OPEN (layout of tile-20, run again with the tile's
  files as they stand at commit e94c933). Every check passes except the
  mutant bar, 25 of 30 caught against 26.
* `cse_top`: the recorded run on top-23 ends SIGNOFF OPEN with 28 checks
  passing and only `levels` open, because the tile is not signed off. It
  passes setup (+14.40 ps at SS), hold with the tile's hold view (+0.87 ps
  at FF), clock slew and port skew, `rtl` and `equiv`, crossings, DRC, LVS,
  IR drop, routing, the testbench on RTL and netlists, coverage and the
  mutants (27 of 30). No `--release` run was made on this layout.
* Own checks on tile-20 and top-23: scan shift through all 17 chains, clock
  gating, SLVT share, broadcast latency, flat timing across the hierarchy,
  the clock skew by register group, the hand-off port arcs and the power
  ratios pass.

### Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock setup at SS, 0.63 V, 100 C | slack >= 0 at 0.943 ns | tile +11.15 ps, top +14.40 ps, flat +11.2 ps | tile-20, top-23 |
| core clock hold at FF | slack >= 0 | tile +2.84 ps, top +0.87 ps (tile hold view), flat +2.8 ps | tile-20, top-23 |
| fabric clock and scan shift (500 MHz, 200 MHz) | slack >= 0 | every setup and hold check met | top-23 |
| port skew at the core port registers, SS | 47.2 ps | 10.9 ps (top), 15.3 ps (tile) | top-23, tile-20 |
| clock slew at TT | 60 ps | tile 36.9 ps, top 52.1 ps | tile-20, top-23 |
| data slew at SS | 320 ps | top 288.9 ps | top-23 |
| static IR drop per rail (tile 0.5%, top 1.5%) | 2% | VDD 0.127% + 0.804%, VSS 0.119% + 0.791% | tile-20, top-23 |
| SLVT share | 28% | 1.0% of the engine's cells | `make checks` on top-23 |
| clock gating | 90% of flops | 97.8% of the engine's flops | `make checks` on top-23 |
| broadcast latency | 7 cycles in every tile | 7 in all 8 tiles | `make checks` on top-23 |
| idle power | 15% of full load | 6.5% (5.93 of 91.40 mW) | `make check-power` on top-23 |
| partial-load power | 30% of full load | 20.2% (18.48 mW) | `make check-power` on top-23 |
| throughput at 7.68 Msps | 138 cycles a position | 116 cycles (engine and tile benches) | top-23, tile-20 |
| plain channels between tiles | 10 um | 5.01 um | top-22 floorplan, kept in top-23 |
| tile starting utilization | 62% | 62% at the floorplan | tile-20 |
| cells | 26,000 a tile, 16,000 in the top (estimates) | 31,078 and 33,048 after synthesis | tile-20, top-22 |
| combiner and AFC results against the model | bit for bit | 24 of 24 gate-level runs pass | top-23 |

Power is standard-cell power at TT on routed parasitics; leakage at SS, TT
and FF is in `doc/power.rst`. The SRAMs have only a typical timing view, so
every figure through an SRAM is an estimate.

### RTL changes

The RTL was frozen as of commit b08b5f6, and later changes need a reason
from a report, the review or a failing test. Three have been made since.
Commit c06c70a moved the tile-to-tile scan links with their lockup latches
and the chain-end registers into the top's RTL, so that RTL, synthesis and
layout carry the same connections. Commit 7449bf1 mends four faults that
the bench had not reached: a sample-link hang when a restart point lies one
sample ahead of the history writer, static writes parsed after an enable
reaching the search that the enable starts, a queued enable restarting the
search before a fabric reset, and link FIFO entries rewritten by one
domain's reset while the other still read them. Each has a test in the top
bench (runs `replica`, `reset_fab` and `reset_core`) or in `tb/link_rx`
that fails on the RTL before it. Commit c1381a5 tells an enable written
before the last fabric reset by its place in the configuration queue, where
a signed 24-bit difference of sample counts had sent every enable from 2^23
samples after that reset back to the reset's point, so that no block ran
for another second of samples. The bench's `late_enable` run (`make
bench-late-enable`) enables the search after 8,453,100 samples and fails on
the RTL before it. The whole bench, the four-state reset run and the
mutants ran again after each change.

### Open items

* Tile mutants: 25 of 30 caught against 26, by the tile's own testbench,
  which compares every candidate beat with the model (run mutants-15). None
  of the five survivors changes what the tile's ports show under inputs
  that the interface allows. This row is the only one in `signoff/pending`.
* `levels`: the top is judged with its tile, so it stays open while the
  tile's mutant bar is missed (top-23).
* The tile's hold view (`flow/tile/hold_view.tcl`) is read by the top's
  ECO and by sign-off at FF. The stages before the ECO still read the FF
  view as `write_timing_model` writes it, which gives each tile output its
  latest arrival and each input a hold margin without the derates, so they
  leave the tile-boundary hold repair to the ECO (404 endpoints under the
  margin in top-23). Moving them to the hold view needs a new run from the
  tree stage.
* The ECO's third round ended at +0.87 ps of hold on the hold view, under
  its 6 ps margin, which the make rule accepts in the last round. Flat
  timing reads the same endpoint (tile 3's `cand_data[34]` into
  `u_cand_arb`) at +3.1 ps. Each round's misses were on tile outputs that
  feed the four entries of `u_cand_arb`, where a delay cell on one entry
  speeds up the other three (`runs/top-23.rst`).
* The slow view's input setup margins are written without the derates
  too, so the top's own timing reads setup into a tile more optimistically
  than flat timing. Flat setup into the tiles is +469 ps at SS, so no path
  is near its limit, and no setup view was corrected.
* The engine's own FF view in the hand-off (`cse_top_ff.lib`) is written
  by the same command, with each output at its latest arrival.
* The top's clock slew at TT rose from 50.0 ps (top-22) to 52.1 ps, at
  the lockup latch `g_scan[25]`, after the ECO. Its only clock change is
  the buffer that its first round puts in front of three sinks of a pad
  net, as in top-22. The cause was not traced.
* The tree stage's setup repair stopped at -22.54 ps on the path from the
  history's write state through the parser's `rx_ready` into `u_link_rx`'s
  read pointer (top-21: +9.14 ps). Global route met setup after its repair
  and the routed top has +14.40 ps (top-23).
* The registers behind the combiner's compare gate, 65 to 70 ps late in
  top-21, are within the other groups in top-22 (604.8 ps at SS at the tree
  stage against 592.7 to 631.3 ps), and no pair's skew changes by more than
  25.6 ps from SS to FF at the tree stage or 32.1 ps routed (one pair over
  30 ps, the refiner's adopt and format gates; the same 32.1 ps routed in
  top-23). Why top-21 differed was not traced.
* Repeatability: the global-route stage repeats exactly from the same tree
  database, and the mirroring step runs in a session of its own and repeats
  (`runs/top-19.rst`). The top after placement was built once for this RTL
  (top-22), and its ECO once with the scripts of commit e94c933 (top-23), so
  the README's top figures rest on one run of the flow.
* The top has twice its planned cells (the candidate buffers and the
  refiner are the bulk).
* The bench's `late_enable` run covers an enable 2^23 samples after
  power-up with no fabric reset. A fabric reset followed by more than 2^23
  samples, an enable queued before a fabric reset late in a long stream,
  and a stream count that wraps past 2^24 are not simulated (the last would
  need about 34 ms of simulated time). The other comparisons of stream
  counts (`head_margin` and the history's distances) hold because a write
  waits at most for the samples that the history holds, which no test
  checks beyond 2^24.
* The 12 bench runs of the design take 75 s of CPU in all (c1381a5), over
  the 40 s that sign-off names as the point where its gate-level and
  mutant runs slow down.
* The `late_enable` run takes about 13 minutes of CPU for its 17 ms, and it
  runs beside the sign-off groups in `make ci`. A local `.ci/run` on a
  clean clone of ef7a737 took 29 minutes with a layout sign-off running on
  the same machine.

### Release 1.0

Release 1.0 hands the engine to chip integration as the views of
`make handoff` (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC), with
the power record and the SLVT share in `doc/power.rst`.

| item | value |
|---|---|
| commit | c2e4757 (the tree of both release runs; the documents were completed in the commits after it) |
| `signoff run signoff/cse_tile.toml --release` | SIGNOFF FAIL: 27 groups pass, `mutants` fails at 25 of 30 against 26 |
| `signoff run signoff/cse_top.toml --release` | SIGNOFF FAIL: 29 groups pass, `levels` fails because the tile is not signed off |
| hand-off views | `make handoff` on the top-15 and tile-10 databases, `build/handoff/MANIFEST`; `make check-handoff` passed at SS and FF |

Release 1.0 is **not signed off**: neither level gives SIGNOFF PASS, and
the open items above go with it. It is made from the best routed databases,
tile-10 and top-15 after its ECO. Release 1.1 below replaces it.

### Release 1.1

Release 1.1 hands over the same views from the layouts of tile-18 and
top-18. It changes no function: the RTL is the frozen RTL of release 1.0.

| item | value |
|---|---|
| commit | 74fef45 (the tree of both release runs; the documents were completed in the commits after it) |
| `signoff run signoff/cse_tile.toml --release` | SIGNOFF FAIL: 27 groups pass, `mutants` fails at 25 of 30 against 26 |
| `signoff run signoff/cse_top.toml --release` | SIGNOFF FAIL: 29 groups pass, `levels` fails because the tile is not signed off |
| hand-off views | `make handoff` on the top-18 and tile-18 databases, `build/handoff/MANIFEST`; `make check-handoff` passed at SS and FF, every arc within 0.7 ps |

Release 1.1 is **not signed off**, for the same reason as 1.0: the tile's
mutant bar, and `levels` with it. For integration the outline, the pins and
the LEF abstract are unchanged (the LEF is the same file as that of
top-16's views). The core clock's mean insertion delay to the top's flops
is 616 ps at SS (602 ps at top-15), and the port arcs moved by up to 27 ps
(sample hold 73.7 ps at SS, was 46.6 ps at top-16; `doc/integration.rst`).
The table compares the layouts that main held before this release (tile-10
with top-16, which fixed the `scan_out` arc after release 1.0) with release
1.1's:

| figure | tile-10, top-16 | tile-18, top-18 |
|---|---|---|
| tile hold cells | 2,080 HB4 | 506 HB1, 28 HB2, 32 HB3, 61 HB4 |
| tile cell area | 5,022.5 um2 | 4,848.4 um2 |
| tile power, own workload at TT | 10.94 mW | 10.91 mW |
| top hold cells | 6,235 HB4 | 2,937 HB1, 538 HB2, 585 HB3, 2,290 HB4 |
| top cell area | 5,953.0 um2 | 5,849.8 um2 |
| top SLVT cells, synthesis / routed | 5,184 / 4,034 (10.1%) | 0 / 557 (1.4%) |
| engine power full, partial, idle (TT) | 91.73, 18.59, 6.03 mW | 91.44, 18.51, 5.98 mW |
| idle and partial ratios | 6.6%, 20.3% | 6.5%, 20.2% |
| engine leakage at SS, TT, FF | 4.559, 0.497, 0.278 mW | 4.309, 0.454, 0.250 mW |
| setup at SS, tile and top | +12.14, +14.46 ps | +11.15, +6.25 ps |
| hold at FF, tile and top | +2.88, +5.51 ps | +2.84, +5.61 ps |
| flat timing, setup at SS and hold at FF | +12.1, +2.9 ps | +4.8, +2.6 ps |

The leakage of the earlier layouts was measured on their netlists with
the same check (`make check-power`, full load of top-16). The top's setup
margin fell by 8 ps with the top on LVT alone (see the open items).

### Release 1.2

Release 1.2 hands over the same views from the layouts of tile-19 (equal to
tile-18) and top-20, whose clock tree is built by register group. It
changes no function: the RTL is the frozen RTL of release 1.0.

| item | value |
|---|---|
| commit | ca0dfad (the tree of both release runs; the documents were completed in the commits after it) |
| `signoff run signoff/cse_tile.toml --release` | SIGNOFF FAIL: 27 groups pass, `mutants` fails at 25 of 30 against 26 |
| `signoff run signoff/cse_top.toml --release` | SIGNOFF FAIL: 29 groups pass (`record` among them), `levels` fails because the tile is not signed off |
| hand-off views | `make handoff` on the top-20 and tile-19 databases, `build/handoff/MANIFEST`; `make check-handoff` passed at SS and FF, every arc within 0.6 ps |

Release 1.2 is **not signed off**, for the same reason as 1.0 and 1.1: the
tile's mutant bar, and `levels` with it. For integration the outline, the
pins and the LEF abstract are unchanged. The core clock's mean insertion
delay to the top's flops is 585 ps at SS (616 ps at release 1.1), 436 ps at
TT and 350 ps at FF, and the port arcs are in `doc/integration.rst`.

| figure | release 1.1 (tile-18, top-18) | release 1.2 (tile-19, top-20) |
|---|---|---|
| top setup at SS, after the tree stage's repair | -22.79 ps | +8.42 ps |
| top setup and hold at global route | -16.42, -13.28 ps | +5.42, +7.98 ps |
| top setup at SS, signed off | +6.25 ps | +16.65 ps |
| top hold at FF, signed off | +5.61 ps | +0.67 ps |
| ECO on the routed top | 92 cells, 183 nets | 203 cells, 401 nets |
| flat timing, setup at SS and hold at FF | +4.8, +2.6 ps | +11.2, -4.4 ps |
| core_clk register groups at SS (tree stage) | 590 to 755 ps | 580 to 626 ps |
| worst change of a talking pair's skew, SS to FF (routed) | 69.8 ps (rebuilt flow of 1.1) | 22.6 ps |
| delay cells in the clock tree | 170 BUFx12 | 248 BUFx4 pads and a chain of 6 |
| port skew, clock slew at TT, data slew at SS (top) | 21.3, 48.6, 275.4 ps | 17.8, 52.6, 300.2 ps |
| IR drop at the top, VDD and VSS | 0.968%, 0.784% | 0.603%, 0.699% |
| top cell area, wire length | 5,849.8 um2, 269,261 um | 5,722.7 um2, 266,743 um |
| top SLVT share (routed) | 1.4% | 0.9% (373 of 39,777) |
| engine power full, partial, idle (TT) | 91.44, 18.51, 5.98 mW | 91.62, 18.69, 6.19 mW |
| engine leakage at SS, TT, FF | 4.309, 0.454, 0.250 mW | 4.296, 0.452, 0.249 mW |

Idle power rose by 0.2 mW (ratio 6.5% to 6.8%), most of it in the top's
clock network, which now carries the balancing pads (4.11 to 4.32 mW of
clock power at idle).

### Release 1.3

Release 1.3 hands over the views of tile-20 (equal to tile-19) and top-21,
built from the RTL of commit 7449bf1. It changes function as that commit
describes: the mends touch only restarts, static writes parsed behind a
queued enable, and words in the link FIFOs at a reset. For integration the
outline, the pins and the LEF abstract are unchanged, and the port arcs are
in `doc/integration.rst`.

| item | value |
|---|---|
| commit | 0eec3b1 (the tree of both release runs; the documents were completed in the commits after it) |
| `signoff run signoff/cse_tile.toml --release` | SIGNOFF FAIL: 27 groups pass, `mutants` fails at 25 of 30 against 26 |
| `signoff run signoff/cse_top.toml --release` | SIGNOFF FAIL: 29 groups pass (`record` among them), `levels` fails because the tile is not signed off |
| hand-off views | `make handoff` on the top-21 and tile-20 databases, `build/handoff/MANIFEST`; `make check-handoff` passed at SS and FF, every arc within 0.6 ps |

Release 1.3 is **not signed off**, for the same reason as the releases
before it: the tile's mutant bar, and `levels` with it. Its RTL restarts
every enable from 2^23 samples after the last fabric reset at that reset's
point, which commit c1381a5 mends, and release 1.4 below replaces it.

| figure | release 1.2 (tile-19, top-20) | release 1.3 (tile-20, top-21) |
|---|---|---|
| top cells after synthesis | 32,987 | 33,161 |
| top setup and hold at global route | +5.42, +7.98 ps | +4.11, -3.80 ps |
| top setup at SS, signed off | +16.65 ps | +22.49 ps |
| top hold at FF, signed off | +0.67 ps | +5.73 ps |
| ECO on the routed top | 203 cells, 401 nets, one round | 55 cells, 110 nets, one round |
| flat timing, setup at SS and hold at FF | +11.2, -4.4 ps | +11.2, +0.3 ps |
| balancing pads in the clock tree, without a load | 248, 27 | 198, 0 |
| worst change of a talking pair's skew, SS to FF (routed) | 22.6 ps | 53.0 ps |
| port skew, clock slew at TT, data slew at SS (top) | 17.8, 52.6, 300.2 ps | 18.4, 49.4, 278.7 ps |
| IR drop at the top, VDD and VSS | 0.603%, 0.699% | 0.643%, 0.718% |
| top cell area, wire length | 5,722.7 um2, 266,743 um | 5,765.2 um2, 275,710 um |
| top hold cells (routed) | 5,433 | 5,814 |
| engine power full, partial, idle (TT) | 91.62, 18.69, 6.19 mW | 91.42, 18.46, 5.95 mW |
| engine leakage at SS, TT, FF | 4.296, 0.452, 0.249 mW | 4.301, 0.452, 0.249 mW |

### Release 1.4

Release 1.4 hands over the views of tile-20 and top-22, built from the RTL
of commit c1381a5. It changes function as that commit describes: an enable
written before the last fabric reset is found by its place in the
configuration queue, so an enable 2^23 samples or more after that reset
starts the search at its own tag. For integration the outline, the pins and
the LEF abstract are unchanged, and the port arcs are in
`doc/integration.rst`.

| item | value |
|---|---|
| commit | ce984be (the tree of both release runs and of every figure above; the documents were completed in the commits after it) |
| `signoff run signoff/cse_tile.toml --release` | SIGNOFF FAIL: 27 groups pass, `mutants` fails at 25 of 30 against 26 |
| `signoff run signoff/cse_top.toml --release` | SIGNOFF FAIL: 29 groups pass (`rtl` and `record` among them), `levels` fails because the tile is not signed off |
| hand-off views | `make handoff` on the top-22 and tile-20 databases, `build/handoff/MANIFEST`; `make check-handoff` passed at SS and FF, every arc within 0.6 ps |

Release 1.4 is **not signed off**: the tile's mutant bar and `levels` with
it stay open as before, and flat timing missed hold by 0.5 ps, which
release 1.5 mends.

| figure | release 1.3 (tile-20, top-21) | release 1.4 (tile-20, top-22) |
|---|---|---|
| top cells after synthesis | 33,161 | 33,048 |
| top setup and hold at global route | +4.11, -3.80 ps | +5.67, +8.00 ps |
| top setup at SS, signed off | +22.49 ps | +15.61 ps |
| top hold at FF, signed off | +5.73 ps | +5.08 ps |
| ECO on the routed top | 55 cells, 110 nets, one round | 156 cells, 299 nets, two rounds |
| flat timing, setup at SS and hold at FF | +11.2, +0.3 ps | +11.2, -0.5 ps |
| balancing pads in the clock tree | 198 | 197 |
| worst change of a talking pair's skew, SS to FF (routed) | 53.0 ps | 32.1 ps |
| port skew, clock slew at TT, data slew at SS (top) | 18.4, 49.4, 278.7 ps | 10.9, 50.0, 288.9 ps |
| IR drop at the top, VDD and VSS | 0.643%, 0.718% | 0.804%, 0.791% |
| top cell area, wire length | 5,765.2 um2, 275,710 um | 5,707.0 um2, 271,632 um |
| top hold cells (routed) | 5,814 | 5,091 |
| engine power full, partial, idle (TT) | 91.42, 18.46, 5.95 mW | 91.40, 18.47, 5.93 mW |
| engine leakage at SS, TT, FF | 4.301, 0.452, 0.249 mW | 4.286, 0.450, 0.248 mW |

### Release 1.5

Release 1.5 hands over the views of tile-20 and top-23, with the RTL of
commit c1381a5 and function unchanged from release 1.4. The top's timing
ECO now reads a hold view of the tile at FF and was run again on the routed
top of top-22, where it inserts 182 hold cells, and hold is met in flat timing
across the hierarchy. The outline, the pins and the LEF abstract are
unchanged.

| item | value |
|---|---|
| commit | e94c933 (the tree of both sign-off runs and of every figure above) |
| `signoff run signoff/cse_tile.toml` | SIGNOFF OPEN: 27 checks pass, `mutants` open at 25 of 30 against 26 |
| `signoff run signoff/cse_top.toml --record` | SIGNOFF OPEN: 28 checks pass (`rtl` among them), `levels` open because the tile is not signed off |
| hand-off views | `make handoff` on the top-23 and tile-20 databases, `build/handoff/MANIFEST`; `make check-handoff` passed at SS and FF, every arc within 0.6 ps |

Release 1.5 is **not signed off**: the tile's mutant bar and `levels` with
it stay open. No `--release` run was made on this layout.

| figure | release 1.4 (tile-20, top-22) | release 1.5 (tile-20, top-23) |
|---|---|---|
| tile view at the top's ECO and sign-off, FF | FF view | hold view |
| ECO on the routed top | 156 cells, 299 nets, two rounds | 318 cells, 610 nets, three rounds |
| top setup at SS, signed off | +15.61 ps | +14.40 ps |
| top hold at FF, signed off | +5.08 ps (FF view) | +0.87 ps (hold view) |
| flat timing, setup at SS and hold at FF | +11.2, -0.5 ps | +11.2, +2.8 ps |
| top clock slew at TT | 50.0 ps | 52.1 ps |
| top cell area, wire length | 5,707.0 um2, 271,632 um | 5,723.2 um2, 273,404 um |
| top hold cells (routed) | 5,091 | 5,253 |
| engine power full, partial, idle (TT) | 91.40, 18.47, 5.93 mW | 91.40, 18.48, 5.93 mW |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/`, `top/`, and `common/` wrappers (SRAMs, clock gate, synchronizers) and packages |
| `model/` | the integer, bit-exact reference model, the PSS generator, the case generator and the table generator |
| `tests/` | model tests, the generated test cases (`tests/cases/`, written by `model/gen_cases.py`) and the bad inputs of the own checks (`tests/cases/checks/`) |
| `tb/` | the self-checking top-level testbench, the tile's own testbench, the clock-gate monitor (`tb/gating`), the four-state reset run (`tb/reset_x`), the tile's minimum-reset run (`tb/reset_min`) and simulation models of the kit cells that the RTL instantiates |
| `constraints/` | SDC of each level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and our own Tcl stages: floorplan, power grid, scan, placement, clock tree, routing, fill, ECO, final database, hand-off views |
| `checks/` | the own checks: scan shift, clock-gating share, SLVT share, broadcast latency, flat timing, clock skew by register group, power ratios, hand-off port arcs |
| `signoff/`, `designs/` | sign-off configurations and design descriptions of both levels |
| `doc/` | specification, interface, integration notes, power record, design review |
| `runs/` | the runs table, the sign-off figures (`runs/signoff.csv`) and a record of each run that decided something |

## Tools

The project needs the machine's tools as installed: Verilator 5.046, Icarus
Verilog 13, Yosys 0.69 (with `read_slang`), OpenROAD and OpenSTA,
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), KLayout, Python 3
with NumPy and pytest, and the sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

## Building and testing

```
make ci               # the test command: cases, model tests, reset runs, sign-off groups with coverage and mutants, flow to placement
make signoff          # every level to GDS, the whole sign-off of each level, the own checks and the hand-off views
make tile-gds         # the tile from synthesis to GDS (build/tile/)
make tile-abstract    # LEF and Liberty views of the tile, one corner a session, and its hold view at FF
make top-gds          # the top from synthesis to GDS, with the tile (build/top/)
make top-eco          # timing ECO on the routed top (in the chain to GDS)
make bench-tile       # the tile's own testbench, every case in tests/cases/tile
make bench-faults     # each check of the tile testbench shown failing on a bad input
make bench-reset-min  # the tile with one-cycle resets and writes from the first allowed cycle
make bench-reset-min-faults  # each bad reset input that the run must catch
make bench-link-rx    # the sample link FIFO across a fabric reset with 0 to 900 ps on the reset wire
make bench-late-enable  # the top's search enabled after 8,453,100 samples (beyond 2^23) with no fabric reset
make gating-sim       # the tile testbench with a monitor on every clock gate
make gating-faults    # each gate fault that the monitor must catch
make checks           # scan shift, gating and SLVT shares, broadcast latency, flat timing, clock skew by group
make check-scan-bad   # the scan check shown failing on a tile with two scan outputs swapped
make check-skew       # clock arrival by register group and the skew of every talking pair at SS and FF (SKEW_STAGE=tree|routed)
make check-skew-bad   # the skew report shown failing on arrivals with one clock sink missing
make check-flat-timing-bad  # flat timing shown failing with one loaded net's parasitics left out
make check-power      # idle, partial and full-load power (POWER_STAGE=routed for sign-off's files)
make check-power-bad  # the power evaluation shown failing on a driver with loads and no parasitics
make handoff          # GDS, LEF, Liberty (SS, FF), netlists, SPEF and SDC in build/handoff/
make check-handoff    # the Liberty's port arcs against the flat engine, within 5 ps
make check-handoff-bad  # the port-arc and LEF checks shown failing on edited views
make cases            # regenerate the test cases from the model
```

`build/` holds every result and is never committed.
