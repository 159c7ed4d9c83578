run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,notes
place-standin,uncommitted,place,,,,,,54606,stand-in units; scan chains 5 and 6 mixed apb_clk flops into core chains
place-pipes3,uncommitted,place,-547.8,-1056396,-12.0,0.099,,79501,PIPES 3; 239380 cells; 68.7% placed; worst global route cell 107%
place-pipes1,uncommitted,place,-238.5,-252869,-10.1,0.099,,56477,PIPES 1; 131532 cells; 67.3% placed; SLVT 17.7%; worst global route cell 107%
cts-pipes1,uncommitted,cts,-164.5,-195287,0.8,,,56477,PIPES 1; tree skew 136 ps on core_clk; worst path ras_ready to packet pool ce_in; 146845 cells; 70.1%
place-vt,da4c6c7,place,-253.3,-341373,-9.8,0.099,,56477,synthesis with LVT and SLVT only; worst ras_ready to descriptor entries; SLVT 9.7%
place-fix1,b92719f,place,-147.8,-70127,-11.0,0.099,,56477,classifier trees; ras_ready registered; lane selects; dense grid; 132179 cells; 67.8%
cts-fix1,b92719f,cts,-14.4,,12.2,,,56477,post-tree repair; core_clk latency 264 to 296 ps skew 31 ps
route-fix1,b92719f,route,,,,,359,56477,detailed route 71 s; all violations at the mirrored clip-store pin edge x 98.2 to 98.4
signoff-timing-fix1,b92719f,route,-4.1,-15.1,10.2,,359,56477,sign-off timing group: 8 endpoints vtx_valid to intake miss; hold met at SS and FF in both modes; 5 scan_out without buffer
place-fix2,aff16f3,place,-176.5,-87445,-10.5,0.099,,56477,oq bypass one cycle early; worst now FP multiplier first stages (edge -176 clip -176)
route-fix2,aff16f3,route,,,,,1105,56477,pin edge phase change made the mirrored clip store worse
route-fix3,bffdf98,route,-163.6,-79689,-10.5,,2105,56477,M4 obstruction behind the mirrored pins: router shorts into it; placed WNS before repair
route-fix4,fa69ba2+unmirrored,route,-151.0,,1.0,,0,56477,clip store and descriptors unmirrored: router clean; placement repair met 0 ps placed; after the tree -151 ps (gated-branch skew 41 ps)
route-fix5,fa69ba2+R180,route,,,,,357,56477,left clip-store column R180: 357 violations at the pin edge
route-final1,9109bfe,route,-67.5,-24940,0.8,0,0,56477,sign-off timing group on the extracted layout; 922 endpoints miss (reciprocal to multiplier); hold met; electrical met
route-final2,606ea98,route,22.5,0,9.8,0,0,56477,flow report on the extracted layout after the w-floor tree; placed +10.7 ps; after tree +4.0 ps; router clean; SLVT 28.2%; 141794 cells placed
signoff-timing-final2,606ea98,route,29.7,0,9.9,0,0,56477,sign-off timing group passes every item in func and shift at SS TT FF
route-frozen1,75cdd49,route,,,,0,1145,58378,frozen outline 301.32 x 200.88: east clip-store column moved to x 118.08 and left 1145 violations on its pin edge
route-final3,d1060de,route,11.6,0,7.4,0,0,58378,frozen outline; east column snapped to the strap phase; placed +20.3 ps; after tree +2.9 ps; hold +15.9 SS; router clean; SLVT 27.5%; 141809 cells placed
signoff-timing-final3,d1060de,route,20.5,0,2.5,0,0,58378,sign-off timing group at the frozen outline: every slack item passes in func and shift at SS TT FF
signoff-groups-final3,d1060de,route,,,,0,108,58378,layout logic decks gatesim groups on route-final3: VSS drop 3.12% (2.4 allowed); drc M7.W.2 on every 1.088 um M7 strap; rtl check could not read the clip buffer; 9 unread inputs; lvs gatesim equiv crossings pass
ir-mesh,d4f74a9,route,,,,0,,58378,M8/M9 filled with 2 um straps a pair every 6.25 um and bumps feeding every own strap under a 16 um pad: drop 1.34% VDD 1.32% VSS at 227 mW (layout of 793b2b0 built at 6 threads)
route-final4,e0aa8e4,route,3.8,0,13.4,0,0,58378,0.544 um M7 straps; routed-layout repair: setup -1.1 to +3.9 ps SS and hold -1.9 to +13.4 ps FF; 6080 nets rerouted; router clean; registers within 18.7 ps of the mean; 4 SRAM taps outside 40 +- 20 ps
signoff-final4,f688e3f,route,11.6,0,13.3,0,0,58378,whole sign-off run on route-final4: SIGNOFF PASS (28 passed; frozen antenna rebuilt levels faults record not applicable); drop 1.34%; 226.6 mW; mutants 28/30 and 18/20 with 4 survivors
power-final4,9377d2b,route,,,,,,58378,power on route-final4 over each run's window: full 230.7 mW (70.8 standard cell); partial at PIPES/9 a cycle 41.8%; idle 3.6%; partial at 1/3 a cycle was 93.1% on route-final3
ir-onepoint,9377d2b,route,,,,,,58378,drop with one feed point a bump on the nearest strap: VDD 4.24% VSS 2.40% at 230.7 mW (limit 2.4%); the 16 um pad gives 1.34%
drc-seeds,a437b3a,route,,,,,0,58378,two further DRC draws (--seed 2 and 3) of 131 of 651 windows each on route-final4: 0 judged violations
signoff-final5,a437b3a,route,11.6,0,13.3,0,0,58378,whole sign-off run at the windowed power: SIGNOFF PASS (28 passed); 230.7 mW; drop 1.35%; figures recorded in runs/signoff.csv
clip-rate,b79bbcc,rtl,,,,,,,clip unit test stress stream: 1.87 cycles per clipped vertex (was 3.20); whole block 147296 synthesized cells
clip-rate-layout,uncommitted,route,17.4,,14.0,0,0,58378,first layout of the rework with the old SRAM taps; 12 SRAM clock pins outside 40 +- 20 ps; 77.7% routed
clip-rate-taps,uncommitted,route,-47.8,,8.4,0,0,58378,new SRAM taps and review fixes; ras_ready to the output queue's clock-gate enables misses; repair stalls
oq-gates,1b2d83e,route,5.6,,12.7,0,0,58378,output queue gate enables from registers alone; every SRAM clock pin within 40 +- 20 ps
route-final5,c2815d8,route,7.6,,13.5,0,0,58378,supply grid centred on the bumps; 145856 synthesized cells; 78.9% routed; SLVT 27.2%
grid-centred,uncommitted,route,,,,,,58378,grid change on the frozen RTL; sign-off IR at 230.7 mW: pad VDD 1.35% VSS 1.53%; one point on the own M8/M9 crossing VDD 2.20% VSS 2.43% (was 4.24% and 2.40%)
signoff-final6,c2815d8,route,17.7,0,13.1,0,0,58378,whole sign-off run with --record on route-final5: SIGNOFF PASS (28 passed); 239.8 mW; drop 1.48%; figures in runs/signoff.csv
power-final6,c2815d8,route,,,,,,58378,power ratios on route-final5: partial 42.1% and idle 3.7% of 80.0 mW standard-cell full load
route-final6,e3a93be,route,6.4,0.0,13.8,0,0,58378,clean build of the c2815d8 layout inputs; 3452 clock buffers; cell area 27872 um2; clock report: registers 32.6 ps from the mean and one SRAM lead 60.2 ps (bounds 30 and 40 +- 20)
record-final6,d2a194c,route,,,,,,58378,signoff --only placement power --record on route-final6: cell area 27872 um2 and 238.6 mW written to runs/signoff.csv
one-point-final6,d2a194c,route,,,,,,58378,make ir-one-point on route-final6 at 238.6 mW: one feed point a bump VDD 2.16% VSS 2.37% (limit 2.4%)
clock-eco2,uncommitted,route,7.6,,1.6,0,0,58378,BUFx2 in front of early SRAM pins on a remade placement: leads -8 to -11 ps and FF hold 1.6 ps; not kept
route-final7,25c6c8b,route,6.4,0.0,13.8,0,0,58378,route-final6 with the clock pass of the routed-layout repair: registers within 24.9 ps of the mean; SRAM leads 31.9 to 52.4 ps
handoff-final7,25c6c8b,route,6.4,,13.8,0,0,58378,make handoff on route-final7: 44 checks passed in 9 min 15 s
signoff-release1,1d7e1c1,route,9.1,0,13.7,0,0,58378,make signoff SIGNOFF_FLAGS=--release from a clean clone on route-final7: SIGNOFF PASS (29 passed) with the record judged; 238.6 mW; pad drop VDD 1.32% VSS 1.47%; own idle check failed on the final netlist (gate cells resized)
own-release1,6ced91b,route,,,,,,58378,make own-checks on route-final7 after the idle check fix: every own check passes; partial 43.0% and idle 3.7% of 78.8 mW standard-cell full load
bench-pipes3,abab350,rtl,,,,,,,make bench-pipes PIPES=3 on the RTL: 1000 unclipped triangles per kcycle measured; latency 39 (throughput run) and 42 (latency run)
route-eco1,376b10b,route,9.3,,13.8,0,0,58378,make eco on route-final7: 45 cells into fill (8 scan flops and 37 gates); 0 release cells moved or resized; 78 nets routed by the stage; router 0 violations
signoff-eco1,376b10b,route,8.0,0,13.7,0,0,58378,make signoff-run-eco ECO_SIGNOFF_FLAGS=--record in a clean clone: SIGNOFF PASS csu_eco (29 passed); frozen 0 changes but the 8 new sinks; 45 cells added; 100 nets rerouted; 238.6 mW; pad drop VDD 1.32% VSS 1.47%
own-eco1,376b10b,route,,,,,,58378,make own-checks-eco on route-eco1: every own check passes; one point a bump VDD 2.16% VSS 2.37%; partial 43.0% idle 3.7% of 78.8 mW
handoff-eco1,376b10b,route,6.4,,13.8,0,0,58378,make handoff-eco on route-eco1: 44 checks passed in 8 min 20 s
signoff-base-part,93b8334,route,,,,,,58378,whole run of the release layout with the farplane case: 23 checks passed; stopped before drc routing mutants gatesim goals record to free memory for the ECO run
breakdown-eco1,59b7d5f,route,,,,,,58378,power of route-eco1 by function and unit from the release run's instance table; cells by function; hold buffers by path class; clock trees at SS and FF (runs/breakdown_release11.rst)
route-rec1,uncommitted,route,11.4,,10.0,0,0,58378,release 1.2 flow first try: release synthesis script on the patched RTL; chains in clock-leaf order; hold margin 5 ps; 26625 um2; 7415 hold buffers; 75.9 mW in cells
route-rec2,uncommitted,route,6.6,,9.9,0,0,58378,xp cells free in synthesis and layout; 24694 um2; 7554 hold buffers (4643 at global route by padding)
route-rec3,uncommitted,route,9.1,,3.1,0,0,58378,the flow of commit 8bfacc2: hold repair mends misses only; routed hold margin 3 ps; 24524 um2; 1393 hold buffers; SLVT 35.2%; 70.2 mW in cells
route-rec4,uncommitted,route,-1.1,,2.4,0,0,58378,threshold swaps with registers: stage timer +5.0 ps but fresh timing -1.1 ps at an output port (register mean moved); rejected
route-rel12,9135402,route,5.0,0,3.1,0,0,58378,clean clone: threshold swaps with clock network and registers kept; 24524 um2; 1393 hold buffers; SLVT 24.2%; DEF sha256 8e62e8bd; base and ECO DEFs equal to those of 59b7d5f; its 1108 signal pins stand elsewhere than release 1.1 (pins placed by the netlist)
ci12,9135402,route,5.0,0,3.1,0,0,58378,.ci/run from a clean clone with an empty HOME: 9 of 10 steps passed in 21 min 28 s; check-fixtures failed on the hold-buffer case's pattern (mended in 526a925); recovery DEF equal to route-rel12's; equivalence EQUIVALENT
signoff-eco1-release,59b7d5f,route,8.0,0,13.7,0,0,58378,make signoff-run-eco ECO_SIGNOFF_FLAGS=--release in a clean clone: SIGNOFF PASS csu_eco (30 passed; antenna rebuilt levels faults not applicable); record 32 of 32 within 2%; 1 h 51 min at four jobs
record-rel12,9135402,route,10.9,0,2.5,0,0,58378,signoff --only design structure placement bench slack constrained exceptions power routing goals --record on route-rel12: 10 passed; 29 rows of csu_recovery written; 229.37 mW (69.63 mW in cells); 24523.8 um2; wire 1219961 um
own-rel12,9135402,route,,,,,,58378,make own-checks-recovery on route-rel12 (pins not yet frozen): X idle SLVT 24.2% scan 16 chains BIST clock report (22.7 ps) pass; power ratios partial 43.5% idle 3.7% of 69.6 mW; one-point drop stopped as the layout was replaced
route-rel13,97a73d7,route,2.4,0,3.4,0,0,58378,release 1.2 layout in a clean clone: pins of release 1.1 held through pin placement (PINS equal to route-eco1); swap allowance 1 ps; 24518.3 um2; 1202 hold buffers; SLVT 23.9%; router 0; DEF sha256 92a172fe
handoff-rel13,97a73d7,route,,,,0,0,58378,make handoff on route-rel13: 44 checks passed in 10 min 28 s (beside the release run); LEF abstract identical to that of route-eco1
ci13,7bc8ace,route,2.4,0,3.4,0,0,58378,.ci/run from a clean clone with an empty HOME: 10 of 10 steps passed in 14 min 36 s beside the release run; recovery DEF equal to route-rel13's; equivalence EQUIVALENT
signoff-rel12,e8ae969,route,14.5,0,1.1,0,0,58378,make signoff in a clean clone (flow of 97a73d7) on route-rel13: SIGNOFF FAIL csu_recovery (28 passed; electrical: 4 slew pins up to 0.363 ns and ras_ready without input buffer; record: synth_cells not recorded); frozen 0 changes; goals pass (24518 um2 and 228.68 mW); 1 h 19 min
record-size,9555a00,route,,,,,,58378,signoff --only size --record on route-rel13: synth_cells 148081 written to runs/signoff.csv
own-rel13,e8ae969,route,,,,,,58378,own checks on route-rel13 beside the release run: all pass but the clock report (43.3 ps after the mean against 30); power 68.9 mW in cells (partial 43.2% idle 3.9%); one point a bump VDD 2.12% VSS 2.32%; 1202 hold buffers; SLVT 23.9%
clock-eco-trial,uncommitted,route,,,,0,0,58378,on a copy of route-rel13: leaf clkbuf_leaf_8__035396_ fed from the clock gate's net _035396_ instead of its level-two buffer; 2 nets rerouted (router 0); latest register 30.7 ps after the mean (u_mbist.bist_fail[8]) against 43.3 before; not in the flow
rel14-t1,uncommitted,route,4.7,0,3.0,0,2,58378,trial of the mended flow (port hook before placement): 37 port buffers as inverters were not yet taken for repeaters; slew take-back 7 cells; clock step with the latest leaf one level up or else a larger parent: latest register +32.4 ps with derates; 2 router violations
rel14-t2,uncommitted,route,4.7,0,3.0,0,2,58378,trial: lowest cell moved up with the early side held 5 ps inside the bound; else every late leaf split: latest register +55.7 ps with derates (ten halves behind one buffer 34 to 56 ps late)
rel14-t3,uncommitted,route,4.7,0,3.3,0,2,58378,trial: lowest cell moved up; leaves split only on a clock gate: five leaves moved onto one net per round left two buffers without loads; latest register +26.4 ps with derates after three rounds
rel14-t4,uncommitted,route,4.7,0,3.2,0,2,58378,trial: highest cell moved up and one move a round onto each net: latest register +26.8 ps with derates after one round; 2 router violations (M2 end-of-line beside a register pin)
rel14-t5,uncommitted,route,4.7,0,3.2,0,2,58378,trial: the nets of the router's report routed again before the routed steps: the 2 violations stayed
rel14-t6,uncommitted,route,4.7,0,3.4,0,0,58378,trial: the cells of the router's report given two sites of room and their nets routed again: router 0; clock report 25.5 ps (limit 30); signoff --only electrical: slew and port buffers pass (13 of 16 items; the 3 failures were the stale pending rows)
rel14-t7,51dd681,route,4.7,0,3.4,0,0,58378,trial with the split leaf's net renamed (a cell and a net of one name had stopped sign-off's equivalence in the first start of signoff-rel14): signoff --only equiv pass; recovery-equivalence EQUIVALENT; DEF 1423f1df...
route-rel14,3a2eac2,route,4.7,0,3.4,0,0,58378,release 1.2 layout built by make signoff in a clean clone of 3a2eac2 in 8 min: DEF SHA-256 1423f1df... (equal to rel14-t7 and ci14); 24657 um2 of cells; 1593 hold buffers; clock step: slot-15 gate moved up and three datapath leaves split
ci14,3a2eac2,route,4.7,0,3.4,0,0,58378,.ci/run from a clean clone with an empty HOME beside the release run: 10 of 10 steps passed in 15 min 47 s; recovery DEF equal to route-rel14's
signoff-rel14,3a2eac2,route,12.9,0,2.0,0,0,58378,make signoff in a clean clone on route-rel14: SIGNOFF PASS csu_recovery (30 passed with the release bars; record 32 of 32 against record-rel12 and record-size); frozen 0 changes; goals pass (24657 um2 and 229.04 mW); drop VDD 1.31% VSS 1.45%; whole run 1 h 16 min; its own checks then all passed in 70 min (clock report 25.5 ps; 1593 hold buffers; power ratios 43.1% and 3.9% of 69.3 mW; one point 2.13% and 2.32%); make signoff 2 h 35 min with the build
handoff-rel14,3a2eac2,route,,,,,,58378,make handoff on route-rel14 (the rel14-t7 tree at 3a2eac2): 44 checks passed in 5 min 57 s; LEF abstract byte-identical to route-rel13's and so to release 1.1's
own-rel14,3a2eac2,route,,,,,,58378,own checks on route-rel14 (the rel14-t7 tree at 3a2eac2 with the same DEF) beside the release run in 68 min: all pass; clock report 25.5 ps (SRAM leads 31.7 to 51.2 ps); cells 69.3 mW at full load (partial 43.1% idle 3.9%); one point a bump VDD 2.13% VSS 2.32%; 1593 hold buffers; SLVT 23.5%
clocktree-rel14,3a2eac2,route,,,,,,58378,core_clk tree of route-rel14 measured by flow/clock_levels.tcl on the routed database and SPEF: 2097 buffers and 281 clock gates on 11 levels; registers 314.7 to 358.5 ps at SS and 182.0 to 219.6 ps at FF; 37.6 pF of clock-net capacitance at SS; clock wire 101754 um with 79% of the trunk wire on M6 and M7; route and tree builder trials in runs/clock_tree_release12.rst
breakdown-rel14,f6fb876,route,,,,,,58378,power of route-rel14 by group and unit at full and partial load and idle from the three sign-off power runs' instance tables: 69.294 / 29.841 / 2.709 mW in cells (43.1% and 3.9%); registers 27.603 mW at full load (clock pins 18.047 mW); AO32x1 enable multiplexers 177 cells 0.011 mW; core_clk 2097 buffers and 32412 sink pins with insertion 333.0 ps SS and 198.7 ps FF; scripts of breakdown-eco1 unchanged; registers' clock-pin power by flow/clock_pin_power.tcl and groups by tests/checks/power_groups.py (make power-groups; runs/power_release12.rst)
census-rel14,f6fb876,synth,,,,,,,enable census of the synthesized netlist of release 1.2 on the three workload tests in the simulator (tests/checks/enable_census.py as committed in fe2a226; runs/enable_census.rst): 5399 registers in 360 enable groups and 166 with wide loops left out; clocked-off share 73.2% / 43.7% / 10.0% at full load / partial load / idle; gates on the 83 paying groups of 8 bits or more (144 ICGx1 of at most 30 bits and 37.8 um2) save about 4.41 / 3.29 / 0.63 mW behind the RTL gates; ras_ready reaches 772 bits and the clip loop 899
gate-t1,eec003d,route,1.6,0,3.5,0,0,58378,release 1.3 trial: default gates (760 gates on 4968 bits) with release 1.2's tree; clock step at 30 ps from the command line; 24507 um2; cells 64.79 mW at full load (sign-off power run); registers -13.7 to +29.8 ps from the mean
gate-t2,eec003d,route,4.7,0,3.1,0,0,58378,release 1.3 trial: sets of at least 24 bits (203 gates on 4474 bits) with release 1.2's tree; 24353 um2; cells 63.87 mW at full load
gate-t3,eec003d,route,5.0,0,3.2,0,0,58378,release 1.3 trial: gate-t2's synthesis with 60 um clusters and BUFx16f and BUFx24 (2107 clock buffers); 24391 um2; cells 63.52 mW at full load
gate-t4,eec003d,route,5.0,0,3.3,0,0,58378,release 1.3 trial: gate-t3 with an RVT tree (2382 clock buffers and 65 ps more insertion); cells 63.88 mW at full load (rejected)
gate-t5,eec003d,route,4.1,0,3.2,0,0,58378,release 1.3 trial: synthesis priced for power on the full-load activity (173 gates on 4940 bits) with the lean tree; the route stage stopped at the clock bounds with one SRAM clock pin 22.2 ps after the register mean
gate-t6,de594b0,route,4.4,0,-0.3,0,0,58378,release 1.3 trial: sets of 8 to 64 bits (124 gates on 4789 bits) with the lean tree; 24224 um2; cells 61.91 mW full / 26.62 partial (43.0%) / 2.08 idle (3.4%); hold -0.3 ps after the clock step's repair (gate-t6h: its route stage again with the last hold rounds ended at +3.3 ps)
route-gate1,4b604ed,route,5.0,0,3.3,0,0,58378,release 1.3 layout (gate-s7: 108 gates on 3795 bits with the output register and configuration copies left out; lean tree; last hold rounds); DEF 94aa8835; 24419 um2; 1633 hold buffers; SLVT 24.1%; clock report 21.6 ps (SRAM leads 30.1 to 50.8 ps); the same DEF in ci15 and in the clean clone of bf6dc5c
record-gate1,4b604ed,route,11.2,0,1.5,0,0,58378,signoff --only design size structure placement bench slack constrained exceptions power routing goals --record on route-gate1: 10 passed; goals failed on power_mw 223.06 (at most 218.6); 30 rows of csu_clock_gating written
gate-eq1,4b604ed,route,,,,,,58378,make gating-equivalence on route-gate1: EQUIVALENT (exit 0) in mode replace with scan_en held at 0 and the gates modelled as cells
own-gate1,4b604ed,route,,,,,,58378,own checks on route-gate1 in the working build: X after reset and idle SRAM (RTL and netlist) pass; SLVT 24.1%; 16 chains shift; BIST clean and with faults; clock slew and clock report pass; power ratios fail on full load 63.3 mW over 58.9 (partial 43.8% idle 4.1%); stopped during ir-one-point to free memory for the release run
breakdown-gate1,c83ef86,route,,,,,,58378,make power-groups on route-gate1 from own-gate1's three power runs: registers 23.719 mW (clock pins 13.946) tree buffers 11.536 gates 2.467 taps 0.743 at full load; partial 27.714 mW; idle 2.597 mW
clocktree-gate1,c83ef86,route,,,,,,58378,flow/clock_levels.tcl on route-gate1 at SS and FF: 8 levels; 2095 tree buffers and 55 SRAM taps; register mean 306.4 ps SS and 189.0 ps FF; 21.1 pF of pins and 17.2 pF of wire
handoff-gate1,c83ef86,route,,,,,,58378,make handoff on route-gate1 in the working build: 44 checks passed in 5 min 41 s; LEF byte-identical to release 1.1's (made again by make build/handoff_eco/csu.lef RELEASE=1.1)
ci15,bf6dc5c,route,,,,,0,58378,.ci/run from a clean clone with an empty HOME: 10 of 10 steps in 13 min 26 s; release 1.3 DEF equal to route-gate1's
rebuild-rel15,bf6dc5c,route,,,,,,58378,make signoff in a clean clone with an empty build folder: the build made route-final7 (DEF 3e972511) and route-eco1 (DEF 9891ff0e) with their released checksums and route-gate1 (DEF 94aa8835); the sign-off half then failed (see signoff-rel15)
rebuild-rec15,5e996a9,route,,,,,,58378,make recovery in a clean clone with an empty build folder: route-rel14 again with its released DEF checksum 1423f1df in 7 min 31 s
signoff-rel15,bf6dc5c,route,,,,,,58378,first make signoff of release 1.3 in the clean clone of rebuild-rel15: its own-check half stopped at once because both halves rewrote the same stage stamp (fixed in c83ef86); the whole run passed 18 checks and then stopped at power and ir with no space left on the disk after 29 min; every run of the machine stopped with it (trial folders and a CI clone had filled it)
signoff-gate1,5e996a9,route,11.2,0,1.5,0,0,58378,make signoff in a clean clone with the build of rebuild-rel15 (nothing rebuilt): SIGNOFF FAIL csu_clock_gating (29 passed; failed: goals on power_mw 223.06 against 218.6; record 32 of 32 against record-gate1); frozen 0 changes; cell area 24419 um2 passes; drop VDD 1.30% VSS 1.44%; whole run and own checks side by side in 1 h 17 min 44 s
own-rel16,5e996a9,route,,,,,,58378,own checks of signoff-gate1's make signoff on route-gate1: all pass but power ratios (full load 63.3 mW over 58.9; partial 43.8% idle 4.1%); clock report 21.6 ps; SLVT 24.1%; 16 chains; BIST; one point VDD 2.09% VSS 2.29%; 1633 hold buffers; the hold report read apb_clk paths only (mended in 2810484 and run again on route-gate1 as hold-gate1)
hold-gate1,2810484,route,,,-1.3,,,58378,make hold-report on route-gate1 with the mended script: worst hold at FF by class scan shift 4.0 register 3.3 SRAM 26.4 gate enables 38.7 from inputs 10.1 to outputs -1.3 ps (SDC budgets; sign-off's output hold at FF +35.7 ps)
ci16,e8c4ecc,route,,,,,0,58378,.ci/run from a clean clone with an empty HOME at the last documents commit: 10 of 10 steps in 13 min 27 s; release 1.3 DEF equal to route-gate1's
rebuild-gate2,82e0125,route,0.7,0,3.3,0,0,58378,make gating in a fresh build folder at the release 1.3 commit state: DEF f788c089 where route-gate1 is 94aa8835 (same tool versions); routed check setup SS +0.7 ps (route-gate1 +5.0); synthesis 148453 cells twice the same netlist; insertion at SS 306.4 ps as route-gate1
probe-stall,86fe11b,,,,,,,,throughput run at four pipes with ras_ready low on one edge (bench copy outside the project): triangles loaded after the stall take 69 cycles on release 1.3's RTL and 41 on the mended RTL; 2 to 5 edge stalls 43 to 45 cycles counting triangles loaded in the stall
route-mend1,86fe11b,route,-2.5,-4.9,3.2,0,0,58378,first layout of release 1.4 (mended RTL; release 1.3's settings): DEF 450c9160; routed check setup SS -2.5 ps on ras_ready to u_output_queue.out_main[86] (flow timer +5.3 ps after the swaps); the port reference register was picked after the tree
route-mend2,86fe11b,route,1.4,0,3.2,0,0,58378,release 1.4 layout: route-mend1 with the constraints read again before the threshold swaps; DEF 263ad9ef; routed check setup SS +1.4 ps (tri_data[10] to u_intake.fresh_cost[1]); 148577 synthesized cells and 109 inferred gates; clock bounds -22.0 to +28.5 ps, SRAM pins 41.2 to 54.0 ps ahead
slack-mend2,86fe11b,route,11.6,0,2.1,0,0,58378,signoff --only slack electrical on route-mend2: PARTIAL, both pass; setup +11.6 ps, hold +2.1 ps
eq-mend2,86fe11b,route,,,,,,58378,make mend-equivalence on route-mend2: EQUIVALENT (exit 0), scan_en held at 0, gates from the hints
record-mend2,86fe11b,route,11.6,0,2.1,0,0,58378,signoff --only design size structure placement slack constrained exceptions power routing goals --record on route-mend2: 9 passed; goals failed on power_mw 223.17 (at most 218.6) and the bench figures that this run does not measure; 13 rows of csu_mend written
bench-mend2,86fe11b,,,,,,,,signoff --only lock design bench coverage mutants goals --record: lock design bench (12 runs) coverage (99.5% lines 98.9% branches) mutants (30 of 30, 18 of 20 control) pass; goals failed on the figures that this run does not measure and on power_mw; 18 rows written
tests-mend,57ab61d,,,,,,,,bench with the new tests on release 1.3's RTL and the mended RTL at one three and four pipes: reset (reset_vertex) fails at 1 3 4 on 1.3 and passes mended; latency (stall) fails at 3 and 4 on 1.3 (69 cycles) and passes mended (43 at four pipes, 48 at one); hand mutants (reads during reset, retirement dropped while a read waits) pass the first tests and fail the second
rebuild-rel17,643b2c6,route,,,,,,58378,make eco and make recovery in the working build: release 1.0 DEF 3e972511, release 1.1 9891ff0e, release 1.2 1423f1df, each equal to its record
ci17,1e69ccc,route,,,,,0,58378,.ci/run from a clean clone with an empty HOME: 11 of 11 steps in 30 min 57 s beside a whole sign-off run; release 1.4 DEF equal to route-mend2's (263ad9ef)
clocktree-mend2,643b2c6,route,,,,,,58378,flow/clock_levels.tcl on route-mend2 with its SPEF and no derates: core_clk register mean 351.2 ps at SS (330.3 to 378.3) and 214.8 ps at FF (199.3 to 239.4); registers 7 to 10 cells below the port; SRAM pins 305.8 ps mean at SS
signoff-mend2,643b2c6,route,11.6,0,2.1,0,0,58378,make signoff in a clean clone with the build of the working tree (only the ECO reference netlist rebuilt): SIGNOFF FAIL csu_mend (29 passed; failed: goals on power_mw 223.17 against 218.6; record 33 of 33); frozen 0 changes; drop VDD 1.29% VSS 1.42%; 1 h 29 min beside ci17 for its first 20 minutes
own-mend2,643b2c6,route,,,,,,58378,own checks of signoff-mend2's make signoff on route-mend2: all pass but power ratios (full load 63.4 mW over 58.9; partial 44.0% idle 4.1%); clock report 27.2 ps (SRAM leads 39.3 to 51.4); SLVT 24.6%; 16 chains; BIST; one point VDD 2.09% VSS 2.27%; 1409 hold buffers; hold by class at FF scan shift 3.2 register 3.2 SRAM 24.3 gate enables 28.8 inputs 7.1 outputs 16.7 ps
handoff-mend2,643b2c6,route,,,,,,58378,make handoff (release 1.4) in the working tree: 44 passed 0 failed in 6 min 23 s
bench-mend3,57ab61d,,,,,,,,signoff --only lock design bench coverage mutants --record with the strengthened tests: 5 passed; bench 12 runs; coverage 99.6% lines 99.1% branches; mutants 30 of 30 and 18 of 20 control; bench rows unchanged
ci18,14ae863,route,,,,,0,58378,.ci/run from a clean clone with an empty HOME at the strengthened tests: 11 of 11 steps in 26 min 13 s beside signoff-mend3; coverage 99.6% lines 99.1% branches and mutants 30 of 30 and 18 of 20 control in its bench step; release 1.4 DEF equal to route-mend2's
signoff-mend3,57ab61d,route,11.6,0,2.1,0,0,58378,make signoff in a clean clone with the build of signoff-mend2's clone (only the ECO reference netlist rebuilt) at the strengthened tests: SIGNOFF FAIL csu_mend (29 passed; failed: goals on power_mw 223.17 against 218.6; record 33 of 33); every figure equal to signoff-mend2's but coverage 99.6% lines 99.1% branches; 1 h 26 min beside ci18 for its first 26 minutes
own-mend3,57ab61d,route,,,,,,58378,own checks of signoff-mend3's make signoff on route-mend2: all pass but power ratios (full load 63.4 mW over 58.9; partial 44.0% idle 4.1%); 1409 hold buffers; SLVT 24.6%; 16 chains; X and idle SRAM on RTL and netlist; BIST
