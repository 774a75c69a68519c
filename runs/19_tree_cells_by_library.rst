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

Run 19 status
-------------

Run 19's stages through global routing gave: the tree stage and the repair after it as the trial above
(71,446 cells, -14.5 ps setup and +9.1 ps hold at the estimate); global routing no overflow, setup -20.3 ps and
hold +8.8 ps at FF after its repair (run 17: -14.1 ps; run 18: -25.3 ps). Detailed routing started at 06:57.
