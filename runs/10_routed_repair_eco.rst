Repair ECO on the routed database, views and hold at both corners
=================================================================

Runs: run 10 is run 08's routed database (``5_2_route``) taken through the new repair stage
``5_2_rebuffer`` and the later stages of commit 99e57d0, with the views of da9d087. Run 11 repeats
run 10 from the threshold ECO on with the ECO of 14057ea, on the same repaired and routed database.
Both ran on 8 threads from ``5_2_rebuffer`` on; the stages before it are run 08's and did not run
again.

.. image:: 10_routed_repair_eco.png
   :width: 320

Slew on wide nets
-----------------

Run 08's 72 slew misses at SS (87 at FF) sat on two nets: ``net11386``, a BUFx24 driving 118 pins
over a 13 by 18 um box, and ``net13561``, a BUFx10 driving 92. Both were built by placement repair.
Repair at global route saw no miss at its estimate, but the routed net of 118 pins had 333
resistor segments and 10.4 kohm in all, so its far pins saw 0.49 ns at FF. The threshold ECO cannot
rebuffer. ``repair_design`` on the extracted wires was tried first on run 08's route: it put one
buffer on each of 9 nets, because it times its new nets without wires, and the 118-pin net would
have stayed a wide net.

``5_2_rebuffer`` extracts the routed wires and splits each net of more than 16 loads whose routed
slew is above 80% of the 320 ps limit into groups of at most 16 nearby loads, each behind a BUFx4 at
the group's centre. It then runs ``repair_design`` with a 20% slew margin and hold repair to 7 ps at
FF, places only the new cells with every other cell locked, and routes the design again from the
guides. Routing only the touched nets with every other net held as special wiring, as the B
stepping does, was tried first: its router left 154 corner spacing violations against held wires
(the router's own checker, run on the result), so the stage routes the whole design again.

=====================================  =========================================
Step                                   Result
=====================================  =========================================
Extracted, before the stage            88 slew violations, setup -43.1 ps at SS,
                                       hold +1.5 ps at FF
Split                                  7 nets (99, 118, 64, 87, 92, 92 and 66
                                       loads, routed slew 260 to 487 ps) with 46
                                       BUFx4
``repair_design``                      3 buffers on 2 nets
Hold repair                            66 buffers
Cells added, moved, resized            115, 0, 0; 189 nets lost their wires
Detailed route                         18 min, 29.8 GB peak, 0 violations, no
                                       antenna violation
Extracted, after the stage             0 slew violations, setup -41.1 ps at SS,
                                       hold +1.8 ps at FF
=====================================  =========================================

Hold at SS
----------

Run 10's threshold ECO reached +12.1 ps of setup, with hold +4.9 ps at FF and +2.7 ps at SS. Its
faster swaps were taken back only for hold losses at FF, so a path at SS lost 8.8 ps unseen. Run 11
reads hold at both corners in the take-back and the slower rounds, and lets a cell go one threshold
slower with 25 ps of setup room instead of 40.

=====================================  ==================  ==================
Threshold ECO                          Run 10              Run 11
=====================================  ==================  ==================
Swapped faster, taken back             3,139, 96           3,139, 97
Swapped slower                         73                  78
Setup at SS after                      +12.1 ps            +12.1 ps
Hold at SS after                       +2.7 ps             +12.6 ps
Hold at FF after                       +4.9 ps             +4.9 ps
Slew violations after                  0                   0
=====================================  ==================  ==================

The worst hold path at FF in run 11 starts at ``scan_in[19]`` and ends at
``u_drain.stage_cols[3][3]/SI`` through the port buffer: every cell on it is already RVT, so the
ECO has nothing to slow, and the 5 ps closing margin is missed there by 0.07 ps in the flow's timing.

Hand-off views
--------------

The view read-back of run 08 failed on the output arcs. Two faults in the view stage were found.
The port budgets time the block while the SDC is read, and the parasitics reduced then kept the SDC's
output load after ``write_timing_model`` set it aside, so each arc counted its load twice (+5 ps at
FF on the 4 fF outputs, up to +48 ps at SS on the 18 fF ones). The model's load tables also took
the output buffer at the pin and left out its wire (``core_rsp_tag[8]``: 33.0 ps from 0 to 18 fF
on the block, 19.8 ps in the table). The stage now skips ``set_load`` as it skips
``set_driving_cell``, and fills every output table from the block timed at each load point.

=====================================  ====================  ====================
View read-back                         Run 08                Run 11
=====================================  ====================  ====================
Figures over tolerance, SS and FF      1,061 and 776         0 and 0
Late clock-to-output, worst            +48 ps SS             +0.4 ps SS
Early clock-to-output, worst           +61 ps SS, +32 FF     +29.1 ps SS, +15.9 FF
Clock insertion, inputs                within 0.1 ps         within 0.1 ps
=====================================  ====================  ====================

Writing a Liberty view now takes about 6 minutes a corner instead of 2, most of it in reading the
SPEF again for each load point.

Own checks on run 11's final database
-------------------------------------

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
Floorplan and scan                     pass: 57.2% over the L, 24 chains of at most
                                       491, spares 3.03%, 18.5 um, SLVT 12.2% of
                                       88,375 cells
Clock report, final SPEF               pass: ``clk`` skew 40.1 ps at SS, 33.4 ps at
                                       FF; insertion 345.3 ps at SS; the skewed case
                                       fails
Scan shift, final netlist              pass, 24 chains
Four-state reset                       pass, 6 outputs; both failing cases fail
View read-back                         pass at SS and FF; the shifted-arc case fails
=====================================  ===========================================

Sign-off
--------

Run 10's whole sign-off run was stopped after 50 minutes, in the ``shift`` audit, once run 11 was
ready. Every check that had finished passed, ``slack`` (36 items) among them, except ``electrical``,
which failed only because its slew row in the pending list no longer matched a miss. The rows were
removed.

Run 11's whole ``signoff run`` of ``gsu`` with ``--record`` (55 minutes, beside the B stepping's run)
ended in SIGNOFF PASS, with every pending row of ``gsu`` removed. Its own lines::

    SIGNOFF PASS gsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS 0.012739 ns, core_rsp_ready to u_reorder.core_rsp_data[108]$_DFFE_PP_/D
    hold/func/FF 0.00472 ns, scan_in[19] to u_drain.stage_cols[3][3]$_DFFE_PP_/SI
    slew/func/SS 0 pins over; worst _069109_/A1 0.255 ns (at most 0.32)
    slew/func/TT 52.935 ps (at most 60), 0 of 11365 pins over
    drop/VDD 1.1366 % (at most 2), drop/VSS 1.151 % (at most 2)

================================  ==================  ==================
Figure                            Run 08              Run 11
================================  ==================  ==================
Setup at SS, ``func``             +12.5 ps            +12.7 ps
Setup at SS, ``shift``            +1,598 ps           +1,597 ps
Hold, worst                       +3.3 ps (FF)        +4.7 ps (FF)
Slew misses at SS and FF          72 and 87           0 and 0
Worst slew at SS                  441.5 ps            255.0 ps
Clock-pin slew at TT              52.9 ps             52.9 ps
Static drop, worst rail           1.15%               1.15%
Power on the workload             98.1 mW             98.1 mW
Placed cells                      82,964              83,079
Cell area                         11,308 um2          11,318 um2
================================  ==================  ==================

Not checked or not met
----------------------

- The closing hold margin of 5 ps is missed by 0.3 ps at FF, on the path from ``scan_in[19]``
  (pending row ``margins``). Hold repair in ``5_2_rebuffer`` aimed at 7 ps with the wires before its
  own reroute; a higher aim there is the next step and was not run.
- The repair stage routes the whole design again, 18 minutes on 8 threads. Routing only the touched
  nets with the router's checker in a loop, as the B stepping does, was not tried at this number of
  nets beyond the first round.

