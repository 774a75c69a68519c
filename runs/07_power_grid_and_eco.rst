Power grid and timing ECO
=========================

Run: ``make signoff`` on the frozen RTL (593d38b), from synthesis to the hand-off views, the whole
``signoff run`` with ``--record`` and the own checks. Synthesis through detailed routing ran with the
files of commit 41b5e6e, which commit d180b53 leaves unchanged for those stages. A first sign-off run
on that layout was stopped after its netlist checks failed to read the netlist (see Diagnosis), and
the stages from the ECO on were rebuilt at d180b53. Placement and repair ran on 4 threads, global and
detailed routing and the ECO on 8.

.. image:: 07_power_grid_and_eco.png
   :width: 320

What changed since run 06
-------------------------

- Synthesis keeps the RTL's register names and state encodings (a canonicalize hook and
  ``-nofsm``), so the ``rtl`` check can pair every flop with its register. The netlist's cells take
  9,411 um2 at scan area, which sizes the core box at 200.88 um.
- The power grid has M7 straps of each rail every 5.4 um, macro grids with their own M6 straps tied
  to M7, M5 at 7.2 um, and feed points where base-die M8 straps every 10.8 um cross the M7 pins.
- The gate copies drive at most 16 flops within 40 um, and their enable and test enable reach them
  through cluster buffers.
- The stitch stage buffers each scan input at its pin. The shift stage repairs slew and setup before
  hold.
- A new stage after detailed routing swaps thresholds on the routed database (``5_3_eco``): cells
  of failing setup paths one threshold faster, cells of failing hold paths at FF one threshold
  slower where setup has 40 ps of room. The thresholds share one layout but for the implant layers,
  so no wire moves.

What the stages gave
--------------------

=====================================  =========================================
Stage                                  Result
=====================================  =========================================
Timing-driven placement (3_4)          WNS -10.8 ps, 71,702 cells, SLVT 11.3%, 53.1% over the L
Clock tree (4_1)                       WNS -125.1 ps, 104 gates, 646 copies, 166 enable and 174
                                       test enable buffers
Repair in func (4_2)                   WNS -29.0 ps, 6,575 hold buffers, hold +8.6 ps at FF
Repair in shift (4_3)                  116 hold buffers, setup +139.6 ps, hold +9.9 ps at FF
Global route (5_1)                     no overflow, 26.8% of the resources used; WNS -108.4 ps
                                       before repair, -39.3 ps after
Detailed route (5_2)                   39 minutes, 27.3 GB peak, 1 violation left
Threshold ECO (5_3)                    WNS -48.2 to +2.8 ps, TNS -8.72 ns to 0, hold at FF +4.3
                                       to +0.5 ps; 3,219 cells swapped, SLVT 12.6%
Extracted in the flow (6_final)        WNS +3.2 ps, hold +0.5 ps at FF, 86 slew violations
=====================================  =========================================

On run 06's routed layout the same ECO took setup from -41.3 to +0.8 ps. Its first versions showed
two traps. Rebuffering on a routed database stops with RSZ-0074, because the database holds no
global routes, and a detailed route after sizing and moving 477 cells rerouted the whole design and
stopped with 9,449 connectivity breaks; the ECO therefore only swaps thresholds. Incremental timing
after the slower swaps read -711 ps of setup slack that a fresh session did not see, so the stage
times the design afresh after each round.

Sign-off
--------

``signoff run`` took 36 minutes and ended in SIGNOFF FAIL. Passed: lock, design, bench, coverage,
mutants (90%), gatesim, size, equiv, structure, crossings, macros, grid, placement, power (94.8 mW on
the workload), drc, lvs, corners, parasitics, constrained, exceptions and goals. ``rtl``, ``ir``,
``clocks``, ``sdc`` and ``record`` failed only on rows of the pending list under which nothing failed
any more; those rows are removed. Its own lines for what still fails::

    fail setup/shift/SS: -0.33383 ns (at least 0), scan_en to u_channel.cmd_queue[8][12]$_DFFE_PP_/SE; 1035 of 36529 endpoints miss, by 117.4 ns in all
    fail slew/func/SS: 61 pins over; worst u_match.g_entry[10].u_data_gate.u_icg_se_buffer_4/A 0.4782 ns (at most 0.32)
    fail rules/Metal_Spacing/M4: 1 ... inst:u_match.u_iqueue.g_macro[0].u_ram.u_ram and u_match.u_iqueue.g_macro[1].u_ram.rdata[0] at 67.868 124.536 um

