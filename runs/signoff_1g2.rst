.. ===========================================================================
.. signoff_1g2.rst : whole sign-off runs at 833 ps
.. ===========================================================================

==============================
Whole sign-off runs at 833 ps
==============================

1. Runs
=======

The sign-off command ran with the configuration of release 2.0
(``signoff run signoff/kamacite_dnr_1g2.toml -j 4 --record``) on two
layouts of run record route_1g2. Each ran beside ``make signoff-checks``
of the same layout, on four threads each.

================  ===========  ========  ==========================================
Run               Layout       Commit    End
================  ===========  ========  ==========================================
signoff_1g2_1     route_1g2_2  67262b0   stopped after 40 minutes, when the final
                                         chains of route_1g2_2 were found to part
                                         four synchronizers (run record route_1g2,
                                         section 3)
signoff_1g2_2     route_1g2_3  c2fb459   see section 2
================  ===========  ========  ==========================================

signoff_1g2_1 had passed these checks when it was stopped: lock, size,
placement, structure, design, grid, lvs, equiv, crossings, coverage,
electrical, parasitics, slack, corners, power, bench, macros, exceptions,
constrained, clocks and sdc (21, with frozen, rebuilt and antenna
N/A). Its figures were not written, since a run writes them at its end.

2. Checks of signoff_1g2_2
==========================

The run started at 03:23 and had passed 25 checks by 05:04, with frozen,
rebuilt and antenna N/A: lock, size, placement, structure, grid, design,
lvs, equiv, crossings, coverage, power, electrical, parasitics, slack,
corners, exceptions, clocks, constrained, sdc, macros, routing, bench, ir,
rtl (3,730 s), gatesim (24 of 24 items, 5,672 s) and drc (3 of 3,
5,945 s). The rest and the verdict are given in section 3.

Figures read from the run's own outputs before its end:

=====================================  =================================
Figure                                 signoff_1g2_2
=====================================  =================================
Static IR drop, VDD and VSS            1.06% and 1.06% (limit 2%)
Liberty power of the final netlist,    44.1 mW, of which the macros'
TT, sustained workload                 views 1.5 mW (the check adds the
                                       macros' fixed figures to it)
=====================================  =================================

The power figure is summed from the power step's table of instances, not
read from the check's report, which the run writes at its end.

3. End of signoff_1g2_2
=======================

The run ended at 05:20 with this verdict:

::

    PASS  mutants      2 of 2 items passed, 6034 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       17 of 17 items passed, 557 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=68.095 period_ns=0.833 setup_slack_ns=0.032647
             hold_slack_ns=0.003638 ... cycles_per_block=24
    SIGNOFF PASS kamacite_dnr_1g2: 28 passed; not applicable: lock, frozen,
             antenna, rebuilt, levels, record

The run was made in a second checkout of main at commit c2fb459, whose
parent folder holds no locked copy, so lock reads N/A there; the lock
check passed in main's checkout (run func_1g2). Its figures were written
to runs/signoff.csv. The run took 1 h 57 min. The release bars
(``--release``) were not set, and the clean-checkout ``make signoff
SIGNOFF_FLAGS=--release`` has not been run.

=============================  ===========  ====================
Figure                         Release 1.2  signoff_1g2_2
=============================  ===========  ====================
Setup slack, worst             +44.8 ps     +32.6 ps
Hold slack, worst              +4.6 ps      +3.6 ps
Power at TT, sustained         61.5 mW      68.1 mW (target 72.0)
Cycles per block               24           24
Synthesized cells              90,873       91,841
Static IR drop, worst rail     1.00%        1.06%
=============================  ===========  ====================
