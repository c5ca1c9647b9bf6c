tile-20 and top-21: the engine rebuilt with the restart and link-reset mends
============================================================================

Commit 7449bf1 changes the top's RTL in four places (``cse_history``,
``cse_parser``, ``cse_link_rx``, ``cse_link_tx``), so the top was run again
from synthesis, and the tile, whose RTL did not change, was rebuilt from an
empty ``build/`` (``make tile-gds tile-abstract top-gds``, 8 threads). The
floorplan, placement and tree scripts are those of top-20, with two changes
to the flow in commit 91d5f81: the ECO goes on while hold lies under its
6 ps margin, and the group balancing removes a pad that a promoted group
leaves without a load.

The faults
----------

* A restart can set the next block's p0 one sample past the writer, which
  still holds the last parsed sample. ``next_distance`` then read 0xFFFFFF,
  ``next_room`` stayed low, and the link hung for good (an enable 513 -
  ``LANES`` samples past the last run block's p0, or a fabric reset while the
  history holds the link). A negative distance now counts as room.
* A static write parsed after ``SEARCH_EN`` = 1 reached the search that the
  enable starts whenever the enable waited in the queue behind a backlog. The
  parser now holds a static write on the link while an enable waits in the
  queue (``enables_waiting``). Putting the statics into the queue instead
  would have left a fabric restart taking or missing a queued static
  depending on how far the blocks lagged.
* A ``SEARCH_EN`` = 1 queued before a fabric reset restarted the search at
  its own tag, before the reset. The parser keeps the sample count at the
  last fabric reset's release (``fabric_point``) and restarts such an enable
  there.
* The link FIFOs' entry enables carried the local reset, so a reset
  rewrote entries that the other side could still read for up to three of
  its cycles. The entries have no reset now.

Each has a test in the top bench that fails on 45faf65 (the ``replica``,
``reset_fab`` and ``reset_core`` runs, and ``tb/link_rx`` for the sample
link with a delayed reset wire); the commit message of 4e5cbfc lists the
failure lines.

Stages
------

================================  ===================  ===================
stage (setup at SS, hold at FF)   top-20               top-21
================================  ===================  ===================
placement, ideal clocks           --                   -7.15, +20.44
tree, after repair                +8.42, +2.71         +9.14, +6.29
global route, after repair        +5.42, +7.98         +4.11, -3.80
route, extracted                  +16.64, -1.79        +22.50, -4.64
ECO, extracted                    +16.65, +0.67        +22.49, +6.04
sign-off                          +16.65, +0.67        +22.49, +5.73
flat timing                       +11.2, -4.4          +11.2, +0.3
ECO size                          203 cells, 401 nets  55 cells, 110 nets
hold cells (routed)               5,433                5,814
balancing pads (tree)             248, 27 unloaded     198, none unloaded
================================  ===================  ===================

Global route had no overflow. Its worst setup path before repair ran into
``u_link_rx``'s read pointer (-1.93 ps after the first repair, +4.98 ps
after pin swaps), the path from the history's write state through
``sample_ready``, the parser's ``rx_ready`` and the pop, which the mends
touch at two points (the room term and the static hold). The hold repair at
global route left -3.80 ps; extraction gained 18 ps of setup, and the ECO's
one round mended hold to +6.04 ps with 55 cells, at its margin, so no second
round ran::

    eco: round 1, before, setup 22.50 ps, hold -4.64 ps
    eco: 1 sinks of clkpadnet5960 moved to clkbuf_eco_0
    eco: round 1, 55 cells new, resized or moved; 110 nets route again
    eco: round 1, after, setup 22.49 ps, hold 6.04 ps (extracted)
    eco: round 1 done

Tree-stage log lines::

    clock groups: round 1, 135 groups from 267.8 to 459.0 ps, target 430.0 ps, 20.0 ps a buffer
    clock groups: round 6, 135 groups from 442.5 to 467.4 ps, target 464.3 ps, 25.5 ps a buffer
    clock branches: tiles 263.0 + 353.1 ps, registers 608.7 ps, 0 buffers on the registers' branch

Tile-20 equals tile-19 in every figure of its sign-off run (setup
+11.15 ps, hold +2.84 ps, cell area 4,848.4 um2, 10.907 mW).

Sign-off and own checks
-----------------------

``signoff run signoff/cse_top.toml --record`` on the routed top-21 ended
SIGNOFF OPEN with 28 groups passing and only ``levels`` open, as the tile
is::

    figures: ... synth_cells=33161 ... cell_area_um2=5765.2 wire_length_um=2.7571e+05 power_mw=112.21
             period_ns=0.943 setup_slack_ns=0.022487 hold_slack_ns=0.005729 ...
    SIGNOFF OPEN cse_top (not signed off): 28 passed; open: levels

Sign-off reads hold 0.3 ps below the ECO's own extraction (+5.73 against
+6.04 ps). Flat timing across the hierarchy, which top-20 missed by 4.4 ps
on the tile FIFO paths into ``u_cand_arb``, now meets hold at FF by
+0.3 ps, the view's hidden 5.4 ps being covered by the ECO's margin. The
power check gives 91.42, 18.46 and 5.95 mW at full, partial and idle load
(6.5%, 20.2%); idle fell by 0.24 mW from top-20 with the 50 fewer pads.

The skew report (``make check-skew``) found one group out of line: the
registers behind ``u_combiner/u_compare_gate`` arrive at 667.3 ps at SS at
the tree stage and 691.8 ps routed, against 580 to 625 ps for the other
groups, although the balancing's last round reported every group within
25 ps. Their pair with the decide gate's registers changes skew by 43.7 ps
from SS to FF at the tree stage and 53.0 ps routed (top-20: worst pair
22.6 ps routed). The group has two pads in front of its gate where its
neighbours have one; whether a pad was added after a later round moved it,
or the tree stage's repair lengthened its branch, was not traced in this
run. Setup and hold are met on its paths at both corners.
