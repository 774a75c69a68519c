Run 20: the slew bound on the BUFx6f leaves, and release 1.1
============================================================

Runs: run 20 is ``make signoff`` at 023c6ca in a fresh clone with an empty ``build/``, on 15 cores, from 09:23
on 27 December. It took four invocations of ``make signoff`` in the same clone at the same commit (section How
run 20 ran); each reused the finished stages by their content stamps, and no database was built twice.
``make release`` then ran its two sign-off runs in the same clone on run 20's databases (section Release bars).

.. image:: 20_release_1_1.png
   :width: 320

What run 20 changes
-------------------

Run 19 met every target of the 1.1 table but failed sign-off on the clock-pin slew at TT: one BUFx6f leaf
buffer, ``clkbuf_leaf_91_clk_regs``, drove 30 flops over a wide cluster and gave 72.3 ps against 60 ps on 15
pins (``runs/19_tree_cells_by_library.rst``, section A stepping of run 19). Commit 023c6ca keeps a leaf buffer
BUFx6f only where, besides the arrival condition of 60251b4, the slew at its loads with every leaf a BUFx6f
stays under 55 ps at SS on the placement estimate. Nothing else changed from run 19's commit.

How run 20 ran
--------------

1. From 09:23: synthesis through the repair ECO on the routed database (``5_3_eco``); the stop at the end of
   that session ended it during ``5_3_shift``.
2. From 11:59: ``5_3_shift``, fill, the final stage, GDS and views of the A stepping, the B synthesis, the B
   respin and its views, and both sign-off runs. At about 13:34 the machine's disk (a quota of about 120 GB)
   filled up with the build folders of older runs: the A sign-off run had passed 22 checks and was in its
   clock check, and the B sign-off run stopped at once on errors (``openroad exited with 1: no output``). No
   sign-off figure of this invocation is used.
3. At 13:34 a third invocation stopped at its first stamp (``sha256sum: write error``).
4. From 13:37, with the older runs' build folders deleted (76 GB free): ``make signoff`` found every stage,
   the respin and the views up to date, wrote the B stepping's ``[frozen]`` except list again (the same 29
   nets), and ran both sign-off runs from the start, the A run at 7 threads beside the B run at 8, then the own
   checks of each.

The databases written before the disk filled were checked by size against run 19's and read by every later
step without an error; the sign-off runs of invocation 4 read all of them.

From the tree to the routed ECO
-------------------------------

At the tree stage, 314 of the 326 leaf buffers are BUFx6f and 12 stay BUFx12f (10 for the slew bound, as in
the trial; ``runs/leaf_slew_run20_tree.csv``); the balancing target is 282.8 ps and the tree adds 739 delay
cells. The flow's own figures (slow corner setup, fast corner hold unless named)::

    after the clock tree: slow corner worst setup slack -87.5 ps; fast corner worst hold slack -36.9 ps
    repaired (after the tree): slow corner worst setup slack -15.5 ps; fast corner worst hold slack 9.1 ps; 71,414 cells
    global route repaired: slow corner worst setup slack -25.5 ps, fast corner worst hold slack 10.0 ps (no overflow)
    detailed routing: 0 violations
    routed, before the repair ECO: slow corner worst setup slack -49.6 ps, fast corner worst hold slack -1.8 ps
    repair ECO: 51 cells added, 0 resized or moved, 0 removed, 64 nets touched
    ECO: 3,820 cells swapped faster, 35 of them taken back for hold; SLVT 15.9% of cells
    after the ECO: slow corner worst setup slack 12.0 ps; fast corner worst hold slack 7.2 ps

