# Gather-scatter unit

The gather-scatter unit (GSU) sits between the tensor cores and one DRAM channel of a
logic-on-DRAM base die. It takes request beats of eight 32-bit element indices, groups the
elements by 256-byte DRAM row, and reads or writes each row once, with the elements
returned to their lanes in request order. It is a hard macro in ASAP7 at 1.06 GHz with
14 SRAM macros, closed with spare cells as the A stepping (level `gsu`) and respun in
metal only as the B stepping (level `gsu_b`).

This commit is **release 1.0**. Both steppings are signed off at their targets: run 14's databases, built by
one `make signoff` in a fresh clone, ended in SIGNOFF PASS at `gsu` and `gsu_b`, every own check passes on
them, and `signoff run --release` (`make release`, nothing open) passed on both at 5957466, the commit before
this one, which has the same stage inputs (record `runs/14_one_make_signoff.rst`).

<img src="runs/14_one_make_signoff.png" width="360" alt="Routed layout of run 14, A stepping">

Run 14's routed A stepping (the B stepping differs in 32 nets). The north-east notch is left to the channel
controller, the eight banks lie in face-to-face pairs along the south arm, the two index queue macros stand in
the west arm and the four reorder macros at the west edge. The floorplan with the macros' pin sides and the
ports by interface is `doc/floorplan.png` (run 08's database, drawn by `make picture`; runs 11, 13 and 14 keep
it).

## Targets and results

Both steppings are signed off at their targets. Run 14 is `make signoff` in a fresh clone of the repository
with an empty `build/`, started at commit 8a23209: synthesis, every A stage to GDS and views, the B synthesis,
the B stepping's respin and its views ran at that commit in that one invocation. Its whole `signoff run` of `gsu`
ended in SIGNOFF PASS with `--record` (28 checks), with +12.5 ps of setup at SS and +7.0 ps of hold at FF against
the closing margins of 10 and 5 ps, and `gsu_b` ended in SIGNOFF PASS with `--record` (30 checks), with +11.8 ps of setup and +7.1 ps of hold. Every own check of both steppings passes on
its final database. The run stopped twice after the databases were written, on the steps that follow them: the
writer of the B stepping's frozen except list did not take an escaped net name and `--record` does not go with
`--release` (fixed in 7895f8b), and the changed-net list named a net that the router had written back with the
same shapes in another order (fixed in 0884357). Those steps ran again at those commits in the same clone; no
stage input changed between the three commits, so make rebuilt no database (record
`runs/14_one_make_signoff.rst`). So the databases come from one `make signoff` at one commit, and their sign-off
from two later ones.

The release bars (`make release`: `signoff run --release` of both steppings, nothing open) passed on run 14's
databases at 5957466: SIGNOFF PASS at `gsu` (29 checks, 52 min) and at `gsu_b` (31 checks, 96 min), side by
side at 7 threads each, with every figure equal to run 14's record. They had passed on runs 13 and 13b before.

| Target | Limit | A stepping (`gsu`) | B stepping (`gsu_b`) |
|---|---|---|---|
| Sequential gather stream | at least 1000 beats per 1000 cycles | 1000 | 1000 |
| Drain latency, last data beat to last response | at most 12 cycles | 11 | 11 |
| Bench, coverage, mutants | pass; 90% of lines and branches; 85% and 70% | pass; 100% and 100%; 90% and 100% | pass, B cases in the ordering and registers runs; 99.7% and 99.8%; 86.7% and 100% |
| Gate simulation, synthesized and final netlist | pass | pass (24 items) | pass (24 items) |
| Equivalence, final to synthesized netlist | pass | pass | pass |
| Final netlist against the RTL | pass | pass, 11,425 registers | pass, against the B RTL |
| Frozen layout (B only) | placement, base layers, pins, outline unchanged; M1 to M7 and their vias unchanged but for the respin's changed nets | | pass (21 items): 0 cells added, removed, resized or moved; 32 nets rerouted |
| Setup at SS, `func`, extracted | at least 10 ps (closing margin) | +12.5 ps | +11.8 ps |
| Setup at SS, `shift` | at least 10 ps | +1,590 ps | +1,588 ps |
| Hold, every mode and corner | at least 5 ps (closing margin) | +7.0 ps at FF | +7.1 ps at FF |
| Slew and capacitance | Liberty's 320 ps and limits | 0 pins over; worst 261 ps at SS | 0 pins over; worst 261 ps at SS |
| Clock-pin slew at TT | at most 60 ps | 50.4 ps | 50.4 ps |
| Clock skew at the flops (own check) | at most 47 ps at SS and FF | 31.2 ps at SS, 27.2 ps at FF | 30.9 ps at SS, 27.1 ps at FF |
| Clock insertion (own check) | at most 400 ps | 337.4 ps at SS | 337.5 ps at SS |
| Static IR drop | at most 2% per rail | 1.14% on VDD, 1.15% on VSS | 1.14% on VDD, 1.15% on VSS |
| Routing, DRC, LVS | clean | clean | clean |
| Power on the workload | (figure) | 98.1 mW at TT | 98.0 mW at TT |
| Die (outline goal) | at most 42,108 um2 | 42,107 um2 | 42,107 um2 |
| Cells | at most 100,000; planned about 50,000 placed | 82,849 | 82,849 |
| Utilization over the L (own check) | band 48% to 62% | 57.1% routed | same cells |
| SLVT share of cells (own check) | at most 32% | 12.1% | same cells |
| Spare cells (own check) | at least 2.5% of cell area, a group within 20 um | 3.04%, 18.5 um | 8 of them used |
| Spare gates per change (own check, B only) | at most 30 | | 1 for (a), 7 for (b) |
| XOR below M1 against the A stepping (own check, B only) | no difference | | 18 layers equal |
| Scan chains (own checks) | 24 chains of at most 700, shift through every chain | 24 chains of at most 491; shift passes on the final netlist | shift passes on the final netlist |
| Four-state reset simulation (own check) | no control output unknown | pass | pass on the B RTL |
| View read-back (own check) | port timing within 5 ps, early clock-to-output never above the block's | pass on the views of 73b8cca; early outputs 0.3 to 1.6 ps below the block's at SS, 0.5 to 0.9 ps at FF | pass on the views of 73b8cca; the same early ranges |
| Protocol and pipeline models | pass | pass | pass (`make model`, 6 runs of both steppings) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

