run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
top-01,top,synth,,,,,,,"32,818 cells of the top's own (plan 16,000), 6,940 flops; tile black box"
top-02,top,place,-4.58,-9.32,,,,,"global placement after the scan_en fix; was -627.85 with scan_en timed at the functional period"
top-03,top,place,-2.32,-2.32,,,,63420,"planned tile outline 65.0 x 105.8 um, die 275.1 x 259.7 um, tiles untimed, ideal clocks"
top-03,top,place,3.81,0,,,,70576,"tile abstract 69.5 x 113.4 um, die 293.0 x 274.9 um, SS, ideal clocks"
top-04,top,place,3.81,0,,,,70576,"IR estimate VDD 0.98%, VSS 0.87% of 0.63 V (was 3.45%, 2.20%); tiles at a planning 12.6 mW"
top-05,top,place,,,,,,,"failed: inclusive west-end region for links and refiner, GPL-0305 at 12028 cells in 44 um; region removed"
top-06,top,place,5.42,0,,,,70574,"placement after the region was removed: 32,875 own cells, 6,969 flops; IR estimate VDD 1.21%, VSS 0.81%"
top-07,top,place,-1.12,-1.12,,,,67516,"rebuilt from the committed scripts with the tile abstract of 67.7 x 110.7 um: die 285.7 x 269.5 um, spine 55.0% full; IR estimate VDD 0.88%, VSS 1.27%"
tile-01,tile,synth,,,,,,5712,"46,790 cells in LVT (46,611 with SLVT mapped freely), 5,165 flops, 48 clock gates; SLVT now don't-use in synthesis"
tile-02,tile,floorplan,,,,,,,"PDN-0195: bottom VSS rail lost its vias with die = core; core inset 0.27 um above and below"
tile-03,tile,place,,,,,,,"failed: ORD-2018 after removing a tie cell, EST-0104 after the stitch, SE slew 39881 ps; fixed in the stages"
tile-04,tile,place,-365.92,-10420.95,5.84,,,5541,"energy square read_full to low_square_i, 32 cells deep; RTL reworked"
tile-05,tile,place,-10.94,-176.25,5.01,,,4687,"flat synthesis: 30,565 placed cells against 34,039 (WNS -8.36) with modules kept; flat chosen"
tile-06,tile,place,-19.58,-110.42,5.49,0,,4687,"M5 straps 0.216 um on 2.7 um, centred; IR estimate VDD 0.27%, VSS 0.26%; global route overflow 0"
tile-07,tile,place,-20.13,-81.19,6.13,,,4663,"scan_en held during global placement; 30,515 cells, 4,722 scan flops, 8 chains; IR estimate VDD 0.33%, VSS 0.29%; check and early sign-off pass"
top-08,top,place,-2.00,,20.22,,,67449,"make ci from a clean clone of 11fe64d with the final combiner and refiner: 32,094 own cells; tile rebuilt to the same -20.13 ps"
tile-08,tile,cts,1.91,0,6.43,,,5065,"tree with trimmed delay chains and scan order by clock arrival; 2,417 hold buffers (HB cells freed for hold only)"
tile-09,tile,grt,3.55,0,6.01,0,,,"density 0.66, adjustments 0.4/0.2/0.3/0.25, NDR off: GR start -30.21 ps and 213,337 um (was -124.83 ps, 224,082 um); 1,966 + 114 hold buffers at 6 ps margin"
top-09,top,cts,-110.14,-1525.99,2.04,,,,"tree with tile views from the tile tree stage; RTL fix of the sample-ready path (was -118.33 with 22-cell path); 3,817 hold buffers; misses left are lockup latch to tile scan_in in func mode"
tile-10,tile,route,12.14,0,2.88,0,0,5022.5,"routed M2-M5, 0 router violations, 0 DRC; signoff: slack, clocks, ir 0.119%, drc, lvs, gatesim pass; structure (unread valid strobes) and mutants 25/30 open"
top-10,top,grt,,,,18569,,,"global route overflow in the SRAM spine, M4 12,069 and M6 4,459 before extra iterations; 6,785 with adjustments 0.05-0.25"
top-11,top,place,37.55,0,20.41,1998,,,"spine 72.36 um with 12 um channels above and below the SRAMs: placed global route overflow 1,998 (was 15,984), die 285.7 x 293.8 um"
top-11,top,grt,-19.90,-48.68,4.18,0,,,"spine 72.36 um: tree with 188 hold buffers, global route without overflow"
top-11,top,route,,,,0,24,,"detailed route: 12,721 violations after pass 1, 1,066 after pass 2, 24 after passes 5 and 6; stopped in pass 7 at 46.9 GB of the machine's 47"
top-12,top,grt,-18.68,-33.98,4.05,0,,,"rebuild of top-11 from the re-routed tile (bit-identical): global route without overflow"
top-12,top,route,,,,0,35,,"detailed route to pass 5: 35 M3 spacing violations against the rails' 0.52 um via-stack pads; rerouting their nets gave 57; stopped"
tile-11,tile,mutants,,,,,,,"five surviving mutants simulated in all tiles over the bench runs, a 24-reset run and a full-scale case: port traces equal the real RTL's; bar 26 stays missed"
top-13,top,place,25.83,0,20.73,,,,"rail stacks of three cuts at 78 nm (M3 pads 0.196 um)"
top-13,top,grt,9.62,0,3.68,0,,,"224 hold buffers at the tree; global route without overflow"
top-13,top,route,28.49,0,-2.41,0,0,,"7 router violations after pass 5 on scan-enable nets at VSS stack pads; the six stacks removed; no router marker on a supply net; extracted in the flow"
top-13,top,eco,,,,,61,,"64 hold buffers; DRT-1231 then every signal net rerouted: 61 violations (30 shorts) after five passes; not used"
top-13,top,signoff,28.49,0,-2.41,,0,83931.3,"signoff run: SIGNOFF OPEN, 24 checks pass; open slack (hold), clocks (port skew 69.5 ps, slew 180 ps), equiv and rtl (register partners), levels; IR 1.08%, LVS pass, 0 router violations"
top-14,top,grt,1.84,0,4.60,0,,,"lockups and chain ends in RTL, register names kept in synthesis, placement blockages under the rail stacks, hold margin 12 ps; 534 hold buffers at global route"
top-14,top,route,6.89,0,2.02,0,0,,"0 router violations after three passes, no stack removed; ECO found both met and changed nothing"
top-14,top,signoff,6.89,0,2.02,,0,83931.3,"signoff run (workspace): SIGNOFF FAIL; pass: slack, port skew, equiv, rtl, crossings, drc, ir, routing; fail: lvs wells (unfilled blocked sites), clock slew 41 pins, 3 data pins at 322.9 ps, levels, record, and bench-based groups on uncommitted bench changes"
top-15,top,grt,-13.69,-99.35,11.85,0,,,"a BUFx12 for each SRAM clock pin fed from its nearest leaf's branch, 10% slew margin in repair_design; TT clock slew by estimate 58.9 ps worst, 0 pins over 60"
top-15,top,route,2.19,0,4.07,0,0,,"0 router violations after the first session's passes; blockages lifted before the fill (184); extracted setup and hold met"
top-15,top,signoff,2.19,0,4.07,,0,83931,"signoff run before the ECO: SIGNOFF FAIL; data slew and LVS wells now pass (their pending rows emptied), clock slew 61.6 ps at 9 pins at TT (was 158.6 at 41), levels read before the tile's run had written its report; 25 checks pass"
top-15,top,eco,4.85,0,5.23,,0,,"clock-slew ECO: TT list of 13 pins over 54 ps, 2 BUFx12 splitting the combiner's beat clock and the refiner's adopt clock leaves; 78 hold buffers to the 12 ps margin, 2 resized; 162 nets rerouted to 0 violations in 4 passes; TT clock slew worst 45.1 ps at 6_final"
top-15,top,signoff,4.85,0,5.23,,0,83931,"signoff run on the ECO database (commit f9b76bd): SIGNOFF OPEN, 28 checks pass, only levels open (tile OPEN on mutants); clock slew, data slew, LVS wells pass; power 112.56 mW"
tile-15,tile,signoff,12.14,0,2.88,,0,7490.2,"signoff run with the tile bench on the tile-10 layout: SIGNOFF OPEN, 26 checks pass, mutants 25 of 30 (bar 26) open; tile power 10.94 mW on its own workload"
tile-15,tile,release,12.14,0,2.88,,0,7490.2,"signoff run --release: SIGNOFF FAIL, 27 groups pass, mutants 25 of 30 (bar 26)"
top-15,top,release,4.85,0,5.23,,0,83931,"signoff run --release on the tree of c2e4757: SIGNOFF FAIL, 29 groups pass, levels fails (tile not signed off)"
top-15,top,checks,,,,,,,"own checks after the ECO: scan 17 chains, gating 97.8%, SLVT 2.1%, broadcast 7 cycles, power idle 6.6% and partial 20.3% of 91.79 mW, hand-off port arcs within 0.6 ps: pass; flat timing fails func setup on 9 scan_out ports (-26.1 ps), hold +2.9 ps"
top-16,top,place,7.62,0,20.09,,,,"scan_out inverters halfway between each chain end and its pin, 48 placement buffers on those paths removed; scan_out[0] data path 135.5 ps at placement (top-15: 503 ps)"
top-16,top,grt,2.70,0,11.67,0,,,"same tree and settings as top-15 apart from the placement change; setup after repair +2.70 ps (top-15: -13.69 ps)"
top-16,top,route,14.52,0,1.79,0,0,,"0 router violations; setup and hold on the route's extraction"
top-16,top,eco,14.87,0,6.00,,0,,"ECO as at top-15 (hold margin 12 ps): 113 cells, 215 nets rerouted; superseded by the run below"
top-16,top,eco,14.46,0,5.51,,0,,"ECO of commit f59b16e (hold margin 6 ps, result extracted and timed): round 1, 17 cells, 34 nets rerouted, met"
top-17,top,route,8.66,0,-0.98,0,0,,"clean rebuild of the tree of 2201333 (make signoff, empty build): tile and top placement equal to tile-10 and top-16; optimize_mirroring after the tree mirrored 17,646 cells against 17,644, global route repair ended at -16.68 ps"
top-17,top,eco,-4.55,0,8.39,,0,,"ECO with the 12 ps hold margin: 148 cells; two delay cells on u_refiner/report_count[3]; sign-off of its first version read -7.16 ps setup (slack FAIL); round 2 stopped with RSZ-0074"
top-17,top,eco,8.67,0,6.00,,0,,"ECO of commit f59b16e: round 1, 16 cells, 32 nets rerouted, met on its own extraction"
top-16,top,signoff,14.87,0,6.00,,0,83931,"signoff run on the first ECO database (hold margin 12 ps): SIGNOFF FAIL, 28 pass; levels read the tile's release run, which was newer (FAIL); --only levels after a new tile run gives OPEN; port skew 27.7 ps, TT clock slew 40.1 ps, IR 1.167%, power 112.55 mW"
tile-16,tile,signoff,12.14,0,2.88,,0,7490.2,"signoff run on the tile-10 layout, tree of 2201333 with the new pending text: SIGNOFF OPEN, 27 pass, mutants 25 of 30"
top-16,top,signoff,,,,,,83931,"signoff run on the ECO of f59b16e, stopped after 20 groups: routing fails (Corner_Spacing on M2 to M7 in thousands of places, EOL keep-out) and lvs gds/wires (7 database wires missing from the GDS); the ECO wrote its database after extracting, which drops the router's patches"
top-17,top,signoff,,,,,,83931,"signoff run on the ECO of f59b16e: routing and lvs fail as in top-16, stopped"
top-17,top,signoff,8.67,0,6.00,,0,83931,"signoff run in the clean clone on the ECO of f23c031: 28 pass, levels OPEN; SIGNOFF FAIL on record alone (wire length 272,520 um against 281,940 recorded at top-15 in the clone's tree)"
top-16,top,signoff,14.46,0,5.51,,0,83931,"signoff run on the ECO of f23c031: SIGNOFF OPEN, 29 pass, only levels open; port skew 27.7 ps, TT clock slew 40.1 ps, data slew 312.9 ps, IR 1.167% VDD and 0.771% VSS, DRC 0, mutants 27 of 30; record passes (figures recorded by the identical run before it)"
top-16,top,checks,,,,,,,"own checks: scan 17 chains, gating 97.8%, SLVT 2.1%, broadcast 7 cycles, hand-off arcs within 0.6 ps (scan_out clock-to-output 731.5 ps, was 1,055.9), flat timing func setup +12.1 ps and hold +2.9 ps, power full 91.73 mW, idle 6.6%, partial 20.3%: all pass"
tile-18,tile,tree,5.37,0,4.56,,,4865,"chains walked leaf by leaf (shift misses before repair 1,776 to 329), hold cells downsized: 432 HB1, 29 HB2, 14 HB3, 99 HB4 (tile-10: 1,966 HB4)"
tile-18,tile,grt,3.87,0,6.03,0,,4884,"hold cells 506 HB1, 28 HB2, 32 HB3, 61 HB4"
tile-18,tile,signoff,11.15,0,2.84,,0,7490.2,"signoff run (then with --record): SIGNOFF OPEN, 26 pass, mutants 25 of 30; cell area 4,848.4 um2 (tile-10: 5,022.5), power 10.91 mW on its own workload"
tile-18,tile,release,11.15,0,2.84,,0,7490.2,"signoff run --release on 74fef45: SIGNOFF FAIL, 27 groups pass, mutants 25 of 30 (bar 26); IR 0.127% VDD, 0.119% VSS"
top-18,top,synth,,,,,,,"synthesis on LVT alone: 32,987 cells, 0 SLVT (top-16: 5,184 of 32,661)"
top-18,top,place,-10.00,-23.17,18.67,,,67502,"LVT alone, ideal clocks (top-16: +7.62)"
top-18,top,grt,-24.10,-159.75,,0,,,"first attempt, flow of top-16: hold cells on the refiner capture_beat stems; stopped before detailed route"
top-18,top,tree,-40.01,,-0.95,,,,"second attempt, hold margin 8 ps and hold repair given the setup margin: stems buffered again; stopped at global route"
top-18,top,grt,-16.42,-86.35,-13.28,0,,68303,"setup pass after hold at the tree (-22.79) and global route; seven u_link_rx read-pointer endpoints and one refiner scan path"
top-18,top,route,6.45,0,-15.69,,0,,"extracted, 0 router violations"
top-18,top,eco,6.25,0,5.60,,0,,"ECO round 1 on the extraction: 92 cells, 183 nets; one refiner leaf split for TT clock slew"
top-18,top,signoff,6.25,0,5.61,,0,83931,"signoff run --record on 74fef45: SIGNOFF OPEN, 28 pass, only levels open; port skew 21.3 ps, TT clock slew 48.6 ps, data slew 275.4 ps, IR 0.968% VDD and 0.784% VSS, DRC 0, mutants 27 of 30"
top-18,top,checks,,,,,,,"own checks: scan 17 chains, gating 97.8%, SLVT 1.0%, broadcast 7 cycles, flat timing func setup +4.8 ps and hold +2.6 ps, power full 91.44 mW, idle 6.5%, partial 20.2%, leakage SS 4.309 mW; hand-off arcs within 0.7 ps: all pass"
top-18,top,release,6.25,0,5.61,,0,83931,"signoff run --release on 74fef45: SIGNOFF FAIL, 29 groups pass (record among them), levels fails because the tile is not signed off"
tile-19,tile,signoff,11.15,0,2.84,,0,7490.2,"rebuilt from an empty build/ on the scripts of release 1.1, every reported figure equal to tile-18's; signoff run: SIGNOFF OPEN, 27 pass, mutants 25 of 30"
top-19,top,tree,-22.79,-147.80,-0.95,,,,"release 1.1's tree stage rebuilt from an empty build/: equal to top-18; core_clk groups 590 to 755 ps at SS, 96 pairs of groups change skew by more than 30 ps from SS to FF"
top-19,top,grt,-16.87,-86.85,7.60,0,,,"release 1.1 flow: the global-route stage run twice from the same tree database with a checkpoint after each step, 8 threads: identical at every step, same DEF and guides"
top-19,top,route,-12.07,,-6.51,,,,"release 1.1 flow routed and extracted without its ECO (4 threads): worst change of skew 69.8 ps, 87 pairs over 30 ps"
top-19,top,tree,8.42,0,2.71,,,68121,"new tree: tiles on a branch of their own, groups balanced by pads, one chain for the tiles' insertion delay; worst change of skew 31.1 ps, one pair over 30 ps"
top-19,top,grt,4.42,0,7.98,0,,,"setup met at global route (top-18: -16.42, -13.28)"
top-19,top,route,15.68,0,-1.93,,0,,"extracted; the tile clock pins read 85 to 143 ps of clock slew at TT"
top-19,top,eco,15.60,0,4.12,,0,,"ECO round 1 (523 cells, 1,041 nets) left hold at -3.83 ps and named the endpoints; round 2 (107 cells, 214 nets) ran to its end"
top-20,top,tree,8.42,0,2.71,,,68144,"a buffer at each tile's clock pin and one for each tile column; mirroring in its own session: 17,156 cells"
top-20,top,grt,5.42,0,7.98,0,,68165,"no overflow; 3,952 HB1, 769 HB2, 283 HB3, 227 HB4"
top-20,top,route,16.64,0,-1.79,,0,,"extracted, 0 router violations; worst clock slew 62.5 ps at TT on five refiner registers, split by the ECO"
top-20,top,eco,16.65,0,0.67,,0,,"ECO round 1: 203 cells, 401 nets; worst change of skew 22.6 ps, no pair over 30 ps"
top-20,top,signoff,16.65,0,0.67,,0,83931,"signoff run --record on 4d3e5e3 (recorded in ca0dfad): SIGNOFF OPEN, 28 pass, only levels open; port skew 17.8 ps, TT clock slew 52.6 ps, data slew 300.2 ps, IR 0.603% VDD and 0.699% VSS, DRC 0, mutants 27 of 30, cell area 5,722.7 um2, wire 266,743 um"
tile-19,tile,release,11.15,0,2.84,,0,7490.2,"signoff run --release on ca0dfad: SIGNOFF FAIL, 27 groups pass, mutants 25 of 30 (bar 26)"
top-20,top,release,16.65,0,0.67,,0,83931,"signoff run --release on ca0dfad: SIGNOFF FAIL, 29 groups pass (record among them), levels fails because the tile is not signed off"
tile-20,tile,signoff,11.15,0,2.84,,0,7490.2,"rebuilt from an empty build/ on 4e5cbfc's tile RTL (unchanged): every figure equals tile-19; SIGNOFF OPEN, 27 pass, mutants 25 of 30 (bar 26)"
top-21,top,synth,,,,,,,"RTL of 7449bf1 (restart and link-reset mends)"
top-21,top,place,-7.15,-17.80,20.44,,,,"ideal clocks; floorplan and placement scripts of top-20"
top-21,top,tree,9.14,0,6.29,,,,"pads removed when a promoted group leaves them without a load: 198 pads, none unloaded"
top-21,top,grt,4.11,0,-3.80,0,,68223,"no overflow; worst setup path into u_link_rx's read pointer"
top-21,top,route,22.50,0,-4.64,,0,,"extracted, 0 router violations"
top-21,top,eco,22.49,0,6.04,,0,,"ECO round 1: 55 cells, 110 nets, hold at its 6 ps margin; 5,814 hold cells routed"
top-21,top,signoff,22.49,0,5.73,,0,83931,"signoff run --record: SIGNOFF OPEN, 28 pass, only levels open; mutants pass; cell area 5,765.2 um2, wire 275,710 um; flat timing setup +11.2 ps, hold +0.3 ps"
tile-20,tile,release,11.15,0,2.84,,0,7490.2,"signoff run --release on 0eec3b1: SIGNOFF FAIL, 27 groups pass, mutants 25 of 30 (bar 26)"
top-21,top,release,22.49,0,5.73,,0,83931,"signoff run --release on 0eec3b1: SIGNOFF FAIL, 29 groups pass (record among them), levels fails because the tile is not signed off"
top-22,top,synth,,,,,,,"RTL of c1381a5 (restart point after a fabric reset told by queue order)"
top-22,top,place,-3.61,-8.96,17.85,,,,"ideal clocks; floorplan and placement scripts of top-21"
top-22,top,tree,-22.54,,8.00,,,,"tree-stage repair stopped at -22.54 ps on 53 endpoints of u_link_rx's read pointer; 197 balancing pads"
top-22,top,grt,5.67,0,8.00,0,,68154,"no overflow; 237 hold buffers added"
top-22,top,route,15.60,0,-2.89,,0,,"extracted, 0 router violations"
top-22,top,eco,15.61,0,6.15,,0,,"ECO round 1: 150 cells, 288 nets, hold -2.44 ps extracted; round 2: 6 cells, 11 nets, hold +6.15 ps; 5,091 hold cells routed"
top-22,top,signoff,15.61,0,5.08,,0,83931,"signoff run --record: SIGNOFF FAIL, 27 pass, rtl fails (818 of 7195 registers unmatched, ABC at -C 100 where top-21 ran -C 3000, machine loaded at 17 to 18 on 15 cores), levels open; cell area 5,707.0 um2, wire 271,632 um; flat timing setup +11.2 ps, hold -0.5 ps"
tile-20,tile,signoff,11.15,0,2.84,,0,7490.2,"signoff run on c1381a5, layout of tile-20 kept: SIGNOFF OPEN, 27 pass, mutants 25 of 30 (bar 26)"
tile-20,tile,release,11.15,0,2.84,,0,7490.2,"signoff run --release on ce984be: SIGNOFF FAIL, 27 groups pass, mutants 25 of 30 (bar 26)"
top-22,top,release,15.61,0,5.08,,0,83931,"signoff run --release on ce984be, machine unloaded: SIGNOFF FAIL, 29 groups pass (rtl and record among them: rtl 7 of 7 at -C 3000, 2,400 s), levels fails because the tile is not signed off"
tile-20,tile,signoff,11.15,0,2.84,,0,7490.2,"signoff run again beside top-23 on the layout of tile-20: SIGNOFF OPEN, 27 pass, mutants 25 of 30 (bar 26), figures unchanged"
top-23,top,eco,14.40,0,0.87,,0,,"ECO against the tile's hold view, from round 1 on top-22's routed database: 3 rounds, 268 + 34 + 16 cells, 511 + 68 + 31 nets, 8 delay cells where the repair left a path alone; hold -5.16 ps before; 5,253 hold cells routed"
top-23,top,signoff,14.40,0,0.87,,0,83931,"signoff run --record: SIGNOFF OPEN, 28 pass, levels open; hold on the tile's hold view; cell area 5,723.2 um2, wire 273,404 um; flat timing setup +11.2 ps, hold +2.8 ps (PASS)"
