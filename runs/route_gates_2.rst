.. ===========================================================================
.. route_gates_2.rst : layouts of the group-gated RTL
.. ===========================================================================

==================================
Layouts of the group-gated RTL
==================================

.. image:: route_gates_2.png
   :alt: routed block of route_gates_2, power grid left out

.. image:: route_gates_2_floorplan.png
   :alt: floorplan of route_gates_2, cells coloured by unit, macros and M7 bands marked

1. Runs
=======

Four layouts of the frozen 1.1 RTL (commit dc91727) were built with
``make final route-report`` on the release 1.0 outline, pins, M7 bands and
grid, four threads up to placement and eight after. They differ only in the
scan stitch and the clock tree. Each took 10 to 11 minutes from the
synthesized netlist to the GDS.

=================  ========  ================================================
Run                Commit    Change
=================  ========  ================================================
route_gates_0      dc91727   the flow of release 1.0
route_gates_1      cb30b13   inside a 5 um column, the flip-flops of one clock
                             gate are stitched together
route_gates_skew   cb30b13   as route_gates_1, with the tree's skew bounded to
                             15 ps (``-max_skew``); not kept
route_gates_2      0d41348   as route_gates_1, and the chains linked again by
                             clock-tree leaf once the tree stands
=================  ========  ================================================

2. Cause and fix
================

Release 1.0 lost 9,833 of its 11,454 hold buffers on scan links between
flip-flops of two different clock leaves (run record power_1_0). The group
gates make this worse, because the stitch by location now crosses between
the subtrees of 91 gates in place of 10. route_gates_0 needed 23,977 hold
buffers. Stitching the flip-flops of one gate together inside each column
brought that to 10,408 (route_gates_1).

The stitch runs before the tree exists, so it can only follow the gates.
Once the tree stands, ``flow/scan_restitch.tcl`` traces each chain and
reorders it by column and clock-tree leaf, keeping every link whose two
flip-flops keep their order. It linked 22,825 of the 29,212 links again,
kept both stages of each synchronizer together, and left the port buffers of
scan_in and scan_out in place. Hold buffers fell to 8,797 (route_gates_2).
The scan shift check flushed all nine chains on the routed netlist.

A bound on the tree's skew did not help (route_gates_skew). The tree
builder met 15 ps by making the tree about 40 ps deeper (latency 323 to
334 ps against 277 to 298 ps), and the timer still saw the registers 61.8
ps apart once the 5% derate of the longer branches was counted, so hold
buffers rose to 10,785. The bound was dropped.

3. Results
==========

The flow's own reports on each routed layout give the figures below (slack
in ps with the layout's estimated parasitics, cells from
``flow/route_cells.tcl``).

=======================  =============  =============  ================  =============
Figure                   route_gates_0  route_gates_1  route_gates_skew  route_gates_2
=======================  =============  =============  ================  =============
Setup, SS func           +32.0          +30.5          +31.3             +30.7
Hold, FF func            +1.8           +5.8           +8.0              +6.8
Hold buffers             23,977         10,408         10,785            8,797
Clock tree cells         1,577          1,669          1,511             1,669
Placed cells             120,092        107,036        107,079           105,123
Cell and macro area um2  24,304.2       23,174.8       23,247.7          23,079.0
Router DRC               0              0              0                 0
=======================  =============  =============  ================  =============

Release 1.0's closure layout had 132,053 placed cells and 11,454 hold
buffers. route_gates_2 is the input of the whole sign-off run of release
1.1 (run record signoff_gates_2).

4. Open
=======

Most of the remaining hold buffers sit on direct copies between two group
gates (the ``fg_`` bus from the gather's staging and work registers, the
forward unit's chroma hold from ``fg_color``, the inverse's ``ma_pixel``
from its staging). Each such copy keeps the inverter behind its QN output
between the flip-flops, since the register polarity change was dropped, and
still needs delay cells, because the two gates' subtrees share only the
tree above them. The hold-buffer classes of route_gates_2 are counted in run
record signoff_gates_2.
