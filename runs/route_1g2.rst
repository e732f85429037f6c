.. ===========================================================================
.. route_1g2.rst : first routed layouts at 833 ps
.. ===========================================================================

==================================
First routed layouts at 833 ps
==================================

.. image:: route_1g2_3.png
   :alt: routed block of route_1g2_3, power grid left out

1. Runs
=======

Four layouts were taken from the floorplan to GDS with ``make final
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
route_1g2_3   44f957b   chain restitch keeps each synchronizer's second
                        stage behind its first (section 3)
============  ========  =====================================================

2. Results
==========

The flow's routed reports give the figures below (slack in ps with the
layout's own extraction, cells from ``flow/route_cells.tcl``).

=========================  ===========  ===========  ===========  ===========
Figure                     route_1g2_0  route_1g2_1  route_1g2_2  route_1g2_3
=========================  ===========  ===========  ===========  ===========
Setup, SS func             +24.1        +11.5        +16.3        +27.7
Hold, FF func              +7.2         +3.8         +3.6         +5.7
Hold, FF shift             +1.6         +3.8         +3.6         +4.7
Setup, TT func             +134.8       +112.8       +127.4       +139.7
Clock-pin slew, SS         62.8         62.5         48.1         48.9
Clock-pin slew, TT         41.8         41.5         36.9         34.8
Clock-pin slew, FF         30.7         32.7         32.5         29.9
Hold buffers               10,609       11,406       12,041       12,047
Clock tree cells           1,445        1,345        1,345        1,345
Macro clock buffers        14           14           22           22
Spare and spare tie cells  0            630          630          630
Placed cells               107,536      109,750      110,291      110,494
SLVT share                 8.7%         8.4%         9.3%         9.5%
=========================  ===========  ===========  ===========  ===========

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

Global routing of route_1g2_2 and route_1g2_3 ended with an overflow of 2
tracks on 2 gcell edges, and detailed routing with no violation. The pin
table written from route_1g2_2's LEF abstract equals that of release 1.1
and 1.2 line for line.

On route_1g2_2 the own checks of ``make signoff-checks`` passed, among them
the clock report at three corners in both modes (worst tree pin 55.9 ps at
SS, port registers -12.2 to +4.2 ps from the mean arrival), the loop report
(class table worst +123.3 ps at SS, compare class, and +14.1 ps hold at FF),
the spare check (worst cell 17.03 um from a group) and the scan flush of
all nine chains. ``make signoff-check-faults`` caught each of its 15 bad
inputs (12 min 33 s).

The path classes of route_1g2_2 at SS in ``func``, with its SPEF and
propagated clocks (``make path-classes CHECK_STAGE=route``), are given
below beside the placed trial 3 of run record trial_1g2.

====================  ==================  ===================
Class                 Trial 3, placed     route_1g2_2, routed
====================  ==================  ===================
Register to register  54,077 / 0 / +16.2  54,105 / 0 / +16.4
Aggregation bank      3,371 / 0 / +146.1  3,343 / 0 / +123.3
Macro read            802 / 0 / +469.3    802 / 0 / +444.3
Macro write           949 / 0 / +462.9    949 / 0 / +366.6
Clock-gate enables    88 / 0 / +277.6     88 / 0 / +79.9
``in_*`` inputs       43 / 0 / +28.3      43 / 0 / +74.2
``out_ready``         4 / 0 / +124.3      4 / 0 / +48.7
``in_ready`` output   1 / 0 / +147.9      1 / 0 / +187.8
``out_*`` outputs     33 / 0 / +109.8     33 / 0 / +117.8
====================  ==================  ===================

The clock-gate enables lose most once the clocks are propagated; their
worst path was not read further.

3. Synchronizers in the final chains
====================================

The floorplan check had read only the placed layout. Run on route_1g2_2's
final DEF, it failed:

::

    FAIL  synchronizers  u_ring.u_ring_reset_sync.stage1$_DFF_P_ is followed by
          u_aggregate.sum_halved$_DFFE_PP_, not its second stage; ...

The chain restitch after the clock tree looked for a synchronizer's second
stage among the first stage's direct loads only, while the second stage
sits behind an inverter (the flip-flops have an inverted output alone), so
four of the twelve first stages were parted from their second stages.
Commit 44f957b looks behind buffers and inverters, as the stitch after
placement does, and ``make check-floorplan-final`` now reads the final DEF
with the blockages of the placed DEF. It passes on route_1g2_3, where every
first stage is followed by its second stage.

4. Left open
============

Hold buffers rose from 8,060 in release 1.1 to 12,047, with the same 10 ps
repair margin; the specification (section 5.3) counts them by class on a
layout of the same flow. The whole sign-off runs are recorded on their own
(run record signoff_1g2).
