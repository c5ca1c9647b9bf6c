Cell-search engine specification
================================

The engine finds 5G NR cells during initial cell search. It takes a
two-antenna sample stream at 7.68 Msps, correlates it against the three
primary synchronization signals (PSS roots) under eight carrier-frequency
hypotheses at once, accumulates the candidate energies over 20 ms periods and
reports the strongest cell. It then refines that cell's frequency offset and
sends the estimate to the AFC loop. All arithmetic is integer and bit-exact
against the reference model in ``model/cse_model.py``.

The design has two levels. ``cse_tile`` is a hardened correlator tile that
owns one frequency hypothesis, and it is placed eight times. ``cse_top`` holds
the eight tiles, five SRAMs and the logic that feeds the tiles and combines
their results. The datapath runs on ``core_clk`` at 1.06 GHz and the three
external links on ``fab_clk`` at 500 MHz, on ASAP7.

What is visible at the ports, including packets, registers and the outcome
when requests meet, is given in ``doc/interface.rst``. This document explains
how the engine works and why its sizes are what they are. ``LANES`` is the
number of lanes per tile, 5 in this design. Six lanes also keep up with the
sample rate, and four fall short (see *Throughput*).

=====================================  ====================================
item                                   value
=====================================  ====================================
sample rate                            7.68 Msps, 138.02 core cycles a sample
hypotheses                             8 tiles, -35 to +35 kHz in 10 kHz steps
roots                                  3, 256 taps of 4-bit I/Q each
lanes per tile                         5 timing positions a block
cells (synthesis)                      31,078 per tile, 32,661 in the top
SRAMs                                  three 256x32, two 256x64
=====================================  ====================================

Data flow and blocks
--------------------

Samples and configuration arrive as packets on the 32-bit ``smp_`` link.
``cse_link_rx`` moves each word from ``fab_clk`` to ``core_clk`` through a
link FIFO, and ``cse_parser`` decodes the packets. Sample words go to the
history, replica words to the replica SRAM, and configuration words to
registers or to the configuration queue (see *Configuration tagging and
restart*). Phase increments reach the tiles over the ``cfg_`` bus.

The history holds the last 512 samples in two 256x32 SRAMs, even samples in
``u_hist0`` and odd samples in ``u_hist1``. The tiles work in blocks. A block
covers ``LANES`` consecutive timing positions p0 to p0+``LANES``-1 and has two
passes, one for each antenna. Each pass streams samples p0 to
p0+255+``LANES``-1 and replica taps 0 to 255, one of each per cycle, so a pass
takes 256+``LANES``-1 cycles and a block 2(256+``LANES``-1) cycles, 520 at
five lanes. For example, at five lanes block 7 covers positions 35 to 39 and
each of its passes streams samples 35 to 294.

The broadcast reads alternate between the two banks, so each bank is free
every other cycle for a sample write. A write therefore waits at most one
cycle. A block needs 260 of the 512 samples, so the writer can run up to 252
samples ahead of the block being broadcast. While the search is on, the
writer never overwrites a sample from the p0 of the running block onwards (or
of the next block when none runs), and it stalls the link instead. With the
search off the writer overwrites freely and no block starts. A restart can set
the next p0 one sample past the writer, which then still holds the last parsed
sample. That sample lies before p0, so the writer counts the gap as room.

``cse_history`` starts a block when all of the following hold:

* the block's last sample is in the history,
* the combiner is not sweeping, and a block after a period's last block waits
  until that period's sweep, report and refiner update are complete,
* every tile in the block's tile mask reports ``bc_ready``.

The broadcast takes exactly seven cycles from the history read to the lane
input registers, in every tile.

=====  =========================================  ==========================================
stage  place                                      contents
=====  =========================================  ==========================================
S1     top, centre column beside the history      bank and antenna select, 16-bit sample,
                                                  24-bit replica word
S2     top, one copy for each half of the spine   fan-out toward four tiles
S3     top, one copy at each tile's pin group     registered output, gated by the tile mask
T1     tile, at its pins                          registered input
T2     tile rotator                               four 8 by 10 products
T3     tile rotator                               rounding and saturation to 8-bit I/Q
T4     tile, one register in each lane            lane input
=====  =========================================  ==========================================

The replica word takes the same stages, with plain delay registers in place
of the rotator. The block fields (p0, pp0, the period number, the tile and
root masks and the last-block flag) travel on the replica lines at least
eight cycles ahead of the first sample, while no tap is being sent, so that
each tile can form its start phase over several cycles. The threshold T
follows in pass 1 beats 256 and 257, where the replica lines are idle again.
The exact sequence is in the interface under *Broadcast sequence*.

In the tile, the rotator turns each sample by the tile's hypothesis, the lanes
correlate it against the three roots, and the energy unit compares each
position's energy with the threshold. Candidates go back to the top on the
64-bit ``cand_`` link. ``cse_cand_arb`` merges the eight links by whole
packets, ``cse_combiner`` bins the candidates and reports the best bin once a
period on the ``res_`` link, and ``cse_refiner`` turns the followed cell into
an AFC word on the ``afc_`` link.

Configuration tagging and restart
---------------------------------

A block's results must not depend on when it happens to start, which varies
with the front end's bursts and the clock phases. So every write of a
*tagged* register (search enable, masks, threshold factor, phase increments)
carries the count of sample words parsed before it, and it applies from the
first block whose last sample came after that count. The parser keeps these
writes in the configuration queue in tag order, and the scheduler applies them
just before it sends the fields of that block. A phase increment reaches its
tile over ``cfg_`` before the block's field 0. In the same way a block's
power estimate is the one taken when its last sample is written.

Tags count samples from the core reset, while block positions count from the
last restart. A block's last sample L is therefore compared with a tag as a
stream count, that is its sample index plus the number of samples parsed
before the restart point. Stream counts are 24 bits wide and wrap, which is
safe because a write waits in the queue for at most the samples that the
history holds. Whether an enable was written before the last fabric reset is
told by its place in the queue, never by its tag.

*Static* registers (period, bin shift, interval, its reciprocal and phase,
window) are staged and take effect at the first restart whose enable comes
after them in the stream. The parser holds a static write on the link while a
search enable waits in the queue. A restart happens when
a search enable applies while the search is off, and after a fabric reset
alone while the search is on. It clears the sample index, the power estimate,
both combiner tables, the period count and the refiner. The period position
pp0 and the period number are counters of their own that restart with it, so
the 24-bit sample index only drives the phase and its wrap after 2^24 samples
(2.18 s) moves no bin.

Replica writes are refused while the search is on, and held while blocks
started before a disable finish their broadcast. The exact rules, with the
register map, are in the interface under *Tagging*, *Restart* and *Replica
writes*.

Clocks, resets and modes
------------------------

==============  ========  ============================  ==============================================
clock           period    uncertainty (setup, hold)     clocks
==============  ========  ============================  ==============================================
``core_clk``    0.943 ns  28 ps, 10 ps                  tiles, SRAMs, the top's datapath, core side of
                                                        the link FIFOs
``fab_clk``     2.000 ns  60 ps, 10 ps                  the link side of the three link FIFOs
==============  ========  ============================  ==============================================

