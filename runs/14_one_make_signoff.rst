make signoff from one clean clone
=================================

Runs: run 14 is ``make signoff`` in a fresh clone of the repository with an empty ``build/``, on 15 cores,
started at commit 8a23209. Every stage, from synthesis through the A stepping's GDS and views, the B
synthesis, the B stepping's respin and its views, ran at that commit in that one invocation (02:59 to 06:19
by the clone's log). The run then stopped at its end, twice, on the steps that follow the databases (below),
and those steps ran again at 7895f8b and 0884357. Between the three commits no input of any stage changed,
so make rebuilt none: the databases that were signed off are the ones the first invocation wrote. The release
bars (``make release``) then passed on both steppings of these databases at 5957466 (section Release
bars), and the commit that records them is release 1.0.

Correction, after release 1.0: the text below said that one ``make signoff`` from a clean checkout gives
SIGNOFF PASS at both levels. That held for run 14's layout only. One ``make signoff`` in a fresh clone of
release 1.0 (1b22641), with an empty ``build/`` on 15 cores, gave SIGNOFF PASS at ``gsu`` (28 checks, setup
+12.1 ps, hold +7.1 ps) with another layout than run 14's, and SIGNOFF FAIL at ``gsu_b``: the respin's route
check stopped after round 2 on a violation that no held signal net could mend, the stage wrote the database
with a warning, and sign-off's routing check failed on it::

    ECO route round 2: 1 violations at touched nets, 64 elsewhere in the checked boxes, held nets joining: 0
    FAIL  routing      5 of 6 items passed
            fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: clknet_leaf_5_clk_regs and spare_28_tie3 at 87.221 110.907 um

Both causes, the route check that ended without mending it and the layout that differed from run to run,
are taken up in run 15's record (Release 1.0.1: a route check that fails and a layout that repeats), which
release 1.0.1 rests on.

.. image:: 14_one_make_signoff.png
   :width: 320

What stopped the run
--------------------

1. At 8a23209, ``make frozen-except`` failed, and both sign-off runs refused to start::

       frozen_except: FAIL build/gsu_b/eco_b_route/changed_nets.txt: unexpected net name 'look_entry\\[1\\]'
       SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   The respin's route check had named ``look_entry\[1\]`` (an escaped name, as the database spells a name
   with brackets that is not a bus bit), which the writer of the except list did not take. Commit 8a23209 had
   also put ``--release`` beside ``--record`` in ``make signoff``, which signoff does not accept. Commit
   7895f8b writes the name without the escapes (``look_entry[1]``) and gives ``make signoff`` back
   ``--record`` alone, with ``make release`` for the release bars afterwards. ``make signoff`` at 7895f8b,
   in the same clone, rebuilt no stage and ran the except list and both sign-off runs.

2. The B sign-off run at 7895f8b failed one item of its ``frozen`` check::

       FAIL  frozen       20 of 21 items passed, 250 s
               fail listed: 1 frozen.except names that match no change: _025893_

   The changed-net list compared each touched net's decoded wire steps, and ``_025893_`` had been written
   back by the router with the same three segments and four vias in another order. Commit 0884357
   compares each net's shapes, order-free, with the segments of one track joined. It gives 32 changed
   nets of 33 on run 14 (``_025893_`` unchanged) and 33 of 34 on run 13b, the list that passed there. The
   B sign-off run was stopped, and ``make frozen-except`` and ``make signoff-run-b`` ran at 0884357; the A
   sign-off run of the second invocation went on, and that invocation ran the own checks of both steppings
   after it.

A stepping
----------

The threshold ECO, from the stage's log::

    routed, before the ECO: slow corner worst setup slack -47.9 ps, worst hold slack 9.6 ps
    routed, before the ECO: fast corner worst setup slack 149.5 ps, worst hold slack 1.1 ps
    hold pad: u_drain.stage_cols[3][3]$_DFFE_PP_/SI at 4.2 ps, setup room 362.9 ps: buffer hold_pad_022653 on net hold_pad_022653, driven from net13970
    hold pad: 1 buffers, 2 nets routed again: hold_pad_022653 net13970
    after the ECO: slow corner worst setup slack 12.8 ps, worst hold slack 8.9 ps
    after the ECO: fast corner worst setup slack 157.7 ps, worst hold slack 6.6 ps

