.. ===========================================================================
.. route_full_2.rst : first routed block given to sign-off
.. ===========================================================================

=====================================
First routed block given to sign-off
=====================================

1. Run
======

The make rules took the netlist of commit d1a181d (the same netlist and
placement as route_full_1) to GDS in 7.5 minutes, with the scan input hold
repair and the sized clock gates of route_full_1. The timing, layout and
clock groups of the sign-off command then ran on the final DEF and GDS:

.. code-block:: text

   signoff run signoff/kamacite_dnr.toml --only slack,electrical,clocks,placement,macros,grid,routing,antenna --out build/signoff_route -j 8

It took 24 minutes, with 9.5 GB in its largest process.

2. Findings
===========

Every group passed but one:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 652 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_rst_n

Placement put a buffer on every input port, and its repair took the one on
``cfg_rst_n`` out again, which left the port on the D pin of its
synchronizer's first stage. The post-tree hook now buffers every input
whose net reaches a cell other than a buffer or an inverter, with a BUFx2
kept out of later repair.

3. Figures
==========

The sign-off figures of this run are listed below.

==============================  ============================
Figure                          Value
==============================  ============================
Setup slack, SS, func           +47.1 ps
Hold slack, FF, func and shift  +8.5 ps
Clock-pin slew, TT              28.8 ps (limit 60 ps)
Port register skew, SS          26.6 ps (limit 50 ps)
Clock skew                      39.8 ps
Router violations               0
Placed cells                    131,941
Utilization                     57.3 %
==============================  ============================

The clock-pin slew of the sign-off command covers the register clock
pins. The project's own report, which also covers the macro clock pins,
reads 41.9 ps at the typical corner, on a macro pin.

4. Not checked
==============

The groups left out were not run, DRC and LVS among them, as were the
power and IR drop checks. The kit has no antenna rules, so that check does
not apply. Paths through the macros are estimates, since the macros have a
typical view only.
