run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
bank-place-1,8902f6c (flow before commit),crag_bank,placed,-37.9,-59463.0,+27.8 (ideal clock),not run,not run,4833,bank_place_1.rst
bank-place-2a,9945222 (snake chains),crag_bank,placed,-128.1,-506.6,not read,not run,not run,not read,bank_place_2.rst
bank-place-2b,9945222,crag_bank,placed,-39.2,-151.0,not read,not run,not run,not read,bank_place_2.rst
bank-place-3,9945222 + port enable,crag_bank,placed,-1.7,-4.5,+9.2 (ideal clock),5439 congested gcells,not run,not read,bank_place_3.rst
bank-place-4,b22db50 without fence,crag_bank,placed,-4.6,-27.1,+2.8 (ideal clock),4756 congested gcells,not run,4733 (synth),bank_place_3.rst
bank-place-5,b22db50,crag_bank,placed,-2.2,-5.2,+2.0 (ideal clock),none reported,not run,4875,bank_place_3.rst
bank-place-6,b22db50 with RTL 58d2da8,crag_bank,placed,-1.7,-8.3,+3.2 (ideal clock),0 (29.4% usage),not run,3700,bank_place_4.rst
top-floorplan-1,b22db50,crag_tpf,floorplan,not timed,not timed,not timed,not run,not run,3482 (synth),top_floorplan_1.rst
bank-place-7,7e3cc50,crag_bank,placed,-1.3,n/a,n/a (ideal clock),n/a,not run,9460 (design area),bank_place_5.rst
bank-place-8,6e8e1c1,crag_bank,placed (make ci on a clean clone),-0.4,n/a,n/a (ideal clock),n/a,not run,n/a,bank_place_5.rst
bank-cts-1,84988da + column floorplan,crag_bank,clock tree,+0.4,0.0,+3.2,not run,not run,not read,bank_route_1.rst
bank-grt-1,84988da + column floorplan,crag_bank,global route (failed: GRT-0232),not read,not read,not read,1 gcell after repair,not run,not read,bank_route_1.rst
bank-grt-3,84988da + 20% reserve,crag_bank,global route (repair stalled),-364.5,-41367.9,not read,0,not run,not read,bank_route_1.rst
bank-grt-4,84988da + north pockets,crag_bank,global route (failed: GRT-0116),not read,not read,not read,2112,not run,not read,bank_route_1.rst
bank-grt-5,2cb9972,crag_bank,global route,+0.2,0.0,+5.4,0,not run,9740,bank_route_1.rst
bank-route-1,2cb9972,crag_bank,detailed route (failed: DRT-0255 on clk),n/a,n/a,n/a,0,not reached,9740,bank_route_1.rst
bank-route-2,2cb9972 + pin inside die,crag_bank,detailed route (failed: DRT-0255 on clk),-12.6 (GRT),-23.9 (GRT),+5.5 (GRT),0,not reached,not read,bank_route_1.rst
bank-route-3,2cb9972 + pins clear of the straps,crag_bank,detailed route (failed: DRT-0255 on clk),n/a,n/a,n/a,0,not reached,not read,bank_route_1.rst
bank-route-4,0e10cba (final stage without the flow's drop report),crag_bank,routed and GDS,-27.1,-1010.6,+2.3,0,0 router violations; signoff drc not read yet,9741,bank_route_1.rst
top-grt-1,working tree after 82c934c (committed with the top's flow),crag_tpf,global route (detailed route failed: DRT-0255 at bank pins),not read,not read,not read,0 (11.7% usage),not reached,153673 (with banks),none
bank-route-5,7aad88c,crag_bank,routed and GDS,+7.6 (signoff SS),0.0,+6.2 (signoff),0,0 router violations; signoff drc passes (sampled),9695,bank_route_2.rst
top-place-2,c14660b + rows in no band,crag_tpf,placement (stopped: 29779 buffers; detailed placement did not end),not read,not read,not read,not run,not run,not read,top_route_1.rst
top-grt-2,c14660b + rows 2 um from the banks,crag_tpf,global route (stopped in repair),-205.6 (tree),-19600 (tree),+10.0 (tree),24 after 50 rounds,not reached,not read,top_route_1.rst
top-grt-3,as top-grt-2 without repair,crag_tpf,global route (failed: GRT-0116),not read,not read,not read,12,not reached,not read,top_route_1.rst
top-grt-4,two-row stacks and bank-route-5 views,crag_tpf,global route (stopped: superseded),-201.9 (placed),-7158.6 (placed),not read,19 after 30 rounds,not reached,not read,top_route_1.rst
top-route-2,44a2c80 (x12 clock driver in its SDC),crag_tpf,detailed route (stopped by a router error in the 7th pass: vector<bool>::_M_fill_insert),-243.9 (GRT),-15763.7 (GRT),+10.0 (GRT repair),0,87 after the 5th pass,36919 (with banks),top_route_1.rst
top-route-2b,44a2c80 flow + detail_route.mk and repair rounds of 31f95ff,crag_tpf,detailed route of top-route-2's global route (stopped in a repair round: 2914 violations),not read,not read,not read,0,87 after pass 6,not read,top_route_2.rst
top-grt-5,top-route-2's tree + resistance-aware layers,crag_tpf,global route (stopped in repair),-110.1 (first repair round),not read,not read,0,not reached,not read,top_route_2.rst
top-cts-5,31f95ff,crag_tpf,tree stage (stopped: delay buffers still inserted),not read,not read,not read,not run,not run,not read,top_route_2.rst
top-route-3,74741f6 + detailed-route hook of 4285d0e,crag_tpf,routed and GDS; signoff run fails,-2099.7 (signoff SS); +0.27 (GRT),-152000 (signoff SS),-16.2 (signoff FF),0,3639 router violations; lvs 38 shorts,36859 (with banks),top_route_2.rst
top-grt-6,top-route-3's tree without the band blockages,crag_tpf,global route of top-route-4,+0.11 (GRT repair),0.0,not read,0,see top-route-4,not read,top_route_2.rst
top-route-4,9d2e80b (top-route-3's tree; stages run through ORFS),crag_tpf,routed and GDS; signoff: lvs passes; routing drc slack electrical ir record open,-2545 (signoff SS); +0.11 (GRT),-119200 (signoff SS),-22.2 (signoff FF),0,2 router violations; 254 M6.W.2,36853 (with banks),top_route_2.rst
eco-4,eco.tcl trials on top-route-4's routed database,crag_tpf,repair on extracted wires (stopped in route: incremental global route over 20 min; detailed route 609264 violations at a tenth of its first pass),-281 after setup repair (SPEF),not read,+10 after hold repair (SPEF),not read,not reached,not read,top_route_3.rst
top-route-5,caf5459 grid (make crag_tpf-route from the floorplan),crag_tpf,routed and GDS; signoff: routing drc lvs pass; slack electrical ir clocks open,-416.9 (signoff SS); +0.25 (GRT),-77768 (signoff SS),-50.9 (signoff FF),0 (11 extra rounds),0 router violations; drc passes (sampled),36901 (with banks),top_route_3.rst
eco-5,a660087 eco.tcl on top-route-5's routed database,crag_tpf,repair on extracted wires (stopped in the second detailed-route pass: 33547 after the first),not read,not read,not read,over 25 extra rounds,33547 after pass 0,not read,top_route_3.rst
bank-route-6,5374045,crag_bank,routed and GDS; signoff fails clocks (clock-pin slew 68.6 ps at TT on 10 pins),+9.3 (signoff SS),0.0,+7.3 (signoff FF),0,0 router violations,3895.7 (signoff cell area),top_route_4.rst
bank-route-7,0179a22,crag_bank,routed and GDS; SIGNOFF PASS,+3.1 (signoff SS),0.0,+7.5 (signoff FF),0,0 router violations; drc passes,3901.3 (signoff cell area),top_route_4.rst
top-route-6,0179a22 top tree with bank-route-6 views,crag_tpf,routed and GDS; signoff stopped after electrical and clocks (161 slew pins; clock-pin slew 67 ps at TT),-183.4 (flow SS); +0.87 (GRT),-13753.8 (flow SS),not read,0 (9 extra rounds),0 router violations after 6 passes,not read,top_route_4.rst
top-route-7,42ad7ba (top-route-6's placement and tree),crag_tpf,routed and GDS (results later overwritten),-155.7 (flow SS); +0.16 (GRT),-13081.5 (flow SS),not read,0,0 router violations,not read,top_route_4.rst
top-route-8,433cd17 (top-route-6's placement; tree and route),crag_tpf,routed and GDS; full signoff,-210.7 (flow SS); -31.1 (GRT),-20097.7 (flow SS),see record,0 (9 extra rounds),0 router violations after 6 passes,see record,top_route_4.rst
bank-route-7c,ef3d991 (make crag_bank-final from an empty build folder),crag_bank,routed and GDS; DEF equal to bank-route-7's; SIGNOFF PASS,not read,not read,not read,0,0 router violations,equal to bank-route-7,top_route_9.rst
top-route-9,ef3d991,crag_tpf,stopped in global route (7046 hold buffers after the tree; port buffers drawn from their pins),-208 (flow after the tree),not read,not read,not reached,not reached,not read,top_route_9.rst
top-route-10,0ed5374 (from synthesis),crag_tpf,routed and GDS; signoff: hold clocks lvs routing pass; slack electrical ir drc open,-200.0 (signoff SS); -63.3 (flow GRT),-7537.5 (ECO session SS),+1.1 (signoff FF),0 (extra rounds),0 router violations after 6 passes; 2 V1.S.2 markers,4859.9 (signoff cell area),top_route_9.rst
ndr-trial,tree stage of top-route-10 with spacing rule on 2626 nets,crag_tpf,stopped at once in global route (GRT-0228),not reached,not reached,not reached,edge usage 3434 over 3300,not reached,not read,top_route_9.rst
eco-10,ed12a07 repair stage on top-route-10's routed database (4 threads),crag_tpf,repaired and GDS; signoff routing fails (133 spacing markers at the clock trunk); not used,-57.2 (signoff SS),-334.8 (ECO session SS),+7.5 (signoff FF),not run,0 router violations after 4 passes; drc not run,not read,top_route_9.rst
top-route-11,2301740 (tree stage of top-route-10; wires over 200 um split after global route),crag_tpf,routed and GDS; signoff: hold clocks lvs routing levels pass; slack (SS) electrical ir drc open,-136.7 (signoff SS); -53.3 (flow GRT),-4888 (signoff SS),+0.5 (signoff FF),0,0 router violations; 2 V1.S.2 markers,5031.8 (signoff cell area),top_route_9.rst
top-route-10c,0ed5374 (make signoff from an empty build folder),crag_tpf,routed and GDS; DEF equal to top-route-10's; full signoff and checks,-200.0 (signoff SS),-7792 (signoff SS),+1.1 (signoff FF),0,0 router violations; 2 V1.S.2 markers,4859.9 (signoff cell area),top_route_9.rst
top-route-12a,782505f (from placement),crag_tpf,stopped in global route: a swap of long-wire buffers just ahead of repair_timing left the parasitics inconsistent (EST-0104),not reached,not reached,not reached,0 (first pass),not reached,not read,top_route_12.rst
eco-10b,e21aa50 repair stage with the clock trunk held at its drawn width (on top-route-10; 4 threads),crag_tpf,repaired and GDS; signoff routing and clocks pass (0 markers); slack open; not used by the final stage,-62.2 (signoff SS),not read,+7.5 (signoff FF),not run,0 router violations after 4 passes; drc not run,not read,top_route_12.rst
top-route-12,8125576 (from placement; long-wire buffers, two clock taps, route fix stage),crag_tpf,routed and GDS; signoff OPEN: routing lvs clocks levels record pass; slack (SS setup; shift hold FF) electrical ir drc open,-57.7 (signoff SS); +8.1 (flow GRT),-374 (signoff SS),+2.7 (signoff FF); -1.2 (shift FF),0,15 router violations on 3 nets left by the router and 0 after the route fix; 1 V1.S.2 marker,5598.5 (signoff cell area),top_route_12.rst
eco-12a,a2dade6 without the bank output buffers and the bank input margin; repair stage on top-route-12 with the bank views as written before (8 threads),crag_tpf,repaired and GDS; signoff slack (with those views) routing clocks pass; 1 slew; stopped in drc; flat setup SS -87.3,+4.2 (ECO session with those views); -85.3 (corrected views),not read,+3.6 (ECO session FF),0,0 router violations after 4 passes (896 first),not read,top_eco_12.rst
eco-12b,a2dade6 without the bank output buffers and the bank input margin; corrected bank views,crag_tpf,stopped in detailed route (DRT-1231 on a pin of an untouched net),-72.4 (ECO session),-123.4 (ECO session),+7.4 (ECO session FF),not reached,not reached,not read,top_eco_12.rst
eco-12c,a2dade6 without the bank input margin (12 bank outputs buffered at the pin),crag_tpf,repaired and GDS; signoff slack -67.5; electrical lvs clocks routing pass; stopped in drc,-67.5 (signoff SS),-257.8 (ECO check SS),+7.0 (ECO check FF),0,0 router violations after 4 passes,not read,top_eco_12.rst
eco-12d,a2dade6 (repair stage on top-route-12's routed database; 8 threads),crag_tpf,repaired and GDS; signoff OPEN: 26 pass; slack (SS setup on the register read return) ir drc open; flat setup SS -57.7,-58.2 (signoff SS),-306.6 (signoff SS),+7.3 (signoff FF),0,0 router violations after 4 passes (2815 first); 1 V1.S.2 marker,5612.4 (signoff cell area),top_eco_12.rst
top-route-13,e00bc4e (make signoff in a fresh clone from synthesis; register read return stage; repair stage with neighbour nets; swap stage; 8 threads),crag_tpf,routed repaired and GDS; signoff FAIL: slack (pending row left over) electrical (11 slews at FF) record (moved figures) fail; ir drc open; 25 pass; flat timing passes,+12.0 (signoff SS),0.0 (signoff SS),+6.3 (signoff FF),0 (GRT +15.2 ps),0 router violations after the repair (1457 first); 1 V1.S.2 marker,5623.2 (signoff cell area),top_route_13.rst
eco-13a,498976e (repair stage with slew twins and V1 corner repair on top-route-13's routed database; swap and final stages; sign-off at 2f13596; 8 threads),crag_tpf,repaired and GDS; signoff OPEN: 28 pass; ir open,+12.0 (signoff SS),0.0 (signoff SS),+6.3 (signoff FF),0,0 router violations after 4 passes (1367 first); drc pass,5624.1 (signoff cell area),top_route_13.rst
top-route-14,381abae (make signoff in a fresh clone from synthesis; every stage through repair swap and final; sign-off at 07105d4; 8 threads),crag_tpf,routed repaired and GDS; layout equal to eco-13a; signoff OPEN: 29 pass; ir open; bank SIGNOFF PASS,+12.0 (signoff SS),0.0 (signoff SS),+6.3 (signoff FF),0 (GRT +15.2 ps),0 router violations after the repair (1367 first); drc pass,5624.1 (signoff cell area),top_route_14.rst
tree-14,381abae with 0.128 um spacing on the tree nets (trial from top-route-13's placement through detailed route; 8 threads),crag_tpf,routed; dropped: bank clock pins 402.9 to 440.7 ps at SS (37.8 ps spread),-86.3 (flow extraction and SDC),not read,not read,0 (GRT -23.1 ps),0 router violations,not read,top_route_14.rst
eco-15,ac24936 (repair stage with the bank clock pin balance on top-route-14's routed database; swap and final stages; sign-off and checks at 6ed6360; 8 threads),crag_tpf,repaired and GDS; signoff OPEN: 29 pass; ir open; bank SIGNOFF PASS,+11.1 (signoff SS),0.0 (signoff SS),+6.3 (signoff FF),0,0 router violations after 4 passes (1528 first); drc pass,5624.3 (signoff cell area),top_route_15.rst
top-route-15,6ed6360 (make signoff in a fresh clone from synthesis; every stage through repair with the clock pin balance; swap and final; 8 threads),crag_tpf,routed repaired and GDS; layout equal to eco-15; signoff OPEN: 29 pass; ir open; bank SIGNOFF PASS,+11.1 (signoff SS),0.0 (signoff SS),+6.3 (signoff FF),0 (GRT +15.2 ps),0 router violations after the repair (1528 first); drc pass,5624.3 (signoff cell area),top_route_15.rst
bank-route-8,e187c7b (make crag_bank-final from an empty build folder; SRAM checks derated; 4 threads),crag_bank,routed and GDS; signoff FAIL: clocks (clock-pin slew 62.8 ps at TT on 6 pins of one 35-register leaf),+16.0 (signoff SS),0.0 (signoff SS),+3.8 (signoff FF),0,0 router violations,3911.9 (signoff cell area),top_route_16.rst
bank-route-9,d6f27d8 (make signoff; leaves of at most 30 registers and 18 ps hold margin from placement; swap stage of 0c62eca after the route; 4 threads),crag_bank,routed swapped and GDS; SIGNOFF PASS (29) and --release PASS; before the swap signoff FAIL setup -5.6 ps at SS on 18 endpoints,+16.6 (signoff SS),0.0 (signoff SS),+6.6 (signoff FF),0,0 router violations; drc pass,4029.4 (signoff cell area),top_route_16.rst
top-route-16,d6f27d8 (make signoff in a build folder that started empty; bank-route-9's views; 8 threads),crag_tpf,routed to the route fix with 0 violations; repair stage stopped: 102 router violations after a DRT-1231 restart (FLW-976); not signed off,+15.0 (GRT with the flow's margins); +2.7 (repair session with its margins),not read,+1.1 (repair session FF),0 (GRT),102 router violations in the repair stage's route,not read,top_route_16.rst
top-route-16b,eco.tcl as committed with this row (repair stage with a site of padding beside new cells; on top-route-16's routed database; 8 threads),crag_tpf,repair stage stopped by hand after DRT-1231 on g_entry[1].addr_q[35]/SI in its route's second pass (136 violations); addr_q[4] passed,+2.7 (repair session with its margins),not read,+1.1 (repair session FF),0,136 router violations in the second pass,not read,top_route_16.rst
top-route-16c,5376a5c and 6de81ee (repair stage with its route in sessions of its own and the swap stage keeping hold; on top-route-16's routed database; make crag_tpf-final; 8 threads),crag_tpf,repaired swapped and GDS; signoff FAIL: slack (14 register-port endpoints at SS) and record; ir open; bank SIGNOFF PASS; the layout was lost from the build folder after sign-off,-8.3 (signoff SS),-42.4 (signoff SS),+6.9 (signoff FF),0,0 router violations after one DRT-1231 restart (3140 first); drc pass,5638.7 (signoff cell area),top_route_16.rst
top-route-17,523571d (make crag_tpf-cts and make crag_tpf-final from synthesis in the build folder; bank-route-9's views; sign-off and checks at the same commit; 8 threads),crag_tpf,routed repaired swapped and GDS; signoff OPEN: 29 pass; ir open; bank SIGNOFF PASS; flat setup SS -1.1 ps (one register-port endpoint),+8.3 (signoff SS),0.0 (signoff SS),+7.4 (signoff FF),0 (GRT -10.4 ps),0 router violations after the repair (2875 first); drc pass,5600.3 (signoff cell area),top_route_17.rst
top-route-17b,bc81ec5 (flat reference and swap stages on top-route-17's repaired database; make crag_tpf-final; sign-off checks and hand-off at the same commit; 8 threads),crag_tpf,swapped and GDS (49 cells to SLVT); signoff OPEN: 29 pass; ir open; bank SIGNOFF PASS; every project check passes (flat setup SS +5.6 ps),+8.3 (signoff SS),0.0 (signoff SS),+7.4 (signoff FF),0 (top-route-17's route),top-route-17's route; drc pass,5600.3 (signoff cell area),top_route_17b.rst
