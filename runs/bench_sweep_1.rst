.. ===========================================================================
.. bench_sweep_1.rst : reset sweep at the bench's clock ratio
.. ===========================================================================

======================================
Reset sweep at the bench's clock ratio
======================================

1. Cause
========

The reset runs (reset_core, reset_ring and reset_both) place one reset per
sweep point against a configuration transfer. The sweep's first twelve
points fell 0.3 to 11.3 core periods after the update edge, written for ten
core cycles in a ring cycle. At 1.0 ns they reach the core's apply edge. At
0.833 ns they end 9.4 ns after the update edge, and the apply edge falls
11.8 to 12.6 ns after it, so the apply edge was reached for about 17% of
clock phases and the edge after it never (design review, R2 of the release
2.0 review). Nothing in the bench reported which edge a reset reached, so
all twelve runs passed at 0.833 ns on the bench of commit b10b1b2 (logs of
that run, join_bench833_1) without showing the gap.

2. Change
=========

The interface specification (sections 3.3 and 4) now gives the handshake
edge by edge, with core edges counted from the request's first
synchronizer edge (edge 0), and the edge on which each reset first acts in
each domain. The bench follows it as listed below.

=======================  ==================================================
Item                     Bench of commit 26cd385
=======================  ==================================================
First part of the sweep  ceil(ring period / core period) + 4 points (14 at
                         1.0 ns, 17 at 0.833 ns). Point p is placed for core
                         edge p - ceil(ring period / core period) + 1, so the
                         last point acts on edge 4. Each point's edge 0 is
                         predicted from the bench's own clocks, so the clk
                         phase at the update edge does not matter. A point
                         whose pin would fall before the update edge falls
                         0.3 core periods after it.
Later points             one in each later ring cycle, as before (8 points)
Report                   each point prints the core edge on which its reset
                         first acts, counted from the bench's clock edges,
                         and for a ring reset the ring edge as well
Check, core resets       reset_core and reset_both fail unless core edges 0
                         to 3 were hit, and fail where a placed point acts
                         on another edge than its own
Check, ring reset        a ring reset cannot act on core edges 0 and 1. The
                         ring run gains one point whose pin falls in the
                         ring cycle before the update edge, the one
                         placement that reaches the apply edge, and fails
                         unless the apply edge and every ring edge of the
                         acknowledge (3 to 6) were hit
Clock                    the clk half period is rounded to 1 ps once, for
                         the clock and for the check that keeps reset
                         edges off clock edges (at 0.833 ns that check had
                         drifted off the real 0.834 ns edges)
Seed                     the reset runs take the bench seed, which sets the
                         cfg_clk phase (make variable BENCH_SEED)
=======================  ==================================================

3. Runs
=======

Every testbench run passed at both periods on the RTL of commit 26cd385
(make bench, BENCH_PERIOD 1.0 and 0.833, seed 1). The cycle counts are
given below.

==============  ===========  ============
Run             1.0 ns       0.833 ns
==============  ===========  ============
sustained       16,737       17,324
dense           10,077       10,381
overflow        7,527        8,103
stripes         410,727      411,305
frame           10,117       10,705
illegal         7,667        8,247
backpressure    41,227       43,631
config          29,187       29,771
stall           19,317       21,592
reset_core      221,877      253,451
reset_ring      106,597      120,669
reset_both      238,357      274,230
==============  ===========  ============

The runs without resets have the cycle counts of the bench before the
change. The sustained run measured 24 cycles per block in both (6,144
cycles for 256 blocks). The ring works at 10 ns at both periods, so its
waits take more core cycles at 0.833 ns.

4. Edges hit
============

The summary line of each reset run is given below (seed 1, cfg_clk phase
5.927 ns).

========== ======== ===============================================================
Run        Period   Edges hit
========== ======== ===============================================================
reset_core 1.0 ns   core -8..4, 18, 31, 34, 47, 60, 63, 76, 89
reset_both 1.0 ns   core -8..4, 18, 31, 34, 47, 60, 63, 76, 89
reset_ring 1.0 ns   core 2, 12, 22, ..., 102; ring 2..12
reset_core 0.833 ns core -10..4, 22, 37, 40, 56, 72, 76, 91, 107
reset_both 0.833 ns core -10..4, 21, 37, 40, 57, 72, 76, 91, 107
reset_ring 0.833 ns core 2, 14, 26, 38, 50, 61, 74, 86, 97, 110, 122; ring 2..12
========== ======== ===============================================================

