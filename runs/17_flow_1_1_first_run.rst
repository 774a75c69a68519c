Run 17: the first full run of the 1.1 flow
==========================================

Runs: run 17 is ``make signoff`` in a fresh clone at commit ab2abd5, with an empty ``build/``, on 15 cores. The
first invocation (22:19 on 26 December) built synthesis through the repair after the tree and was ended by a
stop while the shift repair ran. The second, in the same clone at the same commit, ran ``make
build/gsu/5_1_grt.odb`` from 23:32 and ``make signoff`` from 00:43 on 27 December, after ``make release`` of
release 1.0.1 had left enough memory for the detailed router; its stages from the shift repair on were built
once. The B sign-off run ran beside the branch-split trial below and beside the first stages of run 18.

Run 17 is the first attempt at the targets of release 1.1. It is not a release: three of its figures miss
their 1.1 targets (section Against the 1.1 targets), and ``make release`` was not run on it. Both steppings
ended in SIGNOFF PASS.

.. image:: 17_flow_1_1_first_run.png
   :width: 320

Run 17's routed A stepping, drawn by ``make layout-picture`` from its final database.

What the 1.1 flow changes
-------------------------

Against the 1.0.1 flow (run 15): the clock tree and the gate copies are SLVT (BUFx12 and ICGx5), the split of
register leaf nets ignores the tree builder's dummy loads, the scan chains are reordered by clock group after
the tree, hold repair may use the kit's HB1xp67 to HB4xp67, and the views are an early and a late Liberty per
corner. Record ``runs/16_hold_and_clock_trials.rst`` gives the trials that chose them.

A stepping
----------

Global routing had no overflow; the router ended with 0 violations after its stubborn-tiles pass, as run 15's
did. The repair ECO on the routed database added no hold pad::

    global route repaired: slow corner worst setup slack -14.1 ps, worst hold slack 23.2 ps   (run 15: -24.2 ps)
    after the ECO: slow corner worst setup slack 12.6 ps, worst hold slack 17.9 ps
    after the ECO: fast corner worst setup slack 152.4 ps, worst hold slack 7.1 ps

``signoff run`` of ``gsu`` (with ``--record``, 7 threads)::

    SIGNOFF PASS gsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ==================  ==================