The two clocks are asynchronous. The only crossings are the three link FIFOs,
whose Gray-coded pointers pass through ``cse_sync``, and the reset
synchronizers ``cse_reset_sync``. Each reset pin is synchronized in its own
domain and then used as a synchronous reset everywhere. The core reset
reaches each tile through a two-stage register pipeline in the top. A link
FIFO is cleared when either of its domains is in reset, so each reset also
reaches the other side of every FIFO through a synchronizer of that side.
Every clock-gate enable includes its domain's reset, so every flop sees the
reset. The link FIFOs' word storage is the exception. The other domain may
still read an entry while the reset reaches its side, so the entries have no
reset and the pointers alone say which entries hold words.

===========  ==================  ==================  ======================================
mode         ``core_clk``        ``fab_clk``         scan pins
===========  ==================  ==================  ======================================
func         0.943 ns            2.0 ns              ``scan_en`` = 0, ``scan_mode`` = 0
shift        5.0 ns (200 MHz)    5.0 ns (200 MHz)    ``scan_en`` = 1, ``scan_mode`` = 1
===========  ==================  ==================  ======================================

Scan capture uses the functional clocks. ``scan_mode`` stays 1 through the
whole scan test, so the reset synchronizers pass the reset pins through.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - core alone
     - All search state, the configuration, the configuration queue, the
       history, both combiner tables and the refiner are cleared, and the
       three link FIFOs are emptied. The fabric side keeps running. A result
       packet that it was sending is closed with the abort word.
   * - fabric alone
     - The link FIFOs, the senders and the receiver are cleared. The
       configuration is kept, and the core restarts the search as at a search
       enable. Blocks in flight finish and their candidates are dropped.
   * - both
     - As a core reset. The two may be asserted in any order and overlap.

After either reset the parser discards every word up to and including the
next ``smp_last``, so a packet cut by a reset is never decoded from its
middle. The interface gives the details under *Clocks and resets*.

No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - port
     - while the logic behind it is in reset
   * - ``smp_ready``
     - low while either domain's reset is in effect at the fabric side
   * - ``res_valid``, ``afc_valid``
     - low while either domain's reset is in effect at the fabric side, except
       for the abort word, which the fabric side sends from its own state
   * - ``bc_ready`` (tile)
     - low, because its port registers reset to 0 on both sides, so the top
       starts no block
   * - ``cand_valid`` (tile)
     - low. The tile's credits reset to four and the top's buffers reset to
       empty.
   * - ``cfg_`` (tile)
     - The tile's reset ends two core cycles after the top's. The parser's
       first write needs a whole packet through the sample FIFO after the
       reset, which takes far longer, so no write reaches a tile in reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset pin must stay low until the reset has reached every flop that it must
clear, so that at one instant all of them are in reset and none leaves reset
before the last has entered it. Each stage below is a register, so the longest
chain from the pin to a cleared flop sets the length. A synchronizer samples
the pin and then passes it through two flops, which is 3 cycles of its clock.
A clock gate needs 2 cycles to open (its registered enable, then the gate's
latch), and the cleared flop needs one more edge.

=======================================================  ===================  =========
chain                                                    cycles               ns
=======================================================  ===================  =========
core pin to a gated tile flop: synchronizer 3, reset     8 core               7.5
pipeline 2, gate 2, clearing edge 1
core pin to the fabric side of a link FIFO: core         3 core + 6 fabric    14.8
synchronizer 3, fabric synchronizer 3, gate 2, edge 1
fabric pin to a gated fabric flop                        6 fabric             12.0
fabric pin to the core side of a link FIFO: fabric       6 fabric + 3 core    11.7
synchronizer 3, core synchronizer 3, gate 2, edge 1      (rounded)
=======================================================  ===================  =========

The longest chain is 14.8 ns. We set the minimum length of both reset pins to
**20 ns**, which leaves more than two fabric cycles for the unknown phase
between the clocks and for the pin's own edges. The testbench applies resets
of exactly 20 ns.

A tile's ``core_rst_n`` pin is synchronous to ``core_clk``. The tile
registers it once on the ungated clock, and the enable of every clock gate in
the tile, the entry gate and each gate below it, includes that registered
reset. A pin that is low at one rising edge of ``core_clk`` therefore opens
every gate for the next edge, and that edge clears every flop with a reset, so
one core cycle is enough. The interface gives the tile's reset cycle by cycle
under *Tile reset*. In the engine the pin comes from the second register of
the top's reset pipeline, so a tile's reset lasts as long as the top's
synchronized core reset, about 21 core cycles for a 20 ns reset at the top's
pin.

Tile
----

A tile owns one frequency hypothesis, -35 + 10 ``tile_id`` kHz after reset,
which a ``PHASE_INC`` write can change. Its units are listed below. The tile
holds no memory macro.

=================  ==============================================================
unit               job
=================  ==============================================================
``cse_tile``       ports, entry clock gate, the T1 registers
``cse_tile_cfg``   the ``cfg_`` port registers and the phase increment
``cse_rotator``    start phase, phase accumulator, quarter-wave table, T2 and T3
``cse_lane_seq``   block, pass and tap counters, lane and root gate enables,
                   half strobes
``cse_lane``       one lane, with its T4 register and one ``cse_mac`` per root
``cse_mac``        complex multiplier, sum stage, 21-bit I and Q accumulators,
                   half registers
``cse_energy``     hand-off walk, energy, threshold compare, candidate beats
``cse_cand_fifo``  the candidate FIFO and the credit counter
=================  ==============================================================

Rotator
~~~~~~~

The phase is tied to the absolute sample index, phi(n) = n ``PHASE_INC`` mod
2^24, so one phase LSB is fs/2^24 = 0.458 Hz. During the field lead the
rotator forms the start phase p0 ``PHASE_INC`` mod 2^24 with a multiplier
spread over several cycles, and each pass restarts from it. The phase runs one
cycle ahead of the sample, so the sine and cosine from the quarter-wave table
are registered beside T1, T2 holds only the four 8 by 10 products, and T3
rounds and saturates to 8-bit I/Q. The table and the quadrant rules are in
*Processing*.

Lanes
~~~~~

Lane l correlates position p0+l against all three roots. The sample goes to
every lane at once, and the replica word steps through the lanes one register
per lane, so lane l starts l cycles after lane 0. For each root a lane has one
complex multiplier (8-bit sample by 4-bit conjugate tap), a 13-bit sum stage
and 21-bit I and Q accumulators that close in one cycle. At tap 127 the
accumulators are copied into half registers, so each pass yields both replica
halves. At the end of a pass the halves move to the hand-off bank, which
frees the accumulators for the next pass. Each root has its own clock gate and
operand isolation, so a masked root does not toggle.

Energy and candidates
~~~~~~~~~~~~~~~~~~~~~

The energy unit starts its walk when lane 0 has finished pass 1 and takes the
lanes in order, two cycles for each lane and root. It reads antenna 0 from the
hand-off bank and antenna 1 straight from the accumulators. The lanes finish
one cycle apart, so the walk never waits for one. For each lane and root it
forms E, the exact energy over both antennas, and compares it with the block's
threshold T. Each position above the threshold becomes a candidate of five
64-bit beats, and the block ends with one end-of-block beat that carries the
block's tile mask. Formats and order are in the interface under *Candidate
link*. Beats wait in an eight-beat FIFO. When it is full the walk waits,
``bc_ready`` stays low and the top starts no block, so a flood of candidates
slows the search, and finally the sample link, instead of overwriting results.
``bc_ready`` means that no block is in flight and the hand-off bank is empty.

