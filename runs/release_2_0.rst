.. ===========================================================================
.. release_2_0.rst : clean-checkout make signoff with the release bars, release 2.0
.. ===========================================================================

=================================================================
Release 2.0: clean-checkout make signoff with the release bars
=================================================================

.. image:: route_1g2_4.png
   :alt: routed block of route_1g2_4, the layout of release 2.0, power grid left out

1. Run
======

The whole build and sign-off of release 2.0 ran from nothing with the
release bars: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2
SIGNOFF_J=8`` in a fresh clone of commit e139ec6, with no build folder
(the build link pointed at an empty folder), an empty HOME and the locked
limits beside the clone. It built the layout to GDS and the hand-off
views, then ran the sign-off command with the release bars on eight
threads beside the project's own checks. Threads were pinned at every
step (flow 4 up to placement and 8 after it). A one-thread testbench run
(bench_ratio2_1) and, for 5 minutes, a four-to-eight-thread layout
rebuild in the working checkout ran beside it.

The commits after b32dfa8 up to e139ec6 change documents and run records
only, so the layout inputs are those of route_1g2_4.

================================================  =====================
Stage                                             Ended at (clock)
================================================  =====================
Start                                             13:17:17
Synthesis                                         13:17:32
Floorplan and placement                           13:18:04
Clock tree, routing and GDS                       13:20:56
Hand-off views                                    13:21:11
Own checks (signoff-checks)                       by 13:38, PASS
Sign-off command, --release                       13:55:29, SIGNOFF PASS
Whole make signoff                                38 min 12 s, exit 0
================================================  =====================

The machine's memory in use peaked at 23.9 GB (sampled every 30 s), and
the one-minute load average was 8.4 on average.

An earlier clean-checkout run of the same layout inputs (commit 8c9ca4c)
was ended by a stop of the machine before its gatesim, drc, mutants,
goals, faults and record checks had ended; nothing of it is kept, and
this run replaces it.

2. Same layout
==============

The sign-off run's input list and a rebuild in the working checkout at the
same commit (``make final views route-report route-image``) give the same
SHA-256:

========================  =====================  =====================
File                      Clean checkout         Working checkout
========================  =====================  =====================
Final DEF                 0fb7a59d2dbd3e49...    0fb7a59d2dbd3e49...
Routed netlist            effb8ad5ec1115068...   effb8ad5ec1115068...
========================  =====================  =====================

The working checkout's routed report gives the figures of run record
route_1g2_4 again: setup +133.7 ps at TT, hold +3.8 ps at FF in both
modes, 12,166 hold buffers, 110,612 placed cells, SLVT 9.2%. The bump
script gives the same 192 feed points from this final DEF as the
sign-off configuration's power sources table.

3. Verdict
==========

The sign-off command's last lines:

::

    PASS  ir           2 of 2 items passed, 1587 s
            note: static, with ideal supplies: VDD at the 84 points of power.sources; VSS at the 108 points of power.sources
    PASS  drc          3 of 3 items passed, 1617 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x256, fakeregfile_128x64
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
            note: 63476 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1701 s
    PASS  gatesim      24 of 24 items passed, 1772 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       17 of 17 items passed, 256 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kamacite_dnr_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The report marks the run as a release run (``"release": true``) and lists
no check as not run. The lock check found 0 of 8 locked files missing or
changed, and the pending list is empty. The record check compared the
figures with those that run signoff_1g2_2 (route_1g2_3) wrote to
runs/signoff.csv and passed 19 of 19 items; setup slack is 8.1 ps lower
than recorded (0.024534 against 0.032647 ns, within 0.0167 ns), power
0.14 mW lower and wire length 0.2% shorter.

4. Own checks
=============

::

    xcheck: PASS on rtl
    loop-slack: PASS on build/flow/final/kamacite_dnr.def
    clock-report: PASS on build/flow/final/kamacite_dnr.def at slow typical fast in func shift
    spare check passed
    scan-shift: PASS on build/flow/final/kamacite_dnr.v
    xcheck: PASS on build/flow/final/kamacite_dnr.v
    views check passed
    floorplan check passed
    floorplan check passed
    SLVT share 9.3% of 109982 standard cells, limit 32%: PASS
    signoff-checks: PASS

The two floorplan checks read the placed and the final DEF, and each
gives:

::

    PASS  M7 reservation             21 bands of 64 tracks on a 192-track pitch, and one of 28 tracks at 257.152 to 258.912 um
    PASS  M7 share                   1372 of 4081 tracks reserved (33.62%), a third is 1361

The equivalence of the synthesized netlist with the RTL was proved
(verdict EQUIVALENT), and the loop report's worst classes are +121.6 ps
setup at SS (compare, bank 0) and +12.8 ps hold at FF (read, bank 3),
as in run checks_1g2_4.

5. Figures
==========

From the sign-off report of this run:

================================  =========================================
Figure                            release 2.0
================================  =========================================
Setup slack, SS, func / shift     +24.5 / +417.7 ps
Hold slack, FF, func / shift      +4.3 / +4.0 ps
Output setup / hold, func         +116.9 ps SS / +47.6 ps FF
Clock-pin slew, TT                33.6 ps (29,299 register pins)
Port skew, clk, SS                10.0 ps
Static IR drop, VDD / VSS         1.037% / 1.036% (7.26 mV)
Power, TT, sustained              67.96 mW: macros 25.49, cells 42.46
Line / branch coverage            100% / 100% (1,426 and 527)
Mutants / control mutants         30 of 30, 20 of 20
Planted faults                    17 of 17
DRC beyond stock classes          0 (98 windows)
Gate-level simulation             24 of 24 (synthesized and final netlists)
Synthesized cells                 91,841
Placed cells                      110,612
Utilisation                       52.6% of the core
Wire length                       657,386 um
Throughput                        24 cycles per block
================================  =========================================

Setup at SS ends at u_shrink.g_weight_lane[0].energy_low[21] from
u_forward.guide_coefficient[3]. Hold at FF in func ends at the scan input
of u_match.result_tag, and in shift at the scan input of the cfg_clk
reset synchronizer's first stage from scan_in[8].

6. Not judged or estimated
==========================

The run passes with these items stated by the command itself:

- Every path that touches a macro, and the macros' power and their share
  of the IR drop, rest on the macros' typical-only views and are
  estimates.
- The rtl check leaves 1,310 of 89,382 compare points to 20,000 random
  cycles, and compares with scan_en = 0 only; the equiv check compares
  with scan_en = 0 only. Scan shift is checked by the project's own flush
  of every chain.
- The DRC deck ran on 98 of the die's 486 windows; the macros are black
  boxes.
- The kit has no LVS deck, so the GDS's metal was traced to the cells'
  pins and no device was extracted.
- Power activity comes from a simulation without cell delays, so glitch
  power is left out.
- The sign-off command's clock check judges slew at TT only; the own clock
  report judges every pin of the tree at SS, TT and FF (55.0, 43.3 and
  41.5 ps in run checks_1g2_4).
