run,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,util_pct,note
partition-size,tfp_partition,floorplan,uncommitted,,,,,,413006,25931,52.3,367 rows; core height set to 368 rows
partition-grid,tfp_partition,pdn,uncommitted,,,,,,413006,25931,52.3,2 um Metal5 straps stop pdngen with PDN-0179; 1.2 um mid-row straps pass
partition-synth,tfp_partition,floorplan,uncommitted,,,,,,440999,26908,55.6,ABC delay mapping; part_low slack -1.234 ns ideal against -0.321; not kept
partition-synth,tfp_partition,floorplan,uncommitted,,,,,,370437,20920,46.7,synth -booth; part_low slack -1.822 ns ideal against -0.321; not kept
partition-place-1,tfp_partition,floorplan,uncommitted,-6.608,-2431.841,-1.241,,,413006,25931,52.1,368 rows; ideal clocks; unbuffered nets
partition-place-1,tfp_partition,place,uncommitted,-3.598,-573.565,-0.996,,,469523,32876,59.2,timing-driven global placement and scan chains
partition-place-1,tfp_partition,repair,uncommitted,-1.915,-166.457,-0.938,,,477367,33042,60.2,worst path scan_out in func mode; fit_update product_sum -1.571 ns
top-size,tfp_top,floorplan,uncommitted,,,,,,526931,23523,57.1,top region 801.6 um; widened to 902.4 um (49.5%)
partition-place-2,tfp_partition,floorplan,uncommitted,-4.434,,,,,412148,25703,52.0,RTL of an earlier landing
partition-place-2,tfp_partition,place,uncommitted,-3.055,,,,,,32921,59.3,
partition-place-2,tfp_partition,repair,uncommitted,-1.542,-100.611,-0.857,,,474700,33010,59.9,lockup latch at scan_out pin; worst product_sum -1.542
partition-place-3,tfp_partition,floorplan,uncommitted,-4.201,-1322.253,-1.241,,,419961,25832,53.0,RTL of this landing; ideal clocks
partition-place-3,tfp_partition,place,uncommitted,-2.417,-145.056,-0.844,,,451784,29636,57.0,timing-driven global placement and scan chains
partition-place-3,tfp_partition,repair,uncommitted,-1.024,-23.817,-0.873,,,456164,29830,57.5,worst scan_out in func mode; worst logic product_sum -0.991
top-place-1,tfp_top,floorplan,uncommitted,-26.400,-58873.913,-0.741,,,530142,23562,49.6,top region 902.4 um; unbuffered nets
top-place-1,tfp_top,place,uncommitted,-2.781,-68.221,-0.641,,,570248,28401,53.3,8 chains; 25 lockup latches
top-place-1,tfp_top,repair,uncommitted,-1.680,-7.148,-0.641,,,575800,28775,53.9,worst scan input in func mode; clk_core -0.889 core_lost_count
ci-flow-1,tfp_partition,floorplan,uncommitted,-3.945,,,,,424622,26381,53.5,make ci-flow on newer RTL
ci-flow-1,tfp_partition,place,uncommitted,-1.666,,,,,454825,29906,57.4,make ci-flow; all checks passed
partition-synth-2,tfp_partition,repair,5b3e6ef,-0.574,,,,,457708,30054,,flow as it was on the pipelined engine
partition-synth-2,tfp_partition,repair,5b3e6ef,0.000,,,,,455636,30075,,no generic ABC pass and delay target in the liberty ABC script; kept
place-both-1,tfp_partition,floorplan,ecc0808,,,-1.241,,,439918,28132,51.9,start of placement at 384 rows
place-both-1,tfp_partition,repair,ecc0808,0.000,0.000,-1.117,,,456487,30133,53.8,setup met at slow corner with placement parasitics; hold not yet repaired
place-both-1,tfp_top,place,ecc0808,-0.382,,-0.649,,,565436,28035,50.2,on partition views from place-both-1
place-both-1,tfp_top,repair,ecc0808,0.000,0.000,-0.653,,,566300,28095,50.2,setup met at slow corner; hold not yet repaired
partition-cts-1,tfp_partition,cts,uncommitted,-0.047,-0.056,0.029,,,510911,31787,60.2,trees without balance; clk_core and clk_smp means 0.854 ns apart; hold share 1.30%
partition-cts-2,tfp_partition,cts,uncommitted,0.000,0.000,0.023,,,508934,31666,60.0,7 buffers at clk_smp port; both domains within 0.525 ns; hold share 0.90%
partition-route-1,tfp_partition,route,uncommitted,-5.317,-388.233,-0.208,3185,,510911,31787,60.2,global route on partition-cts-1; vertical overflow beside the SRAM column; stopped in antenna repair
partition-route-2,tfp_partition,route,uncommitted,-2.726,-334.394,-0.360,2718,,510911,31787,60.2,global route only; adjustments 0.3 0.3 0.1 from a copy of the flow; not kept
partition-cts-3,tfp_partition,cts,uncommitted,0.000,0.000,0.038,,,537082,35603,63.3,own tie cell per tie load and scan_en buffer tree; hold share 0.79%
partition-route-3,tfp_partition,route,uncommitted,-4.697,-360.267,-0.227,3176,,537082,35603,63.3,"make route-partition on partition-cts-3; overflow unchanged; stopped after 22 min in antenna repair, no route.odb"
partition-floorplan-a,tfp_partition,route,uncommitted,-4.990,-624.899,-1.021,3082,,,,63.3,915 um core; placement blockage stripes (19.2 um of every 38.4) east of the SRAMs; routability-driven placement; global route only
partition-floorplan-b,tfp_partition,route,uncommitted,-1.753,-71.706,-0.305,1822,,,,63.2,1060 x 1251 um core at the same area; routability-driven placement; global route only
partition-floorplan-c,tfp_partition,route,uncommitted,-4.738,-268.301,-0.311,1550,,,,63.6,1060 um core with the blockage stripes; global route only
partition-floorplan-d,tfp_partition,route,uncommitted,-3.813,-251.860,-0.104,2724,,,,62.5,915 um core; placement density 0.72; global route only
partition-floorplan-e,tfp_partition,route,uncommitted,-3.931,-95.899,-0.103,2054,,,,62.9,1060 um core; placement density 0.72; global route only
partition-floorplan-g,tfp_partition,route,uncommitted,-2.491,-135.914,-0.013,4314,,539376,36031,63.6,915 um core; fit engine fenced into the fit band for global placement; global route only
partition-floorplan-h,tfp_partition,route,uncommitted,-2.540,-87.111,-1.119,881,,536177,35695,63.2,1200 x 1107.54 um core at the same area; routability-driven placement; kept
partition-floorplan-i,tfp_partition,route,uncommitted,-3.313,-64.023,-0.301,1532,,536531,35624,63.2,1200 um core with the blockage stripes; global route only
top-place-2,tfp_top,repair,uncommitted,-3.054,-16.147,-0.656,,,564814,27961,50.2,1209.6 um top region around the 1209.6 x 1115.10 um partition; partition views from a clock-tree database with ideal clocks
top-cts-1,tfp_top,cts,uncommitted,-3.033,-36.228,0.017,,,687835,35423,61.0,partition views from the partition tree; hub trunk and balanced branches; flat clk_core 5.009 ns and 0.578 ns; setup misses on scan links only
top-cts-2,tfp_top,cts,uncommitted,-2.945,-32.405,0.035,,,683279,35249,60.7,trial views of the 1209.6 um partition; flat clk_core 5.073 ns and 0.689 ns
partition-route-4,tfp_partition,final,8268f79,-2.540,-87.111,-1.119,881,149,536177,35695,63.2,global route only in the route stage; detailed routing at 149 violations after iteration 14 when the session stopped; no final.odb
partition-floorplan-3-h,tfp_partition,route,uncommitted,-2.540,-87.111,-1.119,881,,536177,35695,63.2,run h of partition-floorplan-2 read again: 46 nets over the SRAMs
partition-floorplan-3-wA,tfp_partition,route,uncommitted,-1.532,-40.139,-0.113,0,,539789,35746,63.6,SRAM column 60.48 um off the west edge; 1248 x 1069.74 um core; kept
partition-floorplan-3-wB,tfp_partition,route,uncommitted,-1.833,-13.055,-0.123,0,,537750,35634,63.6,SRAM column 60.48 um off the west edge; 1296 x 1028.16 um core
partition-route-5,tfp_partition,final,fe79855,-0.293,-0.330,-0.031,0,0,542018,35873,64.0,repair and three antenna rounds at global route; detailed routing clean after iteration 4 in 11 min 33 s; 8 antenna nets left; flow's own global-route parasitics
partition-signoff-1,tfp_partition,signoff,fe79855,-2.162,-44.18,-0.062,,0,543050,,,first whole signoff run: drc lvs equiv rtl gatesim ir pass; open antenna (8 nets) slack electrical clocks record
top-route-1-b,tfp_top,route,uncommitted,-7.679,-105.762,-1.924,17118,,683279,35249,60.7,trial views; channels 28.8 and 26.46 um; adjustments 0.3 0.2 0.1 0.1; overflow in the spine and over the partitions
top-route-1-c,tfp_top,route,uncommitted,-2.627,-73.458,-1.533,320,,,,57.7,trial views; channels 29.76 and 26.46 um; spine 192 um; adjustments 0.2 0.2 0.05 0.05
partition-signoff-2,tfp_partition,signoff,783c018,-2.162,-44.18,-0.062,,0,543050,,,whole run with --record: SIGNOFF OPEN; 26 passed; open antenna slack clocks electrical
partition-rc-1,tfp_partition,route,uncommitted,-8.185,,-1.536,55,,,36451,64.4,layer capacitance x1.5 and 20 ohm cuts in the flow's estimates; 55 gcells overflow so repair skipped; stopped
partition-eco-1,tfp_partition,final,uncommitted,-2.45,-177.19,0.03,,0,,,,ECO script on partition-route-5 with sign-off's extraction; full reroute; hold and antennas better; setup and slew worse; not taken
top-final-1,tfp_top,final,90b83d1,-2.707,-27.696,-0.283,525,147,688360,,52.4,four routed partitions; three ADC nets over P2 (147 Metal3 shorts); repair at global route left out with the overflow; 233 antenna nets
top-signoff-1,tfp_top,signoff,534c8f7,-3.001,,-0.591,,147,688360,,,netlist and GDS faults mended; --only run: open routing lvs antenna slack electrical clocks exceptions crossings equiv rtl levels
own-checks-1,both,final,534c8f7,-4.332,-652.265,-0.610,,,,,,flat slack and clocks fail; scan shift passes on both final netlists; four-state check fails on scan_out
partition-rc-2,tfp_partition,route,uncommitted,-11.840,-2503.70,,0,,,35871,63.7,sign-off's per-layer capacitance (about twice the platform's) and 20 ohm cuts in the route stage; before repair; stopped during setup repair; not taken
partition-route-6,tfp_partition,final,2180cce,-0.754,-9.994,-0.005,0,0,,36189,64.3,ADC pins in order; 85 input diodes; scan segment ends; 40% electrical margins; GRT-0232 twice before -allow_congestion; detailed routing clean; 5 antenna nets
partition-signoff-3,tfp_partition,signoff,05ce0e6,-3.222,-131.1,-0.025,,0,545889,,,whole run with --record: SIGNOFF OPEN; 26 passed; open antenna (5) slack (cfg_addr to cfg_rdata) clocks (4 pins) electrical (20 slew; 110 ports without buffer)
top-signoff-3,tfp_top,signoff,f01bd5a,-3.001,,-0.591,,147,688360,,,whole run with --record on the layout of top-final-1: SIGNOFF OPEN 18 passed; DRC deck killed by the out-of-memory killer after 4 h 53 min; back end 8192 metal1_pin off-grid markers; exceptions read an SDC edited during the run
top-final-2,tfp_top,final,2180cce,-2.771,-34.880,-0.316,0,144,708197,36718,53.9,new partition; no overflow with no reserve on Metal3 and Metal5 (175 gcells with it; 3725 with region reserves); repair and 359 antenna diodes; 144 router markers at the spine north end after 10 iterations (70 min); 57 antenna nets
top-signoff-4,tfp_top,signoff,fd1bb1a,-2.267,,-0.495,,144,708200,,,--only run without drc on top-final-2: 12 passed; equiv rtl crossings exceptions clean (stale rows removed); open routing antenna (57) slack electrical (4 slew 3 cap) clocks (1 pin) levels; LVS separately
own-checks-3,both,final,2180cce,-2.658,-258.683,-0.495,,,,,,flat on partition-route-6 and top-final-2: scan shift and four-state reset pass; channels and TM2 pass; flat clk_core skew 0.994 ns and insertion 5.285 ns fail; shift hold -0.495 ns
top-signoff-5,tfp_top,signoff,ea13125,-2.2667,,-0.49538,,144,708197,,,whole run with --record on top-final-2 without the kit's extra DRC rules: 19 min; SIGNOFF OPEN 22 passed; DRC 33 markers all at the router's violations; the partition a black box by its own passing run
top-eco-1,tfp_top,eco,uncommitted,,,,,348,,,,ECO trials on final.odb of top-final-2: rerouting violating nets or repaired nets near the spine's north end left 348 to 359 violations for 144; shift hold took 1112 delay cells; extraction moved into its own session (DRT-1010); not taken
partition-eco-2,tfp_partition,eco,79a43d1,-2.6888,-70.76,-0.043472,,0,,,,ECO trial on final.odb of partition-route-6: antennas pass; setup -3.222 to -2.689; new slew at SRAM address pins (2.227 ns); not taken
partition-cfg-1,tfp_partition,final,uncommitted,-3.0072,-52.96,-0.10218,0,0,551086,36415,65.0,configuration bus registered at the partition's port (RTL in a copy): setup -3.007 ns from the register through the read multiplexer; recovery and hold misses added; not taken
partition-rc-3,tfp_partition,final,uncommitted,-0.59071,-1.439,-0.13645,0,0,,36975,65.5,capacitance x1.5 in the estimates after the floorplan: setup -3.222 to -0.591 ns (5 endpoints); slew 20 to 3 pins; hold worse (-0.136 slow); a clock buffer at fanout 16; a max_wire_length 250 trial overflowed and was stopped
partition-rc-4,tfp_partition,final,uncommitted,-0.96425,,-0.096625,0,0,,38043,,"capacitance x1.6 and hold margin 0.15 ns: setup -0.964 ns, hold still -0.097 ns at fast; not taken"
partition-route-7,tfp_partition,final,1cf28dd,-0.695,,0.037,0,0,,36975,65.5,capacitance x1.5 in the estimates after the floorplan (as partition-rc-3); repair at global route; detailed routing clean
partition-signoff-4,tfp_partition,signoff,0f29151,-0.59071,-1.439,-0.13645,,0,555756,,,whole run with --record: SIGNOFF OPEN 26 passed; open antenna (4) slack (setup -0.591; hold -0.136 slow -0.066 fast) electrical (3 slew; clock buffer fanout 16; 111 ports) clocks (1 pin 151 ps)
partition-eco-3,tfp_partition,eco,6ddcec5,-0.36311,-1.028,,,0,,,,ECO trial on partition-route-7: hold and antennas pass; setup -0.591 to -0.363 ns; 1 slew and 2 capacitance pins from its own buffers; taken as the partition's last stage
partition-route-8,tfp_partition,eco,755d17f,,,,0,0,,37104,65.7,the ECO stage on partition-route-7 in the build folder: repeats partition-eco-3; views from eco.odb
partition-signoff-5,tfp_partition,signoff,4357a0f,-0.36311,-1.028,0.033191,,0,557578,,,whole run with --record on the ECO stage's database: SIGNOFF OPEN 27 passed; open slack (setup -0.363 ns; hold passes) electrical (1 SRAM slew; 2 ECO buffers over 300 fF; clock buffer fanout 16; 111 ports) clocks (1 pin 152 ps)
top-dr-1,tfp_top,final,uncommitted,,,,0,4,,,,detailed routing from route.odb of top-final-2 with 30 iterations: 144 after 10 as before then 83 73 73 7 7 6 6 4 4 4; stopped after iteration 20
partition-eco-4,tfp_partition,eco,bc37f9f,-1.8959,-29.05,0.045815,,9,,,,two-round ECO trial with port buffers on final.odb of partition-route-7: fanout capacitance and port buffers pass; round 2's fanout buffers timed without wire load missed setup by 1.9 ns once routed; 9 routing violations beside the port buffers; not taken
top-final-3,tfp_top,final,093b234,-3.549,-49.380,-0.355,0,0,720547,38154,54.9,top on the partition views of partition-route-7/8 with the spine corner kept free and 30 routing iterations: detailed routing 0 after 9 iterations (45 min); routing DRC and LVS pass in an --only run; 53 antenna nets
partition-route-9,tfp_partition,eco,45880fc,-0.707,-16.712,0.041,0,0,559950,,65.7,port buffers at the repair stage and the two-round ECO (clock split; clock-pin buffer; setup by sizing): no routing violation; quick run: electrical and clocks pass; setup -0.138 ns
partition-signoff-6,tfp_partition,signoff,fc5c340,-0.13767,-0.3939,0.032877,,0,559950,,,whole run with --record on partition-route-9: SIGNOFF FAIL 28 passed; open slack (setup -0.138 ns on 6 endpoints); failed constrained (test_mode has a port buffer and no input delay)
top-final-4,tfp_top,final,45880fc,-1.832,-15.900,-0.417,0,0,,,,top with the scan ports' functional budgets and antenna repair after detailed routing: 0 antenna nets; quick run: antenna passes; setup -0.363 ns on a rebuffer string that the route stage left
top-signoff-6,tfp_top,signoff,7d9d6e2,0.19409,,-0.49967,,0,720550,,,whole run with --record on top-final-3: SIGNOFF OPEN 26 passed; routing DRC LVS setup clocks pass; open antenna (53) hold (-0.164 func; -0.500 shift) port buffers (130) levels
own-checks-4,both,final,7d9d6e2,0.194,,-0.570,,,,,,flat on top-final-3 and partition-route-7/8: setup passes; hold fails (func -0.164; shift -0.570); clk_core skew 0.816 and insertion 5.242 at slow; scan shift and four-state pass; TM2 passes; channel check refined and passes
partition-route-10,tfp_partition,eco,89144b2,-0.895,-22.492,0.040,0,0,,,,no buffer on unread test_mode; ECO 2 rounds: constrained electrical clocks pass; setup -0.511 ns from a last-round fanout buffer timed without wire load
partition-route-11,tfp_partition,eco,b9a54d6,,,,0,0,560170,,,ECO in 3 rounds with the last sizing only on partition-route-10: round 3 fixed -0.511 to +0.010; quick run: every slack item passes (setup +0.046 ns)
partition-signoff-7,tfp_partition,signoff,a06fc61,0.045697,,0.026896,,0,560170,,,whole run with --record on partition-route-11: SIGNOFF PASS 30 passed
shift-skew-1,both,signoff,a9c0a1d,0.045697,,-0.19212,,,,,,partition timing checks on partition-route-11 with 0.25 ns pin allowance in shift: hold -0.071/-0.115/-0.192 at inputs only; flat pin skew on top-final-3 fails P1 0.266 and P3 0.257 at slow
ir-feed-1,tfp_top,signoff,uncommitted,,,,,,,,,--only ir on top-final-3 fed at the 95 VDD and 96 VSS strap ends on the outer edges: 0.206% (2.47 mV) on both nets against 1.5; was 0.073% over all TopMetal2 pins
ir-feed-2,tfp_partition,signoff,be8c23b,,,,,,,,,--only ir on partition-route-11 fed at the top's TopMetal2 landings over P1: VDD 0.047% (0.568 mV) VSS 0.046% (0.555 mV)
ir-feed-3,tfp_partition,signoff,86a430c,,,,,,,,,--only ir on partition-route-11 fed at the landings over P3 (R180): VDD 0.047% (0.569 mV) VSS 0.047% (0.558 mV); configured
ir-feed-4,tfp_top,signoff,86a430c,,,,,,,,,ir-feed-1 with the feed points in an included file: same figures
fit-range-1,tfp_partition,repair,2c7da5f,-0.030,-0.030,-1.117,,,471278,31314,55.5,fit time range of 8 samples: isolated sweep 0 of 10240 clamped; workload clamps 1.2% (17.6% before); synthesis 28213 cells (+81) and floorplan util 52.2% (+0.3); bench 12 of 12 and isolated pass; worst setup in the config port as before (-0.018)
fit-range-2,tfp_partition,bench,b3117ca,,,,,,,,,review of the 13-bit tau: loop 11+w cycles (11 to 14) measured; pretrigger 4 to 7 with the model template (0 of 73728 clamped each); model overlap bound fixed for E<0 with case negative_offset; time bias -55.9/1024 sample at 40 LSB recorded; RTL unchanged; bench 14 of 14
bench-time-1,both,bench,0bf62c7,,,,,,,,,sign-off list of bench runs 28.8 s to 14.9 s in make bench and 67.8 to 48.8 G instructions (wrap run moved to make soak); every run passes; partition mutant 29 now survives
handoff-1,tfp_top,handoff,c1ce16a,,,,,,,,,make handoff 6 min 30 s on top-final-3; handoff-compare FAIL 10: ADC inputs of P2 and P3 setup -0.545 ns and hold +0.558 ns model less flat at slow (func); every other group within limits
top-final-5,tfp_top,route,8c41c54,-10.987,-1548.425,,yes,,738878,38793,69.5,trial: 40% notch with the FIFO pair 260 um above the strip; global routing overflowed (4901 gcells) around the FIFO pair and over the notch; shift stage 1188 hold cells
partition-route-12,tfp_partition,eco,b3117ca,-0.985,-115.047,,0,,568067,37867,67.0,fit's time range; leaf trim at 0.35 ns raised clk_core's mean 0.16 ns; ECO stopped on STA-1670 (escaped trim net names in SPEF)
partition-route-13,tfp_partition,eco,e1afc4b,-0.056,,0.011,0,0,571964,38122,67.4,trim window 0.40 ns with escape-free names; shift stage 155 cells; sign-off setup -0.056 ns (res_ready through a shift hold cell) and port skew 0.573 ns
partition-signoff-8,tfp_partition,signoff,e49a5f3,-0.055772,,0.011413,,0,571964,,,whole run with --record on partition-route-13: SIGNOFF FAIL 28 passed; slack and clocks fail
mutants-1,both,bench,4f5bfca,,,,,,,,,"mutant survivors answered: partition 28 to 29 of 30 and 15 to 16 of 20 (29 by the isolated run, 102 by the commit run; 6, 90 and 96 proved equal; 99 and 108 remain), top 29 to 30 of 30 and 19 of 20 (32 by the resets run; 91 proved equal); make formal 6 of 6 proofs; bench 14.2 s"
top-final-6,tfp_top,final,e49a5f3,-0.125,-0.273,-0.154,0,,725330,38239,68.2,"40% notch with FIFO pair at the north edge and entry rows; no global-routing overflow; detailed routing 0 violations; final stage run again in the next session, antenna rounds left 14 then 4 nets; 986 shift hold cells; sign-off in run top-signoff-7"
mutants-2,tfp_partition,bench,633dafa,,,,,,,,,mutants 99 and 108: 99 proved equal at all four partitions' ports (partition_99_top one task per lane); 108 still survives (29 of 30 and 16 of 20) and fails the new proof loader_wait of the loader's wait rule; make formal 7 of 7 files in 16 min 8 s; bench 16.0 s
partition-route-14,tfp_partition,eco,102fe71,-0.073,,-0.100,0,0,572062,38120,67.4,trim buffers at their registers' centre and sized for slew; ECO sizes slow clock drivers and keeps 0.1 ns setup margin; port skew 0.479 ns
partition-signoff-9,tfp_partition,signoff,95353cd,-0.072656,,-0.100089,,0,572062,,,"whole run with --record on partition-route-14: SIGNOFF FAIL 28 passed; clocks pass (port skew 0.479 ns); slack (setup -0.073 func slow, hold -0.100 shift fast) and electrical (386 fF) fail"
top-signoff-7,tfp_top,signoff,e49a5f3,0.4819,,-0.58612,,,725330,,,"whole run without --record on top-final-6: SIGNOFF FAIL 23 passed; drc lvs setup pass; grid (notch cut the strip rail), clocks (lockup latch slew), shift hold, test_mode slew, 4 antenna nets"
partition-route-15,tfp_partition,eco,ac25858,0.095,,0.024,0,0,,38311,67.7,ECO in four rounds with 0.15 ns setup margin and the shift pin spread in hold repair; setup +0.095 hold +0.024 port skew 0.499 ns at sign-off; one 386 fF net left
partition-signoff-10,tfp_partition,signoff,2c3bb7c,0.095455,,0.024248,,0,,,,whole run with --record on partition-route-15: SIGNOFF FAIL 29 passed; only electrical fails (one net 386 fF that repair_design never saw)
partition-route-16,tfp_partition,eco,5a02c0e,0.1055,,0.025182,0,0,574590,,,ECO buffers drivers over their limit on the extraction (the 386 fF net); electrical and slack pass; port skew 0.502 ns on a lockup latch
partition-signoff-11,tfp_partition,signoff,13d770e,0.1055,,0.025182,,0,574590,,,"whole run with --record on partition-route-16: SIGNOFF FAIL 29 passed; only clocks fails (port skew 0.50242 ns on scan_lockup_1_3, 2 ps over)"
top-patch-1,tfp_top,patch,13d770e,0.383,,0.026,0,,,38470,68.5,"patch stage trials on top-final-6: rail where the notch cut the strip, lockup latch clock buffer, test_mode buffer, clk_ro mux sized, shift hold cells in two passes; partial sign-offs top-signoff-8 and -9: grid clocks electrical antenna slack ir clear on trial 3"
top-final-7,tfp_top,final,95353cd,-0.188,,-0.421,0,,,38143,68.1,this floorplan on the views of partition-route-14; no GR overflow; detailed routing 0 violations; antenna rounds 78 to 7 to 3 nets; 1040 shift hold cells; patch stage at ae13fe8 with 155 shift hold cells
top-signoff-10,tfp_top,signoff,2274265,0.390976,,-0.0098,,0,725980,,,whole run with --record on top-final-7 with the patch stage and partition-route-16: SIGNOFF FAIL 27 passed; DRC LVS IR electrical clocks pass; 2 antenna nets and shift hold -0.0098 ns at fast fail; levels open
partition-route-17,tfp_partition,eco,ae13fe8,0.054991,,0.021397,0,0,574602,,,ECO gives the early lockup latch scan_lockup_1_3 a clock buffer; port skew 0.450 ns; SIGNOFF PASS in partition-signoff-12
partition-signoff-12,tfp_partition,signoff,2274265,0.054991,,0.021397,,0,574602,,,whole run with --record on partition-route-17: SIGNOFF PASS 30 passed
top-final-8,tfp_top,patch,e0e89c6,,,,0,,,38361,68.4,"top-final-7's final database with the patch stage at 0.06 ns hold margin and three antenna rounds, holding partition-route-17; 206 shift hold cells; 0 routing violations; 0 antenna nets"
own-checks-5,both,own checks,2274265,0.339,,-0.010,,,,,,"own checks on top-final-7 with patch and partition-route-16: flat timing fails only shift hold at fast -0.010; flat clocks fail (clk_core skew 0.871 insertion 5.194 clk_scan 0.978); hold shares 2.89%/3.07%; scan chains shift (divider off-chain flagged); reset, TM2, channels pass; handoff-compare ADC group off by 0.50 ns"
top-signoff-11,tfp_top,signoff,dce4cdb,0.408447,,0.044913,,0,726718,,,whole run with --record on top-final-8 holding partition-route-17: SIGNOFF PASS 30 passed
own-checks-6,both,own checks,dce4cdb,0.336,,0.006,,,,,,flat checks on the signed-off layouts: flat timing and hold buffers pass (worst hold +0.006 ns shift fast); flat clocks fail (clk_core skew 0.909 insertion 5.194 crossing 1.003 clk_scan 1.048)
own-checks-7,both,own checks,370aaf8,,,0.006,,,,,,own checks on the signed-off layouts: hold buffers (shift_hold now counted) 2.88%/3.48%; scan shift passes with the divider held in shift; reset TM2 channels pass; handoff-compare fails on ADC (setup model 0.50 ns optimistic at adc_data[98])
partition-signoff-13,tfp_partition,signoff,ceda249,0.055,,0.021,,0,574602,,,whole run and release run (--release) in the closing rebuild: SIGNOFF PASS 31 passed both; figures equal partition-signoff-12
top-signoff-12,tfp_top,signoff,370aaf8,0.408,,0.045,,0,726720,,,release run (--release) on top-final-8 with partition-route-17: SIGNOFF PASS 31 passed; figures equal top-signoff-11
rebuild-1,both,final,ceda249,,,,,,,,,fresh clones: the partition rebuilt from an empty build equals partition-route-17 byte for byte (GDS apart from dates); the top on the signed-off partition in detailed routing at the release
partition-clock-1,tfp_partition,eco,e8aee0e,-0.199131,,0.034968,0,0,564754,37547,66.6,inner clock nets on Metal4-Metal5 with Metal4 RC and ECO balance on the extraction: clk_core spread 0.280 ns slow (0.795 before); sign-off setup misses on cfg_addr[0] to cfg_rdata[4] and 11 nets lack parasitics; second ECO at 47f58fc stopped with DRT-0352
partition-clock-2,tfp_partition,eco,ff58efa,-0.051884,-0.052,-0.007758,0,0,566156,37672,66.7,late-capture step in every round at 0.30 ns and a guard for DRT-0352 after antenna repair: sign-off setup -0.052 on cfg_addr[0] to cfg_rdata[4] (-0.199 before); shift hold -0.008 at fast on cfg_wdata[9]; clk_core spread 0.329 ns slow; parasitics pass; guard not exercised
rebuild-2,both,final,1155f93,,,,,,,,,fresh clone and empty build: the partition equals partition-route-17 byte for byte again; the top's first antenna round with wires taken off 61 nets went from 85 to 160 violations at P1's north-east corner
rebuild-2,tfp_top,final,0fdd726,,,,,,,,,antenna rounds in a session of their own from final_routed.odb: first round 1565 to 1 violation in six iterations; one Metal2 short at P1's north-east corner (net9779 and net12078) left through every mend pass
partition-clock-3,tfp_partition,eco,b98085e,0.1772,,0.0407,0,12,,,,balance window 0.40 ns and hold behind the input buffers: sign-off setup +0.177 ns and hold +0.041 ns; clk_core spread 0.387 ns slow; GRT-0183 with jumpers at global route (diodes only passed); first ECO left net6197 shorted to an SRAM VDD pin (LVS fails)
partition-clock-3,tfp_partition,eco,13e38ca,0.1772,,0.0407,0,0,567080,,,ECO run again with the mend passes: the router's last report still counts 14 shorts of net6197 against VDD but the written route keeps the net on Metal5 above the SRAM's edge; SIGNOFF PASS in partition-signoff-14
partition-signoff-14,tfp_partition,signoff,13e38ca,0.17723,,0.040747,,0,567080,,,whole run on the mended ECO of trial partition-clock-3: SIGNOFF PASS 31 passed; timing equals the first ECO's; the trial is merged into main (b0c9d8a); --record and --release runs at b0c9d8a: SIGNOFF PASS both
rebuild-2,tfp_top,patch,aeabdf0,0.814,,-0.080,0,0,725424,84971,68.2,"patch stage with the port case: 179 + 41 shift hold cells; reroute 1719 to 0 violations took the corner short; antenna round clean; flow estimates, not sign-off"
top-final-9,tfp_top,final,9d8232c,-0.778,-2.754,-0.332,0,0,711111,37418,66.9,top on the partition of partition-signoff-14: shift stage 223 hold cells (1040 before); first detailed route 28809 to 0 in 13 iterations; antenna rounds clean; flat clocks on final.odb pass every functional limit (clk_core skew 0.536 insertion 4.975 crossing 0.460 at slow); clk_scan shift 0.962 and 5.401 at slow fail
top-final-9,tfp_top,patch,9d8232c,0.495,,-0.190,0,14,725337,38400,68.2,patch stage: 941 + 32 shift hold cells; reroute clean; antenna round's reroute and mend passes end with 14 counted violations at the spine's north end that sign-off's routing check does not find; flow estimates
top-signoff-13,tfp_top,signoff,9d8232c,0.28909,,0.058314,,0,725340,,,whole run with --record on top-final-9 holding the partition of partition-signoff-14: SIGNOFF PASS 30 passed; IR 0.486% VSS and 0.209% VDD on the feed points; release run (--release): SIGNOFF PASS 31 passed
own-checks-8,both,own,9d8232c,0.112,,0.048,,,,,,on main layouts (partition-signoff-14 and top-signoff-13): flat timing pass; flat clocks fail only clk_scan in shift (0.994 ns skew and 5.418 ns insertion at slow; 0.621 skew at typ); hold buffers 2.24% and 3.16%; scan shift; reset; TM2 spacing; channel width pass
own-checks-8,tfp_top,handoff,9d8232c,,,,,,,,,"handoff-compare on main layouts: 7 of 84 items fail, all ADC: model setup optimistic by up to 0.276 ns at slow (0.498 on release 1.0) and hold 0.259 pessimistic at slow"
handoff-2,tfp_top,handoff,113864f,,,,,,,,,model written flat from the hand-off netlists and SPEF (sta); handoff-compare PASS on main layouts (partition-signoff-14 and top-signoff-13): ADC inputs within 0.013 ns (views: setup 0.276 optimistic and hold 0.259 pessimistic at slow); make handoff 1150 s
rebuild-3,tfp_partition,eco,f7c0048,,,,,,,,,fresh clone and empty build folder: every database and view byte-identical to partition-signoff-14's; final.gds equal apart from record dates
partition-signoff-15,tfp_partition,signoff,f7c0048,0.1772,,0.0407,,0,,,,whole run on rebuild-3's partition: SIGNOFF PASS 31 passed; figures equal to partition-signoff-14; record check passes
rebuild-3,tfp_top,route,f7c0048,,,,,,,,,fresh clone: synth.v and floorplan to route databases byte-identical to top-final-9's; final stage not finished in the session
top-patch-2,tfp_top,patch,6a493f8,0.280,,0.028,,,,,,trial 1 on top-final-9's final.odb: clk_ro window buffers and 4 test-input balance buffers removed; 945+43 shift hold cells; top-signoff-14 SIGNOFF PASS 30 passed; flat clocks fail only clk_scan skew 0.635 ns at slow (insertion 5.060 and typ skew 0.433 pass)
top-patch-2,tfp_top,patch,4da7ada,0.289,,0.025,,0,726272,,,trial 2 on top-final-9's final.odb: window measured in shift (flow/patch_window.tcl); 4 of clk_ro's 17 test-input balance buffers removed; 997+44 shift hold cells; 0 router violations; top-signoff-15 SIGNOFF PASS 30 passed; flat clocks pass every item (clk_scan 0.598/0.496/0.486 ns skew; 5.004 ns insertion); flat timing pass (setup +0.112 ns; hold +0.025 ns); hold buffers 3.29% (1583 cells)
top-signoff-16,tfp_top,signoff,4da7ada,,,,,,,,,release run (--release) on top-patch-2 trial 2: SIGNOFF PASS 31 passed
top-patch-2,tfp_top,own,b204243,0.112,,0.025,,,,,,own checks on trial 2's layout: flat timing; flat clocks; hold buffers 3.29%; scan shift; reset; TM2 spacing; channel width; handoff-compare all pass (ADC within 0.019 ns)
rebuild-3,tfp_top,patch,46dfc1e,,,,,,,,,fresh clone: final.odb equal to top-final-9's and patch.odb equal to top-patch-2 trial 2's byte for byte; final.gds equal apart from record dates
top-signoff-17,tfp_top,signoff,46dfc1e,,,,,,,,,whole run on rebuild-3 fresh clone top (byte-identical to top-patch-2 trial 2): SIGNOFF PASS 31 passed; record check passes
partition-signoff-16,tfp_partition,signoff,6feb69b,0.1772,,0.0407,,0,,,,whole run in make signoff (run make-signoff-1) in rebuild-3's fresh clone: SIGNOFF PASS 31 passed; record check passes
top-signoff-18,tfp_top,signoff,6feb69b,0.289,,0.025,,0,,,,whole run in make signoff (run make-signoff-1) in rebuild-3's fresh clone: SIGNOFF PASS 31 passed; record check passes
make-signoff-1,tfp_top,own,6feb69b,0.112,,0.025,,,,,,one whole make signoff in the fresh clone: nothing rebuilt; both levels SIGNOFF PASS; every own check passes (flat timing; flat clocks clk_scan 0.598 ns; hold buffers 3.29%; scan shift; reset; TM2 spacing; channel width; wrap run; handoff-compare ADC within 0.019 ns; seven proofs)
partition-signoff-17,tfp_partition,signoff,6feb69b,,,,,,,,,release run (--release) of release 1.1: SIGNOFF PASS 31 passed
top-signoff-19,tfp_top,signoff,6feb69b,,,,,,,,,release run (--release) of release 1.1: SIGNOFF PASS 31 passed
shift-hold-1,tfp_top,probe,6feb69b,,,,,,,,,probe of shift hold on final.odb at fast: 879 image and 35 command_data endpoints within 0.06 ns; derates on 1.8-2.1 ns unshared clock paths; a shared balance chain would give about 0.06 ns
sram-branch-1,tfp_top,cts,aabc1c0,,,0.050,,,,,,SRAM clock pins on branches of their own: clk_ro skew 0.336 to 0.229 ns and SRAM lead -0.080 to +0.177 ns at the tree stage; hold buffers 127 to 84
sram-branch-1,tfp_top,patch,aabc1c0,,,,,0,723708,,,0 router violations; window 0 of 11 clk_apb and 3 of 17 clk_ro buffers removed; 947+33 shift hold cells (997+44 before)
top-signoff-20,tfp_top,signoff,aabc1c0,,,,,,,,,whole run on sram-branch-1: SIGNOFF FAIL on levels lvs drc because the copied build folder held no partition sign-off run (DRC then looked inside the partition)
top-signoff-21,tfp_top,signoff,aabc1c0,0.303,,0.034,,0,723708,,,whole run on sram-branch-1 with the partition's sign-off folder: SIGNOFF PASS 30 passed; IR 0.484%; 131.3 mW; recorded
sram-branch-1,tfp_top,own,aabc1c0,0.123,,0.034,,,,,,own checks all pass: clk_scan 0.562/0.375/0.402 ns skew (0.598 before); clk_ro 0.326 ns; clk_core 0.466 ns; hold buffers 2.87% (1382 cells); handoff-compare ADC within 0.011 ns
sram-branch-1,tfp_top,patch,1a2e532,,,,,,,,,trial 2 (joint shift window; not merged): 1 of 11 clk_apb and 3 of 17 clk_ro buffers removed; estimated spread 0.533 ns; 954+656 shift hold cells; stopped during sign-off
top-signoff-22,tfp_top,signoff,aabc1c0,,,,,,,,,release run (--release) on sram-branch-1's top: SIGNOFF PASS 31 passed
rebuild-4,tfp_top,route,0cb09e5,,,,,,,,,fresh clone of main: partition databases and views equal release 1.1's; top synth to repair equal release 1.1's and cts/shift/route equal sram-branch-1's byte for byte; final stage not run
rebuild-5,tfp_partition,eco,e72c424,0.149,,0.037,,0,563741,37565,,fresh clone with the loader offset and crossing mends and the rst_smp_n budget from the falling edge; ECO 0 router violations
partition-signoff-18,tfp_partition,signoff,e72c424,0.149,,0.037,,0,563741,,,whole run with --record on rebuild-5: SIGNOFF PASS 30 passed; rst_smp_n recovery +1.426 ns; IR 0.056%; 26.19 mW
rebuild-5,tfp_top,patch,fced8be,,,,,,,,,patch stage stopped on DRT-0352 in the antenna round and then on EST-0005 after writing patch.odb; both handled in the stage (commits fced8be and 59d68ce)
rebuild-5,tfp_top,patch,59d68ce,0.224,,0.059,,0,726110,,,first top: SIGNOFF PASS 30 passed with --record; flat clocks fail clk_core 0.639 ns (a leaf 190 um from its driver)
top-signoff-23,tfp_top,signoff,97cf2d2,0.224,,0.056,,0,726132,,,detoured leaves moved up (3): SIGNOFF PASS 30 passed with --record; flat clocks pass clk_core 0.526 ns; IR 0.584%; 129.2 mW
make-signoff-2,both,signoff,0470253,-0.147,-0.220,0.037,,0,,,,partition-signoff-19 and top-signoff-24 SIGNOFF PASS 31 passed with record; every own check passes but flat timing (setup -0.147 ns on two scan entry paths in func)
rebuild-5,tfp_top,patch,ed44416,-0.730,,0.057,,0,726330,,,trial scan entry buffers (branch trial/scan-entry-buffer): SIGNOFF FAIL on slack -0.730 ns at u_partition_1/scan_in[0]; taken out again (f9ea3fa)
partition-signoff-20,tfp_partition,signoff,8ee7e3b,0.161,,0.045,,0,563152,,,scan_in counted from the falling edge (no delay cell at the pin): SIGNOFF PASS 30 passed with --record; a first run before the GDS was written again failed drc and lvs on the previous GDS
top-signoff-25,tfp_top,signoff,8ee7e3b,0.184,,0.051,,0,725410,,,patch with 5 reroute iterations (14 shorts in the stage's last report): SIGNOFF PASS 31 passed; flat timing +0.167 ns; flat clocks fail clk_smp after clk_core 0.270 to 0.390 ns in shift at slow
top-signoff-26,tfp_top,signoff,38a614a,0.194,,0.043,,0,725408,,,sample mux chain cut by one buffer and 20 reroute iterations: SIGNOFF PASS 30 passed with --record; flat timing +0.177 ns; flat clocks pass
make-signoff-3,both,signoff,0c3f1bb,0.177,0.000,0.043,,0,,,,partition-signoff-21 and top-signoff-27 SIGNOFF PASS 31 passed with record; every own check passes (flat clocks partition pins 0.190 / 0.234 ns; hold buffers 1.88% and 3.13%)
partition-signoff-22,tfp_partition,signoff,0c3f1bb,,,,,,,,,release run (--release) on the layouts of run rebuild-6: SIGNOFF PASS 31 passed; no release cut
top-signoff-28,tfp_top,signoff,0c3f1bb,,,,,,,,,release run (--release) on the layouts of run rebuild-6: SIGNOFF PASS 31 passed; no release cut
antenna-gds-1,both,signoff,cc8fe71,,,,,,,,,"GDS antenna check on commit cc8fe71: top 37 nets over the allowance of 220 (worst 1949 on Metal4 at the ADC pins of P2 and P3); partition an SRAM input net at 270 on Metal3 over the allowance of 220, one at 200.1 listed; 84 of 85 input diodes behind their port buffers"
rebuild-7,both,final,3714370,0.048,0.000,0.029,no,0,565873,37894,,"diodes at macro pins; partition from repair, top from an empty build folder; top detailed routing clean, patch stage 0 routing violations and 0 antenna nets"
partition-signoff-23,tfp_partition,signoff,3714370,0.048,0.000,0.029,,0,565873,37894,,"SIGNOFF PASS 30 passed with record; GDS antenna check 0 nets over 220, 1 at 200.2"
top-signoff-29,tfp_top,signoff,3714370,0.596,0.000,0.053,,0,728788,38773,,"SIGNOFF PASS 30 passed with record; GDS antenna check 0 nets over 220, 1 at 200.3; flat setup +0.231 and hold +0.029 ns"
rebuild-8,tfp_partition,signoff,f13c513,0.048,0.000,0.029,,0,565873,37894,,"partition from an empty build folder on a new machine, flow of 3714370: SIGNOFF PASS 31 passed (record check against partition-signoff-23 passes); GDS antenna check 0 nets over 220, 1 at 200.2; top not finished when recorded"
