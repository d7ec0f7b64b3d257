run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
grid-01,2026-12-21,before 9880d09,grid,,,,,,,Metal5 straps over the cell rows stop the grid (PDN-0179)
place-00,2026-12-21,before 9880d09,place,,,,,,,density limits left as blockages through legalization
place-01,2026-12-21,9880d09,place,-1.001,-27.558,-0.466,,,,repair of slew and load only
place-02,2026-12-21,9880d09 + setup repair,place,-1.115,-45.448,-0.435,,,,setup repair before legalization
place-03,2026-12-21,9880d09 + keep-outs,place,-0.536,-1.965,-0.479,,,,keep-outs over macros and halos
place-04,2026-12-21,2726fea,place,+1.030,0.000,-0.480,,,2689049,setup repair after legalization
place-05,2026-12-21,2726fea,place,+1.073,0.000,-0.488,0,,2690315,RTL of badfce5 with the drain in progress; trial global route
place-06,2026-12-21,2726fea without read-register step,place,+1.010,0.000,,,,2690074,read registers left to the placer
place-07,2026-12-21,d5d8d8b,place,+1.095,0.000,-0.500,,,2689729,clean checkout of the committed RTL; equivalence check passed; early sign-off partial with sdc constrained exceptions passed; check-floorplan passed
cts-01,2026-12-21,3248a29,cts,+1.236,0.000,+0.100,,,,taps padded as wholes; core tree 1.78 to 2.43 ns; port registers 0.477 ns from their mean
cts-02,2026-12-21,cc480ef,cts,+1.278,0.000,+0.100,,,,every clock gate padded on its own; core tree 2.10 to 2.44 ns; port registers 0.076 ns from their mean
cts-03,2026-12-21,a68cb80,cts,+0.859,0.000,+0.100,,,2807825,RTL of 050de23; DMA tree padded to the core latency; core tree 2.12 to 2.50 ns; DMA 2.43 to 2.44 ns
route-01,2026-12-21,3248a29 + global route with layer adjustments,groute,-0.620,-12.991,+0.095,2397,,,capacity cut 0.3 to 0.1 on Metal2 to Metal5; one round of repair
route-02,2026-12-21,43e2693,fill,+0.050,0.000,+0.110,62,0,2836320,no adjustments and repair rounds at global route; figures from the flow's nominal extraction
route-03,2026-12-21,96ad439,fill,-0.551,-30.780,-0.973,85,0,2922257,sign-off slack and electrical; hold missed in scan mode from scan_en; 29 pins over slew and 11 over load
route-04,2026-12-21,96ad439 + Metal5 straps every 16 rows and DMA tree at core latency,fill,+0.111,0.000,+0.080,211,0,2931607,RTL of 050de23; sign-off slack passed; 16 pins over slew up to 3.76 ns
route-05,2026-12-21,route-04 + nets over 800 um cut in repair,route,+0.334,0.000,+0.134,384,156,2955049,flow figures; detailed routing did not close; 335 nets over antenna ratios
route-06,2026-12-21,a68cb80,gds,-0.409,-21.540,+0.051,88,0,2919960,RTL of 050de23; full sign-off: 26 checks passed; setup and 3 slew pins missed; DRC and LVS clean
route-07,2026-12-21,a68cb80,droute,,,,363,25367,,RTL of 3d74f02; detailed routing stopped after 16 minutes with violations left
route-08,2026-12-21,ab250e1,droute,,,,,8494,,RTL of ab250e1 with the flow of a68cb80; global route reported 8535 overflow before its incremental rounds; detailed routing stopped after 49 minutes at pass 27 with violations left
place-08,2026-12-21,818700b,place,+0.629,0.000,-0.452,,,,clean checkout of the committed RTL in CI; core 2741.76 x 1829.52 um at 51.9%; dma_clk +2.235 ns; equivalence check passed; check-placed and check-floorplan passed
route-09a,2026-12-21,ec6d21c + cache channels of 140 um and nets cut at 1000 um,repair,-0.141,,+0.121,24,0,,RTL of ab250e1; flow figures with the platform's via resistance; worst path from a log way's data pins through the bank's BIST compare
route-09,2026-12-21,ec6d21c + cache channels of 160 um and nets cut at 1000 um,gds,-0.724,-93.020,+0.045,40,0,1585942,RTL of ab250e1; full sign-off in a separate checkout: 25 checks passed; setup missed at 346 endpoints (the cache's BIST compare into the sequencer); 3 pins over slew; one port without buffer; 23 clock pins over 150 ps at typical; the flow had read -0.026 ns
route-10,2026-12-21,676571c,gds,-0.066,-1.581,+0.059,8,0,1658247,RTL of 01eadfa; via resistance and corner factors as sign-off's; full sign-off: 27 checks passed; setup missed at 65 endpoints (drain slot and miss registers); the flow read -0.152 ns
route-11,2026-12-21,c30f5ce and de42c9c,skew,-0.108,,+0.076,26,0,,"RTL of 01eadfa; clock sinks relieved onto own leaves; flow figures: -0.249 ns after routed repair; the skew stage of c30f5ce (reach 0.2 ns) left -0.257 ns, that of de42c9c -0.108 ns with 92 buffers (constraints read after the wires)"
route-12,2026-12-21,44c7842,gds,-0.039,-0.104,,26,0,,RTL of 01eadfa; constraints read after the wires; flow -0.246 ns after routed repair and -0.124 ns after the skew stage; sign-off stopped after 11 checks (all passed but setup at 4 endpoints)
route-13,2026-12-21,0c640f9,gds,+0.040,0.000,+0.057,26,0,1663386,RTL of 01eadfa; skew stage with setup repair; full sign-off recorded (runs/signoff.csv): SIGNOFF PASS with 29 checks; flow +0.005 ns
route-13b,2026-12-21,5234d76,gds,+0.040,0.000,+0.057,26,0,1663386,make signoff from an empty build folder on a replaced machine: the same layout as route-13 (813940 vias; every figure that sign-off records equal to runs/signoff.csv); SIGNOFF PASS with 30 checks including the comparison with the locked limits; the own checks after it passed
route-14,2026-12-21,1d13197,gds,+0.005,0.000,+0.128,26,0,1663386,RTL of 01eadfa on the die and core fixed in the settings; DEF and netlist and SPEF equal route-13's apart from their dates; check-floorplan (54.3% placed) and check-placed and check-tree passed; flow figures
route-15,2026-12-21,37094bd,droute,,,,1205,51776,,RTL of 37094bd (the drain of cc06132) on the fixed outline; 53.6% at the start and 56.0% placed so check-floorplan failed on utilization; detailed routing stopped after 6 passes with violations left and extraction refused the layout
route-16,2026-12-21,b56271f,gds,+0.524,0.000,+0.115,6,0,1755183,RTL of d7dc0f1 on the fixed outline in a separate worktree; flow figures with no skew buffer; 53.2% at the start and 55.6% placed so check-floorplan failed on the band of 55.0%; 60 gcell edges short at the end of global routing (58 single wires into the pin edges of banks 0 and 1); three clock pins of an sg13g2_buf_1 leaf at 149.8 ps at typical in the flow's extraction
route-17,2026-12-21,5171d8d,gds,+0.601,0.000,+0.053,3,0,1763217,RTL of d7dc0f1; band of 56.5% and sg13g2_buf_2 for 26 leaf drivers; placement equal to route-16's; full sign-off: SIGNOFF FAIL with 27 checks passed and every layout check among them (clock-pin slew 112.0 ps at typical); mutants (25 of 30) and rebuilt (views of route-13) and record (figures of route-13) failed; flow +0.526 ns with no skew buffer; check-placed and check-floorplan and check-tree and four-state and scan-shift of the routed netlist passed
eco-02,2026-12-21,2528ccf,eco,,,,,0,,relocation-priority ECO on a copy of route-17's build folder (make eco rebuilt the base from scratch first and gave route-17's DEF line for line); whole sign-off stopped by the machine's memory limit after gatesim with every check before it passed except rebuilt (views of eco-01 committed then)
route-18,2026-12-21,a45c362,signoff,+0.601,0.000,+0.053,3,0,1763217,"release run: make signoff THREADS=8 SIGNOFF_FLAGS=--record from an empty build folder; DEF equal to route-17's; SIGNOFF PASS with 29 checks (lock not applicable in the worktree), recorded in runs/signoff.csv; check-placed, check-floorplan, check-tree, four-state and scan-shift passed"
eco-03,2026-12-21,a45c362,signoff,+0.087,0.000,+0.053,,0,1765442,"ECO of the release run on route-18: SIGNOFF FAIL with 29 checks passed; goals failed on cells_added 242 (at most 150), of which 126 hold buffers that padded ends already meeting hold at the routing stages' margin of 0.1 ns; 6 moved, 54 resized, 18 removed, 1039 nets rerouted"
eco-04,2026-12-21,0bd7cd6,signoff,+0.089,0.000,+0.053,,0,1764467,"ECO rerun on route-18's build folder after the hold-repair fix: make eco, make views-eco, signoff with --record: SIGNOFF PASS with 30 checks; 116 cells added, 6 moved, 19 resized, 18 removed, 629 nets rerouted; eco-checks (scan shift of the ECO netlist, four-state of the patched RTL) passed"
route-19,2026-12-21,bd8be31,signoff,+0.678,0.000,+0.039,,0,1717950,"clock gates placed at the centre of their registers before the tree: balance target 2.280 ns (about 2.79 on route-18), 664 balancing buffers (1185), latest core sink 2.672 ns at sign-off (3.109); whole make signoff in a worktree from route-18's placement, not recorded: base passed every check except rebuilt (views of route-18 committed) and record (cell area moved)"
eco-05,2026-12-21,bd8be31,signoff,+0.041,0.000,+0.022,,0,1719233,"ECO on route-19 in the same make signoff: every check passed except rebuilt and record, as for the base; 128 cells added, 5 moved, 23 resized, 20 removed, 759 nets rerouted; worst setup path from g_bank[3].u_bank.lookup_start through the patch to a way macro's A_ADDR; eco-checks passed"
eco-06,2026-12-22,b867879,signoff,+0.289,0.000,+0.022,,0,1719313,"ECO on route-19 with sizing of the paths under 0.2 ns after the repair rounds: make eco, make views-eco and the ECO sign-off in the worktree, not recorded: every check passed except rebuilt (eco-05's views committed) and record (cell area and setup moved); 128 cells added, 13 moved, 33 resized, 20 removed, 807 nets rerouted"
route-20,2026-12-22,9deedc1,signoff,+0.678,0.000,+0.039,,0,1717950,"release run: make signoff THREADS=8 SIGNOFF_FLAGS=--record from an empty build folder in a fresh worktree on a new machine; layout of route-19 again; SIGNOFF PASS with 29 checks, recorded; check-placed, check-floorplan (55.6% placed), check-tree (core 2.018 to 2.323 ns), four-state and scan shift passed; latest core sink 2.672 ns, IR 0.070%, 83.2 mW"
eco-07,2026-12-22,9deedc1,signoff,+0.289,0.000,+0.022,,0,1719313,"ECO of the release run on route-20: SIGNOFF PASS with 30 checks, recorded; 128 cells added, 13 moved, 33 resized, 20 removed, 807 nets rerouted; frozen: no change to ports, pins, pin order, outline or clock tree; scan shift of the ECO netlist and four-state of the patched RTL passed; views of both revisions equal the committed ones"
eco-08a,2026-12-22,2d688e4,signoff,+0.333,0.000,+0.039,,0,1720539,"ECO on a copy of the base rebuilt by make gds at 43742ab (layout flow of route-20), with the new flops on the clock leaves closest in arrival to their partners: SIGNOFF FAIL with 30 checks passed; goals failed on cells_added 254 (at most 150), 150 of them from the repair's first round; 38 moved, 157 resized, 20 removed, 1442 nets rerouted; port registers in scan mode 0.243 ns from the mean (eco-07: 0.447)"
eco-08,2026-12-22,68b9c8a,signoff,+0.270,0.000,+0.039,,0,1719231,"eco-08a with each repair round sizing before buffering: make eco, make views-eco, make eco-checks and the ECO sign-off with -j 4, not recorded: SIGNOFF PASS with 31 checks; 126 cells added, 10 moved, 29 resized, 20 removed, 812 nets rerouted; new flops within 0.019 ns of their partners' mean arrival; port registers 0.243 ns (scan) and 0.155 ns (func) from the mean; frozen: no change to ports, pins, outline or clock tree; scan shift and four-state passed"
route-21,2026-12-22,43742ab,gds,+0.678,0.000,+0.039,,0,1717950,"make gds THREADS=8 from an empty build folder; sign-off with --release on it (SIGNOFF PASS, 31 checks) gave route-20's figures, and its views equal the committed ones; fill timing with the fill as a grounded net: setup +0.245 ns (router's extraction), latest sink 2.848 ns without derate"
eco-09,2026-12-22,dc5a107,eco,+0.537,0.000,+0.039,,0,1719668,"ECO on route-21 with the repair sizing first and working to the routing stages' margins (setup 0.5 ns, slew and load 80%): sign-off frozen, electrical and slack only, all passed; 145 cells added, 30 moved, 69 resized, 20 removed, 1012 nets rerouted; fill timing +0.043 ns setup with the grounded fill and no pin over a limit"
route-22,2026-12-22,b66c4ef,signoff,+0.678,0.000,+0.039,,0,1717950,"release run of 1.1: make signoff THREADS=8 SIGNOFF_FLAGS=--record from an empty build folder in a fresh worktree beside the locked limits; routed DEF equal to route-21's; SIGNOFF PASS with 30 checks, recorded; own checks and fill timing passed"
eco-10,2026-12-22,b66c4ef,signoff,+0.537,0.000,+0.039,,0,1719668,"ECO of the release run of 1.1 on route-22, routed DEF equal to eco-09's: SIGNOFF PASS with 31 checks, recorded; 145 cells added, 30 moved; scan shift, four-state and fill timing passed"
eco-11,2026-12-23,abf2bd6 and later,eco,,,,,,,"release 1.1 ECO rebuilt by make RELEASE=1.1 eco with the rules for two releases on route-21, from an empty folder: patch.tcl and routed DEF equal to eco-10's byte for byte; sign-off not run again"
drain-01,2026-12-23,c6d96c0,signoff,+0.560,0.000,+0.039,,0,1718865,"base 1.2: the drain ECO on route-22 in the working build (make drain, cut file): 51 cells added, 31 moved; sign-off failed only its record check (the rates moved) before the views of 1.2 were committed; fill timing +0.227 ns with the fill as a ground net"
eco-12,2026-12-23,4d41b79,signoff,+0.538,0.000,+0.039,,0,1720251,"ECO revision 1.2: make eco on drain-01 with its routed netlist as base netlist: 137 cells added, 15 moved; sign-off failed only record (rates) and rebuilt (views of 1.2 not yet committed); the first try against the drain's synthesized netlist was stopped by the proof of the sinks"
route-23,2026-12-23,7a6263c,route,,,,,,,"release run of 1.2 from an empty build folder in a fresh worktree: route-22's routed database built again as the start of both ECOs of 1.2; not signed off on its own"
drain-02,2026-12-23,7a6263c,signoff,+0.560,0.000,+0.039,,0,1718865,"base 1.2 in the release run of 1.2 (make drain on route-23): SIGNOFF PASS with 31 checks, recorded; 51 cells added, 31 moved; views equal to those of drain-01; own checks and fill timing (+0.227 ns, ground net) passed"
eco-13,2026-12-23,7a6263c,signoff,+0.538,0.000,+0.039,,0,1720251,"ECO revision 1.2 in the release run of 1.2 (make eco on drain-02): SIGNOFF PASS with 31 checks, recorded, and the release bars (32); 137 cells added, 15 moved; views equal to those of eco-12; own checks and fill timing (+0.079 ns, ground net) passed"
route-24,2026-12-24,a16be5c,droute,-1.566,-12.555,+0.050,265,597,,"RTL of a16be5c (release of waiting sets folded into rtl/, the counters' clear and the FIFO crossings mended) on the flow of release 1.2: 265 gcell edges short at the first global route (release 1.1's RTL: 14), 327 at its end; detailed routing stopped after 15 minutes with 597 violations, 495 of them at both mouths of bank 0's channel; stopped there"
route-25,2026-12-24,377954b,signoff,+0.581,0.000,+0.066,45,0,1716263,"route-24 with the channel mouths held to 45% in global placement: 45 gcell edges short at the first global route, 71 at its end; 0 router violations; SIGNOFF PASS dory_mus with 30 checks, recorded; own checks and fill timing (+0.339 ns, ground net) passed; reset lag at the segment engine 0.487 ns (DMA) and 1.189 ns (core)"
eco-14,2026-12-24,d6759aa,signoff,+0.575,0.000,+0.020,,0,1718106,"relocation-priority ECO on route-25 (make eco): SIGNOFF PASS dory_mus_eco with 31 checks, recorded; 148 cells added, 24 moved, 62 resized, 18 removed, 2832 nets rerouted; insertion needed a second detailed-routing call on 62 nets (23f6710); a first run with the repair buffering for length at 1,000 um added 158 and failed the goals; scan shift, four-state, fill timing (+0.254 ns, ground net) and make eco-equivalence passed"
route-26,2026-12-24,e8c5d95,signoff,+0.617,0.000,+0.064,36,0,1823917,"RTL of 161d011 (segment FIFOs of 16 words, configuration pulses hold off BIST entry) on the flow of release 1.3: 36 gcell edges short at the first global route, 0 router violations; SIGNOFF PASS dory_mus with 30 checks, recorded; check-floorplan failed at 57.5% placed against 56.5% until the band was re-derived (934edc8); fill timing +0.191 ns (ground net); reset order +6.540 ns (DMA) and +7.372 ns (core) at the slow corner; rebuilt byte for byte in a fresh worktree of cc27678"
eco-15,2026-12-24,cc27678,signoff,+0.743,0.000,+0.064,,0,1825306,"relocation-priority ECO on route-26 (make eco): SIGNOFF PASS dory_mus_eco with 31 checks, recorded; 131 cells added, 13 moved, 42 resized, 23 removed, 1675 nets rerouted; its first layout (sizing to 0.5 ns) missed setup by 0.028 ns with the fill as a ground net, and the sizing step to 0.7 ns (cc27678) gave +0.181 ns; scan shift, four-state, reset order and make eco-equivalence (EQUIVALENT, exit 0) passed; rebuilt byte for byte in a fresh worktree of cc27678"
