# Crema-CSE cell-search engine

The engine searches a two-antenna 7.68 Msps sample stream for the three 5G NR
primary synchronization signals over eight carrier-frequency hypotheses at
once, and reports the strongest cell with a refined frequency offset. It is
built for ASAP7 at 1.06 GHz as two levels: `cse_tile`, a hardened correlator
tile placed eight times, and `cse_top`, which holds the tiles, five SRAMs, the
three 500 MHz links and the logic that feeds the tiles and combines their
results. The specification is in [doc/specification.rst](doc/specification.rst)
and everything visible at the ports in [doc/interface.rst](doc/interface.rst).

![Units of the placed top (top-16): two rows of four tiles around the SRAM spine, 285.7 x 293.8 um](doc/images/cse_top_units.png)

## Status

The design is **not signed off**. Both levels are routed to GDS from
`make`. The last whole sign-off runs are tile-16 (the layout of tile-10,
tree of commit f59b16e) and top-16 (tree of commit f23c031).

* `cse_tile`: SIGNOFF OPEN (run tile-16). Every check passes except the
  mutant bar, 25 of 30 caught against 26.
* `cse_top`: SIGNOFF OPEN (run top-16). 29 checks pass, among them setup
  (+14.46 ps at SS), hold (+5.51 ps at FF), clock slew and port skew, the
  comparison with the RTL (`rtl`) and with synthesis (`equiv`), crossings,
  DRC, LVS, IR drop, routing, the testbench on RTL and netlists, coverage
  and the mutants (27 of 30). Only `levels` is open, because the tile is.
* Own checks on top-16 and tile-10: scan shift through all 17 chains, clock
  gating, SLVT share, broadcast latency, the hand-off port arcs and flat
  timing across the hierarchy pass. Flat timing meets functional setup at
  SS by 12.1 ps and hold at FF by 2.9 ps (inside a tile); its miss at
  top-15 on nine `scan_out` ports (-26.1 ps) is fixed at its cause, an
  inverter that placement had left 216 um from its chain end.
* A clean rebuild of the same tree (run top-17, `make signoff` with an
  empty `build/`) rebuilt the tile byte for byte and the top identically up
  to its clock tree, then diverged (one mirroring step), and its first ECO
  missed setup by 7 ps at sign-off. The ECO now extracts and times its own
  result, with a 6 ps hold margin; on top-17 it met setup (+8.67 ps) and hold
  (+6.00 ps) on its own extraction, and sign-off read the same (28 checks
  pass, `levels` OPEN; `record` failed against the wire length recorded at
  top-15 in that older tree, 3.3% away).

### Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock setup at SS, 0.63 V, 100 C | slack >= 0 at 0.943 ns | tile +12.1 ps, top +14.46 ps | tile-16 f59b16e, top-16 f23c031 |
| core clock hold at FF | slack >= 0 | tile +2.9 ps, top +5.51 ps | tile-16 f59b16e, top-16 f23c031 |
| fabric clock and scan shift (500 MHz, 200 MHz) | slack >= 0 | every setup and hold check met | top-16 f23c031 |
| port skew at the core port registers, SS | 47.2 ps | 27.7 ps (top), 14.8 ps (tile) | top-16 f23c031, tile-16 f59b16e |
| clock slew at TT | 60 ps | tile 36.3 ps, top 40.1 ps | tile-16 f59b16e, top-16 f23c031 |
| data slew at SS | 320 ps | top 312.9 ps (`u_refiner/u_cordic`; 267.0 ps at top-15) | top-16 f23c031 |
| static IR drop per rail (tile 0.5%, top 1.5%) | 2% | VDD 0.119% + 1.167%, VSS 0.126% + 0.771% | tile-16 f59b16e, top-16 f23c031 |
| SLVT share | 28% | 2.1% of the engine's cells | `make checks` on top-16, f23c031 |
| clock gating | 90% of flops | 97.8% of the engine's flops | `make checks` on top-16, f23c031 |
| broadcast latency | 7 cycles in every tile | 7 in all 8 tiles | `make checks` on top-16, f23c031 |
| idle power | 15% of full load | 6.6% (6.03 of 91.73 mW) | `make check-power` on top-16, f23c031 |
| partial-load power | 30% of full load | 20.3% (18.59 mW) | `make check-power` on top-16, f23c031 |
| throughput at 7.68 Msps | 138 cycles a position | 116 cycles | top-16 bench, f23c031 |
| plain channels between tiles | 10 um | 5.01 um | top-16 |
| tile starting utilization | 62% | 62% at the floorplan | tile-10 |
| cells | 26,000 a tile, 16,000 in the top (estimates) | 31,078 and 32,661 after synthesis | tile-10, top-16 |
| combiner and AFC results against the model | bit for bit | 24 of 24 gate-level runs pass | top-16 f23c031 |

