.. ===========================================================================
.. release_1_1.rst : sign-off run with the release bars, release 1.1
.. ===========================================================================

===============================================
Release 1.1: sign-off run with the release bars
===============================================

1. Run
======

The sign-off command ran every check with the release bars on the layout
of run route_gates_4, in the working checkout at commit 7bc48ae with its
own output folder, on four threads:

::

    signoff run signoff/kamacite_dnr.toml --release -j 4 --out build/signoff/release_1_1

The layout is the one that the recorded run signoff_gates_4 judged: the
run's input list gives the same SHA-256 for the final DEF (2a0b5086...)
and the synthesized netlist (3c0b9ede...). The run took 1 h 30 min 54 s
of wall time, beside the clean-checkout run of section 5 and, for its
last 55 minutes, one to three DRC draws of four threads (run record
drc_seeds). Its largest process held 14.9 GB.

2. Verdict
==========

The command's last lines are these.

::

    PASS  slack        36 of 36 items passed, 1302 s
            note: paths that touch fakeram7_128x64, fakeram7_64x256, fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  rtl          7 of 7 items passed, 2276 s
            note: not a full proof: 1291 of 89121 compare points rest on 20000 random cycles (u_forward.guide_transform[0][10], ...)
    PASS  drc          3 of 3 items passed, 4750 s
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
            note: 60812 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4834 s
    PASS  faults       11 of 11 items passed, 582 s
            note: the project is over 3 GB, so its copies lack 68 built files of over 1 MB; a fault's needs = [paths] adds some
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kamacite_dnr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The report marks the run as a release run (``"release": true`` in its
report.json) and lists no check as not run.

3. What the release bars add
============================

Against the recorded run signoff_gates_4, two checks changed. The lock
check passed (3 of 3 items), where signoff_gates_4 ran in a checkout with
no locked copy beside it and read N/A. The record check compared the
figures with the committed run table (runs/signoff.csv) instead of writing
it, and passed 19 of 19 items: every recorded figure was measured, none is
missing from the table, and each equals its recorded value. The pending
list is empty, so no check passed on a pending row.

Compared item by item in the two runs' report.json, the other 28 checks
gave the same status and items, and all 98 figures are equal but the
bench's simulation time (13.0 s against 13.8 s). The DRC check drew the
same 98 windows, with the same 60,812 stock markers and 0 violations.

4. Figures
==========

The main figures are given below from the run's report.json (ps and
percentages rounded), beside release 1.0's release run.

================================  ===================  ===================
Figure                            release_1_0          release_1_1
================================  ===================  ===================
Setup slack, SS, func / shift     +33.3 / +593.4 ps    +44.8 / +568.9 ps
Hold slack, FF, func / shift      +7.2 / +7.2 ps       +3.6 / +4.5 ps
Clock-pin slew, TT                27.6 ps              22.9 ps
Port skew, clk, SS                23.5 ps              29.3 ps
Clock latency / skew, clk, SS     267.5 / 36.2 ps      283.7 / 40.1 ps
Static IR drop, VDD / VSS         0.81% / 0.86%        1.00% / 0.84%
Power, TT (macros)                75.3 mW (25.5 mW)    61.5 mW (25.5 mW)
Line / branch coverage            100% / 100%          100% / 100%
Mutants / control mutants         100% / 100%          100% / 100%
DRC beyond stock classes          0 (98 windows)       0 (98 windows)
Router violations                 0                    0
Cells synthesized / placed        113,388 / 132,053    90,850 / 105,246
Registers                         29,137               29,212
Placement utilisation             57.3%                51.6%
Throughput                        24 cycles per block  24 cycles per block
Die area                          45,699.2 um2         45,699.2 um2
================================  ===================  ===================

The floorplan and routed pictures are those of run record route_gates_4.

5. Clean-checkout make signoff with the release bars
====================================================

The whole build and sign-off then ran once more from nothing, with the
release bars: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 7bc48ae, with no build folder and an empty HOME, and the locked
limits beside the clone. Threads were pinned at every step (flow 4 up to
placement and 8 after it, sign-off 4). It ran beside the release run of
section 1 and, from its sign-off step on, beside one to three DRC draws of
four threads.

================================  =========================================
Stage                             Wall time (clock)
================================  =========================================
Synthesis                         25 s (05:56:13 to 05:56:38)    
Layout to GDS and hand-off views  7 min 31 s (to 06:04:09)
Sign-off command, --release       1 h 32 min 38 s (to 07:36:47)
Own checks (make signoff-checks)  24 min 37 s (to 08:01:24)
Whole make signoff                2 h 5 min 11 s, exit status 0
================================  =========================================

The layout is route_gates_4 again. The final DEF (2a0b5086...) and the
synthesized netlist (3c0b9ede...) have the same SHA-256 as in section 1,
and the GDS differs from the working checkout's only in its time stamps
(213 records, all BGNLIB and BGNSTR, of 14,446,990). The sign-off
command's last lines:

::

    PASS  mutants      2 of 2 items passed, 5047 s
    PASS  faults       11 of 11 items passed, 509 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kamacite_dnr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure, status and item of its report equals that of section 1 but
for the bench's simulation time (13.3 s against 13.0 s) and the paths of
the output folder, compared in the two runs' report.json. The own checks
ended with these lines:

::

    XCHECK PASS
    scan-shift: PASS on build/flow/final/kamacite_dnr.v
    loop-slack: PASS on build/flow/final/kamacite_dnr.def
    clock-report: PASS on build/flow/final/kamacite_dnr.def
    SLVT share 3.5% of 105246 standard cells, limit 32%: PASS
    signoff-checks: PASS

6. Not judged or estimated
==========================

The run passes with these items stated by the command itself, and they
stay open in the README.

- Every macro slack, and the macros' power and their share of the IR
  drop, rest on the macros' typical-only views and are estimates.
- The rtl check leaves 1,291 of 89,121 compare points to 20,000 random
  cycles, and the equiv and rtl checks compare with scan_en = 0 only and
  leave the nine scan outputs out. Scan shift is checked by the project's
  own flush of every chain (make signoff-checks).
- The DRC deck ran on 98 of the 486 windows. With 28 further draws of the
  drc check alone, all clean, 419 windows of this layout have been
  checked, and the 67 others hold no more than 135 standard cells each,
  50 of them none (run record drc_seeds). The macros are black boxes.
- The kit has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted.
- Power activity comes from a simulation without cell delays, so glitch
  power is left out.
