Interface
=========

This document gives everything that is visible at the ports of ``cse_top``
and ``cse_tile``: signals, packet formats, configuration registers, result
words, and the outcome wherever two requests meet on one resource. The
testbench is written from it and from the arithmetic in the specification.
``LANES`` is the number of lanes per tile, 5 in this design. Six lanes also
keep up with the sample rate, and four fall short (see the specification,
*Throughput*).

Clocks and resets
-----------------

================  ==========  ========================================================
port              clock       description
================  ==========  ========================================================
``core_clk``      own         1.06 GHz (0.943 ns), tiles, SRAMs and the top's datapath
``fab_clk``       own         500 MHz (2.0 ns), link side of the three link FIFOs
``core_rst_n``    async       active low, synchronized in the core domain
``fab_rst_n``     async       active low, synchronized in the fabric domain
================  ==========  ========================================================

The two clocks are asynchronous. Each reset pin must be held low for at least
**20 ns**. That covers the two-stage synchronizer and the two-stage reset
pipeline to the tiles in the core domain (about 6 core cycles), the
synchronizer that carries each reset to the other side of every link FIFO
(3 cycles of that side's clock, at most 6 ns), and the clock-gate enable latency
(2 cycles). Both resets may be asserted in any order and overlap.

A reset is "in effect" for a domain from at most 3 of its cycles after the pin
falls until 3 of its cycles after the pin rises. ``smp_ready``, ``res_valid``
and ``afc_valid`` are low while the fabric reset is in effect. A core reset
reaches these ports through a second synchronizer. After the core pin falls
they are low from at most 3 core cycles and then 3 fabric cycles later, until
3 fabric cycles after the core reset ends. The one exception is the abort word
described under *Result link*.

A reset withdraws a result or AFC word that is on offer and has not moved. A
word that the link accepted in the cycles between the pin falling and the
reset taking effect may be parsed or lost.

Core reset alone
   Clears all search state, the configuration (back to the reset values
   below), the configuration queue, the history, both combiner tables and the
   refiner. The replica memory is kept. It has no reset value, so it must be
   written after power-up. All three link FIFOs are cleared. The fabric side of
   the sample link resumes at a packet boundary (see below). A result packet
   that the fabric side was sending is closed with the abort word.

Fabric reset alone
   Clears the three link FIFOs and the fabric-side senders and receiver. The
   configuration, with the writes waiting in the configuration queue, is kept.
   In the core, the search restarts as at a search enable (see *Restart*):
   blocks that were in flight finish and their candidates are dropped, the
   combiner tables are cleared, the refiner is cleared, and the history fill
   starts again with the next sample. A report or AFC word whose sweep or
   refinement began before the restart may still be sent after the reset,
   ahead of the new search's first result.

After either reset the parser discards every word up to and including the next
word with ``smp_last``, so a packet cut by a reset is never decoded from its
middle.

External links
--------------

All three links are valid/ready links on ``fab_clk``. A word moves in a cycle
where valid and ready are both high. A sender must hold valid, data and last
stable until the word moves.

====================  =====  ===============================================
port                  dir    description
====================  =====  ===============================================
``smp_valid``         in     sample link word valid
``smp_ready``         out    sample link ready
``smp_data[31:0]``    in     sample link word
``smp_last``          in     last word of a packet
``res_valid``         out    result link word valid
``res_ready``         in     result link ready
``res_data[31:0]``    out    result link word
``res_last``          out    last word of a packet
``afc_valid``         out    AFC word valid
``afc_ready``         in     AFC link ready
``afc_data[31:0]``    out    AFC word (one word per packet, no last)
====================  =====  ===============================================

Sample link packets
~~~~~~~~~~~~~~~~~~~

The first word of a packet is a header. ``smp_data[31:28]`` gives the type.
Words after the header run up to the word with ``smp_last``. A header with
``smp_last`` is a packet of one word.

=======  ==========  ========================================================
type     name        words after the header
=======  ==========  ========================================================
0        SAMPLES     any number of sample words
1        CONFIG      exactly one data word, which carries ``smp_last``
2        REPLICA     replica words, tap 0 first, up to 256 used
others   (none)      discarded up to ``smp_last``
=======  ==========  ========================================================

A sample word holds one time sample of both antennas, 8-bit signed each:

=========  ================
bits       field
=========  ================
[7:0]      antenna 0, I
[15:8]     antenna 0, Q
[23:16]    antenna 1, I
[31:24]    antenna 1, Q
=========  ================

A CONFIG header carries the register address in ``[23:16]``. The data word
that follows it is written to that register. A CONFIG packet of any other
length writes nothing. Unknown addresses are ignored. Header bits other than
the type and the CONFIG address are ignored.

A REPLICA packet's word k (k = 0 is the first word after the header) holds tap
k of the three roots. Words beyond 256 are ignored. A shorter packet leaves
the other taps unchanged.

=========  ==================================
bits       field
=========  ==================================
[3:0]      root 0, Q (4-bit signed)
[7:4]      root 0, I
[11:8]     root 1, Q
[15:12]    root 1, I
[19:16]    root 2, Q
[23:20]    root 2, I
[31:24]    ignored
=========  ==================================

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

Each register takes the low bits of the data word that its width needs.

=======  ==================  =====  ======  ========================================  =============================================
address  name                width  kind    reset value                               meaning
=======  ==================  =====  ======  ========================================  =============================================
0x00     ``SEARCH_EN``       1      tagged  0                                         search enable
0x01     ``TILE_MASK``       8      tagged  0xFF                                      bit t enables tile (hypothesis) t
0x02     ``ROOT_MASK``       3      tagged  0x7                                       bit r enables PSS root r
0x03     ``THRESHOLD``       16     tagged  0x0100                                    threshold factor f (unsigned)
0x04     ``PERIOD_BLOCKS``   16     static  153600 / ``LANES`` (30720)                combiner period in blocks, at least 2
0x05     ``BIN_SHIFT``       4      static  10                                        bin = position >> ``BIN_SHIFT``
0x06     ``INTERVAL``        16     static  1096                                      refinement interval D in samples
0x07     ``INTERVAL_RECIP``  26     static  3918766                                   round(2^32 / D)
0x08     ``INTERVAL_PHASE``  24     static  0                                         carrier phase between the two sync blocks, in 2^-24 turns
0x09     ``WINDOW``          4      static  4                                         capture window W, values above 8 read as 8
0x10+t   ``PHASE_INC[t]``    24     tagged  round((-35000 + 10000 t) 2^24 / 7.68e6)   signed phase increment of tile t per sample
=======  ==================  =====  ======  ========================================  =============================================

The reset values of ``PHASE_INC`` are -76459, -54613, -32768, -10923, 10923,
32768, 54613 and 76459 (tiles 0 to 7). Each tile holds its own increment and
takes its reset value from its ``tile_id`` strap.

The search-static settings must satisfy: ``PERIOD_BLOCKS * LANES >> BIN_SHIFT``
at most 256, ``2 W + LANES <= D``, D at least 65 (so that round(2^32 / D) fits
the 26 bits of ``INTERVAL_RECIP``), ``D + 2 W < PERIOD_BLOCKS * LANES`` and
``PERIOD_BLOCKS * LANES`` at most 2^18 (the width of a position).
Outside these limits the results are defined by the model but meaningless.

Tagging
~~~~~~~

Every write of a *tagged* register is tagged with the count of sample words
parsed before it. Let a block's last sample be sample L, counted the same way
(in the stream of samples since the core reset, not in the sample index
that restarts with the search). A tagged write with tag n applies to every block with
L >= n and to no block with L < n. A write of ``SEARCH_EN`` = 0 therefore lets
the blocks whose samples have all arrived before it finish, and then stops
the search. Tagged writes apply one at a time in tag order, so ``SEARCH_EN`` = 0
followed by ``SEARCH_EN`` = 1 restarts the search even when no block lies
between them.

A *static* write is staged and takes effect at the first restart whose
enable comes after it in the stream. While a ``SEARCH_EN`` = 1 write waits in
the configuration queue, the link holds a static write until that enable has
applied.

Restart
~~~~~~~

A restart happens when a ``SEARCH_EN`` = 1 write applies while the search is
off, and after a fabric reset alone while the search is on. At a restart:

* the staged static settings become active,
* the sample index i is set to 0 at the first sample parsed after the restart
  point (a tagged write's tag, or the first sample after a fabric reset),
  which never lies before the last fabric reset: an enable written before
  that reset restarts at the first sample after it, and one written after it
  restarts at its own tag, however many samples lie between,
* the input power estimate is cleared,
* both combiner tables and the refiner are cleared, and the period count is 0.

Blocks then cover positions p0 = 0, ``LANES``, 2 ``LANES`` and so on, in
sample index. The first block starts once sample 255 + ``LANES`` is in the
history.

While the search is off the writer overwrites the history freely and no block
starts. Replica words, static writes and ``SEARCH_EN`` = 0 writes are the
normal traffic then.

Replica writes
~~~~~~~~~~~~~~

A REPLICA packet is refused (discarded whole) when the last ``SEARCH_EN``
value parsed before it is 1. Otherwise the parser holds the packet (the link
stalls) until the ``SEARCH_EN`` = 0 write has applied and every block that was
started before it has finished its broadcast, and then writes the words.

Result link
~~~~~~~~~~~

One report packet of three words is sent for each period, after the period's
sweep.

======  =========  ================================================
word    bits       field
======  =========  ================================================
0       [31:28]    type, 1 = report
0       [27]       abort, 0
0       [26]       found: some bin holds a running sum
0       [25:23]    hypothesis (tile) of the best bin
0       [22:21]    root of the best bin
0       [20:18]    0
0       [17:0]     position of the best bin (position within the period)
1       [31:0]     running sum, bits 31:0
2       [7:0]      running sum, bits 39:32
2       [15:8]     bin
2       [31:16]    period count (1 for the first period after a restart)
======  =========  ================================================

``res_last`` is high on word 2. When ``found`` is 0 the other fields of words
0 to 2 are 0 but for the period count.

A packet is only placed in the link FIFO whole. When the core domain is reset
after one or two words of a packet have moved, the fabric side ends the packet
at once with the **abort word** 0xF800_0000 and ``res_last``, and the receiver
discards the packet. The abort word closes no other packet.

AFC link
~~~~~~~~

One word for each refined cell.

=========  =================================================================
bits       field
=========  =================================================================
[23:0]     frequency estimate, signed, in phase-increment units (fs / 2^24, 0.458 Hz)
[25:24]    0
[28:26]    hypothesis (tile) of the followed cell
[30:29]    root of the followed cell
[31]       1 when the estimate rests on the half-phase alone
=========  =================================================================

Scan ports
~~~~~~~~~~

=====================  =====  =========================================================
port                   dir    description
=====================  =====  =========================================================
``scan_en``            in     shift enable, also the test enable of every clock gate
``scan_mode``          in     test mode: the reset synchronizers pass the reset pins through
``scan_in[16:0]``      in     chains 0 to 7 north row, 8 to 15 south row, 16 fabric
``scan_out[16:0]``     out    chain outputs, stitched in the flow. Their value in
                              functional mode is free.
=====================  =====  =========================================================

In functional use ``scan_en`` and ``scan_mode`` are 0.

Tile ports
----------

Every tile port is registered on both sides. ``core_rst_n`` of the tile is a
synchronous active-low reset driven from a register of the top's reset
pipeline.

=======================  =====  ================================================================
port                     dir    description
=======================  =====  ================================================================
``core_clk``             in     core clock
``core_rst_n``           in     synchronous reset, active low
``tile_id[2:0]``         in     strap, the tile's hypothesis number
``bc_smp_valid``         in     ``bc_sample`` carries a sample
``bc_sample[15:0]``      in     [7:0] I, [15:8] Q of the pass's antenna
``bc_tap_valid``         in     ``bc_replica`` carries a replica tap word (format as REPLICA)
``bc_fld_valid``         in     ``bc_replica`` carries block field ``bc_fld_idx``
``bc_fld_idx[2:0]``      in     block field number
``bc_replica[23:0]``     in     replica tap or block field
``bc_start``             in     first stream beat of a pass
``bc_pass``              in     antenna of the pass, valid with ``bc_start``
``bc_ready``             out    the tile can take a block: no block in flight, hand-off bank empty
``cfg_valid``            in     configuration write
``cfg_tile[2:0]``        in     target tile
``cfg_data[23:0]``       in     new phase increment
``cand_valid``           out    a candidate beat
``cand_data[63:0]``      out    the beat
``cand_ready``           in     credit return, one pulse per beat freed at the top
``scan_en``              in     shift enable and clock-gate test enable
``scan_in[7:0]``         in     chain inputs
``scan_out[7:0]``        out    chain outputs (tied low in the RTL)
=======================  =====  ================================================================

Broadcast sequence
~~~~~~~~~~~~~~~~~~

The top sends a block as shown below, in cycles at the tile's ports. A tile
whose bit in the block's tile mask is 0 receives nothing of the block (its S3
register is gated).

======================  ==========================================================
cycle                   beats
======================  ==========================================================
-c-2, -c-1, -c          fields 0, 1, 2 (``bc_fld_valid``), c >= 8
0 .. 255+LANES-1        pass 0: ``bc_smp_valid`` with samples p0 .. p0+255+LANES-1 of
                        antenna 0. ``bc_tap_valid`` with taps 0 .. 255 in cycles 0 .. 255.
                        ``bc_start`` and ``bc_pass`` = 0 in cycle 0
next 256+LANES-1        pass 1, the same for antenna 1, ``bc_pass`` = 1. In its beats
                        256 and 257 (no tap) the replica lines carry fields 3 and 4
======================  ==========================================================

=====  =========  ================================================
field  bits       content
=====  =========  ================================================
0      [23:0]     p0, sample index of the block's first position (mod 2^24)
1      [17:0]     pp0, position of p0 within the period
1      [18]       the block is the last of its period
2      [7:0]      tile mask of the block
2      [10:8]     root mask of the block
2      [17:11]    period number, mod 128
3      [23:0]     threshold T, bits 23:0
4      [16:0]     threshold T, bits 40:24
=====  =========  ================================================

The tile takes the phase increment that was last written to it before field 0
arrives, and keeps it for the whole block.

Candidate link
~~~~~~~~~~~~~~

The tile sends a beat only while it holds a credit. It holds four credits
after reset and returns to four when the top has freed every beat. Each
``cand_ready`` pulse returns one credit.

A candidate is five beats. After the candidates of a block (lanes in order,
the roots of each lane in order) the tile sends one end-of-block beat.

======  =========  =====================================================
beat    bits       field
======  =========  =====================================================
header  [63:62]    2'b01
header  [61:59]    hypothesis (``tile_id``)
header  [58:57]    root
header  [56:50]    period number, mod 128
header  [49:32]    position within the period, pp0 + lane
header  [31:0]     E32, the rounded energy
1       [41:21]    antenna 0, first half, I
1       [20:0]     antenna 0, first half, Q
2                  antenna 0, second half, as beat 1
3                  antenna 1, first half
4                  antenna 1, second half
======  =========  =====================================================

Bits [63:42] of beats 1 to 4 are 0.

=========  =============================================
bits       end-of-block beat
=========  =============================================
[63:62]    2'b10
[61:59]    ``tile_id``
[58]       the block was the last of its period
[57:50]    the block's tile mask
[49:43]    period number, mod 128
[42:25]    pp0
[24]       0
[23:0]     the phase increment used for the block
=========  =============================================

Tile reset
~~~~~~~~~~

The tile has no reset synchronizer. Its ``core_rst_n`` must be synchronous to
``core_clk``, and in the engine it is the output of the second register of
the top's reset pipeline. The tile registers the pin once on the ungated
clock, and that register resets every flop and opens every clock gate in the
tile for the next edge. The pin must be low for at least **one core cycle**,
that is at one rising edge of ``core_clk`` with its setup and hold met.

Cycles below are counted at the tile's ports, with cycle 0 the first cycle in
which the pin is high again.

=====  ==========================================================================
cycle  at the tile's ports
=====  ==========================================================================
-1     the last cycle with ``core_rst_n`` low (for a reset of one cycle, the
       only one)
0      ``core_rst_n`` high. The edge at the end of this cycle still resets the
       tile and sets the phase increment to the reset value of ``tile_id``. A
       ``cfg_`` write or a ``bc_`` beat from the pin's fall up to this cycle is
       lost.
1      the first cycle whose ``cfg_`` write and ``bc_`` beats the tile takes.
       ``bc_ready`` and ``cand_valid`` are low.
2      ``bc_ready`` is high. As in any block, it falls two cycles after field 0.
=====  ==========================================================================

``bc_ready`` and ``cand_valid`` are low from the second cycle after the pin
falls through cycle 1. A ``cand_`` beat in the cycle after the pin falls still
belongs to the block that the reset cuts, and the tile sends nothing more of
that block. Its credits are four again in cycle 1, so the top's buffer must be
empty by then.

A block may start in cycle 1, one cycle before ``bc_ready`` rises. A write in
cycle 1 applies to a block whose field 0 comes in cycle 2 or later, because
the tile takes the increment that was last written before field 0 (see
*Broadcast sequence*). For example, with a write and field 0 both in cycle 1,
the block runs at the reset increment of ``tile_id`` and the written
increment applies from the following block.

In the engine the tile's pin rises one cycle after the top's own reset ends,
so the tile's reset ends two cycles after the top's. The top starts no block
before it sees ``bc_ready``, and its first ``cfg_`` write comes much later.

Requests that meet
------------------

History write against broadcast read
   Each history bank is read at most every other cycle during a pass, so a
   sample write waits at most one cycle. While the search is on, the writer
   does not overwrite any sample from the p0 of the running block onwards (or
   of the next block, when none runs). It stalls the link instead.

Replica write while searching
   See *Replica writes*. The outcome never depends on timing.

Configuration writes during a block
   See *Tagging*. A block's settings are fixed by the tags and never by the
   time at which the block starts.

The eight candidate links
   The top merges them round-robin by whole packets. The order between tiles
   is free. Every result is independent of it, because the combiner and the
   refiner order candidates by their content (see the specification).

Candidates against the sweep
   A block that follows the last block of a period starts only after that
   period's sweep, report and refiner update are complete, so every candidate
   of a period is binned before its sweep and none after it.

Result and AFC back-pressure
   A full result or AFC FIFO holds the sweep or the refiner, which holds the
   next block, which finally stalls the sample link. No result is lost.
