Release 1.0.1: a route check that fails and a layout that repeats
=================================================================

Runs: run 15 is ``make signoff`` in a fresh clone with an empty ``build/``, on 15 cores, started at commit
9ede700 at 17:51. Run 15b is a second fresh clone at the same commit, started beside it, which ran ``make
4_3_shift`` only, to compare the layouts stage by stage. Run 15 took three invocations of ``make signoff`` in
the same clone (section How run 15 ran); no stage input changed between them.

.. image:: 15_release_1_0_1.png
   :width: 320

Why release 1.0 did not rebuild
-------------------------------

One ``make signoff`` in a fresh clone of release 1.0 signed off the A stepping with another layout than run
14's, and failed the B stepping on one corner-spacing violation between a used spare's tie net and a clock
wire (run 14's record, section Correction). Two causes lay behind it.

1. The respin's route check lets a held signal net named in a violation join the touched nets for the next
   round. A violation with a clock wire named none, so the loop ended after round 2, and the stage wrote the
   database with a warning. The held-net routing session does not check corner spacing against held wires,
   so this can happen wherever a touched net passes a clock wire.
2. The same stage inputs gave a different layout in each clean run. The scan stitching stage removes the
   temporary scan ties and buffers in the order of ``lsort -unique`` over their nets' Tcl handles, and a
   handle's text is the object's address, which differs from run to run. The destroyed cells free database
   ids that the scan input buffers then take in that order, and the clock tree, legalization and repair visit
   cells by id. Run 13's and run 14's stitched databases held the same cells at the same places, with the
   four scan input buffers and their neighbours under other ids::

       < I 74170 scan_in_buffer_313954 BUFx2_ASAP7_75t_R 27162 2160 R0
       > I 74194 scan_in_buffer_2313974 BUFx2_ASAP7_75t_R 36234 2160 R0

   Run 13's, run 14's and the rebuilt release's layouts came apart there, so each respin met another
   layout: run 14's needed all 6 check rounds, the rebuild's stopped after 2.

The fixes
---------

- The stitching stage visits the nets by name (9ede700), so the ids follow the netlist.
- The route check lays a keep-out where a violation at a touched net names no held signal net (a clock or
  supply wire, or the touched net alone): the next round routes with a routing obstruction over the
  violation's box, grown by one pitch of its layer, in the routing session only. The respin runs up to 8
  rounds and fails when a violation at a touched net is left, so that ``make signoff`` stops before the
  sign-off runs. ``make respin-route-bad`` lays a stray wire of a touched net over a clock wire after each of
  two rounds and must see the stage fail. On run 14's A database it did::

       ECO route round 1: 13 violations at touched nets, 188 elsewhere in the checked boxes, held nets joining: 2 _052810_ net11539, new keep-outs: 7 ...
       ECO route round 2: 34 violations at touched nets, 217 elsewhere in the checked boxes, held nets joining: 4 spare_16_tie1 _053269_ net10540 net11471, new keep-outs: 1 ...
       Error: 7_eco_b.tcl, 268 ECO route: violations at touched nets remain after 2 rounds, see .../eco_b_route/check_round2.rpt
       respin-route-bad: failed as expected

  A routing session with a keep-out on M4 across one touched net's segment (run 14's last round, 33 touched
  nets) moved that net's M4 segment 0.38 um north, out of the box, with 0 violations.
- ``make signoff`` runs the A sign-off beside the B stepping's respin, routes at 12 threads and respins at 8.

What repeats now
----------------

Runs 15 and 15b, from the same commit in two clones, compared by ``scripts/compare_builds.sh``::

    compare_builds: 2_1_floorplan: equal (9449efe92c42c0c8)
    ...
    compare_builds: 3_4_place: equal (139dcdcf7a49f399)
    compare_builds: 3_5_stitch: equal (7e42570498145f7c)
    compare_builds: 4_1_cts: equal (c768f2ba3653d548)
    compare_builds: 4_2_repair: differs (008cb4390f836351, 4346017a3dbfd4ac)
    compare_builds: 4_3_shift: equal (fba7347a1ed2ce4d)

Every stage from the floorplan to the clock tree gave the same database, and two further runs of the
stitching and clock tree stages from run 14's placed database gave the same ones again. The repair stage after
the clock tree wrote 3 of its cells with another orientation in one clone (``optimize_mirroring``), and the
next stage's legalization writes every orientation again, so the shift repair's databases are equal.
Synthesis differs only in the source paths that Yosys writes into attributes (``/work/clean15/rtl/gsu.sv``
against ``/work/clean15b/rtl/gsu.sv``), and the floorplan reads the same netlist from either. Global placement
at 4 threads gave the same database in runs 13, 14 and 15. Run 15b stopped after the shift repair, so the
routing stages, the ECOs and the respin were not compared between clones: their thread counts are pinned, but
that they repeat is not shown here.

