# Gather-scatter unit

The gather-scatter unit (GSU) sits between the tensor cores and one DRAM channel of a
logic-on-DRAM base die. It takes request beats of eight 32-bit element indices, groups the
elements by 256-byte DRAM row, and reads or writes each row once, with the elements
returned to their lanes in request order. It is a hard macro in ASAP7 at 1.06 GHz with
14 SRAM macros, closed with spare cells as the A stepping (level `gsu`) and respun in
metal only as the B stepping (level `gsu_b`).

![Routed layout](runs/06_first_routed_pass.png)

The picture shows the routed L outline (run 06): the north-east notch is left to the
channel controller, the eight bank macros lie along the south arm, the index queue in the
west arm and the four reorder macros at the west edge.

## Targets and results

The design is **not signed off**. The first routed pass (run 06) reached GDS and a whole
`signoff run` in `func` and `shift`, which ended in SIGNOFF FAIL with every miss listed
in `signoff/pending`. Figures are from the runs named in the last column, whose records
in `runs/` give their commits; the routed pass is on the RTL before the change of run 05.

| Target | Limit | Result | From |
|---|---|---|---|
| Sequential gather stream | at least 1000 beats per 1000 cycles | 1000 | bench `+test=workload` |
| Drain latency, last data beat to last response | at most 12 cycles | 11 | bench `+test=latency` |
| Sequential scatter stream | half rate (model: 500) | 505 | bench `+test=workload` |
| Bench, coverage, mutants | pass; 90% of lines and branches; 85% and 70% | pass; 100% and 100%; 27 of 30 and 20 of 20 | run 06 |
| Gate simulation, synthesized and final netlist | pass | pass (24 items) | run 06 |
| Equivalence, final to synthesized netlist | pass | pass | run 06 |
| Final netlist against the RTL | pass | fail: 194 RTL registers without a partner | run 06 |
| Setup at SS, `func`, extracted | 0 | WNS -41.3 ps, TNS -13.08 ns, 1,073 endpoints | run 06 |
| Setup at SS, `shift` | 0 | -229 ps on `scan_en` | run 06 |
| Hold, every mode and corner | 0 | -13.0 ps, one endpoint (`scan_in[20]`) | run 06 |
| Slew | Liberty's | 187 pins over, on `scan_en` | run 06 |
| Clock skew at the flops (own check) | at most 47 ps | 92.9 ps at SS, 66.9 ps at FF | run 06 |
| Clock insertion (own check) | at most 400 ps | 345 ps at SS | run 06 |
| Clock-pin slew at TT | at most 60 ps | 74.8 ps at 441 of 11,388 pins | run 06 |
| Routing, DRC, LVS | clean | 1 M4 spacing fault; DRC and LVS pass | run 06 |
| Static IR drop | at most 2% per rail | 9.5% on each rail | run 06 |
| Cells | at most 100,000; planned about 50,000 placed | 79,865 and 5,194 taps in the final database | run 06 |
| Utilization over the L (own check) | band 48% to 62% | 49.5% at the start, 55.5% routed | run 06 |
| SLVT share of cells (own check) | at most 32% | 8.6% | run 06 |
| Spare cells (own check) | at least 2.5% of cell area, a group within 20 um | 3.17%, 18.5 um, spare flops on both clocks and in the chains | run 06 |
| Scan chains (own checks) | 24 chains of at most 700, shift through every chain | 24 chains of at most 492; shift passes on the final netlist | run 06 |
| Four-state reset simulation (own check) | no control output unknown | pass | run 06 |
| Protocol and pipeline models, A and B | pass | pass (6 runs) | `make model` |
| Sign-off of `gsu` and `gsu_b` | SIGNOFF PASS | `gsu` fails (run 06), `gsu_b` not started | |

ENTRIES is 16: at 32 the netlist has 84,367 cells, about 101,000 placed, above the
ceiling (run 01). No value from 16 to 32 reaches about 50,000 placed cells; that gap is open.

The RTL is not frozen. Run 05 changed the enables of the three clock gates at the head of
the pipeline after the clock tree showed them 190 to 230 ps short, and the routed pass
has not been repeated on that RTL. The outline for the limits is therefore not derived
yet; the floorplan stage's sizing gives a core box of 203.04 um for the current RTL.

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with slang, Verilator, Icarus
Verilog, KLayout and, for `make model` only, Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The landing test: `signoff run signoff/gsu.toml --only lock,design,bench,mutants,coverage`, synthesis, the own stages through timing-driven placement and scan stitching (which stop on an illegal or unplanned macro, an untapped row or an unconnected supply pin), `signoff run --early` on the placed database (which fails on an unconstrained endpoint or an SDC name that matches nothing), the floorplan and scan check, the four-state reset simulation and the scan shift simulation, each with its failing cases. `.ci/run` installs the packages and calls it; on 15 cores it took 33 minutes at commit 8cc8b87. |
| `make signoff` | Every stage to GDS, then the whole `signoff run` (report in `build/signoff/gsu/`) and the own checks on the final database: floorplan and scan, clock report and its failing case, scan shift simulation of the final netlist, reset simulation. It takes about three hours and fails while anything is open. |
| `make bench`, `make mutants`, `make coverage` | Single sign-off checks on the RTL. |
| `make synth` | ORFS synthesis to `build/gsu/1_synth.v`. |
| `make floorplan`, `make place`, `make stitch`, `make cts`, `make route`, `make final`, `make gds` | The own Tcl stages in `flow/stages/`, each saving a database in `build/gsu/`; a stage reruns only when the content of its inputs changes. Routing runs on 8 threads, the other stages on 4. |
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
| `scripts/` | The project's own checks (floorplan and scan, clocks), the timing report by unit and the layout picture. |
| `tests/` | Unit benches, the reset and scan simulations, and the failing cases of the own checks (`tests/cases/`). |
| `doc/` | Specification, interface and design review. |
| `runs/` | The table of runs and a record of each run that decided something. |

## Open items

Every miss of the sign-off run has a row in `signoff/pending` with its figure. The main
ones and their causes, from run 06:

- Clock skew of about 93 ps between gated and free flops, which leaves 1,073 setup misses
  in `func` (-41 ps) and took 7,599 hold buffers. The cloned-gate balancing misses free
  flops outside the leaf clusters it trims.
- `scan_en` was never repaired after the gate copies were added, which gives the slew
  misses and -229 ps in `shift`; `scan_in[20]` has no port buffer.
- Static drop of 9.5% on each rail at the reorder register files.
- Clock-pin slew of 75 ps at gate copies that drive up to 32 flops unbuffered.
- The configuration gives the scan ports no budget in `func`, which the SDC has (`sdc`).
- One M4 spacing fault at an index queue macro pin.
- The `rtl` check leaves 194 registers without a partner; `equiv` and `gatesim` pass.
- The routed pass predates the RTL change of run 05; at global route that RTL read 32 ps
  worse before repair, which is not explained yet.
- The placed cell count, about 80,000 with hold buffers, is above the planned 50,000.
- Clock-pin slew has no own check, because the SDC sets no clock-path slew limit; sign-off's `clocks` check reads it.
