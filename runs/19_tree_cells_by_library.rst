Run 19: tree buffers chosen by the library's tables
===================================================

Runs: run 18 is ``make signoff`` at 09fd714 (the branch split, the hoisted subtree delay and 60 um clusters) in a
fresh clone; it built synthesis through global routing from 03:49 on 27 December, was ended by a stop during
detailed routing, was continued in the same clone at the same commit from 05:39, and was stopped by hand at
06:15 once detailed routing had saved its database, so that run 19 could have the machine. Run 19 is ``make
signoff`` at 60251b4 in a fresh clone with an empty ``build/``, from 05:59 on 27 December, on 15 cores.

Run 19 is the third attempt at the latest register clock pin and at the clock network power of release 1.1
(the first was run 17, the second the branch split for the pin and the hoist with 60 um clusters for the
power, measured by run 18).

What run 19 changes
-------------------

The tree builder builds with one buffer, BUFx12 in SLVT, on every level. The kit's tables show that BUFx12 is a
poor clock buffer: its input stage is that of BUFx6f (1.2 fF at SS), so at the tree's loads it is 6 to 8 ps
slower a stage than BUFx12f and no faster than BUFx6f below about 20 fF, while its internal energy is about
twice BUFx6f's. From the SLVT Liberty at SS, 30 ps input slew (delay, output slew, internal energy of a rise
and a fall):

=========  =====================  =====================  =====================
Cell       5 fF                   15 fF                  30 fF
=========  =====================  =====================  =====================
BUFx6f     20.1 ps, 14.4 ps, 1.7  27.8 ps, 30.3 ps, 1.6  38.8 ps, 55.4 ps, 1.6
BUFx12     25.5 ps, 14.8 ps, 3.9  30.0 ps, 22.7 ps, 3.5  36.2 ps, 35.5 ps, 3.2
BUFx12f    18.3 ps, 11.4 ps, 3.6  22.6 ps, 19.8 ps, 3.4  28.6 ps, 33.1 ps, 3.3
BUFx16f    20.9 ps, 11.8 ps, 5.1  24.2 ps, 18.5 ps, 4.9  29.0 ps, 28.8 ps, 4.7
=========  =====================  =====================  =====================

Energy in fJ. BUFx12f's input is 2.3 fF against BUFx12's 1.2 fF, which its parent net carries.

Commit 60251b4 makes every tree buffer a BUFx12f after the tree is built and split, before the long clock
wires are repaired and the tree legalized. After the registers on inner tree nets get their leaf buffers, the
groups are measured twice, once with every leaf buffer a BUFx12f and once with every leaf buffer a BUFx6f, and a
leaf buffer keeps BUFx6f where all its groups stay 3 ps under the target that the balancing would pick with
BUFx12f leaves; the others go back to BUFx12f. An early group's leaf thus takes its few picoseconds as a slower,
cheaper buffer, in place of delay cells, and a late group's leaf stays fast. The hoist and the balancing then
run as before.

Trial at the tree stage
-----------------------

The tree stage and the repair after it ran from run 18's stitched database (the same file as runs 17 and 19,
by its checksum) at 3 threads. The clock group's power is ``report_power -corner slow`` on the stage's database
with the placement estimate and the clock's own activity (a comparison between trials, not sign-off's figure).

==========================================  =============  =============
Figure                                      Run 18 (H)     Trial (60251b4)
==========================================  =============  =============
Balancing target                            306.2 ps       282.8 ps
Leaf buffers BUFx6f                         0 of 340       334 of 340
Hoisted chains                              68             58
Delay cells                                 932            751
Clock group power, SS estimate              11.1 mW        9.4 mW
Cells after the repair after the tree       71,698         71,446
Setup, hold after that repair               -21.8, +9.0    -14.5, +9.1
==========================================  =============  =============

Run 19's tree stage and repair gave the trial's figures exactly.

Run 18: the second attempts, routed
-----------------------------------

Run 18 was stopped after detailed routing. Its routed database was extracted by the flow's
``flow/stages/extract.tcl`` and read by the clock report (``scripts/clock_report.tcl``) and the arrival map
(``scripts/clock_arrival_map.tcl``) with that SPEF at both corners. These are figures of the routed database
before the repair ECO on the routed wires, not sign-off figures:

================================  ==================  ==================
Figure                            Run 17 (final)      Run 18 (routed)
================================  ==================  ==================
Latest register clock pin, SS     286.8 ps            277.5 ps
``clk`` skew at SS, FF            29.7, 32.4 ps       32.7, 32.4 ps
Groups' own arrival, SS           225.7 to 289.9 ps   235.6 to 276.1 ps
================================  ==================  ==================

The branch split took the latest clock pin under 280 ps on the routed database of run 18; run 18 has no
sign-off figure, since it was stopped there.

A stepping of run 19
--------------------

Global routing had no overflow (setup -20.3 ps after its repair), detailed routing ended with 0 violations, and
the repair ECO on the routed database gave::

    routed, before the repair ECO: slow corner worst setup slack -23.5 ps, worst hold slack 10.9 ps
    after the ECO: slow corner worst setup slack 12.2 ps, worst hold slack 13.2 ps
    after the ECO: fast corner worst setup slack 149.8 ps, worst hold slack 7.0 ps

``signoff run`` of ``gsu`` (with ``--record``, 7 threads) failed on one check::

    FAIL  clocks       14 of 16 items passed, 2757 s
            fail slew/func/TT: 72.296 ps (at most 60), u_channel.ack_queue[0][0]$_DFFE_PP_/CLK; 15 of 11365 pins over
            fail slew/shift/TT: 72.296 ps (at most 60), u_channel.ack_queue[0][0]$_DFFE_PP_/CLK; 15 of 11365 pins over
    SIGNOFF FAIL gsu (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

All 15 pins hang on one leaf buffer, ``clkbuf_leaf_91_clk_regs``, a BUFx6f driving 30 flops of the channel
(``ack_queue``, ``spare_data``, ``readout_beats``) over a wide cluster. ``scripts/clock_leaf_slew.tcl`` gives its
worst load slew as 78.0 ps at SS on the tree stage's estimate and 85.3 ps at SS on the final SPEF
(``runs/leaf_slew_run19_tree.csv``, ``runs/leaf_slew_run19_final.csv``, generated by it). Of the 334 BUFx6f leaf
buffers, the ten over 55 ps on the estimate reached 52.9 to 85.3 ps routed; every other stayed at or under
60.5 ps routed. The leaf choice of 60251b4 looked at the groups' arrival only.

Sign-off's other figures of run 19, against runs 15 and 17:

================================  ==================  ==================  ==================
Figure (sign-off's)               Run 15 (1.0.1)      Run 17              Run 19
================================  ==================  ==================  ==================
Setup at SS, ``func``             +11.9 ps            +12.6 ps            +13.1 ps
Setup at SS, ``shift``            +1,579 ps           +1,635 ps           +1,653 ps
Hold at FF, ``func``, ``shift``   +6.8 ps             +7.1 ps             +7.0 ps
Hold at SS                        +10.7 ps            +17.9 ps            +13.2 ps
Clock-pin slew at TT              57.2 ps             36.3 ps             72.3 ps (fails)
Static drop, worst rail           1.15%               1.34%               1.27%
Power on the workload             98.1 mW             97.4 mW             95.0 mW
Clock network power               11.5 mW             11.1 mW             8.5 mW
Leakage power                     1.99 mW             2.02 mW             2.03 mW
Placed cells                      82,971              75,764              74,893
Cell area                         11,312 um2          10,844 um2          10,738 um2
Wire length                       603,693 um          597,476 um          597,843 um
Routing, DRC, LVS                 clean               clean               clean
================================  ==================  ==================  ==================

``make signoff`` ran the A stepping's own checks after the failed sign-off run, and all of them passed, each
failing case failing as it must:

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
Floorplan and scan                     utilization 55.1% over the L, 24 chains of
                                       at most 491, spares 3.20% and 18.5 um,
                                       SLVT 11,601 of 80,189 cells (14.5%)
Clock report, final SPEF               ``clk`` skew 39.7 ps at SS and 32.9 ps at
                                       FF, latest clock pin 262.6 ps at SS (181.2
                                       at FF); ``reg_clk`` skew 6.6 ps; every SRAM
                                       within 30 ps of its flops
Scan shift, final netlist              24 chains
Four-state reset                       6 outputs; the failing cases fail
View read-back                         pass at SS and FF, early and late views;
                                       both shifted views fail
=====================================  ===========================================

Against the 1.1 targets
-----------------------

==========================================  ===========  ===========  ===========  ===========================
Figure                                      Target       Run 17       Run 19       Attempts
==========================================  ===========  ===========  ===========  ===========================
Placed cells                                76,000       75,764       74,893       met
Clock network power on the workload         9.5 mW       11.1 mW      8.5 mW       met at the third attempt
Power on the workload at TT                 96.0 mW      97.4 mW      95.0 mW      met at the third attempt
Latest register clock pin at SS             280 ps       286.8 ps     262.6 ps     met at the third attempt
Skew at SS and FF                           47 ps        29.7, 32.4   39.7, 32.9   met
Setup at SS, ``func``                       +10 ps       +12.6 ps     +13.1 ps     met
Hold in every mode and corner               +5 ps        +7.1 ps      +7.0 ps      met
Clock-pin slew at TT (targets table)        60 ps        36.3 ps      72.3 ps      missed by run 19
==========================================  ===========  ===========  ===========  ===========================

Run 19 met every 1.1 target of the issue's table, but not sign-off: one leaf buffer broke the clock-pin slew
limit of the targets table. Run 18's routed database had already put the latest clock pin at 277.5 ps (second
attempt), but it has no sign-off figure.

Where the padding went
----------------------

``scripts/padding_by_origin.tcl`` on run 19 (``runs/padding_run19.csv``, generated by it):

===============================  =======================  ========  ========  ========
Kind                             Added by                 Run 15    Run 17    Run 19
===============================  =======================  ========  ========  ========
Buffers                          placement repair            7,350     7,351     7,350
Clock delay cells                clock tree                  2,222     1,271       751
Clock tree buffers               clock tree                    457       425       424
Hold buffers                     repair after the tree       7,926     2,150     1,866
Hold buffers                     shift repair                  255        65        21
Hold buffers                     global route to ECO           391       182       171
===============================  =======================  ========  ========  ========

Hold buffers by what their chain connects, all stages:

==================================  ========  ========  ========
Class                               Run 15    Run 17    Run 19
==================================  ========  ========  ========
Scan inputs (SI)                       4,963       942       827
From an input port                     3,127     1,101       952
Flop or logic to flop or logic           460       352       271
SRAM inputs                               22         2         8
==================================  ========  ========  ========

Clock power by cell kind
------------------------

``scripts/clock_power_by_kind.py`` on sign-off's power folder (TT, the workload), in mW:

================  ============  ============  ============  ============  ============  ============
Kind              Run 15 cells  Run 15 mW     Run 17 cells  Run 17 mW     Run 19 cells  Run 19 mW
================  ============  ============  ============  ============  ============  ============
Upper tree        52            0.93          52            1.02          70            1.21
Leaf buffers      369           4.49          340           5.20          326           3.41
Delay cells       2,222         4.09          1,271         2.65          751           1.79
Gates, copies     750           1.48          750           1.68          750           1.69
SRAM buffers      14            0.32          14            0.34          14            0.30
Other             62            0.16          62            0.19          41            0.14
All               3,469         11.47         2,489         11.08         1,952         8.53
================  ============  ============  ============  ============  ============  ============

The leaf buffers' internal power fell from 3.10 to 1.26 mW (BUFx6f in place of BUFx12), and the delay cells'
from 2.65 to 1.79 mW. The upper tree grew by the 18 branch copies and by BUFx12f's larger input.

Why the latest clock pin moved
------------------------------

``scripts/clock_arrival_map.tcl`` on the final database and SPEF (``runs/clock_map_run19.csv``, generated by it):
the groups' own arrivals run from 213.8 to 262.0 ps at SS, median 239.3 ps (run 17: 225.7 to 289.9, median
254.1). The root is now reached at 82 ps (88 in run 17) and each BUFx12f level takes about 7 ps less than a
BUFx12. The latest groups now sit below a hoisted chain (``clkbuf_delay_54`` above ``clkbuf_4_4__f_clk_regs``,
``clkbuf_delay_0`` and ``clkbuf_delay_33`` on the match unit's branch): the hoist is judged on the placement
estimate, and the routed wires made those subtrees later than their margin of 6 ps allowed for.

Worst paths
-----------

``scripts/worst_paths.tcl`` on the final database and SPEF (``runs/worst_paths_run19.csv``, generated by it).
Skew is the capture clock's arrival less the launch clock's; for a path from a port it is the capture clock's
insertion, since a port's input delay counts from the clock edge at the port.

Ten worst setup paths at SS in ``func``:

====  ========  ==================================  ====================================  ==========================================
Rank  Slack     Start (unit)                        End (unit)                            What limits it
====  ========  ==================================  ====================================  ==========================================
1     +12.2 ps  ``core_rsp_ready`` (port)           ``next_data[203]`` (reorder)          the port's input delay budget, 11 cells and
                                                                                          367 ps inside; the capture clock's insertion
                                                                                          (213.5 ps, 253 ps in run 17) is its margin
2     +13.5 ps  ``core_rsp_ready`` (port)           ``next_data[17]`` (reorder)           as rank 1, 12 cells, 204.9 ps
3     +14.1 ps  ``rdata_expected`` (channel)        ``core_rsp_valid`` (reorder)          21 cells, 800 ps, OR4x2 at 67.3 ps, and the
                                                                                          capture clock 43.6 ps before the launch
4     +14.1 ps  ``r4_cols[30]`` (match)             entry 14 ``control[22]`` (match)      18 cells, 708 ps, XNOR2x2 at 64.3 ps, capture
                                                                                          clock 60.4 ps early
5     +14.3 ps  ``chn_cmd_ready`` (port)            ``cmd_queue[2][26]`` (channel)        the port's budget, 9 cells, 494 ps, OR3x1
                                                                                          (RVT) at 96.1 ps; insertion 208.0 ps
6     +14.5 ps  ``chn_cmd_ready`` (port)            ``cmd_queue[2][28]`` (channel)        as rank 5
7     +14.7 ps  ``core_rsp_ready`` (port)           ``next_data[16]`` (reorder)           as rank 1
8     +14.8 ps  ``chn_cmd_ready`` (port)            ``cmd_queue[2][22]`` (channel)        as rank 5
9     +14.9 ps  ``core_rsp_ready`` (port)           ``next_data[211]`` (reorder)          as rank 1
10    +15.0 ps  ``core_rsp_ready`` (port)           ``next_data[14]`` (reorder)           as rank 1
====  ========  ==================================  ====================================  ==========================================

Eight of the ten start at an input port: the earlier tree gives a port path 40 to 48 ps less room than in run
17 (capture insertion 205 to 214 ps against 253 ps).

Ten worst hold paths at FF in ``func``:

====  ========  ==================================  ====================================  =====================================
Rank  Slack     Start (unit)                        End (unit)                            What limits it
====  ========  ==================================  ====================================  =====================================
1     +7.0 ps   ``grp_cols[8]`` (group)             ``r4_cols[8]`` (match)                one INVx1, 20.5 ps, capture clock
                                                                                          36.4 ps late
2     +7.0 ps   ``grp_data[82]`` (group)            ``grp_data[76]`` SI (group)           scan link with no cell, capture clock
                                                                                          22.2 ps late
3     +7.1 ps   ``grp_cols[12]`` (group)            ``r4_cols[12]`` (match)               as rank 1, 24.0 ps
4     +7.2 ps   entry 2 ``control[25]`` (match)     entry 14 ``op`` SI (match)            as rank 2, 22.5 ps
5     +7.2 ps   ``next_data[23]`` (reorder)         ``next_data[55]`` SI (reorder)        as rank 2, 33.1 ps
6     +7.3 ps   ``rdreg_data[248]`` (channel)       bank 7 SRAM ``wd_in[24]``             2 cells, 35.4 ps, against the SRAM's
                                                                                          hold, its clock 25.9 ps late
7     +7.3 ps   ``grp_data[31]`` (group)            ``r4_data[31]`` (match)               as rank 1, 30.9 ps
8     +7.3 ps   ``ev_bad_desc`` (group)             ``grp_cols[39]`` SI (group)           as rank 2, 30.8 ps
9     +7.4 ps   ``beat_slot[1]`` (group)            ``r4_lanes[3]`` SI (match)            as rank 2, 21.9 ps
10    +7.5 ps   entry 3 ``items[39]`` (match)       entry 2 ``items[39]`` SI (match)      as rank 2, 18.7 ps
====  ========  ==================================  ====================================  =====================================

As in run 17, the worst hold paths lie 2 to 2.5 ps above the 5 ps closing margin, and their need comes from the
skew between the two flops' groups (19 to 36 ps), not from their own delay.

Static drop and leakage
-----------------------

Sign-off's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` put the worst points at clock buffers again: on VDD
at ``clkbuf_4_6__f_clk_regs`` (a BUFx12f of the fourth level, 691.5 mV, 1.21%), on VSS at
``clkbuf_leaf_53_clk`` (a BUFx6f leaf, 8.9 mV, 1.27%); run 15 had 1.14% and 1.15%. The limit is 2% a rail. The
leakage rose from 1.99 mW in run 15 to 2.03 mW: the clock group's leakage is 0.049 mW against 0.012 mW in
run 15, since the tree and the gate copies are SLVT since run 17, and the rest of the design leaks about as in
run 15.

B stepping of run 19
--------------------

The respin converged in round 4 (26 touched nets, 0 violations at them, no keep-out; 25 nets changed). ``signoff
run`` of ``gsu_b`` (with ``--record``, 8 threads, at a lower priority once run 20 had started beside it) failed on
the same check as the A stepping and passed every other::

    PASS  frozen       21 of 21 items passed, 244 s
    FAIL  clocks       14 of 16 items passed, 4660 s
            fail slew/func/TT: 72.296 ps (at most 60), u_channel.ack_queue[0][0]$_DFFE_PP_/CLK; 15 of 11365 pins over
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 202 s
    SIGNOFF FAIL gsu_b (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, levels, record

Its figures: setup +12.7 ps at SS, hold +7.0 ps at FF, power 94.9 mW, clock network 8.5 mW, static drop 1.27%.
The B stepping's own checks all passed, each failing case failing: spare gates per change, the XOR below M1
(18 layers equal), the frozen except list (25 nets), the clock report, scan shift, reset and the view
read-back. ``make signoff`` returned 2 at 10:44.

The slew bound and run 20
-------------------------

Commit 023c6ca keeps a leaf buffer BUFx6f only where the slew at its loads, with every leaf a BUFx6f, stays
under 55 ps at SS on the placement estimate, besides the arrival condition. At the tree stage on the same
stitched database, 324 of 340 leaf buffers are BUFx6f and 10 early ones stay BUFx12f for slew; the balancing
target stays 282.8 ps and the delay cells are 739 (751 without the bound). Run 20 is ``make signoff`` at
023c6ca in a fresh clone, from 09:23 on 27 December. Its tree stage gave the trial's figures; then::

    repaired (after the tree): slow corner worst setup slack -15.5 ps, worst hold slack 17.2 ps; 71,414 cells
    global route repaired: slow corner worst setup slack -25.5 ps, fast corner worst hold slack 10.0 ps (no overflow)
    detailed routing: 0 violations
    routed, before the repair ECO: slow corner worst setup slack -49.6 ps, fast corner worst hold slack -1.8 ps
    after the ECO: slow corner worst setup slack 12.0 ps, worst hold slack 14.9 ps
    after the ECO: fast corner worst setup slack 156.2 ps, worst hold slack 7.2 ps

The routed setup before the ECO (-49.6 ps, run 19: -23.5 ps) was not looked into. The stop at the end of this
session ends run 20 after its ECO stage; it has no sign-off figure here (run 20 was continued later at the
same commit, record ``runs/20_release_1_1.rst``).

Not checked or not met
----------------------

- Run 19 is not signed off: its A stepping fails sign-off on the clock-pin slew at TT (72.3 ps against 60 ps,
  15 pins on one leaf buffer). Its other checks pass.
- The SLVT share rose to 14.5% (run 15: 12.2%, run 17: 13.6%; cap 32%); which stage added the SLVT cells was not
  counted.
- Static drop (1.27% against 1.15%) and leakage (2.03 against 1.99 mW) are above run 15's.
