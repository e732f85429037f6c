.. ===========================================================================
.. route_first.rst : first clock tree and routing of the placed block
.. ===========================================================================

=============================================
First clock tree and routing of placed block
=============================================

1. Run
======

The placed design of commit 391b780 (118,094 cells, +56 ps of setup slack at
the slow corner with ideal clocks) was taken through the clock tree, global
and detailed routing in a scratch work area, on eight threads. The run
settled how the macros are clocked and how their pins are reached. It took
about 6 minutes from the placed database to the GDS, with 2.5 GB at its peak.

2. Macro clock pins
===================

The ten macros' 14 clock pins were taken off their gated nets before the
tree and hung afterwards on a buffer each, from a tap chosen by the arrival
that it gives. Three kinds of tap were tried, and the leads of the macros
against their own registers at the slow corner are compared below.

=====================================  ===============  =====================
Taps                                   Lead (ps)        Effect on the tree
=====================================  ===============  =====================
Tree nets within 40 um of the pin      -91 to -12       none
Trunk buffer beside each clock gate    -42 to +21       none
Clock gate output, 4 buffer sizes      +12 to +26       gate's tree 13 to 18 ps
                                                        later
=====================================  ===============  =====================

The tree leaves sit about 45 ps apart in arrival, so a tap one level up
plus a buffer into 25 fF (36 to 55 ps at SS) lands late, and the trunk
across the west third's five macros added 40 to 60 ps of wire. The gate output
was kept. The first full run (route_full_1) showed what its load costs the
input unit.

3. Detailed routing
===================

Detailed routing stopped with 47 violations, all within 0.1 um of the pin
edge of the two west aggregation banks, which face east (mirrored). One of
them in the router's report:

.. code-block:: text

   violation type: Lef58SpacingEndOfLine
     srcs: net:u_aggregate._01017_ inst:u_aggregate.g_bank\[1\].u_sums.u_macro
     bbox = (212.9600, 50.6960) - (212.9760, 50.8000) on Layer M4

The M5 track at x = 213.036 um falls on these pins, whose M4 shape is
24 nm wide. On some of them the router climbed to M5 on the pin itself, and
the via's M4 pad reached the macro's M4 obstruction 16 nm away. The other
eight macros routed clean. An M5 routing blockage over every macro pin
column, taken out again after detailed routing, cleared them all. Global
routing also left three gcell edges below the stack buffer over their
capacity, derated by 25%, though every one had free tracks. A derating of
20% removed them (route_adjust20).

4. Results
==========

The table below compares the first detailed route with the runs that
applied the two fixes, on the same clock tree.

==========================  ============  =================  =============
Figure                      route_first   route_pin_columns  route_adjust20
==========================  ============  =================  =============
Router violations           47            0                  0
Gcell edges over capacity   3             5                  0
Setup, slow, func (ps)      +17.9 (est.)  +23.3              not timed
Hold, fast, func (ps)       +10.0 (est.)  +7.4               not timed
Clock-pin slew, TT (ps)     not timed     54.2               not timed
==========================  ============  =================  =============

Slacks marked (est.) are the global route's estimates. The 54 ps slew at
the typical corner came from a BUFx3 on the guide macro, so BUFx3 was taken
out of the macro buffer sizes.

5. Not checked
==============

This run was not signed off and wrote no views. The shift mode was not
timed. The macros have a typical view only, so every macro path is an
estimate.
