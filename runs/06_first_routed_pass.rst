First routed pass and whole sign-off run
========================================

Run: ``make gds`` on the RTL of commit a20a440 with the stages of commit 4c111af (stage
scripts 4_2 to 6_final as committed there; the routing and fill stages failed once each and
were rerun from the saved database after the fixes of that commit), then
``signoff run signoff/gsu.toml -j 12`` and ``make own-checks``. Placement and repair on 4
threads, global and detailed routing on 8. The clock tree is the cloned-gate tree of run 04.

.. image:: 06_first_routed_pass.png
   :width: 320

What the stages gave
--------------------

=====================================  =========================================
Stage                                  Result
=====================================  =========================================
Clock tree (4_1)                       WNS -226.3 ps, 363 ICGx5 gates, skew 97 ps
Repair in func (4_2), 400 steps        WNS -70.8 ps, TNS -27.95 ns, 7,599 hold buffers
Hold repair in shift (4_3)             251 hold buffers, hold +9.9 ps at FF
Global route (5_1)                     no overflow, 25.5% of the resources used
Repair after global route              WNS -63.5 ps, 290 hold buffers, 0 antenna faults
Detailed route (5_2)                   44 minutes, 26.6 GB peak, 1 violation left
Extracted in the flow (6_final)        WNS -41.3 ps, TNS -12.96 ns, hold -13.9 ps
=====================================  =========================================

Setup repair is held to the worst tenth of the endpoints and 400 steps, because with all
2,500 failing endpoints in reach it ran 25 minutes without finishing, and the critical
threshold swap ran 12 minutes at step 0. The 7,599 hold buffers in ``func`` come from the
97 ps of skew between gated and free flops that the tree left.

Sign-off
--------

``signoff run`` took 39 minutes and ended in SIGNOFF FAIL. Passed: lock, design, bench,
coverage, mutants, gatesim (the bench on the synthesized and the final netlist), size,
equiv, structure, crossings, macros, grid, placement, power (90.95 mW on the workload),
drc, lvs, corners, parasitics, constrained, exceptions and goals. Antenna is N/A (the kit
has no antenna rules), as are frozen, rebuilt, levels and faults. Record has no row yet.
Its own lines for the misses::

    fail setup/func/SS: -0.041329 ns (at least 0), u_drain.d1_busy$_SDFF_PP0_/QN to u_reorder.next_data[176]$_DFF_P_/D; 1073 of 24082 endpoints miss, by 13.08 ns in all
    fail hold/func/SS: -0.012963 ns (at least 0), scan_in[20] to spare_40_flopa/SI; 1 of 24073 endpoints miss
    fail setup/shift/SS: -0.22897 ns (at least 0), scan_en to u_channel.cmd_queue[6][1]$_DFFE_PP_/SE; 817 of 35824 endpoints miss, by 84.26 ns in all
    fail slew/func/SS: 187 pins over; worst u_ingress.u_head_gate.u_icg_clone_25/SE 0.6704 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[20]
    fail drop/VDD: 9.5101 % (at most 2), 66.6 mV at u_reorder.g_rf[1].u_rf.u_regfile (16.34, 44.112)
    fail drop/VSS: 9.4917 % (at most 2), 66.4 mV at u_reorder.g_rf[0].u_rf.u_regfile (16.34, 16.08)
    fail rules/Metal_Spacing/M4: 1 ... inst:u_match.u_iqueue.g_macro[0].u_ram.u_ram and u_match.u_iqueue.g_macro[1].u_ram.rdata[0] at 67.868 124.536 um
    fail registers: 6098 of 11262 registers' next states differ from the RTL
    fail slew/func/TT: 74.787 ps (at most 60), u_reorder.g_slot[2].tag[1]$_DFF_P_/CLK; 441 of 11388 pins over
    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 20 more: no [[timing.port]] gives input_ns

Diagnosis
---------

- Setup in ``func``: the misses follow the skew. The worst path starts at a drain flop
  and ends at a reorder flop behind an earlier gate copy. Sign-off and the flow's own
  extraction agree on the worst slack (-41.3 ps).
- Setup and slew in ``shift``: the gate copies added 259 loads to ``scan_en`` after
  placement, and repair never sees that net, because ``func`` holds it by case analysis
  and the shift stage repairs hold only. The shift stage must repair slew and setup on
  ``scan_en`` too.
- Hold and the port buffer at ``scan_in[20]``: that port had no load when the ports were
  buffered, so its chain starts with a bare wire. The stitch stage must buffer the scan
  inputs it connects.
- Static drop: 9.5% on both rails, worst at the reorder register files on the west edge,
  with the feed points of the sign-off configuration (one M8 strap a rail every 50 um).
  The grid near the macros was not examined in this run.
- Clock-pin slew at TT: each ICGx5 gate copy drives up to 32 flops over up to 70 um
  without a buffer, which gives 75 ps at 441 clock pins against sign-off's 60 ps. The
  groups must shrink, or take a buffer.
- ``sdc``: the configuration states scan port budgets for ``shift`` only, while the SDC
  also budgets the scan ports in ``func``.
- The one routing violation is an M4 spacing fault at an index queue macro's read data
  pin.
- ``rtl``: 194 registers of the RTL and 148 of the netlist have no partner, so the
  comparison leaves many registers free. The final netlist is equal to the synthesized one
  (``equiv``) and passes every bench run from four starts (``gatesim``). The cause was not
  found in this run.

Own checks on the final database
--------------------------------

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
Floorplan and scan (after the fix)     pass: 55.5% over the L, 24 chains of at most
                                       492, spares 3.17%, 18.5 um, SLVT 8.6% of
                                       85,059 cells
Clock report, final SPEF               fail: clk skew 92.9 ps at SS, 66.9 ps at FF
                                       (limit 47); insertion and SRAM checks pass
Scan shift, final netlist              pass, 24 chains
Four-state reset                       pass, 6 outputs; both failing cases fail
=====================================  ===========================================

The first run of the floorplan check on this database failed (94.0% utilization, 23
chains, spares 1.56%), because it counted fillers as cells and gave up on scan links
longer than six buffers. Commit 4c111af fixed both.

Not checked
-----------

Clock-pin slew is not limited by the SDC, so the own check of it does not apply; sign-off's
``clocks`` check reads clock slew. The B stepping was not started.
