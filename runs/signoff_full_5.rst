.. ===========================================================================
.. signoff_full_5.rst : recorded whole sign-off run, SIGNOFF PASS
.. ===========================================================================

=============================================
Recorded whole sign-off run of the closure
=============================================

1. Run
======

The sign-off command ran every check once more on the layout of run
route_full_7, in the clean checkout of signoff_full_4 at commit b881d19
(the fault command of commit 2f2d18d included), with the locked limits
beside it and an empty pending list:

::

    signoff run signoff/kamacite_dnr.toml -j 4 --record --out build/signoff/record

It took 2 h 2 min 16 s beside other jobs, and its largest process held
21.0 GB. Its figures are in runs/signoff.csv, and they equal those of
signoff_full_4 to the last digit.

The report's last lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 4270 s
    PASS  slack        36 of 36 items passed, 3075 s
    PASS  ir           2 of 2 items passed, 5431 s
    PASS  gatesim      24 of 24 items passed, 6097 s
    PASS  drc          3 of 3 items passed, 6783 s
    PASS  mutants      2 of 2 items passed, 6862 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       10 of 10 items passed, 397 s
    SIGNOFF PASS kamacite_dnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The checks that read N/A have nothing to judge here: no [[frozen]] table,
no antenna rules in the kit, no committed view listed under [[rebuilt]],
no hardened level, and a run with --record writes its figures rather than
comparing them.

2. Results
==========

The figures, the worst paths of each mode and corner, and the rtl check's
analysis are those of run record signoff_full_4, because the layout and
the figures are the same. Against the last run on the frozen RTL:

===================================  ==============  ==============
Figure                               signoff_full_3  signoff_full_5
===================================  ==============  ==============
Verdict                              FAIL (rtl)      PASS
Setup slack, SS, func                +55.3 ps        +33.3 ps
Hold slack, FF                       +5.4 ps         +7.2 ps
Clock-pin slew, TT                   24.2 ps         27.6 ps
Port skew, clk                       26.0 ps         23.5 ps
Static IR drop, VDD / VSS            0.85 / 0.86 %   0.81 / 0.86 %
Power, TT (macros)                   76.4 (25.5) mW  75.3 (25.5) mW
DRC beyond stock classes             0               0
rtl check                            120 failed      7 of 7 items
Planted faults caught                none listed     10 of 10
Lock                                 pass            pass
===================================  ==============  ==============

3. Own checks on the same layout
================================

make signoff-checks ran on the same layout in the working checkout at
commit bd0a87c (its DEF, netlist and GDS equal the clean build's but for
the GDS time stamps) and passed in 29 min 54 s: scan shift of all nine
chains, four-state reset of the RTL and the final netlist, the loop report
(SS +251.7 / +60.8 ps and FF +580.9 / +12.6 ps, worst of 4 banks and 3
path classes, setup / hold), the clock report (clk skew 43.1 ps SS and
27.5 ps FF), the views check, the floorplan check, the equivalence job and
the size script (SLVT 3.0%). make signoff-check-faults then saw each of its
nine bad inputs refused, in 9 min 58 s.

4. Not checked
==============

Every macro path rests on the macros' typical-only timing views, so those
slacks are estimates. The DRC deck ran on 98 of the 486 windows (run
record drc_seeds gives two further draws). The rtl check leaves 1,278
compare points to random runs, and compares only with scan_en held at 0.
