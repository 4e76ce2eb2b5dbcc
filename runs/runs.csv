run,level,stage,netlist,die_um,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,record,note
head-place-placeholder,head,place,placeholder 32 lanes,173.88,29.9,0.0,,10 edges over adjusted capacity,,16266,54.5,head-place-placeholder.rst,
engine-place-placeholder-1,engine,place,placeholder,766.58,-271.9,-1954.3,68.5,486 edges over adjusted capacity,,243716,81.9,engine-place-placeholder.rst,
engine-place-placeholder-2,engine,place,placeholder,766.58,-217.8,-1529.0,50.1,356 edges over adjusted capacity,,243658,81.9,engine-place-placeholder.rst,
head-place-synth1-174,head,place,first synthesis 32 lanes,173.88,-71.9,-1492.5,17.4,263 edges over adjusted capacity,,23589,79.0,head-place-size.rst,
head-place-synth1-210,head,place,first synthesis 32 lanes,209.52,-20.0,-267.7,20.7,48 edges over adjusted capacity,,23634,54.4,head-place-size.rst,
head-place-synth2-210,head,place,second synthesis 32 lanes,209.52,-72.8,-1569.0,28.8,5 edges over adjusted capacity,,23665,54.5,head-place-size.rst,
engine-place-synth1-u,engine,place,first synthesis,766.58,-501.1,-100289.0,26.3,12% of the die over capacity (up to 463%),,246704,82.9,engine-place-synth.rst,
engine-place-synth1,engine,place,first synthesis,766.58,-247.1,-1609.1,17.4,25 edges over adjusted capacity,,245391,82.4,engine-place-synth.rst,
head-place-synth2-174,head,place,second synthesis 32 lanes,173.88,-25.7,-274.4,17.1,26 edges over adjusted capacity,,23643,79.2,head-place-size.rst,
head-place-synth2-210b,head,place,second synthesis 32 lanes,209.52,-73.2,-1567.5,28.3,none over adjusted capacity,,23665,54.5,head-place-size.rst,
head-place-synth3-174,head,place,third synthesis 16 lanes,173.88,-67.8,-1964.4,19.4,20 edges over adjusted capacity,,20880,69.9,head-place-size.rst,
head-place-synth3-198,head,place,third synthesis 16 lanes,197.64,-50.9,-464.9,21.8,1 edge over adjusted capacity,,20903,54.1,head-place-size.rst,
head-ir-estimate-198,head,place (drop estimate),third synthesis 16 lanes,197.64,,,,,,20903,54.1,head-ir-estimate.rst,drop VDD 1.49% VSS 1.80%; SRAMs in the corridors 5.9 mV; worst at clock gates before the tree
engine-place-synth1-862,engine,place,"first synthesis, heads of 197.64 um",861.84,-289.0,-1956.5,17.7,26 edges over adjusted capacity,,316134,84.2,engine-place-synth.rst,heads at the 16-lane size
head-route-1,head,route (stopped in detailed routing),third synthesis 16 lanes,197.64,5.3,,,2 edges over adjusted capacity,"none: 2434 SRAM pins off their tracks (DRT-0073)",,56.5,head-route.rst,slack at global route
head-route-2,head,route,third synthesis 16 lanes,197.64,,,,14 edges over adjusted capacity,10,,56.5,head-route.rst,M4 spacing where stacked SRAMs abut; SRAMs on leaf nets (insertion to 285 ps)
head-route-3,head,final,third synthesis 16 lanes,197.64,19.8,0.0,19.4,11 edges over adjusted capacity (all with free tracks),0,21741,56.3,head-route.rst,"extracted; setup at SS, hold at FF; insertion 188-219 ps, skew 31 ps at SS; 66,313 cells with taps; sign-off slack and electrical pass (setup 24.7 ps, hold 20.2 ps)"
engine-place-scan-1,engine,place,"first synthesis, routed head's view",861.84,-177.6,-628.2,6.4,21 edges over adjusted capacity,,316162,84.2,engine-place-scan.rst,scan_out ends on edge flops
engine-place-scan-2,engine,place,"first synthesis, routed head's view",861.84,-163.7,-1016.7,6.9,18 edges over adjusted capacity,,316155,84.2,engine-place-scan.rst,heads visited 0 to 3 and 7 to 4
engine-place-scan-3,engine,place,"first synthesis, routed head's view",861.84,0.0,0.0,4.3,16 edges over adjusted capacity,,316131,84.2,engine-place-scan.rst,lockup latches fixed beside the head pins; WNS 0 is a borrowing latch
engine-route-1,engine,route,"first synthesis, routed head's view",861.84,0.0,0.0,18.7,7 edges over adjusted capacity,187,316131,84.4,engine-cts-route.rst,M6 spacing at the south heads' spine edge; heads' clock pins 305-327 ps at SS (estimate)
engine-route-2,engine,route,"first synthesis, routed head's view",861.84,0.0,0.0,17.2,8 edges over adjusted capacity,256,316129,84.4,engine-cts-route.rst,spine's VSS strap 0.17 um off the south heads' pins
engine-route-3,engine,final,"first synthesis, routed head's view",861.84,77.5,0.0,-11.6,9 edges over adjusted capacity (all with free tracks),0,317015,84.0,engine-cts-route.rst,"extracted; hold -11.6 ps at FF on one scan hop; heads' clock pins 287-298 ps at SS"
engine-eco-1,engine,final (hold ECO),"first synthesis, routed head's view",861.84,77.5,0.0,10.4,9 edges over adjusted capacity (all with free tracks),0,317015,84.0,engine-eco-signoff.rst,"extracted; two HB3xp67 before scan SI pins, hold at FF -11.6 to +10.4 ps; sign-off slack passes (setup 516.7 ps, hold 6.8 ps); electrical fails slew 325.7 ps on a scan_en net; drop VDD 0.48% VSS 0.59%"
own-flat-func-SS,engine and heads flat,final,"final engine and head netlists, before the hold ECO",861.84,20.1,0.0,-11.9,,,,,own-checks.rst,"hold miss scan_in[6] to a flop's SI; clk port to head pins 296.8-307.2 ps (target 270), pin spread 10.3 ps, head pin to flops 200.5 ps, head skew 31.0 ps, insertion 511.5 ps, skew 45.4 ps"
own-flat-func-FF,engine and heads flat,final,"final engine and head netlists, before the hold ECO",861.84,299.2,0.0,-19.6,,,,,own-checks.rst,hold miss scan_in[6] to a flop's SI
own-flat-shift-SS,engine and heads flat,final,"final engine and head netlists, before the hold ECO",861.84,510.0,0.0,-11.9,,,,,own-checks.rst,hold miss scan_in[6] to a flop's SI
own-flat-shift-FF,engine and heads flat,final,"final engine and head netlists, before the hold ECO",861.84,818.2,0.0,-19.6,,,,,own-checks.rst,hold miss scan_in[6] to a flop's SI
own-flat-bist-SS,engine and heads flat,final,"final engine and head netlists, before the hold ECO",861.84,20.1,0.0,-11.9,,,,,own-checks.rst,hold miss scan_in[6] to a flop's SI
own-flat-bist-FF,engine and heads flat,final,"final engine and head netlists, before the hold ECO",861.84,299.2,0.0,-19.6,,,,,own-checks.rst,hold miss scan_in[6] to a flop's SI
own-vt-mix,head,final,third synthesis 16 lanes,197.64,,,,,,21741,56.3,own-checks.rst,"SLVT 7.1% of the head, 1.9% of the engine, 6.8% of all levels (target 32%)"
head-signoff-1,head,sign-off,16 lanes routed,197.64,24.7,0.0,20.2,,0,21741,56.3,head-signoff.rst,22 checks pass; record had no row; IR 0.50% fed over all M6 pins; power 98.3 mW
own-flat-eco-func-FF,engine and heads flat,ECO,final head and ECO engine netlists,861.84,299.2,0.0,2.4,,,,,own-checks.rst,functional mode only; port to head pin 307.2 ps against 270
engine-rebuild-1,engine,final (hold ECO),"RTL 30ceb13, routed head's view",861.84,105.3,0.0,17.2,,0,,,engine-clock-trunk.rst,"rebuilt from a clean build; setup at SS, hold at BC, the heads by their views; heads' clock pins 267.6-283.9 ps at SS"
engine-clock-all-m6m7,engine,final (hold ECO),"RTL 30ceb13, routed head's view",861.84,94.0,0.0,12.5,,,,,engine-clock-trunk.rst,"every clock net on M6-M7; heads' clock pins 287.6-299.5 ps"
engine-clock-trunk-m6m7,engine,final,"RTL 30ceb13, routed head's view",861.84,109.2,0.0,17.3,,0,,,engine-clock-trunk.rst,"the 13 nets from the port to the head pins on M6-M7; heads' clock pins 262.8-277.6 ps"
engine-clock-trunk-m7,engine,final,"RTL 30ceb13, routed head's view",861.84,100.5,0.0,16.2,,0,,,engine-clock-trunk.rst,"the same nets on M7 alone; heads' clock pins 270.3-286.4 ps"
engine-clock-ckinv,engine,final,"RTL 30ceb13, routed head's view",861.84,78.8,0.0,20.1,,0,,,engine-clock-trunk.rst,"clock inverters CKINVDCx16 and x20 allowed; heads' clock pins 280.4-294.4 ps"
head-signoff-2,head,sign-off (whole run),"16 lanes routed, commit dd388c9",197.64,24.7,0.0,20.2,,0,21741,56.3,signoff-whole.rst,"26 of 28 checks pass; gatesim (24 of 24 items) and record fail only on pending rows no longer needed; power 98.2 mW, IR 0.53% at the M7 crossings"
engine-signoff-2,engine,sign-off (whole run),"ECO layout, commit bf872ef",861.84,107.4,0.0,16.1,,,,,signoff-whole.rst,"every check that ended passes (gatesim and lvs fail only on old pending rows); DRC not ended; IR rerun with the heads' own power 2.93%/2.97% with each head on one node"
own-flat-base-SS,engine and heads flat,final,"final head and engine netlists before the hold ECO",861.84,20.1,0.0,34.1,,,,,signoff-whole.rst,"every mode; insertion 493.7 ps, skew 47.1 ps; port to head pins 277.3-293.4 ps"
own-flat-base-FF,engine and heads flat,final,"final head and engine netlists before the hold ECO",861.84,294.7,0.0,17.3,,,,,signoff-whole.rst,every mode
engine-grid-1,engine,sign-off (--only) after the grid change,"commit b3bd0b8, engine rebuilt",861.84,3.9,0.0,20.3,,,,,engine-grid.rst,"9 by 17 bumps, M9 3.8 um, M8 1.68 um at 5.4 um; power 797.9 mW with heads at 98.18 mW; IR 1.23% (sign-off), 1.09% (own grid check); gatesim 24 of 24"
own-flat-final-SS,engine and heads flat,final,"rebuilt engine (b3bd0b8) and final head",861.84,7.0,0.0,38.7,,,,,engine-grid.rst,"every mode; insertion 491.2 ps, skew 50.4 ps; port to head pins 271.3-290.7 ps"
own-flat-final-FF,engine and heads flat,final,"rebuilt engine (b3bd0b8) and final head",861.84,252.3,0.0,20.8,,,,,engine-grid.rst,every mode
head-whole-3,head,sign-off (whole run),"commit d6bbc6b, final layout",197.64,24.7,0.0,20.2,,0 (80 windows),9622,56.3,signoff-whole.rst,"SIGNOFF PASS; 98.18 mW; IR 0.53%"
engine-whole-3,engine,sign-off (whole run),"commit d6bbc6b, final layout",861.84,3.9,0.0,20.3,,13508 M4.W.3 markers on memory supply pins (766 windows),4211,84.4,signoff-whole.rst,"first complete report; open mutants, drc, levels, goals; record failed on stale figures"
engine-mutants-long,engine,sign-off (--only mutants),commit 1c03e01 (extra bench long),861.84,,,,,,,,signoff-whole.rst,"26 of 30 (86.7%), control 19 of 20"
engine-slack-lockup,engine,sign-off (--only parasitics slack),"commit 2cd8825 change on the d6bbc6b build, engine rebuilt",861.84,52.8,0.0,19.1,,,,,engine-setup-margin.rst,"lockup latches timed at their opening edge, repair with 40 ps setup margin; was +3.9 ps"
head-whole-4,head,sign-off (whole run),"commit a14eef2, clean clone",197.64,24.7,0.0,20.2,,0 (80 windows),9622,56.3,signoff-whole.rst,"SIGNOFF PASS, 28 checks; --record, so record not compared; 98.18 mW, IR 0.534%, mutants 26/30 and 17/20"
engine-whole-4,engine,sign-off (whole run),"commit a14eef2, clean clone",861.84,52.8,0.0,19.1,,13508 M4.W.3 markers on memory supply pins (766 windows),4178,84.4,signoff-whole.rst,"27 pass; drc open ('tool:' row); levels failed, run beside the head's; --only levels passes afterwards; mutants 26/30 and 19/20 by the own bench"
own-flat-closing-SS,engine and heads flat,final,"commit a14eef2 layout",861.84,20.1,0.0,36.4,,,,,own-checks.rst,"every mode; insertion 491.4 ps, skew 47.7 ps; port to head pins 274.1-290.9 ps (310), head pin to flops 200.8 ps (250)"
own-flat-closing-FF,engine and heads flat,final,"commit a14eef2 layout",861.84,287.0,0.0,19.4,,,,,own-checks.rst,every mode
own-vt-mix-closing,all levels,final,"commit a14eef2 layout",,,,,,,,56.3,own-checks.rst,"SLVT head 7.1%, engine 2.1%, all 6.8%"
own-scan-shift-closing,both levels,final,"commit a14eef2 layout",,,,,,,,,own-checks.rst,"PASS; head chains 1775-1776 flops; engine chains shifted 18701 cycles"
own-four-state-closing,engine,final,"commit a14eef2 layout",,,,,,,,,own-checks.rst,PASS
own-bist-netlist-closing,both levels,final,"commit a14eef2 layout",,,,,,,,,own-checks.rst,"PASS; bist, bist_fault, bist_fault_all"
own-grid-drop-closing,engine,final,"commit a14eef2 layout",861.84,,,,,,,,own-checks.rst,"PASS; 1.092% at 797.8 mW, 1.101% at the virus run's 804.7 mW"
own-drc-macro-pins-closing,engine,final,"commit a14eef2 layout",861.84,,,,,13508 on memory supply pins,,,own-checks.rst,PASS
head-power-virus,head,sign-off (--only power ir),"commit d5b3428, a14eef2 layout",197.64,,,,,,,,ir-virus.rst,"virus run window 202055.9-202197.0 ns; 99.04 mW; IR 0.534%"
engine-power-virus,engine,sign-off (--only power ir),"commit d5b3428, a14eef2 layout",861.84,,,,,,,,ir-virus.rst,"804.71 mW with heads at 99.04 mW; IR 1.238%"
head-release-1.0,head,sign-off (whole run --release),"commit bea0321, a14eef2 layout",197.64,24.7,0.0,20.2,,0 (80 windows),9622,56.3,release-1.0.rst,"SIGNOFF PASS, 29 checks, record 19/19 against the closing runs; virus run 99.04 mW, IR 0.534%; mutants 26/30 and 17/20"
ci-bea0321,both levels,continuous integration,"commit bea0321, clean clone, empty build",,,,,,,,,release-1.0.rst,".ci/run passed in 10942 s with CI_JOBS=7 and NUM_CORES=7 beside the head's release run (eight jobs)"
head-release-3ce5cf3,head,sign-off (whole run --release),"commit 3ce5cf3, clean clone, empty build",197.64,24.7,0.0,20.2,,0 (80 windows),9622,56.3,release-1.0.rst,"SIGNOFF PASS, 29 checks, record 19/19; the same figures as at bea0321; 1 h 29 min at -j 11 after make handoff (15 min 16 s)"
engine-whole-3ce5cf3,engine,sign-off (whole run),"commit 3ce5cf3, clean clone, empty build, after the head's run",861.84,52.8,0.0,19.1,,13508 M4.W.3 markers on memory supply pins (766 windows),4178,84.4,release-1.0.rst,"SIGNOFF OPEN on the 'tool:' drc row alone, 29 pass, levels and record 20/20 included; virus run 804.71 mW, IR 1.238%; mutants 26/30 and 19/20 by the own bench; 2 h 18 min at -j 12"
ci-3a15666-partial,both levels,continuous integration (make test bench-sim),"commit 3a15666, clean clone, empty build",,,,,,,,,release-1.0.rst,"89 tests and every bench run passed, the virus run released early failed as it must; 11 min; the rest of CI not run"
own-flat-release-SS,engine and heads flat,final,"commit 03ff7ed script, 3ce5cf3 build",861.84,20.1,0.0,36.4,,,,,own-checks.rst,"every mode; insertion 491.4 ps, skew 47.7 ps; port to head pins up to 290.9 ps (310), head pin to flops 200.8 ps (250); worst paths with the lists outside the heads"
own-flat-release-FF,engine and heads flat,final,"commit 03ff7ed script, 3ce5cf3 build",861.84,287.0,0.0,19.4,,,,,own-checks.rst,every mode; worst hold paths are scan hops
own-scripts-release,both levels,final,"commit 3ce5cf3 build",,,,,,,,56.3,own-checks.rst,"PASS: vt-mix (SLVT 6.8%), scan-shift, four-state, bist-netlist, drc-macro-pins (13508 on memory supply pins), grid-drop 1.101% at 804.71 mW"
head-qk-release,head,sign-off (--only power ir),"commit 3ce5cf3, clean clone",197.64,,,,,,,,ir-virus.rst,"QK^T window of the workload run: 99.29 mW; IR VDD 0.499%, VSS 0.534%; as on the first final layout"
release-1.0-head,head,sign-off (make signoff with --release),"commit 4f516de (v1.0), clean clone, empty build",197.64,24.7,0.0,20.2,,0 (80 windows),9622,56.3,release-1.0.rst,"SIGNOFF PASS, 29 checks, record 19/19; the same figures as at 3ce5cf3; 32 min at -j 12 after the rebuild (8 min 31 s)"
release-1.0-engine,engine,sign-off (make signoff with --release),"commit 4f516de (v1.0), clean clone, empty build, after the head's run",861.84,52.8,0.0,19.1,,13508 M4.W.3 markers on memory supply pins (766 windows),4178,84.4,release-1.0.rst,"SIGNOFF FAIL on the open 'tool:' drc row alone, as a release must; 29 pass, levels and record 20/20 included; 804.71 mW, IR 1.238%; 59 min at -j 12"
release-1.0-scripts,both levels,final,"commit 4f516de (v1.0), clean clone, empty build",861.84,20.1,0.0,19.4,,,,,release-1.0.rst,"make signoff-scripts inside make signoff: every script PASS; flat setup +20.1 ps SS, hold +19.4 ps FF, insertion 491.4 ps, skew 47.7 ps; grid drop 1.101%; 11 min; make signoff in all 111 min 25 s"
ci-4f516de,both levels,continuous integration (.ci/run),"commit 4f516de, clean clone, empty build",,,,,,,,,release-1.0.rst,"passed in 5168 s at CI's defaults (twelve jobs)"
own-flat-signoff-rc,engine and heads flat,final,"commit 16f35ed script, 4f516de build, sign-off's parasitics",861.84,27.7,0.0,19.1,,,,,own-checks.rst,"PASS; insertion 504.0 ps, skew 54.2 ps; port to head pins 280.6 to 305.2 ps (310), spread 24.6 ps (25); head pin to flops up to 199.1 ps; 13 min"
head-qk-4f516de,head,sign-off (--only power ir),"commit 4f516de build",197.64,,,,,,,,ir-virus.rst,"QK^T window of the workload run: 99.29 mW; VDD 3.14 mV, VSS 3.36 mV (0.534%); 26 min"
engine-qk-4f516de,engine,sign-off (--only power ir),"commit 4f516de build, copy of the configuration",861.84,,,,,,,,ir-virus.rst,"QK^T window of the workload run, heads at 99.29 mW: 806.72 mW; VDD 1.199%, VSS 1.241%; table: binds by 0.02 mV, 12.90 mV at 1.25x against 18.90"
engine-drc-memlef,engine,sign-off (--only macros drc),"commit 4f516de build, memories' LEF given at the engine",861.84,,,,,4254 M4.W.3 in 379 of 766 windows (stopped),,,release-1.0.rst,"same M4.W.3 markers as the release run in those windows, and 23 V4.M4.EN.1 more; the configuration left as it was"
equiv-head-final,head,final,"commit 4f516de build, target of commit d2126f7",197.64,,,,,,,,own-checks.rst,"the equivalence job proves 6_final.v equal to the RTL at all 2256 compare points (scan_en 0, memories at their pins); a copy with one AND2 turned OR2 fails"
ci-be201ce,both levels,continuous integration (.ci/run),"commit be201ce, clean clone, empty build, empty HOME",,,,,,,,,release-1.0.rst,"passed in 3158 s at CI's defaults (twelve jobs), on the release machine"
release-1.0-head-out,head,sign-off (--release --out build/signoff/head-release),"commit 4f516de (v1.0), the release build",197.64,24.7,0.0,20.2,,0 (80 windows),9622,56.3,release-1.0.rst,"SIGNOFF PASS, 29 checks, record 19/19; 30 min at -j 12"
release-1.0-engine-out,engine,sign-off (--release --out build/signoff/engine-release),"commit 4f516de (v1.0), the release build",861.84,52.8,0.0,19.1,,13508 M4.W.3 markers on memory supply pins (766 windows),4178,84.4,release-1.0.rst,"SIGNOFF FAIL on the open 'tool:' drc row alone; 29 pass, levels and record 20/20; 58 min at -j 12"
engine-query-status-trial-distance,engine,route (trial),"commit 17fe29c RTL, -distance_between_buffers 100",861.84,,,,,,,,engine-query-status.rst,"head clock pins up to 333.1 ps at SS without derate (stock tree 302.2); worse, not kept"
engine-query-status-trial-m6,engine,route (trial),"commit 17fe29c RTL, MIN_CLK_ROUTING_LAYER = M6",861.84,,,,,,,,engine-query-status.rst,"head clock pins 315.7 to 333.6 ps at SS without derate; worse, not kept"
engine-query-status-trial-slew50,engine,route (trial),"commit 17fe29c RTL, CTS slew aim 50 ps",861.84,,,,,,,,engine-query-status.rst,"head clock pins 314.2 to 320.3 ps at SS without derate; worse, not kept"
signoff-08bc354-head,head,sign-off (make signoff with --record),"commit 08bc354 build",197.64,24.7,0.0,20.2,,0 (80 windows),9622,56.3,engine-query-status.rst,"SIGNOFF PASS, 28 checks; 39 min at -j 12"
signoff-08bc354-engine,engine,sign-off (make signoff with --record),"commit 08bc354 build, after the head's run",861.84,41.0,0.0,14.0,,13798 M4.W.3 markers on memory supply pins (766 windows),4274,84.4,engine-query-status.rst,"SIGNOFF OPEN on the 'tool:' drc row alone; 28 pass, levels included; 63 min at -j 12"
own-flat-08bc354-SS,engine and heads flat,final,"commit 08bc354 build, flow's extraction",861.84,20.1,0.0,33.1,,,,,engine-query-status.rst,"FAIL on port to head pins 311.9 ps (310); insertion 512.5 ps, skew 54.5 ps, spread 23.1 ps"
own-flat-08bc354-signoff-rc,engine and heads flat,final,"commit 08bc354 build, sign-off's parasitics",861.84,27.7,0.0,11.9,,,,,engine-query-status.rst,"FAIL on port to head pins 332.5 ps (310) and spread 28.4 ps (25); insertion 531.4 ps, skew 58.3 ps"
qk-08bc354,both levels,power and IR (QK^T window),"commit 08bc354 build",,,,,,,,,engine-query-status.rst,"head 99.31 mW, engine 806.96 mW, sum 2.05% at 1.25 x against 3%"
ci-ac401b1,both levels,continuous integration (.ci/run),"commit ac401b1, clean clone, empty build, empty HOME",,,,,,,,,engine-query-status.rst,"passed in 3768 s at CI's defaults (twelve jobs); jitter runs included"
trunk-trials-08bc354,engine,final (trials of the heads' clock trunk),"commit 08bc354 placement, scratch flow runs",861.84,4.5,,13.0,,,,,engine-query-last-trunk.rst,"flow's extraction, no derate; stock tree far pins 302.2 ps; 208 um trunk stages without a buffer before the first column 267.7 ps; with ECO balance 267.7-275.4 ps, 7.7 ps apart"
signoff-c875c1a-engine,engine,sign-off (make signoff-engine with --record),"commit c875c1a build",861.84,24.5,0.0,7.4,,14214 M4.W.3 markers on memory supply pins (766 windows),4623,84.5,engine-query-last-trunk.rst,"SIGNOFF FAIL: levels (the head's report predated the RTL change) and the 'tool:' drc row; 27 pass; -j 8, mutants 5744 s"
own-flat-c875c1a-SS,engine and heads flat,final,"commit c875c1a build, flow's extraction",861.84,20.1,0.0,34.1,,,,,engine-query-last-trunk.rst,"PASS; port to head pins 287.4-293.3 ps, 5.9 ps apart; insertion 494.8 ps, skew 42.9 ps; hold at FF +1.7 ps"
own-flat-c875c1a-signoff-rc,engine and heads flat,final,"commit c875c1a build, sign-off's parasitics",861.84,27.7,0.0,31.7,,,,,engine-query-last-trunk.rst,"FAIL on port to head pins 323.7 ps (310) and spread 31.8 ps (25); insertion 522.6 ps, skew 60.5 ps; hold at FF +1.5 ps"
signoff-c875c1a-head,head,sign-off (make signoff-head with --record),"commit c875c1a build (head layout unchanged)",197.64,24.7,0.0,20.2,,0 (80 windows),9622,56.3,engine-query-last-trunk.rst,"SIGNOFF PASS, 28 checks; run again because its sources list the engine's RTL; -j 7 beside CI"
signoff-c875c1a-engine-levels,engine,sign-off (levels alone),"commit c875c1a build, after the head's run",,,,,,,,,engine-query-last-trunk.rst,"levels PASS on the head's new report"
ci-c875c1a,both levels,continuous integration (.ci/run),"commit c875c1a, clean clone, empty build, empty HOME",,,,,,,,,engine-query-last-trunk.rst,"passed in 5554 s with CI_JOBS=8 NUM_CORES=6 beside the head's sign-off run; engine mutants 3260 s, head 1583 s"
signoff-15ad07f-head,head,sign-off (make signoff-head with --record),commit 15ad07f build (head layout unchanged),197.64,24.7,0.0,20.2,,0 (80 windows),9622,56.3,engine-query-early.rst,"SIGNOFF PASS, 28 checks; run again because its sources list the engine's RTL; -j 7, mutants 4647 s"
signoff-15ad07f-engine,engine,sign-off (make signoff-engine with --record),commit 15ad07f build,861.84,34.9,0.0,18.0,,14214 M4.W.3 markers on memory supply pins (766 windows),4604,84.5,engine-query-early.rst,"SIGNOFF FAIL: levels (ran while the head's run had emptied its report) and the 'tool:' drc row; 27 pass; -j 8 beside the head's mutants, mutants 6061 s"
signoff-15ad07f-engine-levels,engine,sign-off (levels alone),"commit 15ad07f build, after the head's run",,,,,,,,,engine-query-early.rst,levels PASS on the head's new report
own-flat-15ad07f-SS,engine and heads flat,final,"commit 15ad07f build, flow's extraction",861.84,20.1,0.0,48.7,,,,,engine-query-early.rst,"PASS; head pins 289.4-296.1 ps, spread 6.6 ps; insertion 497.5 ps, skew 48.4 ps; hold at FF +14.6 ps"
own-flat-15ad07f-signoff-rc,engine and heads flat,final,"commit 15ad07f build, sign-off's parasitics",861.84,27.7,0.0,46.4,,,,,engine-query-early.rst,"FAIL on port to head pins 320.8 ps (310) and spread 27.1 ps (25); insertion 519.7 ps, skew 64.3 ps; hold at FF +18.0 ps"
trunk-trial-wide-15ad07f,engine,final (trial of 0.16 um trunk wires),"commit 15ad07f placement, scratch flow run",861.84,-14.7,,13.4,,,,,engine-query-early.rst,"far column 259.3 ps on the flow's extraction, 300.6 ps and pins 60 ps apart on sign-off's, which gives the wide wires a default wire's resistance; not kept"
signoff-15ad07f-engine-head-rc,engine,"sign-off (slack and electrical, head views from sign-off's extraction)","commit 15ad07f build, make head-views-signoff-rc",861.84,39.4,,18.0,,,,,engine-query-early.rst,"PASS both; signoff run signoff/engine.toml --only slack,electrical -D head_views=build/head/views_signoff_rc"
ci-15ad07f,both levels,continuous integration (.ci/run),"commit 15ad07f, clean clone, empty build, empty HOME",,,,,,,,,engine-query-early.rst,passed in 5613 s with CI_JOBS=8 NUM_CORES=6; engine mutants 3136 s