How run 15 ran
--------------

1. The first invocation, at 9ede700, built synthesis, the B synthesis and the A stages through global routing
   (17:51 to 18:45). Its B side stopped at once: with the two sides of ``make signoff`` in parallel, the
   respin named ``build/gsu/6_final.spef`` before the final stage had written it, and no rule made it::

       make[1]: *** No rule to make target 'build/gsu/6_final.spef', needed by 'build/gsu_b/7_eco_b.sha256'.

   Detailed routing was then stopped by the kernel for lack of memory, at 26.9 GB, because a routing trial
   of the hold buffers (record Hold and clock padding) ran beside it::

       /bin/bash: line 1: 31631 Killed                  NUM_CORES=12 openroad -no_init -exit flow/stages/5_2_route.tcl

2. Commit daeaac9 makes the final stage's DEF, netlists and SPEF targets of its database. A second
   invocation, started before the fix, was stopped by hand after a minute.
3. The third invocation, at daeaac9, from 19:05, found every stage through global routing up to date and
   built the rest: detailed routing (26 minutes at 12 threads), the stages to the views (20:07), the A
   sign-off with its own checks beside the respin (20:07 to 21:11), the B views and the B sign-off from
   20:37, and the B stepping's own checks, which ended at 22:18 with ``make signoff`` returning 0.

Daeaac9 differs from 9ede700 only in the Makefiles (the rule above and a picture target) and in documents and
scripts that no stage reads, so every database of run 15 comes from the stage inputs of 9ede700.

A stepping
----------

The repair ECO on the routed database added 89 cells (run 14: 76), and the threshold ECO ended as run 14's
did::

    routed, before the ECO: slow corner worst setup slack -48.8 ps, worst hold slack 8.9 ps
    routed, before the ECO: fast corner worst setup slack 147.3 ps, worst hold slack 0.0 ps
    hold pad: u_drain.stage_cols[3][3]$_DFFE_PP_/SI at 3.2 ps, setup room 363.5 ps: buffer hold_pad_022773 on net hold_pad_022773, driven from net13970
    ECO route round 1: 0 violations at touched nets, 9 elsewhere in the checked boxes, held nets joining: 0 , new keep-outs: 0
    after the ECO: slow corner worst setup slack 12.8 ps, worst hold slack 10.7 ps
    after the ECO: fast corner worst setup slack 155.6 ps, worst hold slack 7.0 ps

``signoff run`` of ``gsu`` (with ``--record``, 7 threads, beside the respin and then the B sign-off) took 51
minutes::

    SIGNOFF PASS gsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ==================  ==================
Figure                            Run 14              Run 15
================================  ==================  ==================
Setup at SS, ``func``             +12.5 ps            +11.9 ps
Setup at SS, ``shift``            +1,590 ps           +1,579 ps
Hold at FF, ``func``, ``shift``   +7.0 ps             +6.8 ps
Hold at SS                        +8.9 ps             +10.7 ps
Clock-pin slew at TT              50.4 ps             57.2 ps
Static drop, worst rail           1.15%               1.15%
Power on the workload             98.1 mW             98.1 mW
Clock network power               11.5 mW             11.5 mW
Placed cells                      82,849              82,971
Cell area                         11,300 um2          11,312 um2
Wire length                       601,647 um          603,693 um
Routing, DRC, LVS                 clean               clean
================================  ==================  ==================

Own checks of the A stepping, from the third invocation, all passing:

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
Floorplan and scan                     utilization 57.1% over the L, 24 chains of
                                       at most 491, spares 3.03% and 18.5 um,
                                       SLVT 10,751 of 88,267 cells (12.2%)
Clock report, final SPEF               ``clk`` skew 31.2 ps at SS and 29.9 ps at
                                       FF, latest clock pin 334.1 ps at SS;
                                       ``reg_clk`` skew 4.7 ps
Scan shift, final netlist              24 chains
Four-state reset simulation            6 outputs; both failing cases fail
View read-back                         pass at SS and FF; early clock-to-output
                                       up to 28.8 ps above the block's at SS
=====================================  ===========================================

The failing cases of the clock report, the reset simulation and the view read-back failed, as they must.