Figure (sign-off's)               Run 15 (1.0.1)      Run 17
================================  ==================  ==================
Setup at SS, ``func``             +11.9 ps            +12.6 ps
Setup at SS, ``shift``            +1,579 ps           +1,635 ps
Hold at FF, ``func``, ``shift``   +6.8 ps             +7.1 ps
Hold at SS                        +10.7 ps            +17.9 ps
Clock-pin slew at TT              57.2 ps             36.3 ps
Static drop, worst rail           1.15%               1.34%
Power on the workload             98.1 mW             97.4 mW
Clock network power               11.5 mW             11.1 mW
Leakage power                     1.99 mW             2.02 mW
Placed cells                      82,971              75,764
Cell area                         11,312 um2          10,844 um2
Wire length                       603,693 um          597,476 um
Routing, DRC, LVS                 clean               clean
================================  ==================  ==================

Own checks of the A stepping, all passing:

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
Floorplan and scan                     utilization 55.5% over the L, 24 chains of
                                       at most 491, spares 3.17% and 18.5 um,
                                       SLVT 11,023 of 81,060 cells (13.6%)
Clock report, final SPEF               ``clk`` skew 29.7 ps at SS and 32.4 ps at
                                       FF, latest clock pin 286.8 ps at SS;
                                       ``reg_clk`` skew 4.5 ps
View read-back                         pass at SS and FF, early and late views
=====================================  ===========================================

The scan shift, the four-state reset simulation and the failing cases are in section B stepping and own
checks.

Against the 1.1 targets
-----------------------

========================================  ===========  ============  ===========================
Figure                                    Target       Run 17        Attempts
========================================  ===========  ============  ===========================
Placed cells                              76,000       75,764        met
Clock network power on the workload       9.5 mW       11.1 mW       missed (attempt 1)
Power on the workload at TT               96.0 mW      97.4 mW       missed (attempt 1)
Latest register clock pin at SS           280 ps       286.8 ps      missed (attempt 1)
Skew at SS and FF                         47 ps        29.7, 32.4    met
Setup at SS, ``func``                     +10 ps       +12.6 ps      met
Hold in every mode and corner             +5 ps        +7.1 ps       met
========================================  ===========  ============  ===========================

The static drop rose from 1.15% to 1.34% of the supply (limit 5%), and leakage from 1.99 to 2.02 mW, so two
figures of 1.0 got worse (section Worst static drop).

Where the padding went
----------------------

``scripts/padding_by_origin.tcl`` on run 15 and run 17 (``runs/padding_run15.csv``, ``runs/padding_run17.csv``,
generated by it):

===============================  =======================  ========  ========
Kind                             Added by                 Run 15    Run 17
===============================  =======================  ========  ========
Buffers                          placement repair            7,350     7,351
Clock delay cells                clock tree                  2,222     1,271
Clock tree buffers               clock tree                    457       425
Hold buffers                     repair after the tree       7,926     2,150
Hold buffers                     shift repair                  255        65
Hold buffers                     global route to ECO           391       182
===============================  =======================  ========  ========

Hold buffers by what their chain connects, all stages:

==================================  ========  ========
Class                               Run 15    Run 17
==================================  ========  ========
Scan inputs (SI)                       4,963       942
From an input port                     3,127     1,101
Flop or logic to flop or logic           460       352
SRAM inputs                               22         2
==================================  ========  ========

The scan inputs fell with the chains reordered by clock group, and the input ports with the earlier clock: a
port's minimum input delay is counted from the clock edge at the port, so every picosecond of insertion is a
picosecond of hold to pad at each input.

Clock power by cell kind
------------------------

From sign-off's ``power/instances.tsv`` over the instances that its ``power/clocks.log`` puts in the clock
group (TT, the workload):

===================  ============  ============  ============  ============
Kind                 Run 15 cells  Run 15 mW     Run 17 cells  Run 17 mW
===================  ============  ============  ============  ============
Tree buffers         421           5.42          392           6.22
Delay cells          2,222         4.09          1,271         2.65
Gate copies, gates   750           1.48          750           1.68
SRAM clock buffers   14            0.32          14            0.34
Other                62            0.16          62            0.19
===================  ============  ============  ============  ============

The delay cells saved 1.44 mW, but the SLVT tree buffers and gates cost 0.99 mW more, nearly all internal
power (tree buffers 2.68 to 3.47 mW): SLVT bought the earlier tree with power. Reaching 9.5 mW needs another
1.6 mW, and the delay cells (2.65 mW) and the tree buffers' internal power (3.47 mW) are where it can come
from.

Why the latest clock pin is late
--------------------------------

``scripts/clock_arrival_map.tcl`` on the final database with its SPEF (``runs/clock_map_run17.csv``, generated by
it) gives the groups' own arrivals from 225.7 to 289.9 ps at SS, median 254.1 ps. The 34 latest groups (280 ps
and over) are reorder slot gates in the south-west, all below ``clkbuf_4_11__f_clk``, one of the 16 buffers at
the tree's fourth level. It drives 20 leaf buffers over 85 um, the most of its level; its output arrives at
197 ps against 168 to 179 ps at the buffers with 7 to 12 leaf buffers, and its leaf buffers take 33 to 55 ps
more, even those whose own loads lie within 4 um. The next latest branches are ``clkbuf_4_10__f_clk`` (17 leaf
buffers, 201 ps) and ``clkbuf_4_5__f_clk`` (19). The path to them climbs from the clock port on the south edge
(x = 37 um) through a repair buffer to the tree's root at the block's centre (101, 93 um), 88 ps, and comes back.

Worst paths
-----------

``scripts/worst_paths.tcl`` on the final database and SPEF (``runs/worst_paths_run17.csv``, generated by it).
Skew is the capture clock's arrival less the launch clock's.

Ten worst setup paths at SS in ``func``:

====  ========  ==========================  ===========================  ==========================================
Rank  Slack     Start (unit)                End (unit)                   What limits it
====  ========  ==========================  ===========================  ==========================================
1     +12.6 ps  ``r1_row[108]`` (expand)    slot 20 ``count[1]``         13 cells, 702 ps, XOR2x2 of the row
                                            (reorder)                    compare at 66.7 ps, and the capture clock
                                                                         38.4 ps before the launch clock
2     +12.7 ps  ``press_set[0]`` (match)    entry 2 ``control[23]``      18 cells, 773 ps of match logic (OA211x2
                                            (match)                      at 83.5 ps), capture clock 27.4 ps early
3     +13.0 ps  ``r1_row[108]`` (expand)    slot 34 ``count[1]``         as rank 1
4     +13.0 ps  ``r1_row[108]`` (expand)    slot 2 ``count[1]``          as rank 1
5     +13.3 ps  ``core_rsp_ready`` (port)   ``core_rsp_data[92]``        the port's input delay budget; the capture
                                            (reorder)                    clock's insertion (253 ps) is its margin
