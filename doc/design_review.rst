Design review
=============

This table keeps every fault that the reviews of the design showed, with the
failing case, its severity, the fix and the test or run that covers it. R1 to
R11 come from the first review, R12 to R17 from the second, and D1 to D8 are
the designers' own findings. Tile runs are those of the tile's own testbench
(``make bench-tile``), named by their case in ``tests/cases/tile``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After reset the search is off, so the tile's entry clock gate is shut.
       The register that would take the search enable sits behind it, a
       ``cfg_`` write made with the search off is lost, and no flop behind
       the gate sees the synchronous reset. The lower gates fail the same way.
     - high
     - Every gate enable includes its domain's reset. The ``cfg_`` port
       registers, ``cse_tile_cfg`` and the entry-gate logic run on the
       ungated clock, and a ``cfg_`` write opens the entry gate. The minimum
       reset length covers the reset pipeline and the gate latency.
     - ``tb/reset_x``, ``config``, ``idle``, ``reset_min``, tile runs
       ``reset`` and ``reset_min``, ``make gating-sim``
   * - R2
     - A tile masked, or the search switched off, at a block boundary loses
       its last walk and end-of-block beat. The combiner then waits forever
       at a period's end, or a half-sent packet blocks the packet-wise
       arbiter and the engine deadlocks.
     - high
     - The entry gate stays open while the tile is busy. The block fields
       carry the tile and root masks, end-of-block beats are counted against
       each block's own mask, and the S3 gates follow the mask with the
       data's delay.
     - ``partial``, ``idle``, tile runs ``masks`` and ``idle``
   * - R3
     - With a threshold factor of 0 a block yields 76 beats per tile, and
       ``bc_ready`` fell only with a full FIFO, one block too late. The next
       pass overwrote the hand-off bank, and a sweep made it worse.
     - high
     - ``bc_ready`` means the hand-off bank is empty. The walk takes each
       lane as it finishes, and a block starts only when every tile in its
       mask is ready and no sweep runs. The throughput budget carries the
       walk's tail.
     - ``flood``, ``workload``
   * - R4
     - The start phase p0 times the increment was needed in the cycle that
       p0 arrived, and T2 held the table lookup and the products. After a
       search start or an increment write every energy was wrong, and T2
       did not fit the cycle at SS.
     - high
     - The block fields lead the first sample by at least eight cycles and
       the tile forms the start phase during that lead. The phase runs one
       cycle ahead, so sine and cosine are registered beside T1 and T2 holds
       only the products.
     - ``config``, ``replica``, placed timing of the tile
   * - R5
     - Which power estimate and which configuration a block used depended on
       when it started, that is on the front end's bursts, while the model
       sees only the packet stream.
     - high
     - Tagged writes apply from the first block whose last sample follows
       the tag, and a block's power estimate is taken when its last sample
       is written.
     - ``config`` with seeds 1 and 2
   * - R6
     - NR restarts the carrier phase at every symbol, so two sync blocks D
       samples apart differ by a carrier-dependent phase. At 3499.68 MHz
       this is a quarter turn, a bias of 1,168 Hz on a 4,672 Hz ambiguity
       spacing.
     - high
     - A configured interval phase is subtracted from the interval angle
       before the ambiguity is resolved.
     - ``refiner``
   * - R7
     - The sampling-clock offset moves the peak by 1.5 to 2.7 samples a
       period and the correlation is 42 dB down two samples off, so the
       refiner never saw a candidate at the exact position and sent no AFC
       word.
     - high
     - The refiner captures the strongest candidate of its tile and root
       within a window W and the one D samples later, holds the cell for the
       pair, and sends a half-phase estimate when the second is missing.
     - ``refiner``
   * - R8
     - A reset of one domain cut packets that the other side went on
       sending. The parser decoded a replica word as a header, and the
       receiver got a report fragment or a report joined to a stub.
     - medium
     - After either reset the parser discards words through the next
       ``smp_last``. The core writes only whole packets into the egress
       FIFOs, and a sender whose FIFO is cleared ends the packet with the
       abort word.
     - ``reset_core``, ``reset_fab``, ``reset_min``
   * - R9
     - The tile outline was sized before the scan swap. The swap added about
       350 um² and started the tile at about 68%, and the planned height was
       not a whole number of row pairs.
     - medium
     - The outline is sized at 62% from the scan-swapped netlist, with a
       height of whole 0.54 um row pairs.
     - ``flow/tile/check_floorplan.tcl``
   * - R10
     - ``cand_`` is registered on both sides. When the arbiter lowered ready
       at a packet's end, up to three beats were in flight with nowhere to
       go and the next header was lost.
     - medium
     - Credit flow control with a four-beat buffer for each tile in the top.
     - ``flood``
   * - R11
     - The history SRAMs, the replica SRAM and the S1 column spanned 50 to
       56 um at the centre, so S3 of the two middle tiles could not sit at
       their pins.
     - low
     - Only the history SRAMs stay at the centre, in a group of about 40 um.
       The replica SRAM moves west beside the combiner SRAMs, and every
       tile's pin group is at the middle of its spine edge.
     - ``flow/top/check_floorplan.tcl``, placed top
   * - R12
     - A burst from the front end ran ahead of the next block and overwrote
       history samples that the block had yet to read.
     - high
     - While the search is on, the writer never overwrites a sample from the
       p0 of the running block (or of the next block) onwards, and it stalls
       the link instead.
     - ``config`` with seeds 1 and 2, ``workload``
   * - R13
     - A masked tile's entry gate closed while credits were still coming
       back, so the returns were lost and the tile stalled at its next
       packet.
     - high
     - The entry gate stays open until all four credits are back.
     - ``partial``, tile run ``backpressure``, ``make gating-sim``
   * - R14
     - Running sums survived a new search or a fabric reset and mixed old
       periods into new reports.
     - medium
     - Both tables are cleared at every restart, that is at a search start
       and after a fabric reset.
     - ``reset_fab``, ``replica``
   * - R15
     - Bins were taken from the 24-bit sample index, so at its wrap after
       2^24 samples every bin jumped and the running sums stopped adding up.
     - medium
     - The period position (pp0 and the period number) is a counter of its
       own. The 24-bit index only drives the phase, and both restart at each
       search start.
     - ``full``, against the model. No run reaches the wrap (2.2 s of
       samples).
   * - R16
     - The refiner had no exit when the first capture was missing, and it
       cut pairs whose partner fell past the period end.
     - high
     - The refiner finishes at the report of the period that holds the
       window's last position plus D, and goes idle or follows the new cell.
     - ``refiner``, ``partial``, ``reset_core`` (``defaults``)
   * - R17
     - Replica words that arrived just after a disable were partly refused,
       which left a replica half old and half new.
     - medium
     - A replica packet after a disable is held until the disable has
       applied and every started block has finished its broadcast, and is
       then written whole.
     - ``replica``
   * - D1
     - The power estimate is taken when a block's last sample is written,
       which at full rate is shortly before the block starts, so the
       threshold was not ready with the other block fields.
     - medium
     - T is sent in pass 1 beats 256 and 257, where the replica lines are
       idle and before the first compare of the walk.
     - ``full``, ``workload``
   * - D2
     - Results depended on the samples before the search enable, through the
       sample index and the power estimate.
     - medium
     - The sample index and the power estimate restart at each restart, so
       results depend only on the packet stream since the enable.
     - ``config`` with seeds 1 and 2, ``replica``, ``reset_fab``
   * - D3
     - With candidates of equal energy, the current table kept whichever
       arrived first, which depends on the arbiter.
     - medium
     - Ties are broken by hypothesis, root and position, a total order, so
       results do not depend on the arrival order.
     - ``flood``, ``config`` with seeds 1 and 2
   * - D4
     - Counting only the end-of-block beats of a period's last block swept
       the period while a tile masked in that block still held candidates of
       earlier blocks.
     - high
     - The combiner counts the end-of-block beats of every committed block
       against that block's own mask.
     - ``partial``
   * - D5
     - Changing the period or the interval mid-search would bin one period
       against two lengths.
     - medium
     - Period and interval settings are static. They are staged and become
       active at the next restart.
     - ``config``, ``replica``
   * - D6
     - A spine only as tall as the SRAMs (48 um) left M6 alone for the buses
       that cross them, and the placed top overflowed global routing by
       15,984 gcell edges beside the SRAMs.
     - high
     - The spine has a 12 um routing channel above and below the SRAMs,
       which sit at its middle height (72 um spine, die 293.8 um tall).
     - runs top-10 and top-11 (placed overflow 1,998)
   * - D7
     - The specification opened a tile's entry gate while the tile's mask
       bit and the search enable were set. The RTL (``cse_tile_cfg``) opens
       it from field 0 of each block instead, so the gate is shut between
       the blocks of a running search. A test written from the old text
       would expect a clock between blocks that the tile never has.
     - low
     - The RTL is kept. The specification now gives the RTL's rule (under
       *Clock gating*): reset, a write to the tile, field 0, a block in
       flight, the walk, and a beat or credit outstanding.
     - ``make gating-sim``, tile runs ``masks``, ``idle`` and
       ``backpressure``
   * - D8
     - The specification gave minimum lengths for the two reset pins of the
       top but none for a tile's ``core_rst_n``, so a tile bench could not
       know how short a reset the tile must survive.
     - low
     - The specification gives one core cycle, from the RTL: the tile
       registers its pin once and every gate enable includes that register,
       so the next edge clears every flop.
     - tile run ``reset_min`` (8-cycle resets) and ``make bench-reset-min``
       (one-cycle resets, a write and field 0 in the first cycle after)

Bench runs are named by their ``+test`` argument. ``tb/reset_x`` is the
four-state reset simulation, and the two floorplan checks run on the placed
design of each level.
