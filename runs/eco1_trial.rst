.. ===========================================================================
.. eco1_trial.rst : trial synthesis of the ECO 1 RTL
.. ===========================================================================

====================================
Trial synthesis of the ECO 1 RTL
====================================

1. Run
======

The RTL patch of ECO 1 (commit 0df8b4e) was applied to a copy of the
release 1.1 sources with ``make eco-src`` and synthesized with the
release's own synthesis script (``make eco-synth``, 47 s on four threads).
The equivalence rule ``make equiv-eco-synth`` proved that netlist equal to
the patched RTL in 1 min 25 s, with the ten macros compared at their pins.
The netlist was then compared with the release 1.1 netlist by
``make eco-cones`` (scripts/eco_cones.py), which lists the registers whose
next state changed, the new registers and the cells of their fan-in cones.

2. Size
=======

The synthesis as a whole moved more than the patch, because the
synthesized logic of unchanged units is rebuilt from the whole design. The
table below compares the two netlists by unit (standard cells and macros).

================  =======  =======  ======
Unit              1.1      ECO 1    Change
================  =======  =======  ======
u_input           2,455    2,538    +83
u_match           17,419   17,363   -56
u_gather          9,957    9,972    +15
u_forward         11,284   11,149   -135
u_shrink          14,528   14,656   +128
u_inverse         13,865   13,938   +73
u_aggregate       12,221   12,136   -85
u_normalize       4,957    4,953    -4
u_stack           3,536    3,533    -3
u_ring            350      347      -3
others and top    288      298      +10
Total             90,860   90,883   +23
================  =======  =======  ======

Registers went from 29,212 to 29,218 and the SLVT share from 5.0% to 5.1%.
None of this reaches the layout, since the ECO copies only the cones below
from the new netlist.

3. Changed registers and cones
==============================

A register has changed when a new register enters its fan-in cone. Six
registers are new and 169 changed. Their cones hold 69 cells of the new
netlist, and 23 cells of the release netlist feed only changed registers
and become dead.

================================  =======  ====  ==========
Register group                    Status   Bits  Cone cells
================================  =======  ====  ==========
u_ring.output_range               new      1     1
u_ring.transfer_data[27]          new      1     1
u_ring.config_output_range        new      1     2
u_input.port_config[26]           new      1     1
u_input.table_output_range[*]     new      2     2
u_ring.segment[30]                changed  1     11
u_normalize.g_queue[*].entry[*]   changed  168   54
================================  =======  ====  ==========

Each of the eight result-queue entries takes 21 of its 30 pixel bits from
the clamp. The top three bits of each component are the same clamped or
not (values below 64 and the bounds 64, 940 and 960 agree in bits 9 to 7),
so those registers keep their cones. The cones read the divider's result
registers, its stripe tag, the two new table bits, the ring's segment and
controls and the ring reset.

Synthesis also drew the cones of 104 unchanged registers from different
registers than in the release (61 bits of u_forward.guide_row, 40 of
u_input.guide_assembly and three others), using register states that are
never reached. No new register enters them, so the ECO leaves them as they
are in the layout. The sign-off's equiv and rtl checks on the ECO layout
prove the whole netlist, these registers included.

4. Estimate against the target
==============================

The ECO adds 75 cells to the layout before repair (69 cone cells and six
scan flip-flops) and removes the 23 dead cells and any hold buffers in
front of the changed registers' data pins. The target is at most 1,000
added cells. Hold and setup repair of the whole block come on top and are
counted in the layout's run records.

5. Not covered
==============

This run checked the netlist at synthesis only. The slack estimate of the
synthesis report is not a layout figure and is not quoted.
