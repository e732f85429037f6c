.. ===========================================================================
.. route_gates_4.rst : release 1.1 layouts with the release 1.0 pins
.. ===========================================================================

==============================================
Release 1.1 layouts with the release 1.0 pins
==============================================

.. image:: route_gates_4.png
   :alt: routed block of route_gates_4, power grid left out

.. image:: route_gates_4_floorplan.png
   :alt: floorplan of route_gates_4, cells coloured by unit, macros and M7 bands marked

1. Runs
=======

Two more layouts followed route_gates_2 (run record route_gates_2), built
with ``make final route-report`` as before.

=============  ========  =====================================================
Run            Commit    Change
=============  ========  =====================================================
route_gates_3  e1a0883   every signal pin fixed at its release 1.0 position
route_gates_4  56c8253   the six arrays written from several group clocks
                         held in registers of one clock each (RTL change
                         after freeze, specification section 6.1)
=============  ========  =====================================================

2. Pins of release 1.0
======================

The pin table of route_gates_2, written from its LEF abstract, differed
from the release 1.0 table (doc/pin_table.rst): the pin placer had placed
every pin afresh for the new netlist, and the input stream had moved from
about y = 134 to 150 um down to y = 105 to 117 um. The chip is placed
around the 1.0 pins, so this broke design review finding V3.

``scripts/pin_positions.py`` now writes one ``place_pin`` command for each
signal pin from the routed DEF of release 1.0 (SHA-256 c7da0ced...) into
``flow/pin_positions.tcl``, and ``flow/floorplan_pins.tcl`` sources it in
place of the pin windows, so the pin placer moves nothing. The floorplan
check compares every placed pin with that list. It failed on the placed
layout of route_gates_2 and passes on route_gates_3 and route_gates_4:

::

    FAIL  pin positions   cfg_clk M6 (0.0345, 112.4000) against M6 (0.0345, 149.6480); ...
    PASS  pin positions   128 signal pins on the layer and track of release 1.0

The M6 pins are 70 nm long instead of 69 nm, because the pin placer rounds
that length. Edge, track and layer are those of release 1.0. The views
check of route_gates_3 found the 21 open M7 bands where release 1.0 has
them, and the supply feed points are unchanged.

3. One clock per array
======================

The whole sign-off run on route_gates_3 (run record signoff_gates_3)
stopped its rtl check with an error, because six arrays were written from
several group clocks and its reader left them as memories it could not
map. The arrays were split per gate (specification, section 6.1). The
netlist synthesizes to the same 90,860 cells and is proved equal to the
RTL. route_gates_4 is the layout of that RTL.

4. Results
==========

The flow's own reports give the figures below (slack in ps with the
layout's estimated parasitics, cells from ``flow/route_cells.tcl``).

=======================  =============  =============  =============
Figure                   route_gates_2  route_gates_3  route_gates_4
=======================  =============  =============  =============
Setup, SS func           +30.7          +30.0          +38.8
Hold, FF func            +6.8           +7.4           +7.2
Hold, FF shift           --             +1.3           +5.5
Hold buffers             8,797          9,658          8,060
Clock tree cells         1,669          1,584          2,093
Placed cells             105,123        105,966        105,246
Cell and macro area um2  23,079.0       23,151.5       23,080.8
Global route overflow    1              1              0
Router DRC               0              0              0
Pins at 1.0 positions    no             yes            yes
=======================  =============  =============  =============

The tree of route_gates_4 is built from the same netlist structure as that
of route_gates_3 but with other register names, and it came out with more
and smaller leaf buffers (latency 288.5 to 303.6 ps, skew 15.1 ps, against
292.3 to 310.7 ps and 18.4 ps). The hold buffers vary by some 800 cells
between these layouts for that reason alone.
