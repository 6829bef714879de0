# Kintampo-MEE

Kintampo-MEE is a memory encryption engine with integrity protection, built as one flat hard macro (`kintampo_mee`) on the ASAP7 kit at 1.0 GHz. It sits between a mesh stop and one DDR5 channel controller. Every 64-byte line is encrypted with XTS-AES-128 under one of 32 key IDs and carries a 32-bit tag in the controller's sideband bits. Read data is released only when its tag matches, and a mismatch is answered with poison. Five AES round stages in a ring, shared by the tweak, data and tag passes, give a line every 12 cycles. Nine SRAM macros hold the round keys, the hash-key powers and 64 pending lines.

![Final database of the nineteenth sign-off pass](runs/nineteenth-pass.png)

The picture shows the final database of the nineteenth sign-off pass, drawn by `scripts/layout_picture.py`: the nine macros in dark grey, the ring in red, the pending-line table in green, the active-line table in yellow, the hash unit in blue, the tag check in pink and the scheduler in purple. Earlier layouts are in runs/ (for example runs/fifth-pass.png, release 1.1, and runs/thirteenth-pass.png).

The design is not signed off. The current RTL is the frozen RTL with the port mend of commits 67c43c9 and d7bf1d6 (runs/port-priority.rst). Its last finished layout is the nineteenth pass (runs/nineteenth-pass.rst), built by `make signoff` from an empty build folder with the flow files of commit 1b05f55 and signed off at commit c5c1485, and every figure of the current RTL below is that pass's. Its sign-off gave SIGNOFF OPEN, with routing, DRC, LVS, IR, power, equivalence, the benches on RTL and both netlists, coverage and mutants passing, and slack, clocks, electrical rules and the line-rate goal open under their pending rows. The project's own size, congestion, line-rate and clock-report checks fail, and its scan, reset, floorplan, view and IR-offset checks pass. Setup misses by 118.6 ps at SS on an input-port path, hold is met at every corner, 2 clock pins read 67.9 ps at TT against 60, and 7 pins are over the slew limit at SS. Main's ECO and tree step have changed since then, to mend the causes of that pass's setup miss. The twentieth pass, which lays out the current RTL with them, has not reached a final database and has no sign-off run (runs/twentieth-pass.rst).

The thirteenth pass (runs/thirteenth-pass.rst), the last layout before it, ran its tree step and routes at commit a1a1edc and its ECO and sign-off at be3af4d, and gave SIGNOFF OPEN with the same four checks open. That database, release 1.1 and every hand-off view made before the nineteenth pass hold the RTL before the mend, which has four faults at the ports:

- A read among writes offered in every cycle at the full line rate is not answered until the writes stop.
- A write can reach memory up to 480 cycles after its acceptance, against 400.
- While `mem_req_ready` is low, an offered memory response can wait 246 cycles, against 200.
- A memory response that names a read whose request has not yet been transferred to memory is taken for that read, and the read is answered with poison.

The mended RTL serves the active-line table in entry order, promotes a waiting write after 160 cycles instead of 256, matches a memory response only to a read whose request has been transferred, and sends a tagged write to memory ahead of every read. The testbench has a directed case for each fault, and each fails on the RTL before the mend. The read release stays at 38 cycles. The mixed line rate is 12.01 cycles a line in the bench and 12.001 by the count of empty ring slots (12.0015 over seeds 11 to 40), against 12.04 and 12.001 (12.0011) before the mend. The write bound of 400 cycles is met in the bench with 11 cycles to spare, and is not derived.

RTL freeze is declared at commit a8e2878, with the outline of 260.82 x 173.88 um (45,351 um2) that 48% standard-cell utilization of the frozen netlist gives at 3:2. The outline has stayed fixed since. The RTL changes after freeze each have a run record with their reason. Release 1.0 was the third pass (runs/third-pass.rst) and release 1.1 the fifth (runs/fifth-pass.rst).

## Targets

The release 1.1 column comes from the fifth pass at commit 12621c2 (runs/fifth-pass.rst) and the thirteenth pass's as given above. Both hold the RTL before the mend. The last column gives the current RTL from the nineteenth pass's `make signoff` at commit c5c1485, and its slot-count line-rate figures from `make line-rate` and `make -C tests/slot_trace trace` on the same RTL. Earlier passes are in runs/. The crossing rows come from `scripts/crossings.py` on the placed database.

