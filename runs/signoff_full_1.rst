.. ===========================================================================
.. signoff_full_1.rst : first whole sign-off run
.. ===========================================================================

=========================
First whole sign-off run
=========================

1. Run
======

The sign-off command ran every check on the routed layout of run
route_full_5 (RTL of commit 52170d8, flow of commit 9db741d), with four
cores:

.. code-block:: text

   signoff run signoff/kamacite_dnr.toml -j 4 --out build/signoff/kamacite_dnr

2. Results
==========

The checks that had finished after 47 minutes, when this record was
written, are listed below. Routing, clocks, sdc, constrained, exceptions,
power, IR drop, DRC, gate-level simulation, the RTL comparison, mutants,
goals, faults and record had not finished, so their outcome is not recorded
here.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 102 s
   PASS  design       14 of 14 items passed, 133 s
   FAIL  structure    5 of 6 items passed, 163 s
           fail unread_input: 23 unread inputs not listed under [[allow]] what = "unread_input": in_data[41], ...
   PASS  placement    4 of 4 items passed, 175 s
   PASS  grid         7 of 7 items passed, 241 s
   PASS  equiv        6 of 6 items passed, 754 s
           note: compared only with scan_en = 0
   PASS  lvs          7 of 7 items passed, 1243 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
   FAIL  crossings    1 of 2 items passed, 1246 s
           fail unlisted/func: 37 crossings with no [[crossing]] entry
   PASS  coverage     3 of 3 items passed, 1733 s
   PASS  bench        16 of 16 items passed, 1842 s
   PASS  electrical   13 of 13 items passed, 2312 s
   PASS  parasitics   3 of 3 items passed, 2318 s
   PASS  slack        36 of 36 items passed, 2330 s
   PASS  corners      11 of 11 items passed, 2330 s
   PASS  macros       15 of 15 items passed, 2821 s

3. Cause and fix
================

Both failures were entries missing from the configuration, not faults of
the design. The reserved input bits in_data[63:41] are unread by
specification, and are now listed under [[allow]]. The 37 crossings are the
two reset synchronizers, each domain's synchronized reset into the other,
the two status bits, the configuration-needed level, CORE_READY, the
handshake's request and acknowledge, and the transfer data held stable
between them. They are now listed with their schemes (synchroniser, reset,
qualified). A run of the structure and crossings checks alone on the same
layout then found nothing to fail but the two pending rows that had listed
these misses, which were removed:

.. code-block:: text

   FAIL  structure    7 of 8 items passed, 73 s
           fail pending/unread_input: nothing fails under the pending row ...: remove the row
           note: unread inputs that are listed: 23
   FAIL  crossings    7 of 8 items passed, 167 s
           fail pending/unlisted/func: nothing fails under the pending row ...: remove the row

An earlier attempt at the structure and crossings checks stopped before
either could judge, because the netlist gave a net and a cell one name (the
macro clock buffers, then the scan-enable tree). The flow now names those
nets apart, which run route_full_5 carries.

4. Not checked
==============

Static IR drop at the bump feed points, power, DRC, gate-level simulation,
the RTL comparison, the clock and routing checks of this exact layout, and
the figures file (--record) were not complete when this record was written.
The clock and routing groups passed on the layout of run route_full_4, from
the same netlist.
