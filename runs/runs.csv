run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
synth-1,synthesis,,,,,,15069,119503,synth-cell-count.rst
place-1,placement (stopped),,,,,,,,place-blockage-legality.rst
place-2,placement,-378.6,-60272,-8.9,,,16782,127458,place-timing.rst
grt-2,global route,-1560.9,-1909665,,0,,16782,127458,grt-congestion.rst
synth-3,synthesis,,,,,,15309,121372,synth-cell-count.rst
place-3,placement,-101.2,-29975,-7.1,,,16881,126959,place-timing.rst
grt-3,global route,-1663.6,-2611778,,941,,16881,126959,grt-congestion.rst
place-4,placement,-161.3,-43543,-7.9,,,16813,126654,place-timing.rst
place-5,placement,-91.2,-4445,-5.6,,,,,place-timing.rst
place-exp,placement at 55% density,-161.6,-50853,-8.4,,,,,grt-congestion.rst
grt-exp,global route (stopped GRT-0229),,,,,,,,grt-congestion.rst
synth-6,synthesis,,,,,,,126511,synth-cell-count.rst
place-6,placement,-0.9,-0.9,-7.1,,,17350,131272,place-timing.rst
ci-be8991e,placement (make ci-flow on a clean checkout),1.5,0,-8.1,,,17132,127413,place-timing.rst
grt-3-layers,global route with layer adjustments,-1321.5,-1499259,,489,,16881,126959,grt-congestion.rst
grt-6,global route,-1292.2,-2459110,,108,,17350,131272,grt-congestion.rst
cts-1,clock tree (earlier netlist; location stitching),-154.3,-22816,-57.6,,,19344,,cts-hold.rst
cts-2,clock tree (clock-group stitching),-56.8,-3239,-10.9,,,18512,,cts-hold.rst
synth-7,synthesis,,,,,,13858,100348,table-size.rst
place-7,placement (tables before the shared tweak bus),5.2,0,-5.8,,,15756,111091,table-size.rst
place-8,placement,-6.8,-8.0,-9.5,,,15409,106994,table-size.rst
grt-7,global route after the tree (stopped after two hours in rounds of overflow passes),,,,,,18512,,first-pass.rst
pass-grt,global route (2ef0079 netlist; passes capped at 10; clock rules off),-973.8,-1930618,-415.8,28776,,18512,,first-pass.rst
v2-place,placement (1aa7cdf),3.4,0,1.5,,,15428,107120,first-pass.rst
v2-cts,clock tree (1aa7cdf),-31.0,-104,-7.8,,,16577,,first-pass.rst
v2-grt,global route (1aa7cdf; passes capped at 10; clock rules off),-1152.6,-1247026,-360.2,35897,,16577,,first-pass.rst
pass-route,detailed route (2ef0079 netlist; one pass; stopped at fill),,,,,106304,18512,,first-pass.rst
fence-0,global route of the 1aa7cdf placement (no clock tree; passes capped at 10),-1036.4,-1080246,,25400,,15428,107120,ring-fences.rst
fence-1,placement and global route with round-stage fences at 55% (no clock tree; passes capped at 10),-624.4,-112435,,24377,,15663,109236,ring-fences.rst
fence-2,placement and global route with stage and pending-table fences (no clock tree; passes capped at 10),-1616.7,-1101580,,98214,,,,ring-fences.rst
fence-3,placement and global route with round-stage fences at 40% (no clock tree; passes capped at 10),-395.4,-175252,,10172,,15899,110693,ring-fences.rst
v2-route,detailed route of the unfenced 1aa7cdf placement (one pass) and make signoff,-1279.1,-1755000,-353.0,35897,101768,16577,115207,signoff-pass.rst
pass-cts,clock tree (make signoff of baa0231; fences at 40%),-98.4,-6242,2.2,,,17094,118650,signoff-pass.rst
pass-grt,global route (passes capped at 10; no repair),-563.8,-272471,-163.9,17539,,17094,118650,signoff-pass.rst
pass-route,detailed route (one pass) and signoff run: SIGNOFF OPEN,-589.3,-489600,-183.3,17539,86187,17094,118650,signoff-pass.rst
views-1,hand-off views from the pass's final database (make views; scripts/check_views.py passed),,,,,,,,handoff-views.rst
synth-hash,synthesis (hash word feed),,,,,,14061,101512,hash-stream.rst
synth-572e66c,synthesis (572e66c; cell count before the slot changes),,,,,,13708,100348,line-rate.rst
synth-393209e,synthesis (393209e; kept last block and line-buffer order),,,,,,13828,101616,line-rate.rst
place-hash,placement (make ci-flow; hash word feed),-20.6,-309.6,1.5,,,15914,110270,hash-stream.rst
place-hash-fence,placement with a trial fence on the hash feed (not kept),-4.4,-4.9,6.1,,,,,hash-stream.rst
pins-e1,placement and global route with the link data pins over the second channel (frozen netlist; no clock tree; passes capped at 10),-685.1,-184832,,4846,,,110693,floorplan-crossings.rst
pins-e2,placement and global route with the link data pins and the hash feed (no clock tree; passes capped at 10),-371.6,-279923,,920,,,110646,floorplan-crossings.rst
ir-grid,power grid of flow/pdn.tcl rebuilt on the pass's final database; ir at offsets 0 to 15 um: both rails pass,,,,,,17094,118650,ir-grid.rst
pins-e3,placement and global route with thinned line-buffer pin faces (merged RTL; no clock tree; passes capped at 10),-350.9,-216946,,558,,,111594,floorplan-crossings.rst
cts-stock,clock tree only (stock tree rerun on the pass placement; before repair),-330.3,-91701,-85.0,,,,,clock-tree.rst
cts-1,clock tree for the floorplan (macros three levels up; stopped before writing),-87.5,,,,,,,clock-tree.rst
cts-3,clock tree for the floorplan (as committed in abfc57e),-105.2,-13571,6.7,,,16833,115560,clock-tree.rst
cts-4,clock tree for the floorplan with leaf clusters of 16,-93.1,-10824,7.6,,,16907,,clock-tree.rst
cts-5,clock tree for the floorplan with input-port clusters one level up,-88.4,-35305,6.7,,,16850,,clock-tree.rst
closure-cts,clock tree for the floorplan (make signoff of 9e5d9a6; estimated parasitics),-47.5,-12486,6.5,,,29281,116944,closure-pass.rst
closure-grt-repair,global route with repair on global routes (stopped in repair_design after 25 minutes),-425.2,-252003,-53.2,1436,,29281,116944,closure-pass.rst
closure-grt,global route without repair (make signoff of 180801a; passes capped at 10),-425.2,-252003,-53.2,1436,,29281,116944,closure-pass.rst
closure-route-0,detailed route first pass,,,,1436,68199,,,closure-pass.rst
closure-route,detailed route to its last pass (64 passes; 1 h 46 min),-490.3,-391543,-61.9,1436,3,,,closure-pass.rst
closure-route-signoff,sign-off of the routed database before its ECO (SIGNOFF FAIL: routing 3 markers; slack; clocks; electrical; line-rate goal open; DRC and LVS clean),-490.3,-391543,-61.9,1436,3,16868,116944,closure-pass.rst
base-3,capped global route of the second pass's placement (no clock tree),-402.3,-416665,,731,,,,channel-density.rst
density-1,capped global route: channel widths by needed area (trial not kept),-280.7,-252002,,2639,,,,channel-density.rst
density-2,capped global route: as density-1 with stage fences at 50% (trial not kept),-577.4,-332977,,10550,,,,channel-density.rst
density-3,capped global route: as density-1 with the active-line table fenced in the second channel (trial not kept),-389.1,-547538,,189734,,,,channel-density.rst
density-4,placement: second channel units fenced in six boxes (stopped in detailed placement; trial not kept),,,,,,,,channel-density.rst
tweak-flatten,capped global route of the netlist with the tweak generator flattened (no clock tree),-790.5,-382276,,591,,28196,,tweak-flatten.rst
stack-gap,capped global route: flattened tweak generator and 2.16 um gap under each top macro (no clock tree),-420.7,-272617,,1427,,,,closure-eco.rst
closure-eco-route,ECO detailed route of the second pass (second attempt after DRT-1231; 1 h 06 min),,,,,3,,,closure-eco.rst
closure-eco-signoff,make signoff of the second pass after its ECO (SIGNOFF OPEN: routing; slack; clocks; electrical; goals open; own checks size; congestion; line_rate; clock_report failed),-848.1,-573900,-32.4,1436,3,17076,118447,closure-eco.rst
main-tree,clock tree of a clean clone of 00a9897 (flattened tweak generator; stack gap),-84.7,-17174,7.6,,,,115420,tweak-flatten.rst
main-grt,global route after the tree of a clean clone of 00a9897 (flattened tweak generator; stack gap),-318.1,-153110,-37.9,2970,,,115420,tweak-flatten.rst
gap048-tree,clock tree of a clean clone of c599e7f with a 0.48 um stack gap (netlist of 00a9897),-56.0,-16944,5.3,,,,,stack-gap.rst
gap048-grt,global route after the tree of a clean clone of c599e7f with a 0.48 um stack gap (netlist of 00a9897),-321.6,-267770,-24.5,692,,,,stack-gap.rst
gap0-tree,clock tree of a clean clone of c599e7f with abutted stacks (netlist of 00a9897),-83.0,-47569,5.5,,,,,stack-gap.rst
gap0-grt,global route after the tree of a clean clone of c599e7f with abutted stacks (netlist of 00a9897),-764.4,-473560,-32.9,969,,,,stack-gap.rst
cts-before,clock tree without the balance level on the placed database of a clean clone of 00a9897 (2 threads),-84.7,-17174,7.6,,,,115420,clock-balance.rst
cts-after,clock tree with the balance level on the same placed database (2 threads),-81.2,-21659,-1.2,,,,119459,clock-balance.rst
eco-estimates,ECO of the second pass's routed database with estimated wires and shift hold repair (detailed route attempt 2; 4 markers),-708.8,-483351,-8.2,,4,,,eco-estimates.rst
eco-vt-swap,setup repair by threshold-voltage swaps alone on the second pass's routed database (SS; not routed),-433.1,-209461,,,,,,eco-estimates.rst
third-tree,clock tree of the third pass (balance level; clone of 1743aca brought to acbdee7),-55.5,-21370,4.5,,,,,third-pass.rst
third-grt,global route after the tree of the third pass,-318.7,-261900,-42.2,659,,,,third-pass.rst
third-route,detailed route of the third pass (1 h 16 min; 1 M2 marker at u_line_hi),-363.0,-426086,-36.8,,1,,,third-pass.rst
third-eco-repair,ECO repair of the third pass (threshold-voltage swaps; hold in both modes; its own view with the kept routes),-321.7,-238279,,,,,,third-pass.rst
third-eco-route,ECO detailed route of the third pass (one cell listed after DRT-1231; 45 min),,,,,0,,,third-pass.rst
third-signoff,make signoff of the third pass (SIGNOFF FAIL only from a stale routing row; slack; clocks; electrical; goals open; own checks size; congestion; line_rate; clock_report failed),-325.3,-257400,1.6,659,0,17246,120326,third-pass.rst
third-release,signoff run --release on the final database of the third pass at e660d98 (SIGNOFF FAIL: slack; clocks; electrical; goals; a first attempt at 416b254 also failed record against stale recorded figures),-325.3,-257400,1.6,,0,17246,120326,third-pass.rst
next-trial-1,global route of the slew and skew fixes with the ten-stage trunk (repeaters beside the stacks),-397.6,-228977,-44.3,735,,17647,122352,next-pass-trial.rst
next-trial-2,global route of the slew and skew fixes with the six-stage trunk of stack-side buffers,-381.9,-212454,-13.2,671,,17605,121890,next-pass-trial.rst
next-trial-3,global route as next-trial-2 with placement's slew and load margins at 0 (comparison; the flow keeps the margins),-330.0,-178021,-26.7,681,,17372,119907,next-pass-trial.rst
synth-lookahead-a88be1f,synthesis (exit entry look-up a cycle early),,,,,,,101696,exit-lookahead.rst
synth-lookahead-031afac,synthesis (exit entry and tweak match a cycle early),,,,,,,101762,exit-lookahead.rst
lookahead-grt,global route before repair (exit look-up at 031afac merged with main at c1d6561),-329.7,-48872,-51.6,933,,17613,122150,exit-lookahead.rst
fourth-grt,global route after the tree of the fourth pass (46bd164; equal to next-trial-2),-381.9,-212454,-13.2,671,,17605,121890,fourth-pass.rst
fourth-route,detailed route of the fourth pass (1 h 08 min; extracted before the ECO),-426.7,-348197,-13.6,,0,,,fourth-pass.rst
fourth-eco-route,ECO detailed route of the fourth pass (two DRT-1231 stops; third attempt clean; 51 min),,,,,0,,,fourth-pass.rst
fourth-signoff,make signoff of the fourth pass (SIGNOFF FAIL: clocks only from a stale pending row; slack; electrical; goals open; own checks size; congestion; line_rate; clock_report failed),-417.9,-194700,8.9,671,0,17464,122193,fourth-pass.rst
fanout-trial,placement with a fanout limit of 24 for repair_design (trial; 7102 buffers against 4083; not landed),-9.8,-27,,,,,,fourth-pass.rst
main4-grt,global route of main (12621c2) at 4 threads (byte for byte the sign-off pass's at 6 threads; equal to lookahead-grt),-329.7,-48872,-51.6,933,,17613,122150,scan-enable-tree.rst
scanen-grt,global route with the scan_en tree built in the clock-tree step and placement's repair leaving the net alone (0 of 18134 scan_en pins over the slew limit; 967 pins over in all),-224.1,-84614,-59.0,872,,17461,122253,scan-enable-tree.rst
trial-grt,global route with the scan_en tree built on main's placement (trial; not landed),-243.6,-91230,-65.4,827,,17463,122304,scan-enable-tree.rst
lookup-grt,global route before repair (look-up registers at 4607cfc; equal at 4 and 6 threads),-227.9,-46963,-21.2,352,,17497,121088,lookup-registers.rst
hashlast-grt,global route before repair (address term added last; trial at aeabec7; not landed),-191.6,-56181,-17.9,828,,17520,121202,lookup-registers.rst
keyport-grt,global route before repair (registered key write port at c3ec90f),-270.0,-43492,-8.4,639,,17658,121913,key-write-port.rst
fifth-grt,global route after the tree of the fifth pass (12621c2; equal to lookahead-grt),-329.7,-48872,-51.6,933,,17613,122150,fifth-pass.rst
fifth-route,detailed route of the fifth pass (56 min; extracted before the ECO),-323.6,-126188,-49.9,,0,,,fifth-pass.rst
fifth-eco-route,ECO detailed route of the fifth pass (three DRT-1231 stops; fourth attempt clean; 77 min),,,,,0,,,fifth-pass.rst
fifth-signoff,make signoff of the fifth pass (SIGNOFF FAIL: clocks on port-register skew; slack; electrical; goals open; own checks size; congestion; line_rate; clock_report failed),-234.8,-17410,9.1,933,0,17695,122920,fifth-pass.rst
mainkey4-grt,global route of main (d704c39) at 4 threads (equal to keyport-grt),-270.0,-43492,-8.4,639,,17658,121913,scan-enable-tree.rst
strip-grt,global route with the scan_en trunk in the strip under the macro stacks (0 of 18333 scan_en pins over the slew limit; 960 pins over in all; clock_trunk_0/A 24.9 ps and 53.1 ps slew at SS),-230.3,-75922,-4.2,593,,17512,122088,scan-enable-tree.rst
grt-incremental-design,global route with repair_design and repair_timing on incremental global routes (trial; stopped 20 min into the repair at iteration 0),-230.3,-75922,-4.2,593,,,,grt-repair.rst
grt-incremental-timing,global route with repair_timing alone on incremental global routes (trial; stopped 20 min into the repair at iteration 0),-230.3,-75922,-4.2,593,,,,grt-repair.rst
grt-spef-1,global route with one round of setup and hold repair on the global routes read back from SPEF (trial),-231.9,-52425,9.2,,,,,grt-repair.rst
grt-spef-3,global route with three such rounds of setup repair and hold in the third (trial; the third round lost 32 ps on one net),-265.5,-13692,8.5,,,,,grt-repair.rst
grt-spef-2,global route with two such rounds of setup repair and hold in the second (trial),-233.3,-14543,8.5,,,,,grt-repair.rst
grt-repair-2,global route with two repair rounds of slew; setup and hold (GRT_REPAIR = 2; 393 pins over the slew limit),-226.5,-13410,8.5,705,,17559,122447,grt-repair.rst
sixth-grt,global route after the tree of the sixth pass (e5fd430; equal to strip-grt),-230.3,-75922,-4.2,593,,17512,122088,sixth-pass.rst
sixth-route,detailed route of the sixth pass (58 min; extracted before the ECO),-261.8,-137834,-4.9,,0,,,sixth-pass.rst
sixth-eco-route,ECO detailed route of the sixth pass (one DRT-1231 stop; second attempt clean; 34 min),,,,,0,,,sixth-pass.rst
sixth-signoff,make signoff of the sixth pass (SIGNOFF FAIL: clocks only from a stale pending row; slack; electrical; goals open; own checks size; congestion; line_rate; clock_report failed),-172.8,-43210,6.5,593,0,17526,122225,sixth-pass.rst
seventh-grt,global route with two repair rounds of the seventh pass (ad04589 with the sixth pass's stages to the tree; equal to grt-repair-2),-226.5,-13410,8.5,705,,17559,122447,seventh-pass.rst
seventh-route,detailed route of the seventh pass (6 threads; 1 h 17 min; 3 M2 markers at the second stack's west edge after 64 passes),-218.3,-71504,-0.01,,3,,,seventh-pass.rst
seventh-eco-route,ECO detailed route of the seventh pass (marker nets routed again; three DRT-1231 stops; fourth attempt left 1 M2 marker; 67 min),,,,,1,,,seventh-pass.rst
seventh-signoff,make signoff of the seventh pass (SIGNOFF FAIL: routing on one M2 marker; slack; electrical; goals open; own checks size; congestion; line_rate; clock_report failed),-160.2,-7274,8.6,705,1,17564,122489,seventh-pass.rst
main-33b0d8a-grt,make signoff of 33b0d8a from a clean clone at 8 route threads (stopped at the start of its detailed route for the timing changes; global route equal to grt-repair-2),-226.5,-13410,8.5,705,,17559,122447,setup-classes.rst
setup-classes-1-grt,global route of 0246964 (exit tweak two cycles ahead; stage 0 select copies; memory port gate enables),-217.4,-11028,9.2,948,,17483,122201,setup-classes.rst
setup-classes-2-grt,global route of daa76e7 (adds the upper line-buffer write select and the free count's late select),-150.1,-3844,8.2,875,,17523,123095,setup-classes.rst
reset-tree-1-grt,global route of a reset tree on the placement of daa76e7 (trunk over the stacks; roots fed straight from the trunk),-188.9,-6146,6.9,844,,,,reset-tree.rst
reset-tree-2-grt,global route of the reset tree on the placement of daa76e7 (trunk under the stacks; repeaters on long root feeds),-198.9,-2526,9.5,793,,17562,123440,reset-tree.rst
hash-corner-grt,global route with a soft blockage in the corner beside the hash-key macro,-152.3,-3031,8.8,725,,17573,123285,reset-tree.rst
reset-corner-grt,global route of 4f245b3 (reset tree and the corner blockage),-135.9,-2545,8.5,739,,17589,123423,reset-tree.rst
eighth-route,detailed route of the eighth pass (6d2f8ed with the stages of setup-classes-2 to the global route; 8 threads; 2 h 49 min; no marker; figures from the ECO's extraction before its repair),-175.0,-19360,-4.03,,0,,,eighth-pass.rst
eighth-final,final database of the eighth pass (ECO route with no marker; figures from the sign-off command's timing reports; SIGNOFF FAIL on clocks and a stale routing row),-170.2,,9.3,,0,,,eighth-pass.rst
clock-clusters-grt,global route of 4f245b3's placement with gated clusters of 16 registers within 16 um and spine taps within 40 um (withdrawn),-257.1,-9291,-16.4,4244,,18183,121812,clock-clusters.rst
offered-tweak-grt,global route of the offered-T register and the line buffer's own exit mask (stopped on GRT-0013 in repair round 2; figures after round 1; not landed),-476.2,-54719,-19.1,628,,,,offered-tweak.rst
ninth-route,detailed route of the ninth pass (efbd21e with the stages of reset-corner-grt to the global route; 8 threads; 1 h 01 min; no marker; figures from the ECO's extraction before its repair),-131.4,-22503,4.38,,0,,,ninth-pass.rst
ninth-final,final database of the ninth pass (ECO route with no marker after six attempts; figures from the sign-off command's timing reports; SIGNOFF OPEN),-78.2,-2931,-59.1,739,0,17599,123478,ninth-pass.rst
driver-sizing-grt,global route of the ninth pass's placement with the clock gates and buffers sized in the tree step (77cb82f; 6 threads; clock pins over 60 ps at TT 16 against 38),-158.7,-2545,9.1,765,,17600,,clock-driver-sizing.rst
tenth-final,final database of the tenth pass (ninth-route through the ECO of c489c09: gates not sized and no fallback that frees every cell; ECO route with no marker at its fourth attempt; SIGNOFF OPEN),-72.0,-2303,-0.09,739,0,17597,123477,tenth-pass.rst
eleventh-final,final database of the eleventh pass (ninth-route through the ECO of c05d663 with slew sizing; ECO route with no marker at its fourth attempt; SIGNOFF OPEN),-55.7,-1750,-0.74,739,0,17598,123477,tenth-pass.rst
twelfth-route,detailed route of the twelfth pass (3608751 with the tree step and global route of driver-sizing-grt; 8 threads; 57 min 55 s; no marker; figures from the ECO's extraction before its repair; clock nets over 60 ps at TT 3 against 10),-157.7,-15896,3.84,765,0,,,twelfth-pass.rst
twelfth-final,final database of the twelfth pass (twelfth-route through the ECO of 3608751; ECO route with no marker in one attempt after a stop; SIGNOFF FAIL only on the clocks pending row left with nothing under it),-143.7,-2278,5.9,765,0,17438,123534,twelfth-pass.rst
eco-rounds-test,ECO repair on twelfth-route with wire buffers and setup rounds (d0ff301 in a scratch folder; 4 threads; no route): the first round's repair ends at +0.70 ps on its own estimate and -59.5 ps with the extraction read again; -27.1 and -8.3 ps after the second and third rounds; 399 cells added or moved and 844 nets to route,-8.3,-85,10.04,,,,,twelfth-pass.rst
fourteenth-first,first ECO with wire buffers on twelfth-route (54e9d69; buffers put in before the incremental global route): 9 buffer nets without guides left open after a route with no marker; parasitics and lvs FAIL; stopped during sign-off,,,,,0,,,thirteenth-pass.rst
thirteenth-grt,global route of the thirteenth pass (a1a1edc: spine split; 2 taps split) after the repair rounds,-69.8,-3824,1.36,707,,,,thirteenth-pass.rst
thirteenth-route,detailed route of the thirteenth pass (8 threads; 52 min 34 s; no marker),,,,707,0,,,thirteenth-pass.rst
thirteenth-final,"final database of the thirteenth pass (thirteenth-route through the ECO of be3af4d: wire buffers, setup rounds, port hold margin; ECO route with no marker at its third attempt)",-48.0,-992,-1.8,707,0,17636,123854,thirteenth-pass.rst
fourteenth-route,ECO of be3af4d on twelfth-route: repair -8.3 ps after three rounds on the extraction; its route killed for lack of memory after 5 min while the thirteenth sign-off ran,,,,,,,,thirteenth-pass.rst
fifteenth-grt,global route of the fifteenth pass (67c43c9: port mend; from an empty build folder) after the repair rounds,-91.2,-32346,-3.08,1513,,,,fifteenth-pass.rst
fifteenth-route,detailed route of the fifteenth pass (8 threads; stopped in its fourth iteration after 2 h 6 min with 22193 violations after the third),,,,1513,22193,,,fifteenth-pass.rst
sixteenth-grt,global route of the sixteenth pass (65b7c0c: full route after the repair rounds; from the fifteenth pass's tree step),-121.8,-18674,-6.39,542,,,,sixteenth-pass.rst
seventeenth-cts,tree step of the seventeenth pass (d7bf1d6: memory send change; from an empty build folder): stopped at its scan_en check with one leaf at 133.2 ps against 130,,,,,,,,sixteenth-pass.rst
sixteenth-route,detailed route of the sixteenth pass (8 threads; ended unfinished after 3 h 40 min at 3 violations after its 35th iteration; 16831 after the 2nd),,,,542,3,,,sixteenth-pass.rst
seventeenth-cts-2,tree step of the seventeenth pass again (c7fbc89: full delay update before each buffer-tree slew read): stopped at its scan_en check with the same leaf at 133.2 ps,,,,,,,,sixteenth-pass.rst
eighteenth-cts-main,tree step of the seventeenth pass's placement (63f2532: timing graph renewed before every buffer-tree slew read; 6 threads); scan_en tree 129.6 ps,-11.82,-91,4.82,,,29830,,eighteenth-pass.rst
eighteenth-cts,tree step of the seventeenth pass's placement (5cd55e8: output-port clusters one delay buffer late; 6 threads),-11.82,-89,4.82,,,29846,,eighteenth-pass.rst
eighteenth-grt-main,global route of eighteenth-cts-main (3fc2ac9: repair rounds and full route),-155.0,-77753,-2.12,284,,29929,,eighteenth-pass.rst
eighteenth-grt-late,global route of eighteenth-cts (3fc2ac9 flow files with the late output-port clusters),-239.7,-245488,-16.3,272,,29898,,eighteenth-pass.rst
eighteenth-grt-main-trim,global route of eighteenth-cts-main with the channel trim after the first and the full route (the stage of 1b05f55 without its last repair round),-282.9,-127902,-1.73,348,,29938,,eighteenth-pass.rst
eighteenth-grt-late-trim,global route of eighteenth-cts with the channel trim after the first and the full route (the stage of 1b05f55 without its last repair round),-204.4,-78047,-22.9,271,,29899,,eighteenth-pass.rst
eighteenth-grt,global route of eighteenth-cts (1b05f55: channel trim and a last repair round after the full route),-178.2,-31569,4.23,441,,29947,,eighteenth-pass.rst
eighteenth-grt-trial,last repair round on eighteenth-grt-late-trim in a separate session after a new full route (4 threads),-186.0,-42519,4.48,363,,29928,,eighteenth-pass.rst
eighteenth-route,detailed route of the eighteenth pass (8 threads; 2 h 18 min; no marker after the 16th iteration; figures from the ECO's extraction before its repair; 428 slew pins),-228.0,-90936,3.36,441,0,,,eighteenth-pass.rst
nineteenth-place,placement of the current RTL from an empty build folder (5dff91a; flow files of 1b05f55; new machine; 6 threads),-3.95,-11,,,,28488,,nineteenth-pass.rst
nineteenth-cts,tree step of nineteenth-place (the figures of eighteenth-cts to the last digit),-11.82,-89,4.82,,,29846,,nineteenth-pass.rst
nineteenth-grt,global route of nineteenth-cts (the figures of eighteenth-grt at every step; 52 min),-178.2,-31569,4.23,441,,29947,,nineteenth-pass.rst
nineteenth-route,detailed route of nineteenth-grt (8 threads; 59 min; no marker after the 16th iteration; figures from the ECO extraction before its repair; 428 slew pins),-228.0,-90936,3.36,441,0,,,nineteenth-pass.rst
nineteenth-eco,ECO of nineteenth-route (the repair of the eighteenth pass; routed clean in its fifth attempt after four pin-access stops; setup from the repair estimate on the extraction),-59.5,-7212,10.0,,0,,,nineteenth-pass.rst
nineteenth-final,final database of the nineteenth pass (make signoff at c5c1485: SIGNOFF OPEN; 124151 cells; 7 slew pins at SS; clock-pin slew 67.9 ps at TT),-118.6,-9360,9.7,441,0,17562,124151,nineteenth-pass.rst
twentieth-route,"detailed route of the current RTL from an empty build folder (0040d18; 6 threads, 8 in the route; new machine at 2.0 GHz; every stage the nineteenth pass's figures; route 2 h 39 min; figures from the ECO extraction before its repair)",-228.0,-90936,3.36,441,0,,,twentieth-pass.rst
twentieth-eco-main,"ECO of 0040d18 rebuilt on twentieth-route, before its route (the nineteenth pass's repair; own estimate after the hold repair; 167 hold buffers, 2 on failing paths)",-99.9,-8501,10.0,,,,,twentieth-pass.rst
twentieth-eco-rounds,"changed ECO on twentieth-route in a first form (six setup rounds; stopped at its hold guard on STA-0100); figures after round 6 on the extraction",-50.3,-3497,,,,,,twentieth-pass.rst
twentieth-eco-guard,"ECO of 11a0d76 on twentieth-route before its route (12 threads; guard in the functional mode only: 0 of 53 functional hold buffers on failing paths, 2 shift-mode port buffers on them; own estimate after the hold repair)",-99.9,-4625,10.0,,,,,twentieth-pass.rst
twentieth-cts-macros,"tree step of 9db16c1 on the twentieth pass's placement (line-buffer macros 3 delay buffers later each; 3365 hold buffers, none at macro inputs)",-11.82,-59,4.96,,,29847,,twentieth-pass.rst
twentieth-eco-d9d91b8,"ECO of d9d91b8 on twentieth-route before its route (12 threads; guard kept for the shift repair; 167 hold buffers, none on failing paths; own estimate after the hold repair)",-50.3,-3497,10.0,,,,,twentieth-pass.rst
