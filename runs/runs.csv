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
