.. ===========================================================================
.. synth_1_1.rst : trial synthesis of the release 1.1 RTL
.. ===========================================================================

==========================================
Trial synthesis of the release 1.1 RTL
==========================================

1. Run
======

The RTL of commit dc91727 was synthesized with ``make synth`` at the slow
corner on four threads (43 s), and the size script counted the netlist.
That RTL holds the register-group clock gates of every unit. The register
polarity item was dropped before this run (run record synth_polarity), so
registers keep their polarity as in release 1.0. The release 1.0 netlist
(SHA-256 4e74028b...) was counted again with the same script for the
comparison.

The equivalence rule (``make equiv-synth``) proved the netlist equal to the
RTL, with the ten macros compared at their pins. The proof does not pair
registers one to one, so it needs no pairing of the new strobe flip-flops
and group gates. The sign-off's equiv and rtl checks, which pair registers
by name, need the routed layout and were not part of this run.

2. Cells
========

The table below gives the synthesized cells of each unit at release 1.0 and
with the group gates. Counts include the macros.

================  =======  =======  =========  ===========  ===========
Unit              1.0      1.1      Change     Gates 1.0    Gates 1.1
================  =======  =======  =========  ===========  ===========
u_input           2,603    2,455    -148       1            7
u_match           24,145   17,419   -6,726     1            32
u_gather          15,731   9,957    -5,774     1            19
u_forward         11,809   11,284   -525       1            2
u_shrink          15,331   14,528   -803       1            10
u_stack           3,532    3,536    +4         1            1
u_inverse         20,340   13,865   -6,475     1            5
u_aggregate       11,821   12,221   +400       1            1
u_normalize       5,239    4,957    -282       1            10
u_ring            391      350      -41        1            4
others and top    2,456    288      -2,168     0            0
Total             113,398  90,860   -22,538    10           91
================  =======  =======  =========  ===========  ===========

The cells by kind show where the saving lies. The hold multiplexers were
mapped into logic cells, and the inverters behind the QN outputs fall with
them, because a register that loads without a condition no longer feeds
its own output back.

==========  ========  ========
Kind        1.0       1.1
==========  ========  ========
Flip-flop   29,137    29,212
Clock gate  10        91
Logic       47,568    31,535
Adder       7,439     7,924
Buffer      272       127
Inverter    28,960    21,959
SLVT share  4.4 %     5.0 %
==========  ========  ========

The flip-flops rise by 75: one strobe flip-flop beside each new group gate,
less a few removed read-pipeline bits in the gather. The aggregation unit's
RTL is unchanged, and its 400 more cells are the synthesis run's own
variation, as are the forward unit's.

3. Against the targets
======================

The placed count is estimated, as the plan's size rule asks, from the
synthesized count and the tree, repair and hold cells that release 1.0's
layout added (18,655 cells). The first layout of the RTL is given beside it
(run record route_gates_1).

========================================  ==============  ===============
Figure                                    Target          Trial
========================================  ==============  ===============
Synthesized cells                         --              90,860
Placed cells, estimate from 1.0's adds    at most 122,000 109,515
Placed cells, first layout                at most 122,000 107,036
SLVT share                                at most 32 %    5.0 %
========================================  ==============  ===============

4. Timing estimate
==================

Synthesis reports setup slack with ideal clocks before any repair. The
table gives the failing endpoints and the worst slack of each unit that
fails in either run. Synthesis relaxes and repairs differently from run to
run, so single units swing both ways, and the layout's repair closes them
(run record route_gates_1).

===========  =====================  =====================
Unit         1.0 failing / worst    1.1 failing / worst
===========  =====================  =====================
u_forward    23 / -79.1 ps          50 / -179.6 ps
u_shrink     378 / -244.4 ps        212 / -87.0 ps
u_normalize  8 / -28.9 ps           21 / -50.9 ps
u_match      1 / -0.4 ps            136 / -35.5 ps
u_inverse    820 / -172.1 ps        13 / -29.7 ps
u_input      10 / -4.8 ps           0 / +22.7 ps
===========  =====================  =====================
