.. ===========================================================================
.. route_full_1.rst : first layout run from the make rules to GDS
.. ===========================================================================

=======================================
First layout run from the rules to GDS
=======================================

1. Run
======

``make -f flow/flow.mk final views route-report`` took the synthesized
netlist through floorplan, placement, clock tree, routing, fill and the GDS
merge in 5 minutes, on eight threads after placement, with 2.5 GB at its
peak. The source was commit 656cd03 with the layout hooks of this run not
yet committed. It was the first run timed in both modes at three corners,
each corner and mode in a session of its own on the extracted parasitics.

2. Findings
===========

The functional mode met setup and hold at every corner. Two faults were
found.

Shift-mode hold failed at the first flip-flop of each of the eight core
chains:

.. code-block:: text

   Startpoint: scan_in[7] (input port clocked by clk)
   Endpoint: u_input.color_macro_data[14]$_DFFE_PP_
      0.00  248.85 v input external delay
     28.50  287.95 v input395/Y (BUFx2_ASAP7_75t_L)
           288.50   data arrival time
           390.72   data required time
          -102.21   slack (VIOLATED)

The functional SDC takes hold off the ``scan_in`` ports, so the flow never
repaired them, while the shift SDC times them from the mean clock arrival.
The post-tree hook now lifts that exception for one extra hold repair
(95 buffers) and reads the functional SDC back.

The input unit's clock gate was an ICGx3, sized by the tree builder for its
own tree, and the five macro buffers hung on its output with their wires
gave it 40 fF to drive, with a slew of 153 ps at its output at the slow
corner. Its registers arrived at 368 ps against 334 to 340 ps in the other
units. The macro hook now sizes each gate that feeds macro buffers to bring
its registers back to their arrival before (ICGx8DC here, 18.6 ps from it),
and then chooses every tap again on the sized gate.

3. Before and after
===================

The table below compares this run with route_full_2, which carries both
fixes, on the same placement.

==============================  ============  ============
Figure                          route_full_1  route_full_2
==============================  ============  ============
Setup, slow, func (ps)          +40.3         +40.1
Hold, fast, func (ps)           +7.6          +7.6
Hold, slow, shift (ps)          -102.2 (8)    +15.0
Hold, fast, shift (ps)          -52.6 (8)     +7.6
Input unit registers (ps)       368           340
Macro leads, input unit (ps)    6 to 20       25 to 29
Clock-pin slew, TT (ps)         41.8          41.9
Hold buffers                    12,259        11,985
Placed cells                    132,194       131,941
==============================  ============  ============

4. Not checked
==============

This run was not given to the sign-off command. The parasitics come from
the kit's one set of extraction rules at every corner, and the macros have
a typical view only, so every macro path is an estimate.
