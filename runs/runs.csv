run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
table_partition_01_scan,table_partition,d37586d,scan,-111.5,,0.7,,,6694,ideal clocks; scan_out budget half the period behind the lockup latch
table_partition_01_scan,table_partition,2b860bb,scan,44.2,0.0,0.8,,,6694,ideal clocks; scan_out budget 30% of the period
table_partition_02_cts,table_partition,de947db,cts,-53.0,-53.0,-28.7,,,,tree built; clock gate enable short before repair
table_partition_02_cts,table_partition,de947db,cts,36.5,0.0,10.0,,,6806,repaired at SS and FF with a hold margin of 10 ps
table_partition_03_route,table_partition,d37586d,grt,20.1,0.0,-2.5,5,,6860,first layout; 25% of the tracks held back; before repair
table_partition_03_route,table_partition,de947db,grt,30.8,0.0,0.8,0,,6806,15% held back; before repair
table_partition_03_route,table_partition,de947db,grt,34.5,0.0,10.1,0,,6858,15% held back; repaired; kept
table_partition_03_route,table_partition,de947db,route,37.0,0.0,8.3,0,0,6873,hold margin 12 ps at global route; 771 more buffers; dropped
table_partition_03_route,table_partition,de947db,route,37.0,0.0,7.5,0,0,6858,extracted; kept
neuquen_hje_01_outline,neuquen_hje,cce009a,place,,,,,,,"4:3 die with bands: placer rows 72.5% full; spine only: 67.9%; spine only kept"
neuquen_hje_02_place,neuquen_hje,cce009a,place,-432.3,,-8.7,,,,"first run: static buffers dropped, scan_out without time, 516 of 12417 flops on chains"
neuquen_hje_02_place,neuquen_hje,429444f,place,-237.0,-184564.5,-8.7,,,9465,"59355 cells: buffers kept, scan_out from fall, chains stitched after repair"
neuquen_hje_03_cts,neuquen_hje,429444f,cts,-202.0,-216150.6,0.9,,,,"51959 cells, chains by location: 8797 hold buffers"
neuquen_hje_03_cts,neuquen_hje,6eab472,cts,-220.4,-227069.2,3.5,,,,"51959 cells, chains by leaf clock gate: 5235 hold buffers"
neuquen_hje_04_grt,neuquen_hje,6eab472,grt,-4269.6,-4672329.8,,0,,,"44225 cells, 48.5 um spine: design repair on routes added 22947 buffers; stopped"
neuquen_hje_04_grt,neuquen_hje,67ffb0a,grt,,,,GRT-0116,,,"44262 cells, 48.7 um spine, 25% held back: 4053 nets for 4048 tracks across the spine"
neuquen_hje_04_grt,neuquen_hje,67ffb0a,grt,-306.3,,-11.4,GRT-0232,,,"48.7 um spine, 15% held back: congestion after hold repair"
neuquen_hje_04_grt,neuquen_hje,67ffb0a,grt,-89.0,-78841.7,8.8,0,,9088,"62.0 um spine: routed and repaired, 612 edges over the adjusted count"
neuquen_hje_02_place,neuquen_hje,67ffb0a,place,-205.7,-109794.8,-8.5,,,8637,"final: 44262 cells, 45% outline, 62.7 um spine"
neuquen_hje_03_cts,neuquen_hje,67ffb0a,cts,-60.7,-22654.9,10.0,,,9131,"final: 3660 hold buffers"
neuquen_hje_04_grt,neuquen_hje,67ffb0a,grt,-137.7,-66519.0,10.0,0,,9203,"final: 813 edges over the adjusted count, none over the full"
table_partition_04_signoff,table_partition,976f559,signoff,64.1,0.0,7.0,0,0,6858,whole run: 26 passed; gatesim failed (top checks at time 0; then final tap test: credit check armed during scan)
neuquen_hje_05_frozen_vt,neuquen_hje,792229e,grt,-49.0,-8806.8,10.0,0,,,"frozen netlist, 44061 cells, LVT"
neuquen_hje_05_frozen_vt,neuquen_hje,792229e,grt,-38.0,-3516.9,9.6,0,,,"frozen netlist, LVT and SLVT (17.0% SLVT); not kept"
table_partition_05_signoff,table_partition,0b493db,signoff,64.1,0.0,7.0,0,0,6858,"whole run: SIGNOFF PASS, 27 passed"
neuquen_hje_06_route,neuquen_hje,67ffb0a,route,,,,0,1037,,"44262 cells: first detailed route; 492 at the mirrored context memory's pins, 264 in the south spine"
neuquen_hje_06_route,neuquen_hje,4224f53,route,,,,0,716,,"44262 cells: mirrored memory with an M5 track over its pins; 484 still at its pins"
neuquen_hje_06_route,neuquen_hje,4224f53,route,-96.2,-84573.1,9.6,0,192,,"44262 cells: mirrored memory on the track step; 192 left at the partition pins, 48 after a second call"
neuquen_hje_06_route,neuquen_hje,4224f53,route,,,,0,708,,"44262 cells: 2 um strip kept free at the partition pins and M5 over their pin columns closed; dropped"
neuquen_hje_06_route,neuquen_hje,4224f53,route,-97.3,-83409.9,9.6,0,795,,"44262 cells: M2, M3 and M5 closed over the partition pin columns; dropped"
neuquen_hje_06_route,neuquen_hje,fb81f0c,grt,-22.6,-805.4,10.1,0,,9350,"frozen netlist, 44061 cells"
neuquen_hje_06_route,neuquen_hje,fb81f0c,route,-28.5,-1058.3,9.5,0,290,,"frozen netlist: two router calls"
neuquen_hje_06_route,neuquen_hje,fb81f0c,eco,,,,,56979,,"ECO with design repair: 3007 buffers against crosstalk; stopped"
neuquen_hje_06_route,neuquen_hje,fb81f0c,eco,-18.0,-313.0,13.9,,273,,"ECO of setup and hold: 442 cells; 35 shorts left"
neuquen_hje_06_route,neuquen_hje,3a96165,route,-29.1,-1091.4,9.5,0,185,,"M5 guard over the context memories' pin columns: memory edges clean"
neuquen_hje_06_route,neuquen_hje,3a96165,eco,-19.7,-282.8,13.9,,186,9384,"final: 447 hold buffers, 47 resized; all violations on the partition pin edges"
neuquen_hje_05_frozen_vt,neuquen_hje,792229e,place,-116.2,-53361.7,-8.5,,,,"frozen netlist, LVT, ideal clocks; shift +655.4"
neuquen_hje_07_signoff,neuquen_hje,3a96165,signoff,-5.9,-15.9,13.9,0,186,9384,"whole run stopped at 40 min: slack, electrical, lvs, ir failed; drc, gatesim not reached"
table_partition_06_signoff,table_partition,f9b8d9b,signoff,52.9,0.0,8.2,0,0,6787,"whole run: SIGNOFF PASS, 28 passed; pins on every second M4 track"
neuquen_hje_08_closure,neuquen_hje,25c0fc6,eco,5.9,0.0,13.4,,0,,"SLVT allowed at the top, slew repair on the routes; sign-off setup +37.1 and hold +13.3, but 30 ports unbuffered and 16 clock pins over 60 ps at TT"
neuquen_hje_08_closure,neuquen_hje,c5423ba,place,-39.4,-335.6,5.5,,,,"ideal clocks, func, mbist and tap; shift +665.1"
neuquen_hje_08_closure,neuquen_hje,c5423ba,eco,1.0,0.0,12.8,,0,,"port buffers, a buffer beside each memory clock pin"
table_partition_07_signoff,table_partition,d0ac516,signoff,65.8,0.0,8.1,0,0,6770,"whole run: SIGNOFF PASS, 27 passed; pins 0.2 um long"
neuquen_hje_09_signoff,neuquen_hje,cbc3ede,signoff,16.7,0.0,12.4,,8,,"whole run of the c5423ba layout: 26 passed; slew (6 pins), routing (8 EOL keep-out markers) and drc (M5.W.3, 204) failed"
neuquen_hje_10_signoff,neuquen_hje,1d3aff5,place,-46.5,-2895.4,5.7,,,,"ideal clocks, func, mbist and tap; shift +721.1"
neuquen_hje_10_signoff,neuquen_hje,1d3aff5,eco,1.8,0.0,13.2,,0,,"partition pins 0.2 um long, ECO in rounds; 0 router violations, 0 slew misses"
neuquen_hje_10_signoff,neuquen_hje,1d3aff5,signoff,13.3,0.0,11.8,,16,,"whole run: 28 passed; routing failed (16 EOL keep-out markers at partition pin stubs)"
neuquen_hje_10_signoff,neuquen_hje,63b3b99,signoff,13.3,0.0,11.8,,0,,"whole run: SIGNOFF PASS, 29 passed; abstract pin stubs joined to their pins"
neuquen_hje_11_signoff,neuquen_hje,4ae6cd5,place,-27.9,-1611.2,5.6,,,,"length tests registered in the decoder; ideal clocks, func, mbist and tap; shift +735.3"
neuquen_hje_11_signoff,neuquen_hje,8231f5e,eco,0.7,0.0,11.8,,0,,"four ECO rounds: six slew misses left by the last round's design repair"
neuquen_hje_11_signoff,neuquen_hje,61a7457,eco,0.7,0.0,11.8,,0,,"six ECO rounds: no slew miss"
neuquen_hje_11_signoff,neuquen_hje,61a7457,signoff,17.7,0.0,11.4,,40,,"whole run: 27 passed; drc (M5.W.3, 40 five-cut supply vias) and levels (partition report older than the RTL) failed"
table_partition_08_signoff,table_partition,61a7457,signoff,65.8,0.0,8.1,0,0,6770,"whole run on the layout of d0ac516: SIGNOFF PASS, 27 passed"
neuquen_hje_11_signoff,neuquen_hje,9665c93,signoff,17.7,0.0,11.4,,40,,"whole run: 28 passed; drc failed (M5.W.3: the 336 nm M5 fill rectangles beside the narrowed vias)"
neuquen_hje_11_signoff,neuquen_hje,cdd1c90,signoff,17.7,0.0,11.4,,0,,"whole run: SIGNOFF PASS, 29 passed; 44 supply vias and their M5 fill narrowed"
table_partition_09_outline,table_partition,d048430,route,39.7,0.0,8.9,,0,,"118 x 115.83 um, 52.1% of the core; flow timing"
table_partition_09_outline,table_partition,704ad0f,signoff,57.7,0.0,7.9,,,,"whole run: 25 passed; gatesim (tag list check armed in test mode) and ir (VSS 0.524%) failed"
table_partition_09_outline,table_partition,fcba394,route,43.5,0.0,9.6,,0,,"M5 straps every 2.7 um; --only ir,gatesim passed, 0.19% VDD and 0.26% VSS"
neuquen_hje_12_outline,neuquen_hje,d048430,place,-47.8,-3542.5,5.6,,,,"first placement of the 52% outline; ideal clocks"
neuquen_hje_12_outline,neuquen_hje,d048430,grt,0.4,0.0,,,,,"memory stacks M4 to M7: 966 gcell edges over the adjusted capacity"
neuquen_hje_12_outline,neuquen_hje,cd5c107,eco,24.0,0.0,13.0,,0,,"memory straps on M5 and M6 every 5.4 um: 261 edges over; two ECO rounds"
neuquen_hje_12_outline,neuquen_hje,24961c6,eco,1.0,0.0,11.7,,0,,"straps every 2.7 um, new partition views (44,101 cells); three ECO rounds"
neuquen_hje_12_outline,neuquen_hje,21de993,eco,49.6,0.0,11.8,,0,,"scan flops sizable by repair"
neuquen_hje_12_outline,neuquen_hje,fcba394,eco,1.3,0.0,11.7,,0,,"partition grid fix; netlist of 43,975 cells"
neuquen_hje_12_outline,neuquen_hje,b2a353b,place,-51.4,-53.1,5.4,,,,"ideal clocks, func, mbist and tap; shift +700.5"
neuquen_hje_12_outline,neuquen_hje,b2a353b,eco,20.4,0.0,12.2,,0,,"repairs aim at +20 ps; two ECO rounds"
neuquen_hje_13_placed,neuquen_hje,e8f5dca,place,16.9,0.0,5.4,,,,"setup repair of failing paths at placement; ideal clocks, func, mbist and tap; shift +696.0"
neuquen_hje_13_placed,neuquen_hje,b2a353b,final,-75.5,-75.5,11.9,,,,"with the placement repair of e8f5dca alone: scan_in[30] to its first flop untimed in layout sessions; func mode timing"
neuquen_hje_13_placed,neuquen_hje,e8f5dca,eco,38.5,0.0,11.9,,0,,"scan inputs timed in layout; func at SS, every mode free +22.1; three ECO rounds"
release_1_0,table_partition,e8f5dca,signoff,63.3,0.0,8.9,,0,13668,"clean make signoff from an empty build folder; SIGNOFF PASS, 28 checks"
release_1_0,neuquen_hje,e8f5dca,signoff,47.3,0.0,11.7,,0,75495,"clean make signoff from an empty build folder; SIGNOFF PASS, 29 checks"
release_1_0,table_partition,e53bc26,signoff,63.3,0.0,8.9,,0,13668,"clean make signoff with the release bars; SIGNOFF PASS, 29 checks"
release_1_0,neuquen_hje,e53bc26,signoff,47.3,0.0,11.7,,0,75495,"clean make signoff with the release bars; SIGNOFF PASS, 30 checks"
release_1_0_1,table_partition,90877dd,signoff,63.3,0.0,8.9,,0,13668,"clean make signoff with the release bars; SIGNOFF PASS, 29 checks; own checks 10 of 10"
release_1_0_1,neuquen_hje,90877dd,signoff,47.3,0.0,11.7,,0,75495,"clean make signoff with the release bars; SIGNOFF PASS, 30 checks; own checks 21 of 21; 24 netlist MBIST runs"
table_partition_11_spares,table_partition,40c8190,signoff,58.4,0.0,8.2,,0,13668,"spare groups and decaps; whole development sign-off with --record, SIGNOFF PASS, 28 checks"
neuquen_hje_14_spares,neuquen_hje,9937904,signoff,27.5,0.0,11.7,,0,75495,"spare groups, decaps, clock gate copies, release 1.0 pins; development sign-off with --record, SIGNOFF PASS, 29 checks"
release_1_1,table_partition,7b025f6,signoff,58.4,0.0,8.2,,0,13668,"clean make signoff with the release bars; SIGNOFF PASS, 29 checks; own checks 15 of 15"
release_1_1,neuquen_hje,7b025f6,signoff,27.5,0.0,11.7,,0,75495,"clean make signoff with the release bars; SIGNOFF PASS, 30 checks; own checks 23 of 23"
neuquen_hje_15_release_1_2,neuquen_hje,7bba2f4,eco,27.4,0.0,11.7,,,75495,"release 1.2 metal change on the release 1.1 layout; --only runs: frozen 27 of 27, equiv, rtl, slack, clocks, gatesim pass"
neuquen_hje_eco_first,neuquen_hje,7b025f6,signoff,,,,,0,75495,"release 1.2 whole sign-off with --record after release 1.1; SIGNOFF PASS neuquen_hje_eco, 30 checks, table_partition_eco 28; own checks of release 1.2 6 of 6"
release_1_2,table_partition,58eaed7,signoff,58.4,0.0,8.2,,0,13668,"clean make signoff with the release bars; release 1.1 partition on the patched sources; SIGNOFF PASS table_partition_eco, 29 checks"
release_1_2,neuquen_hje,58eaed7,eco,27.4,0.0,11.7,,0,75495,"clean make signoff with the release bars; metal-only ECO on the release 1.1 top; SIGNOFF PASS neuquen_hje_eco, 31 checks, frozen 27 of 27; own checks 21 and 7"
release_1_3,table_partition,f707e50,signoff,58.4,0.0,8.2,,0,13668,"development whole sign-off with --record; layout byte for byte release 1.1's; SIGNOFF PASS, 28 checks; own checks 15 of 15"
release_1_3,neuquen_hje,f707e50,place,-13.2,-75.5,3.3,,,75495,"ideal clocks, flow timing of make place-neuquen_hje in func, mbist and tap; +717.7 ps in shift"
release_1_3,neuquen_hje,f707e50,final,14.4,0.0,12.0,,0,75495,"flow extraction, setup at SS and hold at FF after the repair on the routed wires"
release_1_3,neuquen_hje,f707e50,signoff,22.5,0.0,11.5,,0,75495,"development whole sign-off with --record; 28 passed, exceptions failed (a reason above the pin query, not the command; moved in bd9864e); own checks 23 of 23"
release_1_3,table_partition,bd9864e,signoff,58.4,0.0,8.2,,0,13668,"clean make signoff with the release bars; SIGNOFF PASS, 28 checks (lock N/A, passed in a run of its own); own checks 15 of 15"
release_1_3,neuquen_hje,bd9864e,signoff,22.5,0.0,11.5,,0,75495,"clean make signoff with the release bars; SIGNOFF PASS, 30 checks; own checks 23 of 23; 6 steps passed"
