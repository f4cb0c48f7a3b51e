run,commit,stage,lanes,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
r01,0c7f0ab,synthesis,4,,,,,,354475,35560 cells; 3 lanes 29651; 5 lanes 42798
r02,7436edb,bench,4,,,,,,,11 of 11 bench runs pass; beam_cycles 1024
r03,0872898,placement,4,0.163,0.000,0.096,,,432255,64123 cells; utilisation 47.3%; ideal clocks
r04,0872898,mutants,4,,,,,,,28 of 30 and 20 of 20 caught; 2 survivors unreachable
r05,1869c50+,global route,4,-1.111,-34.701,-0.222,69,,,clock tree WNS -0.003 after repair; GRT-0232 after repair; utilisation 48.0% after clock tree
r06,ed017ca,sign-off,4,-0.255,-0.298,0.031,0,0,619543,first full pass to GDS; antenna 4 nets; port skew 1.879 ns; utilisation 46.0%
r07,e491572,sign-off,4,-0.124,-0.246,0.102,0,1,630058,clock tree on local drivers; port skew 0.548 ns; 3437 slew pins; netlist name clash stopped netlist checks; utilisation 46.1%
r08,e0433fe,sign-off,4,-0.0015,-0.0015,0.076,0,0,642995,1 C3 endpoint; port skew 0.528 ns (1 register); 33 slew pins on one diode net; SRAM clock pins 0.567 ns early at ss (own check); 84 hold buffers; 121.1 mW; utilisation 46.3%
r10,working tree,fix on routed database,4,-1.700,,,,0,,repairs on run 08 route.odb (make fix): 49 buffers sized without wire load; views session at ss -1.70 ns; not taken, base stays run 08
r11,d2298f4,sign-off,4,0.165,0.000,0.084,0,0,643370,base: run 08 route.odb through make fix (sizing only; 16 slew drivers and 1 setup cell resized; port register padded); port skew 0.393 ns; 2 slew pins at 0.825 ns (pending); SRAM clock pins 0.566 ns early at ss (own check); first pass extracted before write_db and lost 1561 met3 min-area patches
r11-eco,6e55b6c,sign-off,4,-0.266,-0.475,0.088,,0,,revision 1: patch sized on the base's extraction; 11 base cells resized and 10 moved; 36 added by sign-off's count (134 with 98 diodes); frozen passes; 1 congested global-route tile (own check); first pass on run 08 (c701a03) routed at -0.728 ns
r12,978117c,sign-off,4,0.122,0.000,0.078,0,0,643689,base: make fix2 (second repair round on run 11 fix.odb; 4 slew drivers upsized; 121 diodes); SIGNOFF PASS; port skew 0.396 ns; SRAM clock pins 0.572 ns early at ss (own check)
r12-try,978117c,ECO on run 11 base,4,0.072,0.000,0.102,,0,,revision 1 trial: patch nets sized with their placement estimate merged into the base SPEF; sizing5 +0.507 ns; routed through the patch +0.209 ns; 39 added and 16 moved by the stage (110 diodes aside); not signed off
r12-eco,9247b43,sign-off,4,0.100,0.000,0.080,0,0,644328,revision 1 on run 12 base: SIGNOFF PASS; patch sized with its nets' placement estimates merged into the base SPEF; 39 added and 15 moved by sign-off's count (86 diodes aside); 0 overflow in the incremental global route
r13,11ea3a0,detailed route,4,0.256,0.000,0.072,0,0,,base from synthesis at 7 threads; bank clocks one trunk level up; global route WNS +0.145 ns; C3 read from bank 1 +0.342 ns after detailed route (own extraction); 50 slew pins over 0.75 ns before repair
r13-repeat,11ea3a0,detailed route,4,,,,0,0,,second build side by side: same DEF after placement clock tree and global route; detailed route differs (39510 against 39507 violations after iteration 0; 3794 against 3788 diodes)
r13-held,e7fe0c6,repair round 1,4,,,,,,,held-wire router on 34 changed nets in four configurations: 3 to 40 violations left against held wires; not converged
r13-eco-held,e7fe0c6,ECO on run 12 base,4,,,,,,,held-wire router on 122 patch nets with 583 held nets released: 130 violations after 12 iterations; stopped
r13-fix1,c4adf9b,repair round 1,4,0.278,0.000,0.070,,0,,17 drivers upsized; every net routed again (65 min; 139 diodes); second round's extraction: 0 slew pins over 0.75 ns (50 before), 39 over 90%; second round still routing at the stop
r13-fix,5f5786a,repair stage,4,0.278,0.000,0.070,,0,,round 1 as in r13-fix1 (17 drivers; full routing; 130 and 9 diodes); round 2 ends the stage with no limit missed (0 slew pins over 0.75 ns and 39 over 90%); 3698 s; 34921 untouched nets changed
r13-signoff,5f5786a,sign-off base,4,0.278,0.000,0.066,0,0,645236,SIGNOFF PASS with 30 checks and the release run with 31; C3 read +0.278 ns at ss; own checks pass
r13-eco,5f5786a,revision 1 full routing,4,-0.088,-0.088,0.060,,,,patch +0.293 ns on placement estimates and -0.088 ns after routing every net again (own extraction); 128 diodes; 28735 untouched nets changed; not signed off
r13-held2,35d103b,repair round 1,4,,,,,,,held-wire router with pin-access release and real-size held wires: 59 nets (25 released); 0 violations; 1 diode; 748 s; no untouched net changed
r13-eco-held2,35d103b,revision 1 held routing,4,-0.191,-0.191,0.073,,,,held-wire router on the patch: 354 nets (186 released; two attempts); 0 violations; 7 diodes; 2119 s; repair rounds on the result stopped with a segmentation fault in setup repair
r14,35d103b,repair stage,4,0.279,0.000,0.074,0,0,,61 slew pins over 0.75 ns; 22 drivers upsized; held-wire router 74 nets (30 released) in 416 s with 3 diodes; round 2 clean; 677 s; no untouched net changed
r14-signoff,35d103b,sign-off base,4,0.278,0.000,0.065,0,0,644907,SIGNOFF PASS with 30 checks; C3 read +0.369 ns at ss; worst setup read_address[0] to u_regs.miss_count[29]; own checks pass
r14-repeat,35d103b,second build,4,0.279,0.000,0.074,0,0,,second build from the floorplan: place clock route fix and final databases and final.def final.v final_pg.v equal to run 14's; global_route.odb differs in 17264 bytes with the same DEF and guides; GDS equal once written without timestamps (33042de)
r14-release,f1e380f,sign-off base release,4,0.278,0.000,0.065,0,0,644907,signoff --release SIGNOFF PASS with 31 checks on the GDS without timestamps; own checks and hand-off SDC check pass; CI on a clean clone passed
r13-eco-fix,f40bcf5,revision 1 repair rounds,4,-0.245,,0.073,,,,repair stage on the held-routed patch of run 13: round 1 sized 9 cells (+0.039 ns before routing) and routed 46 nets held; round 2 read -0.245 ns and 4 slew pins over the limit and round 3 -0.329 ns (setup of u_arb.served[0] from c1_valid_reg through the 23-buffer chain); stopped as not converging
r14-eco,630a2b6,revision 1 ECO stage,4,0.218,0.000,0.074,0,0,,first setup repair sizing only (-0.729 ns); three rounds to +0.507 ns on placement estimates; 24 patch cells 11 buffers 12 base cells resized and moved 5 gates removed; held-wire router 216 nets (110 listed 106 released; two attempts) 0 violations 3 diodes 1007 s; stage 1371 s; net comparison passes (217 changed all routed or removed by the stage)
r14-eco-signoff,3f429d4,sign-off revision 1,4,0.217,0.000,0.065,0,0,645314,SIGNOFF PASS with 31 checks; eco_cells 47 (35 added 12 moved); nets_rerouted 217; frozen passes; own checks eco-checks eco-own-checks eco-proof (68.6 s) and hand-off SDC check pass
r14-eco-release,3f429d4,sign-off revision 1 release,4,0.217,0.000,0.065,0,0,645314,signoff --release SIGNOFF PASS with 32 checks (record compared: 22 of 22)
r14-clean,45f4afc,clean-checkout make signoff,4,0.278,0.000,0.065,0,0,644907,make signoff THREADS=12 from a clean clone (630a2b6 moved on to 45f4afc before the revision 1 part): SIGNOFF PASS gcp 31 and gcp_eco 32; every own check passes; exit 0 after 11449 s; final odb def v pg.v and GDS of both revisions equal to run 14 and its revision 1
r15-place,e8ff320,placement,4,0.184,0.000,0.094,,,,63982 synthesised cells without buffers (65233 with); 221 clock gates (18 of them SRAM port gates); 642 s
r15-clock,e8ff320,clock tree,4,0.749,0.000,0.100,,,,two levels of local drivers: 527 gates and copies 2271 leaf buffers 75 group buffers 206 delay cells 257 trunk buffers; 602 core_clk trunk sinks; insertion 4.351/4.688/5.095 ns at ss (run 14 4.011/4.323/4.810); least gating slack +1.186 ns
r15-groute,e8ff320,global route,4,0.463,0.000,0.084,0,,,C3 read +0.468 ns at ss (bank 3); power-predict 12.3 mW clock network with run 14's activity
r15-trial,6832041,clock trial on run 14's placement,4,0.167,0.000,0.090,0,,,make clock-trial after run 15's sign-off: stage scripts of 6832041 on the placement of 45f4afc; 203 gates 295 copies; 571 core_clk trunk sinks; power-predict 12.527 mW clock network with run 15's activity (run 14's lost)
r15-route,e8ff320,detailed route,4,,,,0,0,,three antenna rounds; 0 violations 0 antennas; 3532 s
r15,e8ff320,repair stage,4,0.523,0.000,0.065,0,0,,round 1: 59 slew pins over 0.75 ns; 15 upsized 1 repeater; held route 68 nets (37 released on pin access) 25 diodes; round 2: 18 pins; 1 repeater; 7 nets 15 diodes; round 3 within; 894 s; no untouched net changed
r15-signoff,e8ff320,sign-off base,4,0.523,0.000,0.065,0,0,617392,SIGNOFF PASS with 30 checks; power 83.999 mW (run 14 121.964); clock network 11.550 mW (run 14 21.180); port skew 0.453 ns; own checks pass; check-clocks-fault fails as it must
r15-eco,7a11d03,revision 1 ECO stage,4,0.273,0.000,0.065,0,0,,26 patch cells 17 buffers 4 diodes; 8 base cells resized (4 moved) 12 gates removed; held route 198 nets (117 listed 81 released on pin access) 0 violations; repair round 1 within (0 nets); 1302 s; net comparison passes; eco-fix-fault fails as it must
r15-eco-signoff,7a11d03,sign-off revision 1,4,0.272,0.000,0.065,0,0,617730,SIGNOFF PASS with 31 checks; eco_cells 47; power 84.005 mW; clock network 11.551 mW; own checks eco-checks eco-own-checks eco-proof (102.3 and 104.0 s) and hand-off SDC check pass
r15-release,6832041,sign-off base release,4,0.523,0.000,0.065,0,0,617392,signoff --release SIGNOFF PASS with 31 checks (record compared: 21 of 21)
r15-eco-release,6832041,sign-off revision 1 release,4,0.272,0.000,0.065,0,0,617730,signoff --release SIGNOFF PASS with 32 checks (record compared: 22 of 22)
r15-clean,6832041,make signoff from a clean clone,4,0.523,0.000,0.065,0,0,617392,THREADS=12 held at 6832041: exit 0 after 10908 s; SIGNOFF PASS gcp 31 checks (lock and record 21 of 21 compared); own checks pass; stages from clock on and final odb def netlists gds equal to run 15 (place.odb 3 cells mirrored)
r15-clean-eco,6832041,make signoff from a clean clone revision 1,4,0.272,0.000,0.065,0,0,617730,SIGNOFF PASS gcp_eco 32 checks (record 22 of 22 compared); ECO stage 995 s; eco-proof and hand-off SDC checks pass; final odb def netlists gds equal to run 15's revision 1
r16-place,a4d4c3a,placement,4,0.184,0.000,0.094,,,,894 spares in 31 clusters (7350 um2); chains 1674 registers each; flow gate floorplan check and early sign-off pass
r16-groute,a4d4c3a,global route,4,0.376,0.000,0.094,0,,,no overflow; C3 read +0.720 ns at ss (first spare placement)
r16-margin,a4d4c3a,margin (trial of the metal-only patch),4,0.376,0.000,0.094,0,,,worst path through the wired patch -2.415 ns wired and -0.592 ns after sizing 66 base cells; -0.261 ns with buffers by slack (build/gcp12b)
r16t-fix,a4d4c3a,repair stage without margin stage,4,0.574,0.000,0.084,,,,port-register window 0.560 then 0.417 then 0.344 ns at ss (64 clkbuf_1 pads on 26 registers)
r16-fix,a4d4c3a,repair stage,4,0.377,0.000,0.084,0,0,,window 0.541 then 0.392 then 0.349 ns at ss (111 clkbuf_1 pads on 49 registers); sign-off from a scratch configuration: 26 checks passed before the record
r16-eco,c3d336d,revision 1 metal-only,4,-0.496,-1.127,0.085,0,0,,47 spares wired; routed with 0 violations in the third assignment; judging round failed on setup and 35 slew and 4 capacitance pins
r16-signoff,a4d4c3a,sign-off base (scratch configuration),4,0.376,0.000,0.084,0,0,625700,SIGNOFF FAIL: 30 passed and only record failed (no row for the scratch name); port-register window 0.350 ns; power 84.574 mW; clock network 11.958 mW
r17-place,0a8d1a5,placement,4,0.184,0.000,0.094,,,,988 spares in 31 clusters (8213 um2) with inv_4 nand2_4 nor2_4 or2_4; floorplan check and flow gate pass
r17-groute,0a8d1a5,global route,4,0.384,0.000,0.076,0,,,no overflow (met1 23.75% met2 17.47% met3 16.49% met4 6.51%)
r17-margin,6a56298,margin (trial of the metal-only patch),4,0.405,0.000,0.097,0,,,worst path through the wired patch -1.513 ns wired and +0.344 ns after sizing 200 base cells; stronger spares nor2_4 inv_4 nand2_4; 4 base drivers resized for patch loads
r17-fix,405fbc0,repair stage,4,0.581,0.000,0.064,0,0,,5 rounds; 2 antenna nets routed again (buf_6 on a scan SCD pin); port-register window 0.350 ns in the rounds
r17-signoff,405fbc0,sign-off base (record run; row not committed),4,0.581,0.000,0.065,0,0,628250,SIGNOFF FAIL: 29 passed and electrical failed on 11 pins of one clock leaf net at 0.7501 to 0.7510 ns (4 antenna diodes); port window 0.347 ns; power 84.629 mW
r18-fix,f52000b,repair stage (from run 17's routed database),4,0.631,0.000,0.064,0,0,,2 rounds; 2 clock nets split (bank 3 and bank 2 read-port gates to a clkbuf_8 each); 60 port-register pads; 172 nets routed by the held-wire router with 19 diodes; port-register window 0.343 ns in the rounds
r18-signoff,f52000b,sign-off base (record run),4,0.630,0.000,0.065,0,0,628303,SIGNOFF PASS with 30 checks; electrical 0 pins over (worst 0.4654 ns at ss); port window 0.342 ns; clock slew 113.3 ps at tt; power 84.688 mW; own checks pass but the floorplan check on the final database (957 spare gates without dont_touch)
r18-release,87fc80c,sign-off base (release run),4,0.630,0.000,0.065,0,0,628303,SIGNOFF PASS with 31 checks; record 21 of 21 figures compared
r18-eco,3a5c907,revision 1 metal-only (second try; unfinished),4,,,,,0,,attempts 3 and 4 routed with 0 DRC and left 1 and 2 antenna nets (diodes beside the pins mended the 4 nets of attempt 2); attempt 5 (56 spares) stopped unfinished; no judging round or sign-off
r19-groute-a,bab9940,global route (stopped),4,-0.151,-0.188,0.066,0,,,a second buffer on 69 SRAM address pins that placement's repair had buffered: bank 3 addr0[1] the worst path; run stopped
r19-groute,631d5ea,global route,4,0.066,0.000,0.093,0,,,154 address and mask pins buffered (69 by moving their own buffer); worst c1_valid_reg to u_regs.beam_count[28]
r19-margin,631d5ea,margin (trial of the metal-only patch),4,0.180,0.000,0.080,0,,,worst path through the wired patch -2.703 ns wired and -1.088 ns after sizing 244 base cells (goal +0.35)
r19-route,631d5ea,detailed route,4,,,,0,0,,two antenna rounds (69 nets then 11 then none); 3454 s
r19-fix,631d5ea,repair stage,4,0.333,0.000,0.069,0,0,,3 rounds clean; SRAM address and mask pins worst 0.076 ns (limit 0.10); window 0.321 ns; dont_touch on 1293 cells copied by the held-wire router
r19-signoff,a3abf06,sign-off base (record run),4,0.333,0.000,0.070,0,0,634263,SIGNOFF PASS with 30 checks after the scan_out crossing entry named chain 3's new last register (first record run failed crossings); power 84.099 mW; clock slew 103.4 ps; IR 0.041%; own checks pass
r19-eco-metal,631d5ea,revision 1 metal-only,4,-1.452,,0.066,0,0,,53 spares; attempt 3 routed with 5 antenna nets and was kept; attempt 4 wired 5 diodes on it and routed 24 nets clean; judging round failed on setup and 32 slew and 2 capacitance pins
r19-release,a3abf06,sign-off base (release run),4,0.333,0.000,0.070,0,0,634263,signoff --release SIGNOFF PASS with 31 checks (record compared)
r19-eco-p1,631d5ea,revision 1 placement ECO (first try),4,-0.237,,0.067,0,0,,sizing at placement estimates +0.125 ns; held route 412 nets clean with 12 diodes; repair round 1 setup -0.237 ns; its held routing stopped on a net whose wires a size taken back had removed
r19-eco-p2,631d5ea,revision 1 placement ECO (second try),4,-0.273,,0.067,0,0,,the repair rounds route nets without wires too; round 2 setup -0.273 ns: 21 rebuffer cells in a row behind c1_valid_reg from the ECO's buffered rounds; stopped before the judging round
r19-eco-p3,1c6a942,revision 1 placement ECO (third try),4,-0.245,,0.068,0,0,,sizing-only rounds +0.129 ns at placement estimates; 134 nets routed; repair round 1 -0.093 ns; round 2 -0.245 ns and nothing more to size: stage failed; revision 1 setup in the pending list
r20-groute,de66c21,global route,4,0.107,0.000,0.098,0,,,beam counter adds its increment ahead of beam_start; beam_count no longer among the worst paths
r20-margin,de66c21,margin (trial of the metal-only patch),4,0.446,0.000,0.045,0,,,worst path through the wired patch -1.952 ns wired and -0.455 ns after sizing 159 base cells (goal +0.35)
r20-route,de66c21,detailed route,4,,,,0,0,,three antenna rounds (145 then 14 then 4 then none); 2967 s
r20-fix-a,de66c21,repair stage (first),4,0.390,0.000,0.062,0,0,,2 rounds clean with 88 port-register pads; judging round read the window at 0.501 ns but counted only early registers; sign-off failed port_skew (queue_read_pointer[1] 0.501 ns) and clock slew 156.23 ps at tt
r20-fix,78411b6,repair stage,4,0.390,0.000,0.062,0,0,,3 rounds clean: one pad taken out before a late register and four pads made clkbuf_2; window 0.279 ns
r20-signoff,78411b6,sign-off base (record run),4,0.390,0.000,0.062,0,0,635239,SIGNOFF PASS with 30 checks; power 84.330 mW; clock slew 111.5 ps; window 0.279 ns; SRAM address pins worst 0.0748 ns
r20-eco,78411b6,revision 1 placement ECO,4,0.182,0.000,0.062,0,0,635557,34 cells added and 1 removed; sizing +0.556 ns at placement estimates; 163 nets routed clean; repair stage within in its first round
r20-eco-signoff,78411b6,sign-off revision 1 (record run),4,0.182,0.000,0.062,0,0,635557,SIGNOFF PASS with 31 checks; power 84.336 mW; worst path c1_valid_reg to the issue stage's clock-gate enable
r20-release,78411b6,sign-off base (release run),4,0.390,0.000,0.062,0,0,635239,signoff --release SIGNOFF PASS with 31 checks (record compared)
r20-eco-release,78411b6,sign-off revision 1 (release run),4,0.182,0.000,0.062,0,0,635557,signoff --release SIGNOFF PASS with 32 checks (record compared)
