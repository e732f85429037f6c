.. ===========================================================================
.. route_1g2.rst : first routed layouts at 833 ps
.. ===========================================================================

==================================
First routed layouts at 833 ps
==================================

.. image:: route_1g2_2.png
   :alt: routed block of route_1g2_2, power grid left out

1. Runs
=======

Three layouts were taken from the floorplan to GDS with ``make final
route-report`` (four threads to placement and eight after it). Each step
from the clock tree to the GDS took 5 to 7 minutes in all.

============  ========  =====================================================
Run           Commit    Change
============  ========  =====================================================
route_1g2_0   f3b594b   trial 3 of run record trial_1g2, routed
route_1g2_1   15e89da   spare cell groups fixed before placement, kept out
                        of the scan chains
route_1g2_2   67262b0   macro clock pins driven by BUFx12f or BUFx16f
                        through feed buffers, and the clock report at every
                        corner
============  ========  =====================================================

2. Results
==========

The flow's routed reports give the figures below (slack in ps with the
layout's own extraction, cells from ``flow/route_cells.tcl``).

=========================  ===========  ===========  ===========
Figure                     route_1g2_0  route_1g2_1  route_1g2_2
=========================  ===========  ===========  ===========
Setup, SS func             +24.1        +11.5        +16.3
Hold, FF func              +7.2         +3.8         +3.6
Hold, FF shift             +1.6         +3.8         +3.6
Setup, TT func             +134.8       +112.8       +127.4
Clock-pin slew, SS         62.8         62.5         48.1
Clock-pin slew, TT         41.8         41.5         36.9
Clock-pin slew, FF         30.7         32.7         32.5
Hold buffers               10,609       11,406       12,041
Clock tree cells           1,445        1,345        1,345
Macro clock buffers        14           14           22
Spare and spare tie cells  0            630          630
Placed cells               107,536      109,750      110,291
SLVT share                 8.7%         8.4%         9.3%
=========================  ===========  ===========  ===========

The slew of route_1g2_0 and route_1g2_1 at SS was over the 60 ps limit at
the sums banks' macro clock pins (``u_aggregate.g_bank[3].u_sums.u_macro/rclk``,
62.8 ps), which were driven by BUFx4f and BUFx6f buffers at the end of a
long wire. In route_1g2_2 each macro clock pin has a BUFx12f or BUFx16f
beside it, fed through BUFx12f feeds where its tap is more than 45 um away,
and the worst pin of the tree at SS is a register's at 48.1 ps.

route_1g2_0 was also read by the sign-off command's timing checks alone
(``--only slack,clocks,electrical,sdc,constrained,exceptions``, 23 min):
all six passed, with setup +29.4 ps and hold +6.1 ps, and the port
registers of ``clk`` within 34.95 ps of their mean arrival at SS
(``u_input.port_pixel[14]``) against the 41.65 ps allowed.

The aggregation loop's class table on route_1g2_0 (``make loop-slack
CHECK_STAGE=route``) gave at SS a worst setup of +142.8 ps (read class,
bank 1) and +143.5 ps in the compare class, and at FF a worst hold of
+12.8 ps (read class, bank 3).

Global routing of route_1g2_2 ended with an overflow of 2 tracks on 2
gcell edges, and detailed routing with no violation. The pin table written
from route_1g2_2's LEF abstract equals that of release 1.1 and 1.2 line for
line.

3. Left open
============

Hold buffers rose from 8,060 in release 1.1 to 12,041, with the same 10 ps
repair margin. They were not yet counted by path class. route_1g2_2 is the
layout under the whole sign-off run, which is recorded on its own.