Candidate link
~~~~~~~~~~~~~~

The ``cand_`` link is registered on both sides, so a ready signal would act
two cycles late and beats would be lost. It uses credits instead. The top
holds a four-beat buffer for each tile and pulses ``cand_ready`` once for each
beat that it frees. The tile starts with four credits, spends one for each
beat it sends and never sends without one.

Clock gating
~~~~~~~~~~~~

Each tile has one clock gate at its clock entry and, below it, gates for each
lane and root, the hand-off bank, the energy unit and the FIFO. The entry
gate's enable is formed in ``cse_tile_cfg`` on the ungated clock, and the gate
passes the next clock edge while any of these holds:

* the tile's registered reset is asserted,
* the registered ``cfg_`` write of this cycle addresses the tile
  (``cfg_tile`` equal to ``tile_id``),
* field 0 of a block is in the T1 registers,
* a block is in flight, from field 0 until the last lane has finished
  pass 1,
* the energy walk is running or is writing a beat into the FIFO,
* the FIFO holds a beat or a credit has not yet come back.

The tile does not read the tile mask or the search enable for its gate. The
top sends the block fields only to the tiles in the block's tile mask (the S3
gates), so field 0 is what opens a tile for a block. Between blocks of a
running search, once the walk has ended, the FIFO is empty and all four
credits are back, the entry gate is shut until the next block's field 0
arrives. For example, with the search on and every tile enabled, the entry
gate closes once the last beat of a block's walk has been sent and its credit
has come back, and opens again at the next field 0, which arrives at least
eight cycles ahead of that block's first sample.

The ``cfg_`` port registers, ``cse_tile_cfg``, the reset register and the T1
registers of the field and replica lines are on the ungated clock, so a
write, a reset or a new block always reaches the tile. A masked tile thus
finishes its last block, sends its end-of-block beat and gets all its credits
back before its clock stops. ``cse_lane_seq`` computes each lower gate enable
one cycle ahead and registers it beside its gate, so the enable path is
short. Every gate enable in the tile also includes the tile's reset. Every
gate is a ``cse_clock_gate`` with its test enable on ``scan_en``.

Top units
---------

=================  ==========================================================================
unit               job
=================  ==========================================================================
``cse_link_rx``    fabric-side receiver and the sample link FIFO
``cse_parser``     packet decode, registers, configuration queue, replica writes, ``cfg_`` bus
``cse_history``    sample writes, block scheduling, bank-interleaved reads, power estimate
``cse_bcast``      stages S1 to S3 and the S3 clock gates
``cse_cand_arb``   one four-beat buffer and credit return for each tile, round-robin merge
                   of whole packets
``cse_combiner``   period bins, current and running tables, the period report
``cse_refiner``    capture window, half and interval phase estimates, CORDIC, the AFC word
``cse_link_tx``    result and AFC link FIFOs and the fabric-side senders
=================  ==========================================================================

The top also holds the two reset synchronizers and the reset pipeline to the
tiles. The combiner bins each candidate by its position within the period,
keeps the strongest candidate of each bin for the current period, and at the
period's end sweeps all 256 bins into the running table and reports the bin
with the largest running sum. The period ends for the combiner when every
tile in each committed block's own mask has sent that block's end-of-block
beat, which covers a tile that was masked in the last block but still holds
candidates of earlier ones. The refiner follows the reported cell into the
next period, captures the strongest candidate of that tile and root within
a window of W positions and its partner D samples later, and forms the offset
from the phase between the two halves and between the two sync blocks. NR
restarts the carrier phase at every symbol (TS 38.211, section 5.4), so two
sync blocks D samples apart differ by a fixed phase that depends on the
carrier, which software writes as ``INTERVAL_PHASE`` and the refiner
subtracts. One time-shared multiplier serves the refiner. The arithmetic of
both units is in *Processing*.

Memories
--------

==============================  ===================  ============  =============================================
instance                        macro                size (um)     contents
==============================  ===================  ============  =============================================
``u_hist0``, ``u_hist1``        ``fakeram7_256x32``  8.36 x 42.0   even and odd samples
``u_replica``                   ``fakeram7_256x32``  8.36 x 42.0   word k holds tap k of roots 0, 1 and 2
                                                                   (24 bits used)
``u_comb_cur``                  ``fakeram_256x64``   16.72 x 42.0  current-period bin table
``u_comb_sum``                  ``fakeram_256x64``   16.72 x 42.0  running-sum bin table
==============================  ===================  ============  =============================================

Every SRAM sits behind ``cse_sram_256x32`` or ``cse_sram_256x64``. Their pins
are on the left edge on M4, read data is valid about 220 ps after the clock,
and their Liberty is a single typical view, so timing carries a 10% derate on
them and every figure that rests on them is an estimate. A current-table word
holds E32, hypothesis, root, position and a valid bit (56 bits). A
running-table word holds the 40-bit sum with the same fields and fills all 64
bits.

Number formats
--------------

We set the widths by quantization-noise analysis, in the manner of
*Contribution à la conception de systèmes en virgule fixe* (Ménard, 2011).
Each rounding or truncation is a noise source whose mean and variance follow
from the number of bits it drops, and its power reaches the correlation
output through the gain of the system behind it (section 3.2.2.1). The
threshold compare is a decision, where a small noise can flip the outcome,
so it is treated as a conditional structure and evaluated by its decision
error probability (sections 3.2.2.2 and 3.3). Every width below that is not a
noise source is exact, and the model and the RTL compute the same integers,
so they agree on every decision.

The reference level for the analysis is an input of 32 LSB rms per component,
12 dB under full scale, where the 8-bit input has a signal-to-quantization
ratio of 40.9 dB. The figures were computed with the model's tables and
replicas over random phases and Gaussian inputs.

============================  ========  =========================================================
quantity                      bits      reason
============================  ========  =========================================================
input I/Q                     8         given. Noise 1/12 LSB² per component, 0.167 complex.
replica taps                  4         given. Correlation loss 0.04 dB.
phase                         24        given. 0.458 Hz steps, exact modulo 2^24.
sine and cosine               10        given. Amplitude noise 9 dB under the input's.
table address                 10        smallest width whose phase noise stays under the
                                        input's noise at full scale
rotator output                8         rounding adds the input's own noise, saturation only
                                        beyond the input's magnitude
product sum                   13        exact
accumulators, halves          21        exact, at most 2^19
energy E                      41        exact, at most 2^39, as wide as T for the compare
E32                           32        round_8(E) is at most 2^31, so the saturation is a
                                        guard that no input reaches
power estimate P              25        at most 2^24 + 255
P_est                         17        at most 2^16
threshold T                   41        the 33-bit product P_est f shifted by 8, below 2^40
                                        because P_est is at most 2^16
position within the period    18        a period of at most 262,144 samples (34 ms)
running sum                   40        511 full-scale periods, fills the 64-bit word
CORDIC inputs                 22        normalized, 22 steps, error at most 8.2 angle LSB
============================  ========  =========================================================