| Target | Required | Release 1.1 (fifth pass) | Thirteenth pass | Current RTL (nineteenth pass) | Check |
| --- | --- | --- | --- | --- | --- |
| Line rate, mixed reads and writes | at most 12.0 cycles | 12.04 bench figure, 12.001 from ring slots (missed) | 12.04 bench figure, 12.001 from ring slots (missed) | 12.01 bench figure, 12.001 from ring slots, 12.002 with one read in ten (missed) | `test=workload`, `make line-rate` |
| Line rate, reads alone and writes alone | at most 12.0 cycles | 12.000 and 12.000 from ring slots | 12.000 and 12.000 from ring slots | 12.000 and 12.000 from ring slots | `make line-rate` |
| Read release (`bench_read_release_cycles`) | at most 40 cycles | 38 | 38 | 38 | `test=read_latency` |
| Testbench on RTL and on the routed netlist | every run passes | 15 of 15, 24 of 24 gate-level items | 15 of 15, 24 of 24 gate-level items | 15 of 15, 24 of 24 gate-level items | `bench`, `gatesim` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | `coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | `mutants` |
| Die area (locked) | at most 45,351.4 um2 | 45,351 um2 | 45,351 um2 | 45,351 um2 | `goals`, `scripts/check_floorplan.py` |
| Standard cells, final database | about 50,000 placed cells (requirements); at most 115,000 in the plan, which the own check uses | 122,920 (missed against both) | 123,854 (missed against both, 2.5 times the requirements' figure) | 124,151 (missed against both) | `scripts/check_floorplan.py --size` |
| Standard-cell utilization | 48% at RTL freeze | 49.4% in the frozen outline | 50.1% in the frozen outline | 50.0% in the frozen outline | `scripts/check_floorplan.py` |
| Macro stacks and strips | at most 60% of their tracks | 49% over the second stack, every region inside | 35% over the second stack, every region inside | not measured | `scripts/crossings.py` |
| Ring and multiplier congestion | no overflow, no gcell over 90% on M2 to M5 | overflow 21, 48.3% over 90% (missed) | overflow 6, 39.7% over 90% (missed) | overflow 1 (M4), 45.6% over 90% (missed) | `scripts/congestion.py` |
| Global-route overflow after the tree | none | 933 | 707 after the repair rounds | 441 after the repair rounds, a full route and a last repair round | global route |
| Detailed route | no marker | none after the ECO | none after the ECO | none after the ECO (no marker after 16 iterations before it) | `routing` |
| Hold buffers from the tree step | reported | 3,101, none at macro inputs | 3,548, none at macro inputs | 3,329, none at macro inputs | `flow/cts.tcl` |
| Clock-pin slew at TT | at most 60 ps | 52.4 ps at clock pins, 86.6 ps at a trunk buffer (missed) | 90.1 ps at 4 clock pins, 102.0 ps at a gate (missed) | 67.9 ps at 2 clock pins, 136.3 ps at a trunk buffer (missed) | `clocks`, `make clock-report` |
| Port-register skew, every corner | at most 50 ps | 54.8, 56.8 and 56.2 ps at SS, TT and FF (missed) | 42.3, 38.5 and 37.4 ps at SS, TT and FF | 47.9, 36.0 and 33.1 ps at SS, TT and FF | `clocks`, `make clock-report` |
| Setup, func | no violation | -234.8 ps at SS (missed), met at TT (+5.5 ps) and FF | -48.0 ps at SS (missed), met at TT (+116.5 ps) and FF | -118.6 ps at SS (missed), met at TT (+51.3 ps) and FF | `slack` |
| Hold at SS and FF, both modes | no violation | met, worst +9.1 ps at FF | -1.8 ps at FF at one S-box scan link in both modes (missed) | met, worst +9.7 ps at FF | `slack` |
| Slew, capacitance and fanout | no violation | 2,223 slew pins at SS, no capacitance pin (missed) | 4 slew pins at SS, no capacitance pin (missed) | 7 slew pins at SS, no capacitance pin (missed) | `electrical` |
| Static IR drop, offsets 0 to 15 um to the M8 grid | at most 2% per rail | VDD 0.78%, VSS 0.94% at 0 um, at most 0.97% at the others | VDD 1.04%, VSS 0.85% at 0 um, at most 1.12% at the others | VDD 1.01%, VSS 1.02% at 0 um, at most 1.09% at the others | `ir`, `make ir-offsets` |
| DRC and LVS | no class of error beyond a stock block's | clean (68,430 markers in stock classes) | clean (69,115 markers in stock classes) | clean (69,826 markers in stock classes) | `drc`, `lvs` |
| Power in the sustained workload | reported | 106.7 mW | 108.7 mW | 111.3 mW | `power` |
| Clock report budgets | insertion, skew and slew within doc/spec.rst | 20 figures over (missed) | 18 figures over (missed) | 14 figures over (missed) | `make clock-report` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL in `make signoff` on clocks (port-register skew), with slack, electrical and goals open; release run SIGNOFF FAIL on slack, clocks, electrical and goals | SIGNOFF OPEN, with slack, clocks, electrical and goals open | SIGNOFF OPEN, with slack, clocks, electrical and goals open | `signoff run` |

Figures that rest on the SRAM macros use the kit's typical-only views and are estimates.

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- Setup misses by 118.6 ps at SS in the nineteenth pass (560 endpoints, 9.36 ns in all) and is met at TT and FF, against 48.0 ps in the thirteenth pass before the port mend. The worst path runs from `mem_rsp_id[4]` through a 156 ps hold buffer, which the ECO's hold repair put at the port, to `u_mem_port/match_q`. Rebuilt on the same routed database, that ECO reads -59.5 ps after its setup rounds and -99.9 ps after its hold repair, on its own estimate, and 2 of its 167 hold buffers stand on paths that miss setup. Main's ECO now keeps hold buffers off nets with under 160 ps of functional setup slack where it can, in both modes, runs six setup rounds, and swaps threshold voltages once more on the extraction of its own routes, and the tree step clocks the line-buffer macros with the registers. On the same routed database the changed ECO reads -50.3 ps after its repair on its own estimate, with none of its 167 hold buffers on a failing path. These changes have not yet been through a routed ECO, a finished layout and sign-off (runs/twentieth-pass.rst). On the routed database before the ECO, 767 of the 2,213 endpoints that miss setup are accounted for by clock skew alone, mostly macro write data and clock-gate enables, which the tree clocks early, and the others by long wires and their buffers. The two line-buffer macros, clocked about 90 ps ahead of the registers like every macro, have over 200 ps of read slack there and miss their writes by up to 99 ps, which the changed tree step addresses.
- 2 register clock pins read 67.9 ps at TT against 60, and the clock report's own budgets are missed at 14 figures, among them register insertion (628.3 ps at SS against 480) and register skew (104.6 ps at SS against 100, 66.4 ps at FF against 60). The port-register skew is met.
- 7 pins are over the slew limit at SS (worst 0.36 ns at `u_tag_check/place12476/A` against 0.32) and none over the capacitance limit.
- Setup at the global route is set by long wires across the die, such as a ring register to `u_tag_check/exit_mask_q` through long-wire buffers of 150 to 240 ps. The clock routes follow the congestion, so a channel's median arrival moves by up to 90 ps between two global routes of one netlist, and the channel trim corrects it only to within a trim step of 28 ps (runs/eighteenth-pass.rst).
- The ring and multiplier region has overflow on every global route so far (1 overflow and 45.6% of its gcells over 90% on M2 to M5 in the nineteenth pass, 6 and 39.7% in the thirteenth, 21 and 48.3% in release 1.1).
- The mixed line rate is 12.001 cycles a line by the exact count of empty ring slots (12.0015 over seeds 11 to 40), and 12.002 in the bench's phase with one read in ten: in the default run one feeder load loses the line-buffer port in both cycles of its window. The goal stays open with that cause (runs/line-rate.rst). The bench figure, which the goal reads, carries a window error.
- The nineteenth pass's final database holds 124,151 cells, about 2.5 times the requirements' figure of about 50,000 placed cells, and over the planned 115,000. The requirements name two S-box columns (a line every 24 cycles) as the fallback when trial synthesis runs large, and four columns were kept although the first synthesis gave 100,348 cells. Two columns would save about 11,700 cells, leave the design at about 1.8 times the figure, and miss both the line rate and the read bound (doc/design_review.rst), so that choice is left to you. The plan's 115,000 did not count the balance level's delay buffers or the hold buffers that it adds, and placement's slew margin adds about 2,000 buffers.
- The ECO's detailed route stops on pins without access (DRT-1231) and is run again with their cells' nets cleared. The list of such cells is kept while the routed database is unchanged, and it starts from the four cells on which the nineteenth pass's route stopped (`flow/eco_access.txt`).
- The write bound of 400 cycles rests on the bench's drain trials (at most 389 cycles) and a probe of 168 such trials that gave 396, and is not derived (doc/spec.rst, Line tables). Read tweaks go ahead of a waiting write's tag pass, and in some trials a tagged write waited 26 to 41 cycles with no memory send at all. Neither wait was traced (runs/port-priority.rst).
- The drain trials that catch the send-order fault depend on the run's earlier phases: in the bench three of ten go over the bound on the RTL before the send change. In `test=random` both readies run at 70%, so no wait qualifies for the two bounds with `mem_req_ready` high.
- Read release is 38 cycles for reads whose memory response is transferred 14 cycles or more after the memory request, and longer for faster memory (doc/spec.rst, Read release).
- Two mutants survive: a round-key macro enable stuck high, and the upper line-buffer macro enabled during a parked-tweak read. No port can show either one.
- No release has been made since release 1.1, and doc/integration.rst still gives its figures.

## Release

Release 1.1 is the final database of the fifth sign-off pass, built by `make signoff` from commit 12621c2. The release run, `signoff run signoff/kintampo_mee.toml --release` on that database in the pass's clone at commit 12621c2, gave SIGNOFF FAIL: 24 checks pass, routing, DRC, LVS, IR and the record among them, and slack, clocks, electrical rules and the line-rate goal fail. The block is not signed off, and it holds the RTL before the mend, with the four faults above. doc/integration.rst gives the figures that chip integration needs, from this release except where it says otherwise. Later passes have better figures but were not released.

Release 1.0 was the final database of the third sign-off pass (stage inputs of commit f6a9d2b, checks at 066e46b), and `make signoff` rebuilds it from commit 31eb329. Its release run gave SIGNOFF FAIL with slack, clocks, electrical rules and the line-rate goal failing (runs/third-pass.rst).

`make views` writes the hand-off views from the final database into `build/views`, and `scripts/check_views.py` reads them back. Both ran and passed in the fifth, the tenth to thirteenth and the nineteenth passes.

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
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco` | run the flow up to that stage in `build/flow`; `grt` trims the clock channels to one arrival on the global routes, repairs on them in `GRT_REPAIR` rounds, routes the whole design again, trims the channels again and repairs once more; `eco` sizes up slow leaf clock buffers and the slow drivers of slew violations, buffers the long wires of the rest, repairs setup and then hold (input-port hold with a further margin, and first with the setup-critical nets held) on the routed database, routes the changed nets, again after a pin-access stop, and swaps threshold voltages on the extraction of those routes |
| `make final`, `gds` | write the final database, DEF, netlist and GDS |
| `make views` | write the hand-off views in `build/views`: GDS, LEF, Liberty and SPEF at SS, TT and FF, the netlist with and without taps and fill, and both SDC files (doc/integration.rst) |
| `make ir-offsets` | runs the sign-off command's ir check with the feed points of the 5, 10 and 15 um offsets to the chip's M8 grid |
| `make clock-report` | reports insertion delay, skew, macro lead, port-register offset and slew of the clock tree on the final layout at every corner and mode, and fails on a figure over its budget |
| `make clock-report-cts` | the same on the clock-tree database, with parasitics estimated from placement |
| `make setup-causes` | puts each endpoint that misses setup at SS under hold buffers, clock skew, wires or logic, and counts them by unit pair, on the final database with the views' SPEF unless `CAUSE_DATABASE` and `CAUSE_SPEF` say otherwise |
| `make port-slack` | gives the worst path from or to each interface's ports at SS (setup) and FF (hold) on the final database with the views' SPEF |
| `make signoff` | rebuilds to GDS, runs `signoff run` and every check of the project's own side by side, and fails if any fails (the nineteenth pass took 5 h 22 min from an empty build folder, with 59 min of detailed route and 1 h 45 min of the ECO's route; on a machine of 15 cores at 2.0 GHz the twentieth pass took 4 h 35 min to the end of its detailed route) |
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
