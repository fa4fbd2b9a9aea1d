run,level,cells_per_cluster,synthesis,stage,cells,cell_area_um2,floorplan_utilization_pct,placed_area_um2,placed_utilization_pct,wns_ps,tns_ps,hold_wns_ps,overflow,drc,note
cluster-01,rem_cluster,256,hierarchical,synthesis,64831,8220.5,,,,,,,,,first synthesis
cluster-02,rem_cluster,256,flat,synthesis,51921,7185.6,,,,,,,,,
cluster-03,rem_cluster,192,flat,placement,39610,5534.2,54.10,6831,59,12.0,0.0,-15.6,,,size trial; scan enable at 600 ps in the flow
cluster-04,rem_cluster,256,flat,placement,52983,7218.0,54.05,8622,59,-39.8,-1048.9,-11.0,,,scan enable at 600 ps in the flow
cluster-05,rem_cluster,192,flat,placement,40570,5632.2,54.25,6882,59,111.9,0.0,-16.2,0,,RTL default 192; overflow from a global route of the placed database
slice-01,rem_slice,256,hierarchical,placement,31505,4666.7,79.1,,,-5.9,-7.9,-21.4,,,planned-outline partition abstract; no scan
slice-02,rem_slice,256,hierarchical,placement,31505,4666.7,79.1,5358.9,80.4,-24.7,-27.8,-22.8,,,planned-outline partition abstract; scan swapped and stitched
slice-03,rem_slice,256,hierarchical,clock tree,31505,4666.7,79.1,,,-285.3,,-110.1,,,stock tree; hold repair stopped at max buffer count (RSZ-0060)
slice-04,rem_slice,256,hierarchical,placement,,,,5349.3,81.0,15.0,0.0,-16.2,,,views of the placed 256-cell partition
slice-05,rem_slice,192,hierarchical,placement,31388,4659.1,79.6,5350.5,80.6,1.6,0.0,-14.2,0,,views of the placed 192-cell partition; overflow from a global route of the placed database
cluster-06,rem_cluster,192,flat,placement,40570,5632.2,54.25,6882,59,144.0,0.0,-15.6,,,scan chains ordered by clock group and ending near their ports
cluster-07,rem_cluster,192,flat,clock tree,40570,5632.2,54.25,,,-,,,,,location-ordered chains: hold repair stopped at 8558 buffers (RSZ-0060)
cluster-08,rem_cluster,192,flat,clock tree,40570,5632.2,54.25,,,15.5,0.0,8.7,,,clock-group chains; 3487 hold buffers; placement parasitics
slice-06,rem_slice,192,hierarchical,placement,31388,4659.1,79.6,5350.9,80.6,-18.6,-34.1,-16.8,0,,M5 at 2.7 um and M7 at 5.4 um; static drop estimate 2.17% VDD at the slow corner
slice-07,rem_slice,192,hierarchical,clock tree,,,,,,0.5,0.0,15.0,,,tree without macro sinks; SRAMs on register leaves; partitions on a trunk branch balanced to their 394 ps insertion; 5829 hold buffers
slice-08,rem_slice,192,hierarchical,placement,,,,,,,,,,,grid estimate under a 40 um bump array at typical: M8 and M9 at 2.0 um and 8 um pitch take VDD from 3.28% to 1.48%
slice-09,rem_slice,192,hierarchical,global route,,,,,,1.7,0.0,15.0,0,,after repair; -25.4 ps setup and -4.4 ps hold before it
cluster-09,rem_cluster,192,flat,detailed route (stopped),40570,5632.2,54.25,,,6.9,0.0,,0,15999,global route 27.6% usage; detailed route stopped in pass 2 about 2 h 20 min after the route step started
slice-10,rem_slice,192,hierarchical,detailed route,,,,,,,,,,,first pass at 90% with 9900 violations after 46 minutes on 8 threads; not finished
cluster-10,rem_cluster,192,flat,placement,40570,5632.2,54.25,6880,59,156.3,0.0,-15.3,,,one site of cell padding in global and detailed placement at density 0.70; logic and layout checks pass on the placed database
cluster-11,rem_cluster,192,flat,clock tree,40570,5632.2,54.25,,,0.3,0.0,8.1,,,3634 hold buffers; hold repair stopped short of its 15 ps margin (RSZ-0064)
cluster-12,rem_cluster,192,flat,global route,40570,5632.2,54.25,,,3.0,0.0,15.0,0,,M2 and M3 adjusted by 0.45 and 0.35 and M4 to M6 by 0.15; 223 hold buffers; M2 demand down 15% from cluster-09
slice-11,rem_slice,192,hierarchical,clock tree,26521,,79.2,,,9.3,0.0,15.0,,,resynthesized after the crossbar change; partition views from the partition's clock tree database (cluster-11); ten trunk delay stages; 5211 hold buffers
slice-12,rem_slice,192,hierarchical,global route,26521,,79.2,,,5.5,0.0,15.0,0,,828 hold buffers; no overflow; M3 at 27% of its tracks
slice-13,rem_slice,192,hierarchical,detailed route (stopped),26521,,79.2,,,,,,0,15327,first pass took 67 min on 6 threads; stopped in the second pass; bank logic columns at 85 to 99% cell area
cluster-13,rem_cluster,192,flat,sign-off,40570,5632.2,54.25,7077.8,67.1,12.3,0.0,1.6,0,0,detailed route 3 h 15 min on 8 threads; SIGNOFF PASS
slice-14,rem_slice,192,hierarchical,global route,26521,,79.2,,,5.6,0.0,15.0,0,,11.88 um bank logic column and one site of cell padding; routed partition views; no 5 um bin over 80% cell area (23 in slice-12); 5776 and 810 hold buffers
slice-15,rem_slice,192,hierarchical,detailed route (unfinished),26521,,79.2,,,,,,0,14618,slice-14 routed on 12 threads; first pass 32 min; stopped in the second pass
slice-16,rem_slice,192,hierarchical,sign-off,26521,,79.2,6025.6,81.8,13.2,0.0,5.2,0,0,slice-14 routed on 12 threads in 2 h 15 min; SIGNOFF FAIL on clock slew (113 ps; 89 sinks over 60 ps at TT) and 5 slew misses; flat timing -53.7 ps on two scan-in paths
slice-17,rem_slice,192,hierarchical,repair (stopped),26521,,79.2,,,,,,0,788,slice-eco on slice-16: 5 drivers upsized and 20 clock leaves split; the reroute stopped in its third pass with DRT-1231 on two untouched flop pins beside new cells
slice-18,rem_slice,192,hierarchical,repair (stopped),26521,,79.2,,,,,,0,786,slice-eco on slice-16 with neighbour nets rerouted and 11 port buffers: 22 cells resized and 20 clock leaves split; stopped in its third pass with DRT-1231 on the same two flop pins as slice-17
cluster-14,rem_cluster,192,flat,placement,45138,6172.2,53.99,7597,59,126.3,,,,,RTL with the suffix and hold flags and the new throttle; outline 73.008 x 182.520 um
cluster-15,rem_cluster,192,flat,global route,45138,6172.2,53.99,,,-5.9,,,0,,cluster-14 with 3866 hold buffers at the clock tree and 254 after global route; detailed route started on 8 threads
slice-19,rem_slice,192,hierarchical,clock tree,,,81,61442,81,-47.1,,-19.7,,,RTL with the suffix and hold flags; views from the partition's clock-tree database (cluster-15); die 209.682 x 385.830 um; 12-sink 20 um leaves and a copy of the leaf buffer at each SRAM; 343 clock sinks over 60 ps at the slow corner on placement estimates
slice-20,rem_slice,192,hierarchical,clock tree,,,81,61442,81,-57.9,,-42.2,,,slice-19 placement with slow leaves split after the clock tree instead of smaller leaves; 4 clock sinks over 60 ps at the slow corner on placement estimates
slice-21,rem_slice,192,hierarchical,global route,,,81,,,-47.9,,-27.0,0,,slice-20 with the one-sink move; figures on placement estimates of the global-route database: 3 clock sinks over 60 ps at the slow corner; worst setup from a report-queue flop to the merge FIFO (launch clock 873.5 ps; capture 678.3 ps)
cluster-16,rem_cluster,192,flat,sign-off,45138,7665.3,53.99,7665.3,66.1,-0.7,-0.7,8.4,0,0,cluster-15 routed on 8 threads in 2 h 57 min (16509 violations after the first pass); SIGNOFF FAIL on setup -0.7 ps at one endpoint (func SS) and mutants 73.3% and 55% against the bench of 09ff142; DRC 0; LVS clean; IR 0.51%; 19.15 mW
slice-22,rem_slice,192,hierarchical,global route,,,81,62203,82,2.7,0.0,15.0,0,,top from synthesis on views of the routed partition (cluster-16; identical to those of cluster-17); global-route parasitics after repair; 5035 hold buffers at the clock tree and 617 at global route; detailed route started on 12 threads
cluster-17,rem_cluster,192,flat,sign-off,45138,7665.3,53.99,7665.3,66.1,6.3,0.0,8.4,0,0,cluster-16 repaired by two threshold swaps with no rerouting (make cluster-eco); SIGNOFF PASS (27 checks); mutants 100% and 100% (own bench 96.7% and 90.0%); coverage 98.4% and 96.7%; DRC on 36 of 152 windows
slice-22r,rem_slice,192,hierarchical,sign-off (unfinished),,,81,,,-34.7,,0.96,0,0,slice-22 routed on 12 threads in 2 h 41 min (13975 violations after the first pass); signoff run stopped with the machine: FAIL slack (-34.7 ps scan_in[1] into u_cluster0); OPEN electrical (342.7 ps) and clocks (108.2 ps at TT; 45 of 9142 sinks); 7 groups unfinished; hold from a short script at the fast corner
slice-23,rem_slice,192,hierarchical,repair (stopped),,,81,,,,,,0,2047,slice-eco on slice-22: 1 inverter upsized; 15 partition inputs buffered; 12 clock leaves split; stopped in the reroute's second pass when the machine was shut down
cluster-18,rem_cluster,192,flat,sign-off,45138,6172.2,53.99,7665.3,66.1,6.3,0.0,8.4,0,0,cluster-16 and cluster-17 rebuilt from the committed files by make cluster-abstract on 8 threads after the machine loss; every stage gave their figures (3866 and 254 hold buffers; 16509 and 2094 violations after the first two detailed-route passes; 0 after 3 h 24 min beside other runs; the same two threshold swaps; -0.7 to +6.3 ps); SIGNOFF PASS (27 checks) with the same 19 figures in runs/signoff.csv as cluster-17; DRC on 36 of 152 windows
slice-24,rem_slice,192,hierarchical,placement (failed),,,81,,,,,,,,trial on views of cluster-18's clock-tree database with set_max_transition 320 on the whole top; global placement diverged (GPL-0305) after its second timing-driven repair
slice-25,rem_slice,192,hierarchical,global route (failed),,,81,,,-13.6,,-11.8,0,,trial with a 120 ps limit on the partition views' inputs; 208 sinks over 50 ps at global route split after the stage's repair (24 copies) moved setup from +2.2 to -13.6 ps and hold from +14.7 to -11.8 ps; a second repair_timing stopped with EST-0104
slice-26,rem_slice,192,hierarchical,global route,,,81,,,1.0,,14.2,0,,slice-25 with the leaves split before the stage on a first global route (21 copies); 850 hold buffers; 29 sinks over 60 ps at the slow corner after the stage's own route (69 on slice-22 routed); 5 partition inputs over 120 ps: one scan input and the four clock pins (to 188.8 ps)
slice-27,rem_slice,192,hierarchical,global route,,,81,,,4.6,,14.6,0,,slice-26 with a BUFx12 beside each partition clock pin: the pins at 30.3 to 30.6 ps on placement estimates at the slow corner (129 to 189 ps at global route on slice-26); 3485 hold buffers at the clock tree and 956 at global route; 14 sinks over 60 ps (worst 73.3 ps) and 2 partition inputs over 120 ps (worst 176.6 ps) at global route
slice-28,rem_slice,192,hierarchical,global route,,,81,,,0.15,,12.9,0,,top on the views of cluster-18 with the 120 ps input limit; leaves split on a first global route (199 sinks over 50 ps; 23 copies) and a buffer at each partition clock pin; 715 hold buffers at the clock tree and 457 at global route; 5 sinks over 60 ps at slow (worst 65.5 ps) and no partition input over 120 ps (worst 105.1 ps); not routed
slice-28r,rem_slice,192,hierarchical,sign-off,,6181,81,62216,82,-34.4,-143.8,-4.8,0,0,slice-28 routed on 12 threads in 2 h 16 min with no violation (14976 after the first pass) on the older partition views; signoff run --record on the views with on-chip variation: SIGNOFF FAIL with 26 groups passed; slack and electrical open (scan inputs into u_cluster2 and 2 scan outputs; hold -4.8 ps at FF on 7 partition inputs; one 135.9 ps partition input; one net at 23.56 fF); clock slew 50.41 ps at TT with no sink over 60 ps; clocks and record failed only on pending rows for items that pass
slice-28e,rem_slice,192,hierarchical,repair (stopped),,,81,,,5.0,,5.0,0,,slice-eco on slice-28 with the new views: 1 partition input buffered; 37 hold buffers (hold -4.8 to +5.0 ps); 14 threshold swaps and 1 upsizing (setup -25.0 to over +5 ps on its own timing); no clock leaf over 60 ps; reroute of 323 nets stopped twice (escaped pin names; out of memory beside the sign-off run) and a third stopped so that the sign-off run could end within the session
slice-28e2,rem_slice,192,hierarchical,repair (routed),,,81,,,10.3,,-11.0,0,0,repair stage again on slice-28 with capacitance repair (1 buffer) and 2 port buffers; 37 hold buffers and 15 swaps as slice-28e; reroute ended after 64 iterations in 1 h 38 min with 883 router violations on non-default clock spacing (sign-off routing; DRC and LVS pass); sign-off timing groups only: setup +10.3 ps; electrical and clocks pass; hold -11.0 ps at SS on 42 partition outputs (partition clock 18 ps sooner after extraction)
slice-28e3,rem_slice,192,hierarchical,repair round one (routed),,,81,,,11.2,0.0,-12.8,0,0,make slice-eco1 on slice-28 with the views carrying on-chip variation: the edits of slice-28e2 (1 capacitance buffer; 2 port buffers; 37 hold buffers; 14 threshold swaps and 1 upsizing); first attempt stopped on DRT-1231 and the stage ran again with those pins' nets rerouted: 0 violations after 23 min 49 s on 12 threads; sign-off timing groups only: hold -12.8 ps at SS on 43 partition outputs (partition clock net 51.76 to 44.97 fF after the port buffer moved net12701 off it)
slice-28e4,rem_slice,192,hierarchical,repair round two (routed),,,81,,,11.2,0.0,5.2,0,0,make slice-eco on slice-28e3 and its extracted wires: 149 hold buffers (-12.8 to +5.1 ps on the flow's parasitics); 3 threshold swaps on the scan-input path into u_cluster2; 467 nets rerouted to 0 violations in 24 min 12 s on 12 threads; sign-off timing groups and crossings pass alone (setup +11.2 ps and hold +5.2 ps at every corner and mode); flat timing +5.2 ps setup and +6.1 ps hold; SLVT 18.11%; whole signoff run not finished (one stopped at crossings and one ended with the machine)
cluster-19,rem_cluster,192,flat,repair (routed),45138,6172.2,53.99,7665.3,66.1,6.3,0.0,8.4,0,0,rebuilt from the committed files by make cluster-abstract NUM_CORES=8 on a new machine in 2 h 5 min (detailed route 1 h 41 min); every recorded stage figure as cluster-18 (3866 and 254 hold buffers; 16509 and 2094 violations after the first two detailed-route passes; 0 at the end; the same two threshold swaps; -0.7 to +6.3 ps; hold +8.4 ps); views at each corner written; signoff run not repeated
slice-29,rem_slice,192,hierarchical,global route,44573,6444.4,81,62314,82,-47.6,-12393.0,14.0,0,,top from synthesis on the views with on-chip variation of cluster-19 (make slice-grt SLICE_CORES=12, 41 min to global route); 5670 hold buffers at the clock tree (715 on slice-28's older views) and 1285 at global route (457); 25 clock nets split after the tree; setup -47.6 ps only on 3 core scan inputs (u_cluster2/scan_in[1] worst) that the flow's SDC times at the core clock and sign-off does not; no overflow; not routed
cluster-20,rem_cluster,192,flat,sign-off,45138,6172.2,53.99,7665.3,66.1,6.3,0.0,8.4,0,0,rebuilt from the committed files by make cluster-abstract NUM_CORES=14 on a new machine in 1 h 20 min (detailed route 52 min 49 s on 14 threads; 1 h 41 min on 8 for cluster-19); the same figures at every recorded stage as cluster-18 and cluster-19 (3866 and 254 hold buffers; 16509 and 2094 violations after the first two passes; 0 at the end; the same two threshold swaps; hold +8.4 ps); signoff run --record (-j 3 beside the top's build): SIGNOFF PASS with 27 passed in 54 min; runs/signoff.csv unchanged
slice-30,rem_slice,192,hierarchical,detailed route,44573,6444.4,81,62314,82,-32.5,-43.4,5.3,0,0,make slice-eco SLICE_CORES=12 on the views of cluster-20 (the same as cluster-19's): synthesis to global route as slice-29 (5670 and 1285 hold buffers; no overflow) in 25 min; detailed route 55 min 10 s on 12 threads to 0 violations (14708 after the first pass); flow's final report: setup -32.5 ps only on core scan inputs that sign-off does not time at the core clock; hold +5.3 ps
slice-30e1,rem_slice,192,hierarchical,repair round one (routed),44574,6445.1,81,62315,82,-11.3,-11.3,5.4,0,0,slice-eco1: no slew or capacitance miss; 0 hold buffers (worst +6.9 ps on the flow's parasitics); 1 clock buffer; 3 buffers upsized on the path into u_cluster2/scan_in[1] (-32.5 to -15.6 ps in the flow's timing); 31 nets rerouted to 0 violations in 9 min 16 s
slice-30e,rem_slice,192,hierarchical,sign-off,44574,6445.4,81,62315,82,8.9,0.0,5.7,0,0,slice-eco on slice-30e1: 0 hold buffers; 3 buffers upsized on the path into u_cluster0/scan_in[2] and one swap to LVT on scan_out[3]; 15 nets rerouted to 0 violations in 8 min 43 s; whole top in 1 h 49 min; signoff run --record (-j 11): SIGNOFF PASS with 29 passed in 32 min (setup +8.9 ps and hold +5.7 ps at every corner and mode; IR drop 1.47% VDD and 1.41% VSS; clock slew 50.9 ps; drc and lvs pass); flat timing +4.0 ps setup and +5.7 ps hold; scan shift through all 20 chains; idle power 8.88% of full load; SLVT 17.50%
cluster-21,rem_cluster,192,flat,sign-off,45138,6172.2,53.99,7665.3,66.1,6.3,0.0,8.4,0,0,make signoff in a clean clone of 9200e58 (partition step 1 h 25 min; detailed route 1 h 3 min on 14 threads beside other jobs); views byte for byte those of cluster-20; signoff run (-j 8): SIGNOFF PASS with 28 passed in 24 min and its 21 recorded figures equal
slice-31,rem_slice,192,hierarchical,sign-off,44574,6445.4,81,62315,82,8.9,0.0,5.7,0,0,make signoff in the same clone (top step 1 h 56 min; detailed route 57 min on 12 threads); routing report, both repair rounds' logs and final netlist equal to slice-30e; signoff run (-j 8): SIGNOFF PASS with 30 passed in 43 min and its 24 recorded figures equal; own checks and fault runs pass (signoff_all 0 of 11 not passed); whole make signoff 5 h 28 min with exit 0
cluster-22,rem_cluster,192,flat,kit update sign-off,45138,6172.2,53.99,7665.3,66.1,15.2,0.0,10.0,0,0,make cluster-update NUM_CORES=8 on cluster-20 with the updated kit (M1 to M7 capacitance x1.10): -16.5 ps at 12 endpoints before repair; 10 threshold swaps for setup and 1 for slew, same footprint only, no net rerouted; cells added 0 removed 0 resized 11; signoff run -j 6 --record signoff/rem_cluster_update.toml: SIGNOFF PASS with 29 passed in 38 min (hold +10.0 ps FF; clock slew 54.9 ps; port skew 39.5 ps; IR 0.51%); attempts cluster-22a to 22d in runs/cluster_11_kit_update.rst
slice-32u1,rem_slice,192,hierarchical,kit update round one (routed),44578,,81,,,-0.7,-0.7,6.0,0,0,make slice-update1 SLICE_CORES=8 on slice-30e with the updated kit and cluster-22's views: -38.1 ps at 31 endpoints and -2.0 ps hold before; 1 scan flop upsized for slew; 2 hold buffers; 7 threshold swaps and 1 upsizing; 1 clock buffer; 1 port buffer on the last wire into scan_out[3]; 48 nets rerouted to 0 violations in 17 min 38 s; figures from the repair session
slice-32u2,rem_slice,192,hierarchical,kit update round two (routed),44578,,81,,,6.7,0.0,6.0,0,0,make slice-update2: +0.7 ps before; 2 threshold swaps, no net rerouted; signoff run -j 10 signoff/rem_slice_update.toml: setup -12.8 ps (SS func) at report_ready into u_merge/u_output_gate, which the repair session timed at +20.2 ps because it read the SDC before the SPEF
slice-32u3,rem_slice,192,hierarchical,kit update round three (signed off),44578,,81,,,5.5,0.0,6.7,0,0,make slice-update3 with the SPEF read first: -12.8 ps before; 2 threshold swaps, no net rerouted; cells added 4 removed 0 resized 13 (sign-off's frozen figures); signoff run -j 10 --record signoff/rem_slice_update.toml: SIGNOFF PASS with 30 passed in 44 min, but flat timing (own script) read -7.9 ps setup (SS func) from s_axis_tvalid into u_ingress/g_entry[1].u_gate, where the top alone read +5.4 ps; (setup +5.5 ps SS, hold +6.7 ps FF; worst slew 319.5 of 320 ps at FF; clock slew 53.9 ps; port skew 42.4 ps; IR 1.47% VDD and 1.41% VSS)
cluster-23,rem_cluster,192,flat,rebuild (routed),45138,6172.2,53.99,7665.3,66.1,6.3,0.0,8.4,0,0,make signoff in a fresh clone of aa41a6c on a new host (partition step 2 h 54 min; detailed route 2 h 17 min on 14 threads against 1 h 3 min in cluster-21); 16,509 violations after the first pass and the same repair swaps as cluster-20 (-0.7 to +6.3 ps); figures from the flow's repair log; runs/signoff_02_rebuild.rst
cluster-24,rem_cluster,192,flat,kit update sign-off,45138,6172.2,53.99,7665.3,66.1,15.2,0.0,10.0,0,0,make cluster-update NUM_CORES=4 on cluster-23 with the stage that reads the SPEF before the SDC: the same 11 threshold swaps as cluster-22 from -16.5 ps; signoff run -j 4 signoff/rem_cluster_update.toml (inside make signoff; 100 min beside the top's build): SIGNOFF PASS with 30 passed and its 21 recorded figures equal (setup +15.2 ps SS; hold +10.0 ps FF; clock slew 54.9 ps; port skew 39.5 ps; IR 0.51%); own checks of the update partition pass; runs/signoff_02_rebuild.rst
cluster-25,rem_cluster,192,flat,sign-off,45138,6172.2,53.99,7665.3,66.1,6.3,0.0,8.4,0,0,make signoff in a fresh clone of a1982af (partition step 1 h 13 min on 14 threads); final netlist and DEF equal to cluster-23 by digest; signoff run -j 4 signoff/rem_cluster.toml: SIGNOFF PASS with 29 passed and its recorded figures equal; own checks of the frozen partition pass; runs/signoff_03_make_signoff.rst
cluster-26,rem_cluster,192,flat,kit update sign-off,45138,6172.2,53.99,7665.3,66.1,15.2,0.0,10.0,0,0,make cluster-update NUM_CORES=4 on cluster-25 (5 min); final netlist and DEF equal to cluster-24 by digest; signoff run -j 4 signoff/rem_cluster_update.toml: SIGNOFF PASS with 30 passed in 54 min and its recorded figures equal; own checks of the update partition pass; runs/signoff_03_make_signoff.rst
slice-34,rem_slice,192,hierarchical,sign-off,44574,6445.4,81,62315,82,8.9,0.0,5.7,0,0,make signoff in the same clone (top step 1 h 54 min; detailed route 54 min 53 s on 12 threads; 14708 violations after the first pass as in slice-31); signoff run -j 8: SIGNOFF PASS with 30 passed in 65 min and its 24 recorded figures equal; own checks of the frozen set 0 of 11 not passed (flat timing in the form without the clock gates' when conditions: 44258 SI pins each with a hold check; setup +4.0 ps and hold +5.7 ps; idle 8.88%); runs/signoff_03_make_signoff.rst
slice-35,rem_slice,192,hierarchical,kit update sign-off,44575,,81,,,19.7,0.0,6.9,0,0,make slice-update SLICE_CORES=8 on slice-34 and cluster-26's views (1 h 5 min; every round reads the SPEF before the SDC): -28.9 ps at 28 endpoints before; round one 4 resizings and a clock buffer (+5.6 ps); rounds two and three no change; round four to a 20 ps target 18 resizings (+21.4 ps); cells added 1 removed 0 resized 22 moved 2 and 109 nets rerouted (sign-off's frozen figures); signoff run -j 10 --record signoff/rem_slice_update.toml: SIGNOFF PASS with 30 passed in 48 min (setup +19.7 ps SS; hold +6.9 ps FF; worst slew 319.5 of 320 ps at FF; clock slew 53.9 ps; port skew 42.4 ps; IR 1.47% VDD and 1.41% VSS); flat timing (own script) +7.5 ps setup and +6.9 ps hold; SLVT 17.52%; 20 chains shift; idle 8.92%; runs/signoff_03_make_signoff.rst
