mutants-15: the tile's own testbench, and the mutants at both levels
====================================================================

Until this run the tile was signed off inside the whole engine: its
``bench`` entry ran the top's testbench with ``"instance": "dut.u_tile0"``,
which compares only the result and AFC words. A mutant inside a tile had to
move a reported bin or an AFC word to be caught, and the tile stayed at 25 of
30 against a bar of 26 (tile-11). A first try added a compare of each tile's
``cand_`` stream and clock-gate probes to the top's bench with ``bind``
statements, and sign-off refused it: the bench reached inside ``dut``, the
gate-level runs saw beats that the probes did not expect, and the mutant runs
found no probe on the RTL as Yosys reads it.

The tile now has a testbench of its own, ``tb/cse_tile_tb.sv``. It drives
only the tile's ports as the top does (fields, passes, ``cfg_`` writes,
credits on ``cand_ready``, the reset) and compares every ``cand_`` beat, bit
for bit, with the beats that ``model/gen_cases.py`` writes from the model
into ``tests/cases/tile/``. Its ten runs cover full load, a flood of
candidates with a full FIFO, thresholds at and around an energy, every root
mask, ``cfg_`` writes by tile and time, resets in every part of a block with
all eight ``tile_id`` straps, minimum-length resets from a random start,
idle stretches and back-pressure. Every lane and root sends a candidate in
nine of the ten runs. ``designs/cse_tile.json`` names it, without an
instance, and ``signoff/cse_tile.toml`` no longer lists the SRAM models.
The top's bench is back to its committed state, with two relabelled cases
(below). The clock-gate check moved out of the sign-off benches into its own
run, ``make gating-sim``.

Runs
----

================================================================  =======  ========
command                                                           folder   time
================================================================  =======  ========
``signoff run signoff/cse_tile.toml --only design,bench,``        tile     254 s
``coverage,mutants,gatesim -j 4 --out build/verif15/tile``
``signoff run signoff/cse_top.toml --only design,bench,``         top      719 s
``coverage,mutants -j 4 --out build/verif15/top``
================================================================  =======  ========

The tile's runs take 0.89 s of simulation together (``rtl_simulation_s``),
and the tile bench builds in about 8 s. Gate-level simulation passes all ten
runs on the synthesized and the final netlist, from three random starts and
from all ones (20 of 20). Coverage from the tile bench alone is 100% of lines
(305 of 305) and 99.2% of branches (118 of 119). The branch left is the E32
saturation, which no energy reaches, since E is at most 2^39.

Mutants
-------

=====================  ===============  ===============  ===============  ===============
level                  all, before      all, after       control, before  control, after
=====================  ===============  ===============  ===============  ===============
``cse_tile`` (bar 26)  25 of 30         25 of 30         17 of 20         18 of 20
``cse_top`` (bar 26)   25 of 30         27 of 30         17 of 20         17 of 20
=====================  ===============  ===============  ===============  ===============

The "before" figures of the tile are those of tile-10. Those of the top are
from the CI run on commit 85e8ed0, one fewer than the 26 of top-13, because
the draw now takes a lockup latch. The same command on the committed top
bench, before the two relabelled runs below, gave 25 of 30 and 17 of 20
(823 s). The control bar is 14 of 20 at both levels.

The tile draws the same 30 mutants as before, since the draw follows each
expression's text, and the same five survive. None of them changes what the
tile's ports show for any input that the interface allows:

=====  ======================  ==========================================================
no.    place                   why the ports never show it
=====  ======================  ==========================================================
0      cse_rotator.sv:147      the radix-4 ``two`` bit is also set for the tap bits 110,
                               where ``one`` is set, and the multiplier reads ``one``
                               first
7      cse_lane.sv:52          the half registers lose their clock in reset, but they have
                               no reset and pass 0 rewrites them at tap 127 before any
                               walk reads them
9      cse_tile_cfg.sv:53      the entry gate stays open while the tile is idle. The
                               extra edges load the T1 registers and the rotator with
                               idle lines, which the next block's field lead rewrites.
                               The gating run catches it (see below).
18     cse_rotator.sv:70       the start-phase counter steps 8, 3, 6, 1, 4, 7, 2, 5, 0,
                               which is still eight steps
22     cse_energy.sv:285       E32 saturates only near 2^40 and E is at most 2^39
=====  ======================  ==========================================================

