Run 24: one make signoff with the corrected flow
================================================

Runs: run 24 is one ``make signoff`` at 71faf98 in a fresh clone with an empty ``build/`` and an empty HOME, on
15 cores, started at 15:16 on 28 December on a newly set-up machine. Commit 71faf98 carries release 1.1's RTL,
constraints and floorplan with the flow changes of runs 22 and 23: the tree stage's leaf bound (30 flops, 60 um
box), the global route stage's corrected layer values and split of wide failing nets, the rename of nets named
like instances in every routed stage, and the shift stage's own extraction and one-corner sessions. The
commits after it up to this record change documents and a unit bench only, none of the stage inputs.

What this record holds: every stage of the A stepping, its views and its whole sign-off run (``--record``) with
its own checks; the B stepping's synthesis, respin, views and whole sign-off run. The B stepping's own checks
had not all reported when this record was written (section B stepping). ``make release`` was not run, and no release is declared on
this run.

.. image:: 24_corrected_flow_signoff.png
   :width: 320

The picture is ``make layout-picture`` on run 24's final A database.

Stage times
-----------

From the stage logs' times: synthesis and floorplan to 15:35, placement 15:54, stitching 15:55, tree 16:04,
repair 16:18, shift repair 16:21, global route 16:49, detailed route 17:23, rebuffer stage 17:46, threshold ECO
17:52, fill, final and GDS 18:02, A views 18:17; B respin 18:43, B views 19:14. The A sign-off run took from
18:20 to 19:26 at 7 threads beside the B respin and views.

The flow's figures
------------------

From the stage logs (slow corner setup, fast corner hold unless named)::

    tree stage: 6 leaves over the bound cut into 14 (8 leaf buffers added); 415 hold buffers at the tree
    after the clock tree: slow corner worst setup slack -83.4 ps; fast corner worst hold slack -41.6 ps
    repaired (after the tree): slow corner worst setup slack -14.8 ps; fast corner worst hold slack 7.0 ps
    global route: slow corner worst setup slack -101.7 ps; after the split -87.3 ps; repaired -29.8 ps
    detailed routing: 0 violations
    routed, before the repair ECO: slow corner worst setup slack -19.0 ps, fast corner worst hold slack -0.6 ps
    rebuffer stage: 59 cells added, 81 nets touched; its detailed route ended with 0 violations
    routed, before the ECO: slow corner worst setup slack -18.9 ps; fast corner worst hold slack 4.5 ps
    ECO: 1,894 + 19 cells swapped faster, 28 taken back for hold; SLVT 14.7% of cells
    after the ECO: slow corner worst setup slack 12.2 ps; fast corner worst hold slack 7.1 ps
    final: slow corner alone, worst setup slack 11.7 ps; fast corner alone, worst hold slack 7.1 ps

