# Kintampo-MEE

Kintampo-MEE is a memory encryption engine with integrity protection, built as one flat hard macro (`kintampo_mee`) on the ASAP7 kit at 1.0 GHz. It sits between a mesh stop and one DDR5 channel controller. Every 64-byte line is encrypted with XTS-AES-128 under one of 32 key IDs and carries a 32-bit tag in the controller's sideband bits. Read data is released only when its tag matches, and a mismatch is answered with poison. Five AES round stages in a ring, shared by the tweak, data and tag passes, give a line every 12 cycles. Nine SRAM macros hold the round keys, the hash-key powers and 64 pending lines.

![Final database of the seventh sign-off pass](runs/seventh-pass.png)

The picture shows the final database of the seventh sign-off pass, drawn by `scripts/layout_picture.py`: the nine macros in dark grey, the ring in red, the pending-line table in green, the active-line table in yellow, the hash unit in blue, the tag check in pink and the scheduler in purple. Earlier layouts are in runs/signoff-pass.png, runs/closure-eco.png, runs/third-pass.png (release 1.0), runs/fourth-pass.png, runs/fifth-pass.png (release 1.1) and runs/sixth-pass.png.

The design is not signed off. Its latest figures come from the seventh `make signoff` (runs/seventh-pass.rst). It ran on a clone of main whose build folder took the stages up to the clock tree from the sixth pass, which main builds byte for byte, and it was brought to commit 5d22968 before its ECO route and to 316f7b0 before its checks. Its detailed routes ran at 6 threads instead of the configured 8. Hold at every corner in both modes, setup at TT and FF, the port-register skew, the clock-pin slew, the capacitance limit, IR drop at every offset to the chip's grid, DRC, LVS, power, the bench, coverage, mutants and equivalence pass. Setup misses by 160 ps at SS, and the slew limit, the line-rate goal, the planned size, the ring congestion and the clock report's budgets are open. The sign-off command gave SIGNOFF FAIL, with `routing` failing on one M2 spacing marker beside a key macro's output pin, which the ECO's route left after routing the net again, and slack, electrical rules and the line-rate goal open.

Main has moved on since the seventh pass, and its latest changes have been measured on global routes and, in part, on a detailed route, but not yet by a complete `make signoff`. Five RTL changes remove the five worst setup classes of the seventh pass without changing a cycle at the ports (runs/setup-classes.rst), and two flow changes add a designed tree for the synchronous reset and keep placement out of the corner beside the hash-key macro (runs/reset-tree.rst). On global routes the three together take setup at SS from -226.5 to -135.9 ps, the TNS from -13.4 to -2.5 ns and the pins over the slew limit from 413 to 44. An eighth `make signoff`, of commit 6d2f8ed (the RTL changes without the two flow changes), routed with no marker and gave -175.0 ps and -19.4 ns at SS on its extracted parasitics ahead of the ECO, against -218.3 ps and -71.5 ns in the seventh pass. Its final database has no routing marker, 533 pins over the slew limit (661 in the seventh) and setup -170.2 ps at SS and -26.6 ps at TT, both on the hash-key macro's read path that the later corner blockage removes on global routes. Its sign-off command gave SIGNOFF FAIL on `clocks` (clock-pin slew 68.2 ps at TT against 60 at 9 pins) and on a routing pending row with nothing left under it, now dropped, with slack, electrical rules and the line-rate goal open (runs/eighth-pass.rst). A ninth `make signoff`, of main with the reset tree and the corner blockage, routed with no marker in 1 h 01 min and gave -131.4 ps and -22.5 ns at SS with 182 slew pins ahead of the ECO (runs/ninth-pass.rst). Its ECO stopped on a legalization failure and on pins without access, both now handled by the flow, and the pass was resumed at the ECO. Its final database misses setup by 78.2 ps at SS (-170.2 ps in the eighth pass) with 203 slew pins, but fails hold by up to 59.1 ps on pending-entry address registers, whose clock pins reach 209 ps of slew at TT after the ECO's fallback legalization. Its sign-off command gave SIGNOFF OPEN, with routing passing and slack, clocks, electrical rules and the line-rate goal open. Two more changes were tried on global routes and withdrawn: smaller clusters for the clock gates, which met the clock-pin slew at SS but raised the overflow from 739 to 4,244 (runs/clock-clusters.rst), and an early register of the offered line's T with a line-buffer copy of the exit mask, whose global route reached -476.2 ps and stopped on a router error (runs/offered-tweak.rst).