ENTRIES is 16. At 32 the netlist has 84,367 cells, about 101,000 placed, above the ceiling of
100,000 (run 01). At 16 the design places about 83,000 cells (82,849 routed in run 14) against the requirements'
estimate of about 50,000, because the channel, the reorder buffer, the grouper, the crossbars
and the ingress do not scale with ENTRIES (the specification, section Sizing status). The
function is neither padded nor cut to reach a count.

The RTL of the A stepping is frozen at commit 593d38b (the specification, section RTL freeze).
The outline derived from its netlist at 50% starting utilization is a 205.2 um die with a
110.16 um notch, whose bounding box of 42,107 um2 is the locked goal on `die_area_um2`.

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with slang, Verilator, Icarus
Verilog, KLayout, GNU patch and, for `make model` only, Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The landing test: `signoff run signoff/gsu.toml --only lock,design,bench,mutants,coverage`, the patched B sources and `signoff run signoff/gsu_b.toml --only design`, synthesis, the own stages through timing-driven placement and scan stitching (which stop on an illegal or unplanned macro, an untapped row or an unconnected supply pin), `signoff run --early` on the placed database (which fails on an unconstrained endpoint or an SDC name that matches nothing), the floorplan and scan check, the four-state reset simulation and the scan shift simulation, each with its failing cases. `.ci/run` installs the packages and calls it; on 15 cores it took 23 minutes at commit ceb09b3, and 29 minutes at 023b236 with a sign-off run beside it. |
| `make signoff` | Both steppings: every A stage to GDS and the hand-off views, the B synthesis, the B stepping's ECO on the final A database and its views, the B stepping's `[frozen]` except list written from its respin into `signoff/gsu_b.toml`, both whole sign-off runs side by side (each with `--record`, figures in `runs/signoff.csv`; reports in `build/signoff/gsu/` and `build/signoff/gsu_b/`), then the own checks of each. It fails while anything is open. In run 14, in a fresh clone on 15 cores, synthesis and the A stages through detailed routing took 89 min, the stages from the repair on the routed database to the views 50 min, the B synthesis 3 min, the B stepping's respin 47 min with 6 check rounds, its views 9 min (3 h 20 min to the last view); the A sign-off run took 59 min beside the B one, the B sign-off run 92 min at 8 threads, and the own checks of both steppings 20 min. Commit the two files that the run writes with its record. |
| `make release` | After `make signoff`: `signoff run --release` of both steppings side by side (the release bars, under which nothing may be open; reports in `build/signoff/release/` and `build/signoff/release_b/`). signoff does not take `--release` with `--record`, since a release compares its figures with the record. On run 14 it took 96 minutes (52 for `gsu`). |
| `make bench`, `make mutants`, `make coverage` | Single sign-off checks on the RTL. |
| `make synth` | ORFS synthesis to `build/gsu/1_synth.v`. |
| `make floorplan`, `make place`, `make stitch`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | The own Tcl stages in `flow/stages/`, each saving a database in `build/gsu/`; a stage reruns only when the content of its inputs changes. `make eco` first runs a repair stage on the extracted wires of the route, which splits wide nets near the slew limit and pads short hold paths with new buffers, then routes the design again. The ECO itself swaps thresholds without moving a wire, and the stage after it slows the scan enable tree's short branches in `shift`. Routing and the ECO run on 8 threads, the other stages on 4. |
| `make views` | The A stepping's hand-off views in `build/gsu/views/`: an early and a late Liberty model at SS and at FF (`gsu_slow_early.lib`, `gsu_slow_late.lib`, `gsu_fast_early.lib`, `gsu_fast_late.lib`, one corner a session, without the SDC's port drivers and loads), the abstract LEF, the SDC of each mode, and copies of the GDS, netlist and SPEF. Each output's load tables are timed on the routed block, on its latest paths for the late model and its earliest paths for the early one, which is fitted at or below the block. The top reads the early model of each corner as its min library and the late one as its max library. A corner takes about 12 minutes at 2 threads. `make views-b` writes the same for the B stepping in `build/gsu_b/views/`. |
| `make gsu_b_sources`, `make gsu_b_synth` | The B stepping's RTL and bench: `eco/rtl.patch` and `eco/tb.patch` applied to copies in `build/gsu_b/`, and their synthesis with the A settings. |
| `make respin` | The B stepping's metal-only ECO (`flow/stages/7_eco_b.tcl`): spare cells rewired on the final A database, only the touched nets routed with every other wire held, the result checked around them by the router's own checker (a held net in a violation is routed again), written to `build/gsu_b/` with its GDS. |
| `make check-eco-gates`, `make check-xor`, `make check-frozen-except` | Spare gates per change (at most 30, with the used-spare table and picture in `runs/used_spares.*`), the XOR of both steppings' GDS below M1, and the comparison of the `[frozen]` except list in `signoff/gsu_b.toml` with the respin's touched nets (`make frozen-except` writes it); each has a `-bad` case that must fail. |
| `make check-views` | Reads the abstract LEF and each corner's early and late Liberty (as min and max library) back through a top wrapper and compares the port timing with the routed block's (`VIEWS_DIR=` names the stepping's views). It fails where an output's early clock-to-output lies above the block's. `make check-views-bad` must see it fail on a setup arc and on an early output arc, each shifted in a copy of a view. |
| `make check-floorplan` | Holds the stitched design to the floorplan, scan and spare targets. |
| `make check-reset`, `make check-scan` | The four-state reset simulation of the RTL (Icarus) and the scan shift simulation through every chain (Icarus with the kit's cell models). `make check-reset-b` runs the reset simulation on the B stepping's patched RTL. |
| `make clock-report` | Skew, insertion delay and SRAM clock offsets at SS and FF (`CLOCK_DB=` names the database). |
| `make picture` | The floorplan picture above, from the database with the power grid. |
| `make unit` | Unit benches of single modules in `tests/unit/`. |
| `make model` | The Murphi models of both steppings (outside CI, about 10 minutes). |

`build/` may be a link to a folder outside the checkout. `make signoff` leaves the final
databases in `build/gsu/6_final.odb` and `build/gsu_b/6_final.odb`, the GDS beside them, and the
views in each `views/` folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the A stepping, one module per file; `gsu.sv` is the top. |
| `tb/` | The top-level bench, its reference model and channel, core and register models; `tb/models/` holds the macro models. |
| `eco/` | The B stepping's RTL and bench patches and their make fragment. |
| `constraints/` | SDC for `func` and `shift`, by clock and interface. |
| `flow/` | ORFS synthesis settings, the own stages after synthesis and the B stepping's ECO stage. |
| `model/` | Murphi models of the ordering protocol and the pipeline. |
| `signoff/` | Sign-off configurations of both levels, the locked limits and the pending list. |
| `scripts/` | The project's own checks (floorplan and scan, clocks, spare gates, XOR, view read-back), the timing report by unit, the pictures, the pin map and the feed point generator. |
| `tests/` | Unit benches, the reset and scan simulations, and the failing cases of the own checks (`tests/cases/`). |
| `doc/` | Specification, interface with the integration notes, and design review. |
| `runs/` | The table of runs, a record of each run that decided something, and the used-spare map. |

## Open items

`signoff/pending` is empty: run 14 missed no target, and release 1.0 is declared on it. What is left, or was not run:

- The sign-off of run 14 did not run at the commit that built its databases: `make signoff` stopped at
  8a23209 after the databases and views were written, and the except list and the sign-off runs ran at
  7895f8b and 0884357 in the same clone, which rebuilt no stage (above and the run record).
- The release bars ran at 5957466, after the sign-off runs, on the same databases; no stage input differs
  between 8a23209 and this commit.
- The B stepping's route check needed all 6 of its rounds on run 14 (5, 25, 8, 4, 1 and 0 violations at
  the touched nets; 5 rounds on run 13b, 2 on run 12): each round reroutes the held neighbours that a
  violation names, and those can meet new ones, so the count does not fall steadily, and a layout that
  needs a seventh would be left with violations for sign-off to find. The check's violations outside the
  touched nets, at the edges of its boxes (159 on run 14), are not acted on; sign-off's whole-design
  routing check judges them.
- Hold buffers: 7,928 from repair after the tree, most of them at input ports whose minimum input delay is 0 after the
  mean clock arrival; a minimum budget agreed with the neighbours would remove most of them
  (run 08's record, section Clock tree).
- The early and late Liberty views were written at 73b8cca by `make views` and `make views-b` on copies of
  run 14's final databases, and no `make signoff` has run with them yet.
- The hand-off views were read back by OpenROAD and OpenSTA through a top wrapper; no other tool
  read them.
