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
`make`. The last whole sign-off runs are tile-18 and top-18, both on the
tree of commit 74fef45, which is also the tree of release 1.1.

* `cse_tile`: SIGNOFF OPEN (run tile-18). Every check passes except the
  mutant bar, 25 of 30 caught against 26.
* `cse_top`: SIGNOFF OPEN (run top-18). 28 checks pass, among them setup
  (+6.25 ps at SS), hold (+5.61 ps at FF), clock slew and port skew, the
  comparison with the RTL (`rtl`) and with synthesis (`equiv`), crossings,
  DRC, LVS, IR drop, routing, the testbench on RTL and netlists, coverage
  and the mutants (27 of 30). Only `levels` is open, because the tile is.
* Own checks on tile-18 and top-18: scan shift through all 17 chains, clock
  gating, SLVT share, broadcast latency, the hand-off port arcs, flat timing
  across the hierarchy (functional setup at SS +4.8 ps, hold at FF +2.6 ps)
  and the power ratios pass.
* Since release 1.0 the tile's scan chains are walked clock leaf by clock
  leaf and every hold cell is sized to its miss (hold cells 2,080 to 627,
  cell area -3.5%, `runs/tile-18.rst`), and the top is synthesized on LVT
  alone, with SLVT from repair only (1.4% of its cells, was 10.1%;
  `runs/top-18.rst`).

### Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock setup at SS, 0.63 V, 100 C | slack >= 0 at 0.943 ns | tile +11.15 ps, top +6.25 ps | tile-18, top-18, 74fef45 |
| core clock hold at FF | slack >= 0 | tile +2.84 ps, top +5.61 ps | tile-18, top-18, 74fef45 |
| fabric clock and scan shift (500 MHz, 200 MHz) | slack >= 0 | every setup and hold check met | top-18, 74fef45 |
| port skew at the core port registers, SS | 47.2 ps | 21.3 ps (top), 15.3 ps (tile) | top-18, tile-18, 74fef45 |
| clock slew at TT | 60 ps | tile 36.9 ps, top 48.6 ps | tile-18, top-18, 74fef45 |
| data slew at SS | 320 ps | top 275.4 ps | top-18, 74fef45 |
| static IR drop per rail (tile 0.5%, top 1.5%) | 2% | VDD 0.127% + 0.968%, VSS 0.119% + 0.784% | tile-18, top-18, 74fef45 |
| SLVT share | 28% | 1.0% of the engine's cells | `make checks` on top-18, 74fef45 |
| clock gating | 90% of flops | 97.8% of the engine's flops | `make checks` on top-18, 74fef45 |
| broadcast latency | 7 cycles in every tile | 7 in all 8 tiles | `make checks` on top-18, 74fef45 |
| idle power | 15% of full load | 6.5% (5.98 of 91.44 mW) | `make check-power` on top-18, 74fef45 |
| partial-load power | 30% of full load | 20.2% (18.51 mW) | `make check-power` on top-18, 74fef45 |
| throughput at 7.68 Msps | 138 cycles a position | 116 cycles (engine and tile benches) | top-18, tile-18 |
| plain channels between tiles | 10 um | 5.01 um | top-16 (same floorplan at top-18) |
| tile starting utilization | 62% | 62% at the floorplan | tile-18 |
| cells | 26,000 a tile, 16,000 in the top (estimates) | 31,078 and 32,987 after synthesis | tile-18, top-18 |
| combiner and AFC results against the model | bit for bit | 24 of 24 gate-level runs pass | top-18, 74fef45 |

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
  tile's mutant bar is missed (top-18).
* Top timing margin: with the top on LVT alone, setup at SS is +6.25 ps
  (top-16: +14.46 ps). Global route ended at -16.4 ps on seven `u_link_rx`
  read-pointer endpoints, whose launch from `u_history` arrives 123 ps
  after their clock, and the ECO's first round closed them on the
  extracted top. That clock skew is not fixed at its cause.
* The refiner's `capture_beat` registers hang behind the register tree's
  delay chain and see a skew that changes sign between SS and FF, so hold
  cells land on setup-critical stems; a setup pass after hold repair now
  recovers them (`runs/top-18.rst`).
* Repeatability: the top's step after the clock tree (`optimize_mirroring`)
  mirrored two cells more in the clean rebuild top-17 than in top-16 from
  equal databases. The cause inside that step was not looked into, and
  top-18 was not rebuilt from a clean checkout. A second ECO round stopped
  with RSZ-0074 in top-17 and is untested (`runs/top-17.rst`).
* The top has twice its planned cells (the candidate buffers and the
  refiner are the bulk), and its clock tree adds about 160 delay buffers
  to meet the tiles' 356 ps insertion delay.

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
