.. ===========================================================================
.. hold_gates_4.rst : hold buffers and power of release 1.1 by cause
.. ===========================================================================

==============================================
Hold buffers and power of release 1.1 by cause
==============================================

The release 1.1 layout (run route_gates_4, layout inputs of commit 56c8253)
holds 8,060 hold buffers in 105,246 placed cells, against 11,454 in
132,053 at release 1.0. This run splits them by the class of their path at
FF, by unit and by the clock skew of the register pair, with the same
script and the same rules as the release 1.0 record (run record power_1_0,
section 4), so that the two can be compared class by class (design review,
finding V1). It also gives the power by group beside 1.0.

1. Run
======

The script ran from end to end on the build folder of route_gates_4,
which it reads only, against the inputs of the whole sign-off run on that
layout (signoff_gates_4):

::

    FLOW_HOME=/opt/orfs/flow python3 scripts/power_hold.py \
        --release BUILD --signoff record_gates_4 --work WORK --threads 4

It took 7 min 40 s and held 2.0 GB at most. Its input check passed (the
routed DEF, the synthesized netlist, the macro views, the RTL and the
functional SDC are the files that signoff_gates_4 read), and every one of
the 8,060 buffers lay on the worst hold path of some endpoint, so none
was searched alone. The worst hold slack of its FF session, with scan_en
free and the scan_in exception lifted as the repair saw them, is +5.5 ps,
from scan_in[8] to the first stage of the configuration reset
synchronizer. That session is the repair's view, not the sign-off's, which
gives +3.6 ps in func and +4.5 ps in shift (signoff_gates_4).

2. Hold buffers by path class
=============================

The classes are those of release 1.0. The buffers by class are as follows.

===================================  =============  =============  ===============
Path class                           1.0 buffers    1.1 buffers    1.1 worst slack
===================================  =============  =============  ===============
Scan stitch in shift                         9,833          2,961          11.3 ps
Register to register in func                    90            254          14.6 ps
Direct copies                                  221          3,832          13.6 ps
Copies through the hold multiplexer            518             45          17.0 ps
Macro inputs                                   601            769          10.6 ps
Ports                                          191            199          10.7 ps
Total                                       11,454          8,060
===================================  =============  =============  ===============

By the unit of the endpoint, the 1.1 buffers are these.

===========  ===========  ===========  ======  ============  ======  =====  =====
Unit         Scan stitch  Register to  Direct  Through the   Macro   Ports  Total
                          register     copies  hold mux      inputs
===========  ===========  ===========  ======  ============  ======  =====  =====
u_input               82           29      54            45      74    178    462
u_match              522          119      29             0       0      2    672
u_gather           1,309           80   2,104             0       0     18  3,511
u_forward            238            0   1,204             0       0      0  1,442
u_shrink             129           10       1             0       0      0    140
u_stack               58            0      21             0     309      0    388
u_inverse            452           14     414             0       0      0    880
u_aggregate           96            1       3             0     386      0    486
u_normalize           67            1       2             0       0      1     71
u_ring                 8            0       0             0       0      0      8
===========  ===========  ===========  ======  ============  ======  =====  =====

3. Causes
=========

The scan stitch buffers fell by 6,872 because the chains are relinked by
clock-tree leaf after the tree. Links between registers on different leaf
nets fell from 12,886 to 5,127, and they still carry nearly all the stitch
buffers, as the table below shows.

===========================  ==========  ============  ==========  ============
Launch and capture clock     1.0 links   1.0 buffers   1.1 links   1.1 buffers
===========================  ==========  ============  ==========  ============
Same leaf net                    16,242             5      24,076             3
Different leaf nets              12,886         9,863       5,127         2,995
===========================  ==========  ============  ==========  ============

The copies through the hold multiplexer became direct copies. At 1.0 a
beat-edge copy passed its end register's hold multiplexer. At 1.1 the end
register sits on a group gate of its own and its D is driven from the
launch register's QN through an inverter, so the pair hangs from two leaf
nets behind two gates. Direct copies across leaf nets rose from 3,239 to
11,045, and 4,244 hold buffers lie on their data paths (4,116 across leaf
nets, 128 within one), of which 3,832 have such a copy as their worst path.
Two units hold most of them by endpoint: u_gather (2,104) and u_forward
(1,204).

The repair inserts buffers up to 10 ps of hold slack beyond the margins of
the constraints (HOLD_SLACK_MARGIN of the flow configuration). The number
that a repair to zero slack would need is estimated as in release 1.0, from
each path's slack less the delay of its hold buffers. It is small against
the count in every class, so most of the buffers of 1.1 are bought by that
margin, not by the skew alone.

===================================  ============  ====================  ====================
Path class                           1.1 buffers   1.1 at zero slack     1.0 at zero slack
===================================  ============  ====================  ====================
Scan stitch in shift                        2,961                   577                 2,156
Register to register in func                  254                     1                     0
Direct copies                               3,832                    51                    21
Copies through the hold multiplexer            45                     9                     0
Macro inputs                                  769                   125                   108
Ports                                         199                   140                   139
===================================  ============  ====================  ====================

Those two columns are estimates that leave out the change of load and
wire when a buffer goes. The repair margin was kept, since 1.1 changes no
margin of 1.0.

4. Power by group
=================

The sign-off's power of signoff_gates_4 (61.5 mW) splits as follows,
beside release 1.0 (run record power_1_0). The script's total without the
fixed macro power (37.50 mW) equals the sign-off's instance table to the
last digit.

===================  ========  ========
Group                1.0 mW    1.1 mW
===================  ========  ========
Clock tree              10.39      7.35
Register clock pins     21.84     11.99
Registers                5.56      6.35
Logic                   12.06     10.36
Macros                  25.47     25.46
Total                   75.32     61.50
===================  ========  ========

Most of the saving is in the register clock pins and the tree above them,
as the group gates intended. In logic, the QN inverters fell from 22,180 to
15,565 cells (1.22 to 1.00 mW) and the hold multiplexers from 16,182 to 732.

The script's load table classes each register by its enable in the RTL.
The group-gated registers of 1.1 have no enable of their own, since their
gate does the loading, so the table puts 28,241 of 29,212 registers under
every cycle. That table is not comparable with 1.0's and is left out here.

5. Not covered
==============

The hold figures are from one OpenROAD session at FF with the hand-off
view's FF SPEF, not from the sign-off. The power figures rest on the
macros' typical-only views, as in the sign-off. No change to the direct
copies was tried on 1.1 (design review, finding V1).
