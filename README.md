# Crema-CSE cell-search engine

The engine searches a two-antenna 7.68 Msps sample stream for the three 5G NR
primary synchronization signals over eight carrier-frequency hypotheses at
once, and reports the strongest cell with a refined frequency offset. It is
built for ASAP7 at 1.06 GHz as two levels: `cse_tile`, a hardened correlator
tile placed eight times, and `cse_top`, which holds the tiles, five SRAMs, the
three 500 MHz links and the logic that feeds the tiles and combines their
results. The specification is in [doc/specification.rst](doc/specification.rst)
and everything visible at the ports in [doc/interface.rst](doc/interface.rst).

![Routed correlator tile, 67.7 x 110.7 um](doc/images/cse_tile.png)

## Status

The design is **not signed off**. Both levels are routed to GDS from
`make` and have been through a whole `signoff run`:

* `cse_tile`: SIGNOFF OPEN. Every check passes except the mutant bar (25
  of 30 caught against 26), which stays open (below).
* `cse_top`: SIGNOFF OPEN. Routed on M1-M7 with no router violation,
  DRC 0, LVS pass, IR drop 1.08%, setup +28.5 ps; open and listed in
  `signoff/pending`: hold -2.4 ps at FF on three paths, port skew 69.5 ps
  against 47.2, clock slew 180 ps against 60 on 36 clock pins, the
  comparison of the layout with the RTL (`rtl`, and `equiv` on the tiles'
  scan inputs), and `levels` while the tile is OPEN. The first whole run
  (SIGNOFF FAIL) also missed crossings and the reset pins' shift-mode
  hold; both are mended.

The RTL is frozen (below).

Figures come from the runs named (records in `runs/`, the table in
`runs/runs.csv`). The tile's figures come from the tree of commit 7e9f983
and its run `signoff run signoff/cse_tile.toml` (SIGNOFF OPEN, mutants
open); its database was rebuilt bit for bit by run top-12. The top's come
from run top-13 and its whole `signoff run signoff/cse_top.toml` (SIGNOFF
OPEN) on the tree of commit fdbfd86; flat timing and the own checks on the
routed netlists ran on the tree of commit c28bbaf (the same layout), the
power ratios on the tree of commit 889c953.

![Routed engine top, 285.7 x 293.8 um: eight tiles, the spine with five SRAMs](doc/images/cse_top.png)

| target | limit | measured | run |
|---|---|---|---|
| core clock 1.06 GHz, setup at SS | slack >= 0 | tile +12.1 ps; top +28.5 ps; flat across both levels +12.1 ps | tile-10, top-13, `make check-flat-timing` |
| hold at FF | slack >= 0 | tile +2.9 ps; top -2.4 ps (3 of 15,229 endpoints, open); flat -2.4 ps on the same three paths, tile paths not worse | tile-10, top-13 |
| shift mode 200 MHz | slack >= 0 | tile +2,427 ps setup, +2.9 ps hold; top +223 ps setup, hold -2.4 ps on the functional paths | tile-10, top-13 |
| clocks | skew, slew at most 60 ps | tile pass; top port skew 69.5 ps (limit 47.2), slew 180 ps on 36 pins (open) | tile-10, top-13 |
| tile cells (LANES = 5) | about 26,000 | 31,078 at synthesis, 33,723 placed and routed (with 2,080 hold buffers) | tile-10 |
| top's own cells | about 16,000 | 32,441 at synthesis, 38,103 placed (open: twice the plan); 262,640 cells in all levels | top-13 |
| tile utilization | 62% at the start | 62% scan netlist, 67.9% routed | tile-10 |
| throughput | <= 138 core cycles per position | 116 | bench `+test=workload` |
| combiner and AFC results against the model | bit for bit | all 12 runs pass on RTL; gate simulation passes at both levels (24 of 24) | bench, tile-10, top-13 |
| broadcast latency | equal in all tiles, <= 7 cycles | 7 in all eight tiles | `make check-broadcast` (routed) |
| clock gating | >= 90% of flops | tile 98.3%, top 95.8%, engine 97.9% | `make check-gating` (routed) |
| SLVT share | <= 28% of cells | tile 0.9%, top 8.3%, engine 1.8% | `make check-slvt` (routed) |
| static IR drop | 0.5% tile, 1.5% top | tile 0.119%, top 1.08% (7.55 mV, fed at the M9 bump points) | tile-10, top-13 |
| idle and partial-load power | <= 15%, <= 30% of full load | idle 6.4%, partial 20.1% of 91.6 mW full load (standard cells at TT, routed netlists and parasitics from sign-off, 46,000-cycle windows) | `make check-power POWER_STAGE=routed` |
| coverage | 90% of lines and branches | tile 100% / 100%, top 99.6% / 98.6% | signoff coverage |
| mutants | 26 of 30, 14 of 20 control | tile 25 of 30 (open), 17 of 20; top 26 of 30, 17 of 20 | signoff mutants, tile-11 |
| scan shift through every chain | all chains | tile: 8 chains, 4,722 flops; engine: 17 chains, 44,880 flops; both on the routed netlists | `make check-scan` |
| routing, DRC, LVS | clean | tile: 0 router violations, DRC 0, LVS pass; top: 0 router violations, DRC 0 (174 of 870 windows), LVS pass | tile-10, top-13 |