Power is standard-cell power at TT on routed parasitics. The SRAMs have
only a typical timing view, so every figure through an SRAM is an estimate.
The power and the hand-off views were measured on top-16.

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
  tile's mutant bar is missed (top-16).
* Repeatability: the top's step after the clock tree (`optimize_mirroring`)
  mirrored two cells more in the clean rebuild top-17 than in top-16 from
  equal databases, and global route repair then ended 19 ps apart. The
  cause inside that step was not looked into. The ECO now catches a miss
  on its own extraction, but a second ECO round stopped with RSZ-0074 in
  top-17 and is untested (`runs/top-17.rst`).
* The top has twice its planned cells (the candidate buffers and the
  refiner are the bulk), and its clock tree adds about 160 delay buffers
  to meet the tiles' 356 ps insertion delay.
* The tile needed 2,080 hold buffers, mostly on scan inputs, to keep a 6 ps
  hold margin for flat timing (tile-08).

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
tile-10 and top-15 after its ECO. `make handoff` now writes the views of
top-16, which fixes the `scan_out` clock-to-output (731.5 ps at SS, was
1,055.9 ps); no release run has been made on it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/`, `top/`, and `common/` wrappers (SRAMs, clock gate, synchronizers) and packages |
| `model/` | the integer, bit-exact reference model, the PSS generator, the case generator and the table generator |
| `tests/` | model tests, the generated test cases (`tests/cases/`, written by `model/gen_cases.py`) and the bad inputs of the own checks (`tests/cases/checks/`) |
| `tb/` | the self-checking top-level testbench, the tile's own testbench, the clock-gate monitor (`tb/gating`), the four-state reset run (`tb/reset_x`) and simulation models of the kit cells that the RTL instantiates |
| `constraints/` | SDC of each level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and our own Tcl stages: floorplan, power grid, scan, placement, clock tree, routing, fill, ECO, final database, hand-off views |
| `checks/` | the own checks: scan shift, clock-gating share, SLVT share, broadcast latency, flat timing, power ratios, hand-off port arcs |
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
make ci               # the test command: cases, model tests, reset run, sign-off groups with coverage and mutants, flow to placement
make signoff          # every level to GDS, the whole sign-off of each level, the own checks and the hand-off views
make tile-gds         # the tile from synthesis to GDS (build/tile/)
make tile-abstract    # LEF and Liberty views of the tile, one corner a session
make top-gds          # the top from synthesis to GDS, with the tile (build/top/)
make top-eco          # timing ECO on the routed top (in the chain to GDS)
make bench-tile       # the tile's own testbench, every case in tests/cases/tile
make bench-faults     # each check of the tile testbench shown failing on a bad input
make gating-sim       # the tile testbench with a monitor on every clock gate
make gating-faults    # each gate fault that the monitor must catch
make checks           # scan shift, gating and SLVT shares, broadcast latency, flat timing
make check-scan-bad   # the scan check shown failing on a tile with two scan outputs swapped
make check-power      # idle, partial and full-load power (POWER_STAGE=routed for sign-off's files)
make handoff          # GDS, LEF, Liberty (SS, FF), netlists, SPEF and SDC in build/handoff/
make check-handoff    # the Liberty's port arcs against the flat engine, within 5 ps
make check-handoff-bad  # the port-arc and LEF checks shown failing on edited views
make cases            # regenerate the test cases from the model
```

`build/` holds every result and is never committed.