The clone did not reproduce run 13's databases: the placed database and the scan chains were equal, but
the clock tree stage's legalization moved cells by a few hundredths of a micron differently (total
displacement 887.0 um against 886.8 um), so run 14 is a layout of its own.

``signoff run`` of ``gsu`` (with ``--record``, 7 threads, beside the B run) took 59 minutes and ended in
SIGNOFF PASS::

    SIGNOFF PASS gsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, from its report, against run 13's:

================================  ==================  ==================
Figure                            Run 13              Run 14
================================  ==================  ==================
Setup at SS, ``func``             +13.3 ps            +12.5 ps
Setup at SS, ``shift``            +1,599 ps           +1,590 ps
Hold at FF, ``func``, ``shift``   +7.0 ps             +7.0 ps
Hold at SS                        +13.3 ps            +8.9 ps
Worst slew at SS, pins over       251 ps, 0           261 ps, 0
Clock-pin slew at TT              49.3 ps             50.4 ps
Static drop, VDD and VSS          1.14%, 1.15%        1.14%, 1.15%
Power on the workload             98.1 mW             98.1 mW
Placed cells                      83,072              82,849
Cell area                         11,318 um2          11,300 um2
Wire length                       606,117 um          601,647 um
Routing, DRC, LVS                 clean               clean
================================  ==================  ==================

The repair stage on the routed database added 76 buffers (44 splitting 7 wide nets, 3 for slew, 29 for
hold), against 108 in run 13; the hold repair after the clock tree added 7,928, as in run 13.

Own checks of the A stepping, on run 14's final database, from the second invocation of ``make signoff``:

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
Floorplan and scan                     pass: utilization 57.1% over the L, 24
                                       chains of at most 491, spares 3.04% and
                                       18.5 um, SLVT 10,670 of 88,145 cells
                                       (12.1%)
Clock report, final SPEF               pass: ``clk`` skew 31.2 ps at SS and 27.2 ps
                                       at FF, latest clock pin 337.4 ps at SS;
                                       ``reg_clk`` skew 4.8 ps at SS
Scan shift, final netlist              pass, 24 chains
Four-state reset simulation            pass, 6 outputs; both failing cases fail
View read-back                         pass at SS and FF; early clock-to-output
                                       within 28.9 ps at SS, 15.6 ps at FF
=====================================  ===========================================

The failing cases of the clock report, the reset simulation (two) and the view read-back failed, as they
must; those of the floorplan and scan checks run in CI, not in ``make own-checks``.

B stepping
----------

The respin needed all 6 of its route check rounds::

    ECO route round 1: 5 violations at touched nets, 59 elsewhere in the checked boxes, held nets joining: 2 _052810_ net11539
    ECO route round 2: 25 violations at touched nets, 88 elsewhere in the checked boxes, held nets joining: 4 spare_16_tie1 _053269_ net10540 net11471
    ECO route round 3: 8 violations at touched nets, 132 elsewhere in the checked boxes, held nets joining: 4 net10721 net10728 _025893_ {look_entry\[1\]}
    ECO route round 4: 4 violations at touched nets, 159 elsewhere in the checked boxes, held nets joining: 1 _002994_
    ECO route round 5: 1 violations at touched nets, 159 elsewhere in the checked boxes, held nets joining: 1 net19627
    ECO route round 6: 0 violations at touched nets, 159 elsewhere in the checked boxes, held nets joining: 0
    B stepping: slow corner worst setup slack 11.8 ps, worst hold slack 8.9 ps
    B stepping: fast corner worst setup slack 158.6 ps, worst hold slack 6.5 ps

``signoff run`` of ``gsu_b`` at 0884357 (with ``--record``, 8 threads, beside run 14's A sign-off and own
checks) took 92 minutes and ended in SIGNOFF PASS::

    SIGNOFF PASS gsu_b: 30 passed; not applicable: antenna, rebuilt, levels, record
    PASS  frozen       21 of 21 items passed, 206 s
    faults spares_over_limit: the command exited with 2 and printed 'FAIL change b uses 31 spare gates'
    faults base_cell_moved: the command exited with 2 and printed 'xor_base: FAILED'

Every item of ``frozen`` (ports, clock tree, placement, base layers, pins, pin order, outline, and each layer
from M1 to M7 and its vias) reads 0 changes outside the except list: 0 cells added, 0 removed,
0 resized, 0 moved, 32 nets rerouted.

