# Gather-scatter unit

The gather-scatter unit (GSU) sits between the tensor cores and one DRAM channel of a
logic-on-DRAM base die. It takes request beats of eight 32-bit element indices, groups the
elements by 256-byte DRAM row, and reads or writes each row once, with the elements
returned to their lanes in request order. It is a hard macro in ASAP7 at 1.06 GHz with
14 SRAM macros, closed with spare cells as the A stepping (level `gsu`) and respun in
metal only as the B stepping (level `gsu_b`).

![Routed layout](runs/07_power_grid_and_eco.png)

The picture shows the routed L outline (run 07): the north-east notch is left to the
channel controller, the eight bank macros lie along the south arm, the index queue in the
west arm and the four reorder macros at the west edge.

## Targets and results

The design is **not signed off**. The routed pass of run 07 on the frozen RTL reached GDS and a
whole `signoff run` in `func` and `shift`, which ended in SIGNOFF FAIL: setup in `shift`, slew on
the scan enable and one routing fault still fail, each with a row in `signoff/pending`, and the
other rows that run found stale are removed. Figures are from the runs named in the last column,
whose records in `runs/` give their commits.

| Target | Limit | Result | From |
|---|---|---|---|
| Sequential gather stream | at least 1000 beats per 1000 cycles | 1000 | run 07 |
| Drain latency, last data beat to last response | at most 12 cycles | 11 | run 07 |
| Sequential scatter stream | half rate (model: 500) | 505 | run 07 |
| Bench, coverage, mutants | pass; 90% of lines and branches; 85% and 70% | pass; 100% and 100%; 90% | run 07 |
| Gate simulation, synthesized and final netlist | pass | pass (24 items) | run 07 |
| Equivalence, final to synthesized netlist | pass | pass | run 07 |
| Final netlist against the RTL | pass | pass, 11,257 registers | run 07 |
| Setup at SS, `func`, extracted | 0 | +3.2 ps | run 07 |
| Setup at SS, `shift` | 0 | -334 ps on `scan_en`, 1,035 endpoints | run 07 |
| Hold, every mode and corner | 0 | +0.5 ps at FF | run 07 |
| Slew | Liberty's | 61 pins over at SS, on the scan enable | run 07 |
| Clock-pin slew at TT | at most 60 ps | 36.2 ps | run 07 |
| Clock skew at the flops (own check) | at most 47 ps | 82.4 ps at SS, 48.9 ps at FF | run 07 |
| Clock insertion (own check) | at most 400 ps | 290.7 ps at SS | run 07 |
| Static IR drop | at most 2% per rail | 1.63% on VDD, 1.13% on VSS | run 07 |
| Routing, DRC, LVS | clean | 1 M4 spacing fault; DRC and LVS pass | run 07 |
| Power on the workload | (figure) | 94.8 mW at TT | run 07 |
| Die (outline goal, derived at freeze) | 205.2 um box, 110.16 um notch, 42,107 um2 | 42,107 um2 | run 07 |
| Cells | at most 100,000; planned about 50,000 placed | 79,544 and taps | run 07 |
| Utilization over the L (own check) | band 48% to 62% | 49.9% at the start, 56.2% routed | run 07 |
| SLVT share of cells (own check) | at most 32% | 11.7% | run 07 |
| Spare cells (own check) | at least 2.5% of cell area, a group within 20 um | 3.11%, 18.4 um, spare flops on both clocks and in the chains | run 07 |
| Scan chains (own checks) | 24 chains of at most 700, shift through every chain | 24 chains of at most 491; shift passes on the final netlist | run 07 |
| Four-state reset simulation (own check) | no control output unknown | pass | run 07 |
| Protocol and pipeline models, A and B | pass | pass (6 runs) | `make model` |
| Sign-off of `gsu` and `gsu_b` | SIGNOFF PASS | `gsu` fails (run 07), `gsu_b` not started | |

ENTRIES is 16: at 32 the netlist has 84,367 cells, about 101,000 placed, above the
ceiling (run 01). No value from 16 to 32 reaches about 50,000 placed cells; that gap is open.

