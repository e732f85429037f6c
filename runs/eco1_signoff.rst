.. ===========================================================================
.. eco1_signoff.rst : whole sign-off runs of the ECO 1 layout
.. ===========================================================================

=====================================
Whole sign-off runs of ECO 1
=====================================

1. First run
============

The sign-off command ran every check of the ECO configuration with
--record on the layout of run record eco1_route_1 (final DEF SHA-256
44357eb4...), in the working checkout at commit 90f4659 with its own
output folder, on four threads:

::

    signoff run signoff/kamacite_dnr_eco1.toml --record -j 4 --out build/signoff/eco1_record

It took 1 h 57 min. Every check passed but the gate simulation:

::

    PASS  frozen       7 of 7 items passed, 577 s
            note: clock_tree: frozen.except allows 6 changes
            note: placement: frozen.except allows 23 changes
    PASS  equiv        6 of 6 items passed, 596 s
    PASS  rtl          7 of 7 items passed, 2842 s
    PASS  power        4 of 4 items passed, 3159 s
    PASS  ir           2 of 2 items passed, 3782 s
    FAIL  gatesim      23 of 24 items passed, 6750 s
            fail final/test=reset_both,...: fails from seed1, seed2, seed3, ones: BENCH FAIL: 0 errors,
                 14 protocol failures, after: ERROR 5765.500 ns: protocol: in_ready or out_valid high
                 while rst_n is held low
    PASS  drc          3 of 3 items passed, 6976 s
    PASS  mutants      2 of 2 items passed, 7032 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 374 s
    SIGNOFF FAIL kamacite_dnr_eco1 (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, record

The reset_both run of the patched bench raises scan_en in the middle of a
stripe, drives random ring controls in place of a shift, and let scan_en
fall halfway through both resets. The RTL and the synthesized netlist have
no scan chains, so they passed. In the laid-out netlist every flip-flop
takes its scan input while scan_en is high, so no reset acts until it
falls, and in_ready and out_valid carried shifted values for the first
half of the reset, which the bench's in-reset rule refuses. The
specification asks for both resets after a shift, in functional mode
(design review, G5), so the sequence was the bench's fault. The patched
bench now lowers scan_en before the resets start (commit dc24ea5). The
design and the layout are unchanged.

2. Figures of the first run
===========================

The layout's figures do not depend on the bench, so they are given here
from the first run's report.json beside the release run of release 1.1.

================================  ===================  ===================
Figure                            release_1_1          ECO 1, first run
================================  ===================  ===================
Setup slack, SS, func / shift     +44.8 / +568.9 ps    +44.8 / +568.7 ps
Hold slack, FF, func / shift      +3.6 / +4.5 ps       +3.8 / +4.6 ps
Clock-pin slew, TT                22.9 ps              22.9 ps
Port skew, clk, SS                29.3 ps              29.3 ps
Clock latency / skew, clk, SS     283.7 / 40.1 ps      283.7 / 40.1 ps
Static IR drop, worst rail        1.00%                1.00%
Power, TT (macros)                61.5 mW (25.5 mW)    61.5 mW (25.5 mW)
Line / branch coverage            100% / 100%          100% / 100%
Mutants / control mutants         100% / 100%          100% / 100%
DRC beyond stock classes          0 (98 windows)       0 (98 windows)
Cells synthesized / placed        90,850 / 105,246     90,873 / 105,301
Registers                         29,212               29,218
Cells added / removed / moved     -                    78 / 23 / 0
Cells resized / nets rerouted     -                    0 / 169
Throughput                        24 cycles per block  24 cycles per block
================================  ===================  ===================

Power at TT with OUTPUT_RANGE clear is 61.506 mW, 0.004 mW over release
1.1's 61.503 mW. The goals check passed all five goals (cycles per block,
die area, cells added, cells moved, power). The planted faults of ECO 1
were caught, 5 of 5. The rtl check left 1,304 of 89,139 compare points to
random cycles.

3. Own checks on the ECO layout
===============================

``make eco-views eco-signoff-checks`` ran the project's own checks on the
same layout, beside the second sign-off run. Each passed but one item of
the floorplan check:

::

    xcheck: PASS on build/eco/src/rtl
    scan-shift: PASS on build/eco/final/kamacite_dnr.v
    loop-slack: PASS on build/eco/final/kamacite_dnr.def
    clock-report: PASS on build/eco/final/kamacite_dnr.def
    xcheck: PASS on build/eco/final/kamacite_dnr.v
    views check passed
    FAIL  synchronizers   u_ring.u_ring_reset_sync.stage1$_DFF_P_ is followed by u_ring.acknowledge$_DFFE_PP_,
                          not its second stage; ... (4 first stages)
    eco-check-pins: PASS, 128 signal pins on the release's edges, layers and tracks
    SLVT share 3.5% of 105301 standard cells, limit 32%: PASS

Scan shift ran through all nine chains of the ECO netlist, 3,638 to 3,643
flip-flops in each core chain and 104 in the ring chain. The loop slack is
that of release 1.1 (+261.7 / +39.6 ps setup / hold at SS, +590.4 /
+13.3 ps at FF). Every other floorplan item passed, among them the M7
reservation, macro halos, pin sides and positions, routing layers and
supply straps (finding E2).