Replica
~~~~~~~

The replicas are the PSS of TS 38.211 (section 7.4.2.2) on 127 subcarriers,
turned into 256 samples at 7.68 Msps and scaled so that the largest component
is 7. The tap rms is then about 3.1 LSB per component and the tap energy
``sum |c|^2`` is 4,811 to 5,183 for the three roots. The tap error acts as a fixed
mismatch in the matched filter, so its cost is a loss of correlation gain,
``10 log10(1 + (2/12) / (sum |c|^2 / 256))`` = 0.037 dB by the linear model
and 0.036 to 0.038 dB measured.

Phase, sine and table address
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An increment of ±35 kHz is ±76,459 LSB, well inside the 24-bit range. The
increment's own rounding leaves at most 0.23 Hz, which turns the phase by
5e-5 rad over a 256-sample correlation. Because the phase is n ``PHASE_INC``
mod 2^24, the wrap of the 24-bit index adds no error.

The table address keeps b bits of the phase. The table entry sits at the
middle of its step, so the phase error is uniform and centred, with variance
``(2 pi / 2^b)^2 / 12``. It multiplies the sample, so the noise it adds is
``|x|^2`` times that variance. At full scale (``|x|^2`` = 32,768) the choices
compare as follows with the input's 0.167 LSB².

====  ===============  ===============  ==================
b     phase variance   noise (LSB²)     against the input
====  ===============  ===============  ==================
8     5.0e-5 rad²      1.65             +9.9 dB
9     1.3e-5 rad²      0.41             +3.9 dB
10    3.1e-6 rad²      0.10             -2.1 dB
11    7.8e-7 rad²      0.026            -8.1 dB
====  ===============  ===============  ==================

Ten bits is the smallest width that stays under the input's noise at full
scale. At the reference level it adds 0.006 LSB², 14 dB under the input's
noise. The quarter-wave table therefore has 256 entries and the quadrant takes
the two top bits. The 10-bit amplitude adds ``|x|^2 (2/12) / 511^2``, which is
0.021 LSB² at full scale, 9 dB under the input's noise.

Rotator output
~~~~~~~~~~~~~~

