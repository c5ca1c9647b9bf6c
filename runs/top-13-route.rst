top-13: narrower rail stacks, the top routed, supply stacks at the last violations, timing ECO
=============================================================================================

The top grid's stacks from the M2 rails to the M7 straps keep three cuts a
layer at 78 nm (``add_pdn_connect ... -max_columns 3 -cut_pitch 0.078``),
so their M3 pads are 0.196 um wide instead of 0.522 um, and their V6 cuts
46 nm apart. ``make top-route`` then ran from the floorplan on 8 threads:

===========================================  ==========  ==========
figure                                       top-12      top-13
===========================================  ==========  ==========
placement setup / hold (ideal clocks)        +37.55 ps   +25.83 ps
                                             / +20.41    / +20.73
hold buffers at the tree                     188         224
setup / TNS / hold after global-route repair -18.68 ps   +9.62 ps
                                             / -34.0     / 0 / +3.68
router violations after pass 5               35          7
===========================================  ==========  ==========

The router's passes: 11,047, 1,281, 839, 28, 10, 7 (peak 16.3 GB). The
7 were again M3 wires of scan-enable nets (50 to 63 SE pins each) against
VSS stack pads, two of them shorts through a pad::

    violation type: Short
        srcs: net:net4073 net:VSS
        bbox = (168.6960, 175.4830) - (168.7140, 175.5170) on Layer M3

Rerouting the six nets in place came back to 7 after five passes; the
router's later passes, run on the saved database in a new session on 4
threads, took 10 minutes a pass and kept 7 after the first. Both were
stopped. The route's finishing session now removes the six stacks that
the violations name (42 vias and pads; the rails keep the stacks 5.4 um
away on either side) and runs the router's checker: none of its 330
markers names a supply net, and those seen lie on lines at its own tiles'
edges (y = 167.567 um and others), which the sign-off's check leaves out.

Extracted, the routed top had +28.49 ps setup at SS and -2.41 ps hold at
FF. The ECO stage (``make top-eco``) added 64 hold buffers (181
endpoints below the 5 ps margin), took 397 cells' 804 nets off and routed
them; the router stopped on DRT-1231 (an untouched SE pin without an
access point) in its third pass, and the stage routed every signal net
again on its guides.

The final database is the route's (+28.49 ps setup, -2.41 ps hold on the
flow's extraction). Sign-off, ``signoff run signoff/cse_top.toml -j 12
--record`` on the tree of commit fdbfd86 (excerpt)::

    OPEN  slack        34 of 36 items passed
    OPEN  clocks       12 of 16 items passed
    OPEN  equiv        5 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    OPEN  rtl          4 of 6 items passed
    PASS  drc          3 of 3 items passed
    OPEN  levels       0 of 1 items passed
    SIGNOFF OPEN cse_top (not signed off): 24 passed; open: equiv, rtl, slack, clocks, levels

The first whole run, on the tree of commit 7257325, gave SIGNOFF FAIL: no
[[crossing]] entries for the links, the reset pins' shift-mode hold to
their synchronizers (-92 ps), and a pending row that no longer failed.

Flat timing (``make check-flat-timing``, both final netlists, each level's
SPEF at every tile, propagated clocks)::

    mode   corner check    WNS ps     TNS ps  failing  into tile out of tile
    func   SS     setup      12.1        0.0        0      148.0       134.6
    func   FF     hold       -2.4       -5.7        3       39.1         2.4
    shift  SS     setup     374.4        0.0        0     1830.7      2131.1
    shift  FF     hold       -2.4       -5.7        3       52.8        12.6
