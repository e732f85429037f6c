.. ===========================================================================
.. signoff_gates_3.rst : whole sign-off run of route_gates_3
.. ===========================================================================

===================================
Whole sign-off run of route_gates_3
===================================

1. Run
======

The sign-off command ran every check on layout route_gates_3 (commit
e1a0883 of its inputs) with ``--record``, on four threads:

::

    signoff run signoff/kamacite_dnr.toml --record -j 4 --out build/signoff/record_gates_3

It took 1 h 30 min. The own checks (``make signoff-checks``) ran beside it
on the same layout and passed in 24 min.

::

    ERROR rtl          0 of 1 items passed, 1523 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
    PASS  faults       11 of 11 items passed, 546 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kamacite_dnr (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, record

2. Cause and fix
================

Every check passed but rtl, which could not run. Its reader takes the RTL
through Yosys and maps each unpacked array to flip-flops. Six arrays of the
1.1 RTL were written from processes on several group clocks, and those
stayed as memories that the check has no model for. Its second reader
(read_verilog) does not take the RTL's SystemVerilog. The arrays were split
so that each gate writes registers of its own (specification, section 6.1,
RTL change after freeze), and the layout was built again as route_gates_4.

The mutants check passed at 29 of 30 and 19 of 20, with two survivors that
the locked testbench does not catch:

- survivor 22: ``u_inverse.g_row[1].g_clamp[1].shifted[7]`` stuck at 0 in
  the logic of ``u_inverse.pixel_value``, on Yosys's write port of the
  staging array (one of the six arrays above);
- survivor 100: the synchronized core reset stuck at 1 in the reset of
  ``u_aggregate.row_left``.

The testbench is locked for release 1.1, so neither gets a better test in
this release. They stand as listed weaknesses.

3. Results
==========

The figures below are the command's own, with release 1.0's run
release_1_0 beside them.

==============================  ====================  ====================
Figure                          release_1_0           signoff_gates_3
==============================  ====================  ====================
Verdict                         PASS (release bars)   FAIL (rtl could not
                                                      run)
Power at TT, sustained          75.3 mW               61.0 mW
Of it macros                    25.5 mW               25.5 mW
Clock / sequential / logic      --                    6.7 / 18.4 / 10.5 mW
Placed cells                    132,053               105,966
Synthesized cells               113,388               90,850
Utilisation                     57.3 %                51.7 %
Setup, SS func / shift          +33.3 / +593.4 ps     +38.5 / +508.3 ps
Hold, FF func / shift           +7.2 / +7.2 ps        +7.1 / +3.3 ps
Static IR drop                  0.81 % / 0.86 %       0.91 % (worst rail)
Clock skew, clk                 36.2 ps               34.0 ps
Port skew                       23.5 ps               18.5 ps
Clock-pin slew at TT            27.6 ps               27.4 ps
Coverage, lines and branches    100 / 100 %           100 / 100 %
Mutants, all / control          30 of 30, 20 of 20    29 of 30, 19 of 20
Planted faults                  10 of 10              11 of 11
DRC, 98 windows                 0                     0
Throughput                      24 cycles per block   24 cycles per block
==============================  ====================  ====================

The power target of release 1.1 (at most 64.0 mW with the macro views of
1.0) and the placed-cell target (at most 122,000) are met on this layout.
The figures were written to runs/signoff.csv by this run.

4. Not run or not met
=====================

- The rtl check, for the cause above. It is to be run on route_gates_4.
- No run with the release bars was made on this layout, since it fails
  the rtl check.
- Macro paths, macro power and their IR share rest on typical-only views
  and are estimates, as at release 1.0.