T3 drops 9 bits with round_9, which adds a noise of 1/12 LSB² per component,
the same as the input's own. Measured over random phases, the rotator adds
0.167 LSB² at 16 LSB rms and 0.185 LSB² at 32 LSB rms, so the total
quantization noise at the lane input is about twice the input's, 37.7 dB under
the signal at the reference level. Saturation acts only when ``|x|`` exceeds
127.5, that is when the input itself is near full scale. It hits 1.2e-4 of
the samples at 32 LSB rms, but at 45 LSB rms it adds 1.16 LSB² (8.4 dB over
the input's noise), so the front end should keep the level at or below 32 LSB
rms.

Lanes and energy
~~~~~~~~~~~~~~~~

A product of an 8-bit sample and a 4-bit tap is at most 1,024 in magnitude and
a sum of two at most 2,048, which needs 13 bits. Over 256 taps the accumulator
reaches at most 2^19, so 21 bits hold it exactly and a half register needs no
more. The lanes add no noise. Every noise source before them is white and
independent of the others, so each reaches the correlation output with the
same gain ``sum |c|^2``, and the ratio of signal to quantization noise at the
lane output equals the one at its input.

The energy is bounded by the magnitude of F rather than by its components. A
rotated sample has ``|y|`` at most 128 sqrt(2) and a tap ``|c|`` at most
8 sqrt(2), so each product y c* has a magnitude of at most 2^11. An antenna's
full correlation then has ``|F|`` at most 2^19, and FI^2 + FQ^2 is at most
2^38. E sums the two antennas, so it is at most 2^39. The tile forms each
antenna's energy in 40 bits and E in 41, the width of T, and both are exact.
For example, the tile bench's threshold case sends samples of -128 and taps of
-8 at a phase increment of 0, where the rotator returns (-128, -127). Each
antenna's F is then 256 (2040 - 8j), and the model gives E32 = 0x7F01_0000,
just under 2^31.

E32 = usat_32(round_8(E)) is at most 2^31, so it never saturates. The
saturation stays in the RTL as a guard that no input reaches. The rounding
noise of E32 has a standard deviation of 74 LSB of E, more than 90 dB under
the spread of E for noise alone.

Power estimate and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

P follows P = P + s - (P >> 8) with s = I0^2 + Q0^2 + I1^2 + Q1^2, a
first-order average with a time constant of 256 samples (33 us, one symbol). s
is at most 65,536, so P stays under 2^24 + 256 and needs 25 bits. The
truncation in the update and the one in P_est = P >> 8 cancel on average, and
at the reference level P_est averages 4,091.9 against a mean s of 4,092.1. Its
relative spread is ``sqrt(Var(s) / mean(s)^2 / 511)``, 3.1% rms (0.14 dB) for
Gaussian noise.

For noise alone, each antenna's correlation has power ``sum |c|^2`` times that
antenna's mean ``|y|^2``, so E averages E_noise = ``sum |c|^2`` mean(s). The
threshold T = (P_est f) << 8 is therefore 256 f / ``sum |c|^2`` times E_noise.
The shift of 8 makes f = 256 sit near the noise at 65,536 / ``sum |c|^2``,
which is 13 times E_noise (11.2 dB) for our replicas. One step of f moves T by
0.05 E_noise, and the 16 bits of f reach 35 dB over the noise. P_est is at most
2^16 and f at most 2^16 - 1, so T is below 2^40 and fits the 41-bit field.
Because E is at most 2^39, a threshold of 2^39 or more passes no position.

E over two antennas of noise alone is a chi-square variable with four degrees
of freedom, so P(E > r E_noise) = e^(-2r) (1 + 2r). There are 24 compares per
sample (eight tiles, three roots).

=====  ====================  ================  ======================
f      T / E_noise           P(E > T)          noise candidates
=====  ====================  ================  ======================
128    6.5 (8.2 dB)          2.9e-5            108 a period
192    9.8 (9.9 dB)          6.2e-8            0.23 a period
256    13.1 (11.2 dB)        1.2e-10           one every 46 s
=====  ====================  ================  ======================

For the decision we lump the quantization noise into one source at the
compare (section 3.3.1). The rotator's rounding gives E a spread of 0.25% of
T at 32 LSB rms and 0.50% at 16 LSB rms, that is 0.011 to 0.022 dB of
threshold. Of the noise candidates near the threshold, 5% to 10% are decided
differently than with an exact rotator, a spread far smaller than the power
estimate's own 0.14 dB. A cell peak lies well above T and is not affected.

Combiner sums
~~~~~~~~~~~~~

A running sum adds at most 2^31 a period, the largest E32, so 40 bits hold 511
full-scale periods (10.2 s at 20 ms) before saturating. A strong cell at the
reference level gives E32 of about 2.0e7 and saturates only after about 54,000
periods (18 minutes). Forty bits also fill the 64-bit running-table word with
the hypothesis, root, position and valid bit. The position within the period
has 18 bits, which holds the 153,600 samples of a 20 ms period and any period
up to 262,144 samples.

CORDIC
~~~~~~

X1 and X2 are sums over two antennas of products of 21-bit values, up to 44
bits. The angle unit normalizes the larger component to 22 bits and runs 22
steps. The gain of 1.647 raises x to 2^23.2, so the datapath is 25 bits
signed. After step 21 the residual is at most atan(2^-21), 1.27 LSB of the
24-bit angle, and the rounded arctangent table and the shifts add to that. For
200,000 random vectors whose larger component had 21 to 45 bits, the error was
at most 8.2 LSB and 1.7 LSB rms. A vector under 2^21 is not scaled up and its
error grows as ``2^21 / |X|``, but at threshold with f = 256 and 16 LSB rms,
``|X1|`` is already about 2^23. The half estimate divides the angle by 128, so
8.2 LSB becomes 0.064 LSB of the 0.458 Hz output (0.03 Hz), and the interval
estimate divides it by D. Further steps would only shift past the 22-bit
datapath.

Processing
----------

Everything below is integer arithmetic. ``>>`` is an arithmetic shift right
(floor). Rounding is add-half-then-truncate: ``round_k(v) = (v + 2^(k-1)) >> k``.
``sat_n(v)`` clamps v to the n-bit signed range, ``usat_n(v)`` to [0, 2^n - 1].
``wrap24(v)`` is v mod 2^24 read as a signed 24-bit value.

Blocks
~~~~~~

After a restart, block b has p0 = b ``LANES`` (sample index), and its last
sample is L = p0 + 255 + ``LANES`` - 1. Its settings are those of every tagged
write with tag at most L (in stream sample count) and of no later one. The
position of p0 within the period is pp0 = p0 mod (``PERIOD_BLOCKS`` ``LANES``),
its period number is p0 div (``PERIOD_BLOCKS`` ``LANES``) mod 128, and the block
is the last of its period when pp0 + ``LANES`` equals the period length.

A block whose tile mask is 0 sends nothing to any tile, but still counts as a
block (its period end and sweep happen as usual).

Input power and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~

For each sample, in order from the restart, s = I0^2 + Q0^2 + I1^2 + Q1^2 and
P = P + s - (P >> 8), with P = 0 at the restart. P fits in 25 bits. A block's
estimate is P_est = P >> 8, taken after its sample L has been folded in, and
its threshold is T = (P_est * f) << 8, where f is the block's ``THRESHOLD``.

Rotator
~~~~~~~

The tile rotates sample n (sample index) of either antenna by its phase
phi(n) = (n * inc) mod 2^24, where inc is the block's ``PHASE_INC`` of the tile.
With k = phi >> 14, q = k >> 8 and i = k & 255, and the quarter-wave table
S[i] = round(511 sin(2 pi (i + 0.5) / 1024)) for i = 0 .. 255:

==  =============  =============
q   sin            cos
==  =============  =============
0   S[i]           S[255 - i]
1   S[255 - i]     -S[i]
2   -S[i]          -S[255 - i]
3   -S[255 - i]    S[i]
==  =============  =============

The rotated sample is

* yI = sat_8(round_9(xI cos + xQ sin))
* yQ = sat_8(round_9(xQ cos - xI sin))

The table is generated by ``model/gen_tables.py`` and is part of the model.

Lanes
~~~~~

For position p = p0 + l, root r with replica taps c(k) = cI + j cQ (4-bit
signed), and antenna a:

* accI = sum over k of (yI(p+k) cI(k) + yQ(p+k) cQ(k))
* accQ = sum over k of (yQ(p+k) cI(k) - yI(p+k) cQ(k))

The first half A sums k = 0 .. 127 and the second half B sums k = 128 .. 255.
Both fit in 21 bits. The full correlation is F = A + B.

Energy and candidates
~~~~~~~~~~~~~~~~~~~~~

E = sum over both antennas of (FI^2 + FQ^2), exact and at most 2^39. A lane
and root become a candidate when the tile and the root are enabled for the
block and E > T. Its header carries E32 = usat_32(round_8(E)). A tile sends
the candidates of a block in the order lane 0 root 0, lane 0 root 1, ... lane
``LANES``-1 root 2, then its end-of-block beat.

Combiner
~~~~~~~~

A candidate falls in bin = position >> ``BIN_SHIFT``. A candidate whose bin is
256 or more is not binned. The current table keeps, for each bin, the
candidate that is first in this order: larger E32, then smaller hypothesis,
then smaller root, then smaller position. Because it is a total order, the
result does not depend on the order in which candidates arrive.

At the end of each period the sweep takes bins 0 to 255 in turn. For a bin
whose current entry is valid, the running entry becomes: valid, sum =
usat_40(sum + E32), and the hypothesis, root and position of the current
entry. The current entry is then cleared. The report names the valid running
entry with the largest sum, and the lowest bin among equal sums.

Refiner
~~~~~~~

The refiner is idle or follows one cell (hypothesis h, root r, position p).
Positions are compared unwrapped, as (period number, position) pairs.

When a report with ``found`` arrives for period k while the refiner is idle,
it follows that report's cell. The cell's next occurrence is at (k + 1, p) when
p >= W, else at (k + 2, p). The capture window runs from W positions before
to W positions after that occurrence. A window edge that falls outside the
occurrence's period is carried into the neighbouring period. The refiner
finishes the cell at the report of the period that holds the window's last
position plus D. Reports that arrive in
between are otherwise ignored.

For each candidate of tile h and root r, in arrival order:

* Inside the window: it becomes capture C1 when there is none yet or its E32
  is larger than C1's. Capture C2 is then cleared, and the phase increment of
  the next end-of-block beat of tile h is kept with C1 as inc1.
* At exactly C1's position plus D: it becomes capture C2.

At the finishing report, if C1 exists, the refiner sends one AFC word:

* X1 = sum over antennas of conj(A) B of C1, that is
  X1r = sum (AI BI + AQ BQ) and X1i = sum (AI BQ - AQ BI).
* a1 = angle(X1).
* Without C2: the estimate is sat_24(inc1 + round_7(a1)), flagged half-only.
* With C2: F1 and F2 are the full correlations of C1 and C2,
  X2 = sum over antennas of conj(F1) F2, a2 = wrap24(angle(X2) - ``INTERVAL_PHASE``),
  pred = wrap24(round_7(a1 D)), e = wrap24(a2 - pred),
  r = (a1 * 2^25 + e * ``INTERVAL_RECIP`` + 2^31) >> 32, and the estimate is
  sat_24(inc1 + r).

Then the refiner follows the finishing report's cell if it has ``found``, and
is idle otherwise.

Angle
~~~~~

angle(X, Y) is a vectoring CORDIC in units of 2^-24 turn. If X = Y = 0 it is 0.
Otherwise, with m = ``max(|X|, |Y|)`` and s = max(0, bitlength(m) - 22), x =
round_s(X) and y = round_s(Y) when s > 0. If x < 0 then x, y = -x, -y and
z = 2^23, else z = 0. For i = 0 to 21: when y >= 0, (x, y, z) = (x + (y >> i),
y - (x >> i), z + ATAN[i]), else (x - (y >> i), y + (x >> i), z - ATAN[i]),
where ATAN[i] = round(atan(2^-i) 2^24 / (2 pi)). The angle is wrap24(z).

Floorplan and clocking
----------------------

Two rows of four tiles sit above and below a horizontal spine that runs the
full die width. The spine holds the SRAMs and all of the top's logic. The
north row holds tiles 0 to 3 from west to east, placed R0, and the south row
tiles 4 to 7, placed MX, so every tile's pins face the spine. Tiles are
separated by plain channels of 5 um with no cells, and the die edges run along
the tiles' outer edges.

Tile outline
~~~~~~~~~~~~

The outline is set from synthesis at 62% utilization, counted after the scan
swap, because SDFHx1 (0.3645 um²) is 25% larger than DFFHQNx1 (0.2916 um²).
Its height is a whole number of 0.54 um row pairs, so that the MX copy keeps
its rails, and its aspect stays that of the first plan, 65 by 105.8 um. The
plan's hand count gave the first outline, and the synthesized tile replaced
it (``build/tile/logs/2_floorplan.log`` of tile-10):

=============================  ===========================  ==================================
item                           plan (hand count)            built (tile-10)
=============================  ===========================  ==================================
flops after the scan swap      4,600, 1,680 um²             4,722, 1,721 um²
other cells                    21,400 at about 0.12 um²,    26,356 at about 0.11 um²,
                               2,570 um²                    2,899 um²
cell area                      4,250 um²                    4,620 um²
core at 62%                    6,850 um²                    7,454 um²
height                         196 row pairs, 105.84 um     204 row pairs, 110.16 um core,
                                                            110.70 um die
width                          65 um                        1,253 sites, 67.662 um
=============================  ===========================  ==================================

The die is four tiles and three channels wide, and two tiles and the spine
tall:

=============  ===================================  ==========================================
item           plan                                 built (top-13)
=============  ===================================  ==========================================
tile pitch     70 um                                72.672 um, channel 5.010 um
width          4 x 65 + 3 x 5 = 275 um              4 x 67.662 + 3 x 5.010 = 285.714 um
height         2 x 105.84 + 72 = 283.7 um           2 x 110.70 + 72.36 = 293.76 um
tile columns   x = 0, 70, 140, 210 um               x = 0, 72.672, 145.344, 218.016 um
south row      y = 0 to 105.84 um                   y = 0 to 110.70 um
spine          y = 105.84 to 177.84 um              y = 110.70 to 183.06 um
north row      y = 177.84 to 283.68 um              y = 183.06 to 293.76 um
=============  ===================================  ==========================================

The tile pitch is a whole number of M5 tracks, so that every tile's pins stay
on the top's tracks, and the channel takes up the rounding.

Spine
~~~~~

The spine is as tall as the SRAMs plus a 3 um halo and a 12 um routing
channel above and below them, 72 um, and the SRAMs sit at its middle height.
The SRAMs block M1 to M4, and M5 and M7 run vertically, so a spine no taller
than the SRAMs leaves M6 alone for every bus that crosses them. That spine
(48 um) overflowed global routing by about 16,000 gcell edges beside the
SRAMs, and the channels bring it down to about 2,000 before the router's own
iterations. An SRAM must stay clear of the strips where the S3 registers
meet the tiles' pin groups, which are 16 um wide and centred on each tile
column. From west to east:

==================  ===========================================================================
x (um)              contents
==================  ===========================================================================
0 to 24.5           external pins on the west edge, ``cse_link_rx``, ``cse_link_tx``,
                    ``cse_parser``, ``cse_refiner``
24.5 to 40.5        S3 and candidate buffers of tiles 0 and 4 along the spine's edges, the
                    rest of the west-end logic between them
43.5 to 51.9        ``u_replica``, R0, pins to the west toward the parser
54.9 to 71.6        ``u_comb_cur``, MY, pins to the east
74.6 to 91.3        ``u_comb_sum``, MY, pins to the east facing the combiner
94.5 to 117.5       S3 and candidate buffers of tiles 1 and 5, ``cse_combiner``, S2 of the
                    west half
117.5 to 125.9      ``u_hist0``, MY, pins to the east
125.9 to 149.1      centre column: S1, ``cse_history``, the arbiter's merge
149.1 to 157.5      ``u_hist1``, R0, pins to the west
164.5 to 180.5      S3 and candidate buffers of tiles 2 and 6
about 206           S2 of the east half
234.5 to 250.5      S3 and candidate buffers of tiles 3 and 7
==================  ===========================================================================

The two history SRAMs face a centre column of 23 um, and the centre group of
40 um keeps 7 um from the pin strips of the middle tiles. The replica SRAM and
the two combiner SRAMs fill the gap between the pin strips of tiles 0 and 1
with 3 um between macros. The replica read has several hundred picoseconds to
spare on its way to S1, so its distance from the centre costs nothing. The
combiner SRAMs occupy the middle of the west half, so S2 for that half stands
beside the pin strip of tiles 1 and 5. Its fan-out to the S3 copies is one
full cycle over at most 70 um, so the broadcast latency does not change. Each
tile's four-beat candidate buffer sits beside its S3, and only the merge is in
the centre column, which keeps that column narrow.

Pins and layers
~~~~~~~~~~~~~~~

==========  ==========================================================================
level       pins
==========  ==========================================================================
tile        165 signal pins on M5 on the tile's south edge, two tracks apart (0.096 um),
            a group of about 16 um at the middle of the edge. Supply pins are the M6
            straps.
top         144 pins on M4 on the west edge of the spine, four tracks apart (0.192 um),
            about 28 um. From north to south: ``smp_``, clocks and resets with
            ``core_clk`` at the spine's centre line, ``res_``, ``afc_``, scan.
==========  ==========================================================================

Signals route on M1 to M5 in the tiles and on M1 to M7 at the top. M8 and M9
carry power only.

Power grid
~~~~~~~~~~

==========  ==========  ===========================================================
level       layers      use
==========  ==========  ===========================================================
tile        M1, M2      standard-cell rails
tile        M5, M6      straps, the M6 straps are the tile's supply pins
top         M1, M2      standard-cell rails in the spine
top         M5          straps joining the SRAMs' M4 supply pins
top         M7          straps over the whole die, reaching the tiles' M6 pins
top         M8, M9      mesh, fed at M9 points on a 50 um pitch for each rail
==========  ==========  ===========================================================

The static IR limit is 2% per rail, 12.6 mV at 0.63 V. The drops of the two
levels add, so the limit is shared as 0.5% (3.15 mV) inside a tile, from its
M6 pins to its cells, and 1.5% (9.45 mV) at the top, from the M9 points to the
tiles' pins and the top's cells. For IR the SRAMs draw 1.2 mW (256x64) and
0.8 mW (256x32). With the power estimate under *Budgets*, a tile draws about
8 mA at full load and the engine about 75 mA, spread over about 30 supply
points for each rail (estimate).

Clock
~~~~~

``core_clk`` enters on the west edge at the spine's centre line and runs as a
trunk along that line on M6 to the eight tile clock pins and the top's
register tree, with branches on M5 and M7. Each S3 register is clocked to
match the tile's own insertion delay from its clock pin to T1, which the
tile's timing view gives, so the S3 to T1 hop sees no skew across the
boundary. The SRAM clock pins hang on the register tree. ``fab_clk`` clocks
only the west end.

Gating follows the data flow. In a tile the entry gate sits at the clock pin
with the lane, root, hand-off, energy and FIFO gates below it, about 25 gates
in all. At the top, the S3 gates follow the tile mask with the same delay as
the data, and the candidate buffers, the combiner, the refiner, the parser's
registers and the history each have their own gates. A gate's enable is
registered beside it, so the enable has a full cycle to reach the gate. At
least 90% of the flops must sit behind a gate. We expect about 100 ungated
flops in a tile (the ``cfg_`` registers, ``cse_tile_cfg``, the entry-gate
logic and the output port registers) and about 340 in the top, that is 97.8%
gated in a tile, 93.6% in the top and 97% in the engine (estimate, measured by
the gating count on the netlist).

Scan
----

The flow swaps in ASAP7's SDFH scan flops after synthesis. They have only a
QN output, so every chain inverts at each flop, and the scan shift simulation
accounts for that. Every reset is synchronous, so no flop needs an
asynchronous reset, and no chain mixes the two clock domains.

=========  ======  =======================================================  =========================
level      chains  contents                                                 length (estimate)
=========  ======  =======================================================  =========================
tile       8       tile flops, balanced                                     about 575
top core   16      chain c runs through tile chain c of the four tiles of   about 2,610
                   one row (0 to 7 north, 8 to 15 south), with the top's
                   core flops shared among the 16
top fab    1       the fabric flops                                         about 330
=========  ======  =======================================================  =========================

A lockup latch sits at every hand-off between tiles on a top chain. It is
transparent while the clock is low, so the next tile captures the previous
tile's last bit half a cycle late and the clock arrival difference between
the two tiles cannot cause a hold race. The scan ports are in the RTL of both
levels, and the flow stitches the chains to them. The tile ties ``scan_out``
low in its RTL. The top's ``scan_out`` pins are the chain outputs, and their
value in functional mode is free. At 200 MHz a load of the longest chain takes
about 13 us. The built chains hold 590 or 591 flops in a tile (tile-10),
2,782 to 2,787 on the top's core chains and 368 on the fabric chain (top-22),
and the integration notes list each.

Budgets
-------

Throughput
~~~~~~~~~~

One timing position is due every 138.02 core cycles (1.06 GHz / 7.68 Msps).
A block takes 2(256 + ``LANES`` - 1) cycles of broadcast. Lane 0 holds the sum
of its last tap six cycles after that tap's beat, which comes ``LANES`` - 1
beats before the end of the pass, and the walk reads its first entry one
cycle later. It then reads for 6 ``LANES`` cycles, and its last read passes
the five pipeline stages of the energy unit (read register, squares, antenna
energy, sum over the antennas, compare). The walk's last cycle is the one
after that, 5 ``LANES`` + 13 cycles after the block's last beat.

The next block's first beat comes 18 cycles after the walk's last cycle. One
cycle writes the end-of-block beat and ends the walk, ``bc_ready`` passes the
tile's register and the top's port register, where the scheduler commits the
next block in the same cycle, field 0 reaches the tile five cycles after the
commit (the sequencer, the read stage, S1, S2 and S3), and the first beat
follows ten cycles after field 0. A block without candidates therefore repeats
every 2(256 + ``LANES`` - 1) + 5 ``LANES`` + 30 cycles with all three roots
enabled. In the table the walk's tail counts the cycles after the last beat up
to the walk's last cycle, and the return and lead those between it and the
next first beat.

=====  ======  ==========  ===============  ===========  =============  =========  ==========
lanes  block   walk tail   return and lead  total        per position   margin     lane duty
=====  ======  ==========  ===============  ===========  =============  =========  ==========
4      518     33          17               568          142.0          -2.9%      93.8%
5      520     38          17               575          115.0          16.7%      75.4%
6      522     43          17               582          97.0           29.7%      63.0%
=====  ======  ==========  ===============  ===========  =============  =========  ==========

The table is calculated from the RTL. The lane duty is the block's broadcast
against the 138.02 ``LANES`` cycles in which its positions arrive. Five lanes
keep up with 16.7% to spare. Four lanes fall 2.9% short, so the sample link
would stall. They would keep up only if the next block could start during the
walk, but the walk reads antenna 1 straight from the accumulators that the
next block's pass 0 overwrites, so that needs a second hand-off bank.

A candidate costs ten more cycles while the FIFO has room. Its compare stops
the walk, which drops the reads behind it, goes back to the candidate's lane
and root and sends the five beats before it goes on. Masked roots shorten the
walk, so with roots masked a block and a candidate take at most the cycles
given here.

The tile's workload run measures the figure (``bench_position_cycles``, at
most 138) on 32 blocks started back to back, each field 0 six cycles after
``bc_ready`` rises, as the top starts them. The 31 periods between their
field 0s hold five candidates and take 31 x 575 + 5 x 10 = 17,875 cycles,
which is 115.3 cycles a position, and the bench rounds that up to **116**.
The engine's workload run also gives 116 (18,445 cycles for 160 positions of
its backlog).

