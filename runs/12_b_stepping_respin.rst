B stepping respin of run 11
===========================

Run: ``make respin`` (``flow/stages/7_eco_b.tcl`` with the route check of 13b0e6b) on run 11's
final A database, then the B stepping's views, the whole ``signoff run`` of ``gsu_b`` with
``--record`` and its own checks, with the files of commit 14057ea. The B netlist is run 09's, since
the B RTL and its synthesis did not change. The ECO ran on 4 threads and took 24 minutes with the
GDS, beside other runs.

.. image:: used_spares.png
   :width: 320

Route check
-----------

Run 09's sign-off found three corner spacing violations between the respin's new wires and held
neighbours, which the route session's router had not reported. The stage now checks the copied
wires around every touched net with the router's own checker, in a session of its own, and routes
a held net named in a violation again with the touched nets. Its lines on run 11::

    ECO route round 1: 10 violations at touched nets, 35 elsewhere in the checked boxes, held nets joining: 3 _052810_ _061016_ _040993_
    ECO route round 2: 0 violations at touched nets, 47 elsewhere in the checked boxes, held nets joining: 0
    B stepping: slow corner worst setup slack 12.1 ps, worst hold slack 12.6 ps
    B stepping: fast corner worst setup slack 164.2 ps, worst hold slack 4.9 ps

The three joining nets are the neighbours of run 09's three faults. The violations elsewhere in the
boxes involve no touched net: most are end-of-line keep-outs of one net at the box edge, and the
whole-design routing check of sign-off found none of them. The same spares as run 09 were used: one
gate for change (a), seven for change (b), 24 nets routed in all.

Sign-off
--------

``signoff run`` of ``gsu_b`` took 73 minutes beside ``gsu``'s run and ended in SIGNOFF PASS. Its own
lines::

    SIGNOFF PASS gsu_b: 30 passed; not applicable: antenna, rebuilt, levels, record
    setup/func/SS 0.013164 ns, u_drain.head_cols[37]$_DFF_P_/QN to u_drain.head_pass[8]$_DFFE_PP_/D
    hold/func/FF 0.004661 ns, scan_in[19] to u_drain.stage_cols[3][3]$_DFFE_PP_/SI
    frozen: ports, clock_tree, placement, base_layers, pins, pin_order, outline, V6, M7: 0 changes
    faults base_cell_moved: the command exited with 2 and printed 'xor_base: FAILED'
    faults spares_over_limit: the command exited with 2 and printed 'FAIL change b uses 31 spare gates'

================================  ==================  ==================
Figure                            Run 09              Run 12
================================  ==================  ==================
Setup at SS, ``func``             +11.9 ps            +13.2 ps
Hold, worst                       +3.3 ps (FF)        +4.7 ps (FF)
Slew misses at SS                 72                  0
Routing faults                    3 (corner spacing)  0
Coverage, lines and branches      99.7%, 99.8%        99.7%, 99.8%
Mutants, all and control          86.7%, 100%         86.7%, 100%
Static drop, worst rail           1.15%               1.15%
Power on the workload             98.0 mW             98.0 mW
================================  ==================  ==================

Own checks
----------

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
Spare gates per change                 pass: 1 for (a), 7 for (b); the case with 24
                                       more buffers fails at 31
XOR below M1 against run 11            pass, 18 layers equal; the moved-cell case
                                       fails on 12 layers
Clock report, B SPEF                   pass: ``clk`` skew 40.1 ps at SS, 33.5 ps at FF
Scan shift, B netlist                  pass, 24 chains
View read-back                         pass at SS and FF; early clock-to-output
                                       within 29.1 ps at SS
=====================================  ===========================================

Not checked or not met
----------------------

- The closing hold margin of 5 ps is missed by 0.3 ps at FF, on the A layout's ``scan_in[19]`` path,
  which the respin does not touch.
- The four-state reset simulation was not run on the B RTL.
- ``signoff run --release`` was not run on either stepping.
