run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
scratch_bringup,2026-12-25,539fb86,place,1.451,0.000,-0.44,,,,,"scratch netlist (ports, ten macros, filler logic); PDN-0179, IFP-0028 and RSZ-0169 fixed"
place_rtl1,2026-12-25,539fb86,place,-9.053,-449.25,-0.64,,,942349,52.87,"RTL before the file list; -9.05 is test_mode to the SPI resets under the SDC's clk to spi_sck bound; inside the core -0.092 (requant); placer congestion 1.155"
place_rtl2,2026-12-25,fbbe0d1,place,-9.083,-450.34,-0.63,9,,942539,51.88,"clock root fixed, 6% growth; trial global route overflows at the pocket under FB; inside the core -0.021 (requant)"
place_rtl3,2026-12-25,10bc7cb,place,-9.132,-452.59,-0.62,0,,942583,51.89,"soft blockage over the pocket; inside the core +0.093 (smoother)"
place_rtl4,2026-12-25,10bc7cb,place,-9.018,-448.73,-0.64,0,,936628,51.95,"committed RTL and file list; inside the core +0.801 (requant); wake flop 575 um from its pin, wake +0.777"
place_rtl5,2026-12-25,82dda01,place,-8.957,-443.81,-0.64,0,,936448,51.94,"wake flop fixed at the east edge, wake +1.182; inside the core +0.719 (MAC lane, mac_first)"
place_rtl6,2026-12-25,6a12b90,place,0.876,0.000,-0.63,0,,801212,52.04,"constraints without the test_mode paths; LANES 8; worst is an SRAM read through two repeaters, read registers up to 1 mm from their pins"
place_rtl7,2026-12-25,6a12b90,place,0.661,0.000,-0.62,,,798891,51.99,"first read-register placement, before 73b4451: 630 of 640 SRAM read registers fixed from the west; SRAM read +1.117; worst requant"
place_rtl8,2026-12-25,73b4451,place,0.489,0.000,-0.62,0,,799470,52.00,"all 640 read registers within 29 um of their pins; SRAM read +1.422; worst requant quad to s1_value"
place_rtl9,2026-12-25,2c8fc6d,place,0.863,0.000,-0.62,,,797197,51.96,"pads left out of the core's sources; same outline and bands as place_rtl8; worst requant quad to s1_value, SRAM read +1.411"
chip_abstract,2026-12-25,7fd2ae8,gds,,,,0,922,179.63,,"chip to filled GDS on the partition floorplan abstract (2377.62 um, die 3220 um); main deck markers are density over the empty partition and the kit bond pad Pad.fR; TopMetal2 check pass; PSM drop at 100 mW VDD 0.34% VSS 0.59% (estimate)"
route1,2026-12-25,7b42781,route,-0.607,-0.968,0.001,0,0,870380,53.28,"first routed core from place_rtl9 with the back-end scripts of the working tree (flow report 6_report); worst setup is the core reset synchronizer to asynchronous reset pins (recovery), 3 endpoints; detailed routing 0 violations; not a sign-off figure"
chip_route,2026-12-25,0b4215c,gds,,,,0,10912,179.63,,"chip on the routed partition (views and final.gds), die 3220 um; main deck 75.5 min at --mp=2: 672 Pad.fR (kit bond pad) and 10240 metal1_pin_Offgrid (kit SRAM leaf cells), no density marker; sign-off placement, macros, grid, routing pass; TopMetal2 check pass"
cts_rtl9,2026-12-25,fc8d828,cts,0.740,0.000,0.10,,,859236,53.08,"place_rtl9; root, gate and region buffers, 42 delay buffers, 496 hold buffers; placement estimate"
grt_rtl9,2026-12-25,0a2ce23,grt,0.030,0.000,0.10,0,,869521,53.27,"166 antenna violations repaired; clock 2.82 ns in the core and 0.68 ns skew at the slow corner"
route_rtl9,2026-12-25,0a2ce23,route,-0.785,-1.48,0.001,,0,870380,53.28,"extracted, func; 99 slew, capacitance and fanout misses; four router passes for antennas"
route_rtl9_r1,2026-12-25,464c106,route,0.440,0.000,0.083,,0,871435,53.30,"repair on extraction without margins; 13 slew, 3 fanout, 9 capacitance misses left"
route_rtl9_r2,2026-12-25,464c106,route,0.450,0.000,0.057,,0,872316,53.31,"20% slew and capacitance margin, fanout split; changed nets on wire-load models; 30 slew misses"
route_rtl9_r3,2026-12-25,464c106,final,0.510,0.000,0.105,,0,872868,53.33,"changed nets estimated from placement; 5 slew, 4 fanout, 9 capacitance misses; clock 3.12 ns from the pad, skew 0.66 ns"
place_rtl10,2026-12-25,5b1bb61,place,0.42,0.000,-0.58,,,805771,52.12,"make synth floorplan place from the committed files; 8 scan chains stitched after global placement (5792 flops, 4 lockup latches), missing from the placement of route_rtl9; flow constraints time the SPI pins for the tester too"
cts_rtl10,2026-12-25,5b1bb61,cts,0.25,0.000,0.10,,,,,"make cts on place_rtl10; 948 hold endpoints repaired with 489 buffers; spares 52 clusters of 13 cells (1.2%)"
grt_rtl10,2026-12-25,5b1bb61,grt,0.00,0.000,0.10,0,,,,"make route, global route of cts_rtl10: no overflow (17.48% usage), setup repaired from -0.247 to within the 0.05 ns margin with 64 buffers, 68 hold buffers; 182 antenna violations to 0 with jumpers and 94 diodes"
route_rtl10,2026-12-25,34887de,final,0.064,0.000,-0.015,0,0,884946,53.55,"make route final views on grt_rtl10; three repair rounds after detailed routing (124, 27, 4 electrical misses); sign-off run gopak_core: 27 checks pass, DRC and LVS clean, fails hold by 0.015 ns on one scan input at the fast corner and 10 electrical pins"
eco_rtl10,2026-12-25,34887de,eco,0.064,0.000,0.022,,0,,,"flow/eco.tcl on route_rtl10 (variant eco, not promoted): sign-off slack passes in every mode and corner, electrical misses unchanged"
chip_rtl10,2026-12-25,608a6fc,gds,,,,0,1,179.63,,"make chip on the views and GDS of route_rtl10; sign-off run gopak_chip (again at 92bd8a0 with the pending list complete: SIGNOFF OPEN, 27 pass; drc, electrical and levels open): slack passes in every mode and corner, LVS 26 of 26, IR 0.23% VDD 0.40% VSS, gatesim and bench pass; DRC one M2Fil.h window at (2000, 1600); spi_miso pad 10.25 pF against its tables' 10 pF"
ctsA,2026-12-25,875383e,cts,0.08,0.000,0.10,,,,,"work tree of 875383e without the gate split and channel region: clock gates from synthesis (32 gates, 596 flops); placed-estimate clock 3.617 ns from the pad (over 3.5), skew 0.657 ns; record clock_gating"
ctsB,2026-12-25,875383e,cts,0.12,0.000,0.10,,,,,"as ctsA with each inferred gate split to at most eight flops (84 gates): insertion 3.385 ns, skew 0.625 ns (array branch) on placement estimates"
ctsC,2026-12-25,875383e,cts,0.06,0.000,0.10,,,,,"as ctsB with the column channel a clock region of its own: insertion 3.327 ns, skew 0.533 ns on placement estimates"
place_rtl11,2026-12-25,3e32f59,place,0.09,0.000,-0.57,,,801352,52.0,"make synth floorplan place with clock gates inferred in synthesis; 8 chains of 724, 4 lockup latches; make check_floorplan passes with the placed-core check (constraints, macros, supplies)"
cts_rtl11,2026-12-25,3e32f59,cts,0.05,0.000,0.10,,,,,"make cts on place_rtl11 (tree as ctsC)"
grt_rtl11,2026-12-25,3e32f59,grt,0.03,0.000,0.09,0,,,,"make route, global route of cts_rtl11: no overflow (18.0% usage), 174 antenna violations repaired to 0; clock at global-route estimates 3.106 ns from the pad, skew 0.628 ns (window branch latest, array earliest)"
route_rtl11,2026-12-26,13ce63a,final,0.281,0.000,-0.001,0,0,,,"make route final views on grt_rtl11 (rounds resumed from the route stage's own copies after the EST-0104 and last-look stops; record route_rtl11); final report at sign-off scaling: setup +0.281, hold -0.001 ns at fast, 2 slew and 2 capacitance misses; clock 3.153 ns from the pad, skew 0.686 ns"
eco_rtl11,2026-12-26,13ce63a,eco,0.284,0.000,-0.050,,0,,,"flow/eco.tcl on route_rtl11 (not promoted): clock branches delayed at their roots (1 + 3 buffers), hold met on estimates but -0.050 ns once the 336 changed nets were routed"
chip_rtl11,2026-12-26,13ce63a,gds,,,,0,0,,,"make chip on the views and GDS of route_rtl11; sign-off run gopak_chip: 28 checks pass (slack setup +0.869 hold +0.349 ns, LVS 26 of 26, IR 0.222%/0.385%, DRC no marker), FAIL on the stale density pending row, levels open on the core's OPEN verdict"
route_trial_rtl11,2026-12-26,323558a,route,0.284,0.000,0.001,,,,,"one round of the judged route stage on route_rtl11's routed database in a scratch session (buf_8 beside each driver at its largest size, before the repeater rule): the NAND2, NOR2 and delay-cell pins within limits; A_BIST_ADDR[1] 0.59 ns against the flow's 0.38 (buf_8 beside a buf_16); record route_judged"
release_try3,2026-12-26,668d1ec,route,0.189,0.000,-0.017,0,,,,"clean make signoff stopped by hand in route round 3: judgements 350/21/7 electrical misses, hold -0.017 ns on scan_in[0] to s2_high[6] SCD at every round (repair misjudged on placement estimates); record route_judged"
release_try4,2026-12-26,5441be3,route,0.289,0.000,0.052,0,,,,"clean make signoff, still in route round 4 when the stop ended: judgements before rounds 1/2/3/4 read 350/27/8/2 electrical misses, setup -2.343/+0.146/+0.289/+0.289 ns, hold -0.296/-0.004/+0.052/+0.052 ns; the scan_in[0] hold miss closed by its delay cell; record route_judged"
skew0,2026-12-26,2d96a51,grt,0.03,,0.09,0,,,,"clock tree probe from place_rtl11's placement, unchanged flow at 4 threads (same database as grt_rtl11): skew 0.629/0.445 ns slow/fast at global route, insertion from the pad 3.077 ns; record clock_skew_probe"
skew4,2026-12-26,2d96a51,grt,0.02,,0.10,0,,,,"trunk column in the east column and -no_obstruction_aware (flow/cts.tcl and flow/backend.mk on top of 2d96a51): skew 0.307/0.176 ns slow/fast at global route, insertion from the pad 2.887 ns; record clock_skew_probe"
skew4_route,2026-12-26,2d96a51,route,-1.940,,-0.094,0,,,,"skew4 through the first detailed route at 4 threads, stopped in round 2: skew 0.304/0.167 ns and insertion 2.925/1.399 ns from the pad (slow/fast) against 0.686/0.413 and 3.176/1.587 for release_try5 at the same stage; slack is the judgement before round 1; record clock_skew_probe"
release_try5,2026-12-26,2d96a51,route,0.289,0.000,0.053,0,,,,"clean make signoff from 14:03: route stage 2 h 58 min at 10 threads, judged clean after 6 rounds (electrical misses 350/19/9/10/0/1/0, setup -2.343/+0.158/+0.289/+0.289/-0.090/+0.289/+0.289 ns, hold -0.296/-0.009/+0.017/+0.053/+0.053/+0.053/+0.053 ns); record route_judged"
fantest,2026-12-26,2d96a51,route,,,,,,,,"scratch session on release_try5's round-4 database with split_diode_fanout: 4 nets over the fanout limit split, 222 nets routed again, fanout misses 4 -> 0, antenna violations 3 -> 0 after one repair; record route_judged"
release_try5_signoff,2026-12-26,2d96a51,signoff,0.289,0.000,0.053,0,0,900349,53.82,"sign-off runs gopak_core and gopak_chip with --record on the build of release_try5: SIGNOFF PASS at both (29 and 30 checks); chip setup +0.869 hold +0.448 ns, IR 0.119%/0.386%, DRC 0 markers, LVS 12/12 and 26/26; record release_1_0"
release_1_0,2026-12-26,2d96a51,signoff,0.289,0.000,0.053,0,0,900349,53.82,"release bars on the build of release_try5 (make release-runs commands, own folders): SIGNOFF PASS gopak_core (30 checks) and gopak_chip (31 checks), record 24 of 24 at each; own checks all pass; make handoff 3,325 files; record release_1_0"
release_1_1,2026-12-27,136326d,signoff,0.280,0.000,0.052,0,0,901526,53.84,"one make signoff of 136326d on a clean clone with an empty build: route stage judged clean after 4 rounds (setup +0.280, hold +0.052 ns at sign-off's scaling); SIGNOFF PASS gopak_core (29 checks) and gopak_chip (30 checks, shift through the core's shift views); own checks pass but check-mbist-final (RB0 and RB1 fail on fault-free models in Icarus; in signoff/pending); record release_1_1"
recheck_mbist,2026-12-27,60ffa89,check,,,,,,,,"make check-mbist-final with the flops' Q delayed 0.1 ns (scripts/icarus.py, as the scan check) on the netlists of release_1_1: kit models pass, each stuck bit reported on exactly its macros; scan shift passes again; record release_1_1"
release_1_2,2026-12-27,99c8c8d,signoff,0.243,0.000,0.055,0,0,896288,53.72,"one make signoff of 99c8c8d on a clean clone with an empty build (19:06 to 00:28): route stage judged clean after 3 rounds; SIGNOFF PASS gopak_core (29 checks) and gopak_chip (30 checks); own checks pass but check-clock-tree (skew 0.890 ns at the slow corner over 0.7 ns, window branch without delay buffers), so make signoff exit 2; make handoff 3,401 files; record release_1_2"
cts_balance,2026-12-28,99c8c8d,cts,,,,,,,,"make cts from the placement of release_1_2 with flow/clock_balance.tcl in post_cts.tcl (uncommitted at the time, committed next): 10 buffers, five ahead of the window channel trunk and five ahead of the F/FB macro subtree; make check-clock-tree --estimate placement, slow corner: window branch 2.858 to 3.224 ns (was 2.261 to 3.261), skew 0.643 ns (was 1.000); insertion 3.554 ns from the pad on placement estimates (3.592 without the step; 2.997 once routed in release_1_2); post-CTS repair ends with setup +0.10, hold +0.10 ns"
grt_balance,2026-12-28,7186afc,global_route,0.11,,0.10,0,,,,"global route (do-5_1_grt at 8 threads, 7 min) on the clock tree of cts_balance, flow of 7186afc: no overflow; make check-clock-tree --estimate global_routing: slow corner skew 0.281 ns (window branch 2.292 to 2.471 ns), fast 0.166 ns, PASS; the placement of release_1_2 without the step read 0.708 ns at slow (window 1.780 to 2.472 ns) the same way, and 0.890 ns once routed"
bench_write_pulse,2026-12-28,89e9f07,bench,,,,,,,,"test=privacy_frames with a one-cycle gpio_in pulse 2,698 ns after the 160th sample (tb of the next commit): passes on the RTL at 8 and 16 lanes; with frame_counts = frame_written in csr it fails at both (FRAMES 0x301 for 0x300); signoff --only lock,design,bench,mutants,coverage (make function): chip 26 of 30 and 18 of 20 mutants caught, 98.27% lines, 97.45% branches; bench runs 72 s in all"
release_1_3,2026-12-28,f672f47,signoff,0.249,0.000,0.061,0,0,898749,53.79,"make signoff of f672f47 on a clean clone with an empty build, 02:24 to 10:32 (8 h 8 min), exit 0: clock balance step 10 buffers; route stage judged clean after 5 rounds (276 min; 17 router runs; rounds 3 to 5 for A1 inputs over the flow's 0.38 ns SRAM slew at slow); SIGNOFF PASS gopak_core 08:01 to 09:05 (setup +0.249, hold +0.061 ns, DRC 0, LVS 12/12, gatesim 22/22, 54.99 mW, IR 0.113%); SIGNOFF PASS gopak_chip 09:05 to 10:09 (setup +0.842, hold +0.471 ns, DRC 0, LVS 26/26, 55.01 mW, IR 0.387%); own checks in the run all pass: clock tree skew 0.351 ns slow, 0.193 ns fast, insertion 2.971 ns from the pad; flat timing +0.249/+0.061; power ratio 9.97%; IR sum 0.399%/0.625%; floorplan 53.79%; scan 8x724; cells 1.22% spares, decap 55.3%; xprop, mbist, TopMetal2 pass; make handoff on that build PASS, 3,400 files; release bars not run; record release_1_3"
sram_slew_grt,2026-12-28,173c9fc,global_route,0.09,0.000,0.08,0,,,,"173c9fc with the SRAM slow-corner input slew of 0.46 ns of the next commit (was 0.38), make synth floorplan place cts at 6 threads (cts at 12) then do-5_1_grt at 6, beside the core sign-off run of release_1_3: clock balance step 12 buffers in the window branch; global route no overflow (Metal2 32.3%, Metal3 30.8%); setup +0.09 ns, hold +0.08 ns after its repair (grt_balance on the 0.38 ns placement: +0.11, +0.10)"
release_1_4,2026-12-29,52a330f,signoff,0.285,0.000,0.022,0,0,893587,53.70,"make signoff of 52a330f (main's flow: SRAM slow-corner input slew 0.46 ns, core sign-off beside the chip build) on a clean clone with an empty build, 22:29 to 03:04 (4 h 35 min), no make error in its log (exit status not captured); first 23 min held to 12 cores beside CI on 3; clock balance 12 buffers; route stage clean after 5 rounds (136 min, 15 router runs; rounds 2, 4, 5 for A0/A1 inputs at 0.47 to 0.54 ns); SIGNOFF PASS gopak_core 01:13 to 01:54 (setup +0.285 shift, +0.480 func; hold +0.022; DRC 0, LVS 12/12, gatesim 22/22, 54.93 mW, IR 0.098%); SIGNOFF PASS gopak_chip 02:12 to 03:03 (setup +0.854, hold +0.376, DRC 0, LVS 26/26, 54.94 mW, IR 0.386%); lock N/A in the clone, --only lock on the same limits passes at both levels; own checks in the run all pass: clock tree skew 0.339 ns slow, 0.178 ns fast, insertion 2.866 ns from the pad; flat timing +0.501/+0.059; power ratio 9.76%; IR sum 0.398%/0.584%; floorplan 53.70%; scan 8x724; cells 1.13% spares, decap 55.2%; xprop, mbist, TopMetal2 pass; make handoff of 52a330f refused the build (chip files after the core run's start); with handoff.py of f5ba698 PASS, 3,401 files; release bars not run; record release_1_4"
antenna_grt,2026-12-29,1fc9e26,global_route,-0.07,-0.54,0.04,0,,,,"synth to cts from 9f5f049 (same stage inputs; cts at 6 threads), do-5_1_grt at 12: 2,596 diodes at SRAM pins and their loads after the stock repair, no overflow (Metal2 32.27%, Metal3 30.75%), antenna repair 169 to 0; record antenna_diodes"
antenna_route,2026-12-30,e34526e,route,-0.961,,-0.152,,,,,"route stage from antenna_grt; judgement before round 1 499 electrical misses, 0 antenna, 0 pins without a diode in every attempt; attempts at 1fc9e26, 56d6816, c11daf3, e3807de, 07b05e0 and 3344507 ended on a fault in the router's pin-access update inside global routing's incremental end during round 1; attempt 8 at e34526e (locked legalization, pin access afresh) passed round 1, judgement before round 2 setup -1.206, hold -0.023, 8 electrical, 8 antenna, 8 pins without a diode; before round 3 setup -0.131, hold +0.025, 0 electrical, 7 antenna, 1 pin without a diode; before round 4 setup -0.100, hold +0.037, 1 electrical, 0 antenna, 1 pin without a diode; before round 5 setup -0.037, hold +0.039, 1 electrical, 0 antenna, 0 pins without a diode; stage not ended; record antenna_diodes"
signoff_diodes,2027-01-01,9d67b20,route,-0.961,,-0.152,0,,,,"one make signoff of 9d67b20 on a clean clone from 06:50; global route 2,596 SRAM diodes, 0 antenna violations, setup -0.07 hold +0.04 ns; route stage judgement before round 1 as antenna_route (499 electrical misses); round 1 routed 2,349 nets and three antenna passes (55, 22, 17 violations; 473, 219, 88 nets), each detailed route about 25 min at 12 threads; stopped by hand at 10:28 in round 1, about 6 h of route stage ahead; record signoff_diodes"
one_route_round,2027-01-01,2af6f6e,route,-0.561,,-0.015,,,,,"route stage of 2af6f6e (one routing a round, antennas repaired at the start of the next round, no stock repair after the first routing) on signoff_diodes' 5_1_grt.odb at 14 threads, from 10:51; first routing 22 min; judgements before rounds 1/2/3: electrical misses 494/37/34, antenna violations 12/57/28, SRAM pins or loads without a diode 0/277/87, setup -0.955/-0.209/-0.561 ns, hold -0.151/-0.171/-0.015 ns; each round one routing of about 30 min; SRAM pins lose a diode when legalization moves a repair buffer that counted as one; stopped by hand at 12:23 in round 3; record one_route_round"
one_route_round_b,2027-01-01,2264ce5,route,-0.444,,-0.211,,,,,"route stage of 2264ce5 (diodes checked again after each round's legalization) on signoff_diodes' 5_1_grt.odb at 14 threads, from 12:24; judgements before rounds 1/2: electrical misses 494/105, antenna violations 12/61, SRAM pins or loads without a diode 0/9, setup -0.955/-0.444 ns, hold -0.151/-0.211 ns; round 1's second diode step added 149 diodes after legalization; 75 of the 105 misses are nets over fanout 8 only through those diodes; stopped by hand at 13:39 in round 2; record one_route_round"
one_route_round_c,2027-01-01,fd2da34,route,,,,,,,,"route stage of fd2da34 (diode check on the legal placement with fanout split, up to three passes) on signoff_diodes' 5_1_grt.odb at 15 threads, from 13:39; judgement before round 1 as one_route_round; round 1's three diode passes on the legal placement added 149, 38 and 4 diodes without fault; round 1 routing when recorded, no later judgement; record one_route_round"