Cells and flops
~~~~~~~~~~~~~~~

The plan started from a hand count at five lanes: 26,000 cells in a tile and
16,000 of the top's own, 224,000 in the engine. Synthesis gives more at both
levels for the same function. The synthesis counts come before the scan
swap, hold repair and the clock trees, and the routed counts leave out taps,
fill and decaps.

=====================  ========  ============  ==================  ==============
level                  plan      synthesis     placed and routed   run
=====================  ========  ============  ==================  ==============
tile                   26,000    31,078        32,241              tile-20
top, own cells         16,000    33,048        39,410              top-23
engine                 224,000   281,672       297,338             tile-20, top-23
=====================  ========  ============  ==================  ==============

The routed tile adds 627 hold buffers, most of them on scan inputs. The
routed top adds 6,362 cells to its synthesis: 5,253 hold buffers, the clock
tree with its 197 balancing buffers, and repair buffers, while placement
first removes the synthesis buffers and sizes its own. The
64 scan lockup latches are in the RTL from top-14 on, so synthesis counts
them. The unit tables below come from the synthesis of top-13 (32,441
cells), which differs from that of top-15 by the lockup latches, the chain
end registers and the register names kept through synthesis.

Tile
^^^^

The tile is synthesized flat, so only its flops can be counted by unit
(from their names in ``build/tile/1_synth.v``). The lanes' cell count comes
from a synthesis with modules kept (tile-05), whose flat twin gave the
present 31,078 cells. There one lane with its three multiply-accumulates
took 3,999 of 34,940 cells, about 3,560 when scaled to the flat count.

