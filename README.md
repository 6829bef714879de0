# Kintampo-MEE

Kintampo-MEE is a memory encryption engine with integrity protection, built as one flat hard macro (`kintampo_mee`) on the ASAP7 kit at 1.0 GHz. It sits between a mesh stop and one DDR5 channel controller. Every 64-byte line is encrypted with XTS-AES-128 under one of 32 key IDs and carries a 32-bit tag in the controller's sideband bits. Read data is released only when its tag matches, and a mismatch is answered with poison. Five AES round stages in a ring, shared by the tweak, data and tag passes, give a line every 12 cycles. Nine SRAM macros hold the round keys, the hash-key powers and 64 pending lines.

![Final database of the thirteenth sign-off pass](runs/thirteenth-pass.png)

The picture shows the final database of the thirteenth sign-off pass, drawn by `scripts/layout_picture.py`: the nine macros in dark grey, the ring in red, the pending-line table in green, the active-line table in yellow, the hash unit in blue, the tag check in pink and the scheduler in purple. Earlier layouts are in runs/ (for example runs/fifth-pass.png, release 1.1, and runs/eleventh-pass.png).

The design is not signed off. Its latest sign-off figures come from the thirteenth `make signoff` (runs/thirteenth-pass.rst), which ran on a clone of main whose build folder took the synthesis, floorplan, grid and placement stages of the twelfth pass. Its tree step, global route and detailed route ran at commit a1a1edc, and its ECO and sign-off at be3af4d, whose flow files are main's. The sign-off command gave SIGNOFF OPEN, with routing, DRC, LVS, IR, power, equivalence, the benches, coverage and mutants passing and slack, clocks, electrical rules and the line-rate goal open under their pending rows. The project's own size, congestion, line-rate and clock-report checks fail.

The thirteenth pass's ECO puts a buffer midway along each long wire that is still over the slew limit behind a fast driver, repairs setup in three rounds with the extracted parasitics read again after each, and repairs input-port hold with 10 ps more margin. Setup misses by 48.0 ps at SS (0.99 ns in all, the smallest miss of any pass), 4 pins are over the slew limit (144 in the twelfth pass) and no input port misses hold, while one S-box scan link misses hold by 1.8 ps at FF. Its clock tree is worse than the twelfth pass's: 4 register clock pins read up to 90.1 ps at TT, behind a pending-line gate whose clock route is slow and a spine buffer that the ECO sized up and routed again. The twelfth pass (runs/twelfth-pass.rst) had the same tree step without the spine split and the earlier ECO, and met every clocks item (53.1 ps at TT) and hold, with setup at -143.7 ps and 144 slew pins. A fourteenth pass, the twelfth pass's routed database through the new ECO, was stopped for lack of memory in its route and has no final figures.

The thirteenth pass laid out the RTL before its two latest changes. The first mends four faults at the ports (runs/port-priority.rst): the active-line table now serves its lines in entry order, a waiting write is promoted after 160 cycles instead of 256, and a memory response matches a read only once the read's request has been transferred. The second sends a tagged write to memory ahead of every read, because reads arriving in every cycle kept a promoted write from memory for up to 427 cycles in the bench (runs/port-priority.rst, Memory send order). With both, the read release stays at 38 cycles, and the mixed line rate by the exact count of empty ring slots is 12.001 cycles a line in the default run and 12.0015 over seeds 11 to 40 (12.001 and 12.0011 before the changes), with a bench figure of 12.01 (12.04). The write bound of 400 cycles is met in the bench with 11 cycles to spare, and is not derived.

Neither change has a final database, so layout, timing, power and the hand-off views of the current RTL are open, and the thirteenth pass's figures below are those of the unmended RTL. The fifteenth and sixteenth passes laid out the port mend (runs/fifteenth-pass.rst, runs/sixteenth-pass.rst), and the sixteenth pass's detailed route was at 3 violations after 35 iterations when its runs were ended. The seventeenth pass, the current RTL from an empty build folder, stopped in the tree step at its own check of the scan_en tree on a stale slew reading. The tree step now renews the timing graph before each slew read and passes that check (scan_en at 129.6 ps against 130). The eighteenth pass (runs/eighteenth-pass.rst) took the current RTL from the seventeenth pass's placement through the tree step and the global route. Its tree step clocks the output-port registers one delay buffer late, which took the hold buffers of the global route's second repair round from 995 to 375. Its global route trims the four clock channels again on its own routes, where they had spread over 45 ps of median arrival, and repairs once more after the full route. The stage ends at 441 overflow, -178.2 ps worst setup slack and -31.6 ns in all at SS, and +4.2 ps hold. The detailed route then reached no marker in 16 iterations (2 h 18 min), and on its extraction setup misses by 228.0 ps at SS and hold is met. The ECO's repair brought setup to -59.5 ps and 7.2 ns in all on the extraction, and its route of the changed nets, in its third attempt after two pin-access stops, was ended unfinished with the sign-off run, so no ECO or sign-off of the current RTL has finished.

