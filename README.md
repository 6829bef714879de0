# Kintampo-MEE

Kintampo-MEE is a memory encryption engine with integrity protection, built as one flat hard macro (`kintampo_mee`) on the ASAP7 kit at 1.0 GHz. It sits between a mesh stop and one DDR5 channel controller. Every 64-byte line is encrypted with XTS-AES-128 under one of 32 key IDs and carries a 32-bit tag in the controller's sideband bits. Read data is released only when its tag matches, and a mismatch is answered with poison. Five AES round stages in a ring, shared by the tweak, data and tag passes, give a line every 12 cycles. Nine SRAM macros hold the round keys, the hash-key powers and 64 pending lines.

![Final database of the second sign-off pass](runs/closure-eco.png)

The picture shows the final database of the second sign-off pass, after its ECO, drawn by `scripts/layout_picture.py`: the nine macros in dark grey, the ring in red, the pending-line table in green, the active-line table in yellow, the hash unit in blue, the tag check in pink and the scheduler in purple. The first pass's layout is in runs/signoff-pass.png.

The design is not signed off. The second `make signoff` ran from a clean clone of commit 180801a through the detailed route, and its ECO, final database, views and checks ran at commit b33545c. The commits between change no input of the earlier stages but comments in the RTL, which left the netlist identical, so only the ECO and what follows ran again (runs/closure-pass.rst, runs/closure-eco.rst). The sign-off command gave SIGNOFF OPEN: 22 checks pass, DRC and LVS among them, and routing, slack, clocks, electrical rules and the line-rate goal are open. Of the project's own checks, size, congestion, line rate and the clock report fail. Main has since changed synthesis (the tweak generator is flattened), the floorplan (a 0.48 um gap under each top macro), the scan stitch (every chain ends beside its scan output), the clock tree (a balance level of delay buffers) and the ECO (estimated wires for changed nets, threshold-voltage swaps only for setup, hold repair in shift mode). A third `make signoff` of those changes had reached its ECO when this README was written. Its global route after the tree gave 659 overflow and region overflow 8, its detailed route left one M2 marker and none at the stack abutments, and its routed database gave -363.0 ps of setup and -36.8 ps of hold at SS before the ECO, against -490.3 ps and -61.9 ps in the second pass (runs/third-pass.rst, runs/stack-gap.rst, runs/clock-balance.rst, runs/eco-estimates.rst).

RTL freeze is declared at commit a8e2878, with the outline of 260.82 x 173.88 um (45,351 um2) that 48% standard-cell utilization of the frozen netlist gives at 3:2. The outline has stayed fixed since. The RTL changes after freeze, the hash feed and three feeder and line-buffer changes, each have a run record with their reason.

## Targets

The first-pass column comes from one `make signoff` on a clean clone of commit baa0231, brought to b38ca4d during its placement (runs/signoff-pass.rst). The current column comes from the second pass's `make signoff` (180801a through the route, b33545c from the ECO on; runs/closure-eco.rst), except the two line-rate rows and read release, which come from `make line-rate` and the bench in that run.