===========================================  ==========  ===========  ==========  ==============
tile unit                                    flops plan  flops built  cells plan  cells built
===========================================  ==========  ===========  ==========  ==============
lanes: 15 MACs, 5 lane input registers and   3,110       3,170        15,500      about 17,800
the hand-off bank
energy (two squarers, compare, beats)        300         465
rotator (start phase, table, products)       280         264
candidate FIFO and link                      580         591
lane sequencer, configuration, ports         330         232
buffers and timing repair                    --          --
outside the lanes                            1,490       1,552        10,500      about 13,300
**tile**                                     4,600       4,722        26,000      31,078
===========================================  ==========  ===========  ==========  ==============

The flops came out as planned, so the 5,000 extra cells are logic around
them. Of the 31,078 cells, 4,722 are flops, 40 clock gates, 3,076
inverters, 2,057 buffers and 21,183 other logic (tile-10). Three things that
a hand count of the datapath leaves out make up most of the difference:

* ASAP7's DFFHQNx1, and the SDFH flop that replaces it, have only a QN
  output. A register that is read in true polarity needs an inverter, and
  synthesis used one for every 1.5 flops.
* High-fanout nets, such as the sample word that reaches every lane at
  once, get buffers in synthesis. Its 2,057 buffers alone are as many as
  the plan allowed for buffers and timing repair together.
