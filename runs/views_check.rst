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

5. Derate on the clock-to-output arcs
=====================================

The models of release 1.0 carried the block's 5% OCV derate in their
setup and hold arcs only, and the check of section 2 judged them with the
derate put once more on the instance. For release 1.1 the models carry it
in their clock-to-output arcs too, and the check judges them as written.

The router's ``help write_timing_model`` lists what a model holds (port
checks, arcs, clock tree delays, pin loads and limits) and says nothing of
derates, and the OpenROAD flow documentation on this machine does not
describe the command. Its behaviour was therefore measured on a four-cell
netlist (a register behind two clock buffers, then an inverter and a
buffer to the output port), with a model written under no derate and under
each form of ``set_timing_derate`` (design-wide, ``-cell_delay``,
``-net_delay``, ``-clock``, ``-data``, ``-cell_check`` and on instances).
The setup and hold arcs moved with every derate that reached a cell of the
netlist. The clock-to-output arcs and the clock tree path arcs moved with
none, so they are the corner's plain delays. Each clock-to-output arc is
written as two timing groups, the early one marked with an ``sdf_cond``,
as the comment at the head of the model states.

The views rules now keep the router's model in ``build/flow/models`` and
write the hand-off model from it with ``flow/liberty_derate.py``. The
script reads the design-wide derate of the functional hand-off SDC (0.95
early, 1.05 late), scales the early group of every clock-to-output arc by
the early factor and the late group by the late factor, and states the
factors at the head of the model. It stops where the SDC gives cells and
wires different factors, or where the model does not mark its early
groups. Scaling the whole arc gives the block's derated delay, because
one factor applies to every cell and wire of a port path, no port path
passes a macro, and a derate leaves slews alone. ``scripts/check_views.py``
now compares the model as written with the block's own timing under the
SDC's derate, and shows beside it the model with the derate once more on
the instance.

The views rules of commit 5cd5058 built every view but the GDS from the
layout of run route_full_7, reading its final database and DEF in place
and writing into the worktree's build folder, in two sessions of two
threads (1 min 4 s). The router's models, the SPEF,
the SDC, the LEF and the netlist were byte for byte those of the 1.0
views, so only the derate step differs. The views check then ran on these
views (6 min 55 s on two threads) and, for the figures before, on the 1.0
views:

::

    1.0 views  FAIL  liberty arcs  ff output_max out_valid fall -11.1 ps; ff output_max out_valid rise -11.1 ps; ...
    1.1 views  PASS  liberty arcs  32 arcs, worst difference 0.5 ps, tolerance 5 ps

Every other item passed on both. The clock-to-output arcs compare as
below (ps). The last column is the 1.1 model with the 5% derate on the
instance as well, which is what a chip sees if it leaves the instance
under its own derate.

======  ==========  =========  ====  =====  =====  =====  =====  =====  =============
Corner  Arc         Port       Edge  Block  1.0    Diff.  1.1    Diff.  Derated twice
======  ==========  =========  ====  =====  =====  =====  =====  =====  =============
SS      output max  out_valid  rise  416.9  397.4  -19.5  417.2  +0.3   438.1
SS      output min  out_valid  rise  355.0  373.4  +18.5  354.8  -0.2   337.0
SS      output max  ring_out   fall  452.0  431.0  -21.1  452.5  +0.5   475.1
SS      output min  ring_out   rise  399.0  419.8  +20.8  398.8  -0.2   378.8
FF      output max  out_valid  rise  236.1  225.0  -11.1  236.2  +0.2   248.1
FF      output min  out_valid  rise  202.5  213.2  +10.7  202.5  +0.0   192.4
FF      output max  ring_out   fall  261.9  249.8  -12.1  262.3  +0.4   275.4
FF      output min  ring_out   fall  229.2  241.3  +12.2  229.3  +0.1   217.8
======  ==========  =========  ====  =====  =====  =====  =====  =====  =============

The setup and hold arcs gave the same figures before and after, within
0.1 ps of the block's. The new fault (make signoff-check-faults,
``views-derate``) takes the derate back off the clock-to-output arcs of
the SS model, and the check refuses it:

::

    break_views: derate early 0.95, late 1.05 taken off 88 clock-to-output groups
    FAIL  liberty arcs           ss output_max out_valid fall -19.5 ps; ss output_max out_valid rise -19.5 ps; ...

The ``views-pin`` and ``views-sdc`` faults were caught again on these
views. The three views faults were run by hand with the rule's commands,
not through the whole fault target. Only OpenSTA was seen to take the
early group in early analysis and the late group in late analysis. No
layout of release 1.1 was timed.