| Target | Required | First pass | Current | Check |
| --- | --- | --- | --- | --- |
| Line rate, mixed reads and writes | at most 12.0 cycles | 12.02 (missed) | 12.04 bench figure, 12.001 from ring slots (missed) | `test=workload`, `make line-rate` |
| Line rate, reads alone and writes alone | at most 12.0 cycles | 12.00 and 12.00 | 12.000 and 12.000 from ring slots | `make line-rate` |
| Read release (`bench_read_release_cycles`) | at most 40 cycles | 37 | 38 | `test=read_latency` |
| Testbench on RTL and on the routed netlist | every run passes | 15 of 15, 24 of 24 gate-level items | 15 of 15, 24 of 24 gate-level items | `bench`, `gatesim` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | `coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | 29 of 30, 19 of 20 | `mutants` |
| Die area (locked) | at most 45,351.4 um2 | 45,351 um2 | 45,351 um2 | `goals`, `scripts/check_floorplan.py` |
| Standard cells, final database | at most 115,000 (planned) | 118,650 (missed) | 118,447 (missed) | `scripts/check_floorplan.py --size` |
| Standard-cell utilization | 48% at RTL freeze | 48.5% | 49.7% in the frozen outline | `scripts/check_floorplan.py` |
| Macro stacks and strips | at most 60% of their tracks | 67% over the second stack | 51% over the second stack, every region inside | `scripts/crossings.py` |
| Ring and multiplier congestion | no overflow, no gcell over 90% on M2 to M5 | overflow 192, 61.1% over 90% (missed) | overflow 24, 47.4% over 90% (missed) | `scripts/congestion.py` |
| Global-route overflow after the tree | none | 17,539 | 1,436 | global route |
| Detailed route | no marker | 86,187 after one pass (missed) | 3 M4 spacing markers (missed) | `routing` |
| Hold buffers from the tree step | reported | 4,601, 96 at macro inputs | 2,643, none at macro inputs | `flow/cts.tcl` |
| Clock-pin slew at TT | at most 60 ps | 480 ps (missed) | 82.9 ps at register pins, 182.4 ps at a trunk buffer (missed) | `clocks`, `make clock-report` |
| Port-register skew, every corner | at most 50 ps | 141 ps at SS (missed) | 94 ps at SS (missed) | `clocks`, `make clock-report` |
| Setup at SS, func | no violation | -589.3 ps (missed) | -848.1 ps after the ECO, -490.3 ps before it (missed) | `slack` |
| Hold at SS and FF, both modes | no violation | -183.3 ps (missed) | -32.4 ps at SS in shift, -0.3 ps at FF in func (missed) | `slack` |
| Slew, capacitance and fanout | no violation | 6,214 slew pins (missed) | 4,759 slew and 5 capacitance pins at SS (missed) | `electrical` |
| Static IR drop, offsets 0 to 15 um to the M8 grid | at most 2% per rail | VSS 2.18% (missed) | VDD 0.67%, VSS 0.66% at 0 um, at most 0.68% at the others | `ir`, `make ir-offsets` |
| DRC and LVS | no class of error beyond a stock block's | 2,587 DRC markers, 3,135 shorts (missed) | clean (67,662 markers in stock classes) | `drc`, `lvs` |
| Power in the sustained workload | reported | 102.5 mW, 53.8 mW in the macros | 101.7 mW, 53.7 mW in the macros | `power` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN | SIGNOFF OPEN (see Open items) | `signoff run` |

Figures that rest on the SRAM macros use the kit's typical-only views and are estimates.

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- Setup misses by 848 ps at SS on the final database. The worst paths run from the ring exit through the active-line table, whose cells lie in two clumps at the west and east edges, two stacks apart. The placer keeps other cells out of the 40% round-stage fences, which leaves the second channel's own units over 90% dense, so about 1,100 um2 of them spill to the edges. Four trial floorplans did not cure it, and the next floorplan has to be planned whole, with a one-rectangle fence for every unit group (runs/channel-density.rst). The ECO timed its changed nets without wire and made setup worse than the routed database's -490 ps (runs/closure-eco.rst). With estimated wires it still ended at -709 ps, because the buffers that it put on long nets were routed around the congestion, and the ECO now repairs setup by threshold-voltage swaps only, which gave -433 ps on the same routes (runs/eco-estimates.rst).
- Hold misses by 32 ps in the shift mode (`scan_en` to scan-enable pins, which the ECO now repairs in shift mode) and by 0.3 ps at one functional endpoint, and 4,759 pins are over the slew limit, two thirds of them inside the unused halves of the tweak generator, which synthesis now removes (runs/tweak-flatten.rst).
- The clock tree misses the port-register skew (94 ps at SS), the clock-pin slew (82.9 ps at TT on the spread tweak registers' leaf nets, 182.4 ps at the east trunk's input) and the insertion and skew budgets of the specification (runs/closure-eco.rst). A balance level of delay buffers now brings every clock figure inside its budget on the clock-tree database of main's netlist, at the cost of about 2,700 delay buffers and 700 more hold buffers (runs/clock-balance.rst), not yet routed.
- Three M4 spacing markers stay where each top macro's first data pin meets the key macro below. The floorplan now leaves a 0.48 um gap there, which has not yet been routed. A 2.16 um gap snapped the key pairs a step lower and quadrupled the global-route overflow after the tree (2,970 against 692, runs/stack-gap.rst).
- The ring and multiplier region still has 24 overflow and 47.4% of its gcells over 90% on M2 to M5 in the second pass. Main's netlist with the 0.48 um gap gave 692 overflow after the tree, region overflow 6 and 46.8% of region gcells over 90% (runs/stack-gap.rst), not yet routed.
- The mixed line rate is 12.001 cycles a line by the exact count of empty ring slots: in the default run one feeder load loses the line-buffer port in both cycles of its window. Three changes took the loss from 14.2 slots a run to about one, and the goal stays open with that cause (runs/line-rate.rst). The bench figure, which the goal reads, carries a window error.
- The final database holds 118,447 cells against the planned 115,000, since the plan counted neither the tree's 1,392 gate clones nor the ECO's buffers.
- Read release is 38 cycles for reads whose data arrives 13 cycles or more after the request, and longer for faster memory (doc/spec.rst, Read release).
- Two mutants survive: a round-key macro enable stuck high, and the upper line-buffer macro enabled during a parked-tweak read. No port can show either one.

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
| `make model` | runs the Murphi models of the ordering protocol and the scheduler pipeline (outside CI, about six minutes) |
| `make model-bugs` | shows that the Murphi models catch their seeded faults |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco` | run the flow up to that stage in `build/flow`; `eco` sizes up slow clock drivers, repairs timing on the routed database and routes the changed nets, again after a pin-access stop |
| `make final`, `gds` | write the final database, DEF, netlist and GDS |
| `make views` | write the hand-off views in `build/views`: GDS, LEF, Liberty and SPEF at SS, TT and FF, the netlist with and without taps and fill, and both SDC files (doc/integration.rst) |
| `make ir-offsets` | runs the sign-off command's ir check with the feed points of the 5, 10 and 15 um offsets to the chip's M8 grid |
| `make clock-report` | reports insertion delay, skew, macro lead, port-register offset and slew of the clock tree on the final layout at every corner and mode, and fails on a figure over its budget |
| `make clock-report-cts` | the same on the clock-tree database, with parasitics estimated from placement |
| `make port-slack` | gives the worst path from or to each interface's ports at SS (setup) and FF (hold) on the final database with the views' SPEF |
| `make signoff` | rebuilds to GDS, runs `signoff run` and every check of the project's own side by side, and fails if any fails (six hours or more; in the second pass the detailed route took 1 h 46 min and the ECO's route 1 h 06 min) |
| `make congestion` | reports the ring and multiplier region's global-route figures |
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
