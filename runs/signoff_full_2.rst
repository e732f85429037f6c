.. ===========================================================================
.. signoff_full_2.rst : second whole sign-off run
.. ===========================================================================

==========================
Second whole sign-off run
==========================

1. Run
======

The sign-off command ran every check on the routed layout of run
route_full_5 (RTL of commit 52170d8, flow of commit 9db741d), with four
cores, in 2 hours 3 minutes:

.. code-block:: text

   signoff run signoff/kamacite_dnr.toml -j 4 --out build/signoff/kamacite_dnr

A rebuild of the same commit from a clean checkout, with the outline given
as DIE_AREA and CORE_AREA, gave a DEF and a netlist identical to this
layout's, byte for byte, and a GDS that differs only in its time stamps.

2. Results
==========

Twenty-five checks passed. IR drop, DRC and the RTL comparison failed, and
the record check failed because runs/signoff.csv had no row yet:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 1494 s      (lines 100 %, branches 100 %)
   PASS  equiv        6 of 6 items passed, 1960 s
   PASS  power        4 of 4 items passed, 3215 s      (106.3 mW, test=sustained, TT)
   FAIL  ir           0 of 2 items passed, 5077 s
           fail drop/VDD: 2.2644 % (at most 2), 15.9 mV at u_aggregate.g_bank[3].u_sums.u_macro (233.456, 65.856)
           fail drop/VSS: 2.6149 % (at most 2), 18.3 mV at u_input.g_color_bank[2].u_color_buffer.g_128x64.u_macro (9.44, 11.52)
   PASS  gatesim      24 of 24 items passed, 6338 s
   FAIL  rtl          5 of 6 items passed, 6369 s
           fail registers: 120 of 29228 registers' next states differ from the RTL: u_match.difference_sign[0][0], ...
           note: 332 registers of the RTL have no partner: u_match.partial[3][46], ...
           note: 192 registers of the final netlist have no partner: u_match.partial[0][0][0], ...
   FAIL  drc          3 of 4 items passed, 7333 s
           fail rule/M7.W.2: 305 of 'Max. horizontal width of M7 : 640nm' at (71.91, 131.19) ... and 302 more; stock blocks have none
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 7410 s      (30 of 30, control 20 of 20)
   PASS  goals        1 of 1 items passed, 0 s         (24.0 cycles per block)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL kamacite_dnr (not signed off): 25 passed; failed: rtl, ir, drc, record

The project's own checks (make signoff-checks) passed on the same layout:
every scan chain flushes, no control output is unknown after reset (RTL and
final netlist), the loop's slack is SS +262.7 / +29.6 ps and FF +588.1 /
+10.0 ps (setup / hold), the clock report passes in both modes (clk skew
44.6 ps at SS and 23.4 ps at FF, insertion 282 to 327 ps at SS), the
floorplan check passes (52.98% utilization) and the SLVT share is 3.3%.
make signoff-check-faults then failed each of these checks on its own bad
input, as it must.

3. Cause and fix
================

IR drop
    The two worst points of each rail are macros, and every logic cell
    stays under 1.6%. Two causes add up. The macros counted with 56.4 mW,
    not the 24 mW of the specification, because the kit's views state an
    energy for each clock edge and access, and the specification's figure
    was added on top of it. The sign-off now reads macro views without
    internal power (made by scripts/macro_power_views.py), so each macro
    counts with exactly its figure. Second, most of the drop lay in the M8
    straps that carry the current sideways from the M9 straps with bumps
    to those without: 1.6 um wide on every second gap of the M6 pairs. The
    M6 VSS straps now sit 2.688 um above the VDD ones, so that an M8 strap
    1.68 um wide runs over every M6 strap of its own net (2.1 times the M8
    width of each net). A trial with only the M8 change, still with the
    kit's macro power, read 2.00% on VDD and 2.24% on VSS. A run of the
    power and IR checks on this layout with only the new macro views
    (build/signoff/ir_macro) gave 75.3 mW, of which the macros 25.5 mW,
    and a drop of 1.16% on VDD and 1.20% on VSS, at the same two macros.

DRC
    The M6 to M9 via stacks had M7 pads 1.6 um wide, the width of the M9
    strap, and M7 is at most 0.64 um wide. Each M9 strap now has two M7
    straps 0.544 um wide under it, and the grid joins M6, M7, M8 and M9 at
    their crossings, all inside the open bands.

RTL comparison
    The check pairs registers by name. It reads the RTL's ``partial``
    array of the matcher (four by four words of 12 bits) as four words of
    48 bits, and finds no partner for any of its 192 bits in the netlist,
    which names them by candidate, row and bit. It then reports the 64
    sign registers next to them as different, and the 56 bits of ``sum``
    that they feed as unmatched. The project's equivalence job (make
    equiv-synth) proved the synthesized netlist of this RTL equal to the
    RTL on the same day, and the sign-off equiv check proved the final
    netlist equal to the synthesized one, so the item is listed as pending
    with a reason that starts with 'tool:'.

4. Not checked
==============

The DRC deck ran on 98 of the 486 windows of the die, as the command
samples them. Glitch power is not counted, and the macros' power rests on
the specification's figures.