The failing item is not the ECO's. The same check on release 1.1's own
final DEF lists the same four links: the chain restitch of the clock tree
step moved flip-flops between a synchronizer's two stages, and the
release's floorplan check, which reads the placed layout, could not see
it. Each of the four first stages drives one scan input more than its
second stage. The item stands in signoff/pending as
eco_floorplan_synchronizers; the fix planned is to relink these four chain
positions in the ECO stage.

The own checks also tried to prove the ECO's routed netlist equal to the
patched RTL with the equivalence checker, on the hints of the patched
synthesis. It ended without an answer after 18 minutes, since the routed
netlist's logic comes from the release's synthesis but for the cones. The
own checks now prove the patched synthesis against the patched RTL, as the
release's own checks do (proved, 1 min 25 s); the routed netlist is
proved by the sign-off's equiv and rtl checks.

4. Second run
=============

The second whole run with --record, at commit dc24ea5 on the same layout
(final DEF SHA-256 44357eb4...), took 2 h 15 min beside the own checks
and CI runs:

::

    PASS  gatesim      24 of 24 items passed, 7265 s
    PASS  drc          3 of 3 items passed, 7554 s
    PASS  mutants      2 of 2 items passed, 7684 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 359 s
    SIGNOFF PASS kamacite_dnr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Every figure of section 2 came out the same (power 61.506 mW, setup
+44.8 / +568.7 ps, hold +3.8 / +4.6 ps, 78 cells added, 0 moved). The run
wrote the configuration's 17 recorded figures to runs/signoff.csv.

The synchronizer order of section 3 was then mended in the ECO stage,
which made a new layout (run record eco1_route_2), so the runs below
replace this one.

5. Own checks on the layout of eco1_route_2
===========================================

The ECO stage now links each synchronizer's second stage right behind its
first stage in its chain. It moved seven, not four: the floorplan check
names at most four broken links in its line, and section 3 and the pending
row took those as all of them. ``make eco-views eco-signoff-checks`` at
commit 7b7206c (final DEF SHA-256 d11ed000...) then passed every check,
the floorplan check with its synchronizer item, in 24 min:

::

    xcheck: PASS on build/eco/src/rtl
    scan-shift: PASS on build/eco/final/kamacite_dnr.v
    loop-slack: PASS on build/eco/final/kamacite_dnr.def
    clock-report: PASS on build/eco/final/kamacite_dnr.def
    xcheck: PASS on build/eco/final/kamacite_dnr.v
    PASS  synchronizers              every first stage followed by its second stage
    floorplan check passed
    eco-check-pins: PASS, 128 signal pins on the release's edges, layers and tracks
    SLVT share 3.5% of 105303 standard cells, limit 32%: PASS
    eco-signoff-checks: PASS

The loop slack is release 1.1's (+261.7 / +39.6 ps at SS, +590.4 /
+13.3 ps at FF, setup / hold). The pending row eco_floorplan_synchronizers
was dropped.

6. Third run, on the layout of eco1_route_2
===========================================

The third whole run with --record, at commit 7b7206c on the layout of
eco1_route_2, took 1 h 5 min on eight threads (814% of a core, 17.1 GB at
most), beside the own checks of section 5:

::

    signoff run signoff/kamacite_dnr_eco1.toml --record -j 8 --out build/signoff/eco1_record_3

    PASS  frozen       7 of 7 items passed, 590 s
            note: clock_tree: frozen.except allows 6 changes
            note: placement: frozen.except allows 23 changes
    PASS  gatesim      24 of 24 items passed, 3580 s
    PASS  drc          3 of 3 items passed, 3623 s
    PASS  mutants      2 of 2 items passed, 3653 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 200 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kamacite_dnr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Its figures from report.json, beside the second run's:

================================  ===================  ===================
Figure                            ECO 1, second run    ECO 1, third run
================================  ===================  ===================
Layout                            eco1_route_1         eco1_route_2
Setup slack, SS, func / shift     +44.8 / +568.7 ps    +44.8 / +569.2 ps
Hold slack, FF, func / shift      +3.8 / +4.6 ps       +5.8 / +4.6 ps
Clock-pin slew, TT                22.9 ps              22.9 ps
Port skew, clk, SS                29.3 ps              29.3 ps
Static IR drop, worst rail        1.00%                1.00%
Power, TT (macros)                61.506 mW (25.5)     61.506 mW (25.5)
Line / branch coverage            100% / 100%          100% / 100%
Mutants / control mutants         100% / 100%          100% / 100%
DRC beyond stock classes          0 (98 windows)       0 (98 windows)
Cells placed                      105,301              105,303
Cells added / removed / moved     78 / 23 / 0          80 / 23 / 0
Cells resized / nets rerouted     0 / 169              0 / 187
================================  ===================  ===================

The run wrote the configuration's 17 recorded figures to runs/signoff.csv
(cell area 18,432.8 um2, hold 4.585 ps, power 61.5062 mW, setup 44.754 ps,
wire length 634,292 um changed). The sign-off run with the release bars,
which compares them, is the clean-checkout ``make signoff`` of run record
release_1_2.
