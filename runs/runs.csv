run,commit,date,stage reached,core_clk WNS ps,core_clk TNS ps,hold WNS ps,global-route overflow,DRC count,core area um2,cells,note
place-1,02f6138,2026-12-22,global placement,,,,,,22021,,WINDOW_COLUMNS 16 then 12; detailed placement failed (DPL-0036 then DPL-0017) inside the window group's fence
place-2,02f6138,2026-12-22,detailed placement,-143.5,-15328.2,,,,22021,59661,no setup repair before legalization; single multiply stages of ingress and predictor miss
place-3,140a371,2026-12-22,detailed placement,18.0,0.0,,,,22021,59883,repair_timing before legalization; 5.5% SLVT
cts-1,188ded7,2026-12-22,clock tree,5.1,0.0,15.2 (SS),,,22021,64616,propagated clocks; insertion 323 ps mean at SS; skew 60.6 ps; hold repaired at SS and FF
groute-1,188ded7,2026-12-22,global route,2.7,0.0,11.0 (SS) / 7.2 (FF),0,,22021,64781,layer adjustments M2 0.50 to M7 0.15; no overflow
droute-1,188ded7,2026-12-22,detailed route,,,,0,0,22021,64781,six router iterations (22202 to 0 violations); 77 minutes at 8 threads
final-1,188ded7,2026-12-22,GDS and partial sign-off,-0.5,-0.5,-5.3 (SS) / -5.4 (FF),0,0,22021,64781,"extracted parasitics; slack, clocks and electrical fail; drc and lvs pass"
eco-1,c88080e,2026-12-22,ECO detailed route (stopped),5.2 (estimate),,15.0 (FF estimate),,630 at stop,22021,,stopped in detailed route on DRT-1231 (pin without access point); no database written
cts-2,3504476,2026-12-22,clock tree,5.0,0.0,19.2 (SS) / 11.6 (FF),,,22021,64426,rebuild from an empty build folder; 78 tree buffers moved onto their loads (predictor/head_clock leaves 56 to 97 um); insertion 338 ps mean at SS; port registers up to 39.6 ps before the mean
groute-2,3504476,2026-12-22,global route,4.4,0.0,30.6 (SS) / 17.6 (FF),0,,22021,67345,hold margin 20 ps and repair_design slew margin 10%; no overflow
droute-2,3504476,2026-12-22,detailed route,,,,0,0,22021,67345,seven router iterations (22314 to 0 violations); 75 minutes at 8 threads
final-2,3504476,2026-12-22,fill and GDS,-3.5,-5.5,11.6 (SS) / -9.9 (FF),0,0,22021,67345,flow's own extraction (OpenRCX); 94.7% utilization with fill
signoff-2,3504476,2026-12-22,whole sign-off run (recorded),-3.47,-5.5,+5.7 (worst corner),0,0,22021,67345,"SIGNOFF OPEN: 25 passed; setup, clock slew on 1 pin and signal slew on 18 pins at FF open in signoff/pending"
eco-2,3504476,2026-12-22,ECO detailed route (stopped),5.0 (estimate),,15.0 (estimate),,476 at stop,22021,,stopped in its second router pass on DRT-1231 (ingress/beat_data[16]/D); the caught Tcl error names no pin; no database written
eco-3,3f5c25e,2026-12-22,ECO route and GDS,5.0 (estimate),,15.0 (estimate),,0,22021,,port-register clock step (72 registers) and 105 repair cells; route attempt 1 stopped on the same pin; attempt 2 with that flop's nets unrouted ended at 0 violations in 45 minutes
signoff-3,3f5c25e,2026-12-22,whole sign-off run on eco-3 (recorded),-0.48,-0.48,+14.2 (worst corner),0,0,22021,,SIGNOFF OPEN: 27 passed; setup on 1 endpoint open in signoff/pending
place-4,fa63730,2026-12-22,detailed placement,1.9,0.0,,,,22021,58533,window / predictor / packer regions; 20 worst predictor endpoints carry 106.5 um of data-path wire (252.5 um on final-2); 3.7% SLVT
cts-3,fa63730,2026-12-22,clock tree,14.7,0.0,25.3 (SS) / 9.3 (FF),,,22021,62842,SLVT tree and gates: insertion 264.8 ps mean at SS (338.1 in cts-2); port registers up to 34.0 ps late (packer and reset synchronizer); not taken further
groute-3,fa63730,2026-12-22,global route,12.1,0.0,33.7 (SS) / 15.7 (FF),0,,22021,65388,judged only; the clock tree was rebuilt with the late-register step
cts-4,fa63730,2026-12-22,clock tree,14.7,0.0,25.3 (SS) / 9.3 (FF),,,22021,62776,350 late port registers moved one buffer up: port registers -21.9 to +20.1 ps of the 264.0 ps mean; skew 78.0 ps
groute-4,fa63730,2026-12-22,global route,11.7,0.0,35.3 (SS) / 15.8 (FF),0,,22021,65446,no overflow; 7.1% SLVT; worst paths shared by ingress and predictor multipliers
droute-3,fa63730,2026-12-22,detailed route,,,,0,0,22021,65446,eight router iterations (21883 to 0 violations); 67 minutes at 8 threads
final-3,fa63730,2026-12-22,fill and GDS,26.2,0.0,4.4 (SS) / 0.7 (FF),0,0,22021,65446,flow's own extraction (OpenRCX) in a two-corner session
signoff-final-4,24fb5e1,2026-12-23,whole sign-off run on the routed database (clean-checkout rebuild; not recorded),26.2,0.0,+3.2 (worst corner),0,0,22021,,SIGNOFF FAIL: clock slew at TT on 75 pins (102.3 ps) from the late-register step; signal slew on 35 window pins (0.375 ns); stale setup row; no views to compare; record moved
eco-4,24fb5e1,2026-12-23,post-route ECO (two rounds),21.4,0.0,35.5 (SS) / 15.0 (FF),,0,22021,,round 1: 5 slew and 28 hold buffers; two DRT-1231 restarts; setup -22.6 ps on m_axis_tready behind three hold buffers; round 2 met setup and hold on its own extraction
cts-5,uncommitted (see runs/backend_third.rst),2026-12-23,clock tree,14.7,0.0,25.3 (SS) / 11.9 (FF),,,22021,62970,late port registers on 38 copies of their parent buffer (at most 12 each): port registers -22.6 to +24.2 ps of the 264.7 ps mean; skew 67.8 ps; estimated clock slew at TT at most 65 ps
groute-5,uncommitted (see runs/backend_third.rst),2026-12-23,global route,10.4,0.0,35.0 (SS) / 13.3 (FF),0,,22021,65582,judged only; not routed in detail this session; 7.1% SLVT
signoff-4,7268c44,2026-12-23,whole sign-off run on eco-4 (recorded; clean-checkout rebuild),25.3,0.0,+15.0 (worst corner),0,0,22021,,SIGNOFF OPEN: 27 passed; clock slew at TT on 75 pins open in signoff/pending
droute-5,75a8de7,2026-12-23,detailed route (groute-5 continued),,,,0,0,22021,65582,eight router iterations to 0 violations; 85 minutes at 8 threads beside another build
final-5,75a8de7,2026-12-23,fill and GDS,18.8,0.0,0.6 (SS) / 1.8 (FF),0,0,22021,,flow's own extraction (OpenRCX) in a two-corner session
eco-5,75a8de7,2026-12-23,post-route ECO (one round),19.2,0.0,31.5 (SS) / 4.8 (FF),,0,22021,,3 slew and 27 hold buffers; two DRT-1231 restarts; signed off as signoff-5 (SIGNOFF PASS; clock slew at TT 51.7 ps) in a clone only; own clock check: port registers +32.8 ps against 30
place-6,75a8de7,2026-12-23,detailed placement (clean checkout),,,,,,22021,,rebuild from an empty build folder; DPL-0020 mirrored 21309 instances where the source of cts-5 mirrored 21310
groute-6,75a8de7,2026-12-23,global route,10.4,0.0,35.0 (SS) / 13.3 (FF),0,,22021,65582,clock tree and global route figures equal to cts-5 and groute-5
droute-6,75a8de7,2026-12-23,detailed route,,,,0,0,22021,65582,eight router iterations to 0 violations; 80 minutes at 8 threads beside another build
final-6,75a8de7,2026-12-23,fill and GDS,15.5,0.0,0.9 (SS) / 2.5 (FF),0,0,22021,,flow's own extraction (OpenRCX) in a two-corner session
eco-6,75a8de7,2026-12-23,post-route ECO (one round),16.0,0.0,30.3 (SS) / 5.5 (FF),,0,22021,,2 slew and 26 hold buffers; three DRT-1231 restarts; views committed in d550d80
signoff-6,d550d80,2026-12-23,whole sign-off run on eco-6 (recorded),16.0,0.0,+9.7 (worst corner),0,0,22021,,SIGNOFF PASS: 29 passed; clock slew at TT 52.9 ps; own checks pass except port registers +32.2 ps against 30 (signoff/pending)
signoff-5,e02ea7e (clone only),2026-12-23,whole sign-off run on eco-5 with its own views (not on main),19.2,0.0,+9.0 (worst corner),0,0,22021,,SIGNOFF PASS: 29 passed; clock slew at TT 51.7 ps; own clock check: port registers +32.8 ps against 30
release-1.0,40bfae6,2026-12-23,signoff --release on eco-6 from a clean checkout,16.0,0.0,+9.7 (worst corner),0,0,22021,,SIGNOFF PASS: 30 passed; record 18 of 18; own port-register item open in signoff/pending
cts-7a,uncommitted (see runs/backend_fifth.rst),2026-12-23,clock tree (trial),,,,,,22021,,late limit +16 ps with three passes that also moved registers already on copies: the second pass moved 220 registers and others reached +46.0 ps; 105 registers left above the limit after the third; judged on the late step alone (its script was replaced while its repair ran and it ended in a Tcl error)
cts-7b,uncommitted (see runs/backend_fifth.rst),2026-12-23,clock tree,14.7,0.0,25.3 (SS) / 11.9 (FF),,,22021,,registers on copies not moved again: passes moved 285/13/2 registers onto 34/2/1 copies; latest port registers +0.2 ps on leaves and +19.7 ps on copies; one copy joined nine packer and three ingress registers 55 um apart
cts-7,1604f39,2026-12-23,clock tree,14.7,0.0,25.3 (SS) / 11.9 (FF),,,22021,63004,copy groups within 40 um half-perimeter: passes moved 285/13/2 registers onto 34/2/1 copies; port registers -22.9 to +20.0 ps of the 265.0 ps mean (leaves +0.2; copies +19.7 before repair); skew 90.0 ps; estimated clock slew at TT at most 65 ps as cts-5
groute-7,1604f39,2026-12-23,global route,4.5,0.0,41.9 (SS) / 17.6 (FF),0,,22021,65732,repair reached +4.5 ps against its 15 ps margin (groute-6 +10.4 ps); worst paths ingress stage5 to stage6 and stage7 to stage8; 7.1% SLVT
droute-7,1604f39,2026-12-23,detailed route,,,,0,0,22021,65732,eight router iterations to 0 violations; 66 minutes at 8 threads
final-7,1604f39,2026-12-23,fill and GDS,22.6,0.0,20.0 (SS) / 5.2 (FF),0,0,22021,,flow's own extraction (OpenRCX) in a two-corner session
eco-7,1604f39,2026-12-23,post-route ECO (one round),23.3,0.0,36.6 (SS) / 9.7 (FF),,0,22021,,2 slew and 17 hold buffers; 19 cells changed; one DRT-1231 restart (attempt 2 routed); 70 minutes; views committed in 3ff9340
signoff-7,3ff9340,2026-12-23,whole sign-off run on eco-7 (recorded),23.3,0.0,+13.3 (worst corner),0,0,22021,,SIGNOFF PASS: 29 passed; clock slew at TT 50.0 ps; port skew 22.5 ps at SS; own checks all pass: stream port registers -22.6 to +20.1 ps of the 253.9 ps mean
release-1.1,917dc53,2026-12-23,signoff --release on eco-7,23.3,0.0,+13.3 (worst corner),0,0,22021,,SIGNOFF PASS: 30 passed; record 18 of 18; own checks all pass; placement of the eco-6 rebuild reused
place-8,d04a9b3,2026-12-23,detailed placement,1.9,0.0,,,,22021,58533,two clean builds side by side (A and B) at PLACE_THREADS 8; ordered_mirroring mirrored 21309 of 57953 candidates (HPWL -1.70%); placement DEF 12c9c69e in both builds
cts-8,d04a9b3,2026-12-23,clock tree,14.7,0.0,25.3 (SS) / 11.9 (FF),,,22021,63004,builds A and B equal (odb a4cb13c5); port registers taken in name order
groute-8,d04a9b3,2026-12-23,global route,4.5,0.0,41.9 (SS) / 17.6 (FF),0,,22021,65734,builds A and B equal (odb 2add011f); 944 s and 985 s
droute-8,d04a9b3,2026-12-23,detailed route,,,,0,0,22021,65734,builds A and B equal; eight router iterations to 0 violations; 81 minutes each side by side at 8 threads
final-8,d04a9b3,2026-12-23,fill and GDS,24.6,0.0,18.6 (SS) / 4.0 (FF),0,0,22021,,builds A and B equal (GDS ff1193d8 without header dates); flow's own extraction
eco-8,b80cad0,2026-12-24,post-route ECO (one round),25.5,0.0,36.4 (SS) / 9.3 (FF),,0,22021,,builds A and B equal; 3 slew and 13 hold buffers; 16 cells changed; 22 nets ending on a pin at a GCell line rerouted; routed on the first attempt (at d04a9b3 both had stopped on DRT-1231 at channel_wdata[52] SI); 62 minutes; views of build A committed in af435e4
power-ir-7,6dfb471,2026-12-23,signoff --only power and ir on eco-7 with the new lock,,,,,,22021,,3 mW per fakeram7_256x32 instance (27 mW of macro allowance): IR 2.98% VDD / 2.95% VSS inside 3%; power 67.71 mW; the grid was not changed
signoff-8,af435e4,2026-12-24,whole sign-off run on eco-8 (build B; recorded),25.5,0.0,+13.0 (worst corner),0,0,22021,,SIGNOFF PASS: 29 passed; rebuilt equal on build A's views; IR 2.98% / 2.95%; power 67.71 mW; clock slew at TT 50.5 ps; own checks all pass: stream port registers -22.7 to +20.8 ps of the 254.8 ps mean
release-1.2,761a8b2,2026-12-24,signoff --release on eco-8 (build B),25.5,0.0,+13.0 (worst corner),0,0,22021,,SIGNOFF PASS: 30 passed; rebuilt 3 of 3 and record 18 of 18; two clean builds equal at every stage (runs/release_1_2_hashes.txt)
saturated-1 patch,075f935,2026-12-24,functional ECO patch step on eco-8 (STATUS.SATURATED),-37.7,,-35.7 (FF),,1,22021,,2704 cells added (2695 copied gates and 9 scan flops) and 13 removed; 11958 nets unrouted; route 65 minutes; 1 M2 spacing violation at gap_rdata[44]; IR 2.988% / 2.961%; power 68.23 mW
saturated-1 round 1,075f935,2026-12-24,ECO repair round on the patch step's extraction,-33.4,,+12.1 (FF),,1,22021,,two product registers widened in every pass did not fit in place and were restored; 866 nets unrouted; the same violation 5.8 um lower
saturated-1 round 2,8fb1063,2026-12-24,ECO repair round with isolation buffers (kept as final),+1.4,,+12.0 (FF),,1,22021,,4 isolation buffers behind the restored product registers; 85 macro-pin nets rerouted with the violating one; the violation stays; round 3 stopped by hand
signoff-saturated-1,8fb1063,2026-12-24,whole sign-off run of fansipan_vaa_saturated on saturated-1 (recorded),+1.4,0.0,+15.3 (worst corner),0,1,22021,,SIGNOFF OPEN: 29 passed; open: routing (pending); frozen cells_added 2737 removed 13 resized 30 moved 0 nets_rerouted 10804; IR 2.988% / 2.961%; power 68.24 mW
place-9,658c753,2026-12-24,detailed placement,-7.3,-7.3,,,,22021,58456,new layout from RTL with STATUS.SATURATED and the read_hold mend (4379 flops); ordered_mirroring mirrored 21157 of 57863 candidates (HPWL -1.63%); worst path ingress stage7_real[3] to stage8_real_product[31]
cts-9,658c753,2026-12-24,clock tree,12.6,0.0,30.1 (SS) / 11.8 (FF),,,22021,62645,363 s
groute-9,658c753,2026-12-24,global route,6.4,0.0,39.2 (SS) / 16.8 (FF),0,,22021,65172,874 s; 482202 um of global wire
droute-9,658c753,2026-12-24,detailed route,,,,0,0,22021,,eight router iterations to 0 violations (21781 4486 3542 246 45 6 6 0); 97 minutes at 8 threads
final-9,658c753,2026-12-24,fill and GDS,18.5,0.0,10.5 (SS) / -8.5 (FF),0,0,22021,,flow's own extraction; the FF hold miss is left to the post-route ECO
eco-9,658c753,2026-12-24,post-route ECO (one round),19.7,0.0,33.6 (SS) / 14.7 (FF),,0,22021,,4 slew buffers in 3 nets and 23 hold buffers; 27 cells changed; 18 nets ending on a pin at a GCell line rerouted; 176 nets unrouted; routed on the first attempt (927 512 503 11 4 0); 51 minutes; views checked (15 passed) and committed
signoff-9,84a4b4a,2026-12-24,whole sign-off run on eco-9 (recorded),11.7,0.0,+14.7 (worst corner),0,0,22021,,SIGNOFF PASS: 29 passed; IR 2.985% / 2.957%; power 67.43 mW; clock slew at TT 42.6 ps; own checks pass except the clock tree check: stream port registers -17.9 to +30.0 ps of the 276.0 ps mean (+30.01 ps against 30; signoff/pending)
release-1.3,1ca4e2a,2026-12-24,signoff --release on eco-9,11.7,0.0,+14.7 (worst corner),0,0,22021,,SIGNOFF PASS: 30 passed; rebuilt 3 of 3 and record 18 of 18; one build only; the own clock tree check's port-register item open
cts-10,de11c4a,2026-12-24,clock tree,12.6,0.0,30.1 (SS) / 11.8 (FF),,,22021,62661,388 s; late pass 1 moved 65 output packer registers onto 6 copies; their clock gate sized from ICGx4 to ICGx5p33DC (copies +32.5 to +20.6 ps); port registers -19.5 to +20.6 ps of the 279.2 ps mean (leaves +15.1)
groute-10,de11c4a,2026-12-24,global route,6.5,0.0,39.2 (SS) / 18.4 (FF),0,,22021,65065,864 s; 482453 um of global wire
droute-10,de11c4a,2026-12-24,detailed route,,,,0,0,22021,,nine router iterations to 0 violations (21578 4114 3481 188 17 3 2 2 0); 84 minutes at 8 threads
final-10,de11c4a,2026-12-24,fill and GDS,18.5,0.0,34.8 (SS) / 8.8 (FF),0,0,22021,,flow's own extraction; checks/clock_tree.tcl with sign-off's extraction of this database: stream port registers -18.6 to +17.9 ps of the 274.2 ps mean
eco-10,de11c4a,2026-12-25,post-route ECO (one round),18.6,0.0,35.7 (SS) / 13.7 (FF),,0,22021,,7 slew buffers in 6 nets and 6 hold buffers; 13 cells changed; 18 nets ending on a pin at a GCell line rerouted; 132 nets unrouted; routed on the first attempt (899 511 501 6 0); 49 minutes; views checked (15 passed) and committed
signoff-10,fd3def8,2026-12-25,whole sign-off run on eco-10 (recorded),18.6,0.0,+11.0 (worst corner),0,0,22021,,SIGNOFF PASS: 29 passed; IR 2.985% / 2.957%; power 67.41 mW; clock slew at TT 42.3 ps; own checks all pass: stream port registers -19.1 to +17.7 ps of the 274.6 ps mean
release-1.4,40ec254,2026-12-25,signoff --release on eco-10,18.6,0.0,+11.0 (worst corner),0,0,22021,,SIGNOFF PASS: 30 passed; rebuilt 3 of 3 and record 18 of 18; one build only, continued from release 1.3's build folder from the clock tree stage on
synth-11 to place-11,e41a0ca,2026-12-26,synthesis to detailed placement (clean build),-7.3,-7.3,,,,22021,58456,"second build of release 1.4, from an empty build folder at THREADS 8 and PLACE_THREADS 8 by make signoff; synth 164 s, gpl 564 s, place 127 s; figures equal to place-9"
cts-11,e41a0ca,2026-12-26,clock tree (clean build),12.6,0.0,,,,22021,62661,"387 s; gate output_packer/entries[1].entry_gate sized ICGx4 to ICGx5p33DC, copies +20.6 ps, earliest port register -19.5 ps, as cts-10"
groute-11,e41a0ca,2026-12-26,global route (clean build),6.5,0.0,,0,,22021,65065,1014 s; 482453 um of global wire as groute-10
droute-11,e41a0ca,2026-12-26,detailed route (clean build),,,,0,0,22021,,nine router iterations to 0 violations (21578 4114 3481 188 17 3 2 2 0) as droute-10; 97 minutes at 8 threads beside a CI run
final-11,e41a0ca,2026-12-26,fill and GDS (clean build),18.5,0.0,34.8 (SS) / 8.8 (FF),0,0,22021,,flow's own extraction; equal to final-10
eco-11,e41a0ca,2026-12-26,post-route ECO (one round; clean build),18.6,0.0,35.7 (SS) / 13.7 (FF),,0,22021,,"routed on attempt 1; 3707 s; views equal to the committed views of eco-10 (sign-off's rebuilt check) and the layout picture drawn from its DEF byte-equal to eco-10's"
signoff-11,e41a0ca,2026-12-26,whole sign-off run on eco-11 (recorded; testbench with the core resets against a clipped prediction),18.6,0.0,+11.0 (worst corner),0,0,22021,,"SIGNOFF PASS: 29 passed; rebuilt 3 of 3; --record left runs/signoff.csv unchanged; IR 2.985% / 2.957%; power 67.41 mW; clock slew at TT 42.3 ps; mutants 29 of 30 and 19 of 20; own checks all pass"