`LANES` is 5. Synthesis gives 31,078 cells a tile at five lanes and about
27,500 at four (one lane costs about 3,560 cells, tile-05). Four lanes would
come nearer the 26,000-cell estimate, but a block then takes about 139.5 core
cycles per position, over the 138 that 7.68 Msps allows
(doc/specification.rst, budgets), so five lanes is the smallest size that
keeps up.

### RTL freeze

The RTL is frozen as of commit b08b5f6. Its last change shortened the
top's sample-ready path, which missed by 118 ps after the top's clock tree
(run top-09), without changing its function. Later RTL changes need a reason
from a report, the review or a failing test.

### Open items

Each is also in `signoff/pending` with its figure where sign-off judges it.

* Top hold: -2.4 ps at FF on three paths (a scan input in the history
  unit, an SRAM address pin, a candidate FIFO word). The routed top's
  extraction took hold from +3.7 ps at global routing to -2.4 ps. The ECO
  stage (`make top-eco`) repaired it with 64 hold buffers, but its route
  stopped on DRT-1231 and, routing every net again, left 61 violations
  (top-13), so the final database comes from the route.
* Top clocks: port skew 69.5 ps at SS against 47.2 ps (8 of 16 port
  registers), and 180 ps clock slew at TT on 36 pins that the tree builder
  hung on a long branch net (clknet_1_0_0_core_clk_regs) instead of a leaf.
* Top comparison with the RTL: `rtl` finds 2,713 of 6,984 registers'
  next states different, with 147 RTL and 176 layout registers without a
  partner (registers named after module outputs, and pointer bits that
  synthesis re-encodes); `equiv` finds the layout equal to the
  synthesized netlist except for the tiles' scan_in pins, and the
  gate-level bench passes. Keeping the flops' names through synthesis is
  the next step.
* Tile mutants: 25 of 30 caught against 26. The five survivors leave the
  ports' traces unchanged in simulation (tile-11).
* The top has twice its planned cells (the candidate buffers and the
  refiner are the bulk), and its clock tree adds about 150 delay buffers
  to meet the tiles' 356 ps insertion delay.
* The tile needed 2,080 hold buffers, mostly on scan inputs, to keep a 6 ps
  hold margin for flat timing (tile-08). Flat timing found no tile path
  worse than alone.
* The top's rail stacks beside six scan-enable wires were removed to clear
  the router's last violations (top-13); the rails keep the stacks 5.4 um
  away.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/`, `top/`, and `common/` wrappers (SRAMs, clock gate, synchronizers) and packages |
| `model/` | the integer, bit-exact reference model, the PSS generator, the case generator and the table generator |
| `tests/` | model tests, the generated test cases (`tests/cases/`, written by `model/gen_cases.py`) and the bad inputs of the own checks (`tests/cases/checks/`) |
| `tb/` | the self-checking top-level testbench, the four-state reset run (`tb/reset_x`) and simulation models of the kit cells that the RTL instantiates |
| `constraints/` | SDC of each level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and our own Tcl stages: floorplan, power grid, scan, placement, clock tree, routing, final database, views |
| `checks/` | the own checks: scan shift, clock-gating share, SLVT share, broadcast latency, flat timing, power ratios |
| `signoff/`, `designs/` | sign-off configurations and design descriptions of both levels |
| `doc/` | specification, interface, design review |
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
make signoff          # every level to GDS, the whole sign-off of each level and the own checks
make tile-gds         # the tile from synthesis to GDS (build/tile/)
make tile-abstract    # LEF and Liberty views of the tile, one corner a session
make top-gds          # the top from synthesis to GDS, with the tile (build/top/)
make top-eco          # timing ECO on the routed top (not in the chain to GDS)
make checks           # scan shift, gating and SLVT shares, broadcast latency, flat timing
make check-power      # idle, partial and full-load power (POWER_STAGE=routed for sign-off's files)
make cases            # regenerate the test cases from the model
```

`build/` holds every result and is never committed.