and for the items that now pass::

    setup/func/SS     +3.2 ps          hold (every mode and corner)  +0.5 ps at FF
    drop/VDD          1.6296 % (at most 2), 11.4 mV at clkbuf_2_2_0_clk_regs (70.47, 128.79)
    drop/VSS          1.133 % (at most 2), 7.93 mV at clkbuf_2_2_0_clk_regs (70.47, 129.06)
    slew/func/TT      36.21 ps (at most 60), 0 of 11365 pins over
    registers         11,257 registers proved equal to the RTL

================================  ==================  ==================
Figure                            Run 06              Run 07
================================  ==================  ==================
Setup at SS, ``func``             -41.3 ps            +3.2 ps
Setup at SS, ``shift``            -229 ps             -334 ps
Hold, worst                       -13.0 ps            +0.5 ps
Static drop, worst rail           9.51%               1.63%
Clock-pin slew at TT              74.8 ps             36.2 ps
Slew misses at SS                 187                 61
``rtl`` registers unproved        6,098               0
Placed cells                      85,059              79,544 and taps
Cell area                         10,839 um2          11,058 um2
Die                               205.2 um box        205.2 um box
================================  ==================  ==================

Diagnosis
---------

- The first sign-off run on this layout stopped ``structure``, ``crossings``, ``equiv``, ``rtl``,
  ``power`` and ``gatesim`` with a Yosys error: the clock tree stage named each enable and test
  enable cluster buffer and its output net alike, and Yosys reads a netlist into one namespace. The
  same 236 nets read as without parasitics. The final stage now renames such nets. The run also
  missed 16 M2 shapes of the database in the GDS, because the ECO wrote its database after
  ``extract_parasitics``, which drops the router's patches; the ECO now extracts in a child session.
- The flow's final report read the SDC before the SPEF, so the port budgets counted from the clock
  arrival of unextracted wires, and it showed -9.1 ps on core port paths where a session that reads
  the SDC again after the SPEF shows +3.2 ps, as sign-off does. Both the ECO and the final stage now
  read the SDC again after the SPEF.
- Setup in ``shift``: placement repair built the scan enable as a chain of about 20 BUFx24 and
  BUFx16f buffers in series, each driving 55 to 75 enable pins and the next buffer, about 130 ps a
  step, and shift repair put 16 hold buffers (about 450 ps) in front of it, because the scan enable
  also has a budget against ``reg_clk``, whose tree arrives about 175 ps before ``clk``'s. The
  flow's own shift estimate before routing read +139.6 ps. The test enable cluster buffers hang on
  leaves of that chain, which gives the slew misses.
- A balanced tree for the scan enable, built by script after the gate copies (5 levels, 579
  buffers), was tried on this run's stitched database with placement estimates only: arrival 373 to
  456 ps at SS and 204 to 260 ps at FF, worst shift setup +1.66 ns and hold +27.9 ps at FF to the
  enable pins, no slew over 320 ps. It is not in the flow yet and was not routed.
- Clock skew: the free flops arrive from 208 to 286 ps at SS and the gated ones from 232 to 291 ps,
  82.4 ps in all, against the project's 47 ps. Sign-off's port skew and clock slew pass.
- The routing fault is the same one as in run 06, at an index queue macro's pin edge.

Own checks on the final database
--------------------------------

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
Floorplan and scan                     pass: 56.2% over the L, 24 chains of at most
                                       491, spares 3.11%, 18.4 um, SLVT 11.7% of
                                       84,738 cells
Clock report, final SPEF               fail: clk skew 82.4 ps at SS, 48.9 ps at FF
                                       (limit 47); insertion 290.7 ps at SS and
                                       the SRAM offsets pass
Scan shift, final netlist              pass, 24 chains
Four-state reset                       pass, 6 outputs; both failing cases fail
=====================================  ===========================================

The hand-off views (Liberty at SS and FF, each written in a session of its own, the abstract LEF
and the SDC) were written by ``make views``; no tool read them back in this run.

Not checked
-----------

The static drop per rail was measured by sign-off only at the workload's power; current density is
not judged. The B stepping was not started.