The RTL is frozen at commit 593d38b (the specification, section RTL freeze). The outline
derived from its netlist at 50% starting utilization is a 200.88 um core box with a 110.16 um
notch, in a 205.2 um die whose bounding box of 42,107 um2 is the goal on `die_area_um2`
(the specification, section Outline). The locked limits do not hold that goal yet.

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with slang, Verilator, Icarus
Verilog, KLayout and, for `make model` only, Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The landing test: `signoff run signoff/gsu.toml --only lock,design,bench,mutants,coverage`, synthesis, the own stages through timing-driven placement and scan stitching (which stop on an illegal or unplanned macro, an untapped row or an unconnected supply pin), `signoff run --early` on the placed database (which fails on an unconstrained endpoint or an SDC name that matches nothing), the floorplan and scan check, the four-state reset simulation and the scan shift simulation, each with its failing cases. `.ci/run` installs the packages and calls it; on 15 cores it took 23 minutes at commit ceb09b3. |
| `make signoff` | Every stage to GDS and the hand-off views, then the whole `signoff run` with `--record` (report in `build/signoff/gsu/`, figures in `runs/signoff.csv`) and the own checks on the final database: floorplan and scan, clock report and its failing case, scan shift simulation of the final netlist, reset simulation. In run 07 the stages took 1 h 45 min, the sign-off run 36 min and the own checks 10 min on 15 cores. It fails while anything is open. |
| `make bench`, `make mutants`, `make coverage` | Single sign-off checks on the RTL. |
| `make synth` | ORFS synthesis to `build/gsu/1_synth.v`. |
| `make floorplan`, `make place`, `make stitch`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | The own Tcl stages in `flow/stages/`, each saving a database in `build/gsu/`; a stage reruns only when the content of its inputs changes. `make eco` swaps thresholds on the routed database to mend the last setup and hold misses without moving a wire. Routing and the ECO run on 8 threads, the other stages on 4. |
| `make views` | The hand-off views in `build/gsu/views/`: Liberty models at SS and FF (one corner a session), the abstract LEF, the SDC, and copies of the GDS, netlist and SPEF. |
| `make check-floorplan` | Holds the stitched design to the floorplan, scan and spare targets. |
| `make check-reset`, `make check-scan` | The four-state reset simulation of the RTL (Icarus) and the scan shift simulation through every chain (Icarus with the kit's cell models). |
| `make clock-report` | Skew, insertion delay and SRAM clock offsets at SS and FF (`CLOCK_DB=` names the database). |
| `make unit` | Unit benches of single modules in `tests/unit/`. |
| `make model` | The Murphi models (outside CI, about 10 minutes). |

`build/` may be a link to a folder outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gsu.sv` is the top. |
| `tb/` | The top-level bench, its reference model and channel, core and register models; `tb/models/` holds the macro models. |
| `constraints/` | SDC for `func` and `shift`, by clock and interface. |
| `flow/` | ORFS synthesis settings and the own stages after synthesis. |
| `model/` | Murphi models of the ordering protocol and the pipeline. |
| `signoff/` | Sign-off configuration and the locked limits. |
| `scripts/` | The project's own checks (floorplan and scan, clocks), the timing report by unit, the layout picture and the feed point generator for the sign-off configuration. |
| `tests/` | Unit benches, the reset and scan simulations, and the failing cases of the own checks (`tests/cases/`). |
| `doc/` | Specification, interface with the integration notes, and design review. |
| `runs/` | The table of runs and a record of each run that decided something. |

## Open items

Every miss of the sign-off run has a row in `signoff/pending` with its figure. From run 07:

- The scan enable reaches its 12,109 loads through a chain of about 20 buffers in series,
  built by placement repair, behind 16 hold buffers that shift repair added. That gives -334 ps
  of setup in `shift` and the 61 slew misses. A balanced tree built by script after the gate
  copies met setup and hold in `shift` on placement estimates (run 07, Diagnosis); it is not in
  the flow yet.
- Clock skew at the flops is 82.4 ps at SS against the project's 47 ps: free flops arrive from
  208 ps, gated ones up to 291 ps. The threshold ECO closed setup in `func` in spite of it.
- One M4 spacing fault at an index queue macro's pin edge, at the same place in runs 06 and 07.
- The placed cell count, about 80,000 with hold buffers, is above the planned 50,000.
- Clock-pin slew has no own check, because the SDC sets no clock-path slew limit; sign-off's
  `clocks` check reads it.
- `runs/signoff.csv` is written by `signoff run --record` (the `signoff-run` target) and holds
  run 07's figures, which the next run's `record` check compares against.