The sixth pass (runs/sixth-pass.rst) is a clean `make signoff` of commit e5fd430. It routed the look-up registers, the registered key write port and the `scan_en` tree, met the port-register skew again (40.2 ps) and took setup at SS from -235 to -173 ps. The seventh adds the repair rounds of the global route (runs/grt-repair.rst), which took the setup TNS at SS from -43.2 to -7.3 ns and the pins over the slew limit from 1,199 to 661. Release 1.0 was the third pass (runs/third-pass.rst) and release 1.1 the fifth (runs/fifth-pass.rst). The fourth pass is in runs/fourth-pass.rst.

RTL freeze is declared at commit a8e2878, with the outline of 260.82 x 173.88 um (45,351 um2) that 48% standard-cell utilization of the frozen netlist gives at 3:2. The outline has stayed fixed since. The RTL changes after freeze, the hash feed, three feeder and line-buffer changes, the exit look-up, the look-up registers, the registered key write port and the changes for the setup classes of the seventh pass, each have a run record with their reason.

## Targets

The release 1.0 column comes from the third pass's `make signoff` (stage inputs of f6a9d2b, checks at 066e46b; runs/third-pass.rst), the release 1.1 column from the fifth pass at commit 12621c2 (runs/fifth-pass.rst), the sixth-pass column from a clean `make signoff` of commit e5fd430 (runs/sixth-pass.rst) and the last column from the seventh pass, which ran from the global route at commits ad04589 to 316f7b0 (runs/seventh-pass.rst). The first and fourth passes are in runs/signoff-pass.rst and runs/fourth-pass.rst. The crossing rows come from `scripts/crossings.py` on each pass's placed database.