RTL freeze is declared at commit a8e2878, with the outline of 260.82 x 173.88 um (45,351 um2) that 48% standard-cell utilization of the frozen netlist gives at 3:2. The outline has stayed fixed since. The RTL changes after freeze each have a run record with their reason. Release 1.0 was the third pass (runs/third-pass.rst) and release 1.1 the fifth (runs/fifth-pass.rst).

## Targets

The release 1.1 column comes from the fifth pass at commit 12621c2 (runs/fifth-pass.rst). The twelfth column comes from commit 3608751 from the tree step on (runs/twelfth-pass.rst), and the thirteenth as given above (runs/thirteenth-pass.rst). The last column gives the current RTL: its bench, coverage and mutant figures come from `signoff run signoff/kintampo_mee.toml --only lock,design,bench,coverage,mutants` at commit bc9d334, whose RTL and bench are those of main, its line-rate figures from `make line-rate` and `make -C tests/slot_trace trace` on the same RTL, and its layout rows from the sixteenth pass, which laid out the port mend without the send change and stopped in detailed route, and the eighteenth, which laid out the current RTL through the detailed route at commit 1b05f55. Earlier passes, the eleventh among them, are in runs/. The crossing rows come from `scripts/crossings.py` on the placed database, and the twelfth and thirteenth passes share their placement.

