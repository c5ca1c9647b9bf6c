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
`make`. The last whole sign-off runs are tile-19 and top-20, on the tree of
commit ca0dfad, which is also the tree of release 1.2. Their `build/`
started empty, so the tile (equal to tile-18 in every figure) and
the top through placement were rebuilt from the committed scripts.

* `cse_tile`: SIGNOFF OPEN (run tile-19). Every check passes except the
  mutant bar, 25 of 30 caught against 26.
* `cse_top`: SIGNOFF OPEN (run top-20). 28 checks pass, among them setup
  (+16.65 ps at SS), hold (+0.67 ps at FF), clock slew and port skew, the
  comparison with the RTL (`rtl`) and with synthesis (`equiv`), crossings,
  DRC, LVS, IR drop, routing, the testbench on RTL and netlists, coverage
  and the mutants (27 of 30). Only `levels` is open, because the tile is.
* Own checks on tile-19 and top-20: scan shift through all 17 chains, clock
  gating, SLVT share, broadcast latency, the clock skew by register group,
  the hand-off port arcs and the power ratios pass. Flat timing across the
  hierarchy fails on hold at FF by 4.4 ps (open items below); its setup at
  SS is +11.2 ps.
* Since release 1.1 the top's clock tree is balanced by register group: the
  tiles hang on a branch of their own, each gate's group and each leaf of
  free registers is brought to one arrival, and one delay chain stands for
  the tiles' insertion delay (`runs/top-19.rst`). Setup is met at global
  route, and no pair of talking register groups changes its skew by more
  than 30 ps between SS and FF.

### Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock setup at SS, 0.63 V, 100 C | slack >= 0 at 0.943 ns | tile +11.15 ps, top +16.65 ps | tile-19, top-20, ca0dfad |
| core clock hold at FF | slack >= 0 | tile +2.84 ps, top +0.67 ps | tile-19, top-20, ca0dfad |
| fabric clock and scan shift (500 MHz, 200 MHz) | slack >= 0 | every setup and hold check met | top-20, ca0dfad |
| port skew at the core port registers, SS | 47.2 ps | 17.8 ps (top), 15.3 ps (tile) | top-20, tile-19, ca0dfad |
| clock slew at TT | 60 ps | tile 36.9 ps, top 52.6 ps | tile-19, top-20, ca0dfad |
| data slew at SS | 320 ps | top 300.2 ps | top-20, ca0dfad |
| static IR drop per rail (tile 0.5%, top 1.5%) | 2% | VDD 0.127% + 0.603%, VSS 0.119% + 0.699% | tile-19, top-20, ca0dfad |
| SLVT share | 28% | 1.0% of the engine's cells | `make checks` on top-20, ca0dfad |
| clock gating | 90% of flops | 97.8% of the engine's flops | `make checks` on top-20, ca0dfad |
| broadcast latency | 7 cycles in every tile | 7 in all 8 tiles | `make checks` on top-20, ca0dfad |
| idle power | 15% of full load | 6.8% (6.19 of 91.62 mW) | `make check-power` on top-20, ca0dfad |
| partial-load power | 30% of full load | 20.4% (18.69 mW) | `make check-power` on top-20, ca0dfad |
| throughput at 7.68 Msps | 138 cycles a position | 116 cycles (engine and tile benches) | top-20, tile-19 |
| plain channels between tiles | 10 um | 5.01 um | top-16 (same floorplan at top-20) |
| tile starting utilization | 62% | 62% at the floorplan | tile-19 |
| cells | 26,000 a tile, 16,000 in the top (estimates) | 31,078 and 32,987 after synthesis | tile-19, top-20 |
| combiner and AFC results against the model | bit for bit | 24 of 24 gate-level runs pass | top-20, ca0dfad |

The layouts and sign-off runs are of commit ca0dfad. Two own checks were
fixed after it on those layouts, flat timing (ef651d2) and power (f7c8cd0),
and their figures come from the fixed scripts (`runs/top-19.rst`).
Power is standard-cell power at TT on routed parasitics; leakage at SS, TT
and FF is in `doc/power.rst`. The SRAMs have only a typical timing view, so
every figure through an SRAM is an estimate.

### RTL freeze

