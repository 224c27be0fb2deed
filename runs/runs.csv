run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
t01,2026-12-22,lamphun_tile,synthesis,-0.022,,,,,1830,12724,trial synthesis at SS; multiply stage 2.3% short by the synthesis timer; see tile_trial.rst
t02,2026-12-22,lamphun_tile,detailed placement,0.046,0.000,,,,3836,13960,scan flops and clock gates in; ideal clocks; 54.1% utilization; 5.0% SLVT; see tile_trial.rst
g01,2026-12-22,lamphun_gemm,global placement,-0.112,-25.3,,,,86061,30280,stand-in tile abstract 53.0 x 89.9 um; worst on scan ports; see gemm_trial.rst
t03,2026-12-22,lamphun_tile,clock tree,0.021,0.000,0.015,,,2138,14814,hold margin 15 ps; placement parasitics; 767 hold buffers; area is cell area; see lamphun_tile_first_route.rst
t03,2026-12-22,lamphun_tile,global route,0.011,0.000,0.015,0,,2151,14959,global-route parasitics; 912 hold buffers
t03,2026-12-22,lamphun_tile,sign-off,0.024,0.000,0.014,0,0,2151,14959,whole run; failed record only (no row yet); skew 8.3 ps; 56.6% utilization
t04,2026-12-22,lamphun_tile,clock tree,0.010,0.000,0.020,,,2163,15111,hold margin 20 ps; 1064 hold buffers
t04,2026-12-22,lamphun_tile,global route,0.014,0.000,0.020,0,,2166,15138,1102 hold buffers
t04,2026-12-22,lamphun_tile,sign-off,0.028,0.000,0.018,0,0,2166,15138,whole run with --record; failed mutants (top bench on the RTL as Yosys reads it); skew 8.3 ps; 57.0% utilization
t04,2026-12-22,lamphun_tile,sign-off,0.028,0.000,0.018,0,0,2166,15138,whole run again on the same layout; SIGNOFF PASS; skew 8.3 ps; 57.0% utilization
g02,2026-12-22,lamphun_gemm,detailed placement,-0.072,-0.372,,,,6161,36027,real tile 49.6 x 82.9 um; setup repair in functional mode; tile chains' scan inputs miss; area is cell area; see lamphun_gemm_first_place.rst
g03,2026-12-23,lamphun_gemm,detailed placement,0.016,0.000,,,,6132,35821,tile chains' scan wires on M6 and M7; ideal clocks; 28.1% of rows; 3.0% SLVT; see lamphun_gemm_first_place.rst
g03,2026-12-23,lamphun_gemm,clock tree,0.017,0.000,0.015,,,6545,41382,placement parasitics; tile taps 60 ps ahead of the registers' mean; 4719 hold buffers; see lamphun_gemm_first_route.rst
g03,2026-12-23,lamphun_gemm,global route,-0.018,-0.063,0.007,0,,7933,56647,global-route parasitics; 13378 buffers on nets over blocks; 3576 hold buffers
g03,2026-12-23,lamphun_gemm,detailed route,0.019,0.000,0.004,,,7933,56647,flow extraction; 0 router violations; GDS with the tile merged
g03,2026-12-23,lamphun_gemm,sign-off,0.029,,0.005,,,7933,56647,slack and electrical only (-j 4); setup at SS; hold at FF
g03,2026-12-23,lamphun_gemm,sign-off,,,,,,7933,56647,clocks only (-j 4); FAIL port_skew: one scan-port register 52.8 ps from the mean (limit 46.9); skew 99.8 ps
g04,2026-12-23,lamphun_gemm,global route,0.034,0.000,0.015,0,,6810,44555,crosstalk cures of the repair on routes off; 2 buffers on routes; 3404 hold buffers; see lamphun_gemm_clock_skew.rst
g04,2026-12-23,lamphun_gemm,detailed route,0.054,0.000,0.010,,0,6810,44555,flow extraction; skew 56.7 ps; largest tile step 15.5 ps at SS
g04,2026-12-23,lamphun_gemm,sign-off,0.061,,0.009,,,6810,44555,clocks slack electrical (-j 4); clocks PASS (skew 57.4 ps; port 20.0 ps); electrical FAIL: 5 test_mode pins up to 369 ps (limit 320)
g05,2026-12-23,lamphun_gemm,detailed route,0.049,0.000,0.011,,,6699,43189,clock trunk on M6 and M7 with matching estimates; flow extraction; skew 38.4 ps; no sign-off
g06,2026-12-23,lamphun_gemm,detailed route,0.061,0.000,0.011,,0,6787,44205,slew margin 20% at placement; flow extraction; skew 53.9 ps
g06,2026-12-23,lamphun_gemm,sign-off,0.067,,0.011,,,6787,44205,clocks slack electrical (-j 4); clocks PASS (skew 55.7 ps; port 23.6 ps); electrical FAIL: 6 test_mode pins up to 466 ps
g07,2026-12-23,lamphun_gemm,clock tree,0.002,0.000,0.015,,,6598,42122,clock trunk on M6 and M7; tree skew 12.1 ps; 5194 hold buffers
g07,2026-12-23,lamphun_gemm,global route,0.025,0.000,0.015,0,,6796,44533,12 buffers on routes with the test ports' slew repair; 2759 hold buffers; skew 59.2 ps
g07,2026-12-23,lamphun_gemm,detailed route,0.031,0.000,0.014,,0,6796,44533,flow extraction; skew 54.2 ps; largest tile step 10.3 ps at SS and 7.1 ps at FF
g07,2026-12-23,lamphun_gemm,sign-off,0.037,,0.013,,,6796,44533,clocks slack electrical (-j 4); PASS all three; skew 55.7 ps; port 20.6 ps; latency 402 ps
s01,2026-12-23,lamphun_gemm,sign-off,0.029,0.000,0.005,0,,7938,44880,commit 3734ecf at 8 threads; all checks but drc lvs coverage mutants; failed crossings ir clocks levels; see lamphun_gemm_first_signoff.rst
s02,2026-12-23,lamphun_gemm,sign-off,0.066,0.000,0.008,0,,6925,44861,commit 0ff6bd0 at 4 threads; all checks but bench drc lvs coverage mutants; failed ir only (3.42%); skew 53.6 ps; see lamphun_gemm_first_signoff.rst
g08,2026-12-23,lamphun_gemm,sign-off,,,,,,,,trial: macro M5 stripes redrawn on a routed top; ir only without the tiles' power; VDD 1.65% VSS 1.98%; see lamphun_gemm_ir_drop.rst
g09,2026-12-23,lamphun_gemm,sign-off,,,,,,,,trial: macro M5 stripes and M8 on a 5 um pitch redrawn on a routed top; ir only without the tiles' power; VDD 1.19% VSS 1.38%
g10,2026-12-23,lamphun_gemm,detailed route,,,,,0,,,commit 744828b with macro M5 stripes in the grid; 0 router violations
g10,2026-12-23,lamphun_gemm,sign-off,,,,,0,,,ir grid routing only (-j 4); PASS; drop VDD 1.66% VSS 1.99% at u_exponent_memory.macro (limit 2.25); 122 mW
g11,2026-12-23,lamphun_gemm,global route,,,,,,,,macro M5 stripes and M8 on a 5 um pitch; GRT-0116 congestion; not kept
s03,2026-12-23,lamphun_gemm,sign-off,0.053,0.000,0.009,0,1168,6817,43617,commit d38441c at 4 threads; whole run with --record; 27 passed; failed ir (VSS 2.32%) and drc (5 grid via rules); skew 39.0 ps; see lamphun_gemm_first_signoff.rst
g12,2026-12-23,lamphun_gemm,detailed route,,,,,0,,,grid of neighbouring-layer connections (M6 and M7 straps; M8/M9 2 um on 6 um); tile pins 190 ps ahead; scan inputs 100 ps in functional mode; 0 router violations
g12,2026-12-23,lamphun_gemm,sign-off,0.059,,0.012,,,,,slack clocks electrical ir (-j 4); ir FAIL VDD 3.74% at the exponent macro (one M5 to M6 via); VSS 1.81%; skew 51.3 ps; see lamphun_gemm_second_signoff.rst
g13,2026-12-23,lamphun_gemm,global route,,,,2383,,,,macro M6 stripes on a 4.32 um pitch; 2383 gcell edges over adjusted capacity; all with free tracks; M6 at 37%
g13,2026-12-23,lamphun_gemm,detailed route,,,,,0,,,0 router violations
g13,2026-12-23,lamphun_gemm,sign-off,0.110,,0.011,,,,,slack clocks electrical ir (-j 4); ir passes on both rails (VDD 1.42% VSS 1.68%) and fails on the stale pending row; skew 48.4 ps
f02,2026-12-23,lamphun_gemm,flat timing,0.028,,0.010,,,,,flat on g13 with the tile's t04 extraction; PASS every mode and corner; skew 48.5 ps SS and 43.0 ps FF; tile step 13.0 ps; IR sum VDD 1.59% VSS 1.86%
s04,2026-12-23,lamphun_gemm,sign-off,0.110,0.000,0.011,0,0,6815,44310,commit 0b532d7 at 4 threads; whole run with --record; SIGNOFF PASS (29 passed); skew 48.4 ps; IR VDD 1.42% VSS 1.68%; see lamphun_gemm_second_signoff.rst
r01,2026-12-23,both,sign-off,0.110,0.000,0.011,0,0,6815,44310,make signoff on a fresh clone of 3c3d5e8; 12 of 12 steps pass; both levels SIGNOFF PASS; figures equal to s04 and f02; see lamphun_gemm_second_signoff.rst
t05,2026-12-23,lamphun_tile,synthesis,,,,,,2289,16689,five columns per tile; 2454 flops; see five_columns.rst
t05,2026-12-23,lamphun_tile,detailed placement,0.042,0.000,,,,2550,17009,CORE_UTILIZATION 50.9; 56.9% placed; 4 chains of 612 to 614
t05,2026-12-23,lamphun_tile,sign-off,0.021,0.000,0.016,0,0,2669,18606,commit 45bc8df at 4 threads; whole run with --record; SIGNOFF PASS (26 passed); 60.2% after routing; skew 6.2 ps; IR 0.21% VDD
g14,2026-12-23,lamphun_gemm,detailed placement,-0.002,-0.002,,,,,,five columns; two memory columns; 9 B macros; see five_columns.rst
g14,2026-12-23,lamphun_gemm,global route,0.047,0.000,0.015,5440,,,,53 edges short of tracks; M6 over B macros 1 and 2; 4:1 selects fed from two staging channels
exp1,2026-12-23,lamphun_gemm,global route,,,,7839,,,,B macro M6 stripes every 8.64 um; 2 edges short of tracks; 2.8% of the die above 100%
exp2,2026-12-23,lamphun_gemm,global route,,,,3263,,,,select built per staging channel; 0 short; 1.4% above 100%
exp3,2026-12-23,lamphun_gemm,global route,0.068,0.000,0.015,196,,,,both changes; 0 short; 0.2% above 100%
g15,2026-12-23,lamphun_gemm,sign-off,0.032,,0.012,,0,,,per-channel select and B macro M6 at 8.64 um; slack clocks electrical ir (-j 8; 8 threads in the flow); ir FAIL VDD 2.87% at the exponent macro
g16,2026-12-23,lamphun_gemm,sign-off,-0.008,-0.017,0.013,,0,,,memory columns M6 at 4.32 um; slack clocks electrical ir (-j 8; 8 threads in the flow); IR 1.47%/1.41%; setup FAIL on m_axis_res_tready (six hold buffers)
g17,2026-12-23,lamphun_gemm,sign-off,0.081,,0.011,,0,,,SETUP_SLACK_MARGIN 15 (8 threads in the flow); all four checks pass; IR 1.47%/1.44%; tile pins up to 15.9 ps apart at SS
g18,2026-12-23,lamphun_gemm,global route,,,,3275,,,,taps chosen again on global routes; 0 edges short of tracks; 1.3% of the die above 100%; 4 threads from synthesis
s05,2026-12-23,lamphun_gemm,sign-off,0.077,0.000,0.012,0,0,7358,47100,layout g18 of commit 9fe5612 at 4 threads; whole run with --record; SIGNOFF PASS (29 passed); skew 41.0 ps; IR 1.47%/1.43%; 145.5 mW
f03,2026-12-23,lamphun_gemm,flat timing,0.022,,0.012,,,,,flat on s05 with t05; timing PASS in both modes; skew spread 83.2 ps SS and 40.0 ps FF; tile step 15.3 ps at FF FAIL; IR sum 1.68%/1.61%
g19,2026-12-23,lamphun_gemm,global route,,,,3275,,,,taps of tiles 4 and 6 get one more stage; every tile pin within 4 ps of the aim; flow extraction tile step 4.9 ps SS 5.9 ps FF
s06,2026-12-23,lamphun_gemm,sign-off,0.078,0.000,0.012,0,0,7358,47102,layout g19 of commit 3ac453b at 4 threads; whole run with --record; SIGNOFF PASS (29 passed); skew 43.4 ps; IR 1.47%/1.43%; 145.6 mW; see five_columns.rst
f04,2026-12-23,lamphun_gemm,flat timing,0.022,,0.012,,,,,flat on s06 with t05; timing PASS in both modes at SS and FF; skew spread 81.7 ps SS and 38.7 ps FF; tile step 5.3 ps SS 7.3 ps FF PASS; IR sum 1.68%/1.61%; scan shift through 50 chains and floorplan check pass on g19
r02,2026-12-23,both,make signoff,0.022,,0.012,,,,,fresh clone of 2db1a1b; 12 of 12 steps passed in 85 min; figures equal to t05 s06 f04; see release_1.0.rst
t06,2026-12-23,lamphun_tile,sign-off,0.021,0.000,0.016,,0,,18606,layout of t05; --release; SIGNOFF PASS (27 passed); see release_1.0.rst
s07,2026-12-23,lamphun_gemm,sign-off,0.078,0.000,0.012,,0,7358,47102,layout of s06; --release -j 8; SIGNOFF PASS (30 passed); see release_1.0.rst
f05,2026-12-23,lamphun_gemm,flat timing,0.022,,0.012,,,,,flat on s06 with t05 and the register-only boundary groups; PASS in both modes at SS and FF; see release_1.0.rst
v01,2026-12-23,both,views,,,,,,,,make views on t05 and s06; 26 views; 34 read-backs passed; stand-alone SDC slacks within 0.001 ps; tile models at most +25.4 ps setup and +1.6 ps hold optimistic against f05; see release_1.0.rst
r03,2026-12-23,both,make signoff and make views,0.022,,0.012,,,,,fresh clone of release 1.0 (3fb51af); --release at both levels; 12 of 12 steps in 47 min; figures equal to the README; views 34 of 34 read-backs in 5.7 min; see release_1.0.rst
a01,2026-12-23,both,hold census,,,,,,,,release 1.0 sign-off extractions; top 6548 hold buffers (4900 on scan SI; 4870 flop QN to SI alone); tile 1450 (962 on SI); see area_recovery.rst
a02,2026-12-23,lamphun_gemm,congestion trace,,,,3275,,,,release 1.0 global route; 97% of over-full tracks at x 85 to 145 um over B macro 1 and the feed strip; B feed 47% and loader 30% of crossings; see area_recovery.rst
a03,2026-12-23,lamphun_gemm,global route,,,,3820,,,41975,chains stitched again along the clock tree on the release 1.0 tile; 1685 hold buffers (65 on SI); 10 edges short of tracks; see area_recovery.rst
a04,2026-12-23,lamphun_tile,final,,,,,,2632,,chains along the tree with the release 1.0 outline; 610 hold buffers; 58.7% utilization after routing fails 59 to 61%; see area_recovery.rst
a05,2026-12-23,lamphun_tile,final,0.018,0.000,0.019,,,2597,17673,CORE_UTILIZATION 52.0: die 52.890 x 88.513 um; 59.8% after routing; 563 hold buffers; see area_recovery.rst
a06,2026-12-23,lamphun_gemm,global route,,,,19927,,,43457,a03 on the smaller tile; loader drifts east with the narrower die; 545 edges short; failed; see area_recovery.rst
a07,2026-12-23,lamphun_gemm,global route,,,,121501,,,,region over the loader's registers alone; readout pushed out; 15194 edges short; failed; see area_recovery.rst
a08,2026-12-23,lamphun_gemm,global route,,,,29513,,,,region over the loader and its gates' fan-in cones; failed; see area_recovery.rst
a09,2026-12-23,lamphun_gemm,global route,,,,17513,,,43854,a06 with the tile chains' wires on M4 to M7; not kept; see area_recovery.rst
a10,2026-12-23,lamphun_gemm,global route,,,,1073,,,46065,region over the whole west logic kept through the tree; clock buffers kept out of it; 5233 hold buffers; see area_recovery.rst
a11,2026-12-23,lamphun_gemm,global route,,,,61,,7271,41795,region removed before the tree; port buffers kept for the second stitch; 4 threads; 0 edges short; 1022 hold buffers; see area_recovery.rst
t07,2026-12-23,lamphun_tile,sign-off,0.022,0.000,0.018,,0,2597,17673,--record -j 8; SIGNOFF PASS (27 passed); power 6.92 mW; see release_1.1.rst
t08,2026-12-23,lamphun_tile,sign-off,0.022,0.000,0.018,,0,2597,17673,layout of t07; --release -j 4; SIGNOFF PASS (28 passed); see release_1.1.rst
s08,2026-12-23,lamphun_gemm,sign-off,0.092,0.000,0.005,61,0,7058,41795,layout of a11; --record -j 12; SIGNOFF PASS (29 passed); power 144.6 mW; see release_1.1.rst
a12,2026-12-23,both,hold census,,,,,,,,t07 and s08 extractions; top 1022 hold buffers (38 flop QN to SI alone); tile 563 (107); see area_recovery.rst
r04,2026-12-24,both,make signoff,0.022,,0.005,61,0,7058,41795,fresh clone of release 1.1 (9c43331) on a replaced machine; --release at both levels; 12 of 12 steps in 53 min; figures equal to t07 s08 f06; see release_1.1.rst
v02,2026-12-24,both,views,,,,,,,,make views and make views-boundary in r04's clone; 26 views; 34 read-backs passed; stand-alone SDC slacks within 0.001 ps; top on the tile's views setup +92.3 ps SS hold +5.2 ps FF; one boundary difference marked (+38.9 ps setup SS from scan_in[12]; port reference arrival); see release_1.1.rst
v03,2026-12-24,both,views,,,,,,,,make views at accfafe on a copy of r04's build; 34 read-backs passed; files equal to v02 but for the stand-alone SDC header's file name; see release_1.1.rst
e01,2026-12-24,lamphun_gemm,eco layout,0.092,,0.009,,,7065,41848,fresh clone of 9c43331 then the ECO commits; release 1.1 tile and top DEF equal to r04 byte for byte; make eco-gds in 62 s; 74 cells added 21 gates and 87 fillers removed 0 moved; flow timing func SS setup +92.0 ps FF hold +8.6 ps; see eco_irq.rst
e02,2026-12-24,lamphun_gemm,eco checks,,,,,,,,e01's layout; equivalence check equivalent; 50 of 50 chains shift (chain 49 236 flops); four-state on patched RTL and synthesis; floorplan check all rules; flat func SS +28.7 FF hold +9.4; register-port timing against release 1.1; see eco_irq.rst
e03,2026-12-24,lamphun_gemm,eco sign-off trial,0.092,,0.005,,0,7065,41848,ECO layout with the release bench; every layout logic and timing check passed; power and IR failed on DONE unknown to the release bench; see eco_irq.rst
s09,2026-12-24,lamphun_gemm,sign-off,0.092,,0.005,,0,7065,41848,ECO top --record at 8a373af; 28 passed and levels failed without a tile run; after the tile's sign-off (27 passed) --record --only power ir levels gave 144.6 mW; see release_1.2.rst
r05,2026-12-24,both,make signoff,0.092,,0.005,,0,7065,41848,fresh clone of release 1.2 (6502f72) beside the locked documents; --release at both levels; 13 of 13 steps in 54 min; tile SIGNOFF PASS 28; ECO top SIGNOFF PASS 31; flat func SS +28.7 FF hold +9.4; skew 76.1/36.2 ps; IR sum 1.72%/1.63%; see release_1.2.rst
v04,2026-12-24,both,views,,,,,,,,make views and make views-boundary in r05's clone; 26 views; 24 read-backs passed; top views from the ECO with reg_irq; tile views equal v03's in content; boundary mark +38.9 ps setup SS as in v02; see release_1.2.rst
n01,2026-12-24,lamphun_gemm,final,0.091,0.000,0.014,58,,6991,40983,rolled-in sources without spares for reference; flow extraction; 790 hold buffers; see spares.rst
p01,2026-12-24,lamphun_tile,final,0.024,0.000,0.018,,,2610,17780,8 spare groups (128 cells) fixed after global placement; 17652 cells without spares; 542 hold buffers; 60.1% utilization; see spares.rst
p02,2026-12-24,lamphun_gemm,final,0.078,0.000,0.010,82,,7086,42098,43 groups of the plan's grid; 319 logic cells beyond 25 um in the B band gaps; 1051 hold buffers; not kept; see spares.rst
p03,2026-12-24,lamphun_gemm,final,,,,58,,,,58 groups with the B band gaps; spare flops on the majority clock of the ten nearest flops; 1510 hold buffers; not kept; see spares.rst
p04,2026-12-24,lamphun_gemm,final,0.090,0.000,0.011,68,,7085,42384,58 groups (928 cells); spare flops on the clock of the flops around them or the ungated root; 41456 cells without spares; 703 hold buffers; see spares.rst
c01,2026-12-24,both,spare checks,,,,,,,,p01 and p04; floorplan check all rules on placed and routed layouts; spare faults 8 of 8 seen to fail at each level; equivalence of both routed netlists; 4 and 50 chains shift; see spares.rst
t09,2026-12-24,lamphun_tile,sign-off,0.024,0.000,0.019,,0,2610,17780,layout of p01; --record -j 8; SIGNOFF PASS (27 passed); power 6.93 mW; see release_1.3.rst
s10,2026-12-24,lamphun_gemm,sign-off,0.097,0.000,0.010,68,0,7100,42384,layout of p04; --record -j 12; SIGNOFF PASS (29 passed); power 144.9 mW; 34275 synthesized cells; see release_1.3.rst
f07,2026-12-24,both,flat checks,0.039,,0.012,,,,,t09 and s10 extractions; flat setup SS +39.0 ps hold FF +11.5 ps in both modes; skew 61.7 ps SS 33.4 ps FF with tile steps 4.9 and 5.3 ps; IR sum 1.66% VDD 1.39% VSS; see release_1.3.rst
a13,2026-12-24,both,hold census,,,,,,,,t09 and s10 extractions; top 703 hold buffers (338 from input ports; 29 flop QN to SI alone); tile 542 (354; 88); see release_1.3.rst
r06,2026-12-24,both,make signoff,0.097,,0.010,68,0,7100,42384,fresh clone of release 1.3 (486d4b5) beside the locked documents; --release at both levels; 18 of 18 steps in 57 min; tile SIGNOFF PASS 28; top SIGNOFF PASS 30; DEFs equal to p01 and p04; figures equal to t09 s10 f07; see release_1.3.rst
v05,2026-12-24,both,views,,,,,,,,make views and make views-boundary in r06's clone; 28 views with the spare lists; 26 read-backs passed; top on the tile's views setup +96.4 ps SS hold +9.8 ps FF; boundary marks +33.7 ps setup SS from scan_in[17] (port reference arrival); see release_1.3.rst
e04,2026-12-24,lamphun_gemm,eco layout,0.090,0.000,0.011,,,7100,42384,metal-only ID revision on release 1.3's rebuilt top (start DEF 9efd4459); 5 spares of spare_w05; 13 nets rerouted on M2-M4 in a scratch session and spliced; flow extraction SS setup +89.5 FF hold +11.4 ps; see eco_id.rst
e05,2026-12-24,lamphun_gemm,eco checks,,,,,,,,e04; floorplan check 29 of 29 with spare_used; equivalent to the patched RTL and not to release 1.3's; 50 chains shift; four-state passes; masks M2 V1 V2 M3 V3 M4; LEF pins equal; 8 faults caught; see eco_id.rst
s11,2026-12-24,lamphun_gemm,sign-off,0.097,0.000,0.010,,0,7100,42384,fix of e04 --record -j 10; SIGNOFF PASS (30 passed); frozen 17 of 17 with no exception; cells added removed moved resized 0; nets rerouted 13; power 144.9 mW; see eco_id.rst
f08,2026-12-24,both,flat checks,0.039,,0.012,,,,,s11 and the tile's sign-off; flat setup SS +39.0 ps hold FF +11.5 ps in both modes; skew 61.7 ps SS 33.4 ps FF with tile steps 4.9 and 5.3 ps; IR sum 1.66% VDD 1.39% VSS; all equal to f07; see eco_id.rst
r07,2026-12-24,both,make signoff,0.097,,0.010,68,0,7100,42384,fresh clone of release 1.4 (bc1ae39) beside the locked documents; --release; 31 of 31 steps in 105 min; tile SIGNOFF PASS 28; release 1.3 top SIGNOFF PASS 30; fix SIGNOFF PASS 31 with record 16/16; fix DEF eccc5a09 equal to e04's; see release_1.4.rst
v06,2026-12-24,both,views,,,,,,,,make views and make views-boundary in r07's clone; top from the fix; 28 views; 26 read-backs passed; top on the tile's views setup +96.4 ps SS hold +9.9 ps FF; boundary marks +33.7 ps setup SS as in v05; see release_1.4.rst
t10,2026-12-24,lamphun_tile,trial placement,0.017,0.000,,,,,18240,rolled-in RTL before the per-row operation code; synthesized at 0.833 ns with release 1.4's settings; placed in release 1.4's outline; ideal clocks; routed in the flow at 63.2% by the floorplan check; see speed_grade.rst
g20,2026-12-24,lamphun_gemm,trial placement,0.002,0.000,,,,,,rolled-in top RTL at 0.833 ns on release 1.4's tile views; ideal clocks; every group met; see speed_grade.rst
t11,2026-12-24,lamphun_tile,layout trials,0.016,,0.017,,,,,per-row operation code; three synthesis settings through routing; 61.0% 61.1% 61.6% by the floorplan check; sign-off setup at 0.833 ns +16.4 and +17.8 ps; see speed_grade.rst
t12,2026-12-24,lamphun_tile,layout trials,0.016,,0.012,,,,,aim 1 or 1.04 or 1.02 and hold margin 15 or 20 ps; 60.5% to 61.0%; t12b (aim 1.04 hold margin 20) taken at 60.7% setup +17.5 ps hold +17.5 ps; see speed_grade.rst
p05,2026-12-24,lamphun_tile,layout,,,,,0,2635,17846,release 1.5 tile (t12b's settings); DEF fff885db equal to t12b's; 60.7% by the floorplan check; SLVT 14.3%; 16 of 16 operation-code copies; pins equal release 1.4's
s12,2026-12-24,lamphun_tile,sign-off,0.017,0.000,0.017,,0,2635,17846,p05 --record -j 6 in both configurations; SIGNOFF PASS 27 at 0.937 ns and at 0.833 ns; power 6.96 and 7.80 mW; IR 0.17/0.18% and 0.18/0.20%; mutants 29/30 and 17/20 in both; see speed_grade.rst
a14,2026-12-24,both,hold census,,,,,,,,p05 and p06 sign-off extractions; tile 532 hold buffers (386 from input ports); top 674 (449 from input ports); release 1.3 (a13) 542 and 703
p06,2026-12-24,lamphun_gemm,layout,,,,67,0,7046,42029,release 1.5 top on p05's views at 0.833 ns; 67 over-full edge tracks none short; SLVT 8.9%; 58 spare groups all free; 703 pins equal release 1.4's with the supply pins' order noted
s13,2026-12-25,lamphun_gemm,sign-off,0.033,0.000,0.004,,0,7046,42029,p06 --record -j 4 in both configurations after s12's tile runs; SIGNOFF PASS 29 at 0.937 ns (setup +137.2 ps) and at 0.833 ns (+33.2 ps); hold +4.3 ps; power 145.0 and 155.9 mW; IR 1.60/1.61% and 1.80/1.81%; mutants 28/30 18/20; see speed_grade.rst
c02,2026-12-24,both,project checks,,,,,,,,p05 and p06: floorplan and scan with spare rules; spare faults 8 and 8; scan shift 4 and 50 chains; equivalence of both routed netlists; four-state; 16 operation-code copies and both merge faults; pins equal release 1.4's; SLVT adds 20.7 uW a tile and 53.3 uW at the top at TT
f09,2026-12-24,both,flat checks,-0.004,,0.010,,,,,s12 and s13 extractions at both grades; flat setup SS +100.5 ps at 0.937 ns and -3.5 ps at 0.833 ns on the operand port (sign-off +33.2 ps; listed miss); hold FF +9.9 ps; skew 66.0 ps SS 32.6 ps FF with tile steps 3.2 and 3.8 ps; IR sum 1.77/1.78% and 1.99/2.00%; see speed_grade.rst
r08,2026-12-25,both,make signoff,0.033,,0.004,67,0,7046,42029,fresh clone of ef124c6 beside the locked documents; --release -j 6; 23 of 24 steps; SIGNOFF PASS in all four configurations (tile 28 top 30); flat-timing-1200 failed as f09 (-3.5 ps operand port); DEFs equal p05 and p06; see release_1.5.rst
v07,2026-12-25,both,views,,,,,,,,make views and views-boundary on the s12 and s13 layouts (equal to r08's); 40 views with both grades' SDC; 48 of 48 read-backs; top on the tile's views setup +137.3 and +33.3 ps SS hold +4.2 ps FF; boundary marks +36.8 ps at both grades; see release_1.5.rst
k01,2026-12-25,both,clock alignment,,,,,,,,make clock-alignment on s12 and s13 extractions (release 1.5 layouts); tiles less top +47.2 ps SS (largest +52.0) +10.9 ps FF; flat reference less top-only +25.6 ps SS +5.5 ps FF; tile insertion 231.2 ps SS 127.4 ps FF from its own extraction; check FAIL as expected; see clock_alignment.rst
k02,2026-12-25,lamphun_gemm,clock alignment,,,,,,,,tile pins asked 60 ps early in the tree with early branches and RVT stages; lead 231.2 ps from the tile; flow extraction; tiles less top -2.3 ps SS (largest -7.5) -34.8 ps FF; flat reference less top -2.8 ps SS -21.2 ps FF; 2150 hold buffers in the flow; not kept; see clock_alignment.rst
k03,2026-12-25,lamphun_gemm,clock alignment,,,,,,,,as k02 with a tree of LVT buffers; tiles less top +2.5 ps SS -16.5 ps FF; flat reference +0.6 / -10.1 ps; top mean 617 ps at SS; 1325 hold buffers; not kept; see clock_alignment.rst
k04,2026-12-25,lamphun_gemm,clock alignment,,,,,,,,as k02 with residuals per tile and a 22 ps input hold guard; tiles less top +2.8 ps SS (largest +10.6) -32.7 ps FF; 2832 hold buffers; top sign-off slack at 0.833 ns setup +59.5 ps hold -11.3 ps on the operand port; not kept; see clock_alignment.rst
k05,2026-12-25,lamphun_gemm,clock alignment,,,,,,,,as k04 with repair without the clock's derates; tiles less top +4.7 ps SS -32.1 ps FF; 680 hold buffers; top sign-off slack at 0.833 ns setup +38.6 ps hold -19.8 ps on the operand port; not kept; see clock_alignment.rst
k06,2026-12-25,lamphun_gemm,clock alignment,0.027,,0.007,40,,,,release 1.5's tree with the lead from the tile and RVT stages on the leaves; tiles less top +17.1 ps SS (largest +21.6) -2.5 ps FF; flat reference +9.4 / -1.9 ps; 877 hold buffers; top sign-off slack +130.8 / +26.8 ps setup and +6.6 ps hold; flat timing at 1.2 GHz on the flow extraction setup +19.2 ps SS hold +5.4 ps FF; kept; see clock_alignment.rst
sp01,2026-12-25,both,scan shift power and IR,,,,,,,,release 1.5 routed netlists (p05 p06) with s12 and s13 extractions at 1.067 GHz; two loads of the longest chain at 5.0 ns with half the data edges toggling; shift power TT tile 2.70 mW top 45.66 mW; IR ratios 0.99 tile 1.05 top; shift IR on sign-off's scale tile 0.056/0.059% top 0.639/0.670% sum 0.695/0.729%; see shift_power.rst
sp02,2026-12-25,both,scan shift power and IR,,,,,,,,as sp01 against the 1.2 GHz sign-off runs; the same ratios and sums; see shift_power.rst
sp03,2026-12-25,both,shift faults,,,,,,,,missing activity file; tile layout without its supply wires; sign-off report with doubled drops; each caught; see shift_power.rst
m01,2026-12-25,lamphun_gemm,sign-off bench and mutants,,,,,,,,bench with random mid-compute core resets at 1.067 GHz; mutants 28/30 18/20; survivors 10 29 99 108 as before; bench 14.6 s; see tests_1.6.rst
m02,2026-12-25,lamphun_gemm,sign-off bench and mutants,,,,,,,,as m01 at 1.2 GHz; the same verdicts; bench 14.8 s; see tests_1.6.rst
m03,2026-12-25,lamphun_tile,sign-off bench and mutants,,,,,,,,tile design file now also runs core_reset; mutants 29/30 17/20; survivors 8 90 93 103; bench 1.4 s; see tests_1.6.rst
m04,2026-12-25,lamphun_tile,sign-off bench and mutants,,,,,,,,as m03 at 1.2 GHz; the same verdicts; see tests_1.6.rst
m05,2026-12-25,both,mutant bench,,,,,,,,make mutant-bench: unchanged RTL 24/24 runs pass; control mutant fails 24/24; the 8 listed survivors pass 24/24 each (listed miss); see tests_1.6.rst
m06,2026-12-25,both,four-state on routed netlists,,,,,,,,make x-check-routed on release 1.5 layouts: scan_out unknown in 600 of 600 samples at both levels (listed miss); every other output known; fault with the core reset cut caught; see tests_1.6.rst
m07,2026-12-25,lamphun_tile,bounded reset proofs,,,,,,,,48 cycles under the top's drive: tile 8 90 103 and top 29 108 proved; tile 93 and top 99 and 10 undecided after 2400 s (listed); fault without the START rule fails at cycle 39; see tests_1.6.rst
k07,2026-12-25,both,clock alignment,,,,,,,,make clock-alignment on k06's sign-off extraction with s12's tile; tiles less top +17.9 ps SS (largest +24.8) -2.5 ps FF; flat reference +9.9 / -1.9 ps; lead as built 202.8 ps SS; tile insertion in place 220.8 ps; listed as pending; see clock_alignment.rst
s14,2026-12-25,lamphun_tile,sign-off,0.017,0.000,0.017,,0,,,p05 --record -j 3 in both configurations with the bench of release 1.6; SIGNOFF PASS 27 in each; setup +17.5 ps hold +17.5 ps; power 6.96 and 7.80 mW; IR 0.165/0.175% and 0.185/0.196%; mutants 29/30 17/20; see release_1.6.rst
s15,2026-12-25,lamphun_gemm,sign-off,0.027,0.000,0.007,,0,7085,42271,k06 --record -j 4 in both configurations after s14's tile runs; SIGNOFF PASS 29 in each; setup +130.8 ps at 0.937 ns and +26.8 ps at 0.833 ns; hold +6.6 ps; power 145.1 and 156.0 mW; IR 1.67/1.75% and 1.88/1.97%; mutants 28/30 18/20; see release_1.6.rst
f10,2026-12-25,both,flat checks,0.015,,0.004,,,,,s15 and s12 extractions; flat setup SS +118.6 ps at 0.937 ns and +14.6 ps at 0.833 ns; hold FF +4.2 ps; shift setup +226.9 ps hold +4.2 ps; skew 43.7 ps SS 32.2 ps FF with tile steps 8.0 and 6.1 ps; see release_1.6.rst
a15,2026-12-25,both,hold census,,,,,,,,make hold-census on s15 and s14 extractions; top 850 hold buffers (release 1.5: 674; limit 1100) of which 563 on paths from input ports and 150 at SRAM inputs; tile 532 as before; see clock_alignment.rst
sp04,2026-12-25,both,scan shift power and IR,,,,,,,,release 1.6 layouts (p05 k06) with s14 and s15 at 1.067 GHz; 4 and 50 chains shift; shift power TT tile 2.70 mW top 45.71 mW; ratios 0.991/0.988 tile 1.054/1.063 top; shift IR on sign-off's scale tile 0.056/0.059% top 0.637/0.689% sum 0.693/0.748%; PASS; see shift_power.rst
sp05,2026-12-25,both,scan shift power and IR,,,,,,,,as sp04 against the 1.2 GHz records; the same shift figures and ratios; PASS; see shift_power.rst
r09,2026-12-25,both,make signoff,0.027,,0.007,40,0,7085,42271,fresh clone of 4738c25 beside the locked documents; --release -j 6; SIGNOFF PASS in all four configurations (tile 28 top 30); 27 of 29 steps; failed x-check-routed (scan_out) and clock-alignment (+17.9 ps SS) as listed; tile DEF fff885db equal p05; top DEF 1e5f95e7 equal k06; see release_1.6.rst
v08,2026-12-25,both,views,,,,,,,,make views in r09's clone; 40 views with both grades' SDC; 48 of 48 read-backs; top on the tile's views setup +131.0 and +27.0 ps SS hold +6.6 ps FF; see release_1.6.rst
tc01,2026-12-25,lamphun_tile,clock tree report,,,,,,27.2,114,make tile-clock-reports on p05 rebuilt (DEF fff885db); 6_final insertion with derate SS 231.2 FF 127.4 TT 165.0 ps (FF/SS 0.551) equal to the lead files; 4_cts 244.8/134.4 ps; register skew 6.9 ps SS 10.6 ps FF; levels 5 to 6; 112 RVT buffers and 2 ICGx1 (area and cells of the tree); clock power TT 0.891/0.999 mW with s14 workload activity; see tile_clock.rst
m08,2026-12-25,lamphun_tile,reset proofs by steps,,,,,,,,make reset-proofs-induction on c949f75: tile 93 gemm 99 gemm 10 and the tile east of a mutant pass all five steps by k-induction of length 3 unbounded; 66 120 57 and 107 s with the reach check; reach at cycle 39 in each; m07's east code rule for tile 93 fails at cycle 36; mutant 19 fails step 2 at cycle 1 (make reset-proofs-induction-fault); see proofs_1.7.rst
c03,2026-12-25,lamphun_tile,scan outputs,,,,,,,,tile built from these sources to 6_final at the 1.2 GHz grade with release 1.6's clock tree; 4 scan_out gates; chains 618 618 618 616; floorplan check 0 failed on 3_3 and 6_final (60.3% routed); flow check 0 findings; scan gate faults 3 of 3 on both; shift 4 chains pass and 4 of 4 fail at 0 with test_mode at 0 (release tile p05 misses all 4); x-check-routed-tile pass (p05 fails on scan_out); equivalence with and without scan_out at 3_3 and 6_final (p05 not equivalent at scan_out[0]); pins equal release 1.4's; the flow's tree estimate +4.5 ps SS and +20.0 ps hold FF; see scan_outputs.rst
c04,2026-12-25,lamphun_gemm,scan outputs,,,,,,,,top placed on c03's placed views as CI builds it; 18 scan_out gates on chains 32 to 49; floorplan check 0 failed; scan gate faults 3 of 3; equivalence at 3_place with and without scan_out (k06 not equivalent at scan_out[32]); see scan_outputs.rst
c05,2026-12-25,both,scan outputs,,,,,,,,top routed on c03's routed views; 18 gates in 6_final; floorplan check 0 failed; scan gate faults 3 of 3; shift 50 chains pass and 50 of 50 fail at 0 with test_mode at 0; x-check-routed pass at both levels and its fault fails; equivalence with and without scan_out; pins equal release 1.4's; gate 56.5 ps at SS in shift; see scan_outputs.rst
c06,2026-12-25,both,make ci,,,,,,,,fresh build folder with the scan gate faults and tile-equiv-scan-out added; 15 of 15 steps passed in 1023 s at TOOL_THREADS=4 beside other sessions' runs; the two new runs took 28 s and about 40 s; see scan_outputs.rst
tc02,2026-12-25,lamphun_tile,clock tree trials,,,,,,,,own tree built ahead of the tree step on placement estimates; p05's and the release tile's placements; SLVT throughout 148.7/96.7 ps ratio 0.650; LVT throughout 167.0/102.6 ps 0.614; SLVT gates over LVT with an LVT pin buffer and the array's gate driving its branches 165.5/103.6 ps 0.626 spread 10.9 ps; slower gates or leaves lower the ratio by 0.003 to 0.010 for 14 to 26 ps; see tile_clock.rst
tc03,2026-12-25,lamphun_tile,layout,0.009,,0.018,,,,,first own tree through the flow on release 1.6's scan outputs; insertion 152.2/96.1 ps ratio 0.631 skew 11.9 ps; sign-off electrical failed: core_clk meets logic with no buffer; see tile_clock.rst
tc04,2026-12-25,lamphun_tile,layout and sign-off,0.018,,0.015,,0,,,tc03 with a buffer under the clock pin; insertion 155.8/98.7 ps ratio 0.634; SIGNOFF PASS 27 at 1.067 GHz; top runs k11 and k12 on its views; see tile_clock.rst
p07,2026-12-25,lamphun_tile,layout,0.012,,0.018,,0,2622,17779,release 1.7 tile: own clock tree and the scan outputs gated by test_mode beside their port buffers; synthesized netlist equal to release 1.5's (c5e64014); insertion 155.1/97.8 ps ratio 0.631; 542 hold buffers; 59.7% in the flow's report
tc05,2026-12-25,lamphun_tile,clock tree report,,,,,,23.6,85,make tile-clock-reports on p07; insertion SS 155.1 FF 97.8 ps ratio 0.631 (placed 165.0/103.2 ps 0.625) equal to the lead files; skew 8.7 ps SS 9.3 ps FF; 83 buffers and 2 ICGx8DC; clock power TT 0.907/1.017 mW of 7.003/7.847 mW with s16's activity; see tile_clock.rst
s16,2026-12-25,lamphun_tile,sign-off,0.018,0.000,0.018,,0,2622,,p07 --record -j 4 in both configurations; SIGNOFF PASS 27 in each; setup +18.0 ps hold +18.1 ps; power 6.94 and 7.78 mW; an earlier run with the scan gates in the port buffers' place failed electrical on scan_out[0] to [2]; see release_1.7.rst
k08,2026-12-25,lamphun_gemm,clock alignment,,,,,,,,top on tc03's tile; tree builder's leaves with one stage land 25 to 33 ps after the aim; top registers' mean 395 ps on placement estimates; see clock_alignment.rst
k09,2026-12-25,lamphun_gemm,clock alignment,,,,,,,,as k08 with +75 ps clock latency on each tile pin built as skew; leaves 111 to 118 ps after the aim; see clock_alignment.rst
k10,2026-12-25,lamphun_gemm,clock alignment,,,,,,,,as k08 with -75 ps on each tile pin; leaves 41 to 48 ps ahead of the aim; see clock_alignment.rst
k11,2026-12-25,both,clock alignment,,,,,,,,top on tc04's tile with SLVT and LVT stages; tiles less top -8.2 ps SS (largest -10.5) +7.6 ps FF (+10.4); flat reference -6.3/+3.0 ps; top branch ratio 0.70 to 0.71 against 0.642 for the top's registers; see clock_alignment.rst
k12,2026-12-25,both,clock alignment,,,,,,,,k11 with RVT stages and per-tile residuals; -1.0 ps SS (-2.2) +0.8 ps FF (+2.5); flat reference -2.5/-1.3 ps; PASS on tc04's tile; see clock_alignment.rst
k13,2026-12-25,both,clock alignment,,,,,,,,release tile with the scan gates in the port buffers' place; RVT stages; +3.0 ps SS (+5.0) +5.7 ps FF (+8.8); top registers' ratio 0.615; see clock_alignment.rst
k14,2026-12-25,both,clock alignment,,,,,,,,p07 with RVT delay-cell stages; +7.7 ps SS (+15.8) -7.0 ps FF (-11.5); top registers' ratio 0.660; a delay cell at a tile pin slowed the tile's first buffer by 10 ps; see clock_alignment.rst
k15,2026-12-25,both,clock alignment,,,,,,,,p07 with LVT stages and residuals of k14; +0.1 ps SS (-3.8) -0.8 ps FF (-7.4); tiles 2 6 7 beyond 5 ps at FF; see clock_alignment.rst
k16,2026-12-25,both,clock alignment,,,,,,,,k15 with SLVT stages for tile 2 and RVT for tiles 6 and 7; -0.3 ps SS (-2.9) -2.4 ps FF (-5.0); see clock_alignment.rst
k17,2026-12-25,both,clock alignment,,,,,,,,k16 with residuals that split each tile's SS and FF offsets; +2.2 ps SS (+5.3) -0.7 ps FF (-1.8); see clock_alignment.rst
k18,2026-12-25,both,clock alignment,,,,,,,,k17 with tiles 1 and 4 moved; +3.0 ps SS (+9.1) -0.6 ps FF (-4.8); each stage's threshold change measured at both corners; tile_clock_trim.py foretold 2.8 ps at most; see clock_alignment.rst
k19,2026-12-25,both,clock alignment,,,,,,,,k18 with 13 of 29 stages given the threshold from k18 on the routed top; +0.4 ps SS (+2.3) -1.0 ps FF (-2.9); flat reference -1.0/-1.8 ps; PASS at both corners on the flow's extraction; see clock_alignment.rst
s17,2026-12-25,lamphun_gemm,sign-off,0.059,0.000,0.002,,0,7121,,k19's layout (hold repair at 15 ps) --record -j 4 in both configurations; SIGNOFF PASS 29 in each; setup +163.2 ps at 0.937 ns and +59.2 ps at 0.833 ns; hold +1.8 ps; power 152.7 and 163.7 mW; its record was not kept since the layout changed; see release_1.7.rst
f11,2026-12-25,both,flat checks,0.019,,-0.002,,,,,s17's extraction with s16's tile; flat hold at FF -2.0 ps on s_axis_op_tdata[41] into input_data[41] (flow extraction +0.2 ps); setup +19.1 ps at 0.833 ns; skew 24.3 ps SS 32.5 ps FF with tile steps 5.0 and 4.5 ps; see clock_alignment.rst
k20,2026-12-25,both,clock alignment,,,,,,,,top with hold repair at 20 ps on p07; +2.3 ps SS (+5.8) -0.6 ps FF (-3.9); stage threshold changes measured; flat hold at FF +2.6 ps on the flow's extraction; see clock_alignment.rst
k21,2026-12-25,both,clock alignment,,,,,,,,k20 with each stage's threshold from k20 (17 changed); -0.1 ps SS (-1.9) -1.0 ps FF (-2.5); flat reference -1.2/-1.7 ps; flat hold at FF +2.7 ps on the flow's extraction; 943 hold buffers in the flow; PASS; the release layout; see clock_alignment.rst
k22,2026-12-25,lamphun_gemm,hold margin trial,,,,,,,,hold repair at 30 ps: flat hold at FF +11.9 ps on the flow's extraction but 11404 hold buffers in the flow; not kept; see clock_alignment.rst
c07,2026-12-25,both,make ci,,,,,,,,fresh clone of 610acca with an empty HOME; 15 of 15 steps in 16.2 min at TOOL_THREADS=4 beside two sign-off runs
s18,2026-12-25,lamphun_gemm,sign-off,0.056,0.000,0.004,72,0,7138,42637,k21's layout --record -j 7 in both configurations (lock not compared in the working copy); SIGNOFF PASS 28 in each; setup +159.6 ps at 0.937 ns and +55.6 ps at 0.833 ns; hold +4.4 ps; power 146.1 and 157.1 mW; IR 1.477/1.293% and 1.654/1.452%; mutants 28/30 18/20; see release_1.7.rst
a16,2026-12-25,both,hold census,,,,,,,,make -j 4 hold-census on s18's and s16's extractions; top 1078 hold buffers (release 1.6: 850; limit 1100); tile 542 (532); see release_1.7.rst
p08,2026-12-25,lamphun_gemm,layout,0.056,,0.004,72,0,7138,42637,release 1.7 top (k21): the tiles' stages with thresholds from k20 and hold repair at 20 ps; 18 scan output gates; 72 over-full edge tracks none short
r10,2026-12-25,both,make signoff,0.019,,-0.0002,72,0,7138,42637,fresh clone of 3bcb15a (brought to a622c88 for the top's steps) beside the locked documents; --release SIGNOFF_JOBS=6 CHECK_JOBS=4; tile SIGNOFF PASS in both configurations; top failed only its record on power (the 1.2 GHz tile's run counted at both grades); flat hold at FF -0.2 ps on the operand port (a listed miss); skew 25.5/31.1 ps; IR sums 1.682/1.510% and 1.884/1.695%; clock alignment PASS at SS (-0.8 ps largest -3.5) and FF (-2.0 ps largest -3.5); tile DEF 55afcf03 top DEF 62dda0ba; see release_1.7.rst
v09,2026-12-25,both,views,,,,,,,,make views in r10's clone; 40 views; 57 checks and read-backs passed none failed; top on the tile's views setup +159.8 and +55.8 ps hold +4.3 ps; views-boundary at both grades no difference beyond the clock uncertainty; see release_1.7.rst
r10b,2026-12-25,lamphun_gemm,sign-off,0.056,0.000,0.004,,0,7138,42637,r10's clone at 759cbe2 (each grade names its tile run); signoff run --release --out build/signoff/release_gemm and release_gemm_1200 -j 5; SIGNOFF PASS 30 in both configurations with the record; see release_1.7.rst
sp06,2026-12-25,both,scan shift power and IR,,,,,,,,r10's shift steps at 1.067 GHz on the release layouts; tile 2.66 mW top 45.67 mW; ratios 0.99/0.99 and 1.03/1.02; shift IR on sign-off's scale tile 0.059/0.063% top 0.642/0.627% sum 0.701/0.690%; PASS; estimates
b01,2026-12-26,lamphun_gemm,RTL simulation,,,,,,,,make sim TEST=workload at 5794c3b seed 1; BENCH PASS; four K = 64 packets at full rate with tready at 1; A beats wait 124 and the first two B beats 2 a packet; packet 0 781 beats in 907 cycles; one packet and one result packet every 2706 cycles (cycles of the result packets from a monitor beside the bench not in the repository); see stream_rate.rst
b02,2026-12-26,lamphun_gemm,RTL simulation,,,,,,,,make sim TEST=kvals at 5794c3b seed 1; BENCH PASS; A beats wait 2 K - 4 cycles for K >= 8 and none at K = 1; see stream_rate.rst
s19,2026-12-26,both,sign-off,0.056,,0.004,,0,7138,42637,checkout of 5794c3b on a new build machine rebuilt with make tile-gds tile-views and make gemm-gds (tile DEF 55afcf03 top DEF 62dda0ba equal r10's); all four configurations SIGNOFF PASS (tile 28 top 30) without --record; power 6.94/7.78 mW tile and 146.06/163.74 mW top; at 1.2 GHz tiles 62.22 macros 83.96 (Liberty 44.07) own logic 17.56 mW; wns is the top's at 1.2 GHz; see release_1.7.rst
