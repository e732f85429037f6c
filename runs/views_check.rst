.. ===========================================================================
.. views_check.rst : hand-off views of the closure layout
.. ===========================================================================

=====================================
Hand-off views of the closure layout
=====================================

1. Run
======

``scripts/check_views.py`` read the hand-off views that make views built
from the routed database of run route_full_7 (clean checkout of commit
8b0b3a2): the LEF abstract, the Liberty models at SS and FF, the SPEF of
each corner and the SDC of each mode, beside the routed DEF. The timer part
ran in OpenROAD's sta, one corner a session, on the routed netlist with the
kit's cell views of that corner, the macros' views and the corner's SPEF.
It took 6 min 18 s on two threads.

A first run found that the views held the functional SDC only. make views
now also writes the shift-mode SDC (``kamacite_dnr_shift.sdc``, from
``flow/handoff_sdc.tcl``), and the second run passed every item:

::

    PASS  lef size               kamacite_dnr CLASS BLOCK SIZE 261.198 x 174.960 um, frozen die 261.198 x 174.960 um
    PASS  lef pins               85 west and 43 east on M4 and M6, VDD and VSS on M9
    PASS  lef clock pin          clk at y 88.464 um, core middle 87.480 um, window +-1.0 um
    PASS  lef obstruction        M1 to M6 blocked over the whole die
    PASS  lef m7 bands           21 bands open, 4.064 um wide on a 12.288 um pitch, first 4.096 to 8.160 um, last 249.856 to 253.920 um
    PASS  def m7 bands           20732 M7 wires and vias of 139911 nets, none in a band
    PASS  sdc self-contained     kamacite_dnr.sdc: no file read, no outside path
    PASS  sdc self-contained     kamacite_dnr_shift.sdc: no file read, no outside path
    PASS  sdc modes              func in kamacite_dnr.sdc, shift in kamacite_dnr_shift.sdc; expected func and shift
    PASS  timer clocks func      cfg_clk 10000 ps (100 MHz, propagated), clk 1000 ps (1000 MHz, propagated)
    PASS  timer clocks shift     cfg_clk 10000 ps (100 MHz, propagated), clk 10000 ps (100 MHz, propagated)
    PASS  liberty arcs           32 arcs, worst difference 0.5 ps, tolerance 5 ps
    views check passed

The pin sides and layers are the specification's (section 6.2). The band
coordinates are listed in the integration notes (section 7).

2. Boundary arcs
================

The Liberty model and the block's own timing of the same arc on the
routed layout agree as below (ps; rise edge of each arc, fall within the
same difference). The block's figure is the setup or hold time that the
port register needs at the pin, or the clock-to-output time from the clock
pin, with the same SPEF, cell views and 5% derate as the model.

======  ===========  ==========  =====  =====  ==========
Corner  Arc          Port        Model  Block  Difference
======  ===========  ==========  =====  =====  ==========
SS      setup        in_data[0]  -99.0  -99.1  +0.1
SS      hold         in_data[0]  169.6  169.7  -0.1
SS      output max   out_valid   417.2  416.9  +0.3
SS      output min   out_valid   354.8  355.0  -0.2
SS      setup        ring_in     45.5   45.5   0.0
SS      output max   ring_out    456.8  456.5  +0.3
FF      setup        in_data[0]  -67.2  -67.1  -0.1
FF      hold         in_data[0]  107.8  107.7  +0.1
FF      output max   out_valid   236.2  236.1  +0.1
FF      output min   out_valid   202.5  202.5  0.0
FF      setup        ring_in     16.2   16.2   0.0
FF      output max   ring_out    258.1  257.8  +0.3
======  ===========  ==========  =====  =====  ==========

The worst of the 32 arcs compared differs by 0.5 ps (ring_out, SS, fall),
within the stated 5 ps.

The model's setup and hold arcs include the 5% derate, but its
clock-to-output arcs are written without it. The check therefore times
the model twice, as written and with the SDC's cell derate (0.95 early,
1.05 late) on the instance, as a chip run does, and judges the second.
As written, the clock-to-output arcs differ from the block's own timing
by far more than the tolerance:

======  ===========  ==========  ====  ================  =====  ==========
Corner  Arc          Port        Edge  Model, no derate  Block  Difference
======  ===========  ==========  ====  ================  =====  ==========
SS      output max   out_valid   rise  397.4             416.9  -19.5
SS      output max   ring_out    fall  431.0             452.0  -21.0
SS      output min   out_valid   rise  373.4             355.0  +18.4
FF      output max   out_valid   rise  225.0             236.1  -11.1
FF      output max   ring_out    fall  249.8             261.9  -12.1
FF      output min   out_valid   rise  213.2             202.5  +10.7
======  ===========  ==========  ====  ================  =====  ==========

The integration notes (section 5) ask the chip to apply the derate.

3. Bad inputs
=============

Each part was seen to fail once on a view with one planted fault, written
by ``tests/checks/break_views.py`` (make signoff-check-faults runs both):

::

    break_views: out_valid moved from x 261.114 to x 0 of a 261.198 um wide block
    FAIL  lef pins               out_valid at x 0.000 to 0.084 um, not on the east edge
    break_views: source /opt/signoff/sdc.tcl put first
    FAIL  sdc self-contained     outside_source.sdc: line 1: source /opt/signoff/sdc.tcl

4. Not checked
==============

The GDS, the netlist and the SPEF are not compared with the LEF here (the
sign-off LVS and parasitics checks read them). Only the arcs above were
compared with the Liberty models, not every port. The macros have typical
views only, so arcs through them would be estimates; none of the arcs
above passes through a macro.