================================  ==================  ==================
Figure                            Run 13b             Run 14
================================  ==================  ==================
Setup at SS, ``func``             +12.9 ps            +11.8 ps
Setup at SS, ``shift``            +1,598 ps           +1,588 ps
Hold at FF                        +7.0 ps             +7.1 ps
Hold at SS                        +13.3 ps            +8.9 ps
Nets rerouted                     33                  32
Coverage, lines and branches      99.7%, 99.8%        99.7%, 99.8%
Mutants, all and control          86.7%, 100%         86.7%, 100%
Static drop, worst rail           1.15%               1.15%
Power on the workload             98.0 mW             98.0 mW
================================  ==================  ==================

Own checks of the B stepping (``make own-checks-b``, in the second invocation of ``make signoff``), all
passing:

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
Spare gates per change                 1 for (a), 7 for (b); the case with 24 more
                                       buffers fails at 31
XOR below M1 against run 14's A        18 layers equal; the moved-cell case fails
                                       on 12 layers
Frozen except list                     32 changed nets of 33 touched, equal to the
                                       list; the case with one more net fails
Clock report, B SPEF                   ``clk`` skew 30.9 ps at SS, 27.1 ps at FF,
                                       latest clock pin 337.5 ps at SS
Scan shift, B netlist                  24 chains
Four-state reset, B RTL                pass; the failing case fails
View read-back                         pass at SS and FF; early clock-to-output
                                       within 28.9 ps at SS, 15.6 ps at FF
=====================================  ===========================================

The second invocation of ``make signoff`` started at 7895f8b, and the clone moved to 0884357 while its A
sign-off ran. Its own checks read their scripts as they start, so they ran with 0884357's files (the two
commits differ only in ``scripts/changed_nets.tcl`` here), and the frozen except comparison read 32 of 33.

Release bars
------------

``make release`` ran in the same clone at commit 5957466 (the record of run 14, whose stage inputs equal
8a23209's: it differs from 0884357 only in documents, ``runs/`` and the figures that run 14's sign-off wrote),
on run 14's databases, both steppings side by side at 7 threads each, from 09:24. Nothing was open; both
ended in SIGNOFF PASS, and each ``record`` check (21 items) passed against run 14's figures. ``gsu``, 52 minutes::

    PASS  slack        36 of 36 items passed, 563 s
    PASS  mutants      2 of 2 items passed, 1839 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``gsu_b``, 96 minutes::

    PASS  frozen       21 of 21 items passed, 237 s
    PASS  slack        36 of 36 items passed, 2699 s
    PASS  faults       2 of 2 items passed, 88 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gsu_b: 31 passed; not applicable: antenna, rebuilt, levels

Their reports give the same slacks as the ``--record`` runs: setup +12.5 ps and +11.8 ps at SS in ``func``,
hold +7.0 ps and +7.1 ps at FF. Before run 14, ``signoff run --release`` of ``gsu_b`` had passed on run 13b
(6 threads, 03:25 to 05:14, commit 7cfa0b1, 31 checks) and that of ``gsu`` on run 13 (29 checks, run 13's
record).

Not checked or not met
----------------------

- The sign-off runs did not run at the commit that built the databases. ``make signoff`` stopped at
  8a23209 after the last database and view were written, ran again at 7895f8b (no stage rebuilt), and the
  B sign-off ran again at 0884357 through ``make frozen-except`` and ``make signoff-run-b``, not through
  ``make signoff``. The first B sign-off run at 7895f8b was stopped by hand after its ``frozen`` check had
  failed; it is recorded here, not counted.
- The release bars ran at 5957466, a later commit than the sign-off runs; no stage input differs (section
  Release bars).
- The B stepping's route check needed all 6 rounds that the respin allows, and the violations at the
  touched nets did not fall steadily (5, 25, 8, 4, 1, 0): a layout that needs a seventh round would be left
  with violations for sign-off to find. The check's violations outside the touched nets, at the edges of its
  boxes (159 after round 6), are not acted on; sign-off's whole-design routing check judges the layout.
- The clone did not reproduce run 13's layout from the clock tree on, so the figures differ from run 13's
  by the small amounts in the tables.
- The changed-net list counts a net as unchanged when its joined shapes are equal on both sides; the
  comparison was run on runs 14 and 13b only. Its consumer, ``make check-frozen-except``, keeps its
  failing case (one net more than the list).
