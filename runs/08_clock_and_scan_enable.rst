Clock balance, scan enable tree and stack gap
=============================================

Run: ``make signoff`` stages on the frozen RTL (593d38b), from the floorplan to GDS and the hand-off
views, with the stage files of commits fdd125a to e7d0ab8 and the threshold ECO of this record's
commit, then the whole ``signoff run`` of ``gsu`` with ``--record`` and the own checks. Synthesis is
run 07's netlist, since synthesis did not change. Placement and repair ran on 4 threads, global and
detailed routing and the ECO on 8. The ECO ran twice on the same routed database (see Threshold ECO).

.. image:: 08_clock_and_scan_enable.png
   :width: 320

What changed since run 07
-------------------------

- Stacked macros stand 4.03 um apart, and the macro stage checks that every macro signal pin lies at
  least 4 um from every other macro.
- The clock tree stage removes the scan enable's placement buffers and builds a five-level tree by
  location, with the gate copies' test enable pins among its loads. Its buffers and inner nets are
  fixed, and shift repair may pad only its leaf nets.
- After the tree, the long clock wires are repaired and the tree is legalized before balancing. Flops
  on inner tree nets get a leaf buffer of their own. Every group is balanced to the latest group's
  mean arrival with chains of BUFx2 in all three thresholds, measured again after each legalization.
- The threshold ECO leaves every cell that drives a clock net alone, aims at 12 ps of setup and 7 ps
  of hold, reads the setup room of a slower cell at all its pins, and mends setup again after its hold
  rounds. Setup repair aims 10 ps past zero.

What the stages gave
--------------------

=====================================  =========================================
Stage                                  Result
=====================================  =========================================
Timing-driven placement (3_4)          WNS +0.7 ps, 71,473 cells, SLVT 11.5%, 53.1% over the L
Clock tree (4_1)                       WNS -56.8 ps (run 07: -125.1); scan enable tree of 590
                                       buffers, worst slew 129.7 ps; 29 split leaf buffers;
                                       2,222 delay buffers; groups within -7.6 to +9.8 ps of
                                       the target; estimated skew 22.3 ps at SS, 27.1 ps at FF
Repair in func (4_2)                   WNS -22.1 ps, 7,928 hold buffers, hold +1.8 ps at FF
Repair in shift (4_3)                  255 hold buffers, setup +1,609.8 ps, hold +9.4 ps at FF
Global route (5_1)                     no overflow, 26.7% of the resources used; WNS -84.3 ps
                                       before repair, -23.7 ps after
Detailed route (5_2)                   42 minutes, 27.6 GB peak, 0 violations
Threshold ECO (5_3)                    WNS -43.1 to +12.0 ps, hold at FF +1.5 to +3.3 ps;
                                       3,202 cells swapped faster, 107 taken back, 159
                                       slower; SLVT 13.1%
Extracted in the flow (6_final)        WNS +12.0 ps, hold +3.3 ps at FF, 88 slew violations
=====================================  =========================================

Clock tree
----------

Run 07's routed tree spread 82.4 ps at SS. Its flops' arrivals, dumped at the tree stage and on the
final SPEF, showed three causes. The spread inside a group was at most 7.7 ps, so the whole skew lay
between groups. The balancing aimed at the free flops' mean plus 12 ps and could not make late groups
earlier, so gated groups stayed up to 26 ps late. It also ran before ``repair_clock_nets`` and
legalization, which moved the groups' arrivals by about 20 ps on average afterwards. Last, the threshold ECO had swapped 32
tree buffers and 6 gate copies to SLVT on launch paths, which made those groups up to 30 ps early: one
flop left on an inner tree net arrived at 222 ps while the latest group arrived at 312 ps.

====================================  ==================  ==================
Figure (own clock report, final)      Run 07              Run 08
====================================  ==================  ==================
``clk`` skew at SS                    82.4 ps             39.4 ps
``clk`` skew at FF                    48.9 ps             33.1 ps
Latest flop clock pin at SS           290.7 ps            344.1 ps
Clock delay buffers                   354                 2,222
Hold buffers, func repair             6,575               7,928
Hold buffers, shift repair            116                 255
Hold buffers and delay cells, final   16,707              20,127
====================================  ==================  ==================

The hold buffers did not fall with the skew. Before repair, the hold misses at FF sit mostly on the
input ports: 1,238 of 2,239 failing endpoints and 21.2 of 29.1 ns of the negative slack come from
ports whose minimum input delay is 0 after the mean clock arrival, so a port buffer and a short wire
do not cover the flop's hold time and the 8 ps uncertainty. The SRAM inputs give 230 endpoints (2.8
ns) and flop-to-flop paths 771 (5.0 ns). A minimum budget from the neighbours' clock-to-output would
remove most of these buffers, but it needs the top's agreement and was not changed here.

Scan enable
-----------

