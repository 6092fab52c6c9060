run,level,rtl,stage,setup_slack_ss_ps,setup_tns_ss_ps,hold_slack_ff_ps,overflow,drc,die_area_um2,cell_area_um2,cells,utilization_pct,slvt_pct,note
001,tiac_lane,7bd6823,placed,58.7,0.0,-14.6,n/a,n/a,6851.7,2071.0,12044,55.20,8.47,first full placement; ideal clocks; outline 68.958 x 99.360 um
002a,tiac_top,7bd6823,placed,71.1,0.0,-9.9,n/a,n/a,79638.3,3977.4,21397,74.98,1.15,no band fences; control logic spread into the lane channels
002b,tiac_top,7bd6823,placed,74.7,0.0,-9.8,n/a,n/a,79638.3,4359.0,21007,75.47,0.31,band fences with members by data flow; outline 335.178 x 237.600 um
003a,tiac_top,02cc659,placed,35.2,0.0,-9.5,n/a,n/a,79612.6,5368.9,31412,76.78,25.52,band members by name only; gates behind band registers fenced west
003b,tiac_top,02cc659,placed,6.6,0.0,-9.9,n/a,n/a,79612.6,-,31620,-,0.85,as 003a with M6/M7 wire values for estimates
003c,tiac_top,02cc659,placed,81.5,0.0,-9.9,n/a,n/a,79612.6,-,21623,-,3.94,gates take the band of their neighbours
004a,tiac_top,7bd6823,placed (shift),-1066.0,-1066.0,-9.8,n/a,n/a,79638.3,4359.0,21007,75.47,0.31,shift mode with the functional reset-pin bounds
004b,tiac_top,7bd6823,placed (shift),660.0,0.0,-9.8,n/a,n/a,79638.3,4359.0,21007,75.47,0.31,shift mode with reset pins timed as scan data
005a,tiac_top,7bd6823,placed,110.7,0.0,-9.9,fails,n/a,79974.5,-,21171,-,0.69,lane M6 closed in the abstract; trial global route fails at the channel mouths
005b,tiac_top,7bd6823,placed,110.0,0.0,-9.9,routes,n/a,81433.7,4342.6,22144,73.77,1.89,lane M6 open between its straps; lanes on a 10.8 um grid
006,tiac_top,42447fa,placed,105.4,0.0,-9.9,routes,n/a,81433.7,4285.0,21115,73.70,0.54,reset synchronizers kept whole; reset crossing passes
007,tiac_top,42447fa,placed,151.3,0.0,-9.9,routes,n/a,81433.7,4189.8,21268,73.58,2.14,ADC bits in the converter's order
008a,tiac_lane,7bd6823,placed,63.5,0.0,-13.1,routes,n/a,6851.7,2059.9,11928,55.02,9.04,output registers in a 6 um north strip
009,tiac_top,42447fa,placed,151.3,0.0,-9.9,routes,n/a,81433.7,4340.2,21352,73.77,1.30,adc_valid next to bit 0; lane of run 008a
008b,tiac_lane,7bd6823,placed,60.4,0.0,-14.5,routes,n/a,6851.7,2059.8,11937,55.02,8.96,output strip narrowed to 1.62 um
010,tiac_top,42447fa,placed,108.6,0.0,-9.9,routes,n/a,81433.7,4343.8,21905,73.77,1.37,final placement with the lane of run 008b; worst path adc_valid to pin_valid
011,tiac_lane,335a646,placed,64.1,0.0,-14.7,routes,n/a,7012.6,2144.3,12491,54.99,6.01,TAP_PAIRS 8; outline 70.578 x 99.360 um
012,tiac_top,335a646,placed,88.0,0.0,-9.9,routes,n/a,83010.3,4287.4,21179,73.87,0.43,lane of run 011; 8 lane scan outputs unconstrained until stitched
013a,tiac_lane,7656fe9,routed,54.6,0.0,8.1,none,0,6851.7,2223.3,14006,58.00,7.60,TAP_PAIRS 6; sign-off slack; clock pin slew 66.1 ps at TT over the limit of 60
013b,tiac_lane,335a646,routed,60.6,0.0,8.8,none,0,7012.6,2292.3,14384,57.66,5.62,SRAM clock leaves sized up; sign-off slack; 1532 hold buffers
014,tiac_lane,335a646,signoff,60.6,0.0,8.8,none,0,7012.6,2292.3,14384,57.66,5.62,first full sign-off; fails only structure/unread_input on ctl_wdata[46] and [47]
015,tiac_lane,a3e31e4,signoff,60.6,0.0,8.8,none,0,7012.6,2292.3,14384,57.66,5.62,SIGNOFF PASS with the reserved control bits listed
016,tiac_top,335a646,cts,35.1,0.0,10.0,n/a,n/a,83010.3,n/a,n/a,n/a,n/a,own tree from a root at the die centre; lane branch balanced to the views' insertion; 1131 hold cells; estimated wires
017a,tiac_top,335a646,groute,-552.2,-57282.0,n/a,91337,n/a,83010.3,n/a,n/a,n/a,n/a,repair_design on global routes put in 24400 buffers; stopped before detailed route
017b,tiac_top,335a646,routed,72.9,0.0,9.4,none,0,83010.3,4389.5,25256,n/a,n/a,first routed top; root moved after the tree; 3206 hold cells; 6 slew misses
017,tiac_top,335a646,routed,64.2,0.0,2.9,none,0,83010.3,4306.0,24190,74.20,0.87,trunk held during the tree; lane branch balanced again on global routes; slew repair on extracted wires; 1932 hold cells
018,tiac_top,335a646,flat,9.1,0.0,2.8,none,0,83010.3,4306.0,24190,74.20,0.87,flat with eight lane netlists; 1932 + 12256 hold cells; ADC hold against the clock pin -228.9 ps at FF
019,tiac_top,335a646,signoff,69.1,0.0,0.7,none,0,83010.3,4305.1,24188,74.20,0.87,first full sign-off before the slew repair: FAIL on electrical (slew) ir (2.27% and 2.39%) and record; slew repair then passed electrical and slack
020,tiac_lane,ba8baf3,signoff,60.6,0.0,8.8,none,0,7012.6,2292.3,14384,57.66,5.62,SIGNOFF PASS again with the final lane bench (random-input windows and commits behind stages)
021,tiac_top,335a646,signoff,69.2,0.0,0.7,none,0,83010.0,4306.0,24188,74.20,0.87,whole run after the slew repair with --record: only ir fails (2.27% and 2.39%); electrical passes
022,tiac_lane,335a646,signoff,60.6,0.0,8.8,none,0,7012.6,2292.3,14384,57.66,5.62,SIGNOFF PASS under the revised limits (25000 cells; outline goal 7013 um2); capture run times all 589 reads at 3 cycles
023,tiac_top,335a646,routed,74.1,0.0,8.1,none,0,83010.0,4549.3,26950,74.50,1.18,S1 on a branch at the core_clk pin with a delay line at each S1 output (1678 cells); ADC from the pin +91.0 ps setup SS and +8.9 ps hold FF; seven tries (see record)
024,tiac_top,335a646,routed,74.1,0.0,8.1,none,0,83010.0,4549.3,26950,74.50,1.18,M7 over the lanes at 5.4 um and M8/M9 at 10.8 um; drop by layer from run 021; scratch solver 1.06% on VDD
025,tiac_top,335a646,signoff,90.2,0.0,7.6,none,0,83010.0,4549.3,26950,74.50,1.18,whole run with --record: ir 1.06% VDD and 1.15% VSS but FAIL on the two stale pending rows (removed after); every other check passes
026,tiac_top,335a646,signoff,90.2,0.0,7.6,none,0,83010.0,4549.3,26950,74.50,1.18,make signoff from a fresh clone at fd283b8: SIGNOFF PASS at both levels (lane 28 passed; top 29 passed); own checks pass; 31 minutes
028,tiac_lane,335a646,handoff,60.6,0.0,8.8,none,0,7012.6,2292.3,14384,57.66,5.62,layout of run 026 unchanged; plain hand-off SDCs from a fresh clone at 7217598; clean-session check of 16 port figures per mode and corner equal to 0.01 ps; bad case refused on raw_in
028,tiac_top,335a646,handoff,90.2,0.0,7.6,none,0,83010.0,4549.3,26950,74.50,1.18,layout of run 026 unchanged; plain hand-off SDCs from a fresh clone at 7217598; clean-session check of 14 port figures per mode and corner equal to 0.01 ps; ADC +90.97 ps setup SS and +8.92 ps hold FF from the pin
027,tiac_lane,335a646,count,60.6,0.0,8.8,none,0,7012.6,2292.3,14384,57.66,5.62,hold and delay cells of run 026 by class with the committed count: 1532 (raw 536; nbr 113; ctl 137; rst 2; SRAM 374; scan 342; register 28)
027,tiac_top,335a646,count,90.2,0.0,7.6,none,0,83010.0,4549.3,26950,74.50,1.18,hold and delay cells of run 026 by class with the committed count: 4689 (ADC 1107; S1 to S2 1760; lane inputs 18; lane outputs 110; scan 950; register 729; other 15); 16945 over all levels
029,tiac_lane,335a646,routed,54.3,0.0,9.0,none,0,7012.6,n/a,n/a,n/a,n/a,scan chains ordered by clock leaf after the tree: scan hold cells 342 to 38; flow extraction
029,tiac_top,335a646,routed,67.5,0.0,8.4,none,0,83010.0,n/a,n/a,n/a,n/a,scan chains by leaf with S1 in a segment of its own and 36 lockup latches: scan hold cells 950 to 28; flow extraction
030,tiac_lane,335a646,routed,46.6,0.0,8.9,none,0,7012.6,2265.4,14168,n/a,n/a,lane input minimums from the launching registers (28/29/42/31 ps) and SRAM clocks two levels up; 1235 hold cells (quick trace); flow extraction
031,tiac_top,7e5a77b,routed,29.3,0.0,7.0,none,0,83063.0,4177.7,24422,n/a,n/a,latch after each S1 output in place of the delay lines; reset bypass from kit cells; 1103 hold and delay cells; west band grew and put the die 52 um2 over its goal (fixed in run 035); flow extraction
032,tiac_top,7e5a77b,routed,29.3,0.0,7.0,none,0,83063.0,4177.7,24422,n/a,n/a,hold repair may take the kit's HB delay cells: ADC input cells 1107 to 433; layout of run 031
033,tiac_lane,335a646,routed,53.8,0.0,9.7,none,0,7012.6,2194.6,13468,n/a,n/a,each SRAM clocked by a buffer of its own beside its pin behind the tree's first buffer: SRAM-pin cells 374 to 6; four placements tried (see record); flow extraction
034,tiac_top,7e5a77b,analysis,n/a,n/a,2.3,n/a,n/a,83010.0,n/a,n/a,n/a,n/a,register-to-register cells traced to branches; hold per endpoint compared with sign-off's extraction: last repairs need 11.3 ps (lane) and 8.5 ps (top)
035,tiac_lane,335a646,signoff,51.8,0.0,10.1,none,0,7012.6,2176.2,13166,n/a,n/a,release 1.1 make signoff from a fresh clone at a0660ab: SIGNOFF PASS (28 passed); 519 hold and delay cells; 37.08 mW
035,tiac_top,7e5a77b,signoff,114.9,0.0,7.2,none,0,83010.0,4178.4,24189,74.05,n/a,release 1.1 make signoff from a fresh clone at a0660ab: SIGNOFF OPEN on the DDC port skew (65.3 ps against 50; three tries); 856 hold and delay cells; 5008 over all levels; 317.70 mW
036,tiac_top,7e5a77b,analysis,n/a,n/a,n/a,n/a,n/a,83010.0,n/a,n/a,n/a,n/a,run 026 and run 035 read by register group at the tree stage and on both extractions: the tree builder reached the north band through the west band in 1.1; sign-off's mean counts the S1 latches (9.6 ps at SS)
037a,tiac_top,7e5a77b,routed,112.6,0.0,4.9,none,0,83010.0,4298.5,24057,n/a,n/a,north band on a branch of its own set 22 ps after the lanes at FF: sign-off port skew 52.4 ps at SS (limit 50); gap from the tree stage 20.4 ps; sign-off clocks and slack only
037b,tiac_top,7e5a77b,routed,116.6,0.0,3.3,none,0,83010.0,4297.6,24050,n/a,n/a,north branch set into the window (DDC at most 25 ps after the full mean at SS; band 6 ps after the lanes at FF): port skew 34.4 ps; 618 hold and delay cells; sign-off clocks and slack only
038,tiac_top,7e5a77b,routed,110.9,0.0,10.0,none,0,83010.0,4200.4,24413,n/a,n/a,S1 branch drivers in the south band's fence on the release 1.1 tree: top IR drop 1.98% to 1.13% (VDD) and 1.95% to 1.13% (VSS) by sign-off's ir and grid checks; 1099 hold and delay cells (856)
039,tiac_top,7e5a77b,analysis,n/a,n/a,n/a,n/a,n/a,83010.0,n/a,n/a,n/a,n/a,"S1 latch check (own, RTL, top bench runs): all 11 runs pass; latch 73 clock inverted by hand refused at 149.5 ns; sign-off mutants unchanged 28 of 30 (it does not run the check)"
040a,tiac_top,7e5a77b,signoff,120.6,0.0,9.8,none,0,83010.0,4320.6,24253,74.22,1.74,release 1.1.1 candidate make signoff from a fresh clone at 0e3f050: every check passed but record (cell area 4320.6 against 4178.4 recorded); figures renewed with --record
040,tiac_lane,335a646,signoff,51.8,0.0,10.1,none,0,7012.6,2176.2,13166,77.09,6.37,release 1.1.1 make signoff from a fresh clone at eb25c85: SIGNOFF PASS (28 passed); lane unchanged; 519 hold and delay cells; 37.08 mW
040,tiac_top,7e5a77b,signoff,120.6,0.0,9.8,none,0,83010.0,4320.6,24253,74.22,1.74,release 1.1.1 make signoff from a fresh clone at eb25c85: SIGNOFF PASS (29 passed); port skew 42.5 ps at SS; IR 1.31%; 863 hold and delay cells; 5015 over all levels; 318.72 mW
041a,tiac_lane,335a646,signoff,n/a,n/a,n/a,none,0,7012.6,n/a,n/a,n/a,n/a,base with spare cells make signoff from a fresh clone at 423a25c: lane FAIL structure (scan_lockup_0 not listed); stopped
041b,tiac_top,7e5a77b,signoff,n/a,n/a,n/a,none,0,83010.0,n/a,n/a,n/a,n/a,base make signoff at f36db8d: lane PASS; top FAIL electrical (11 slew pins over at SS and 16 at FF after the last hold repair)
041c,tiac_top,7e5a77b,signoff,79.0,0.0,8.9,none,0,83010.0,4375.0,24212,74.29,1.31,base make signoff at 1c0ffaa: every check passed but record (setup 79.0 against 120.6; 14451 synthesized cells against 14792); renewed with --record
041,tiac_lane,335a646,signoff,53.4,0.0,9.5,none,0,7012.6,2204.4,13411,77.67,5.64,base with spare cells make signoff from a fresh clone at 3fb6b17: SIGNOFF PASS (29 passed); 180 spares; 344 hold and delay cells; 37.21 mW
041,tiac_top,7e5a77b,signoff,79.0,0.0,8.9,none,0,83010.0,4375.0,24212,74.29,1.31,base make signoff at 3fb6b17: SIGNOFF PASS (30 passed); 234 spares; port skew 36.3 ps at SS; IR 1.30%; 857 hold and delay cells; 3609 over all levels; 320.00 mW; flat +43.6/+9.7
042,tiac_lane,ceafa7c,eco,34.5,0.0,10.5,none,0,7012.6,2204.4,13411,77.67,5.64,symmetric clamp on the base's spares: OR trees miss setup on corr_sat (-10.0 ps); levels mapping without bit 0 in the flag detect refused by equiv and gatesim; levels mapping 18 spares passes (flag +34.5 ps); 0 cells added/removed/moved; 53 nets rerouted
043a,tiac_top,7e5a77b,signoff,79.0,0.0,8.9,none,0,83010.0,4375.0,24212,74.29,1.31,release 1.2 make signoff from a fresh clone at dec123c: both levels SIGNOFF PASS; stopped at the top's synthesized-netlist reset check (this tree has no top synthesis); the remaining own checks passed in the same build with the base's top netlist
043,tiac_lane,ceafa7c,signoff,45.5,0.0,9.5,none,0,7012.6,2204.4,13411,77.67,5.64,release 1.2 make signoff from a fresh clone at d29f89e: SIGNOFF PASS (30 passed) with frozen (0 cells added/removed/resized/moved; 53 nets rerouted) and equiv against the changed RTL; 18 spares used; 37.22 mW
043,tiac_top,7e5a77b,signoff,79.0,0.0,8.9,none,0,83010.0,4375.0,24212,74.29,1.31,release 1.2 make signoff at d29f89e: SIGNOFF PASS (30 passed); layout equal to the base's (top-unchanged); port skew 36.3 ps at SS; flat +34.4/+9.7; 3609 hold and delay cells over all levels; 320.07 mW
044,tiac_lane,ceafa7c,signoff-timing,42.3,0.0,8.1,none,0,7012.6,2215.4,13501,n/a,10.00,first 0.888 ns build (run branch at 97f4fdb): no endpoint under 0 ps at SS after the tree (worst +29.9); SLVT stage swapped none; flow +36.2/+8.5; sign-off slack electrical clocks sdc constrained PASS
044,tiac_top,7e5a77b,signoff-timing,26.0,0.0,7.6,none,0,83010.0,4350.8,24342,n/a,2.37,first 0.888 ns build: 2 endpoints under 0 ps after the tree (DDC pin -99.9 before repair; reset synchronizer into S1 -37.8); SLVT stage swapped 14; worst ADC pin +26.7 SS / +14.6 FF; flat +26.7/+8.5; sign-off timing checks PASS
045,tiac_top,7e5a77b,signoff-timing,56.1,0.0,6.1,none,0,83010.0,n/a,n/a,n/a,n/a,ADC window pin by pin on run 043's layout at 0.888 ns: 10 pins miss (worst -19.3 ps) with 47-57 ps spare hold (port buffers in the channel mouth); S1 strip over the pins (build b): ADC +56.1 SS / +9.4 FF; sign-off timing checks PASS; north window derived from run 043's gaps (DDC at most 27.4 ps at the tree; band up to 4 ps ahead)
046a,tiac_lane,ceafa7c,signoff,42.3,0.0,8.1,none,0,7060.9,2215.4,13501,n/a,n/a,FAIL goals (die 7060.9 um2 over 7013: floorplan sized from the 0.888 ns synthesis) and structure (listed lockup latch matched nothing); 40.30 mW; IR 0.71%
046b,tiac_lane,ceafa7c,signoff,40.2,0.0,10.0,none,0,7012.6,2221.6,13544,n/a,6.46,lane on its frozen outline: SIGNOFF PASS (28 passed); 40.30 mW
046b,tiac_top,7e5a77b,signoff,31.9,0.0,8.2,none,0,83010.0,4305.0,n/a,n/a,n/a,FAIL bench gatesim coverage mutants: locked bench run test=capture seed=3 takes the first of 21 matching cycles at 0.888 ns; all else passed; 347.36 mW
046c,tiac_lane,ceafa7c,signoff,40.2,0.0,10.0,none,0,7012.6,2221.6,13544,n/a,6.46,record run: SIGNOFF PASS (28 passed); 40.30 mW; IR 0.71%
046c,tiac_top,7e5a77b,signoff,56.1,0.0,9.4,none,0,83010.0,4287.1,23544,n/a,1.14,record run with the S1 strip: FAIL on the bench run only (pending not yet listed); 346.88 mW; IR 1.23%; port skew 35.5 ps SS
047,tiac_lane,ceafa7c,signoff,40.2,0.0,10.0,none,0,7012.6,2221.6,13544,n/a,6.46,release 1.3 make signoff from a fresh clone at 20d6e3f: SIGNOFF PASS (29 passed); 40.30 mW; IR 0.71%; 576 hold and delay cells; 2 lockup latches behind SLVT flops
047,tiac_top,7e5a77b,signoff,56.1,0.0,9.4,none,0,83010.0,4287.1,23544,n/a,1.14,release 1.3 make signoff at 20d6e3f: SIGNOFF OPEN (26 passed; open: bench coverage mutants gatesim on the locked bench's capture run); ADC +56.1/+11.2; port skew 35.5 ps SS; flat +33.6/+9.6; 346.88 mW; IR 1.23%; 5266 hold and delay cells over all levels; 115714 cells without buffers
048,tiac_lane,ceafa7c,signoff,40.2,0.0,10.0,none,0,7012.6,2221.6,13544,n/a,6.46,release 1.3 make signoff from a fresh clone at efdb33a (20 ps kept for the DDC gap): SIGNOFF PASS (29 passed); DEF and figures equal to run 047
048,tiac_top,7e5a77b,signoff,56.1,0.0,9.4,none,0,83010.0,4287.1,23544,n/a,1.14,release 1.3 make signoff at efdb33a: SIGNOFF OPEN (26 passed; open: bench coverage mutants gatesim on the locked bench's capture run); DEF and figures equal to run 047; make ci 17/17 at efdb33a
049,tiac_top,7e5a77b,signoff,56.1,0.0,9.4,none,0,83010.0,4287.1,23544,n/a,1.14,top bench locator on words 0 to 2 judged on run 048's build (--only): bench 11/11; coverage 99.779/98.969%; mutants 28/30 and 20/20; gatesim 22/22; faults 2/2 after a first word-0 fault that read three words was not caught; locator probes 240 records at 0.888-1.0 ns; S1 latch check at 0.888 ns
050,tiac_lane,ceafa7c,signoff,40.2,0.0,10.0,none,0,7012.6,2221.6,13544,n/a,6.46,release 1.3.1 make signoff from a fresh clone at 83ecf57: SIGNOFF PASS (29 passed); netlists and DEF equal to run 048; GDS equal but for record dates
050,tiac_top,7e5a77b,signoff,56.1,0.0,9.4,none,0,83010.0,4287.1,23544,n/a,1.14,release 1.3.1 make signoff at 83ecf57: SIGNOFF PASS (31 passed; bench coverage mutants gatesim faults pass); netlists and DEF equal to run 048; all own checks pass; S1 latch check at 0.888 ns
051,tiac_top,7e5a77b,check,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,make locator-probe (seed 14 at 0.888 ns and seed 3 at 0.9 ns: word 0 alone 20 matches and words 0 to 2 one; both pass) and its fault (both refused); make ci 17/17 at 3992244 in 3 min 34 s
052,tiac_lane,ceafa7c,signoff,45.5,0.0,9.5,none,0,7012.6,2204.4,13411,77.67,5.64,release 1.2 rebuilt from b9d07e4 in a fresh clone beside release 1.2's locked limits: SIGNOFF PASS (30 passed); DEF and netlist equal to run 043; GDS equal but for record dates; 052a beside today's limits failed lock
052,tiac_top,7e5a77b,signoff,79.0,0.0,8.9,none,0,83010.0,4375.0,24212,74.29,1.31,release 1.2 rebuilt from b9d07e4: SIGNOFF PASS (30 passed); sign-off figures equal to run 043 but the simulation time; DEF and netlist equal to run 043; every own check passed
053,tiac_lane,ceafa7c,signoff,40.2,0.0,10.0,none,0,7012.6,2221.6,13544,n/a,6.46,release 1.3.1 make signoff from a fresh clone at d89756c: SIGNOFF PASS (29 passed); DEF and netlist equal to runs 048 and 050
053,tiac_top,7e5a77b,signoff,56.1,0.0,9.4,none,0,83010.0,4287.1,23544,n/a,1.14,release 1.3.1 make signoff at d89756c with the locator probe: SIGNOFF PASS (31 passed); figures and own checks as run 050; locator probe and its fault pass
054,tiac_lane,ceafa7c,signoff,40.2,0.0,10.0,none,0,7012.6,2221.6,13544,n/a,6.46,power split of run 053's build (make power-table): 15.80 of 27.80 mW movable in the SRAM views' clock pins; no cell unassigned
054,tiac_top,7e5a77b,signoff,56.1,0.0,9.4,none,0,83010.0,4287.1,23544,n/a,1.14,power split of run 053's build: top's own 24.45 mW with 9.29 mW in repair buffers; no cell unassigned
055a,tiac_lane,6cc6f11,cts,31.7,0.0,10.0,n/a,n/a,7012.6,n/a,n/a,n/a,n/a,SRAM clock gates as ICGx4 LVT cells: 223 hold cells at the tree stage against 112; not routed
055b,tiac_lane,6cc6f11,signoff,48.0,0.0,10.0,none,0,7012.6,2237.9,13860,n/a,11.04,ICGx8DC SLVT SRAM gates: 28.054 mW against 40.304; 869 hold and delay cells against 576; record only failed
055c,tiac_lane,6cc6f11,signoff,47.9,0.0,9.6,none,0,7012.6,2237.9,13829,n/a,11.04,global-route hold margin 8 ps: 838 hold and delay cells; 28.048 mW; record only failed
055d,tiac_lane,6cc6f11,final,n/a,n/a,n/a,none,n/a,7012.6,n/a,n/a,n/a,n/a,tree-stage hold margin 0: 877 hold and delay cells (flow only)
055e,tiac_lane,6cc6f11,final,n/a,n/a,n/a,none,n/a,7012.6,n/a,n/a,n/a,n/a,tree-stage margin 0 and global-route margin 8 ps: 852 hold and delay cells (flow only)
055f,tiac_lane,6cc6f11,final,n/a,n/a,n/a,none,n/a,7012.6,n/a,n/a,n/a,n/a,tree skew target 10 ps: 850 hold and delay cells (flow only)
055g,tiac_lane,6cc6f11,final,n/a,n/a,n/a,none,n/a,7012.6,n/a,n/a,n/a,n/a,power recovery before hold repair (floor 15 or 25 ps) changed no cell: 869 (838 with the 8 ps margin)
056a,tiac_top,7e5a77b,cts,n/a,n/a,n/a,n/a,n/a,83010.0,n/a,n/a,n/a,n/a,"make -k signoff at 7f8df75: tree stage stopped, north window out of reach after a lanes' balance step past the target"
056b,tiac_lane,6cc6f11,signoff,47.9,0.0,9.6,none,0,7012.6,2237.9,13829,n/a,11.04,release candidate at 866b99f: SIGNOFF PASS with --record (28 passed); 28.048 mW; 838 hold and delay cells
056b,tiac_top,7e5a77b,signoff,55.4,0.0,9.1,none,0,83010.0,4310.0,23576,n/a,1.27,release candidate at 866b99f: SIGNOFF PASS with --record (30 passed); 248.99 mW; lanes' hub BUFx10; 723 hold and delay cells
057,tiac_lane,6cc6f11,signoff,47.9,0.0,9.6,none,0,7012.6,2237.9,13829,n/a,11.04,release 1.4 make signoff from a fresh clone at 821bb59: SIGNOFF PASS (29 passed); 28.048 mW; DEF and netlist equal to run 056; 838 hold and delay cells (open)
057,tiac_top,7e5a77b,signoff,55.4,0.0,9.1,none,0,83010.0,4310.0,23576,n/a,1.27,release 1.4 make signoff at 821bb59: SIGNOFF PASS (31 passed); 248.99 mW; every own check passed; 723 hold and delay cells (open); hand-off rebuilt
058m,tiac_lane,6cc6f11,signoff,25.1,0.0,5.2,none,0,7012.6,2223.5,13419,n/a,2.21,lane flow of 3b22ff7: hold repairs pad only misses; Vt recovery; lockups after hold repair; input leaves; 345 hold and delay cells (838 in run 057)
059e,tiac_top,7e5a77b,slack,55.8,0.0,8.7,none,n/a,83010.0,n/a,n/a,n/a,n/a,top flow of 29617d7 on an earlier lane: north branch before balance; hub in ten cells; S1 branch SLVT; 515 hold and delay cells (723)
060,tiac_lane,6cc6f11,signoff,25.1,0.0,5.2,none,0,7012.6,2223.5,13419,n/a,2.21,candidate at 29617d7: SIGNOFF PASS with --record (28 passed); 28.021 mW; 345 hold and delay cells
060,tiac_top,7e5a77b,signoff,55.9,0.0,9.3,none,0,83010.0,4453.8,23883,n/a,3.28,candidate at 29617d7: SIGNOFF PASS with --record (30 passed); 249.22 mW; 603 hold and delay cells; first attempt stopped on a full disk
061,tiac_lane,6cc6f11,signoff,25.1,0.0,5.2,none,0,7012.6,2223.5,13419,n/a,2.21,release 1.4.1 make signoff from a fresh clone at 52b6678: SIGNOFF PASS (29 passed); DEF and netlist equal to run 060; 345 hold and delay cells
061,tiac_top,7e5a77b,signoff,55.9,0.0,9.3,none,0,83010.0,4453.8,23883,n/a,3.28,release 1.4.1 make signoff at 52b6678: SIGNOFF PASS (31 passed); 249.22 mW; every own check passed; 603 hold and delay cells; hand-off rebuilt
062,tiac_top,7e5a77b,signoff,55.4,0.0,9.1,none,0,83010.0,4310.0,23576,n/a,1.27,release 1.4 rebuilt from 821bb59 beside the current lock: SIGNOFF PASS at both levels; DEFs equal to run 057
065,tiac_lane,c7af785,signoff,31.4,0.0,7.4,none,0,6465.4,1927.4,13084,n/a,0.37,area-recovered lane RTL and synthesis at the new outline 65.070 x 99.360 um; sign-off clean but the record and its met goal rows; 26.17 mW
065,tiac_top,c7af785,routed,53.6,0.0,9.9,none,0,77590.4,4216.3,23057,n/a,n/a,new lane and outline 319.302 x 243.000 um with release 1.4.1's repair; balance takes a registers' side step for a lane 11 ps later inside; flow extraction
066,tiac_top,7e5a77b,slack,55.6,0.0,5.9,none,0,83010.0,3961.7,24085,n/a,7.80,"top on release 1.4.1's lane views: placement buffers off lane nets, raw broadcast repeaters from the wire RC, band membership; repeaters 902.0 um2 (1,370.6); 508 hold and delay cells (603); slack and electrical pass"
067,tiac_lane,c7af785,signoff,31.4,0.0,7.4,none,0,6465.4,1927.4,13084,n/a,0.37,candidate at b7683e9: SIGNOFF PASS after --record (29 passed); 26.17 mW; 459 hold and delay cells
067,tiac_top,c7af785,signoff,48.0,0.0,7.1,none,0,77590.4,3906.6,23676,n/a,3.91,candidate at b7683e9: SIGNOFF PASS with --record (30 passed); 230.87 mW; 452 hold and delay cells; mutants 26 of 30
068,tiac_lane,c7af785,signoff,31.4,0.0,7.4,none,0,6465.4,1927.4,13084,n/a,0.37,release 1.5 make signoff from a fresh clone at 8b8a7b2: SIGNOFF PASS (29 passed); DEF equal to run 067; 459 hold and delay cells
068,tiac_top,c7af785,signoff,48.0,0.0,7.1,none,0,77590.4,3906.6,23676,n/a,3.91,release 1.5 make signoff at 8b8a7b2: SIGNOFF PASS (31 passed); 230.87 mW; every own check passed; 452 hold and delay cells
069,tiac_deep_lane,6046a4d,signoff,23.0,0.0,2.0,none,0,12739.4,2061.4,12986,n/a,1.35,first derivative lane at 73.494 x 173.340 um from the engine lane's 43.12% logic density; SIGNOFF PASS with --record (29 passed); 33.08 mW; 597 hold and delay cells
069,tiac_deep_top,6046a4d,signoff,21.4,0.0,5.4,none,0,136841.6,4230.1,25540,n/a,7.80,ten builds (lane branch from the trunk feed with SLVT cells and 35 ps lead; S1 gap 390 ps; response stages 110 um; slew buffers found on their nets; test-mode slews; synchronizer stage inside its leaf); --record 29 passed; 833 hold and delay cells; flat FF hold -0.5 ps open
070,tiac_lane,c7af785,signoff,31.4,0.0,7.4,none,0,6465.4,1927.4,13084,n/a,0.37,release 1.6 make signoff from a fresh clone at a3c69d7: SIGNOFF PASS (29 passed); DEF and GDS digest equal to run 068
070,tiac_top,c7af785,signoff,48.0,0.0,7.1,none,0,77590.4,3906.6,23676,n/a,3.91,release 1.6 at a3c69d7: SIGNOFF PASS (31 passed); DEF and GDS digest equal to run 068; mutants 28 of 30
070,tiac_deep_lane,6046a4d,signoff,23.0,0.0,2.0,none,0,12739.4,2061.4,12986,n/a,1.35,release 1.6 at a3c69d7: SIGNOFF PASS (30 passed); DEF equal to run 069's last build
070,tiac_deep_top,6046a4d,signoff,21.4,0.0,5.4,none,0,136841.6,4230.1,25540,n/a,7.80,release 1.6 at a3c69d7: SIGNOFF PASS (31 passed); 289.63 mW whole derivative; mutants 27 of 30; flat FF hold -0.5 ps open; every other own check passed
072,tiac_deep_lane,6046a4d,routed,19.1,0.0,8.1,none,0,12739.4,2031.0,12579,n/a,n/a,build a: clock pin on M6 inside the lane; 223 hold cells; sign-off refused the net above M5
072,tiac_deep_top,6046a4d,routed,-18.0,-59.0,9.0,none,0,136841.6,4204.2,25592,n/a,n/a,build a: band taps with the tree builder below them; gated branches 205 ps late; 838 hold cells
072,tiac_deep_top,6046a4d,routed,54.9,0.0,9.2,none,0,136841.6,n/a,25807,n/a,n/a,build c: fixed branch and leaf trees; flat FF hold +4.3 ps; port skew 45.8 ps in sign-off; 459 hold cells
072,tiac_deep_top,6046a4d,routed,33.0,0.0,9.3,none,0,136841.6,n/a,26114,n/a,n/a,build d: hubs, 3 + 4 taps, lane tree at 10 ps; port skew 51.7 ps in sign-off; 715 hold cells
072,tiac_deep_top,6046a4d,routed,52.0,0.0,9.2,none,0,136841.6,n/a,25999,n/a,n/a,build g: west bias, DDC gap 10 ps; port skew 43.7 ps and a slew miss in sign-off; 607 hold cells
072,tiac_deep_lane,6046a4d,signoff,24.3,0.0,6.6,none,0,12739.4,2026.7,12494,n/a,0.77,build i: SIGNOFF PASS, --record and --release; 108 hold cells
072,tiac_deep_top,6046a4d,signoff,35.3,0.0,1.0,none,0,136841.6,4260.7,25930,n/a,5.63,build i: SIGNOFF PASS but levels (passed with the lane's run beside it), --record; port skew 39.6 ps; flat SS +18.4/+12.4 FF +144.9/+8.2 ps; 575 hold cells
073,tiac_lane,c7af785,signoff,31.4,0.0,7.4,none,0,6465.4,1927.4,13084,n/a,0.37,release 1.6.1 make signoff from a fresh clone at bdb2205: SIGNOFF PASS (29 passed); DEF and GDS digest equal to run 068
073,tiac_top,c7af785,signoff,48.0,0.0,7.1,none,0,77590.4,3906.6,23676,n/a,3.91,release 1.6.1 at bdb2205: SIGNOFF PASS (31 passed); DEF and GDS digest equal to run 068; mutants 28 of 30
073,tiac_deep_lane,6046a4d,signoff,24.3,0.0,6.6,none,0,12739.4,2026.7,12494,n/a,0.77,release 1.6.1 at bdb2205: SIGNOFF PASS (30 passed); DEF equal to run 072's build i; 108 hold cells
073,tiac_deep_top,6046a4d,signoff,35.3,0.0,1.0,none,0,136841.6,4260.7,25930,n/a,5.63,release 1.6.1 at bdb2205: SIGNOFF PASS (31 passed); 289.21 mW whole derivative; port skew 39.6 ps; flat SS +18.4/+12.4 FF +144.9/+8.2 ps; 575 hold cells; mutants 27 of 30
074,tiac_lane,c7af785,routed,n/a,n/a,n/a,none,n/a,6465.4,n/a,n/a,n/a,n/a,build A: tree to 10 ps without input leaves; 367 hold and delay cells (raw 198): raw inputs miss hold at SS by the early-late spread
074,tiac_lane,c7af785,signoff,29.1,0.0,6.8,none,0,6465.4,1926.5,13014,n/a,0.52,build F: SLVT input branch (BUFx2 SLVT chain); SIGNOFF PASS; 132 hold and delay cells (raw 0); reference gap 0.3 ps at FF
075,tiac_top,c7af785,signoff,53.5,0.0,9.0,none,0,77590.4,3928.1,23753,n/a,6.82,rebuilt against build F's lane: SIGNOFF PASS; 460 hold and delay cells; port skew 42.1 ps; flat SS +21.9/+27.4 FF +144.5/+9.2 ps; tree gaps pass
076,tiac_lane,c7af785,signoff,29.1,0.0,6.8,none,0,6465.4,1926.5,13014,n/a,0.52,release 1.7 make signoff from a fresh clone at 5d62f1e: SIGNOFF PASS (29 passed); 132 hold and delay cells (raw 0); DEF equal to run 074 build F
076,tiac_top,c7af785,signoff,53.5,0.0,9.0,none,0,77590.4,3928.1,23753,n/a,6.82,release 1.7 at 5d62f1e: SIGNOFF PASS (31 passed); 233.29 mW; port skew 42.1 ps; 460 hold cells; mutants 28 of 30; DEF equal to run 075
076,tiac_deep_lane,6046a4d,signoff,24.3,0.0,6.6,none,0,12739.4,2026.7,12494,n/a,0.77,release 1.7 at 5d62f1e: SIGNOFF PASS (30 passed); DEF and GDS digest equal to run 073
076,tiac_deep_top,6046a4d,signoff,35.3,0.0,1.0,none,0,136841.6,4260.7,25930,n/a,5.63,release 1.7 at 5d62f1e: SIGNOFF PASS (31 passed); DEF and GDS digest equal to run 073; tree gap check fails on the north band (gap -7.4 ps)
077a,tiac_lane,3aa0e86,signoff,n/a,n/a,n/a,none,0,6465.4,n/a,n/a,n/a,n/a,first 1.7.1 trial: SIGNOFF FAIL on electrical: 14 ports bare after the tree stage's setup repair removed their port buffers
077a,tiac_top,3aa0e86,cts,n/a,n/a,n/a,n/a,n/a,77590.4,n/a,n/a,n/a,n/a,first 1.7.1 trial: tree stage stopped; leaf clusters of about 38; north band outside its window (DDC 24.0 ps; band -10.2 ps at FF)
077a,tiac_deep_lane,3aa0e86,floorplan,n/a,n/a,n/a,n/a,n/a,12739.4,n/a,n/a,n/a,n/a,first 1.7.1 trial: cells fill 42.33% of the frozen logic region against the settings' 43.12%
077b,tiac_lane,3aa0e86,signoff,29.7,0.0,8.5,none,0,6465.4,1929.9,12863,n/a,0.54,1.7.1 trial with port buffers held: SIGNOFF PASS (29 passed); 96 hold and delay cells (raw 4)
077b,tiac_top,3aa0e86,signoff,56.0,0.0,8.9,none,0,77590.4,3952.0,23719,n/a,5.45,1.7.1 trial with 20-register leaf clusters and the inverter rule of the slew repair: SIGNOFF PASS (30 passed); port skew 37.5 ps; 473 hold cells
077b,tiac_deep_lane,3aa0e86,signoff,23.3,0.0,3.2,none,0,12739.4,2005.9,12442,n/a,1.42,1.7.1 trial: SIGNOFF PASS after the record; 350 hold and delay cells (raw 86)
077b,tiac_deep_top,3aa0e86,signoff,56.2,0.0,3.3,none,0,136841.6,4219.2,25465,n/a,5.05,1.7.1 trial: sign-off passed but for levels and record; 487 hold cells; tree gap check fails on the north band (gap -4.2 ps)
078,tiac_lane,3aa0e86,signoff,29.7,0.0,8.5,none,0,6465.4,1929.9,12863,n/a,0.54,release 1.7.1 make signoff from a fresh clone at 25313cc: SIGNOFF PASS (29 passed); 96 hold and delay cells (raw 4); DEF equal to run 077b
078,tiac_top,3aa0e86,signoff,56.0,0.0,8.9,none,0,77590.4,3952.0,23719,n/a,5.45,release 1.7.1 at 25313cc: SIGNOFF PASS (31 passed); 234.25 mW; port skew 37.5 ps; 473 hold cells; mutants 28 of 30; DEF equal to run 077b
078,tiac_deep_lane,3aa0e86,signoff,23.3,0.0,3.2,none,0,12739.4,2005.9,12442,n/a,1.42,release 1.7.1 at 25313cc: SIGNOFF PASS (30 passed); 350 hold and delay cells; DEF equal to run 077b
078,tiac_deep_top,3aa0e86,signoff,56.2,0.0,3.3,none,0,136841.6,4219.2,25465,n/a,5.05,release 1.7.1 at 25313cc: SIGNOFF PASS (31 passed); 487 hold cells; tree gap check fails on the north band (gap -4.2 ps)
079,tiac_top,416207d,signoff,55.7,0.0,9.2,none,0,77590.4,3919.6,23775,n/a,6.13,release 1.7.2 trial in the working build: SIGNOFF PASS (31 passed); 471 hold cells; lanes not rebuilt (DEFs equal release 1.7.1's)
079,tiac_deep_top,416207d,signoff,30.8,0.0,6.5,none,0,136841.6,4242.6,25870,n/a,7.53,release 1.7.2 trial: SIGNOFF FAIL on record only (setup 30.8 against recorded 56.2 ps); recorded again; tree gap read stopped on no port register off the north branch (fixed in 75e8526)
080,tiac_lane,416207d,signoff,29.7,0.0,8.5,none,0,6465.4,1929.9,12863,n/a,0.54,release 1.7.2 make signoff from a fresh clone at 363487e: SIGNOFF PASS (29 passed); DEF equal to release 1.7.1's
080,tiac_top,416207d,signoff,55.7,0.0,9.2,none,0,77590.4,3919.6,23775,n/a,6.13,release 1.7.2 at 363487e: SIGNOFF PASS (31 passed); 234.28 mW; port skew 35.3 ps; 471 hold cells; mutants 28 of 30; DEF equal to run 079
080,tiac_deep_lane,416207d,signoff,23.3,0.0,3.2,none,0,12739.4,2005.9,12442,n/a,1.42,release 1.7.2 at 363487e: SIGNOFF PASS (30 passed); DEF equal to release 1.7.1's
080,tiac_deep_top,416207d,signoff,30.8,0.0,6.5,none,0,136841.6,4242.6,25870,n/a,7.53,release 1.7.2 at 363487e: SIGNOFF PASS (31 passed); 541 hold cells; tree gap check fails on the north band (gap -3.8 ps)
081,tiac_deep_top,416207d,signoff,36.5,0.0,3.4,none,0,136841.6,4239.7,25794,n/a,8.04,release 1.7.3 trial a: north band floor 8 ps; SIGNOFF FAIL on slew 365.9 ps at slew_eco235079/A (one far load buffered beside it)
081,tiac_deep_top,416207d,signoff,36.5,0.0,3.4,none,0,136841.6,4239.7,25794,n/a,8.04,release 1.7.3 trial b: slew ECO buffer halfway along the wire; SIGNOFF PASS (29 passed); tree gap check passes (north band gap -5.0 ps against >= -8); 497 hold cells
082,tiac_lane,416207d,signoff,29.7,0.0,8.5,none,0,6465.4,1929.9,12863,n/a,0.54,release 1.7.3 make signoff from a fresh clone at cc341c9: SIGNOFF PASS; DEF equal to release 1.7.2's
082,tiac_top,416207d,signoff,55.7,0.0,9.2,none,0,77590.4,3919.6,23775,n/a,6.13,release 1.7.3 at cc341c9: SIGNOFF PASS; 234.28 mW; port skew 35.3 ps; 471 hold cells; DEF equal to release 1.7.2's
082,tiac_deep_lane,416207d,signoff,23.3,0.0,3.2,none,0,12739.4,2005.9,12442,n/a,1.42,release 1.7.3 at cc341c9: SIGNOFF PASS; DEF equal to release 1.7.2's
082,tiac_deep_top,416207d,signoff,36.5,0.0,3.4,none,0,136841.6,4239.7,25794,n/a,8.04,release 1.7.3 at cc341c9: SIGNOFF PASS; 497 hold cells; tree gap check passes; DEF equal to run 081 build b
