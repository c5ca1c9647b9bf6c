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
`make`.

* `cse_tile`: SIGNOFF OPEN (tile-10). Every check passes except the mutant
  bar (25 of 30 caught against 26).
* `cse_top`: run top-14 (tree of commit ce6c8d0) routed with 0 router
  violations and no stack removed, and its whole `signoff run` on the
  workspace gave SIGNOFF FAIL. Passed there: setup +6.9 ps, hold +2.0 ps,
  port skew, equivalence with synthesis, the comparison with the RTL
  (`rtl`), crossings, DRC, IR drop, routing. Failed: LVS wells (the
  placement blockages under the rail stacks leave unfilled sites that cut
  the wells), clock slew at 41 pins (158.6 ps against 60), 3 data pins at
  322.9 ps against 320 ps, `levels` (tile OPEN), and the record figures.
  The bench, gate simulation and mutants failed there on testbench changes
  that are not in this commit; the committed bench passed them at top-13.
  Own checks on top-14: flat timing PASS; scan shift FAIL on the 16 core
  chains (the new chain end registers, whose expected length and inversion
  the check does not yet know).

Figures of run top-13 below stand where top-14 has not replaced them.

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
make top-eco          # timing ECO on the routed top (in the chain to GDS)
make checks           # scan shift, gating and SLVT shares, broadcast latency, flat timing
make check-power      # idle, partial and full-load power (POWER_STAGE=routed for sign-off's files)
make cases            # regenerate the test cases from the model
```

`build/` holds every result and is never committed.
