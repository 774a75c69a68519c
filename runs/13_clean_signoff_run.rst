Hold pad, and make signoff from a clean clone
=============================================

Runs: run 13 is ``make signoff`` in a fresh clone of the repository with an empty ``build/``, on 15
cores. It started at commit 2098258 and stopped in ``5_2_rebuffer`` (below); the same clone was then
moved to commit 28a7005 and ``make signoff`` ran again, which rebuilt only the stages from
``5_2_rebuffer`` on, since the inputs of the earlier ones had not changed. Its B stepping's respin left
violations (below), so the B stepping was respun again with commit 6054c07 on run 13's final A
database, in a copy of the clone's ``build/``, and signed off there with commit 7cfa0b1 (run 13b). The
trials that chose the hold fix ran on copies of run 11's databases.

.. image:: 13_clean_signoff_run.png
   :width: 320

Hold margin
-----------

Run 11 signed off with +4.7 ps of hold at FF against the closing margin of 5 ps, on the path from
``scan_in[19]`` through its port buffer to ``u_drain.stage_cols[3][3]/SI``. The flow's timing of that
path before and after the repair stage on the routed database (``5_2_rebuffer``, which routes every net
again), at FF, with the constraints read after the extracted wires::

    5_2_route:    scan_in_buffer_1913970/Y  17.87 fF  slew 55.5  wire to SI 24.74 ps   slack +16.57 ps
    5_2_rebuffer: scan_in_buffer_1913970/Y  12.12 fF  slew 37.0  wire to SI 12.08 ps   slack  +1.8 ps

The second route took a shorter way from the port buffer to the flop, so the path lost its wire delay.
The threshold ECO then swapped its cells to RVT and stopped at +4.9 ps. Two fixes were tried:

