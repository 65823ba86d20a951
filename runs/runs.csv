run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,router_drc,area_um2,notes
core-synth-1,f857a6a,bfd_core,synthesis,,,,,,,"24,096 cells, 4,360 registers; NODES_PER_CYCLE stays at 64"
core-place-1,f857a6a,bfd_core,placement,-17.6,,,,,,"func at SS, ideal clocks, before the light setup repair"
core-place-2,a76730e,bfd_core,placement,19.4,0,-10.1,,,6776,"func at SS; macro paths >= 57.3 ps"
core-route-trial,working tree,bfd_core,detailed route,20.6,0,10.4,5,9,,"stages run by hand; WNS and overflow at global route, hold at FF; 9 router violations left"
top-groute-1,8d99fd4,bfd_top,global route,,,,12105,,,"first spine and end-zone arrangement"
top-groute-2,832524d,bfd_top,global route,-56,,,205,,,"channels 8.9 um, tiled spine regions; placed WNS -28.4 ps"
top-drop-1,832524d,bfd_top,early drop,,,,,,,"VDD 1.82%, VSS 1.83% with M5 straps every 10.8 um"
top-drop-2,ac40624,bfd_top,early drop,,,,,,,"VDD 2.52% with the current netlist: over the 2.25% share"
ci-2,646f977,bfd_core,placement,28.5,0,-9.0,,,6776,"func at SS; mbist 14.3 ps; macro paths >= 127 ps"
ci-2,646f977,bfd_top,global route,18.2,,-7.3,229,,,"placed WNS +30.0 ps; early drop VDD 1.88%, VSS 1.58% with M5 every 5.4 um"
core-route-1,0ef2b31,bfd_core,detailed route,45.9,0,-7.4,0,0,,"extracted, func; SS setup, FF hold (TNS -55.2 ps on 20 macro inputs)"
core-signoff-1,9d11589,bfd_core,sign-off,31.1,,10.5,0,0,11231,"whole run: FAIL on electrical (5 unbuffered inputs), ir VSS 0.84%, record; all else passed"
core-route-1,9d11589,bfd_core,detailed route,26.5,0,10.5,0,0,7150,"SS setup and FF hold from the routed SPEF, every mode; 64% utilization; sign-off func SS +31.1 ps, FF hold +10.5 ps"
core-route-2,working tree,bfd_core,detailed route,23.5,0,10.8,0,0,,"control inputs buffered at their ports; global-route adjustment 0.18"
ci-5,309d106,bfd_top,global route,37.5,,,120,,,"placed WNS with the routed partition views and port buffers"
top-groute-3,working tree,bfd_top,global route,,,,1021,,,"rerun on the routed partition's views; placed WNS -88.4 ps; north-west corner full of the scan enable's tree"
top-groute-4,working tree,bfd_top,global route,-46.4,,,88,,,"buffer trees join regions level by level; placed WNS -53.3 ps on the core reset release"
top-groute-5,working tree,bfd_top,global route,27.3,,,53,,,"end-zone reset copies and kit reset bypass (RTL 6b14d46); placed WNS +32.8 ps"
top-groute-6,working tree,bfd_top,global route,-78.2,,,5,,,"any cell whose loads share a region joins it within 24 um: taken back"
top-groute-7,working tree,bfd_top,global route,28.0,,,6,,,"placement spread again after repair_design; placed WNS +8.8 ps"
top-route-1,3e2cff9,bfd_top,detailed route,-4.6,,-3.8,0,0,,"first routed top: func SS setup -4.6 ps (station inputs), FF hold -3.8 ps (partition scan inputs); shift -3,055 ps from the reset ports' bound"
top-route-2,3ecd58d,bfd_top,ECO,0.1,,4.0,0,0,,"ECO on the routed top; every mode and corner met; basis of the first whole sign-off run"
core-signoff-2,4a43449,bfd_core,sign-off,,,,0,0,11231,"whole run with --record: every check passed but record, whose pending row was left; utilization 63.7% routed"
top-signoff-1,4a43449,bfd_top,sign-off,,,,0,0,,"whole run: timing, routing, grid, power, IR pass; fails on unread inputs, 47 port buffers, 2 exception comments, GDS with the south row misplaced"
core-signoff-3,f463db1,bfd_core,sign-off,43.1,,9.5,0,0,11231,"SIGNOFF PASS: 28 passed; utilization 63.7%; VSS drop 0.56%; 84.7 mW"
top-route-3,949a257,bfd_top,detailed route,0.2,0,15.2,2,0,,"ECO in two passes; every mode and corner met in the flow (func SS setup, FF hold); groute overflow 2 M2 edges, detailed route 0 violations; flat timing func SS -5.6 ps on 31 fw_out_ ports"
top-signoff-3,9456029,bfd_top,sign-off,-9.4,-113.6,,2,0,,"whole run: LVS, crossings, gatesim, equiv, routing, grid, power, clocks pass; misses: ir VDD 9.71%/VSS 7.30%, setup -9.4 ps on 38 station inputs, 22 unbuffered scan_out ports"
top-ir-4,a075e09,bfd_top,sign-off power and ir,,,,,,,"the layout of a075e09 rebuilt on a new machine; power 704.6 mW, drop VDD 9.71% VSS 7.30%, worst at u_core1; split by layer in record 12"
top-timing-4,a075e09,bfd_top,sign-off slack and electrical,-9.4,-113.6,15.8,,,,"same misses as top-signoff-3: 38 station inputs, 22 unbuffered scan_out ports"
top-timing-4b,e62f09f,bfd_top,sign-off slack electrical clocks,,,,,,,"layout with zoned chains, output port buffers and port margin: slack passes; electrical fails slew on 113 scan enable pins (341.5 ps against 320 ps)"
top-route-5,1a00597,bfd_top,detailed route,14.9,0,15.9,1,0,,"zoned chains, output port buffers, new grid, port margin 15 ps in repairs; placed WNS +31.9 ps; flow func SS setup, FF hold; groute 1 M7 edge at capacity 0"
drop-early-5,1a00597,bfd_top,early drop,,,,,,,"OpenROAD, sign-off's model: VDD 1.92%, VSS 1.61%"
flat-timing-5,1a00597,bfd_top,flat timing,5.7,0,7.5,,,,"both routed netlists, every mode and corner pass"
top-timing-5,1a00597,bfd_top,sign-off slack electrical clocks,2.3,0,15.2,,,,"slack, electrical and clocks pass; worst setup on station 1 inputs (fw_in_tag[0])"
core-signoff-5,1a00597,bfd_core,sign-off,43.1,,9.5,0,0,11231,"SIGNOFF PASS: 28 passed, with the scan port budget first and the faulted macro models"
core-signoff-6,ad83366,bfd_core,sign-off,43.1,,9.5,0,0,11231,"SIGNOFF PASS with --record; figures unchanged from core-signoff-3"
top-signoff-6,ad83366,bfd_top,sign-off,2.3,0,15.2,1,0,,"SIGNOFF PASS with --record: 28 passed; drop VDD 1.89% VSS 1.56%; 704.1 mW; lock not compared (no lock beside the clone)"
release-1.0,49a3875,both,release,2.3,0,9.5,1,0,133252,"clean clone, empty build: make bfd_core bfd_top top-layout handoff, signoff --release at both levels (SIGNOFF PASS, 29 and 30 passed, lock compared), make checks exit 0"
top-route-6,9c1f22e,bfd_top,detailed route,15.0,0,7.9,0,0,,"output logic joins its units' regions, M7 straps 0.5 um short of the partitions, 14 um south station boxes, pin-row bands at 30% in global placement, port clock buffers at global route; flow func SS setup +15.0, FF hold +7.9; groute setup -2.1 ps"
top-signoff-7,9c1f22e,bfd_top,sign-off,8.9,0,8.1,0,0,,"SIGNOFF PASS with --record: 29 passed, lock compared; 703.9 mW; bench of 177094b"
core-signoff-8,31df4b3,bfd_core,sign-off,43.1,,9.5,0,0,11231,"SIGNOFF PASS: 28 passed, bench with the broadcast run's new checks (fa0e29a); figures of core-signoff-6"
top-route-7,31df4b3,bfd_top,detailed route,15.2,0,17.4,0,0,,"core one row inside the die on north and south, 15 um station boxes; GDS box equals the outline; early drop VDD 1.88% VSS 1.59%"
top-signoff-8,31df4b3,bfd_top,sign-off,,,,0,0,,"stopped after slack, electrical, bench and gatesim had passed, when the port clock step moved to the ECO"
top-route-8,fe3bf87,bfd_top,detailed route,15.1,0,5.5,0,0,,"port clock step in the first ECO pass on extracted wires: 3 leaves of station 3 buffered; groute setup -1.2 ps; early drop VDD 1.88% VSS 1.59%"
top-signoff-9,fe3bf87,bfd_top,sign-off,6.9,0,14.6,0,0,,"SIGNOFF PASS with --record: 29 passed, lock compared; drop VDD 1.87% VSS 1.57%; 704.9 mW; worst setup rd_last to u_loader.state[1]"
checks-7,fe3bf87,both,project checks,10.8,0,10.6,,,,"make checks exit 0: flat timing in every mode and corner, scan shift, MBIST on routed netlists, SLVT 7.44%, utilization 63.7%, channels 8.868 um"
size-count-5,fe3bf87,both,cell count,,,,,,,"295,351 cells routed without fill (partition 29,284, top 61,079)"
release-1.1,d6722ad,both,release,6.9,0,9.5,0,0,133252,"clean clone, empty build: make bfd_core bfd_top top-layout handoff, signoff --release at both levels (SIGNOFF PASS, 29 and 30 passed, lock compared), make checks exit 0; DEFs byte-identical to top-signoff-9 and core-signoff-8"
eco-1,88c8402,bfd_top-eco,ECO layout,11.0,0,5.3,,0,,"first attempt: patch 806 added 558 removed, repair 506 (146 hold) under the released constraints; 1,870 cells changed against 1,524"
eco-2,48ebe87,bfd_top-eco,ECO layout,8.1,0,15.9,,0,,"ECO constraints name the write flag and data as crossing registers: repair 363 (2 hold); 1,727 cells changed; released DEFs rebuilt byte for byte"
eco-3,31bb46a,bfd_top-eco,ECO layout,15.0,0,5.2,,0,,"new cones join the old cones' buffered leaf copies (218): patch 806 added 325 removed, repair 134 (1 hold); 1,265 cells changed against 1,524; routed netlist EQUIVALENT"
eco-signoff-1,73ef828,bfd_top-eco,sign-off,7.9,0,14.5,0,0,133252,"whole run with --record on eco-3: 27 passed, bench/coverage/gatesim failed on a bench patch not yet applied; --only bench,coverage,gatesim,mutants --record after it: all pass; drop VDD 1.87% VSS 1.57%; 705.0 mW"
eco-checks-1,73ef828,bfd_top-eco,project checks,9.6,0,10.9,,,,"eco-checks on eco-3 netlists: scan 80 chains <=620 one clock each, chains, channels 8.868 um, SLVT 7.57%, MBIST clean/faults/timeout, flat timing, disabled-core netlist PASS"
release-1.2,f349d79,all,release,7.9,0,14.5,0,0,133252,"clean clone, empty build: make signoff SIGNOFF_FLAGS=--release, 113 min, exit 0; SIGNOFF PASS bfd_core (29), bfd_top (30), bfd_top-eco (31), locked limits compared; make checks and eco-checks pass; three DEFs byte-identical to core-signoff-8, top-signoff-9, eco-signoff-1"
bench-fold-1,159cd62,bfd_top,bench on RTL,,,,,,,"locked bench on the RTL with CORE_ENABLE folded in and the macro models counting core clock periods: 16 of 16 bench items, 1393 cycles a codeword, MBIST 2577"
bench-gated-1,04d8505,bfd_top,bench on RTL,,,,,,,"locked bench on the gated RTL: 16 of 16 bench items, same cycle counts"
core-route-3,75999b9,bfd_core,detailed route,31.8,0,7.1,0,0,4160,"gates kept by the clock tree step; 1877 hold buffers (1165 in 1.2); macro pins 49 to 64 ps after the register mean at SS; routed netlist equivalent"
core-signoff-9,75999b9,bfd_core,sign-off,37.0,0,7.9,0,0,4160,"whole run: 27 passed, power 49.57 mW; goals and record failed only on bookkeeping (pending row of a met goal, figures not yet recorded)"
core-signoff-10,02485e5,bfd_core,sign-off,37.0,0,7.9,0,0,4160,"whole run with --record: SIGNOFF PASS (28), 49.57 mW, drop 0.36%"
top-groute-8,b763bb1,bfd_top,global route,-14.6,-284.3,37.9,1,,,"first top on the gated partition: one M4 edge over; pass-through outputs behind hold buffers (15 ps port margin included)"
top-groute-9,b763bb1,bfd_top,global route,-10.7,-206.6,38.8,0,,,"second setup repair after hold repair, 10 ps margin; dropped"
top-groute-10,b763bb1,bfd_top,global route,-12.7,,,0,,,"second setup repair at 20 ps margin; dropped"
top-groute-11,02485e5,bfd_top,global route,1.0,0,,0,,,"hold repair keeps the setup margin"
top-route-9,02485e5,bfd_top,detailed route,15.0,0,8.0,0,0,,"routed to GDS; flat timing hold -5.0 ps at FF on the station 1 inputs (checks-8a)"
checks-8a,02485e5,both,project checks,3.5,,-5.0,,,,"flat timing fails hold at FF: partition views counted the gated macro pins into their clock tree paths; every other check passes"
top-groute-12,d6c42e1,bfd_top,global route,-16.6,-105.7,37.5,1,,,"partition views without the gated macro clocks: one M4 edge over beside u_core5's pin row, loader input paths"
top-groute-13,6c8d8f5,bfd_top,global route,-5.7,,,0,,,"pin row band 8 um"
top-route-10,6c8d8f5,bfd_top,detailed route,12.7,0,6.8,0,0,,"routed to GDS"
checks-8,fc636aa,both,project checks,22.3,0,-0.2,,,,"every check passes but flat timing: one station 1 input at -0.2 ps hold at FF; MBIST 2574 cycles, chains 552-555 and 362-613, SLVT 8.12%, macro slack 50.5 ps, enables 95.9 ps, utilization 64.2%"
top-route-11,7630382,bfd_top,detailed route,11.1,0,15.0,0,0,,"top ECO keeps 12 ps of hold; built in a clean clone"
flat-timing-8,7630382,both,flat timing,5.3,0,11.6,,,,"flat timing of core-route-3 and top-route-11, every mode at SS and FF: PASS"
top-signoff-10,fc636aa,bfd_top,sign-off,16.1,0,2.7,0,0,,"whole run with --record on top-route-10: SIGNOFF PASS (29), 423.04 mW against 510, drop 1.10%"
release-1.3,63a1f94,both,release,13.7,0,13.5,0,0,,"clean clone, empty build: make signoff SIGNOFF_FLAGS=--release, 76 min, exit 0; SIGNOFF PASS bfd_core (29) and bfd_top (30), locked limits and records compared; every project check passes; DEFs byte-identical to core-route-3 and top-route-11; 49.57 and 423.05 mW"
gap-1,1d192ce,both,gap,-41.7,-13220.1,11.6,,,,"release 1.3's routed databases (63a1f94, rebuilt byte for byte) timed at 667 ps in func and mbist at SS and FF: partition -15.2 ps (34 endpoints), top -33.7 ps (588), flat -41.7 ps (930) at SS, no miss at FF; flat offset of the levels -13.5 ps at SS; macro pins +49 to +64 ps after the register mean"
core-route-4,5f51039,bfd_core,detailed route,30.3,0,10.5,0,0,,"sources of release 1.3 at 667 ps; 1,563 hold buffers; macro pins +35.2 to +42.8 ps after the register mean"
top-route-12,5f51039,bfd_top,detailed route,-10.1,-162.5,10.0,4,0,,"sources of release 1.3 at 667 ps, routed past the global route gate for diagnosis; worst rd_valid into u_loader.rd_ready; 5,697 hold buffers"
flat-timing-9,5f51039,both,flat timing,-19.1,-775.1,9.8,,,,"core-route-4 and top-route-12, func: 112 endpoints at SS, chains and ports; offset of the levels -6.4 ps at SS"
core-route-5,f805a9a,bfd_core,detailed route,29.8,0,10.5,0,0,,"macro clock branches: pins -0.9 to +11.4 ps from the register mean at SS; 1,134 hold buffers"
top-route-13,d4862ca,bfd_top,detailed route,5.1,0,9.9,1,0,,"registered flash read input and hclk at 1,336 ps, routed past the global route gate (1 overflow edge) for diagnosis; 5,593 hold buffers"
flat-timing-10,d4862ca,both,flat timing,17.7,0,11.9,,,,"every mode at SS and FF: PASS; offset of the levels -6.1 ps at SS, 0.0 ps at FF"
core-route-6,b41b940,bfd_core,detailed route,26.8,0,11.0,0,0,,"registered macro ports and branches: pins -0.3 to +15.3 ps from the register mean; 1,336 hold buffers; 4,647 registers; utilization 64.7%"
top-route-14,b41b940,bfd_top,detailed route,14.4,0,2.2,0,0,,"aligned inter-level clock, M2 reserve 0.2; 4,336 hold buffers"
flat-timing-11,b41b940,both,flat timing,13.2,0,11.9,,,,"core-route-6 and top-route-14, every mode at SS and FF: PASS; offset of the levels +1.5 ps at SS, +2.0 ps at FF"
core-signoff-11,b41b940,bfd_core,sign-off,33.2,0,9.7,0,0,,"make signoff: every check passed but record (figures of release 1.3); 52.13 mW, MBIST 2,578 cycles, control mutants 14 of 20"
top-signoff-11,b41b940,bfd_top,sign-off,9.0,0,11.7,0,0,,"make signoff: every check passed but record and levels (following the partition's record); 445.74 mW, 19.84 Gb/s, port skew 17.6 ps"
release-1.4,937d178,both,release,9.0,0,9.7,0,0,,"clean clone, empty build: make signoff SIGNOFF_FLAGS=--release, 69 min, exit 0; SIGNOFF PASS bfd_core (29) and bfd_top (30), locked limits and records compared; every project check passes; DEFs byte-identical to core-route-6 and top-route-14; 52.13 and 445.74 mW, 19.84 Gb/s"
top-route-15,8bf8466,bfd_top,detailed route,13.9,0,4.5,0,0,,"uncommitted trial on 8bf8466: port clock step on leaves that also clock other registers, on the flow's extraction; station, read and host port registers -10.1 to +4.0 ps at SS, 8 beyond 10 ps (one station's two leaves)"
top-route-16,8bf8466,bfd_top,detailed route,14.5,0,0.8,0,0,,"uncommitted trial on 8bf8466: as top-route-15 with a port clock tolerance of 2 ps; port registers -6.8 to +11.4 ps at SS, 43 beyond 10 ps; not kept"
top-route-17,8bf8466,bfd_top,detailed route,14.9,0,5.5,0,0,,"uncommitted trial on 8bf8466: as top-route-15, the ECO's port clock step on the reference extraction and the tree step's buffers sized too; port registers -10.3 to +4.3 ps at SS, 8 beyond 10 ps"
top-route-18,86a792c,bfd_top,detailed route,13.7,0,4.7,0,0,,"port clock step with parents of port leaves sized; port registers -6.7 to +4.2 ps at SS, -12.3 to +9.5 ps at FF, none beyond 10 ps at SS (make top-port-clock); 4,268 hold buffers"
flat-timing-12,86a792c,both,flat timing,12.6,0,10.4,,,,"core-route-6 and top-route-18, every mode at SS and FF: PASS; offset of the levels -0.4 ps at SS, +1.2 ps at FF (make flat-gap)"
checks-9,86a792c,both,project checks,12.6,0,10.4,,,,"make checks on core-route-6 and top-route-18: every check passes; SLVT at most 10.77% (top alone), macro paths 99.0 ps, MBIST 2574 cycles on the routed netlists, chains at most 613, channels 8.868 um, utilization 64.7%"
core-signoff-12,86a792c,bfd_core,sign-off,33.2,0,9.7,0,0,,"make signoff-bfd_core on core-route-6 in the main build: SIGNOFF PASS (29), record compared; 52.13 mW"
top-signoff-12,86a792c,bfd_top,sign-off,8.8,0,11.4,0,0,,"make signoff-bfd_top on top-route-18: SIGNOFF PASS (30), record of top-signoff-11 compared and passed; 446.12 mW, 19.84 Gb/s, drop 1.15%, port skew 9.6 ps at SS and 12.3 ps at FF"
release-1.4-2,cdea36b,both,release,8.8,0,9.7,0,0,,"clean clone, empty build: make signoff SIGNOFF_FLAGS=--release, 94 min, exit 0; SIGNOFF PASS bfd_core (29) and bfd_top (30), locked limits and records compared; every project check passes; DEFs and netlists byte-identical to core-route-6 and top-route-18; port registers -6.7 to +4.2 ps at SS; 52.13 and 446.12 mW, 19.84 Gb/s"
hold-1,ad33071,bfd_core,detailed route,21.7,0,10.1,0,0,4197.6,"core-route-6's placement with the two-pass hold repair, nothing else changed: hold cells 1,336 (107.60 um2) to 1,223 (78.64 um2; 130 buffers and 1,093 delay cells); cells 4,221.5 to 4,197.6 um2; utilization 64.5%; worst macro path 61.9 ps"
spare-trial-1,b8a3ad9,both,placement,,,,,,,"make spare-trial: one spare cluster a level, placed; sign-off's structure (6 of 6, 7 of 7), equiv (6 of 6 each) and gatesim (24 of 24 each) pass at bfd_core and bfd_top"
core-route-7,746d01f,bfd_core,detailed route,25.1,0,8.4,0,0,4233,"13 spare clusters (195 cells, 23.9 um2), two-pass hold repair, setup margin 5 and hold margin 8 ps; hold cells 1,561 (99.92 um2: 207 buffers, 1,354 delay cells); utilization 64.8%; chains 578 to 585; final extraction, func at SS and FF"
top-route-19,faf0fd0,bfd_top,detailed route,7.7,0,-12.0,0,0,,"24 spare clusters, two-pass hold, final extraction: hold at FF -12.0 ps at u_fw_s1_g0 inputs, whose leaf hung on a buffer in the spine 109 um away"
top-route-20,d4388f1,bfd_top,global route,-7.7,,,1,,,"uncommitted trial: a port leaf on a detour moves onto the net above its parent; one M4 edge a track over at x = 210, y = 122 um"
top-route-21,d4388f1,bfd_top,global route,-0.9,,,1,,,"uncommitted trial: pin row bands of 12 um; one M4 edge a track over at x = 210, y = 133 um"
top-route-22,d4388f1,bfd_top,global route,-0.9,,,1,,,"uncommitted trial: every round of congestion removal asked; the router ended at round 18 with the same edge over"
top-route-23,d4388f1,bfd_top,detailed route,11.6,0,-0.3,0,0,,"uncommitted trial: bands of 8 um, no M4 reserve; routed clean; hold at FF -0.3 ps at u_fw_s1_g2.q[40] on the final extraction"
top-slack-1,d4388f1,bfd_top,sign-off,11.8,0,-0.6,,,,"signoff --only slack on top-route-23: FAIL, hold/func/FF -0.000617 ns at fw_in_data[222] to u_fw_s1_g2.q[40]"
top-route-24,d4388f1,bfd_top,detailed route,-10.8,,0.5,0,0,,"uncommitted trial: a third ECO pass with the fast corner alone (with and without the setup-room list): hold +6.0 ps in the pass, setup at SS -10.8 ps at u_fw_s1_g0 inputs"
top-route-25,b3dbf04,bfd_top,detailed route,11.6,0,0.7,0,0,,"third ECO pass with both corners; every mode met at SS and FF on the final extraction; hold cells 4,726 (361.34 um2: 3,341 buffers, 1,385 delay cells); port registers -9.1 to +5.1 ps at SS; chains 364 to 616"
release-1.5,746d01f,both,release,11.8,0,0.4,0,0,,"clean clone, empty build: make signoff SIGNOFF_FLAGS=--release, 77 min, exit 2; SIGNOFF PASS bfd_core (29), records compared; bfd_top 29 passed, FAIL record alone (excepted_endpoints 2730 against 2728, wire_length_um 686,997 against 658,040); every project check passes; flat timing +5.4/+3.2 ps; 51.68 and 441.83 mW"
record-1,746d01f,bfd_top,sign-off,,,,,,,"signoff --only routing,exceptions --record on the layouts of release-1.5: wire_length_um 686,997 and excepted_endpoints 2,730 written to runs/signoff.csv"
release-1.5-2,d577239,both,release,11.8,0,0.4,0,0,,"clean clone, empty build: make signoff SIGNOFF_FLAGS=--release, 75 min, exit 0; SIGNOFF PASS bfd_core (29) and bfd_top (30), locked limits and records compared; every project check passes, the spare layout check among them; 51.68 and 441.83 mW, 19.84 Gb/s; a first attempt stopped when the build disk filled"
ci-15,d577239,both,CI,,,,,,,".ci/run on a clean clone with an empty HOME: 19 passed, 0 failed"
top-route-26,19b67ad,bfd_top,detailed route,8.5,0,,0,0,,"the slave's and crossings' repairs alone on release 1.5's partition, six threads: routed, every mode met at SS and FF in the flow"
core-route-8,1304d60,bfd_core,detailed route,17.2,0,8.5,0,0,4289,"all four repairs, synthesis at medium effort: routed utilization 65.3%, over the one point around 64%"
top-route-27,1304d60,bfd_top,global route,-103.5,-13116.8,1.9,0,,,"route gate FAIL: an HB4xp67 of the delay-cell pass on host_ready's path behind a setup repair buffer"
core-route-9,6c457e5,bfd_core,detailed route,26.7,0,9.7,0,0,4319,"trial, not committed: write data registers held by clock gates: 65.6%, 72 um2 of rebuilt cones, more hold cells and clock buffers"
core-route-10,6c457e5,bfd_core,global route,-46.6,-1730.3,9.0,0,,,"trial, not committed: placement keeps none of its own repairs: -93.8 ps after the tree, placed area only 9 um2 less"
core-route-11,6c457e5,bfd_core,detailed route,17.1,0,8.8,0,0,4289,"trial, not committed: area recovery above 70 ps of setup slack found nothing to recover: 65.3%"
top-route-28,6c457e5,bfd_top,global route,-134.7,-15096.1,,0,,,"input port nets kept from delay cells through every buffer (uncommitted then): delay cells behind the first inverter, route gate FAIL"
top-route-29,6c457e5,bfd_top,global route,-20.6,-996.3,-0.5,0,,,"the same flow on release 1.5's partition RTL: station inputs padded for hold, route gate FAIL"
core-route-12,95ed226,bfd_core,detailed route,20.4,0,11.1,0,0,4229,"partition synthesized at high effort: routed utilization 64.8%, 38.6 um2 less synthesized area"
top-route-30,95ed226,bfd_top,detailed route,13.5,0,-0.3,0,0,,"partition core-route-12 and the kept nets through buffers: global route +4.4 ps; final hold -0.3 ps at FF at a station input, final route gate FAIL"
top-route-31,d467e44,bfd_top,detailed route,13.5,0,1.5,0,0,,"the ECO's hold pass on a reference extraction of 5_4_eco: every mode met at SS and FF; port registers -21.8 to +7.3 ps at SS; hold cells 4,915 (378.83 um2)"
core-signoff-13,d467e44,bfd_core,sign-off,28.1,0,9.5,0,0,4228.6,"signoff run --record on core-route-12: SIGNOFF PASS (28), 51.27 mW, drop 0.39%, record written"
top-signoff-13,d467e44,bfd_top,sign-off,13.6,0,1.3,0,0,7679.0,"signoff run --record on top-route-31: SIGNOFF PASS (29), 438.37 mW, drop 1.14%, port skew 21.8 ps at SS, record written"
checks-10,dfb57aa,both,checks,15.7,0,2.4,,,,"make checks on core-route-12 and top-route-31: 27 of 27 pass; flat timing +15.7/+2.4 ps; macro slack 75.9 ps; SLVT 11.70%; MBIST 2,574 cycles on the routed netlists"
release-1.6,6089f0a,both,release,13.6,0,1.3,0,0,,"clean clone, empty build: make signoff SIGNOFF_FLAGS=--release, 108 min beside a CI run, exit 0; SIGNOFF PASS bfd_core (29) and bfd_top (30), locked limits and records compared; every project check passes; DEFs and netlists byte-identical to core-route-12 and top-route-31; 51.27 and 438.37 mW"
ci-16,f74ecc2,both,CI,,,,,,,".ci/run on a clean clone with an empty HOME: 23 passed, 0 failed (28 min); on 14c5d24 the flow gate failed on the placed top's setup, now listed in signoff/pending"
top-route-32,e850908,bfd_top,detailed route,16.1,0,1.9,0,0,,"the agent's armed take and two-edge acknowledge, partition core-route-12: global route -1.6 ps at SS, every mode met after the ECO passes; port registers -10.7 to +7.2 ps at SS (35 of 771 beyond 10 ps); placed setup +30.44 ps with ideal clocks; reset clear spread 668 ps at SS, 361 ps at FF (make top-reset-arrival)"
top-signoff-14,9fab0a7,bfd_top,sign-off,26.2,0,0.7,0,0,7678.0,"signoff run --record on top-route-32: 28 passed, levels FAIL on the partition's report older than rtl/bfd_regs_agent.sv, PASS after core-signoff-14; 438.47 mW, drop 1.14%, port skew 10.8 ps at SS, hold at fw_in_tag[11], record written"
core-signoff-14,9fab0a7,bfd_core,sign-off,28.1,0,9.5,0,0,4228.6,"signoff run --record on core-route-12 after the register block's change: SIGNOFF PASS (28), 51.25 mW, drop 0.39%, record written"
checks-11,05daf25,both,checks,11.0,0,2.2,,,,"make checks on core-route-12 and top-route-32: 28 of 28 pass; flat timing +11.0/+2.2 ps; macro slack 75.9 ps; SLVT 11.70%; MBIST 2,574 cycles on the routed netlists; check-core-reset-answer 6,889 and 7,364 runs; checks-selftest 65 broken and 28 unbroken inputs as expected"
gap-2,9fab0a7,both,gap,,,,,,,"core-route-12 and top-route-32 in func and mbist at SS and FF (make core-gap top-gap flat-gap, flow/gap_table.py): partition registers -5.4 ps from the top's at SS, +4.2 ps at FF"
correlation-1,9fab0a7,both,correlation,,,,,,,"make correlation on core-route-12 and top-route-32 against core-signoff-14 and top-signoff-14: sign-off's timer on the final extraction within 0.1 ps of sign-off at every entry; the layout tool's timer reads the top's setup 10.1 ps (SS) and 6.8 ps (FF) low on scan output paths from a partition's view, hold at FF 1.3 ps high"
release-1.7,5e13ae0,both,release,26.2,0,0.7,0,0,,"clean clone, empty build: make signoff SIGNOFF_FLAGS=--release, 84 min beside a CI run, exit 0; SIGNOFF PASS bfd_core (29) and bfd_top (30), locked limits and records compared; every project check passed; netlists and DEFs byte-identical to core-route-12 and top-route-32; 51.25 and 438.3 mW"
ci-17,5e13ae0,both,CI,,,,,,,".ci/run on a clean clone with an empty HOME: 24 passed, 0 failed (22 min)"