The routed setup before the ECO (-49.6 ps against run 19's -23.5 ps) was not looked into; the threshold swaps
of the ECO took it to +12.0 ps with 3,820 swaps (run 19: from -23.5 to +12.2 ps).

Clock-pin slew
--------------

``scripts/clock_leaf_slew.tcl`` on the final database and SPEF (``runs/leaf_slew_run20_final.csv``, generated
by it): ``clkbuf_leaf_91_clk_regs`` is now a BUFx12f, with 65.1 ps at SS at its loads (85.3 ps as a BUFx6f in
run 19), and the worst BUFx6f leaf reads 59.5 ps at SS (``clkbuf_leaf_73_clk_regs``, 30 flops; 54.3 ps was the
worst BUFx6f leaf on the tree stage's estimate). Sign-off's clock-pin slew at TT is given below.

A stepping of run 20
--------------------

``signoff run`` of ``gsu`` (with ``--record``, 7 threads, invocation 4, 13:37 to 14:34) passed::

    PASS  slack        36 of 36 items passed, 795 s
    PASS  clocks       16 of 16 items passed, 3395 s
            slew/func/TT: 59.96 ps (at most 60), u_channel.ack_queue[0][0]$_DFFE_PP_/CLK; 0 of 11365 pins over
    SIGNOFF PASS gsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst clock pin is still on ``clkbuf_leaf_91_clk_regs``, now a BUFx12f: 59.96 ps at TT against the limit
of 60 ps, 0.04 ps of margin. The BUFx12f takes the pin under the limit, but the leaf's 30 flops over a wide
cluster leave almost nothing; splitting that cluster is the next step for this figure.

Sign-off's figures of run 20, against runs 15 and 19:

================================  ==================  ==================  ==================
Figure (sign-off's)               Run 15 (1.0.1)      Run 19              Run 20
================================  ==================  ==================  ==================
Setup at SS, ``func``             +11.9 ps            +13.1 ps            +11.1 ps
Setup at SS, ``shift``            +1,579 ps           +1,653 ps           +1,659 ps
Hold at FF, ``func``, ``shift``   +6.8 ps             +7.0 ps             +7.2 ps
Hold at SS                        +10.7 ps            +13.2 ps            +14.9 ps
Clock-pin slew at TT              57.2 ps             72.3 ps (fails)     59.96 ps
Static drop, worst rail           1.15%               1.27%               1.30%
Power on the workload             98.1 mW             95.0 mW             95.0 mW
Clock network power               11.5 mW             8.5 mW              8.5 mW
Leakage power                     1.99 mW             2.03 mW             2.04 mW
Placed cells                      82,971              74,893              74,792
Cell area                         11,312 um2          10,738 um2          10,729 um2
Wire length                       603,693 um          597,843 um          597,148 um
Routing, DRC, LVS                 clean               clean               clean
================================  ==================  ==================  ==================

The worst setup path at SS is the same kind as in run 19 (``core_rsp_ready`` into the reorder buffer's
response register); sign-off reads it 0.9 ps below the flow's figure after the ECO (+12.0 ps).

``make signoff`` then ran the A stepping's own checks, and all of them passed, each failing case failing as it
must:

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
Floorplan and scan                     utilization 55.1% over the L, 24 chains of
                                       at most 491, spares 3.20% and 18.5 um,
                                       SLVT 11,862 of 80,088 cells (14.8%)
Clock report, final SPEF               ``clk`` skew 35.3 ps at SS and 32.4 ps at
                                       FF, latest clock pin 257.4 ps at SS (179.4
                                       at FF); ``reg_clk`` skew 6.7 ps; every SRAM
                                       within 30 ps of its flops; the skewed case
                                       fails
Scan shift, final netlist              24 chains
Four-state reset                       6 outputs; the failing cases fail
View read-back                         pass at SS and FF, early and late views
                                       (early outputs 0.48 to 0.91 ps below the
                                       block at SS, 0.49 to 0.73 ps at FF); both
                                       shifted views fail
=====================================  ===========================================

B stepping of run 20
--------------------

The respin converged in round 4 (violations at the touched nets 6, 20, 12 and 0; 29 touched nets; one keep-out,
laid after round 3),
and all 29 touched nets have new wiring. ``signoff run`` of ``gsu_b`` (with ``--record``, 8 threads, invocation
4, 13:37 to 15:11) passed::

    PASS  frozen       21 of 21 items passed, 284 s
    PASS  clocks       16 of 16 items passed
            slew/func/TT: 59.96 ps (at most 60), u_channel.ack_queue[0][0]$_DFFE_PP_/CLK; 0 of 11365 pins over
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 105 s
    SIGNOFF PASS gsu_b: 30 passed; not applicable: antenna, rebuilt, levels, record

Its figures: setup +11.2 ps at SS, ``shift`` +1,659 ps, hold +7.2 ps at FF, power 95.0 mW, clock network
8.5 mW, leakage 2.04 mW, static drop 1.30% on VDD and 1.27% on VSS, clock-pin slew 59.96 ps at TT, coverage
99.7% of lines and 99.8% of branches, mutants 86.7% and 100%. The B stepping's own checks all passed, each
failing case failing: spare gates per change (1 for change a, 7 for change b), the XOR below M1 (18 layers
equal), the frozen except list (29 nets), the clock report (``clk`` skew 35.3 ps at SS and 32.4 ps at FF,
latest clock pin 257.4 ps at SS), scan shift through 24 chains, the reset simulation of the B RTL and the view
read-back at SS and FF. ``make signoff`` returned 0 at 15:20.

Against the 1.1 targets
-----------------------

==========================================  ===========  ===========  ===========  ===========================
Figure                                      Target       Release 1.0  Run 20       Attempts
                                                         (run 14)
==========================================  ===========  ===========  ===========  ===========================
Placed cells                                76,000       82,849       74,792       met at the first attempt
Clock network power on the workload         9.5 mW       11.5 mW      8.5 mW       met at the third attempt
Power on the workload at TT                 96.0 mW      98.1 mW      95.0 mW      met at the third attempt
Latest register clock pin at SS             280 ps       337.4 ps     257.4 ps     met at the third attempt
Skew at SS and FF                           47 ps        31.2, 27.2   35.3, 32.4   met
Setup at SS, ``func``                       +10 ps       +12.5 ps     +11.1 ps     met
Hold in every mode and corner               +5 ps        +7.0 ps      +7.2 ps      met
Everything else in the targets table        as released               met          see the README
==========================================  ===========  ===========  ===========  ===========================

The B stepping's figures are given above; they meet the same targets. Release 1.0's clock network power is that
of the clean rebuild of 1.0 (run 15), as the release's issue gives it. Of release 1.0's figures, the setup at
SS is 1.4 ps lower (+11.1 against +12.5 ps, closing margin 10 ps), the skew is higher (35.3 against 31.2 ps
at SS, limit 47 ps), the static drop is higher (1.30% against 1.15%, limit 2%), the leakage is higher (2.04
against 1.99 mW), the SLVT share is higher (14.8% against 12.1%, cap 32%) and the clock-pin slew at TT is
higher (59.96 against 57.2 ps in 1.0.1, limit 60 ps). Each stays within its limit in the targets table; the
README lists them among the open items.

Where the padding went
----------------------

``scripts/padding_by_origin.tcl`` on run 20 (``runs/padding_run20.csv``, generated by it):

===============================  =======================  ========  ========  ========
Kind                             Added by                 Run 15    Run 19    Run 20
===============================  =======================  ========  ========  ========
Buffers                          placement repair            7,350     7,350     7,351
Clock delay cells                clock tree                  2,222       751       739
Clock tree buffers               clock tree                    457       424       424
Hold buffers                     repair after the tree       7,926     1,866     1,849
Hold buffers                     shift repair                  255        21        21
Hold buffers                     global route to ECO           391       171       103
===============================  =======================  ========  ========  ========

Hold buffers by what their chain connects, all stages:

==================================  ========  ========  ========
Class                               Run 15    Run 19    Run 20
==================================  ========  ========  ========
Scan inputs (SI)                       4,963       827       816
From an input port                     3,127       952       889
Flop or logic to flop or logic           460       271       261
SRAM inputs                               22         8         7
==================================  ========  ========  ========

Clock power by cell kind
------------------------

``scripts/clock_power_by_kind.py`` on sign-off's power folder of the A stepping (TT, the workload;
``runs/clock_power_run20.csv``, generated by it), in mW:

================  ============  ============  ============  ============  ============  ============
Kind              Run 15 cells  Run 15 mW     Run 19 cells  Run 19 mW     Run 20 cells  Run 20 mW
================  ============  ============  ============  ============  ============  ============
Upper tree        52            0.93          70            1.21          70            1.21
Leaf buffers      369           4.49          326           3.41          326           3.45
Delay cells       2,222         4.09          751           1.79          739           1.77
Gates, copies     750           1.48          750           1.69          750           1.69
SRAM buffers      14            0.32          14            0.30          14            0.30
Other             62            0.16          41            0.14          41            0.14
All               3,469         11.47         1,952         8.53          1,940         8.55
================  ============  ============  ============  ============  ============  ============

The 12 BUFx12f leaves (2 in run 19) cost 0.04 mW more than run 19's leaves, and 12 fewer delay cells save 0.02 mW.

Why the latest clock pin moved
------------------------------

``scripts/clock_arrival_map.tcl`` on the final database and SPEF (``runs/clock_map_run20.csv``, generated by
it): 902 groups, their own arrivals from 212.7 to 261.1 ps at SS, median 238.9 ps (run 19: 213.8 to 262.0,
median 239.3). The ten leaves that stay BUFx12f for slew are early groups, so the spread is as in run 19.

Worst paths
-----------

``scripts/worst_paths.tcl`` on the final database and SPEF (``runs/worst_paths_run20.csv``, generated by it).
Skew is the capture clock's arrival less the launch clock's; for a path from a port it is the capture clock's
insertion, since a port's input delay counts from the clock edge at the port.

Ten worst setup paths at SS in ``func``:

====  ========  ==================================  ====================================  ==========================================
Rank  Slack     Start (unit)                        End (unit)                            What limits it
====  ========  ==================================  ====================================  ==========================================
1     +12.0 ps  ``core_rsp_ready`` (port)           ``core_rsp_data[2]`` (reorder)        the port's input delay budget, 10 cells and
                                                                                          365 ps inside, OA21x2 (RVT) at 44.4 ps; the
                                                                                          capture clock's insertion (215.1 ps) is its
                                                                                          margin
2     +12.4 ps  ``prefetch_at[1]`` (drain)          ``prefetch_at[4]`` (drain)            23 cells, 780 ps, OR3x1 (RVT) at 59.8 ps,
                                                                                          and the capture clock 44.5 ps before the
                                                                                          launch
3     +12.4 ps  ``walk_entry[2]`` (match)           ``ackdec_slot[1]`` (match)            19 cells, 735 ps, a BUFx2 (LVT) at 67.8 ps,
                                                                                          capture clock 36.2 ps early
4     +12.6 ps  ``core_rsp_ready`` (port)           ``core_rsp_data[13]`` (reorder)       as rank 1
5     +12.8 ps  ``core_rsp_ready`` (port)           ``next_data[202]`` (reorder)          as rank 1, 12 cells, 367 ps
6     +13.1 ps  ``core_rsp_ready`` (port)           ``core_rsp_data[51]`` (reorder)       as rank 1, 9 cells, a BUFx2 at 56.8 ps
7     +13.3 ps  ``core_rsp_ready`` (port)           ``next_data[109]`` (reorder)          as rank 6
8     +13.3 ps  ``core_rsp_ready`` (port)           ``next_data[108]`` (reorder)          as rank 6
9     +13.4 ps  ``core_rsp_ready`` (port)           ``core_rsp_data[18]`` (reorder)       as rank 1
10    +13.4 ps  ``core_rsp_ready`` (port)           ``core_rsp_data[3]`` (reorder)        as rank 1
====  ========  ==================================  ====================================  ==========================================

Eight of the ten start at ``core_rsp_ready``, whose input delay budget leaves the reorder buffer's capture flops
the clock's insertion as their only margin, as in run 19; the two others are long paths inside the drain and
match units whose capture clock comes 36 to 45 ps before the launch clock.

Ten worst hold paths at FF in ``func``:

====  ========  ==================================  ====================================  =====================================
Rank  Slack     Start (unit)                        End (unit)                            What limits it
====  ========  ==================================  ====================================  =====================================
1     +7.2 ps   ``rdreg_data[236]`` (channel)       bank 7 SRAM ``wd_in[12]``             2 cells, 39.8 ps, against the SRAM's
                                                                                          hold, its clock 26.1 ps late
2     +7.2 ps   ``grp_data[127]`` (group)           ``grp_data[183]`` SI (group)          scan link with no cell, capture clock
                                                                                          21.8 ps late
3     +7.2 ps   ``next_data[69]`` (reorder)         ``core_rsp_data[65]`` SI (reorder)    as rank 2, 25.8 ps
4     +7.3 ps   ``grp_cols[6]`` (group)             ``r4_cols[6]`` (match)                one INVx1, 9.1 ps, capture clock
                                                                                          22.2 ps late
5     +7.3 ps   ``picked_second[3]`` (match)        ``picked_first[3]`` SI (match)        as rank 2, 22.9 ps
6     +7.3 ps   ``touched[3].bits[23]`` (bank)      ``touched[6].bits[62]`` SI (bank)     as rank 2, 27.4 ps
7     +7.5 ps   entry 2 ``control[3]`` (match)      entry 2 ``control[4]`` SI (match)     as rank 2, 20.3 ps
8     +7.5 ps   ``core_rsp_data[157]`` (reorder)    ``next_data[162]`` SI (reorder)       as rank 2, 25.0 ps
9     +7.5 ps   entry 15 ``control[21]`` (match)    entry 13 ``control[8]`` SI (match)    as rank 2, 28.3 ps
10    +7.7 ps   ``next_data[98]`` (reorder)         ``next_data[106]`` SI (reorder)       as rank 2, 25.3 ps
====  ========  ==================================  ====================================  =====================================

As in runs 17 and 19, the worst hold paths lie 2 to 2.7 ps above the 5 ps closing margin, and their need comes
from the skew between the two flops' groups (20 to 28 ps), not from their own delay.

Static drop, leakage and SLVT
-----------------------------

Sign-off's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` put the worst points at the same clock buffers as
in run 19: on VDD at ``clkbuf_4_6__f_clk_regs`` (9.13 mV, 1.30%), on VSS at ``clkbuf_leaf_53_clk`` (8.87 mV,
1.27%); the limit is 2% a rail. Leakage is 2.04 mW (run 15: 1.99 mW): the clock group leaks 0.049 mW against
0.012 mW in run 15, since the tree and the gate copies are SLVT since run 17, and the rest of the design 1.99 mW
against 1.98 mW. The SLVT share is 14.8% (run 19: 14.5%, run 15: 12.2%; cap 32%); which stage added each SLVT cell was not
counted.

Release bars
------------

``make release``'s two runs ran in the same clone at 023c6ca, with the two files that ``make signoff`` writes
into the checkout (``runs/signoff.csv`` and the except list in ``signoff/gsu_b.toml``), on run 20's databases,
at 7 threads each: ``make release-run`` from 14:45 to 15:35, once the A sign-off run and its own checks had
ended, and ``make release-run-b`` from 15:12 to 16:35, once the B sign-off run had ended (its first 23 minutes
beside the A release run). Both sign-off runs with ``--release`` passed, so nothing was open under the release
bars::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 89 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gsu_b: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.1 is declared on these databases at commit 053e69f, which adds this section; with 2c31d54 before it,
it commits run 20's two written files and the records on top of 023c6ca's stage inputs.

Not checked or not met
----------------------

- The clock-pin slew at TT is 59.96 ps against the limit of 60 ps, on the 30 flops of
  ``clkbuf_leaf_91_clk_regs`` (a BUFx12f over a wide cluster). Run 20 passes by 0.04 ps; a change that
  widens that cluster or moves its flops would break it. Splitting wide clusters was not tried.
- Run 20 is not one invocation of ``make signoff``: it took four in the same clone at the same commit, two of
  them ended by a stop and by the full disk (section How run 20 ran). No stage input changed and no database
  was built twice; both sign-off runs ran whole in invocation 4.
- The routed setup before the ECO (-49.6 ps, run 19 -23.5 ps) was not looked into; the threshold ECO closed it
  with 3,820 threshold swaps.
- Setup at SS (+11.1 ps), skew (35.3 ps), static drop (1.30%), leakage (2.04 mW), SLVT share (14.8%) and the
  clock-pin slew are worse than release 1.0's or 1.0.1's figures, each within its limit.
- The routing stages, the ECOs and the respin of run 20 were not repeated in a second clone.
- ``make model`` was not run for 1.1; the RTL and the models are those of 1.0.1.