* Every 21-bit accumulator closes in one cycle. The stock full-adder cells
  gave carry chains too slow for that, so adders are mapped by ABC and the
  Kogge-Stone map (``flow/tile/config.mk``), and an adder bit costs XOR,
  majority and prefix cells. The tile holds 5,681 XOR and XNOR cells and
  1,675 majority cells.

The first complete tile had 46,790 cells (tile-01), with 1,681 cells in
each MAC and 10,574 in the energy unit. Its RTL was reworked to the present
count (tile-05) before the outline was set.

``LANES`` is the size lever. Scaled from tile-05, a tile has about 27,500
cells at four lanes, 31,078 at five and about 34,600 at six. Four lanes
would come nearest the plan but fall short of the sample rate (see
*Throughput*), so five lanes is the smallest tile that keeps up.

Top
^^^

The top keeps its modules through synthesis, so ``build/top/1_synth_stat.txt``
(top-13) gives every unit's cells, with the clock gates, the CORDIC and the
multiplier counted in the unit that holds them.

=======================================  ======  ======  ======  ======  ==================
top unit                                 flops   flops   cells   cells   inverters and
                                         plan    built   plan    built   buffers, built
=======================================  ======  ======  ======  ======  ==================
``cse_link_rx``                          350     295     900     945     186
``cse_parser`` with the queue            600     771     2,000   2,977   674
``cse_history``                          250     559     1,300   4,479   727
``cse_bcast``, S1 to S3                  530     777     900     2,243   721
``cse_cand_arb``, 32 four-beat buffers   2,100   2,187   4,600   7,086   1,603
``cse_combiner``                         300     814     1,800   3,458   680
``cse_refiner``, CORDIC and multiplier   750     1,338   3,000   10,187  1,364
``cse_link_tx``                          400     354     900     1,022   204
reset synchronizers and pipeline,        50      9       600     44      24
top-level buffers
**top**                                  5,330   7,104   16,000  32,441  6,183
=======================================  ======  ======  ======  ======  ==================

The inverters and buffers explain a fifth of the top's cells, as in the
tile. The rest of the difference sits in four units that the hand count
underrated:

* ``cse_refiner`` (+7,200) holds C1's four 21-bit I/Q halves and C2's two
  full correlations (256 flops). One 24 by 10 multiplier in three stages
  (2,029 cells) forms each product in three passes into a 52-bit
  accumulator, and the CORDIC (2,325 cells) first normalizes two 46-bit
  inputs to 22 bits. The remaining 5,833 cells are the capture window,
  which compares unwrapped (period, position) pairs against the window and
  the interval, the held static settings, the operand selection and the
  rounding of the AFC word.
* ``cse_history`` (+3,200) also forms the running input power estimate,
  with four 8-bit squares of each sample in a pipeline, the 25-bit
  average and a sequential multiply for T = (P_est f) << 8. For the
  running and the next block the scheduler keeps p0 both as sample index
  and as stream count for the tags, with pp0 and the block's last sample.
* ``cse_cand_arb`` (+2,500) has the planned flops, 2,048 of them in the
  buffers, but each buffer needs a 64-bit four-to-one read multiplexer and
  the merge an eight-to-one multiplexer of 64 bits.
* ``cse_combiner`` (+1,650) is pipelined around the SRAM read, so its
  lookup, compare, decide and store stages each carry a 32-bit energy and
  the 23-bit cell. The sweep adds a 40-bit saturating sum and keeps the
  running best, and every period keeps its outstanding end-of-block counts.

``cse_bcast`` also holds the ``cfg_`` port registers of all eight tiles
(224 flops), which the plan counted in no unit, and ``cse_parser`` holds an
eight-entry configuration queue of 52-bit words (416 flops). The links came
out as planned.

After the scan swap the top's cells fill 32.7% of the spine's rows
(``build/top/logs/2_floorplan.log``, top-13), so the count costs no area.
The die is set by the tiles and by the SRAMs' height in the spine.

Power
~~~~~

Full load is eight hypotheses and three roots. The estimate is for the
typical corner (0.7 V) at 1.06 GHz, with about 2.2 fJ for each clocked flop
and cycle (the DFFHQNx1 clock-pin energy of about 1.1 fJ in the typical
Liberty, plus its share of the gated tree) and about 0.7 fJ for each toggle of
a logic cell with its wire. Lanes and rotator are active at the 75% duty of
five lanes. SRAM power is not standard-cell power and is left out.

==================================================  ==========
tile unit                                           mW
==================================================  ==========
lanes                                               3.9
rotator                                             0.8
lane sequencer, configuration, ports                0.7
energy, hand-off bank, FIFO, leakage                0.2
**tile**                                            5.6
==================================================  ==========

=====================================================  ==========
top unit                                               mW
=====================================================  ==========
``cse_bcast`` with the spine wires                     1.2
``cse_history``                                        0.3
``cse_parser``, ``cse_link_rx``, ``cse_link_tx``       0.4
``cse_cand_arb``, ``cse_combiner``, ``cse_refiner``    0.2
clock trunk and leakage                                0.1
**top**                                                2.3
=====================================================  ==========

==========================================  =========  ==============  =========
load                                        mW         share of full   target
==========================================  =========  ==============  =========
full: 8 tiles, 3 roots                      47         100%
idle: search off, link alive                2.9        6%              15%
partial: 2 tiles, 1 root                    9.6        20%             30%
==========================================  =========  ==============  =========

In the idle case only the ungated flops of each tile and the top's link,
parser and trunk run. In the partial case an active tile keeps its rotator
and sequencer at full power, and only its lanes drop to a third. The partial
ratio holds while the top's ungated logic and trunk stay below about one
tile's full-load power, which the estimate meets with 2.3 mW against 5.6 mW.
The power runs measure all three loads on routed parasitics with windows
under 50,000 cycles.

Other budgets
~~~~~~~~~~~~~

=================================  ===================================================  ===========================
item                               budget                                               measured by
=================================  ===================================================  ===========================
broadcast latency                  7 cycles in every tile                               bench, against the model
tile boundary                      registered both sides, at most 40% of the period     port budgets in sign-off
                                   (377 ps) outside the tile
utilization                        62% in the tile at the start                         floorplan check
IR drop                            0.5% tile, 1.5% top                                  sign-off, each level
SLVT share                         at most 28% of cells, LVT is the base Vt and SLVT    cell count after repair
                                   comes only from timing repair
idle standard-cell power           at most 15% of full load                             power runs
partial-load power                 at most 30% of full load                             power runs
clock gating                       at least 90% of flops                                gating count
=================================  ===================================================  ===========================
