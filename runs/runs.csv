run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,commit,note
r01,2026-12-20,ohp_port,synthesis,,,,,,2782.5,15601,5ce53fb,LEVEL_ENGINES 7; 7104 registers
r01,2026-12-20,ohp_port,synthesis,,,,,,2739.5,15366,5ce53fb,LEVEL_ENGINES 4; 6990 registers
r02,2026-12-20,ohp_port,detail_place,0.119,0.000,-0.007,,,3386.2,16571,41af3c5,first placement; outline 43.200 x 141.504 at 55.4% utilization
r02,2026-12-20,ohp_port,global_route,0.116,0.000,-0.007,0,,3386.2,16571,41af3c5,first placement
r03,2026-12-20,ohp_port,global_place,0.103,0.000,-0.010,,,3384.2,16347,5ce53fb,outline 41.328 x 141.504
r03,2026-12-20,ohp_port,detail_place,0.154,0.000,-0.006,,,3390.4,16393,5ce53fb,58.0% utilization; four chains 2363/2363/1189/1189
r03,2026-12-20,ohp_port,global_route,0.143,0.000,-0.006,0,,3390.4,16393,5ce53fb,
r04,2026-12-20,redshank_ohp,detail_place,-0.017,-0.135,-0.001,,,6014.3,46721,41af3c5,first top placement; die 728.136 x 160.110
r04,2026-12-20,redshank_ohp,global_route,-0.269,-0.691,-0.002,260529,,6014.3,46721,41af3c5,register and PM read buses cross the band
r05,2026-12-20,redshank_ohp,detail_place,,,,,,7836.4,,5ce53fb,units fenced by regions; legalisation failed (DPL-0036)
r06,2026-12-20,redshank_ohp,detail_place,-0.055,-1.526,-0.007,,,7194.5,62094,5ce53fb,PM slices fenced between their columns
r06,2026-12-20,redshank_ohp,global_route,-0.537,-125.555,-0.007,1334144,,7194.5,62094,5ce53fb,PM slices fenced between their columns
r07,2026-12-20,redshank_ohp,global_place,-0.012,-0.087,-0.005,,,4560.4,36280,5ce53fb,no fences; top RTL of the working tree
r07,2026-12-20,redshank_ohp,detail_place,-0.005,-0.040,-0.007,,,4831.9,38384,5ce53fb,two chains of 2269
r07,2026-12-20,redshank_ohp,global_route,-0.202,-0.334,-0.008,216216,,4831.9,38384,5ce53fb,16% of the die over capacity; worst at the north edge of u_port2
r08,2026-12-20,ohp_port,global_place,0.103,0.000,-0.010,,,3384.2,16347,5ce53fb,scan outputs through a buffer; chain ends off port registers
r08,2026-12-20,ohp_port,detail_place,0.154,0.000,-0.006,,,3390.6,16397,5ce53fb,chains 2363/2363/1189/1189
r08,2026-12-20,ohp_port,global_route,0.148,0.000,-0.006,0,,3390.6,16397,5ce53fb,
r08,2026-12-20,redshank_ohp,global_place,0.036,0.000,-0.005,,,5003.4,39571,5ce53fb,partition view of r08; top RTL of the working tree (5178 registers)
r08,2026-12-20,redshank_ohp,detail_place,0.104,0.000,-0.007,,,5314.3,42244,5ce53fb,two chains of 2589
r08,2026-12-20,redshank_ohp,global_route,-0.085,-0.165,-0.008,221932,,5314.3,42244,5ce53fb,17% of the die over capacity; rga_reg_ready from the west end to ports 7 0 6
r09,2026-12-20,redshank_ohp,global_route,0.176,0.000,,50,,,33789,416e18b,read and write buses along the strip; 22388 cells at synthesis
r10,2026-12-20,ohp_port,timing_repair,0.000,0.000,0.006,,,3713.7,19812,fda7ab3,first tree and repair in both modes at SS and FF; skew 17 ps; insertion 210 ps; hold cells 7.0%
r10,2026-12-20,ohp_port,detail_route,0.006,0.000,0.006,0,0,3758.4,20362,fda7ab3,signals on M1-M6; buffers only for hold: 304.7 um2 (8.1%) over the 8% budget; fill stopped (DPL-0050)
r11,2026-12-20,ohp_port,timing_repair,0.000,0.000,0.002,,,3581.8,18206,fda7ab3,delay cells for hold; hold cells 3.6%
r11,2026-12-20,ohp_port,detail_route,0.006,0.000,0.005,0,1,3629.5,19053,fda7ab3,hold cells 4.7%; one M1 corner-spacing marker left at an HB4xp67 input
r12,2026-12-20,ohp_port,detail_route,-0.017,-0.135,-0.002,0,0,3620.1,18800,fda7ab3,signals on M2-M6; SS libraries linked first; memory outputs miss setup through delay-cell chains
r13,2026-12-20,ohp_port,detail_route,0.007,0.000,0.005,0,0,3746.3,20224,fda7ab3,two-pass hold repair: buffers at the memory outputs; hold cells 7.1%; skew 16 ps; insertion 200 ps
r13,2026-12-20,ohp_port,signoff,0.010,,0.007,,0,3746.3,20224,fda7ab3,timing+layout: slack passes; parasitics power ir fail on scan_out[k]_buffer names; 261 ports without a buffer
r14,2026-12-20,ohp_port,detail_route,0.001,0.000,0.008,0,0,3766.8,20774,fda7ab3,725 port buffers kept by dont_touch; scan-out buffers renamed; hold cells 6.5%
r14,2026-12-20,ohp_port,signoff,0.022,,0.008,,0,3766.8,20774,fda7ab3,timing+layout: 12 pass; electrical fails on slew of scan_en's tree (332 ps against 320)
r15,2026-12-20,ohp_port,clock_tree,0.118,0.000,-0.071,,,3516.2,17484,aacc1f9,rx and tx trees of BUFx12 on M5; skew 20 ps; insertion 208 ps at SS; scan_en tree 219 buffers in 9 levels
r15,2026-12-20,ohp_port,timing_repair,0.001,0.000,0.005,,,3705.8,19884,aacc1f9,slew repair with scan_en's case analysis lifted; hold cells 5.1%
r15,2026-12-20,ohp_port,global_route,0.003,0.000,0.005,0,,3758.7,20648,aacc1f9,M2-M6 with 25% adjustment; hold cells 6.2%
r15,2026-12-20,ohp_port,detail_route,0.001,0.000,0.007,0,0,3781.5,20947,aacc1f9,after fill and final; hold cells 254.9 um2 (6.7%); skew 19.5 ps; insertion 203 ps
r15,2026-12-20,ohp_port,signoff,0.021,,0.008,,0,3781.5,20947,aacc1f9,timing+layout: 13 of 13 pass; latency 197 ps; skew 36 ps; port skew 20 ps; IR 0.30%; 10.8 mW; utilization 67.6%
r15,2026-12-20,ohp_port,signoff_decks,,,,,0,3781.5,20947,aacc1f9,drc and lvs on final.gds: both pass; 16384 markers in rules that stock blocks break (36 of 75 windows)
r16,2026-12-20,ohp_port,detail_place,0.116,0.000,-0.002,,,3441.2,17158,619268e,outline 48.096 x 141.504 from the routed area of r15 over 0.58; edge pins on M5
r16,2026-12-20,ohp_port,timing_repair,0.010,0.000,0.005,,,3746.8,20071,619268e,hold cells 5.4%; skew 12 ps
r16,2026-12-20,ohp_port,detail_route,0.013,0.000,0.006,0,0,3782.1,20584,619268e,after fill and final; hold cells 6.2%; utilization 57.3% by the layout check; placed 51.4% fails the CI floorplan check
r17,2026-12-20,redshank_ohp,clock_tree,0.177,0.000,-0.064,,,4551.0,35708,619268e,17 trees from the muxes and the scan_clk trunk; PM banks on reg_clk leaves; reg_clk insertion 620-681 ps
r17,2026-12-20,redshank_ohp,timing_repair,0.156,0.000,0.013,,,4708.2,38444,619268e,hold cells 5.9%
r17,2026-12-20,redshank_ohp,global_route,0.125,0.000,0.010,144,,6169.7,57941,619268e,stopped: 10401 buffers against switching neighbours and 9026 hold cells (14.5%)
r18,2026-12-20,redshank_ohp,timing_repair,0.157,0.000,0.008,,,4613.1,37827,619268e,cures off from the trees on; hold cells 6.8%; reg_clk insertion 634-723 ps; skew 89 ps
r18,2026-12-20,redshank_ohp,global_route,0.155,0.000,0.007,124,,5156.5,45639,619268e,38 delay cells on the scan_clk trunk; hold cells 16.5% over the 10% budget; reg_clk skew 131 ps
r18,2026-12-20,redshank_ohp,detail_route,,,,,2542,5156.5,45639,619268e,does not close: M4 at the column macros' pins beside their supply stripes; no final database
r16,2026-12-20,ohp_port,signoff,0.022,,0.006,,0,3782.1,20584,619268e,timing+layout: 11 of 13 pass; utilization 57.9%; power and ir failed on nets named like ports in the DEF
r16,2026-12-20,ohp_port,signoff_power,,,,,,3782.1,20584,619268e,power+ir after the rename: both pass; 10.8 mW; IR 0.43%; workload passes on the final netlist
r19,2026-12-20,redshank_ohp,global_route,0.131,0.000,-0.003,93,,5510.4,49573,619268e,memory abstracts pulled back 0.2 um at the pin edge; 36 delay cells on the trunk; hold cells 17.2%
r19,2026-12-20,redshank_ohp,detail_route,0.098,0.000,0.005,0,2213,5699.4,51967,619268e,after fill and final; hold cells 20.0%; reg_clk skew 102 ps and insertion 671 ps; scan_out_32/33 slew over limit
r19,2026-12-20,redshank_ohp,signoff,-0.203,,-0.217,,,5699.4,51967,619268e,"timing+layout stopped at the hard stop: placement grid power ir macros parasitics corners pass; routing fails: 1783 M4 and 430 V4 shorts to memory supply (pulled-back abstracts, taken out again); electrical fails on scan_out_32/33; slack fails on framer and fabric ports"
r16,2026-12-20,ohp_port,signoff_decks,,,,,0,3782.1,20584,e7a637e,drc and lvs on final.gds of the 48.096 um outline: both pass; 18979 markers in 11 rules that stock blocks break (36 of 75 windows)
r20,2026-12-20,redshank_ohp,global_route,0.142,0.000,0.015,172,,5236.9,46469,e4d42cc,kit's memory abstracts; M5 straps 1.64 um from pin edges; hold cells 17.7%
r20,2026-12-20,redshank_ohp,detail_route,,,,,1235,5236.9,46469,e4d42cc,stopped after 13 rounds; M4 at the backward tables' pin edges
r21,2026-12-20,ohp_port,detail_route,0.012,0.000,0.005,0,0,3800.4,20926,e4d42cc,memory column spaced 0.096 um; hold cells 6.6%; skew 17 ps; insertion 217 ps
r21,2026-12-20,ohp_port,signoff,0.030,,0.005,,0,3800.4,20926,e4d42cc,"whole run: 25 pass; structure (unread state bits, listed since) and record fail"
r21,2026-12-20,redshank_ohp,detail_route,0.015,0.000,0.005,0,8,5572.7,51223,e4d42cc,old partition; V4 blocked at the backward tables; 8 markers at abutted macros; hold cells 22.5%
r22,2026-12-20,redshank_ohp,detail_route,0.184,0.000,0.009,0,0,5261.6,44230,8ffa44a,partition of r21; trunk on partition clock pins at FF; hold repaired on extracted wires with buffers; hold cells 13.3%
r22,2026-12-20,redshank_ohp,signoff,-0.118,,-0.204,,0,5261.6,44230,8ffa44a,timing+layout+logic+lvs: port slack from the clock pin (no register of the top on port clocks)
r23,2026-12-20,redshank_ohp,detail_route,0.179,0.000,0.009,0,0,5028.0,43314,403ccf3,clock pins 90 ps ahead at FF; hold on extracted wires with delay cells; hold cells 9.3%; reg_clk insertion 638 ps
r24,2026-12-20,redshank_ohp,detail_route,0.184,0.000,0.007,0,0,4810.0,41448,403ccf3,clock nets on M6-M7: reg_clk insertion 674 ps and hold cells 10.6%; not kept
r25,2026-12-21,redshank_ohp,detail_route,0.179,0.000,0.009,0,0,5028.0,43314,403ccf3,clean make of r23; hold cells 9.3%; flat timing met in both modes at SS and FF; reg_clk insertion 638 ps; scan_clk skew 110.4 ps at SS in shift
r21,2026-12-21,ohp_port,signoff,0.030,,0.005,,0,3800.4,20926,6a48ff5,whole run with --record: SIGNOFF PASS (26 checks); mutants 29/30 and 19/20; coverage 99.3% lines and 98.6% branches
r26,2026-12-21,redshank_ohp,detail_route,0.182,0.000,0.006,0,0,5027.8,43095,ec23a9f,partition clock pins aimed 100 ps ahead at FF: flat scan_clk skew 89.6 ps at SS but flat hold -7 ps at mgmt_rdata[31] in shift at FF; not kept
r25,2026-12-21,redshank_ohp,signoff,-0.112,,-0.202,,0,5028.0,43314,403ccf3,whole run with --record: SIGNOFF OPEN (28 pass; slack open on the framer and fabric ports only); DRC and LVS pass
r27,2026-12-21,redshank_ohp,detail_route,0.186,0.000,0.009,0,0,4806.3,41249,b326c5d,reg_clk pin at the top band's height: insertion 577 ps; setup repair's area recovery kept (3089 buffers removed); hold cells 10.8%; flat shift hold -22 ps at mgmt_rdata; not kept
r28,2026-12-21,redshank_ohp,detail_route,0.186,0.000,0.005,0,0,5137.8,44882,b326c5d,r27 with setup repair on failing paths only; trunk aim 100 ps; shift output margin of the wrong sign (loosened); hold cells 10.9%; not kept
r29,2026-12-21,redshank_ohp,detail_route,0.182,0.000,0.003,0,0,5131.5,44893,b326c5d,r28 with trunk aim 90 ps and no output margin: hold cells 10.7%; not kept
r30,2026-12-21,redshank_ohp,detail_route,0.186,0.000,0.004,0,0,5243.8,44554,b326c5d,r29 with only HB3 and HB4 offered to hold repair: hold cells 12.6%; not kept
r31,2026-12-21,redshank_ohp,detail_route,0.186,0.000,0.005,0,0,5175.2,43585,b326c5d,r28 with only HB3 and HB4 offered to hold repair: hold cells 11.5%; not kept
r32,2026-12-21,redshank_ohp,detail_route,0.186,0.000,-0.004,0,0,4996.0,42657,b326c5d,r28 with hold margin 0: hold cells 8.3%; final hold -4.3 ps at ego2_data[102] in shift at FF; not kept
r33,2026-12-21,redshank_ohp,detail_route,0.181,0.000,0.005,0,0,4971.5,42365,b326c5d,r29 with hold margin 0: hold cells 7.9%; flat shift hold -12 ps at mgmt_rdata; not kept
r34,2026-12-21,redshank_ohp,detail_route,0.182,0.000,0.005,0,0,5055.2,43787,b326c5d,r33 with hold margin 2 and the loosening output margin: hold cells 9.4%; not kept
r36,2026-12-21,redshank_ohp,detail_route,0.181,0.000,0.011,0,0,5111.7,44640,b326c5d,r33 with top-flop outputs holding 80 ps longer in shift: hold cells 10.4%; not kept
r37,2026-12-21,redshank_ohp,detail_route,0.187,0.000,-0.006,0,0,4694.2,37800,b326c5d,r36 with hold repair padding only the ends under its margin (3 ps): hold cells 2.4%; flat shift hold -14 ps at ego7_wpos; sign-off hold -1.8 ps in shift at FF; not kept
r38,2026-12-21,redshank_ohp,detail_route,0.187,0.000,0.003,0,0,4759.3,38773,b326c5d,r37 with partition outputs holding 30 ps longer in shift: hold cells 3.8%; flat timing met in all four runs; scan_clk skew 94.6 ps at SS
r39,2026-12-21,redshank_ohp,detail_route,0.187,0.000,0.008,0,0,4829.3,39709,7d66cdc,r38 with the repair's hold margin at 8 ps: hold cells 5.2%; reg_clk insertion 580.9 ps; flat timing met in all four runs; flat scan_clk skew 94.5 ps at SS; layout figures all met
r40,2026-12-21,redshank_ohp,detail_route,0.187,0.000,0.008,0,0,4816.2,39523,c3b8352,r39 with the scan_clk buffers that the trunk's delay cells leave without a load removed (11) and their input nets routed again: no loadless buffer left; hold cells 4.9%
r40,2026-12-21,ohp_port,signoff,0.030,,0.005,,0,3800.4,20926,ff7a234,layout of r21 rebuilt by make; whole run with --record on the bench that checks the slot schedules: SIGNOFF PASS (26 checks); mutants 30/30 and 19/20
r40,2026-12-21,redshank_ohp,signoff,-0.112,,-0.193,,0,4816.2,39523,c3b8352,"whole run with --record: SIGNOFF OPEN (28 passed; open: slack, the four tool rows only); mutants 29/30 and 20/20; shift hold at FF +2.0 ps; IR 1.27/1.34%"
r40,2026-12-21,both,release,,,,,,,,257563b,make signoff in a fresh clone: 83 min; both levels rebuilt figure for figure; ohp_port SIGNOFF PASS; redshank_ohp SIGNOFF OPEN (tool rows only); every own check passes
r41,2026-12-21,ohp_port,signoff,0.030,,0.005,,0,3800.4,20926,c90ae65,layout of r21; bench forcing OCI and LCK and reading unlisted registers: SIGNOFF PASS (26 checks); coverage 99.43/99.29%
r41,2026-12-21,ohp_port,mutant probe,,,,,,,,c90ae65,sign-off's mutant check with --seed 2: 27/30 and 18/20 caught; survivors 4 8 14 103 106
r41,2026-12-21,ohp_port,signoff,0.030,,0.005,,0,3800.4,20926,bc5c336,bench with the backward-table sweep and test_mode capture as runs of their own: SIGNOFF FAIL on the design check (14 bench runs; at most 12)
r41,2026-12-21,redshank_ohp,mutant probe,,,,,,,,bc5c336,sign-off's mutant check with --seed 2: 23/30 (below 85%) and 16/20 caught; 11 survivors with no test yet
r41,2026-12-21,ohp_port,signoff,0.030,,0.005,,0,3800.4,20926,e421ae0,sweep and capture folded into existing runs: SIGNOFF PASS (26 checks); mutants 30/30 and 19/20; coverage 99.43/99.29%
r41,2026-12-21,redshank_ohp,signoff,-0.112,,-0.193,,0,4816.2,39523,e421ae0,layout of r40: SIGNOFF OPEN (28 passed; open: the four tool slack rows with the figures of r40); mutants 29/30 and 20/20; coverage 99.48/99.45%; shift hold at FF +2.0 ps
r42,2026-12-21,redshank_ohp,mutant probe,,,,,,,,74d67a4,sign-off's mutant check with --seed 2 after tests on every port and PM slice: 28/30 and 19/20 caught (23/30 and 16/20 on a31beda)
r42,2026-12-21,ohp_port,mutant probe,,,,,,,,74d67a4,sign-off's mutant check with --seed 2: 28/30 and 19/20 caught; survivors 4 and 103 equivalent and 14 untested as in r41
r42,2026-12-21,ohp_port,signoff,0.030,,0.005,,0,3800.4,20926,74d67a4,bench with cases on every port: SIGNOFF PASS (26 checks); mutants 30/30 and 19/20; coverage 99.43/99.29%; power 10.75 mW
r42,2026-12-21,redshank_ohp,signoff,-0.112,,-0.193,,0,4816.2,39523,74d67a4,layout of r40: SIGNOFF OPEN (28 passed; open: the four tool slack rows with the figures of r40); mutants 28/30 (new survivor 22: a source write bit in flight on port 4) and 20/20; coverage 99.48/99.45%; power 261.8 mW
r43,2026-12-21,ohp_port,signoff,0.030,,0.005,,0,3800.4,20926,9396008,source writes in flight on every port: SIGNOFF PASS (26 checks); mutants 30/30 and 19/20; coverage 99.43/99.29%; second draw 28/30 and 19/20
r43,2026-12-21,redshank_ohp,signoff,-0.112,,-0.193,,0,4816.2,39523,9396008,layout of r40: SIGNOFF OPEN (28 passed; open: the four tool slack rows with the figures of r40); mutants 29/30 (survivor 9) and 20/20; coverage 99.48/99.45%; second draw 28/30 and 19/20
r44,2026-12-22,ohp_port,signoff,0.030,,0.005,,0,3800.4,20926,e8152db,read-epoch sweep and source writes to one channel: SIGNOFF PASS (26 checks); mutants 30/30 and 19/20; coverage 99.43/99.29%; layouts rebuilt by make on a new machine with the same figures
r44,2026-12-22,ohp_port,mutant probe,,,,,,,,e8152db,second draw 28/30 and 19/20 (survivors 4 and 103 equivalent by reasoning and 14 untested as in r42); third draw 29/30 and 18/20 (survivors 11 and 92 equivalent by reasoning; 98 caught by the bench of cf59336 in a scratch build)
r44,2026-12-22,redshank_ohp,signoff,-0.112,,-0.193,,0,4816.2,39523,e8152db,layout of r40: SIGNOFF OPEN (28 passed; open: the four tool slack rows with the figures of r40) on the second run; the first ran beside the partition's and failed levels; mutants 29/30 (survivor 9) and 20/20; coverage 99.48/99.45%
r44,2026-12-22,redshank_ohp,mutant probe,,,,,,,,e8152db,second draw 29/30 and 20/20 (survivor 19 equivalent by reasoning); third draw 29/30 and 20/20 (survivor 11: service order of records and a waiting PM_CMD, unchecked)
r44,2026-12-22,ohp_port,signoff,0.030,,0.005,,0,3800.4,20926,cf59336,again on the bench with the reg_reset bound, alone: SIGNOFF PASS (26 checks); mutants 30/30 and 19/20; coverage 99.43/99.29%
r44,2026-12-22,ohp_port,mutant probe,,,,,,,,cf59336,third draw again: 29/30 and 19/20; mutant 98 caught by reg_reset; survivors 11 and 92 equivalent by reasoning
r45,2026-12-22,ohp_port,signoff,0.030,,0.005,,0,3800.4,20926,9ce1720,bench split into one initial block a test and PM_CMD timed among records: SIGNOFF PASS (26 checks); mutants 30/30 and 19/20; coverage 99.43/99.29%
r45,2026-12-22,redshank_ohp,signoff,-0.112,,-0.193,,0,4816.2,39523,9ce1720,same commit as the partition: SIGNOFF OPEN (28 passed; open: the four tool slack rows with the figures of r40); mutants 29/30 (survivor 9) and 20/20; coverage 99.48/99.45%; 58 min against 84
r45,2026-12-22,redshank_ohp,mutant probe,,,,,,,,9ce1720,second draw 29/30 and 20/20 (survivor 19 equivalent by reasoning); third draw 30/30 and 20/20 (11 caught by pm_second)
r45,2026-12-22,both,ci,,,,,,,,9ce1720,make ci in a fresh clone with an empty HOME: 15 of 15 in 885 s alone (1350 s at 8f0bd9b)
r46,2026-12-22,redshank_ohp,signoff,-0.112,,-0.193,,0,4816.2,39523,f3fb865,tool rows tried again: SIGNOFF OPEN (28 passed; open: the four tool slack rows with the figures of r40); mutants 29/30 (survivor 9) and 20/20
r46,2026-12-22,ohp_port,mutant probe,,,,,,,,afab105,scratch build of the second draw's mutated bench: mutant 14 (second-read gate enable inverted) fails backward_collision with 8 egress mismatches; unmutated passes
r46,2026-12-22,ohp_port,signoff,0.030,,0.005,,0,3800.4,20926,afab105,backward sweep held to read 2: SIGNOFF PASS (26 checks); mutants 30/30 and 19/20 (survivor 98); coverage 99.43/99.29%
r46,2026-12-22,redshank_ohp,bench probe,,,,,,,,afab105,--only bench mutants coverage on the new bench: 3 passed; mutants 29/30 (survivor 9) and 20/20; coverage 99.48/99.45%
r46,2026-12-22,both,ci,,,,,,,,213a062,make ci in a fresh clone with an empty HOME: 15 of 15 in 945 s beside the partition's sign-off run
r47,2026-12-22,both,rebuild,,,,,,,,4883120,make ohp_port-route ohp_port-views redshank_ohp-route redshank_ohp-views on a new machine: final figures equal r21 and r40 (setup 0.012 and 0.187 ns; 20926 and 39523 cells; no router violation)
r47,2026-12-22,ohp_port,signoff,0.030,,0.005,,0,3800.4,20926,4883120,SIGNOFF PASS (26 checks) on the rebuilt layout; mutants 30/30 and 19/20 (survivor 98)
r47,2026-12-22,ohp_port,mutant probe,,,,,,,,4883120,--only bench mutants --seed 2: 29/30 and 19/20 (survivors 4 and 103); survivor 14 of r44 caught
r47,2026-12-22,redshank_ohp,signoff,-0.112,,-0.193,,0,4816.2,39523,4883120,tool rows tried again: SIGNOFF OPEN (28 passed; open: the four tool slack rows with the figures of r40); mutants 29/30 (survivor 9) and 20/20; 31 minutes
r47,2026-12-22,both,own checks,0.119,,0.005,,,,,4883120,make own-checks on the rebuilt layouts: every check passed and every bad input failed; flat timing setup +0.119 and hold +0.005 ns
r47,2026-12-22,ohp_port,signoff,0.030,,0.005,,0,3800.4,20926,d348d5f,pm_second's short frames in two cells with STAT and BDI changes: SIGNOFF PASS (26 checks); mutants 30/30 and 19/20 (survivor 98)
r47,2026-12-22,both,ci,,,,,,,,d348d5f,make ci in a fresh clone with an empty HOME: 15 of 15 in 557 s beside the top's sign-off run
r47,2026-12-22,redshank_ohp,signoff,-0.112,,-0.193,,0,4816.2,39523,d348d5f,tool rows tried again on the new bench: SIGNOFF OPEN (28 passed; open: the four tool slack rows with the figures of r40); mutants 29/30 (survivor 9) and 20/20; coverage 99.48/99.45%
r47,2026-12-22,both,bench probe,,,,,,,,d348d5f,sign-off build of the bench run by hand at +seed=2 to 9: all 12 tests pass at every seed (96 runs)
r48,2026-12-23,ohp_port,route,0.021,0.000,0.006,0,0,3731.2,20342,c8b59ff,RTL repairs (clear waits 8 cycles after an rx reset; BDI after 5 frames); new run from the sources; hold +0.026 ns SS and +0.006 ns FF; hold cells 5.90%
r48,2026-12-23,ohp_port,signoff,0.036,,0.005,,0,3731.2,20342,8e0b5f9,SIGNOFF PASS (26 checks); mutants 30/30 and 19/20 (survivor 98); coverage 99.43/99.28%; bench runs 41 s in all (note)
r48,2026-12-23,redshank_ohp,route,0.180,0.000,0.008,0,0,4729.4,38013,ae6ccb1,top run 1 with the RTL of c8b59ff and the flow of ae6ccb1: flat scan_clk skew at SS 106.1 ps (limit 100)
r48,2026-12-23,redshank_ohp,route,0.165,0.000,0.008,0,0,4735.7,37964,bb29854,top run 2 with the RTL of c8b59ff: scan pins aimed 104 ps ahead: flat scan_clk skew 79.5 ps; sign-off clock slew at TT 62.3 ps at u_pm_slice2.cut[0] (limit 60)
r48,2026-12-23,redshank_ohp,route,0.147,0.000,0.008,0,0,4797.2,38865,12b84ea,top run 3 with the RTL of c8b59ff: PM banks on the leaf nearest their clock pin: clock slew met; flat scan_clk skew 103.7 ps
r48,2026-12-23,redshank_ohp,route,0.148,0.000,0.008,0,0,4763.7,38482,ace673b,top run 4: tx scan pins 90 ps and rx pins 107 ps ahead: flat scan_clk skew 80.9 ps; hold cells 4.34%
r48,2026-12-23,both,flat timing,0.135,,0.003,,,,,8e0b5f9,parasitics read before the SDC: func hold +0.026/+0.006 ns SS/FF, shift +0.022/+0.003 ns; the old order failed func FF hold by 5 ps on the same layout
r48,2026-12-23,both,ci,,,,,,,,98b0b10,make ci in a fresh clone with an empty HOME: 15 of 15 in 7.0 minutes
r48,2026-12-23,both,mutant probe,,,,,,,,8cb480f,second draw (--seed 2): ohp_port 29/30 and 19/20 (survivors 4 and 103); redshank_ohp 29/30 and 20/20 (survivor 19)
