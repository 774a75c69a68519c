Clock tree with cloned clock gates
==================================

Runs: stage ``4_1_cts`` on the stitched database of commit a20a440 (11,280 flops, placed WNS
-3.0 ps with ideal clocks), 4 threads, judged by the corner summary after the tree and by
``scripts/clock_report.tcl``. Three trees were built on the same database.

Cause and fix
-------------

The stock tree builder (BUFx12 LVT, sink clustering) put each of the 104 clock gates on
the root tree as a sink and built a three- or four-level tree below it. A gate's flops
then arrive up to 190 ps after its clock pin, and the gated groups' mean arrivals spread
over 100 ps. Two faults follow. The gate's enable check loses that advance, so the three
gates at the head of the pipeline, whose enables come from the ready chain that starts at
the R3 decision, fail by about -200 ps. Skew between gated and free flops breaks data
paths both ways.

The first version balanced each gated branch to the free flops' mean by moving late gates
one level up the tree and delaying early ones with BUFx12 cells. On this database the
moves did not converge (69, 59 and 77 gates moved in three passes) and skew rose to
159 ps.

The stage now clones every gate before the tree is built, so that each copy drives one
group of at most 32 flops within 70 um, placed at the group's centre. The copies are
ICGx5 (LVT), whose delay is 27 to 65 ps against 65 to 167 ps for ICGx2 and whose setup is
58 ps against ICGx1's 85 ps. The tree is built on the root nets only, and each gate
group, free leaf cluster and SRAM buffer is then trimmed with BUFx2 delay cells against
a target 12 ps above the free flops' mean. A BUFx12 next to each split gate's enable
driver carries the enable to its copies.

Figures
-------

``clock_report.tcl`` figures are the midpoint of early and late arrival at SS.

=======================================  ==================  ==================
Item                                     Balanced branches   Cloned gates
=======================================  ==================  ==================
Setup WNS and TNS at SS                  -265.4 ps, -68.7 ns  -226.3 ps, -71.3 ns
Setup violating endpoints                2,146               2,497
Hold WNS at SS and FF                    -185.4, -141.8 ps   -74.5, -45.3 ps
Hold violating endpoints                 5,179               2,330
Flop skew at SS and FF (limit 47 ps)     159.0, 125.7 ps     96.6, 68.9 ps
Latest flop at SS (limit 400 ps)         490.8 ps            344.8 ps
SRAM clock pin checks failed             13 of 36            0 of 36
Clock gates                              104 ICGx1           363 ICGx5
Tree and delay buffers                   885                 492
=======================================  ==================  ==================

Worst enable checks with cloned gates: ``u_expand.u_stage_gate`` -226 ps,
``u_ingress.u_head_gate`` -219 ps, ``u_ingress.u_skid_gate`` -191 ps. The clock side
gained about 115 ps, but the enable now crosses a long wire into the split buffer
(an AO21x1 with 227 ps of slew) before it fans out to 20 copies.

Open
----

Skew still misses the 47 ps limit: some free flops are not found behind a leaf buffer by
the balancing and arrive at 248 ps against a mean of 301 ps, and some groups stay up to
37 ps late because their upper net already carries 12 or more loads. The enable paths of
the three head-of-pipeline gates need an RTL change: their gates must open on an early
condition, with the late load term as an ordinary register enable, as the table entries
already do. Clock-pin slew against sign-off's 60 ps at the typical corner was not
measured here.
