.. ===========================================================================
.. route_full_6.rst : routed block on the frozen outline and new grid
.. ===========================================================================

=========================================
Routed block on the frozen outline
=========================================

.. image:: route_full_6.png
   :alt: routed block, power grid left out

1. Run
======

The make rules took the frozen RTL (commit 52170d8) from synthesis to GDS
and the hand-off views in a clean checkout, on the frozen outline of
261.198 x 174.960 um and the power grid of commit 2374862. Synthesis took
about a minute, floorplan to GDS 9 minutes (eight threads after placement,
detailed routing 5 minutes 22 s) and the views 2 minutes.

2. Cause and fix
================

The power grid changed after signoff_full_2. Each M9 strap has two 0.544 um
M7 straps under it in place of the 1.6 um M7 pads of the via stacks, which
broke the M7 width rule, and the M8 straps (1.68 um) now run over every M6
strap of their own net, for the IR drop. Placement, the clock tree and
routing saw no other change. Global routing ended with two gcell edges one
track over the derated capacity, both in the pin column of the stack
buffer, as in run route_full_5, and detailed routing ended with none of
the router's violations.

3. Results
==========

The flow's own reports (make route-report) give the figures below against
the run before.

=================================  ============  ============
Figure                             route_full_5  route_full_6
=================================  ============  ============
Setup slack, SS, func              +35.5 ps      +48.4 ps
Setup slack, SS, shift             n/a           +558.8 ps
Hold slack, FF, func               n/a           +6.4 ps
Hold slack, FF, shift              n/a           +6.4 ps
Clock-pin slew, TT (worst)         n/a           41.7 ps
Gcell edges over capacity          1             2
Router violations                  0             0
Placed cells                       130,990       129,908
SLVT share                         3.3 %         3.8 %
=================================  ============  ============

The cells by kind, from the same report:

=====================  =======  ========
Kind                   Cells    um2
=====================  =======  ========
Synthesized            112,906  19,174.3
Clock tree             1,328    283.1
Macro clock buffers    14       2.3
Hold buffers           9,759    802.0
Repair                 4,108    398.9
Scan enable tree       1,357    126.0
Port buffers           102      7.9
Tie cells              334      14.6
=====================  =======  ========

The sign-off figures of this layout are in run record signoff_full_3.

4. Not checked
==============

The flow's report uses the kit's one set of extraction rules for every
corner, and the macros have a typical view only, so every macro path is an
estimate. The route_full_5 column gives only the figures that its record
kept.
