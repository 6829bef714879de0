# Kintampo-MEE

Kintampo-MEE is a memory encryption engine with integrity protection, built as one flat hard macro (`kintampo_mee`) on the ASAP7 kit at 1.0 GHz. It sits between a mesh stop and one DDR5 channel controller. Every 64-byte line is encrypted with XTS-AES-128 under one of 32 key IDs and carries a 32-bit tag in the controller's sideband bits. Read data is released only when its tag matches, and a mismatch is answered with poison. Five AES round stages in a ring, shared by the tweak, data and tag passes, give a line every 12 cycles. Nine SRAM macros hold the round keys, the hash-key powers and 64 pending lines.

![Second sign-off pass](runs/closure-pass.png)

The picture shows the routed layout of the second sign-off pass before its ECO, drawn from that database by `scripts/layout_picture.py`: the nine macros in dark grey, the ring in red, the pending-line table in green, the active-line table in yellow, the hash unit in blue, the tag check in pink and the scheduler in purple. The first pass's layout is in runs/signoff-pass.png.

The design is not signed off. The first `make signoff` ran from a clean checkout to GDS and ended with SIGNOFF OPEN (runs/signoff-pass.rst). Its misses led to the closure changes below, and a second `make signoff` of them, on a clean clone of commit 180801a, has run through the detailed route. Its ECO was still routing when this page was written, so the routed database before the ECO was judged by the sign-off command on its own: DRC and LVS are clean, three router markers are left, and slack, clocks, electrical rules and the line-rate goal are open (runs/closure-pass.rst).

RTL freeze is declared at commit a8e2878, with the outline of 260.82 x 173.88 um (45,351 um2) that 48% standard-cell utilization of the frozen netlist gives at 3:2. The outline has stayed fixed since. The RTL changes after freeze, the hash feed and three feeder and line-buffer changes, each have a run record with their reason.

## Targets

The first-pass column comes from one `make signoff` on a clean clone of commit baa0231, brought to b38ca4d during its placement (runs/signoff-pass.rst). The current column names the run of each figure: the second pass (180801a, runs/closure-pass.rst), the bench and `make line-rate` runs of the merged RTL (runs/line-rate.rst, runs/hash-stream.rst), and the IR runs of the new grid on the first pass's cells (runs/ir-grid.rst).

| Target | Required | First pass | Current | Check |
| --- | --- | --- | --- | --- |
| Line rate, mixed reads and writes | at most 12.0 cycles | 12.02 (missed) | 12.04 bench figure, 12.001 from ring slots (missed) | `test=workload`, `make line-rate` |
| Line rate, reads alone and writes alone | at most 12.0 cycles | 12.00 and 12.00 | 12.000 and 12.000 from ring slots | `make line-rate` |
| Read release (`bench_read_release_cycles`) | at most 40 cycles | 37 | 38 | `test=read_latency` |
| Testbench on RTL and on the routed netlist | every run passes | 15 of 15, 24 of 24 gate-level items | 15 of 15, 24 of 24 gate-level items | `bench`, `gatesim` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | `coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | 29 of 30, 19 of 20 | `mutants` |
| Die area (locked) | at most 45,351.4 um2 | 45,351 um2 | 45,351 um2 | `goals`, `scripts/check_floorplan.py` |
| Placed cells, final database | at most 115,000 (planned) | 118,650 (missed) | 111,594 placed, 116,944 after the clock tree (missed) | `scripts/check_floorplan.py --size` |
| Standard-cell utilization | 48% at RTL freeze | 48.5% | 49.7% in the frozen outline | `scripts/check_floorplan.py` |
| Macro stacks and strips | at most 60% of their tracks | 67% over the second stack | 51% over the second stack, every region inside | `scripts/crossings.py` |
| Ring and multiplier congestion | no overflow, no gcell over 90% on M2 to M5 | overflow 192, 61.1% over 90% (missed) | overflow 24, 47.4% over 90% (missed) | `scripts/congestion.py` |
| Global-route overflow after the tree | none | 17,539 | 1,436 | global route |
| Detailed route | no marker | 86,187 after one pass (missed) | 3 M4 spacing markers after 64 passes (missed) | `routing` |
| Hold buffers from the tree step | reported | 4,601, 96 at macro inputs | 2,643, none at macro inputs | `flow/cts.tcl` |
| Clock-pin slew at TT | at most 60 ps | 480 ps (missed) | 82.6 ps, routed (missed) | `clocks`, `make clock-report` |
| Port-register skew, every corner | at most 50 ps | 141 ps at SS (missed) | 100 ps at SS, routed (missed) | `clocks`, `make clock-report` |
| Setup at SS, func | no violation | -589.3 ps (missed) | -490.3 ps, routed, before the ECO (missed) | `slack` |
| Hold at SS and FF, both modes | no violation | -183.3 ps (missed) | -61.9 ps at FF, routed, before the ECO (missed) | `slack` |
| Static IR drop, offsets 0 to 15 um to the M8 grid | at most 2% per rail | VSS 2.18% (missed) | 0.69% at the 0 um offset, routed; VDD 1.31%, VSS 1.08% at the worst offset on the first pass's cells | `ir`, `make ir-offsets` |
| DRC and LVS | no class of error beyond a stock block's | 2,587 DRC markers, 3,135 shorts (missed) | clean, routed (64,027 markers in stock classes) | `drc`, `lvs` |
| Power in the sustained workload | reported | 102.5 mW, 53.8 mW in the macros | 101.0 mW, 53.7 mW in the macros | `power` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN | SIGNOFF FAIL on the routed database before its ECO (see Open items) | `signoff run` |

Figures that rest on the SRAM macros use the kit's typical-only views and are estimates.

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- The second pass's routed database, before its ECO, misses setup by 490 ps at SS and hold by 62 ps at FF, has 6,447 pins over the slew limit and three M4 spacing markers between the macros of the first stack. The setup miss is the enable of an active-line clock gate whose clones the new tree spreads over the die, and the hold misses are scan links of the mesh response register. The ECO on that database was still routing. Its verdict counts failures that are the run's own: gatesim, size and equiv lacked the synthesized netlist in the development folder, and all three passed when run again alone, DRC and LVS fail only because their pending rows were still listed, and the record check compares against the first pass's figures (runs/closure-pass.rst).
- The ring and multiplier region still has 24 overflow and 47.4% of its gcells over 90% on M2 to M5.
- The clock tree for the floorplan meets the TT slew bar and needs 2,643 hold buffers, none at the macros, but its early port clusters put port registers 83 ps before the mean at SS, against the 50 ps bar, and the register skew misses its budget (runs/clock-tree.rst).
- The mixed line rate is 12.001 cycles a line by the exact count of empty ring slots: in the default run one feeder load loses the line-buffer port in both cycles of its window. Three changes took the loss from 14.2 slots a run to about one, and the goal stays open with that cause (runs/line-rate.rst). The bench figure, which the goal reads, carries a window error.
- The planned size of 115,000 cells did not count the tree's 1,392 clock-gate clones, so the second pass holds 116,944 cells after its tree.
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
| `make signoff` | rebuilds to GDS, runs `signoff run` and every check of the project's own side by side, and fails if any fails (five hours or more; the detailed route alone took 1 h 46 min in the second pass) |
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
