tile-11: the tile's five surviving mutants
==========================================

``signoff run signoff/cse_tile.toml`` (tile-10) catches 25 of the 30
mutants of the ``all`` draw against a bar of 26 and proves none
equivalent. Each survivor was read against the RTL and simulated: the
mutant applied to all eight tiles, the bench's 12 runs and two extra runs
(24 core resets 97 cycles apart in mid-search; a full-scale case with
samples 0x80808080, taps -8, no rotation, threshold 0), each tile's
``cand_valid``, ``cand_data``, ``cand_ready`` and ``bc_ready`` logged by
cycle. For every mutant the logs equal the real RTL's (241,136 events),
while a checksum of inner signals shows mutants 0, 7, 9 and 18 acting.
The extra runs and the logging bench were scratch copies and are not in
the repository; the bench already holds the twelve runs that sign-off
allows.

====  ======================  ================================================
no.   place                   why no input shows it at a port
====  ======================  ================================================
0     cse_rotator.sv:147      sets the ``two`` bit only for taps 110, where
                              ``one`` is set; cse_mac.sv:95 reads ``one``
                              first
7     cse_lane.sv:52          the half registers have no reset; after a reset
                              the top runs pass 0 first (cse_history.sv
                              392-408), which rewrites both half-sum sources
                              before any candidate reads them
9     cse_tile_cfg.sv:53      the entry gate closes only with the tile idle,
                              every input zero; the extra edges settle
                              registers that the 10-slot lead rewrites
18    cse_rotator.sv:70       the counter is loaded with 8 or 0 and read only
                              as nonzero; the mutant counts 8, 3, 6, 1, 4, 7,
                              2, 5, 0, still eight steps
22    cse_energy.sv:285       E is at most 2 x (2^19)^2 = 2^39, so E32 stays
                              below 2^32 and never saturates (the full-scale
                              case peaked at E32 = 0x7F010000)
====  ======================  ================================================

These are arguments from the RTL backed by simulation, not proofs. The
bar stays missed: the mutants are not changed, and the design is not
changed to remove them.

A weakness seen on the way: at the top, survivor 8 (cse_mac.sv:95, the
x2 tap term lost in tile 5, lane 0, root 0) looks reachable by ordinary
signal, yet no bench run catches it. The top meets its bar (26 of 30)
without it.