6     +13.4 ps  ``core_rsp_ready`` (port)   ``next_data[46]`` (reorder)  as rank 5, 12 cells
7     +13.7 ps  ``core_rsp_ready`` (port)   ``next_data[48]`` (reorder)  as rank 5
8     +13.7 ps  ``r1_row[108]`` (expand)    slot 36 ``count[1]``         as rank 1
9     +14.0 ps  ``core_rsp_ready`` (port)   ``next_data[61]`` (reorder)  as rank 5
10    +14.1 ps  ``press_set[0]`` (match)    entry 2 ``control[20]``      as rank 2, 19 cells
====  ========  ==========================  ===========================  ==========================================

Ten worst hold paths at FF in ``func``:

====  ========  ==============================  ==============================  =====================================
Rank  Slack     Start (unit)                    End (unit)                      What limits it
====  ========  ==============================  ==============================  =====================================
1     +7.1 ps   ``g_touched[12].bits[14]``      ``g_touched[15].bits[14]`` SI   scan link with no cell (0.2 ps of
                (bank)                          (bank)                          wire), capture clock 24.3 ps late
2     +7.2 ps   ``g_touched[3].bits[23]``       ``g_touched[6].bits[62]`` SI    as rank 1, 23.6 ps
3     +7.9 ps   ``r4_data[63]`` (match)         ``r4_data[62]`` SI              as rank 1, 42.3 ps
4     +7.9 ps   entry 15 ``control[21]``        entry 13 ``control[8]`` SI      as rank 1, 25.0 ps
5     +8.0 ps   ``r0_data[13]`` (ingress)       ``r0_data[22]`` SI              as rank 1, 28.6 ps
6     +8.1 ps   ``drn_rd_addr[58]`` (drain)     bank 7 SRAM ``addr_in[2]``      3 cells, 46.5 ps, against the
                                                                                SRAM's hold and its clock 29.0 ps
                                                                                late
7     +8.1 ps   ``g_touched[3].bits[60]``       ``g_touched[4].bits[62]`` SI    as rank 1
8     +8.3 ps   ``drn_rd_addr[57]`` (drain)     bank 7 SRAM ``addr_in[1]``      as rank 6
9     +8.5 ps   entry 1 ``row[16]`` (match)     ``hazard_pending[2]`` SI        as rank 1, 22.3 ps
10    +8.6 ps   ``g_touched[6].bits[31]``       ``g_touched[5].bits[31]`` SI    as rank 1
====  ========  ==============================  ==============================  =====================================

The worst ten hold paths lie 2 to 4 ps above the 5 ps closing margin. Their capture clock arrives 22 to 42 ps
after the launch clock, so their hold need comes from the skew between the two flops' groups, not from the
paths' own delay.

Trials at the tree stage after run 17
-------------------------------------

All trials ran the tree stage (and, where a column says so, the repair after it) at 4 threads from run 17's
stitched database, judged at the placement estimate: the latest group's own arrival and the delay cells from
``scripts/clock_arrival_map.tcl`` and the stage log, the clock group's power from ``report_power -corner slow``
on the stage's database with the clock's own activity (a comparison between trials, not sign-off's figure,
which is at TT on the workload).

===============================================================  ================  ==================  ===========  ============  ==================  ========================
Trial                                                            Balancing target  Latest own arrival  Delay cells  Tree buffers  Clock, SS estimate  Setup, hold after repair
===============================================================  ================  ==================  ===========  ============  ==================  ========================
Run 17's tree                                                    312.2 ps          312.2 ps            1,271        (1)           11.6 mW             -14.6, +4.0
A: split crowded branches, each buffer at its part's centroid    310.1 ps          307.0 ps            (1)          (1)           (1)                 (2)
B: split, copies beside the original (e6c1082)                   307.7 ps          303.9 ps            1,285        426           11.7 mW             -18.7, +8.3
C: B, and leaf buffers driving only gates made BUFx4             319.1 ps          (1)                 (1)          (1)           (1)                 (2)
D: B, with HB4xp67 (98 ps) as the slow delay cell                307.7 ps          (1)                 1,586        (1)           12.3 mW             (2)
E: B, with HB1xp67 (39 ps) as the slow delay cell                307.7 ps          (1)                 1,552        (1)           (1)                 (2)
F: B, fewest delay cells within 3 ps                             307.7 ps          (1)                 1,280        (1)           (1)                 (2)
G: B, and the delay that a whole subtree lacks hoisted above it  305.9 ps          (1)                 957          426           11.3 mW             -15.7, +8.9
H: G, and clusters up to 60 um (09fd714)                         306.2 ps          (1)                 932          410           11.1 mW             (2)
I: H, and every leaf buffer LVT                                  318.6 ps          (1)                 (1)          (1)           (1)                 (2)
===============================================================  ================  ==================  ===========  ============  ==================  ========================