The tree replaces the chain of about 20 buffers that placement repair built. At the tree stage it
had 524, 45, 16, 4 and 1 buffers on its five levels, a worst slew of 129.7 ps at SS, and shift setup
and hold of +1,612 ps and +1.8 ps before shift repair. The earlier root-level hold padding did not
return: shift repair first stopped with RSZ-3009 when it tried to pad the port net past the fixed
root buffer, so the shift stage now fixes the port net and root net too, and repair padded leaf pins
only.

Threshold ECO
-------------

The first ECO on this routed database reached +12.0 ps of setup after its setup rounds, and its hold
rounds then took it back to +5.7 ps: they had swapped a capture flop (``u_reorder.core_rsp_data[168]``)
to RVT because its output had setup room, which cost its own D pin the setup time. The stage now
reads the room at every pin of the cell and runs its setup rounds once more after the hold rounds.
The second ECO, which this layout carries, gave +12.0 ps and +3.3 ps. The worst hold path left is a
scan input (``u_group.grp_lanes[7]/SI``, +3.3 ps at FF), where no cell on the path has 40 ps of setup
room to give.

Scan enable hold after routing
------------------------------

A sign-off run on the layout before this stage failed hold in ``shift`` by 9.4 ps at FF at 378 enable pins,
from ``scan_en`` budgeted against ``reg_clk``: the routed tree reached some ``clk`` flops sooner than
the estimates of the shift stage had it (+9.4 ps). A new stage after the ECO (``5_3_shift``) swaps
every tree buffer on a short shift hold path one threshold slower, which needs no new wire. The flow's
own shift session reads these paths about 40 ps worse than sign-off does, so it slowed all 590 tree
buffers; the cause of that difference was not found. The last sign-off run, on the layout with the
slower tree, passes shift hold (+3.3 ps at FF, on a scan link rather than the enable).

Sign-off
--------

The last ``signoff run`` on this layout, with ``--record``, ended in SIGNOFF OPEN: 27 checks passed
and only ``electrical`` failed, on the slew row of the pending list. Its own lines::

    SIGNOFF OPEN gsu (not signed off): 27 passed; open: electrical
    fail slew/func/SS: 72 pins over; worst _100219_/B 0.4415 ns (at most 0.32)
    setup/func/SS +12.5 ps, setup/shift/SS +1,598 ps, hold +3.3 ps at FF in both modes
    drop/VDD 1.1366 % (at most 2), drop/VSS 1.151 % (at most 2)
    slew/func/TT 52.935 ps (at most 60), 0 of 11365 clock pins over
    port_skew/func/SS/clk 0.019983 ns (at most 0.04715)

================================  ==================  ==================
Figure                            Run 07              Run 08
================================  ==================  ==================
Setup at SS, ``func``             +3.2 ps             +12.5 ps
Setup at SS, ``shift``            -334 ps             +1,598 ps
Hold, worst                       +0.5 ps             +3.3 ps
Slew misses at SS                 61                  72
Routing faults                    1 (M4 spacing)      0
Clock skew (own report, SS)       82.4 ps             39.4 ps
Clock-pin slew at TT              36.2 ps             52.9 ps
Static drop, worst rail           1.63%               1.15%
Power on the workload             94.8 mW             98.1 mW
Placed cells                      79,544              82,964
Cell area                         11,058 um2          11,308 um2
================================  ==================  ==================

Two earlier sign-off runs on this layout were stopped. The first was started before ``make views``
had streamed the GDS again after the second ECO, and failed ``lvs`` on the older GDS. The second, on
the layout before ``5_3_shift``, found routing and DRC clean, so the stack gap removed the M4 fault,
and found the shift hold miss above.

Own checks on the final database
--------------------------------

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
Floorplan and scan                     pass: 57.1% over the L, 24 chains of at most
                                       491, spares 3.03%, 18.5 um, SLVT 12.3% of
                                       88,260 cells
Clock report, final SPEF               pass: ``clk`` skew 39.4 ps at SS, 33.1 ps at
                                       FF; insertion 344.1 ps at SS; SRAM offsets
                                       within 30 ps; the skewed case fails
Scan shift, final netlist              pass, 24 chains
Four-state reset                       pass, 6 outputs; both failing cases fail
View read-back                         fail: inputs and clock insertion equal to the
                                       block within 0.1 ps; output arcs up to 48 ps
                                       slower at SS and 22 ps at FF, early figure up
                                       to 61 ps and 32 ps above the block's; the
                                       shifted-arc case fails
=====================================  ===========================================

The own checks ran on the final layout, once before ``5_3_shift`` and once after it, with the same
figures.

Not checked
-----------

- The closing hold margin of 5 ps is missed: +3.3 ps at FF on the scan link from
  ``u_match.r4_lanes[5]`` to ``u_group.grp_lanes[7]/SI``.
- The slew misses lie on wide fan-outs that placement repair built. Repair at global route with a
  slew margin would be the fix; it needs a new route and was not run.
