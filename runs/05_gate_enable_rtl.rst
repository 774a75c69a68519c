Early enables for the head-of-pipeline clock gates
==================================================

Runs: ``make stitch``, ``make cts``, ``make 4_3_shift`` and part of ``make 5_1_grt`` with the RTL change below, 4
threads, against run 04 and the routed pass of run 06 on the previous RTL (commit a20a440).

Cause and fix
-------------

After the clock tree the three worst setup checks were the enables of
``u_ingress.u_head_gate``, ``u_ingress.u_skid_gate`` and ``u_expand.u_stage_gate``, at
-191 to -226 ps. Their enables contained ``r0_ready``, which comes from R2's row grouping
of the R1 register through ``r1_ready``. A gate's clock pin arrives before the flops that
it drives and its enable needs 58 to 85 ps of setup, so a late term costs far more at a
gate than at a flop.

The gates now open on a waiting beat (``r0_valid`` for R1, ``skid_valid || accept`` for
the head register, ``accept && r0_valid`` for the skid register), and the late term
selects at the flops as an ordinary load enable (``r0_ready`` and ``head_free``). The
head and R1 registers load under exactly the old conditions. The skid register also loads
when a beat is accepted while the head moves on, which never shows, because
``skid_valid`` stays low and the head reads the skid register only when it is set. This
is the rule that the table entries already follow.

The other gates were read for the same fault. ``u_match.u_r4_gate`` uses R4's hold, built
from R4 flops only (+72 ps), and the reorder, drain and channel gates have no ready in
their enables.

Checks on the changed RTL: design, bench (16 items) and coverage pass, with the stream at
1000 beats per 1000 cycles, the drain latency at 11 cycles and the scatter stream at 505;
mutants 27 of 30 and 20 of 20; ``make unit`` and the four-state reset check pass. A
side-by-side simulation of the old and new ingress and expand modules (160,000 cycles,
random valid signals, stall rates of 0 to 84% and resets in mid-traffic, outside the
repository) found no output mismatch, and found about 58,000 or more with either flop
hold removed.

Figures
-------

=======================================  ==============  ==============
Item                                     Previous RTL    This run
=======================================  ==============  ==============
Synthesized cells                        65,547          66,926
Cell area at scan size                   9,322 um2       9,470 um2
Core box (the floorplan stage's sizing)  200.88 um       203.04 um
Placed WNS and TNS, ideal clocks         -3.0, -3.9 ps   +1.0 ps, 0
WNS after the tree at SS                 -226.3 ps       -93.4 ps
Setup violating endpoints                2,497           2,193
Head gate enable                         -219 ps         +34.1 ps
Skid gate enable                         -191 ps         +104.3 ps
R1 gate enable                           -226 ps         +231.5 ps
WNS after setup and hold repair (4_2)    -70.8 ps        -41.8 ps
Hold after repair at SS and FF           +15.0, +6.4 ps  +19.0, +4.0 ps
Hold buffers in func                     7,599           7,351
Slew misses after repair                 105             32
Utilization over the L after repair      55.3%           53.9%
WNS at global route, before its repair   -79.3 ps        -111.9 ps
=======================================  ==============  ==============

The hold multiplexers add about 1,140 cells and 147 um2, which takes the core box one
step of 2.16 um larger. The skid register is now clocked on every beat accepted while
the head is busy, which in a full-rate stream is every cycle.

Open
----

The worst check after the tree is now the R3 loop (``u_match.g_entry[13].state``,
-93.4 ps), and the 2,193 misses are spread over the banks (1,062), the table (392), the
reorder buffer (375) and the grouper (347), which follows the skew that run 04 left. At global route, before that
stage's repair, this RTL read 32 ps worse than the previous one; the run was stopped
there to free the machine for the sign-off run of run 06, so the cause was not read. Detailed
routing and sign-off were not run on this RTL; the routed pass of run 06 is on the previous
RTL.