The RTL is frozen as of commit b08b5f6. Its last change shortened the
top's sample-ready path, which missed by 118 ps after the top's clock tree
(run top-09), without changing its function. Later RTL changes need a reason
from a report, the review or a failing test. One has been made since
(commit c06c70a): the tile-to-tile scan links with their lockup latches and
the chain-end registers moved into the top's RTL, so that RTL, synthesis and
layout carry the same connections, and a constant bit of the combiner's store
left its register; the whole bench and the mutants ran again after it.

### Open items

* Tile mutants: 25 of 30 caught against 26, by the tile's own testbench,
  which compares every candidate beat with the model (run mutants-15). None
  of the five survivors changes what the tile's ports show under inputs
  that the interface allows. This is the one row in `signoff/pending`.
* `levels`: the top is judged with its tile, so it stays open while the
  tile's mutant bar is missed (top-20).
* Top hold margin: hold at FF is met by +0.67 ps. The ECO's hold repair,
  held to the setup margin, stopped short of its 6 ps margin (203 cells, more
  than top-18's 92), so the ECO grew rather than fell (`runs/top-19.rst`).
* Flat timing across the hierarchy (`make check-flat-timing`, top-20 with
  tile-19): setup at SS is +11.2 ps, but hold at FF misses by 4.4 ps on 15
  endpoints in both modes, all from a tile's candidate FIFO into
  `u_cand_arb`'s entry registers. The top's own sign-off, with the tile's FF
  view, reads +0.67 ps there; the view hides about 5 ps that the ECO's 6 ps
  hold margin is meant to cover, but the ECO stopped after one round at
  +0.67 ps, since it starts another only on a miss below zero. This is the
  `flat_timing` row in `signoff/pending`.
* One pair of register groups, the S3 gate of tile 1 against tile 1, changes
  its skew by 22.6 ps between SS and FF on the routed top (31.1 ps at the
  tree stage): the tiles' own tree shrinks from SS to FF a little more than
  the top's path to its S3 registers.
* The group balancing leaves 27 of its `BUFx4` pads without a load: when
  a group padded in one round moves up the tree in the next, its pad stays
  behind on the old net (27 in top-20, found by the power check). They are
  clocked and draw a little clock power; removing them after the balancing
  is the fix, not yet made.
* Repeatability: the global-route stage repeats exactly from the same tree
  database, and the mirroring step now runs in a session of its own and
  repeats (`runs/top-19.rst`). A second complete `make signoff` from a clean
  checkout of the release tree was not run, so the README's top figures
  rest on one run of the flow after placement (top-20).
* The top has twice its planned cells (the candidate buffers and the
  refiner are the bulk).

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
| commit | 74fef45 (the tree of both release runs and of every figure above; the documents were completed in the commits after it) |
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
| commit | ca0dfad (the tree of both release runs and of every figure above; the documents were completed in the commits after it) |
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
make tile-abstract    # LEF and Liberty views of the tile, one corner a session
make top-gds          # the top from synthesis to GDS, with the tile (build/top/)
make top-eco          # timing ECO on the routed top (in the chain to GDS)
make bench-tile       # the tile's own testbench, every case in tests/cases/tile
make bench-faults     # each check of the tile testbench shown failing on a bad input
make bench-reset-min  # the tile with one-cycle resets and writes from the first allowed cycle
make bench-reset-min-faults  # each bad reset input that the run must catch
make gating-sim       # the tile testbench with a monitor on every clock gate
make gating-faults    # each gate fault that the monitor must catch
make checks           # scan shift, gating and SLVT shares, broadcast latency, flat timing, clock skew by group
make check-scan-bad   # the scan check shown failing on a tile with two scan outputs swapped
make check-skew       # clock arrival by register group and the skew of every talking pair at SS and FF (SKEW_STAGE=tree|routed)
make check-skew-bad   # the skew report shown failing on arrivals with one clock sink missing
make check-flat-timing-bad  # flat timing shown failing with one loaded net's parasitics left out
make check-power      # idle, partial and full-load power (POWER_STAGE=routed for sign-off's files)
make handoff          # GDS, LEF, Liberty (SS, FF), netlists, SPEF and SDC in build/handoff/
make check-handoff    # the Liberty's port arcs against the flat engine, within 5 ps
make check-handoff-bad  # the port-arc and LEF checks shown failing on edited views
make cases            # regenerate the test cases from the model
```

`build/` holds every result and is never committed.