Control survivors of the tile are 102 (the reset term of FIFO entry 7's gate,
whose entry has no reset and is written before it is read) and 110 (the
write stage loads every cycle, but the FIFO takes it only with
``write_valid``). The new bench catches control mutant 96, which tile-10 left.

At the top the bench is the committed one but for two runs whose cases are
relabelled, which moves only the labels of the results. ``config +seed=2``
now moves every tile by 6, so the cell of the config case sits in tile 3,
and the AFC words carry the phase increment written to it. ``reset_core``
runs the defaults case with the roots moved by 2, so the cell at position 20
is found by tile 5 in lane 0 and root 0. These two catch the survivors 3
(``u_tile3.u_cfg.write_data[6]`` stuck at 0, by ``config +seed=2``) and 8
(the doubled tap term of tile 5, lane 0, root 0, by ``reset_core``). The top
then meets its bar at 27 of 30, and the row ``cse_top:mutants:all`` of
``signoff/pending`` has nothing left under it, so sign-off reports ``fail
pending/all`` until the row is removed. Survivors at the top:

=====  ======================  ==========================================================
no.    place                   note
=====  ======================  ==========================================================
9      cse_link_rx.sv:53       the fabric reset pin's own term in the receiver's clear,
                               not analysed in this run
21     cse_scan_lockup.sv:8    a lockup latch's clock, which only a scan shift shows
26     cse_refiner.sv:762      one bit of the refiner's issue counter at the pair's
                               end, not analysed in this run
=====  ======================  ==========================================================

The control survivors at the top are 90 (a root gate of tile 0 held open,
which the gating run catches at the tile), 98 (the reset term of tile 2's
entry gate, also caught there) and 99 (the core clear term of the result FIFO
ready).

Own checks
----------

``make bench-faults`` (``tb/run_bench_faults.sh``) shows each check of the
tile bench failing on a bad input: a flipped expected beat, a threshold
doubled in a copy of the RTL, one beat more and one fewer than expected, a
FIFO that sends without a credit, ``cand_valid`` and ``bc_ready`` kept
through a reset, ``bc_ready`` high with a block in flight and low with the
tile idle, a FIFO that never sends (time-out), the watchdog and a missing
case. All 12 fail with their own message.

``make gating-sim`` (``tb/gating/run.sh``) builds the tile bench with
``tb/gating/cse_gating_monitor.sv`` bound into ``cse_tile`` and runs the
ten runs in 8.5 s, build included. The monitor follows the ports and counts
the edges of every gate: the entry gate must open in reset and for a write
to the tile and be shut while the tile is idle, each lane gate passes 512
edges a block,
a masked root's gate none and an enabled one's 514, each half gate 2, each
bank gate 1, the energy gate none before pass 1 has ended or once the tile
is idle, and the FIFO entry gates one edge for each beat written, in turn.
``make gating-faults`` shows it failing on seven changed copies of the RTL,
each with its own message: entry gate held open, entry gate without the
reset term, entry gate without the write term, root gates without the root
mask, lane gates one beat longer, energy gate held open, and every FIFO
entry written each time (64 s).

What was not checked
--------------------

* The tile misses its mutant bar at 25 of 30. The five survivors above need
  an input outside the interface or a change of the design.
* The tile's recorded figures move: the power window is now 1,954 to
  44,961 ns of the tile's own workload run (was 3,008 to 46,387 ns of the
  top's), and ``bench_position_cycles`` is 116 from 31 back-to-back blocks
  at the tile. ``record`` and ``power`` were not run.
* The interface gives no minimum reset length at the tile's pin and does not
  say when the tile's reset ends against its pin. The bench takes 8 cycles
  and a first write one cycle after the pin rises.
* The specification opens the entry gate while the tile's mask bit and the
  search enable are set. The RTL opens it from field 0 of each block, so the
  gate is shut between blocks of a running search. The gating run holds the
  RTL to the narrower rule, which is the one the power figures rest on.
* Verilator has no X or Z, so the bench has no check for unknown outputs.
  The four-state reset run covers that.
* Not seen failing on a fault of their own: the half and bank gate counts
  and the energy gate's idle branch of the gating run (no fault was tried,
  since a change of these gates also changes the beats and the bench would
  stop first), and the bench's checks of a malformed program (unknown
  operation, a block without five fields).
* The tile's pending row still cites tile-11 and the top's bench. Its
  figures stand (25 of 30, control now 18 of 20).
