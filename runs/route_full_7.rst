.. ===========================================================================
.. route_full_7.rst : routed block after the matcher's register naming
.. ===========================================================================

=============================================
Routed block of the closure run
=============================================

.. image:: route_full_7.png
   :alt: routed block, power grid left out

.. image:: route_full_7_floorplan.png
   :alt: floorplan, cells coloured by unit, macros and M7 bands marked

1. Run
======

make signoff built every level of commit 8b0b3a2 from a clean checkout
with an empty build folder, on the frozen outline of 261.198 x 174.960 um.
The RTL differs from the frozen RTL only in the declaration of the
matcher's sign and row-sum registers (specification, section 6.1, RTL
change after freeze). The times below are those between the stages'
results in the build folder (four threads up to placement, eight after).

==========================  ==========
Stage                       Wall time
==========================  ==========
Synthesis                   34 s
Floorplan and grid          40 s
Placement                   1 min 19 s
Clock tree and repairs      7 min 41 s
Global routing              45 s
Detailed routing and fill   37 s
Final report, DEF and GDS   1 min 28 s
Hand-off views              1 min 6 s
==========================  ==========

From the start of make to the start of the sign-off command took 14 min.
A build of the same commit in the working checkout gave the same DEF and
netlist byte for byte.

2. Cause and fix
================

Synthesis named the new registers ``u_match.partial[i][bit]`` and
``u_match.difference_sign[c][bit]``, the same names as the sign-off's
reading of the RTL. The netlist is otherwise of the same RTL, but
synthesis and the repairs after it took other choices: 448 fewer
synthesized cells and 1,695 more hold buffers than route_full_6. Global
routing ended with no gcell edge over capacity (the tightest gcell at
104% of what detailed routing can fill), and detailed routing converged
to none of the router's violations.

3. Results
==========

The flow's own reports (make route-report) give the figures below against
the run before.

=================================  ============  ============
Figure                             route_full_6  route_full_7
=================================  ============  ============
Setup slack, SS, func              +48.4 ps      +28.9 ps
Setup slack, SS, shift             +558.8 ps     +591.2 ps
Hold slack, FF, func               +6.4 ps       +8.3 ps
Hold slack, FF, shift              +6.4 ps       +8.3 ps
Clock-pin slew, TT (worst)         41.7 ps       41.9 ps
Gcell edges over capacity          2             0
Router violations                  0             0
Placed cells                       129,908       132,053
SLVT share                         3.8 %         3.0 %
=================================  ============  ============

The cells by kind, from the same report:

=====================  =======  ========
Kind                   Cells    um2
=====================  =======  ========
Synthesized            112,458  19,144.7
Clock tree             1,396    234.0
Macro clock buffers    14       2.0
Hold buffers           11,454   949.5
Repair                 4,938    500.4
Scan enable tree       1,356    126.2
Port buffers           103      7.8
Tie cells              334      14.6
=====================  =======  ========

The sign-off figures of this layout are in run record signoff_full_4.

4. Not checked
==============

The flow's report uses the kit's one set of extraction rules for every
corner, and the macros have a typical view only, so every macro path is an
estimate.