In reset_core at 0.833 ns, points 3 to 16 acted on their own edges, -9 to 4.
Points 0 to 2 were placed for edges -12 to -10, which fall before the
update edge, so they fell just after it and acted on edges -10, -10 and -9.
The later points acted on edges 22 to 107. In reset_ring, point 0 acted on
core edge 2 (apply edge) and ring edge 2, and the other points on ring
edges 3 to 12.

5. Check seen to fail
=====================

The planted fault sweep_twelve_points restores the old first part, twelve
points at 0.3 to 11.3 core periods after the update edge. With it,
reset_core at 0.833 ns fails with::

    ERROR 170784.018 ns: reset sweep: no point acts on core edge 2 (apply edge), core edges hit -10..-9, -7..1, ...
    ERROR ...: reset sweep: no point acts on core edge 3 (first edge with the acknowledge high), ...

It fails on edge 3 for every seed from 1 to 13, and the same run passes
without it. The fault stands in the block's sign-off configuration, whose
faults check plants it.

The three reset runs were also run with bench seeds 1 to 13, which set 13
cfg_clk phases from 1.380 to 8.867 ns, at 0.833, 0.9 and 1.0 ns on the RTL
of commit 26cd385 (make bench-RUN BENCH_SEED=N BENCH_PERIOD=P, logs
sweep_seeds_1). All 117 runs passed, each with its edge check. With the
first part placed from the update edge alone (bench of commit aa0f910, seed
set with +seed), reset_core at 0.833 ns had failed the edge check for 10 of
seeds 2 to 13, each time on core edge 1, 2 or 3, because the clk phase at
the update edge differs from point to point and two points could act on one
edge.

6. Constants read
=================

The whole bench was read for constants that assume ten core cycles in a
ring cycle or a 1 ns core period.

===================================  ==============================================
Constant                             Result
===================================  ==============================================
SWEEP_POINTS (20)                    derived from the period (22 at 1.0 ns, 25 at
                                     0.833 ns, one more in the ring run)
twelve-point first part              ceil(ring period / core period) + 4 points
later points' phase                  was ((3 x point) mod 10) core periods, now
                                     tenths of the ring period (same times at
                                     1.0 ns)
clk half period                      rounded once (section 2)
reset length, ring hold, power-up    already follow the period: max(4 ring
reset at 3 periods, 0.3-period       periods, 8 core periods) and so on
offsets
CFG_PERIOD, RING_SAMPLE_LEAD,        ring-clock quantities, left
cfg_clk phase, SETTLE_CYCLES,
POLL_LIMIT, ring waits, random
points' 0 to 100 ns span
QUIET_CYCLES, HOLD_PERIOD,           core-cycle quantities of the design, left
HOLD_CYCLES, BACKUP_CYCLES, the
24-cycle rate, 5 edges at a
core-reset boundary, the protocol
checker's edge counts
STALL_LIMIT (50,000 core cycles)     left; the longest wait that the ring sets is
                                     about 16,800 core cycles at 0.833 ns
max_cycles                           left; the reset runs use about 3% of it
race margins (0.05 ns, 0.037 ns      left; absolute margins that hold for periods
steps)                               above about 0.2 ns
===================================  ==============================================

7. Sign-off function checks and faults
======================================

The sign-off command's function checks ran on the joined sources with the
new bench, ``signoff run signoff/kamacite_dnr.toml --only
lock,design,bench,coverage,mutants -j 6`` at commit 26cd385 (run
sweep_function_1), and then its faults check alone (run sweep_faults_1).
Their lines are given below::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 39 s
    PASS  bench        16 of 16 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 86 s
    PASS  mutants      2 of 2 items passed, 382 s
    PASS  faults       17 of 17 items passed, 483 s

Coverage is 1,421 of 1,421 lines and 520 of 520 branches, and the mutants
are 30 of 30 and control 20 of 20, as at release 1.2. The faults are the
eleven of release 1.1, the five output range faults, which the
configuration and ring reset runs catch on the joined sources as they did
on the patched copy, and sweep_twelve_points. The faults of the own layout
checks ran on the built layout of release 1.1 (route_gates_4), because
none has been built from the joined sources.

8. Not covered
==============

* The runs at 0.833 ns were made on the RTL only, not on a netlist.
* The four-state reset_both run places 2 of the sweep's points (+sweep=2)
  and prints that the edge check is not judged there.
* A ring reset alone cannot reach core edges 0 and 1 of a transfer. The
  core reset and both-resets runs judge core edges 0 to 3, and the ring run
  judges the apply edge and the ring edges.