| Target | Required | Release 1.1 (fifth pass) | Twelfth pass | Thirteenth pass | Current RTL (sixteenth and eighteenth passes) | Check |
| --- | --- | --- | --- | --- | --- | --- |
| Line rate, mixed reads and writes | at most 12.0 cycles | 12.04 bench figure, 12.001 from ring slots (missed) | 12.04 bench figure, 12.001 from ring slots (missed) | 12.04 bench figure, 12.001 from ring slots (missed) | 12.01 bench figure, 12.001 from ring slots, 12.002 with one read in ten (missed) | `test=workload`, `make line-rate` |
| Line rate, reads alone and writes alone | at most 12.0 cycles | 12.000 and 12.000 from ring slots | 12.000 and 12.000 from ring slots | 12.000 and 12.000 from ring slots | 12.000 and 12.000 from ring slots | `make line-rate` |
| Read release (`bench_read_release_cycles`) | at most 40 cycles | 38 | 38 | 38 | 38 | `test=read_latency` |
| Testbench on RTL and on the routed netlist | every run passes | 15 of 15, 24 of 24 gate-level items | 15 of 15, 24 of 24 gate-level items | 15 of 15, 24 of 24 gate-level items | 15 of 15 on RTL, netlists not simulated (no final database) | `bench`, `gatesim` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | `coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | `mutants` |
| Die area (locked) | at most 45,351.4 um2 | 45,351 um2 | 45,351 um2 | 45,351 um2 | 45,351 um2 outline, no final database | `goals`, `scripts/check_floorplan.py` |
| Standard cells, final database | about 50,000 placed cells (requirements); at most 115,000 in the plan, which the own check uses | 122,920 (missed against both) | 123,534 (missed against both) | 123,854 (missed against both, 2.5 times the requirements' figure) | no final database (102,989 at synthesis) | `scripts/check_floorplan.py --size` |
| Standard-cell utilization | 48% at RTL freeze | 49.4% in the frozen outline | 50.1% in the frozen outline | 50.1% in the frozen outline | 49.5% at the floorplan | `scripts/check_floorplan.py` |
| Macro stacks and strips | at most 60% of their tracks | 49% over the second stack, every region inside | 35% over the second stack, every region inside | 35% over the second stack, every region inside | not measured | `scripts/crossings.py` |
| Ring and multiplier congestion | no overflow, no gcell over 90% on M2 to M5 | overflow 21, 48.3% over 90% (missed) | overflow 7, 39.5% over 90% (missed) | overflow 6, 39.7% over 90% (missed) | overflow 1, 45.6% over 90% (missed; eighteenth pass, global route) | `scripts/congestion.py` |
| Global-route overflow after the tree | none | 933 | 765 after the repair rounds | 707 after the repair rounds | 441 after the repair rounds, a full route and a last repair round (eighteenth pass) | global route |
| Detailed route | no marker | none after the ECO | none after the ECO | none after the ECO | no marker after 16 iterations, before the ECO (eighteenth pass) | `routing` |
| Hold buffers from the tree step | reported | 3,101, none at macro inputs | 3,558, none at macro inputs | 3,548, none at macro inputs | 3,329 (eighteenth pass, not traced to their pins) | `flow/cts.tcl` |
| Clock-pin slew at TT | at most 60 ps | 52.4 ps at clock pins, 86.6 ps at a trunk buffer (missed) | 53.1 ps at clock pins, 65.0 ps at a leaf buffer behind a spine tap (missed) | 90.1 ps at 4 clock pins, 102.0 ps at a gate (missed) | not reached | `clocks`, `make clock-report` |
| Port-register skew, every corner | at most 50 ps | 54.8, 56.8 and 56.2 ps at SS, TT and FF (missed) | 42.5, 29.7 and 23.2 ps at SS, TT and FF | 42.3, 38.5 and 37.4 ps at SS, TT and FF | not reached | `clocks`, `make clock-report` |
| Setup, func | no violation | -234.8 ps at SS (missed), met at TT (+5.5 ps) and FF | -143.7 ps at SS (missed), met at TT (+90.7 ps) and FF | -48.0 ps at SS (missed), met at TT (+116.5 ps) and FF | not reached | `slack` |
| Hold at SS and FF, both modes | no violation | met, worst +9.1 ps at FF | met, worst +5.9 ps at FF in shift | -1.8 ps at FF at one S-box scan link in both modes (missed) | not reached | `slack` |
| Slew, capacitance and fanout | no violation | 2,223 slew pins at SS, no capacitance pin (missed) | 144 slew pins at SS, no capacitance pin (missed) | 4 slew pins at SS, no capacitance pin (missed) | not reached | `electrical` |
| Static IR drop, offsets 0 to 15 um to the M8 grid | at most 2% per rail | VDD 0.78%, VSS 0.94% at 0 um, at most 0.97% at the others | VDD 1.02%, VSS 0.84% at 0 um, at most 1.10% at the others | VDD 1.04%, VSS 0.85% at 0 um, at most 1.12% at the others | not reached | `ir`, `make ir-offsets` |
| DRC and LVS | no class of error beyond a stock block's | clean (68,430 markers in stock classes) | clean (68,421 markers in stock classes) | clean (69,115 markers in stock classes) | not reached | `drc`, `lvs` |
| Power in the sustained workload | reported | 106.7 mW | 108.7 mW | 108.7 mW | not reached | `power` |
| Clock report budgets | insertion, skew and slew within doc/spec.rst | 20 figures over (missed) | 12 figures over (missed) | 18 figures over (missed) | not reached | `make clock-report` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL in `make signoff` on clocks (port-register skew), with slack, electrical and goals open; release run SIGNOFF FAIL on slack, clocks, electrical and goals | SIGNOFF FAIL, only on the clocks pending row left with nothing under it; slack, electrical and goals open | SIGNOFF OPEN, with slack, clocks, electrical and goals open | not reached | `signoff run` |

Figures that rest on the SRAM macros use the kit's typical-only views and are estimates.

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- Setup misses by 48.0 ps at SS in the thirteenth pass (80 endpoints, 0.99 ns in all), on `u_scheduler/loading_entry_q[2]` to `u_scheduler/entry_state[51]`, and is met at TT and FF. The scheduler's logic on that path lies along the south strip from x = 25 to 247 um (runs/twelfth-pass.rst). Release 1.1 missed by 235 ps.
- Hold misses by 1.8 ps at FF in both modes at one S-box scan link (`u_ring/u_stage0/g_column[2].g_row[3].u_sbox/sum_q[3]` to `sum_q[2]`) in the thirteenth pass. It was not traced. The twelfth pass met hold.
- The clock-pin slew at TT is 90.1 ps against 60 at 4 register pins in the thirteenth pass, behind a pending-line gate whose clock route is slow and behind a spine buffer that the ECO sized up and routed again. The twelfth pass, without the spine split, met it (53.1 ps). The ECO now leaves trunk and spine buffers at their size, which no pass has yet run, and no pass has yet combined the twelfth pass's clocks with the new ECO (runs/thirteenth-pass.rst).
- The clock report's own budgets are missed at 18 figures in the thirteenth pass: register insertion 532.8 ps at SS against 480 (414.3 at TT, 346.7 at FF), register skew 108.9, 99.3 and 93.0 ps against 100, 80 and 60, and the slews at TT. The twelfth pass missed 12 figures. The port-register skew is met.
- 4 pins are over the slew limit at SS in the thirteenth pass (worst 0.41 ns at `place12226/A`) and none over the capacitance limit, after the ECO's wire buffers.
- The ring and multiplier region has 6 overflow and 39.7% of its gcells over 90% on M2 to M5 on the thirteenth pass's global route (release 1.1: 21 and 48.3%).
- The mixed line rate is 12.001 cycles a line by the exact count of empty ring slots (12.0015 over seeds 11 to 40), and 12.002 in the bench's phase with one read in ten: in the default run one feeder load loses the line-buffer port in both cycles of its window. Three changes took the loss from 14.2 slots a run to about one or two, and the goal stays open with that cause (runs/line-rate.rst). The bench figure, which the goal reads, carries a window error.
- The final database holds 123,854 cells, about 2.5 times the requirements' figure of about 50,000 placed cells, and over the planned 115,000. The requirements name two S-box columns (a line every 24 cycles) as the fallback when trial synthesis runs large, and four columns were kept although the first synthesis gave 100,348 cells. Two columns would save about 11,700 cells, leave the design at about 1.8 times the figure, and miss both the line rate and the read bound (doc/design_review.rst), so that choice is left to you. The plan's 115,000 did not count the balance level's delay buffers or the hold buffers that it adds, and placement's slew margin adds about 2,000 buffers.
- The ECO's detailed route stops on pins without access (DRT-1231) and is run again with their cells' nets cleared, three attempts in the thirteenth pass. The list of such cells is now kept while the routed database is unchanged.
- No release has been made since release 1.1, and doc/integration.rst still gives its figures.
- Read release is 38 cycles for reads whose memory response is transferred 14 cycles or more after the memory request, and longer for faster memory (doc/spec.rst, Read release).
- Two mutants survive: a round-key macro enable stuck high, and the upper line-buffer macro enabled during a parked-tweak read. No port can show either one.
- The current RTL has no final database. The eighteenth pass's global route ends at 441 overflow (M4 176, M6 161), with setup missed by 178.2 ps and 31.6 ns in all at SS on long cross-die wires, such as a ring register to `u_tag_check/exit_mask_q` through long-wire buffers of 150 to 240 ps (runs/eighteenth-pass.rst). The clock routes follow the congestion, so a channel's median arrival moves by up to 90 ps between two global routes of one netlist, and the channel trim corrects it only to within a trim step of 28 ps. The detailed route reached no marker, and no ECO or sign-off of the current RTL has finished. The sixteenth pass, the port mend without the send change, reached 542 global-route overflow and was at 3 violations after 35 iterations of its detailed route when its runs were ended (runs/sixteenth-pass.rst).
- The write bound of 400 cycles rests on the bench's drain trials (at most 389 cycles) and a probe of 168 such trials that gave 396, and is not derived (doc/spec.rst, Line tables). Read tweaks go ahead of a waiting write's tag pass, and in some trials a tagged write waited 26 to 41 cycles with no memory send at all. Neither wait was traced (runs/port-priority.rst).
- The drain trials that catch the send-order fault depend on the run's earlier phases: in the committed bench three of ten go over the bound on the RTL before the send change, where a trace copy had shown 461 cycles. In `test=random` both readies run at 70%, so no wait qualifies for the two bounds with `mem_req_ready` high.

## Release

Release 1.1 is the final database of the fifth sign-off pass, built by `make signoff` from commit 12621c2. The release run, `signoff run signoff/kintampo_mee.toml --release` on that database in the pass's clone at commit 12621c2, gave SIGNOFF FAIL: 24 checks pass, routing, DRC, LVS, IR and the record among them, and slack, clocks, electrical rules and the line-rate goal fail. The block is not signed off. doc/integration.rst gives the figures that chip integration needs, from this release except where it says otherwise. Later passes have better figures but were not released.

Release 1.0 was the final database of the third sign-off pass (stage inputs of commit f6a9d2b, checks at 066e46b), and `make signoff` rebuilds it from commit 31eb329. Its release run gave SIGNOFF FAIL with slack, clocks, electrical rules and the line-rate goal failing (runs/third-pass.rst).

`make views` writes the hand-off views from the final database into `build/views`, and `scripts/check_views.py` reads them back. Both ran and passed in the fifth and the tenth to thirteenth passes.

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
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco` | run the flow up to that stage in `build/flow`; `grt` trims the clock channels to one arrival on the global routes, repairs on them in `GRT_REPAIR` rounds, routes the whole design again, trims the channels again and repairs once more; `eco` sizes up slow leaf clock buffers and the slow drivers of slew violations, buffers the long wires of the rest, repairs timing (input-port hold with a further margin) on the routed database and routes the changed nets, again after a pin-access stop |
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