B stepping
----------

The respin needed 4 of its 8 rounds, and no keep-out::

    spares used: 8 (spare_28_tielo3, spare_24_flopa, spare_24_nor1, spare_24_invb3, spare_24_aoi2, spare_16_nor4, spare_16_aoi4, spare_16_inva2)
    ECO route round 1: 1 violations at touched nets, 50 elsewhere in the checked boxes, held nets joining: 1 net11475, new keep-outs: 0
    ECO route round 2: 5 violations at touched nets, 89 elsewhere in the checked boxes, held nets joining: 4 _004058_ net11876 _014156_ {u_match.g_entry\[7\].u_data_gate.enable}, new keep-outs: 0
    ECO route round 3: 4 violations at touched nets, 110 elsewhere in the checked boxes, held nets joining: 2 _043110_ _000426_, new keep-outs: 0
    ECO route round 4: 0 violations at touched nets, 115 elsewhere in the checked boxes, held nets joining: 0 , new keep-outs: 0
    B stepping: slow corner worst setup slack 12.9 ps, worst hold slack 10.6 ps
    B stepping: fast corner worst setup slack 155.7 ps, worst hold slack 6.9 ps

``make frozen-except`` wrote 26 changed nets of the 28 touched into ``signoff/gsu_b.toml``.

``signoff run`` of ``gsu_b`` (with ``--record``, 8 threads, beside the A sign-off for its first 21 minutes)
took 95 minutes::

    PASS  frozen       21 of 21 items passed, 182 s
    SIGNOFF PASS gsu_b: 30 passed; not applicable: antenna, rebuilt, levels, record

Every item of ``frozen`` reads 0 changes outside the except list, and both ``faults`` cases failed as they
must (``xor_base: FAILED``, ``FAIL change b uses 31 spare gates``).

================================  ==================  ==================
Figure                            Run 14              Run 15
================================  ==================  ==================
Setup at SS, ``func``             +11.8 ps            +12.7 ps
Setup at SS, ``shift``            +1,588 ps           +1,580 ps
Hold at FF                        +7.1 ps             +6.7 ps
Hold at SS                        +8.9 ps             +10.6 ps
Nets rerouted                     32                  26
Respin check rounds               6                   4
Coverage, lines and branches      99.7%, 99.8%        99.7%, 99.8%
Mutants, all and control          86.7%, 100%         86.7%, 100%
Static drop, worst rail           1.15%               1.15%
Power on the workload             98.0 mW             98.0 mW
================================  ==================  ==================

Own checks of the B stepping, all passing:

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
Spare gates per change                 1 for (a), 7 for (b); the case with 24 more
                                       buffers fails at 31
XOR below M1 against run 15's A        18 layers equal; the moved-cell case fails
                                       on 12 layers
Frozen except list                     26 changed nets, equal to the list; the
                                       case with one more net fails
Clock report, B SPEF                   ``clk`` skew 31.2 ps at SS, 30.0 ps at FF,
                                       latest clock pin 334.1 ps at SS
Scan shift, B netlist                  24 chains
Four-state reset, B RTL                pass; the failing case fails
View read-back                         pass at SS and FF; early clock-to-output
                                       up to 28.8 ps above the block's at SS
=====================================  ===========================================

Release bars
------------

``make release`` ran in the same clone, checked out at 84860b1 (whose stage inputs equal daeaac9's), on run
15's databases, with 7 threads for each stepping side by side, from 23:31 to 01:01 (90 minutes). Both sign-off
runs with ``--release`` passed, so nothing was open under the release bars::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 118 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gsu_b: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.0.1 is declared at commit 84860b1 on these databases.

Not checked or not met
----------------------

- Run 15 is not one invocation of ``make signoff``: the first lost its B side to the missing rule and its
  router to the memory of a trial beside it, and the third, at daeaac9, built the rest (section How run 15
  ran). No stage input changed, and no database was built twice.
- The keep-outs did not come into play in run 15: its respin's violations all named held signal nets. They
  were seen only in ``make respin-route-bad`` and in one routing session with a keep-out. The rounds still
  did not fall steadily (1, 5, 4, 0).
- The routing stages, the ECOs and the respin were not compared between two clones.
- The hand-off views of run 15 are written as release 1.0's were, with one clock-to-output arc per output:
  their early figure lies up to 28.8 ps above the block's at SS, which the integration notes give as a
  margin for the top.
- The clock-pin slew at TT rose to 57.2 ps, against a limit of 60 ps.
