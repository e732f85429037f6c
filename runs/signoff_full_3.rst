.. ===========================================================================
.. signoff_full_3.rst : whole sign-off run on the frozen outline
.. ===========================================================================

=====================================
Whole sign-off run on the new grid
=====================================

.. image:: route_full_6.png
   :alt: routed block, power grid left out

1. Run
======

The sign-off command ran every check on the layout of run route_full_6
(frozen RTL of commit 52170d8, flow and configuration of commit 2374862),
with four cores, in 1 hour 51 minutes, and wrote its figures to
runs/signoff.csv:

.. code-block:: text

   signoff run signoff/kamacite_dnr.toml -j 4 --record --out build/signoff/kamacite_dnr

The project's own checks (make signoff-checks) ran on the same layout
beside it.

2. Results
==========

Twenty-seven checks passed. The rtl check failed on the same 120
registers as in signoff_full_2. The pending row that covers it was written
after this run had started, so the run did not read it, and the verdict
is FAIL rather than OPEN:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 1080 s
   PASS  lvs          7 of 7 items passed, 1303 s
   PASS  slack        36 of 36 items passed, 2605 s
   PASS  power        4 of 4 items passed, 3394 s      (76.39 mW, test=sustained, TT)
   PASS  coverage     3 of 3 items passed, 3657 s      (lines 100 %, branches 100 %)
   PASS  ir           2 of 2 items passed, 4735 s
           drop/VDD | 0.85157 % (at most 2), 5.96 mV at clkbuf_3_5__f_u_aggregate__01237_ (240.246, 68.31)
           drop/VSS | 0.86114 % (at most 2), 6.03 mV at u_input.g_color_bank[2].u_color_buffer.g_128x64.u_macro (9.44, 11.52)
   PASS  clocks       16 of 16 items passed, 4752 s
   PASS  routing      6 of 6 items passed, 5089 s
   FAIL  rtl          5 of 6 items passed, 5232 s
           fail registers: 120 of 29228 registers' next states differ from the RTL: u_match.difference_sign[0][0], ...
   PASS  gatesim      24 of 24 items passed, 5756 s
   PASS  drc          3 of 3 items passed, 6583 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 61244 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 6680 s      (30 of 30, control 20 of 20)
   PASS  goals        1 of 1 items passed, 0 s         (24.0 cycles per block)
   SIGNOFF FAIL kamacite_dnr (not signed off): 27 passed; failed: rtl

The worst paths of the slack check:

=======================  =========  ===================================================================
Check                    Slack      Path
=======================  =========  ===================================================================
Setup, func, SS          +55.3 ps   u_shrink.g_weight_lane[1].reciprocal[6] to product_high[32]
Hold, func, FF           +5.4 ps    u_input.guide_macro_data[46] to u_match.read_word[23] (scan input)
Hold, func, SS           +21.3 ps   u_shrink...partial_high[1] to u_gather.read2_info[0] (scan input)
Setup, shift, SS         +564.6 ps  rst_n to u_rst_n_sync.stage1
Output hold, func, FF    +42.5 ps   u_normalize.out_data[4] to out_data[4]
=======================  =========  ===================================================================

Clocks: the clock-pin slew at TT is at most 24.2 ps (limit 60), the skew at
the port registers 26.0 ps at SS (limit 50), and the mean insertion of
``clk`` 291 ps at SS.

The own checks passed: all nine chains flush, no control output is unknown
after reset (RTL and final netlist), the loop's slack is SS +250.3 / +33.8
ps and FF +584.7 / +11.5 ps (setup / hold), the clock report gives clk
skew 41.0 ps at SS and 25.9 ps at FF in both modes, with insertion 299 to
340 ps at SS, the floorplan check passes at 52.98%, the equivalence job
proves the synthesized netlist equal to the RTL, and the SLVT share is
3.8%.

3. Cause and fix
================

The IR drop fell from 2.26% (VDD) and 2.61% (VSS) in signoff_full_2 to
0.85% and 0.86%, from the macro power views and the wider M8 straps, and
the M7 width markers are gone with the M7 straps (run record
signoff_full_2). The rtl item stands in signoff/pending, with its reason
and its stand-in. A run of the rtl check alone on the same layout, with
the pending row in place (build/signoff/rtl_pending), took the row:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 1669 s
           fail registers: 120 of 29228 registers' next states differ from the RTL: ... [open: tool: ...]
   SIGNOFF PARTIAL kamacite_dnr (not signed off): 0 passed; open: rtl

With every other check passed in signoff_full_3, a whole run with the row
in place is expected to end SIGNOFF OPEN; that whole run was not made.

4. Not checked
==============

The DRC deck ran on 98 of the 486 windows of the die. Glitch power is not
counted, and the macros' power and timing rest on typical views and the
specification's power figures, so macro paths, power and IR drop are
estimates.