(1) Not counted. (2) Not run.

- A: moving each branch buffer to its part's centroid lengthened its input net (one output at 267 ps against
  223 before); B keeps the copies beside the original.
- B (attempt 2 at the latest clock pin) lowers the latest own arrival by 8 ps for 20 more buffers. Run 18a, a
  ``make signoff`` at e6c1082 in a fresh clone, reached global routing (no overflow, setup -26.2 ps after its
  repair against run 17's -14.1 ps, 72,393 cells) and was stopped there for H.
- C, D, E and I were dropped: C and I move the gates' groups or every group later (+11 and +12 ps on the
  target); the hold buffers as delay cells gave more cells, not fewer, since their steps are too coarse for
  the chains' precision (D used no HB4xp67 at all). F showed that the chains were already near the fewest
  cells, so it was not kept.
- G (attempt 2 at the clock network power) and H cut the delay cells by 27% and the clock group's power at the
  estimate by 0.6 mW against B, with the target 1.5 ps lower. At sign-off's rate (run 17: 2.65 mW for 1,271
  delay cells) the delay cells alone save about 0.7 mW, which leaves the 9.5 mW target out of reach: the tree
  buffers take 6.2 mW on run 17, and every trial that made them cheaper (C, I) made the tree later.
- Commit 09fd714 (B, G and H) is main's flow now. Run 18 is ``make signoff`` at 09fd714 in a fresh clone,
  started at 03:49 on 27 December. Its tree stage gave exactly trial H's figures (target 306.2 ps, 932 delay
  cells); the repair after the tree 71,698 cells, setup -21.8 ps and hold +9.0 ps (run 17: 72,265, -14.6,
  +4.0); global routing no overflow, setup -25.3 ps after its repair (run 17: -14.1 ps). Detailed routing had
  just started when this record was last written, so run 18 has no routed or signed-off figure yet.

Worst static drop
-----------------

Sign-off's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` put the worst point of both runs at clock leaf
buffers: on VDD at ``clkbuf_leaf_152_clk`` (692.0 mV in run 15, 691.8 mV in run 17) and on VSS at
``clkbuf_leaf_103_clk_regs`` (8.0 mV, 9.4 mV). The VSS rise at an SLVT leaf buffer is the static drop's rise
from 1.15% to 1.34%.

B stepping and own checks
-------------------------

The respin converged in 3 of its 8 rounds (1, 2 and 0 violations at the touched nets; two held nets joined,
no keep-out), used 8 spare cells and changed 23 nets (run 15: 4 rounds, 26 nets). ``signoff run`` of
``gsu_b`` (with ``--record``, 8 threads)::

    PASS  frozen       21 of 21 items passed, 256 s
    PASS  faults       2 of 2 items passed, 121 s
    SIGNOFF PASS gsu_b: 30 passed; not applicable: antenna, rebuilt, levels, record

Sign-off's figures of ``gsu_b``: setup +12.6 ps at SS, hold +7.1 ps at FF, power 97.3 mW, clock network
11.1 mW, static drop 1.34%, 75,764 placed cells. ``make signoff`` returned 0 at 04:19.

Own checks, all passing, each failing case failing as it must:

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
Scan shift, A and B final netlists     24 chains each
Four-state reset, A and B              6 outputs each; the failing cases fail
Spare gates per change (B)             1 for (a), 7 for (b); the case with 24 more
                                       buffers fails at 31
XOR below M1 against run 17's A        18 layers equal; the moved-cell case fails
                                       on 12 layers
Frozen except list (B)                 23 changed nets, equal to the list; the
                                       case with one more net fails
Clock report, B SPEF                   ``clk`` skew 29.7 ps at SS, latest clock pin
                                       286.8 ps at SS
View read-back, A and B                pass at SS and FF, early and late views
=====================================  ===========================================

Run 17's ``runs/signoff.csv``, frozen except list and used-spare map stay in its clone and are not committed:
main keeps run 15's, the record of release 1.0.1.

Not checked or not met
----------------------

- Three 1.1 targets are missed on run 17: clock network power (11.1 mW against 9.5), power (97.4 mW against
  96.0) and the latest register clock pin (286.8 ps against 280). The second attempts (B at the clock pin, G
  and H at the clock power) were judged at the tree stage only; run 18 is to measure them.
- The static drop and the leakage rose slightly against run 15.
- Run 17 is two invocations at one commit; the first was ended by a stop.
- ``make release`` was not run on run 17.
- The routing stages and the respin were not compared with another clone.