Against the routed-setup targets that runs 22 and 23 worked towards (routed setup before the threshold ECO at
least -25 ps, fewer than 2,000 swaps, SLVT share no higher than run 20's 14.8%): -18.9 ps, 1,913 swaps and
14.7% (the ECO's count of cells; sign-off's own check below counts 13.7% of all cells with taps). Run 20 read
-49.6 ps, 3,820 swaps and 15.9% on the same counts, and trial run 22 -36.9 ps, 3,393 and 15.6%. Trial run 22
started from run 20's shift database, built before the leaf bound and with the old global route values;
run 24 builds every stage with the changed flow, and its repaired global route (-29.8 ps) is closer to the
routed figure (-19.0 ps) than run 20's (-25.5 against -49.6 ps). Which change gives how much of the
difference between runs 22 and 24 was not taken apart.

A stepping: sign-off
--------------------

``signoff run signoff/gsu.toml -j 7 --record --out build/signoff/gsu`` (excerpt)::

    PASS  slack        36 of 36 items passed, 1066 s
    PASS  clocks       16 of 16 items passed, 3913 s
    SIGNOFF PASS gsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` was not applicable because the clone had no locked limits beside it; the limits in
``signoff/gsu.limits.toml`` of the clone are the project's. From ``build/signoff/gsu/report.json``::

    setup/func/SS    +11.7 ps, core_rsp_ready to u_reorder.next_data[67]
    hold/func/FF     +7.1 ps, u_group.grp_cols[25] to u_match.r4_cols[25]
    setup/shift/SS   +1,744.5 ps; hold/shift/FF +7.1 ps
    slew/func/TT     43.2 ps (at most 60), u_group.grp_row[13]/CLK; 0 of 11365 pins over
    port_skew/func/SS/clk  16.9 ps (at most 47.15)
    electrical       0 pins over; worst slew 254.4 ps at SS, capacitance 14.3 fF at FF
    drop/VDD 1.35%, drop/VSS 1.27% (at most 2%)
    power            95.01 mW on the workload at TT
    routing, drc, lvs  clean; goals: stream 1000, drain latency 11, die 42,107 um2

The clock-pin slew at TT is 43.2 ps against run 20's 59.96 ps, and under the closing margin of 57 ps that the
leaf bound is meant to give. ``scripts/clock_leaf_slew.tcl`` at the typical corner on the final database and
SPEF (``runs/leaf_slew_run24_final_tt.csv``, generated by it) gives the same worst pin, 43.23 ps, on
``clkbuf_leaf_73_clk_regs`` (a BUFx6f with 30 flops over a 48.6 um box); no register leaf reads over 43.3 ps.

The figures that sign-off wrote into the clone's ``runs/signoff.csv``: setup 0.011683 ns (run 20: 0.011105),
hold 0.007071 ns (0.007172), power 95.013 mW (95.0467), cell area 10,807.1 um2 (10,729.2), wire length 601,532 um
(597,148); the other A figures are run 20's.

A stepping: own checks
----------------------

From ``make own-checks`` in the same invocation (excerpts)::

    PASS utilization: 55.4% over the L, band 48% to 62%
    PASS chains: 24 chains (planned 24), longest 491 flops (limit 700)
    PASS spares: 54 groups, 3.18% of the cell area (at least 2.5%), farthest row point 18.5 um from a group
    PASS slvt: 11075 of 80861 cells are SLVT, 13.7% (at most 32%)
    PASS clk slow skew: 36.9 ps over 11286 flops, limit 47.0 ps
    PASS clk slow insertion: latest register clock pin at 260.3 ps, limit 400.0 ps
    PASS clk fast skew: 27.7 ps over 11286 flops, limit 47.0 ps
    clock_report: 0 failures
    scan: 24 chains shift on the final netlist, each PASS
    reset: the six control outputs PASS in the four-state reset simulation
    port timing slow, port timing fast: 0 figures differ by more than 5.0 ps (view read-back)

The failing cases of the clock report, the corner timing, the reset simulation and the view read-back failed as
expected in the same run, and the own checks ended without an error. The placed cells,
counted on the final database as every instance that is not a tap, fill or decap cell, are 75,579 (run 20:
74,792; 1.1 target 76,000). The clock network power on the workload is 8.60 mW (run 20: 8.55;
``runs/clock_power_run24.csv``, generated by ``scripts/clock_power_by_kind.py``): 334 leaf buffers against
326, and 753 delay cells against 739.

Against release 1.1 (run 20), run 24's A stepping keeps every target of the README's table that it measured:
setup +11.7 ps (+11.1), hold +7.1 ps (+7.2; at least 5 ps), clock-pin slew 43.2 ps
(59.96), skew 36.9 ps at SS (35.3), latest register clock pin 260.3 ps (257.4; 1.1 target 280), static drop
1.35% (1.30%), power 95.0 mW (95.0; target 96.0), clock network power 8.6 mW (8.5; target 9.5), utilization
55.4% (55.1%), SLVT 13.7% (14.8%), spares 3.18% within 18.5 um (3.20%), placed cells 75,579 (74,792; target
76,000). Worse than run 20, each within its limit: hold (-0.1 ps), skew (+1.6 ps), latest clock pin (+2.9 ps), drop
(+0.05 points), placed cells (+787), clock network power (+0.05 mW).

B stepping
----------

The respin wrote 28 touched nets into the except list (run 20: 29), and its views were written by 19:14. Its
sign-off run (``signoff run signoff/gsu_b.toml -j 8 --record``, about 19:15 to 20:49, partly beside the A
run) passed::

    PASS  frozen       21 of 21 items passed, 295 s
    PASS  faults       2 of 2 items passed, 91 s
    SIGNOFF PASS gsu_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

with setup +12.0 ps at SS, hold +7.1 ps at FF, clock-pin slew 43.2 ps at TT, drop 1.35% and 1.27%, power
94.9 mW (``build/signoff/gsu_b/report.json``). Its own checks had begun when this record was written: the spare
gates per change passed (1 for (a), 7 for (b), limit 30) and their failing case failed as expected; the XOR,
clock report, scan shift, reset simulation and view read-back of the B layout had not reported.

``runs/signoff.csv`` and the except list in ``signoff/gsu_b.toml`` are committed as this run wrote them, as
``make signoff`` asks, so the next run's record check compares against run 24.

Not run or not looked into
--------------------------

- ``make release``, and the B stepping's own checks to their end.
- ``make signoff`` was not repeated, so that this run gives the same databases again is not shown.
- Which of the flow changes moves which routed figure.