| Target | Required | Release 1.0 (third pass) | Release 1.1 (fifth pass) | Sixth pass | Seventh pass | Check |
| --- | --- | --- | --- | --- | --- | --- |
| Line rate, mixed reads and writes | at most 12.0 cycles | 12.04 bench figure, 12.001 from ring slots (missed) | 12.04 bench figure, 12.001 from ring slots (missed) | 12.04 bench figure, 12.001 from ring slots (missed) | 12.04 bench figure, 12.001 from ring slots (missed) | `test=workload`, `make line-rate` |
| Line rate, reads alone and writes alone | at most 12.0 cycles | 12.000 and 12.000 from ring slots | 12.000 and 12.000 from ring slots | 12.000 and 12.000 from ring slots | 12.000 and 12.000 from ring slots | `make line-rate` |
| Read release (`bench_read_release_cycles`) | at most 40 cycles | 38 | 38 | 38 | 38 | `test=read_latency` |
| Testbench on RTL and on the routed netlist | every run passes | 15 of 15, 24 of 24 gate-level items | 15 of 15, 24 of 24 gate-level items | 15 of 15, 24 of 24 gate-level items | 15 of 15, 24 of 24 gate-level items | `bench`, `gatesim` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | `coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | `mutants` |
| Die area (locked) | at most 45,351.4 um2 | 45,351 um2 | 45,351 um2 | 45,351 um2 | 45,351 um2 | `goals`, `scripts/check_floorplan.py` |
| Standard cells, final database | at most 115,000 (planned) | 120,326 (missed) | 122,920 (missed) | 122,225 (missed) | 122,489 (missed) | `scripts/check_floorplan.py --size` |
| Standard-cell utilization | 48% at RTL freeze | 49.1% in the frozen outline | 49.4% in the frozen outline | 49.9% in the frozen outline | 49.9% in the frozen outline | `scripts/check_floorplan.py` |
| Macro stacks and strips | at most 60% of their tracks | 46% over the second stack, every region inside | 49% over the second stack, every region inside | 47% over the second stack, every region inside | 47% over the second stack, every region inside | `scripts/crossings.py` |
| Ring and multiplier congestion | no overflow, no gcell over 90% on M2 to M5 | overflow 8, 47.6% over 90% (missed) | overflow 21, 48.3% over 90% (missed) | overflow 15, 43.7% over 90% (missed) | overflow 15, 43.6% over 90% (missed) | `scripts/congestion.py` |
| Global-route overflow after the tree | none | 659 | 933 | 593 | 593, and 705 after the repair rounds | global route |
| Detailed route | no marker | none after the ECO | none after the ECO | none after the ECO | 1 M2 marker at a key macro after the ECO (missed) | `routing` |
| Hold buffers from the tree step | reported | 3,305, none at macro inputs | 3,101, none at macro inputs | 3,350, none at macro inputs | 3,350, none at macro inputs | `flow/cts.tcl` |
| Clock-pin slew at TT | at most 60 ps | 53.7 ps at clock pins, 118.8 ps at a trunk buffer (missed) | 52.4 ps at clock pins, 86.6 ps at a trunk buffer (missed) | 53.5 ps at clock pins, 63.5 ps at a clock gate (missed) | 53.7 ps at clock pins, 62.9 ps at a clock gate (missed) | `clocks`, `make clock-report` |
| Port-register skew, every corner | at most 50 ps | 59.0, 62.9 and 63.3 ps at SS, TT and FF (missed) | 54.8, 56.8 and 56.2 ps at SS, TT and FF (missed) | 40.2, 32.7 and 28.4 ps at SS, TT and FF | 38.9, 31.3 and 27.1 ps at SS, TT and FF | `clocks`, `make clock-report` |
| Setup, func | no violation | -325.3 ps at SS, -88.1 ps at TT, met at FF (missed) | -234.8 ps at SS (missed), met at TT (+5.5 ps) and FF | -172.8 ps at SS (missed), met at TT (+41.8 ps) and FF | -160.2 ps at SS (missed), met at TT (+18.4 ps) and FF | `slack` |
| Hold at SS and FF, both modes | no violation | met, worst +1.6 ps at FF | met, worst +9.1 ps at FF | met, worst +6.5 ps at FF | met, worst +8.6 ps at FF | `slack` |
| Slew, capacitance and fanout | no violation | 3,238 slew and 2 capacitance pins at SS (missed) | 2,223 slew pins at SS, no capacitance pin (missed) | 1,199 slew pins and 1 capacitance pin at SS (missed) | 661 slew pins at SS, no capacitance pin (missed) | `electrical` |
| Static IR drop, offsets 0 to 15 um to the M8 grid | at most 2% per rail | VDD 0.73%, VSS 0.79% at 0 um, at most 0.80% at the others | VDD 0.78%, VSS 0.94% at 0 um, at most 0.97% at the others | VDD 0.95%, VSS 0.76% at 0 um, at most 0.92% at the others | VDD 0.95%, VSS 0.76% at 0 um, at most 0.92% at the others | `ir`, `make ir-offsets` |
| DRC and LVS | no class of error beyond a stock block's | clean (66,458 markers in stock classes) | clean (68,430 markers in stock classes) | clean (67,502 markers in stock classes) | clean (67,501 markers in stock classes) | `drc`, `lvs` |
| Power in the sustained workload | reported | 106.5 mW, 53.7 mW in the macros | 106.7 mW | 106.8 mW | 106.8 mW | `power` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL in `make signoff` from a stale pending row; release run SIGNOFF FAIL on slack, clocks, electrical and goals (see Release) | SIGNOFF FAIL in `make signoff` on clocks (port-register skew), with slack, electrical and goals open; release run SIGNOFF FAIL on slack, clocks, electrical and goals | SIGNOFF FAIL in `make signoff` on clocks from a stale pending row, with slack, electrical and goals open | SIGNOFF FAIL in `make signoff` on routing (one marker), with slack, electrical and goals open | `signoff run` |

Figures that rest on the SRAM macros use the kit's typical-only views and are estimates.

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- Setup misses by 160 ps at SS in the seventh pass (329 endpoints, 7.3 ns in all) and is met at TT and FF. Release 1.1 missed by 235 ps and release 1.0 by 325 ps at SS. The six worst classes of that pass (the exit mask's look-up, the memory response's gate enable, the stage 0 entry select, the upper line buffer's write data, the free count and the work register's gate enable) are removed by the RTL changes of runs/setup-classes.rst. On main's global routes the worst paths are now the scheduler's entry register (-135.9 ps) and the ring exit's state into the upper line buffer's write data (-107.2 ps) (runs/reset-tree.rst). The ninth pass's routed database ahead of the ECO misses by 131.4 ps at the same entry register (runs/ninth-pass.rst).
- The seventh pass left one routing marker, M2 wire 13 nm from the west edge of `u_key_stage4` beside its output pin `read_key[48]`. The ECO's route now routes the nets of the route's markers again. The eighth and ninth passes' detailed routes and the eighth pass's ECO route ended with no marker.
- The clock-pin slew at TT is 68.2 ps against 60 at 9 register pins of one clock gate's cluster in the eighth pass, and the clock report reads 91.0 ps at the inputs of 16 gates on one spine tap, whose far loads are set by the wire's resistance (runs/eighth-pass.rst). Smaller gated clusters met the limit at SS on global routes but cost congestion and were withdrawn (runs/clock-clusters.rst).
- The clock report's own budgets are missed: in the seventh pass, register insertion 522.9 ps at SS against 480 (and over at TT and FF), register skew 63.8 ps at FF against 60, and 62.9 ps of slew at TT at the clock input of a clone of the whitening gate against 60. The port-register skew, which release 1.1 missed, is met in the sixth and seventh passes (38.9 ps at SS in the seventh).
- 661 pins are over the slew limit at SS in the seventh pass and none over the capacitance limit (sixth pass 1,199 and 1, release 1.1 2,223 and 0). No pin of the `scan_en` tree is over the limit. The worst, at 0.96 ns, is on a net from the west channel to the second that the global router took around the first stack, and the repair rounds' buffering, judged on the Steiner estimate, did not bring it under the limit (runs/grt-repair.rst). The ECO repairs no slew, because the buffers of `repair_design` were routed around the congestion and made setup worse (runs/eco-estimates.rst).
- The ring and multiplier region has 15 overflow and 43.6% of its gcells over 90% on M2 to M5 after the repair rounds in the seventh pass (release 1.1: 21 and 48.3%, release 1.0: 8 and 47.6%).
- The mixed line rate is 12.001 cycles a line by the exact count of empty ring slots: in the default run one feeder load loses the line-buffer port in both cycles of its window. Three changes took the loss from 14.2 slots a run to about one, and the goal stays open with that cause (runs/line-rate.rst). The bench figure, which the goal reads, carries a window error.
- The final database holds 122,489 cells in the seventh pass (release 1.1: 122,920, release 1.0: 120,326) against the planned 115,000, since the plan counted neither the balance level's 2,684 to 3,068 delay buffers nor the hold buffers that it adds, and placement's slew margin adds about 2,000 buffers.
- Read release is 38 cycles for reads whose data arrives 13 cycles or more after the request, and longer for faster memory (doc/spec.rst, Read release).
- Two mutants survive: a round-key macro enable stuck high, and the upper line-buffer macro enabled during a parked-tweak read. No port can show either one.
- The synchronous reset now has a designed tree (doc/spec.rst, Reset), which took its worst path at global route from -49.9 to -6.6 ps (runs/reset-tree.rst). Before it the path moved between -258 and -764 ps from one placement to another (runs/stack-gap.rst). The tree has not yet been through a detailed route.

## Release

Release 1.1 is the final database of the fifth sign-off pass, built by `make signoff` from commit 12621c2. The release run, `signoff run signoff/kintampo_mee.toml --release` on that database in the pass's clone at commit 12621c2, gave SIGNOFF FAIL: 24 checks pass, routing, DRC, LVS, IR and the record among them, and slack, clocks, electrical rules and the line-rate goal fail, as listed in Open items. The block is not signed off. doc/integration.rst gives the figures that chip integration needs, from this release except where it says otherwise. The sixth and seventh passes have better figures but were not released, and no release run was made on them.

Release 1.0 was the final database of the third sign-off pass (stage inputs of commit f6a9d2b, checks at 066e46b), and `make signoff` rebuilds it from commit 31eb329. Its release run gave SIGNOFF FAIL with slack, clocks, electrical rules and the line-rate goal failing (runs/third-pass.rst).

`make views` writes the hand-off views from the final database into `build/views`, and `scripts/check_views.py` reads them back. Both ran and passed in the fifth pass.

| View | Files |
| --- | --- |
| layout | `kintampo_mee.gds` |
| abstract | `kintampo_mee.lef` |
| netlist, for simulation and timing | `kintampo_mee.v` |
| netlist with taps, fill and supplies, for LVS | `kintampo_mee_physical.v` |
| timing models at SS, TT and FF | `kintampo_mee_SS.lib`, `kintampo_mee_TT.lib`, `kintampo_mee_FF.lib` |
| parasitics at SS, TT and FF | `kintampo_mee_SS.spef`, `kintampo_mee_TT.spef`, `kintampo_mee_FF.spef` |
| constraints as signed off | `func.sdc`, `shift.sdc` |

## Building and testing

You need the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with `venv`, and `rumur` for the ordering models. The ASAP7 platform is taken from `$FLOW_HOME/platforms/asap7` as installed.

The test command, which CI runs, is:

```
make test
```

It runs the reference model's tests, the datapath unit tests, the testbench with coverage and mutants under `signoff`, the flow from synthesis through placement with its own checks, and `signoff run --early` on the placed database.

Other targets:

| Target | What it does |
| --- | --- |
| `make line-rate` | runs `test=workload` with a count of the ring's empty entry slots, gives the exact line rate of each phase and fails over 12.0 (outside CI, `SEEDS="1 2 3"` for more seeds) |
| `make active-entries` | elaborates the RTL with 8, 9 and 10 general active-line entries, runs `test=workload` with the ring slot count on each, and fails unless 10 keep the write rate and 8 miss it (outside CI, about seven minutes) |
| `make review-probes` | runs `test=read_latency` and `test=read_burst` with a monitor inside the RTL that counts the tweak exit offsets of `tweak_race` and the parked tweaks of `parked_tweaks_behind_writes`, and fails on an offset never reached or a tweak at a full holding register (outside CI) |
| `make exit-lookahead` | runs every bench test with a monitor that compares the ring exit's registered look-up (mask, tag, key ID, write bit, flags and a tweak's entry match) with the active-line table in each exit cycle, and fails on any difference (outside CI, about two minutes) |
| `make reset-block3` | resets the engine 32 times in the cycle that predicts a data block 3 and 32 times in that block's exit cycle, each held for the minimum length of 260 cycles, then sends a write and a stale memory response at the first edge that takes them and checks every result with the testbench's models, the line buffer's write ports in every cycle and its contents as each reset ends (outside CI, a few seconds after the build); it fails if no reset lands in its cycle |
| `make model` | runs the Murphi models of the ordering protocol and the scheduler pipeline (outside CI, about six minutes) |
| `make model-bugs` | shows that the Murphi models catch their seeded faults |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco` | run the flow up to that stage in `build/flow`; `grt` repairs on the global routes in `GRT_REPAIR` rounds; `eco` sizes up slow clock drivers, repairs timing on the routed database and routes the changed nets, again after a pin-access stop |
| `make final`, `gds` | write the final database, DEF, netlist and GDS |
| `make views` | write the hand-off views in `build/views`: GDS, LEF, Liberty and SPEF at SS, TT and FF, the netlist with and without taps and fill, and both SDC files (doc/integration.rst) |
| `make ir-offsets` | runs the sign-off command's ir check with the feed points of the 5, 10 and 15 um offsets to the chip's M8 grid |
| `make clock-report` | reports insertion delay, skew, macro lead, port-register offset and slew of the clock tree on the final layout at every corner and mode, and fails on a figure over its budget |
| `make clock-report-cts` | the same on the clock-tree database, with parasitics estimated from placement |
| `make port-slack` | gives the worst path from or to each interface's ports at SS (setup) and FF (hold) on the final database with the views' SPEF |
| `make signoff` | rebuilds to GDS, runs `signoff run` and every check of the project's own side by side, and fails if any fails (three to four hours; the sixth pass took 2 h 55 min, with 58 min of detailed route and 34 min of the ECO's route) |
| `make congestion` | reports the ring and multiplier region's global-route figures |
| `make scan-enable-report` | walks the `scan_en` tree and gives each level's buffers, fanout and worst load slew and the pins over the slew limit, on the global routes unless `SCAN_ENABLE_DATABASE` and `SCAN_ENABLE_PARASITICS` (a SPEF file, `global_routing` or `placement`) say otherwise |
| `openroad -python -exit scripts/crossings.py DB` | counts the nets that cross each macro stack and strip of a placed database against their free tracks |
| `python3 scripts/congestion_map.py` | maps the global router's overflow in 10 um squares |
| `make reset-x` | four-state Icarus simulation of a netlist after reset, looking for unknown control outputs |
| `make scan-shift` | shifts every scan chain of a netlist and reads the key and data registers after reset |
| `make scan-capture` | captures once in scan mode after random shifts and looks for unknown captured bits or enabled macros |

`build/` holds every result. A stage is redone when the content of its inputs changes.

## Repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the top-level testbench and the SRAM simulation models |
| `model/` | the Python reference model and the Murphi models |
| `tests/` | model tests, datapath unit tests, the line-rate slot count, scan and reset simulations, generated known-answer cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, final, GDS and view scripts |
| `scripts/` | the flow's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, ordering models and the design review table |
| `runs/` | the runs table and a record of each run that decided something |
