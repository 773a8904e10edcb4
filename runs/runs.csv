run,date,commit,revision,stage,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,std_cell_area_um2,utilization_pct,core_utilization_pct,note
001,2026-12-22,976a5da,base,synthesis,-2.82,-384.95,,,,277666,,,ORDER = 3: 28212 cells; slacks before repair with fan-out wires
001,2026-12-22,976a5da,base (ORDER = 2),synthesis,-2.98,-410.92,,,,251906,,,ORDER = 2: 25840 cells; not taken
002,2026-12-22,976a5da,base,global placement,-0.12,-0.15,,273,,277666,24.6,,first outline 2340.48 x 1961.12; band density 33.7%
003,2026-12-22,8661ee8,base,routed,0.70,0.00,,610,0,,24.6,,flow's final report; global route overflow before the incremental passes; detailed route 0 violations
003,2026-12-22,8661ee8,base,sign-off,0.78,0.00,0.108,,0,387250,24.6,,whole sign-off run (configuration of 1cd96ed); electrical failed on scan enable slew; DRC and LVS clean
004,2026-12-22,88650e0,base,global placement,-0.79,,,,,277666,42.5,18.4,frozen outline 2154.18 x 1795.20; band density 54.4%
004,2026-12-22,88650e0,base,routed,0.53,0.00,,3625,0,277666,42.5,18.4,overflow 1 track after the incremental passes; band 55.0%
004,2026-12-22,88650e0,final,global placement,-0.26,,,,,295792,45.3,19.6,frozen outline; band density 57.5%
004,2026-12-22,88650e0,final,routed,0.28,0.00,,5815,0,295792,45.3,19.6,overflow 335 tracks after the incremental passes; band 57.9%
005,2026-12-22,ff4648c,base,sign-off,0.72,0.00,0.132,,0,424742,42.5,18.4,SIGNOFF PASS; recorded in runs/signoff.csv
005,2026-12-22,ff4648c,final,sign-off,0.56,0.00,0.132,,0,444892,45.3,19.6,SIGNOFF PASS; recorded in runs/signoff.csv
007,2026-12-22,4b33b25,base,routed,0.63,0.00,0.13,3620,0,446898,42.5,18.4,today's build before run 007; 3580 tracks after the incremental passes; flow's final report; area less the SRAMs
007,2026-12-22,4b33b25,final,routed,0.44,0.00,0.13,3564,0,467048,45.3,19.6,today's build before run 007; 3480 tracks after the incremental passes
007,2026-12-22,4b33b25,base,routed,0.71,0.00,0.13,9,0,417605,42.5,18.4,gaps blocked; adjustments 0.25/0.2/0.2/0.2; slew margin 10%; 8 tracks after the incremental passes; band 59.8%
007,2026-12-22,4b33b25,final,routed,0.54,0.00,0.12,27,0,456389,45.3,19.6,same settings; 23 tracks after the incremental passes; band 63.4%
007,2026-12-22,4b33b25,base,slack and electrical,0.79,0.00,0.130,,,,42.5,18.4,signoff --only slack electrical on the run 007 layout; PASS
007,2026-12-22,4b33b25,final,slack and electrical,0.60,0.00,0.124,,,,45.3,19.6,signoff --only slack electrical on the run 007 layout; PASS
008,2026-12-22,4b33b25,base,sign-off,0.81,0.00,0.125,,0,423760,42.5,18.4,planned clock tree (worktree on 4b33b25); slack clocks electrical only; latency 2.74 ns skew 0.19 ns at ss
008,2026-12-22,4b33b25,final,sign-off,0.67,0.00,0.134,,0,446442,45.3,19.6,planned clock tree (worktree on 4b33b25); slack clocks electrical only; latency 2.76 ns skew 0.27 ns at ss
009,2026-12-22,4b33b25,base,views,0.58,0.00,0.131,,,,42.5,18.4,hand-off constraints: every slack of both modes at three corners equal to the project's (within 0.1 ps); IR 2.81% fed at the 1.6 um strap ends
009,2026-12-22,4b33b25,final,views,0.35,0.00,0.122,,,,45.3,19.6,same; abstract equal to the base's in outline and pins
010,2026-12-22,4b33b25,base,routed,0.58,0.00,0.129,,,424742,42.5,18.4,band drawn by unit; loop paths +0.650 ns setup at ss and +0.132 ns hold at ff
010,2026-12-22,4b33b25,final,routed,0.35,0.00,0.112,,,444892,45.3,19.6,worst setup and hold are loop paths (+0.350 ns at ss and +0.112 ns at ff)
012,2026-12-22,aaa9815,base,sign-off,0.52,0.00,-0.102,,0,422290,42.5,18.4,whole sign-off from a clean checkout (clock tree and grid; no gap blockages): FAIL on scan_en hold in shift mode and record
012,2026-12-22,aaa9815,final,sign-off,0.32,0.00,0.129,,0,446930,45.3,19.6,same run: every check passed but record
012,2026-12-22,4f0b653,base,routed,0.37,0.00,0.143,6,0,,42.5,18.4,closure changes together; 3 tracks after the incremental passes; slack clocks electrical ir power pass; IR 0.45% fed at the strap ends
012,2026-12-22,4f0b653,final,routed,0.66,0.00,0.125,21,0,,45.3,19.6,same; 13 tracks after the incremental passes; frozen passes; IR 0.44% fed at the strap ends
013,2026-12-22,c0a8829,base,sign-off,0.37,0.00,0.143,6,0,393326,42.5,18.4,release 1.0: whole run with --record then --release; SIGNOFF PASS both; 3 tracks after the incremental passes
013,2026-12-22,c0a8829,final,sign-off,0.66,0.00,0.125,21,0,421577,45.3,19.6,release 1.0: SIGNOFF PASS both runs; frozen passes; 13 tracks after the incremental passes
014,2026-12-23,4bd7aa1,final ECO,slack and electrical,0.73,0.00,0.114,,,,45.6,19.7,spare plan against the first ECO: slew misses at ss fell from 466 pins (first plan) to 18 and then none (drive 2 spares with three buf_8; 4%; ten extra groups by registers; two by the read data register)
015,2026-12-23,4bd7aa1,base,sign-off,0.91,0.00,0.133,1,0,417888,42.5,18.4,overflow column after the incremental passes; reset tree; met5 straps drawn by the script; thinned via stacks; 52 spare groups; 3692 tracks on the first routes
015,2026-12-23,4bd7aa1,final,sign-off,0.77,0.00,0.114,2,0,444865,45.3,19.6,same; 56 spare groups; 6233 tracks on the first routes; band density 67.0%
016,2026-12-23,4bd7aa1,final ECO,sign-off,0.73,0.00,0.114,,0,444865,45.6,19.7,NORM_PEAK ECO: 170 spares; 0 cells added moved or resized; 456 nets rerouted; SIGNOFF PASS
017,2026-12-23,4bd7aa1,all three,sign-off,,,,,0,,,,release 1.1: make signoff --record from a clean checkout then --release on each; SIGNOFF PASS on all three
018,2026-12-23,4bd7aa1,base and final,clock tree trace,,,,,,,,,release 1.1 skew at ss 0.302 / 0.325 ns traced to the spare flops beside the upper macros' clock drivers; 0.185 / 0.089 ns without them
019a,2026-12-23,trial,low-power,"power, slack, electrical",0.728,,0.106,,,440696,,,SRAM port clock gates; power 108.19 mW at the workload; slew and capacitance fail
019b,2026-12-23,trial,low-power,"power, slack, electrical",0.735,,0.107,,,449823,,,placement's repair left to the post-placement repair; power 109.20 mW at the workload; slew and capacitance fail
019e,2026-12-23,trial,low-power,"power, slack, electrical",0.798,,0.109,,,456836,,,port gates placed by their macros and spare flops behind shut gates; power 108.46 mW at the workload; slew and capacitance pass
019f,2026-12-23,trial,low-power,"power, slack, electrical",0.609,,0.138,,,451034,,,idle SRAM ports held at zero; power 106.16 mW at the workload; slew and capacitance fail
019g,2026-12-23,trial,low-power,"power, slack, electrical",0.513,,0.125,,,448778,,,write deselect cycle and read data and holding registers gated; power 104.79 mW at the workload; slew and capacitance fail
019i,2026-12-23,trial,low-power,"power, slack, electrical",0.657,,0.112,,,448352,,,placement's repair on again; power 103.12 mW at the workload; slew and capacitance fail
019m,2026-12-23,trial,low-power,"power, slack, electrical",0.567,,0.120,,,446597,,,reset tree kept whole (four threads); power 103.37 mW at the workload; slew and capacitance pass
019p,2026-12-23,trial,low-power,"power, slack, electrical",0.585,,0.145,,,450411,,,router prices the workload's power; power 101.52 mW at the workload; slew and capacitance pass
019s,2026-12-23,trial,low-power,"power, slack, electrical",0.286,,0.125,,,454044,,,idle datapath stages gated; power 93.55 mW at the workload; slew and capacitance fail
019t,2026-12-23,trial,low-power,"power, slack, electrical",0.535,,0.129,,,446844,,,reset bypass mux at drive 4 and downsizing after global routing; power 93.33 mW at the workload; slew and capacitance pass
019h,2026-12-23,trial,low-power,"power, slack, electrical",0.461,,0.108,,,450919,,,side trial on 019g: placement density 0.65; power 105.74 mW at the workload; slew and capacitance fail
019j,2026-12-23,trial,low-power,"power, slack, electrical",0.127,,0.135,,,461638,,,side trial on 019g: router prices the workload's power; power 104.17 mW at the workload; slew and capacitance fail
019k,2026-12-23,trial,low-power,"power, slack, electrical",0.721,,0.148,,,446595,,,side trial on 019i: router's power recovery after global routing; power 103.47 mW at the workload; slew and capacitance fail
019l,2026-12-23,trial,low-power,"power, slack, electrical",0.569,,0.132,,,447907,,,side trial on 019i: clock tree of clkbuf_8 and clkbuf_4; power 103.76 mW at the workload; slew and capacitance fail
019n,2026-12-23,trial,low-power,"power, slack, electrical",0.187,,0.137,,,456626,,,side trial on 019m: repairs spend slack for area and power; power 103.98 mW at the workload; slew and capacitance fail
019o,2026-12-23,trial,low-power,"power, slack, electrical",0.420,,0.107,,,448172,,,side trial on 019m: registers placed by their clock; power 103.22 mW at the workload; slew and capacitance fail
019q,2026-12-23,trial,low-power,"power, slack, electrical",0.248,,0.123,,,439385,,,side trial on 019m: no repair on global routes; power 102.77 mW at the workload; slew and capacitance fail
020,2026-12-23,e594a26,all four,sign-off,,,,,0,,,,release 1.2: make signoff --record from a clean checkout then --release on each; SIGNOFF PASS on all four; low-power revision 93.33 mW at the workload
021,2026-12-23,90db6e8,low-power,sequential proof,,,,,,,,,six of ten units proved equal to the final revision's in the reset-based modes; resampler accumulator and top without a proof
022,2026-12-23,ef5357c,low-power ECO,routed,0.535,0.00,0.111,1,0,449240,46.3,20.0,NORM_PEAK pair in all layers: 182 cells added 0 moved 332 nets rerouted; overflow is 1 gcell edge; band 67.9%
023,2026-12-23,ef5357c,all five,sign-off,,,,,0,,,,release 1.3: make signoff --record from a clean checkout then --release on each; SIGNOFF PASS on all five; low-power ECO 93.35 mW at the workload and 106.2 mW while tracking
024a,2026-12-23,6cbf287,low-power ECO at 11.111 ns,profile,-1.850,,,,,,,,941 failing end points at ss; ripple chains of 10 to 14 full adders; make profile
024b,2026-12-23,trial,90 MHz grade,"slack, electrical, clocks",0.119,,0.128,,,,,,low-power flow at 11.111 ns; rst_n unbuffered; band 72.4%; reports not kept
024c,2026-12-23,trial,90 MHz grade,"slack, electrical, clocks, power, routing, ir, antenna",0.305,,0.118,,0,,,,rst_n buffered; downsizing 0.25 ns; 103.93 mW; band 70.9%; reports not kept
024d,2026-12-23,trial,90 MHz grade,routed,,,,,,,,,row gap 41.4 um; band 68.3%; the gap's VDD strap dropped; reports not kept
024e,2026-12-23,trial,90 MHz grade,routed,,,,7,0,,,,gap strap moved; slack spent for area; setup margin 0.1 ns; band 68.04%; reports not kept
024f,2026-12-23,ba2ef26,90 MHz grade,"slack, electrical, clocks, routing",0.239,,0.105,3,0,470075,45.0,20.4,row gap 41.4 um with hold margin 0.1 ns; band 68.3%; three supply straps moved so the LEF comparison fails
024g,2026-12-23,6cbf287,90 MHz grade,sign-off,0.166,0.00,0.098,2,0,462446,47.1,20.4,low-power floorplan again; 103.48 mW; band 70.3%; hand-off views -0.089 ns at ss
024h,2026-12-23,6c1a04b,90 MHz grade,sign-off,0.355,0.00,0.087,3,0,465543,47.1,20.4,setup repair margin 0.25 ns; 104.26 mW at the workload and 120.1 mW tracking; band 70.6%; views +0.161 ns
025,2026-12-24,ae0c85c,all six,sign-off,,,,,0,,,,release 1.4: make signoff --record from a clean checkout then --release on each; SIGNOFF PASS on all six; five 1.3 layouts byte-identical; grade 104.26 mW at the workload and 120.1 mW tracking; grade band 70.6% over the 68% check
026,2026-12-24,69f602d,all six,views against sign-off,,,,,,,,,release 1.4 layouts: views from the router's extraction missed sign-off by 0.11 to 0.20 ns at ss; views extracted by OpenROAD as sign-off does agree within 1.2 ps at ss and 0.2 ps at ff
027a,2026-12-24,trial,90 MHz grade,routed,0.201,,,,,475610,,,setup margin 0.05 ns at both repairs and downsizing 0.1 ns; band 72.0%; slack by the flow after global route
027b,2026-12-24,trial,90 MHz grade,routed,-0.012,,,,,466305,,,027a with setup repair on failing paths at both repairs; band 71.0%
027c,2026-12-24,trial,90 MHz grade,global route,,,,,,,,,power recovery after global route stopped with STA-0103; on 024h's database it changed no cell
027d,2026-12-24,trial,90 MHz grade,routed,0.394,,,,,455880,,,024h with setup repair on failing paths after global route; band 69.2%
027e,2026-12-24,trial,90 MHz grade,routed,0.202,,,1,,454206,,,027d with a setup margin of 0.05 ns after global route and downsizing at 0.1 ns; band 68.9%
027f,2026-12-24,trial,90 MHz grade,global route,-0.087,,,,,,,,027e with repair on failing paths after the tree too; 42 end points failing
027g,2026-12-24,trial,90 MHz grade,routed,0.208,,,,,,,,027e with rebuilding limited to small cones; design area within 0.01% of 027e
027h,2026-12-24,trial,90 MHz grade,routed,0.206,,,,,,,,027e without pin swaps or rebuilding after the tree; 2100 um2 over 027e
027i,2026-12-24,trial,90 MHz grade,routed,0.214,,,1,,447711,,,027e with scan enable leaves of 20 loads; band 67.9%
027j,2026-12-24,trial,90 MHz grade,sign-off,0.139,0.00,0.080,1,0,445168,47.1,20.4,027e with scan enable leaves of 24 loads and branches of 8; band 67.6%; 103.37 mW; hold under 024h's; IR drop 0.35%
027k,2026-12-24,55ca629,90 MHz grade,sign-off,0.141,0.00,0.097,0,0,445406,47.1,20.4,027j with hold repaired to 0.12 ns; band 67.6%; IR drop 0.34%; views +0.1406 ns; kept
028,2026-12-24,d996b21,all six,sign-off,,,,,0,,,,release 1.5: make signoff --record from a clean checkout ended with exit 0 then --release on each; SIGNOFF PASS on all six; views within 1.6 ps of sign-off; five 1.4 layouts byte-identical; grade band 67.6% at 103.38 mW and 118.6 mW tracking
029a,2026-12-24,4fd6a07,wide derivative,sign-off,0.510,0.00,0.132,2,0,451420,36.6,20.2,first layout in 3117.88 x 1240.32 um; 94.41 mW; IR 0.12%; electrical fails on the reset bypass select slew (0.83 ns) and the rst_n input buffer; band 54.8%
029b,2026-12-24,trial,wide derivative,placement,,,,,,,,,rst_n buffered before the bypass mux is kept: the reset tree found no bypass mux (FLW-0971)
029c,2026-12-24,8e4cdc0,wide derivative,routed,0.50,,0.150,6,,,36.6,20.2,select driver made inv_8: every slew passes at sign-off; rst_n input buffer still missing; 6 gcell edges over by 6 tracks
029d,2026-12-24,trial,wide derivative,placement,,,,,,,,,rst_n buffered after the bypass mux is kept: FLW-0971 again
030a,2026-12-24,trial,wide derivative,sign-off (electrical and slack),0.521,0.00,0.107,1,0,,,,rst_n input buffer with the synchronizer output held through global placement: electrical passes port_buffers; 1 gcell edge over by 1 track
030b,2026-12-24,trial,wide derivative,routed,0.26,,0.150,5,0,,,,band under the middle channel's foot held to 40% in global placement; overflow moved to the write channels' feet
030c,2026-12-24,trial,wide derivative,routed,0.50,,0.150,4,0,,,,all three inner feet held to 40%; overflow moved along the lower row's edge
030d,2026-12-24,trial,wide derivative,routed,0.50,,0.150,4,0,,,,global placement's routability mode: the same layout as 030c byte for byte; taken out
030e,2026-12-24,57b82e7,wide derivative,sign-off,0.495,0.00,0.106,1,0,455900,,,row gap 66.26 um: lower row 0.03 um above a routing grid line; 94.03 mW; IR 0.13%; 28 checks pass; record open until the release run
031,2026-12-24,75daa34,wide derivative,release sign-off,0.495,0.00,0.106,1,0,455901,36.3,20.2,release 1.6: SIGNOFF PASS with --release on all seven; 94.03 mW; IR 0.13%; band 54.8%; views within 0.0007 ns; six earlier layouts byte-identical to release 1.5
032a,2026-12-25,3800c0a,base,sign-off,0.702,0.00,0.100,1,0,415794,42.8,18.5,release 1.7 candidate with the five RTL mends: SIGNOFF PASS; 127.27 mW; band 62.9%
032b,2026-12-25,3800c0a,final,sign-off,0.732,0.00,0.134,2,0,461130,45.7,19.8,release 1.7 candidate with the five RTL mends: SIGNOFF PASS; 130.34 mW; band 69.2%
032c,2026-12-25,3800c0a,final ECO,sign-off,0.732,0.00,0.135,1,0,461130,45.7,19.8,release 1.7 candidate with the five RTL mends: SIGNOFF FAIL on electrical; 130.35 mW; band 69.2%
032d,2026-12-25,3800c0a,low-power,sign-off,0.261,0.00,0.139,4,0,447249,46.0,19.9,release 1.7 candidate with the five RTL mends: SIGNOFF PASS; 92.68 mW; band 67.9%
032e,2026-12-25,3800c0a,low-power ECO,sign-off,0.261,0.00,0.130,1,0,449734,46.4,20.1,release 1.7 candidate with the five RTL mends: SIGNOFF FAIL on goals; 92.71 mW; band 68.0%
032f,2026-12-25,3800c0a,90 MHz grade,sign-off,0.138,0.00,0.100,1,0,453335,47.4,20.5,release 1.7 candidate with the five RTL mends: SIGNOFF FAIL on electrical; 103.06 mW; band 68.8%
032g,2026-12-25,3800c0a,wide derivative,sign-off,0.508,0.00,0.126,5,0,464093,36.3,20.2,release 1.7 candidate with the five RTL mends: SIGNOFF PASS; 95.08 mW; band 55.6%
033a,2026-12-25,8a92c77,low-power ECO,sign-off,0.261,0.00,0.134,1,0,449683,46.4,20.1,repair ahead of a single detailed route: SIGNOFF PASS; 386 nets rerouted of 400; 92.70 mW; band 68.0%
033b,2026-12-25,dd73ad4,90 MHz grade,sign-off,0.138,0.00,0.100,1,0,453349,47.4,20.5,clock slew ECO on the routed database: SIGNOFF PASS; 103.07 mW; band 68.8%
034a,2026-12-25,9d075f7,base,sign-off,0.702,0.00,0.100,1,0,415794,42.8,18.5,release 1.7 record: SIGNOFF PASS; 127.27 mW; band 62.9%
034b,2026-12-25,9d075f7,final,sign-off,0.464,0.00,0.132,2,0,443589,45.7,19.8,release 1.7 record: SIGNOFF PASS; 128.62 mW; band 67.4%
034c,2026-12-25,9d075f7,final ECO,sign-off,0.464,0.00,0.132,,0,443589,45.7,19.8,release 1.7 record: SIGNOFF PASS; 128.63 mW; band 67.4%
034d,2026-12-25,9d075f7,low-power,sign-off,0.261,0.00,0.139,3,0,447249,46.0,19.9,release 1.7 record: SIGNOFF PASS; 92.68 mW; band 67.9%
034e,2026-12-25,9d075f7,low-power ECO,sign-off,0.261,0.00,0.134,1,0,449683,46.4,20.1,release 1.7 record: SIGNOFF PASS; 92.70 mW; band 68.0%
034f,2026-12-25,9d075f7,90 MHz grade,sign-off,0.138,0.00,0.100,1,0,453349,47.4,20.5,release 1.7 record: SIGNOFF PASS; 103.07 mW; band 68.8% over the floorplan check
034g,2026-12-25,9d075f7,wide derivative,sign-off,0.508,0.00,0.126,2,0,464093,36.3,20.2,release 1.7 record: SIGNOFF PASS; 95.08 mW; band 55.6%
035a,2026-12-25,d563158,base,sign-off,0.809,0.00,0.137,1,0,422864,42.6,18.4,release 1.8 record: SIGNOFF PASS; 127.92 mW; band 63.7%
035b,2026-12-25,d563158,final,sign-off,0.534,0.00,0.134,1,0,433333,45.5,19.7,release 1.8 record: SIGNOFF PASS; 128.45 mW; band 66.0%
035c,2026-12-25,4affde3,final ECO,sign-off,0.534,0.00,0.135,,0,433333,45.9,19.9,release 1.8 record: SIGNOFF PASS; 128.47 mW; band 66.0%
035d,2026-12-25,8db4287,low-power,sign-off,0.234,0.00,0.122,6,0,462147,46.3,20.0,release 1.8 record: SIGNOFF PASS; 93.95 mW; band 70.0% over the floorplan check
035e,2026-12-25,d563158,low-power ECO,sign-off,0.234,0.00,0.127,1,0,464534,46.5,20.1,release 1.8 record: SIGNOFF PASS; 93.98 mW; band 70.1% over the floorplan check
035f,2026-12-25,d563158,90 MHz grade,sign-off,0.108,0.00,0.121,1,0,446359,47.4,20.5,release 1.8 record: SIGNOFF PASS; 102.29 mW; band 67.7%
035g,2026-12-25,8db4287,wide derivative,sign-off,0.416,0.00,0.141,2,0,461431,36.4,20.3,release 1.8 record: SIGNOFF PASS; 95.71 mW; band 55.5%
