.. ===========================================================================
.. release_1_0.rst : sign-off run with the release bars, release 1.0
.. ===========================================================================

===============================================
Release 1.0: sign-off run with the release bars
===============================================

1. Run
======

The sign-off command ran every check with the release bars on the layout
of run route_full_7, in the working checkout at commit 9656184 with its
own output folder, at a pinned thread count:

::

    signoff run signoff/kamacite_dnr.toml --release -j 4 --out build/signoff/release

The layout is the one that the clean-checkout make signoff (run record
signoff_full_4) built from an empty build folder: the run's input list
gives the same SHA-256 for the final DEF (c7da0ced...) and for the
synthesized netlist (4e74028b...) as the recorded run signoff_full_5 read
in the clean checkout. The GDS differs from the clean build's only in the
structures' time stamps.

The run took 2 h 9 min 43 s of wall time (33,441 s of user time, 444% of
a core on average) while two DRC draws of four threads each ran beside it
for the first 37 minutes (run record drc_seeds). Its largest process held
20.2 GB.

2. Verdict
==========

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 2241 s
            note: paths that touch fakeram7_128x64, fakeram7_64x256, fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  rtl          7 of 7 items passed, 4551 s
            note: not a full proof: 1278 of 88896 compare points rest on 20000 random cycles (u_aggregate.issued_valid[0], u_aggregate.issued_valid[1], u_forward.guide_transform[0][10] and 1275 more)
    PASS  drc          3 of 3 items passed, 6901 s
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
            note: 62290 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  faults       10 of 10 items passed, 683 s
            note: the project is over 3 GB, so its copies lack 339 built files of over 1 MB; a fault's needs = [paths] adds some
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kamacite_dnr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The report marks the run as a release run (``"release": true`` in its
report.json) and lists no check as not run.

3. What the release bars add
============================

Against the recorded run signoff_full_5, the release bars changed two
things in this run:

- Nothing may be open. The pending list is empty, so no check was let
  through on a pending row; every one of the 30 judged checks passed on
  its own.
- The record check compares the figures with the committed run table
  (runs/signoff.csv) instead of writing them. It passed 19 of 19 items: no
  figure was missing from the table, every recorded figure was measured,
  and each of the 17 figures equals its recorded value to the last digit
  (each within the check's stated band, 2% or 0.02 ns).

The other 29 checks gave the same items, figures and notes as
signoff_full_5 (compared item by item in the two runs' report.json), but
for the bench's simulation time (15.0 s against 14.4 s), the path of the
DRC marker file, and the faults check's note: the copies of this working
checkout left out 339 built files of over 1 MB, those of the clean
checkout 64, and all 10 faults were still caught.

4. Figures
==========

From the run's report.json (ps and percentages rounded):

================================  ======================================
Figure                            release_1_0
================================  ======================================
Setup slack, SS, func / shift     +33.3 ps / +593.4 ps
Hold slack, FF, func / shift      +7.2 ps / +7.2 ps
Clock-pin slew, TT                27.6 ps
Port skew, clk                    23.5 ps
Clock latency / skew (clocks)     267.5 ps / 36.2 ps
Static IR drop, worst rail        0.86%
Power, TT (macros)                75.3 mW (25.5 mW)
Line / branch coverage            100% / 100%
Mutants / control mutants         100% / 100%
DRC beyond stock classes          0 (62,290 stock markers, 98 windows)
Router violations                 0
Cells synthesized / placed        113,388 / 132,053
Placement utilisation             57.3% (cells and macros over the core)
Throughput                        24 cycles per block (6,144 for 256)
Die area                          45,699.2 um2
================================  ======================================

The routed layout's picture is that of run record route_full_7.

5. Not judged or estimated
==========================

The run passes with these items stated by the command itself, and they
stay open in the README:

- Every macro slack, and the macros' power and its share of the IR drop,
  rest on the macros' typical-only views and are estimates.
- The rtl check leaves 1,278 of 88,896 compare points to 20,000 random
  cycles; the equiv and rtl checks compare with scan_en = 0 only, and do
  not compare the nine scan outputs.
- The DRC deck ran on 98 of 486 windows (default draw). Ten more draws
  of the drc check alone (seeds 2 to 11) were clean; the eleven draws
  cover 403 windows (run record drc_seeds). The macros are black boxes.
- The kit has no LVS deck: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
- Power activity comes from a simulation without cell delays, so glitch
  power is left out.

6. Clean-checkout make signoff with the release bars
====================================================

The whole build and sign-off then ran once more from nothing, with the
release bars: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 091e0bc (tag v1.0), with no build folder and an empty HOME, and the
locked limits beside the clone. Threads were pinned at every step (flow 4
up to placement and 8 after it, sign-off 4). It ran beside CI's end and
two DRC draws at a time (run record drc_seeds), so its steps were slower
than in release_1_0.

================================  ======================
Stage                             Wall time (clock)
================================  ======================
Synthesis                         46 s (19:21 to 19:22)
Layout to GDS and hand-off views  12 min 30 s (to 19:34)
Sign-off command, --release       2 h 22 min 39 s (to 21:57)
Own checks (make signoff-checks)  38 min 40 s (to 22:36)
================================  ======================

The layout is route_full_7 again: the final DEF (c7da0ced...) and the
synthesized netlist (4e74028b...) have the same SHA-256 as in
release_1_0, and only the GDS differs, by its time stamps.

The sign-off command's last lines:

::

    PASS  rtl          7 of 7 items passed, 3906 s
    PASS  gatesim      24 of 24 items passed, 6634 s
    PASS  drc          3 of 3 items passed, 7812 s
    PASS  mutants      2 of 2 items passed, 7885 s
    PASS  faults       10 of 10 items passed, 673 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kamacite_dnr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure of the report equals that of release_1_0 but for the bench's
simulation time (11.6 s against 15.0 s), compared in the two runs'
report.json.

The project's own checks then passed (``signoff-checks: PASS``): the
four-state reset check of the RTL and the final netlist, the scan shift
of the final netlist, the loop report, the clock report at both corners
and modes, the views check, the floorplan check, the equivalence job
(EQUIVALENT) and the size script (SLVT 3.0% of 132,053 cells). The whole
make took 3 h 14 min 36 s, and its largest process held 20.5 GB.
