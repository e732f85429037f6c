.. ===========================================================================
.. signoff_gates_4.rst : whole sign-off run of route_gates_4
.. ===========================================================================

===================================
Whole sign-off run of route_gates_4
===================================

1. Run
======

The sign-off command ran every check on layout route_gates_4 (commit
56c8253 of its inputs) with ``--record``, on four threads, in a second
checkout of the project:

::

    signoff run signoff/kamacite_dnr.toml --record -j 4 --out build/signoff/record_gates_4

It took 1 h 35 min. The own checks (``make signoff-checks``) passed on the
same layout in 24 min.

::

    PASS  rtl          7 of 7 items passed, 2621 s
            note: not a full proof: 1291 of 89121 compare points rest on 20000 random cycles ...
    PASS  mutants      2 of 2 items passed, 5230 s
    PASS  faults       11 of 11 items passed, 421 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kamacite_dnr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check read N/A because that checkout has no locked copy beside
it. The rtl check, which could not run on route_gates_3 (run record
signoff_gates_3), passes on the RTL whose arrays are each written from one
clock. The mutants check caught every mutant of both draws.

2. Results
==========

The figures below are the command's own, with release 1.0's run
release_1_0 beside them.

==============================  ====================  ====================
Figure                          release_1_0           signoff_gates_4
==============================  ====================  ====================
Verdict                         PASS (release bars)   PASS (--record)
Power at TT, sustained          75.3 mW               61.5 mW
Of it macros                    25.5 mW               25.5 mW
Clock / sequential / logic      --                    7.3 / 18.3 / 10.4 mW
Placed cells                    132,053               105,246
Synthesized cells               113,388               90,850
Utilisation                     57.3 %                51.6 %
Setup, SS func / shift          +33.3 / +593.4 ps     +44.8 / +568.9 ps
Hold, FF func / shift           +7.2 / +7.2 ps        +3.6 / +4.5 ps
Static IR drop, worst rail      0.86 %                1.00 %
Clock skew, clk                 36.2 ps               40.1 ps
Port skew                       23.5 ps               29.3 ps
Clock-pin slew at TT            27.6 ps               22.9 ps
Coverage, lines and branches    100 / 100 %           100 / 100 %
Mutants, all / control          30 of 30, 20 of 20    30 of 30, 20 of 20
Planted faults                  10 of 10              11 of 11
DRC, 98 windows                 0                     0
Throughput                      24 cycles per block   24 cycles per block
==============================  ====================  ====================

The figures were written to runs/signoff.csv by this run. Both targets of
release 1.1 are met: power 61.5 mW against at most 64.0 mW, and 105,246
placed cells against at most 122,000.

3. Not run
==========

- No run with the release bars has been made on this layout, and no
  clean-checkout ``make signoff``, so release 1.1 is not signed off.
- The hold buffers of this layout were not counted by path class.
- Macro paths, macro power and their IR share rest on typical-only views
  and are estimates, as at release 1.0.
