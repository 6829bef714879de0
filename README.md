# Kintampo-MEE

Kintampo-MEE is a memory encryption engine with integrity protection, built as one flat hard macro (`kintampo_mee`) on the ASAP7 kit at 1.0 GHz. It sits between a mesh stop and one DDR5 channel controller. Every 64-byte line is encrypted with XTS-AES-128 under one of 32 key IDs and carries a 32-bit tag in the controller's sideband bits. Read data is released only when its tag matches, and a mismatch is answered with poison. Five AES round stages in a ring, shared by the tweak, data and tag passes, give a line every 12 cycles. Nine SRAM macros hold the round keys, the hash-key powers and 64 pending lines.

![First pass](runs/first-pass.png)

The picture shows the first pass (the netlist of commit 2ef0079) after the clock tree and global route, drawn from its database by `scripts/layout_picture.py`: the nine macros in dark grey, the ring in red, the pending-line table in green, the active-line table in yellow, the hash unit in blue, the tag check in pink and the scheduler in purple.

The design is not signed off. The specification, RTL, testbench, reference model, ordering models and the flow scripts from synthesis to GDS, hand-off views and `make signoff` are in place, but the stages after the detailed route have run only on development databases. A first dirty pass went through the clock tree, the global route and one detailed-route pass, and stopped at filler insertion before a routed database was written, so there is no GDS and no sign-off run on a routed layout yet (runs/first-pass.rst). That pass used the RTL as it stood before the pending-line and active-line tables were rewritten. The rewrite cut 22,400 cells at synthesis and has been placed, clocked and globally routed, but not detailed-routed. RTL freeze is not declared, because the line rate and the congestion target still call for changes.

## Targets

Rows marked 1aa7cdf come from one run of `make test` on a clean checkout of commit 1aa7cdf, the current RTL. Rows marked "pass" come from the first pass: the netlist of commit 2ef0079 with the flow scripts of commit 47cd072, run stage by stage as runs/first-pass.rst describes.

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| Line rate, mixed reads and writes (`bench_line_interval_cycles`) | at most 12.0 cycles | 12.02 (missed) | 1aa7cdf, `test=workload` |
| Line rate, reads alone and writes alone | at most 12.0 cycles | 12.0 and 12.0 | 1aa7cdf, `test=workload` |
| Read release (`bench_read_release_cycles`) | at most 40 cycles | 37 | 1aa7cdf, `test=read_latency` |
| Testbench | every run passes | 15 of 15 | 1aa7cdf, `signoff run --only bench` |
| Coverage | 90% of lines and branches | 100% and 100% | 1aa7cdf, `signoff run --only coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | 1aa7cdf, `signoff run --only mutants` |
| Placed cells | about 50,000 (25% band 62,500) | 107,120 (missed) | 1aa7cdf, `make ci-flow` |
| Placed setup WNS at SS, ideal clock | -50 ps or better | +3.4 ps | 1aa7cdf, `make ci-flow` |
| SLVT share | at most 35% of cells | 21.8% | 1aa7cdf, `make ci-flow` |
| Standard-cell utilization at floorplan | 48% | 48.5%, outline 260.82 x 173.88 um (3:2) | 1aa7cdf, `make ci-flow` |
| Scan | 16 chains over every flop | 16 chains of 979 to 980 flops | 1aa7cdf, `make ci-flow` |
| Constraints and taps at every corner and mode | `signoff --early` passes | passed | 1aa7cdf, `make early` |
| Setup WNS after the clock tree, SS | no violation | -31.0 ps | 1aa7cdf netlist, runs/first-pass.rst |
| Ring and multiplier congestion | no overflow, no gcell over 90% on M2 to M5 | region overflow 37, 51.1% of gcells over 90% (missed) | pass, `scripts/congestion.py` |
| Setup and hold at SS and FF, global-routed wires, before repair | no violation | setup -973.8 ps, hold -415.8 ps (missed) | pass, `flow/grt.tcl` |
| Detailed route | no marker | 106,304 markers after one router pass (missed); the stage then stopped at filler insertion | pass, runs/first-pass.rst |
| Sign-off on the routed GDS: timing with extracted parasitics, clocks, IR drop, power, DRC, LVS | SIGNOFF PASS | not run: no routed database was written | runs/first-pass.rst |
| Four-state reset, scan shift and scan capture (`make reset-x`, `scan-shift`, `scan-capture`) | no unknown control output; every chain shifts; no unknown captured bit | passed on the clock-tree netlist of the pass; not run on a final netlist | commits a240912 and 57ae132 |

Figures that rest on the SRAM macros use the kit's typical-only views and are estimates.

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- The mixed line rate is 12.02 cycles against 12.0. Reads alone and writes alone reach 12.0.
- The placed count is 107,120 against the planned 50,000. The table rewrite took it down from 127,413, and the tables still take about 31,900 cells at synthesis. Two S-box columns would miss the line rate and the read bound, so four are kept (doc/design_review.rst, DR-5).
- The global route does not reach its congestion target, and smaller logic at the same utilization did not help (runs/first-pass.rst). The router's overflow passes are capped at 10, and the repair on routed wires is slow on this design.
- The clock tree's leaves behind some clock gates span about 100 um, because the registers of one gate are placed near the logic that reads them. On estimated wires their slew at TT reaches about 150 ps, against the 60 ps that sign-off allows, and the registers' clock arrivals spread over about 200 ps. Sign-off has not judged a routed tree yet.
- The first pass stopped after its detailed route, at filler insertion, before it wrote a database. The flow now saves the routed database first and gives fillers of every threshold flavour. The GDS, the hand-off views and the sign-off run on a routed layout have not been made. `make signoff` has not been run from a clean checkout.
- A review of the ten-entry active-line table and its shared tweak bus found two medium and five low faults in how the specification states them (doc/design_review.rst, R3-1 to R3-7). All are open, and R3-1 (a read's tweak that leaves the ring as its data arrives) needs a directed run.
- RTL freeze is not declared, and doc/spec.rst gives no frozen outline. The current netlist gives an outline of 260.82 x 173.88 um at 48% utilization.
- Two mutants survive: a round-key macro enable stuck high, which no port can show, and the line buffer's early feed, which costs only a few cycles within every stated limit.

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
| `make model` | runs the Murphi models of the ordering protocol and the scheduler pipeline (outside CI, about six minutes) |
| `make model-bugs` | shows that the Murphi models catch their seeded faults |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route` | run the flow up to that stage in `build/flow` |
| `make final`, `gds` | write the final database, DEF, netlist and GDS |
| `make views` | write the hand-off views in `build/views`: GDS, LEF, Liberty and SPEF at SS, TT and FF, the netlist and both SDC files |
| `make clock-report` | reports insertion delay, skew and slew of the clock tree at every corner and mode |
| `make signoff` | rebuilds to GDS, runs `signoff run` and every check of the project's own, and fails if any fails (several hours) |
| `make congestion` | reports the ring and multiplier region's global-route figures |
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
| `tests/` | model tests, datapath unit tests, scan and reset simulations, generated known-answer cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, final, GDS and view scripts |
| `scripts/` | the flow's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, ordering models and the design review table |
| `runs/` | the runs table and a record of each run that decided something |
