.. ===========================================================================
.. synth_first_lanes8.rst : first full synthesis at eight lanes
.. ===========================================================================

====================================
First full synthesis at eight lanes
====================================

1. Run
======

The complete RTL of commit 656cd03 was synthesized at LANES = 8 for the
slow corner, with LVT and SLVT cells and the functional constraints at
1,000 ps. The same units gave the same counts before they were committed.
The run took 58 s on four threads and 1.0 GB. It is the first measurement
of the design's size.

2. Size
=======

The netlist holds 111,697 cells, of which 10 are the SRAM macros, and
21,223.5 um² of cell area (4,338.1 um² of it macros). The requirements
estimate about 52,000 placed cells, and the specification's planned size is
104,000, so the first count is 2.1 times the estimate and 7% over the
planned size. Cells by unit are listed below.

===========  =======  ==========  =====  ========  ==============  =======
Unit         Cells    Flip-flops  SLVT   Area um²  Worst slack ps  Failing
===========  =======  ==========  =====  ========  ==============  =======
u_input      2,632    764         117    2,107.7   1.9             0
u_match      24,264   4,983       1,677  3,500.0   -7.2            1
u_gather     15,379   5,550       106    2,565.1   1.3             0
u_forward    11,864   2,449       1,680  1,843.4   -125.0          152
u_shrink     15,454   2,669       1,464  2,208.3   -99.4           205
u_stack      3,545    1,611       8      2,119.4   290.8           0
u_inverse    20,721   6,653       772    3,225.8   -45.9           18
u_aggregate  10,387   2,559       303    2,700.8   -57.3           54
u_normalize  4,774    1,527       98     774.0     -53.3           91
u_ring       393      134         0      62.4      410.6           0
other        2,284    9           85     116.6     411.8           0
total        111,697  28,908      6,310  21,223.5  -125.0          521
===========  =======  ==========  =====  ========  ==============  =======

"Other" holds the beat sequencer, the two reset synchronizers and 2,265
cells at the top level, which are nearly all inverters. The kit's plain
flip-flops, once the one without a scan twin is barred, have an inverted
output only, and every register holds its source polarity, so most of the
28,908 registers drive an inverter: the netlist has 29,060 inverters, 26% of
its cells. The flip-flops take 8,430 um², 40% of the cell area.

The SLVT share is 5.6% of 111,687 standard cells, within the specification's
32%.

3. Timing
=========

Slack at synthesis rests on ideal clocks and on wires estimated from fan-out
before any buffering, so it ranks the paths rather than predicting placed
timing. On that basis 521 endpoints miss 1,000 ps, the worst by 125 ps, and
the total negative slack is -18,118 ps. With the buffering that layout adds,
the synthesis estimate put the worst path 2 ps inside the clock.

The worst path of each failing unit points at its cause:

* Forward (-125 ps): from ``u_beat/beat_cycle[3]`` to
  ``u_forward/color_row[*]``. The beat counter's decode reaches 153 and 165
  loads before the row select. Registered, one-hot selects decoded inside
  the unit would take the decode off the path.
* Shrink (-99 ps): from ``g_weight_lane[*].denominator`` to
  ``g_weight_lane[*].index``. The leading-one normalization and the table
  index are formed in one cycle (18 cells deep) and need a register
  between them.
* Aggregate (-57 ps): from ``issued_pixel`` to ``product_high``, the first
  stage of the stack-weight product (23 cells deep).
* Normalize (-53 ps): from ``u_divider/divisor`` to ``u_divider/remainder``.
  One divider stage resolves too many quotient bits.
* Inverse (-46 ps): from ``row_partial`` to ``pixel_sum``, the last adder of
  the inverse transform.
* Match (-7 ps, one endpoint): from ``row_select`` to ``difference``, where
  the row select drives 131 loads.

The aggregation loop, reported on its own, misses by 13 ps at its worst
(``g_bank[1].u_bank/select_read`` to ``write_data[23]``):

.. code-block:: text

   214.5  214.5 ^  64  select_read$_DFF_P_/CLK -> QN (DFFHQNx2_ASAP7_75t_L)
    48.5  263.0 ^   1  _1849_/B1 -> Y (OA22x2_ASAP7_75t_L)
    ...
    78.2  836.7 ^  64  _2248_/A -> Y (AND2x4_ASAP7_75t_SL)
    68.0  904.7 v  62  _2249_/A -> Y (INVx5_ASAP7_75t_SL)
          966.9   arrival at write_data[23]$_DFF_P_/D
          953.6   required
          -13.3   slack

The two fan-outs of 64 take 361 ps of the path. The bypass select register
drives all 64 bits of the word, and the halving decision, the OR of the four
carries, selects all 64 bits again. A copy of the select register for each
16-bit field removes the first, and taking the halving select from each
field's carry-lookahead rather than from the finished sums shortens the
second. The loop carries no exception.

4. Equivalence
==============

The equivalence checker proved the synthesized netlist equal to the RTL,
with the macros compared at their pins, in 83 s and 3.4 GB. A copy of the
netlist with one XOR gate of an aggregation bank turned into an XNOR was
found different, with that gate named as the suspect, so the rule fails as
it must.

The netlist was then placed with the layout flow's settings, scan chains
stitched, and the placed netlist (118,627 cells) was proved equal to the RTL
with ``scan_en`` held low and the scan outputs left out, in 72 s and 3.5 GB.
An earlier attempt on a placement made from older RTL ended without an
answer, as the RTL had changed in between.

5. Not checked
==============

Hold is not timed at synthesis, and the shift mode is not timed, because
synthesis has no scan. The figures rest on the SS corner and on the macros'
typical view with its 10% derate, so macro paths are estimates.
