.. ===========================================================================
.. route_full_4.rst : routed block with the timing and layout groups passed
.. ===========================================================================

===============================================
Routed block with timing and layout groups met
===============================================

.. image:: route_full_4.png
   :alt: routed block, power grid left out

1. Run
======

The make rules took the netlist of commit 52170d8 (with the back end timing
changes) from floorplan to GDS in 9 minutes, on eight threads after
placement, with 2.5 GB at the peak. The hand-off views took 51 s and the
reports in both modes at three corners 34 s. The timing, layout and clock
groups of the sign-off command passed on the final DEF and GDS, with a run
of 30 minutes and 9.8 GB in its largest process:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 710 s
   PASS  slack        36 of 36 items passed, 716 s
   PASS  routing      6 of 6 items passed, 1450 s
   PASS  clocks       16 of 16 items passed, 1787 s
   SIGNOFF PARTIAL kamacite_dnr (not signed off): 7 passed; not applicable: antenna

2. Cause and fix
================

The run before (route_full_3, the same netlist) ended global routing with
two gcell edges one track over the derated capacity, both in the stack
buffer's pin column. The M5 blockage that keeps vias off the macro pins
took those tracks from the global router. The blockage is now added just
before detailed routing, so global routing ends with no overflow and
detailed routing still ends with no violation. The same run buffered no
port after the tree, since placement's repair had kept the buffer of
``cfg_rst_n`` this time. The hook stays for the netlists where it does not.

3. Results
==========

The sign-off figures against the run before the last fixes are listed
below.

=================================  ============  ============
Figure                             route_full_2  route_full_4
=================================  ============  ============
Setup slack, SS, func              +47.1 ps      +45.3 ps
Setup slack, SS, shift             +540.6 ps     +583.7 ps
Hold slack, FF, func               +8.5 ps       +8.2 ps
Hold slack, FF, shift              +8.5 ps       +4.1 ps
Clock-pin slew, TT                 28.8 ps       27.2 ps
Port register skew, SS             26.6 ps       28.0 ps
Clock latency, SS                  279.5 ps      273.7 ps
Gcell edges over capacity          1             0
Router violations                  0             0
Port buffer check                  fail          pass
Placed cells                       131,941       130,990
Utilization                        57.3 %        57.0 %
=================================  ============  ============

The worst setup path runs from ``u_shrink.sigma2[2]`` to the denominator
register of the first weight lane. The worst hold is the shift path from
``scan_in[7]`` into the first flip-flop of its chain, 4 ps over. The
project's own report gives these cells by kind:

=====================  =======  ========
Kind                   Cells    um2
=====================  =======  ========
Synthesized            112,260  19,101.9
Clock tree             1,347    231.2
Macro clock buffers    14       1.8
Hold buffers           10,938   894.2
Repair                 4,639    467.4
Scan enable tree       1,357    122.8
Port buffers           101      7.6
Tie cells              334      14.6
=====================  =======  ========

The SLVT share is 3.3 %. Each macro is clocked 22 to 38 ps ahead of its
own registers at the slow corner. The two leads over 35 ps are on colour
banks of the input unit that already have a BUFx4f, the smallest buffer
that keeps the macro pin slew well inside 60 ps at the typical corner.

4. Not checked
==============

Only the groups named above ran. DRC, LVS, power, IR drop, equivalence and
the gate-level simulation were not run on this layout. The hold margin of
the shift path at ``scan_in[7]`` (4 ps) is within what flat timing at the
chip can take away. All corners use the kit's one set of extraction rules,
and the macros have a typical view only, so every macro path is an
estimate.