- Hold aim of the repair stage raised from 7 to 12 ps (commit 2098258): stopped with RSZ-0060 after 884
  hold buffers (1% of the cells), since about a thousand endpoints lie between 7 and 12 ps at FF (1,036 on
  run 11's route, 271 of them from input ports).
- One BUFx2 (RVT) in front of each endpoint still under 7 ps after the threshold ECO (commit 0808081), on
  run 11's databases: 1 endpoint padded (4.9 ps, 360 ps of setup room), 2 nets routed with every other wire
  held, 0 violations at them in the router's check; the flow read +7.1 ps at FF, and ``signoff run --only
  slack,electrical,routing,antenna`` passed with setup +12.7 ps and hold +6.8 ps.

The second is the stage's fix. The first trial's aim was taken back, and the clean clone's first
``make signoff`` stopped on it in ``5_2_rebuffer`` (the failure above, 95 minutes after the start).

The clean clone did not reproduce run 08's databases bit for bit: the netlist carries the clone's
path in its source attributes, and from the clock tree on the cell counts differ by one (71,018 cells
in ``4_1_cts`` against 71,017) and the wire figures by a few hundredths of a percent. Run 13 is
therefore a layout of its own, close to run 11.

A stepping
----------

The threshold ECO of the clone's second ``make signoff``::

    routed, before the ECO: slow corner worst setup slack -36.9 ps, worst hold slack 11.8 ps
    routed, before the ECO: fast corner worst setup slack 153.1 ps, worst hold slack 1.9 ps
    hold pad: 1 endpoints under 7.0 ps at SS or FF after the threshold swaps
    hold pad: u_drain.stage_cols[3][3]$_DFFE_PP_/SI at 5.0 ps, setup room 360.0 ps: buffer hold_pad_022873 on net hold_pad_022873, driven from net13970
    hold pad: 1 buffers, 2 nets routed again: hold_pad_022873 net13970
    after the ECO: slow corner worst setup slack 12.7 ps, worst hold slack 13.3 ps
    after the ECO: fast corner worst setup slack 160.6 ps, worst hold slack 7.0 ps

``signoff run`` of ``gsu`` (with ``--record``, 7 threads) took 51 minutes and ended in SIGNOFF PASS::

    SIGNOFF PASS gsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ==================  ==================
Figure                            Run 11              Run 13
================================  ==================  ==================
Setup at SS, ``func``             +12.7 ps            +13.3 ps
Setup at SS, ``shift``            +1,597 ps           +1,599 ps
Hold at FF, ``func``, ``shift``   +4.7 ps             +7.0 ps
Hold at SS                        +12.6 ps            +13.3 ps
Clock-pin slew at TT              52.9 ps             49.3 ps
Static drop, worst rail           1.15%               1.15%
Power on the workload             98.1 mW             98.1 mW
Placed cells                      83,079              83,072
Cell area                         11,318 um2          11,318 um2
Wire length                       606,432 um          606,117 um
Routing, DRC, LVS                 clean               clean
================================  ==================  ==================

Own checks of the A stepping, on run 13's final database (``make own-checks`` in the clone):

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
Floorplan and scan                     pass: utilization 57.2% over the L, 24
                                       chains of at most 491, spares 3.03% and
                                       18.5 um, SLVT 12.3% of cells
Clock report, final SPEF               pass: ``clk`` skew 37.7 ps at SS and 34.1 ps
                                       at FF, latest clock pin 341.6 ps at SS;
                                       ``reg_clk`` skew 4.5 ps
Scan shift, final netlist              pass, 24 chains
Four-state reset simulation            pass, 6 outputs; both failing cases fail
View read-back                         pass at SS and FF; early clock-to-output
                                       within 29.1 ps at SS, 15.9 ps at FF
=====================================  ===========================================

B stepping
----------

Run 13's respin on its own A database needed more route check rounds than run 11's. Its lines, from
the clone (3 rounds allowed) and from run 13b (6 rounds allowed, commit 6054c07)::

    ECO route round 1: 16 violations at touched nets, 51 elsewhere in the checked boxes, held nets joining: 2 scan_enable_level1_131_net net12239
    ECO route round 2: 54 violations at touched nets, 65 elsewhere in the checked boxes, held nets joining: 7 _060812_ _053241_ spare_16_tie0 _052615_ _000869_ _060993_ _023010_
    ECO route round 3: 3 violations at touched nets, 66 elsewhere in the checked boxes, held nets joining: 1 net12071
    ECO route round 4: 13 violations at touched nets, 66 elsewhere in the checked boxes, held nets joining: 3 _032741_ _001092_ _002288_
    ECO route round 5: 0 violations at touched nets, 66 elsewhere in the checked boxes, held nets joining: 0
    B stepping: slow corner worst setup slack 12.7 ps, worst hold slack 13.3 ps
    B stepping: fast corner worst setup slack 160.6 ps, worst hold slack 7.0 ps

The clone's run stopped after round 3 with 3 violations left. Its B sign-off run was stopped by hand
after 21 checks, once its ``frozen`` check had failed: the except list, written from the respin's
touched nets, named ``_023010_``, which the router had put back exactly where it was, and sign-off
fails an except name that matches no change. The list now holds only the touched nets whose wiring
differs from the A stepping's (``scripts/changed_nets.tcl``): 33 of run 13b's 34.

The frozen table now holds every routing layer from M1 to M7 and its vias, with those 33 nets
excepted; run 12's table held V6 and M7 only. One of them, ``scan_enable_level1_131_net``, is a
branch of the scan enable tree, which the route check named as a neighbour of a spare's net.

``signoff run`` of ``gsu_b`` on run 13b (with ``--record``, 6 threads) took 83 minutes beside other runs
and ended in SIGNOFF PASS. Its own lines; every item of ``frozen`` (ports, clock tree, placement, base layers,
pins, pin order, outline, and each layer from M1 to M7 and its vias) reads 0 changes outside the except list,
with 33 nets rerouted::

    SIGNOFF PASS gsu_b: 30 passed; not applicable: antenna, rebuilt, levels, record
    PASS  frozen       21 of 21 items passed, 192 s
    faults base_cell_moved: the command exited with 2 and printed 'xor_base: FAILED'
    faults spares_over_limit: the command exited with 2 and printed 'FAIL change b uses 31 spare gates'

================================  ==================  ==================
Figure                            Run 12              Run 13b
================================  ==================  ==================
Setup at SS, ``func``             +13.2 ps            +12.9 ps
Hold at FF                        +4.7 ps             +7.0 ps
Hold at SS                        +12.6 ps            +13.3 ps
Nets rerouted                     24                  33
Frozen layers                     V6, M7              M1 to M7 and vias
Coverage, lines and branches      99.7%, 99.8%        99.7%, 99.8%
Mutants, all and control          86.7%, 100%         86.7%, 100%
Static drop, worst rail           1.15%               1.15%
Power on the workload             98.0 mW             98.0 mW
================================  ==================  ==================

Own checks of the B stepping (``make own-checks-b`` on run 13b), all passing:

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
Spare gates per change                 1 for (a), 7 for (b); the case with 24 more
                                       buffers fails at 31
XOR below M1 against run 13            18 layers equal; the moved-cell case fails
                                       on 12 layers
Frozen except list                     33 changed nets of 34 touched, equal to the
                                       list; the case with one more net fails
Clock report, B SPEF                   ``clk`` skew 37.9 ps at SS, 34.2 ps at FF
Scan shift, B netlist                  24 chains
Four-state reset, B RTL                pass; the failing case fails
View read-back                         pass at SS and FF
=====================================  ===========================================

``signoff run --release`` of ``gsu`` on run 13 (in the clone, with the emptied pending list of 2c15fb0)
ended in SIGNOFF PASS, 29 checks. The same run of ``gsu_b`` on run 13b was stopped after 15 checks, all
passing, to give the ``--record`` run the cores.

Not checked or not met
----------------------

- The run is not one ``make signoff`` from one commit: the clone moved from 2098258 to 28a7005 after
  the failure above, and the B stepping's respin and sign-off ran again outside ``make signoff`` with
  6054c07 and 7cfa0b1.
- ``signoff run --release`` of ``gsu_b`` on run 13b did not finish (above).
- The route check's violations outside the touched nets (66 on run 13b, at the edges of its boxes) are
  not acted on; sign-off's whole-design routing check found none.
- The first B sign-off run of the clone was stopped by hand, after its ``frozen`` check had failed, and
  its respin had 3 violations left; it is recorded here, not counted.
