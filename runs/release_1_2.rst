.. ===========================================================================
.. release_1_2.rst : clean-checkout make signoff with the release bars, release 1.2
.. ===========================================================================

=================================================================
Release 1.2: clean-checkout make signoff with the release bars
=================================================================

1. Run
======

The whole build and sign-off of both layouts ran from nothing with the
release bars: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2
SIGNOFF_J=6`` in a fresh clone of commit 1e89e75, with no build folder, an
empty HOME and the locked limits beside the clone. It rebuilt release 1.1
and then ECO 1 on it, ran the sign-off command with the release bars on
both configurations, two at a time on six threads each, and the project's
own checks on both layouts. Threads were pinned at every step (flow 4 up
to placement and 8 after it, ECO stage 8). Nothing else ran on the
machine.

================================================  =====================
Stage                                             Ended at (clock)
================================================  =====================
Start                                             18:55:42
Synthesis of release 1.1 and of the patched copy  18:56:12
Release 1.1 layout to GDS and hand-off views      19:03:55
ECO stage to GDS and hand-off views               19:31:31
Own checks on release 1.1 (signoff-checks)        before 19:31, PASS
Sign-off command, release 1.1, --release          20:16:22, SIGNOFF PASS
Own checks on ECO 1 (eco-signoff-checks)          20:38, PASS
Sign-off command, ECO 1, --release                20:59:58, SIGNOFF PASS
Whole make signoff                                2 h 4 min 50 s, exit 0
================================================  =====================

The run used 912% of a core on average, and its largest process held
14.4 GB.

2. Same layouts
===============

Both layouts came out as in the working checkout. The sign-off runs'
input lists give the same SHA-256 as there:

========================  =====================  ===========================
File                      Clean checkout         Working checkout
========================  =====================  ===========================
Release 1.1 final DEF     2a0b5086...            2a0b5086... (route_gates_4)
Release 1.1 netlist       3c0b9ede...            3c0b9ede... (release_1_1)
ECO 1 final DEF           d11ed000...            d11ed000... (eco1_route_2)
========================  =====================  ===========================

The GDS files differ from the working checkout's in their time stamps, as
for release 1.1 (run record release_1_1, section 5); they were not
compared record by record this time. The ECO stage printed the same seven
chain relinks and the same repair rounds as run record eco1_route_2.

3. Verdicts
===========

The sign-off command's last lines for release 1.1:

::

    PASS  drc          3 of 3 items passed, 3864 s
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
            note: 60812 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3926 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       11 of 11 items passed, 418 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kamacite_dnr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and for ECO 1:

::

    PASS  gatesim      24 of 24 items passed, 4804 s
    PASS  drc          3 of 3 items passed, 4973 s
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
            note: 60997 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 5071 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 234 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kamacite_dnr_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Both reports mark the run as a release run (``"release": true``) and list
no check as not run. The pending list is empty. The ECO run's record check
compared its figures with those that the run of run record eco1_signoff,
section 6, wrote, and passed 19 of 19 items.

Compared item by item with report.json of that recorded run (ECO 1) and of
release_1_1 (release 1.1), every figure is equal but the bench's
simulation time (ECO 18.9 s against 16.2 s, release 17.8 s against 13.0 s),
and every check has the same status and items but for three things: the
output folder named in the drc item, the order in which the faults check
lists its faults, and, for ECO 1, the record check, which compared here
and wrote there. For release 1.1 the lock check counts seven locked files
against six then, since the lock now holds the ECO's limits too.

4. Own checks
=============

The own checks passed on both layouts. For release 1.1:

::

    xcheck: PASS on rtl
    loop-slack: PASS on build/flow/final/kamacite_dnr.def
    clock-report: PASS on build/flow/final/kamacite_dnr.def
    scan-shift: PASS on build/flow/final/kamacite_dnr.v
    xcheck: PASS on build/flow/final/kamacite_dnr.v
    views check passed
    floorplan check passed
    SLVT share 3.5% of 105246 standard cells, limit 32%: PASS
    signoff-checks: PASS

and for ECO 1:

::

    xcheck: PASS on build/eco/src/rtl
    loop-slack: PASS on build/eco/final/kamacite_dnr.def
    clock-report: PASS on build/eco/final/kamacite_dnr.def
    scan-shift: PASS on build/eco/final/kamacite_dnr.v
    xcheck: PASS on build/eco/final/kamacite_dnr.v
    views check passed
    floorplan check passed
    eco-check-pins: PASS, 128 signal pins on the release's edges, layers and tracks
    SLVT share 3.5% of 105303 standard cells, limit 32%: PASS
    eco-signoff-checks: PASS

The release 1.1 floorplan check reads the placed layout, as it did for
release 1.1; the ECO's reads the final database (finding E2).

5. Figures
==========

The figures of ECO 1 are those of run record eco1_signoff, section 6,
and those of release 1.1 those of run record release_1_1, section 4.

================================  ===================  ===================
Figure                            release 1.1          release 1.2 (ECO 1)
================================  ===================  ===================
Setup slack, SS, func / shift     +44.8 / +568.9 ps    +44.8 / +569.2 ps
Hold slack, FF, func / shift      +3.6 / +4.5 ps       +5.8 / +4.6 ps
Clock-pin slew, TT                22.9 ps              22.9 ps
Port skew, clk, SS                29.3 ps              29.3 ps
Static IR drop, worst rail        1.00%                1.00%
Power, TT (macros)                61.503 mW (25.5)     61.506 mW (25.5)
Line / branch coverage            100% / 100%          100% / 100%
Mutants / control mutants         30 of 30, 20 of 20   30 of 30, 20 of 20
Planted faults                    11 of 11             5 of 5 (ECO's own)
DRC beyond stock classes          0 (98 windows)       0 (98 windows)
Cells placed                      105,246              105,303
Cells added / removed / moved     -                    80 / 23 / 0
Throughput                        24 cycles per block  24 cycles per block
================================  ===================  ===================

6. Not judged or estimated
==========================

The runs pass with these items stated by the command itself:

- Every macro slack, and the macros' power and their share of the IR
  drop, rest on the macros' typical-only views and are estimates.
- The rtl check leaves about 1,300 of 89,000 compare points to 20,000
  random cycles, and the equiv and rtl checks compare with scan_en = 0
  only. Scan shift is checked by the project's own flush of every chain.
- The DRC deck ran on 98 of the 486 windows of each layout; the macros are
  black boxes.
- The kit has no LVS deck, so the GDS's metal was traced to the cells'
  pins and no device was extracted.
- Power activity comes from a simulation without cell delays, so glitch
  power is left out.
