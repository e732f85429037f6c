.. ===========================================================================
.. trial_1g2.rst : first placements of the RTL at 833 ps
.. ===========================================================================

======================================
First placements of the RTL at 833 ps
======================================

1. Runs
=======

The joined RTL of release 1.2 was synthesized with clk at 833 ps and placed
by the release flow (``make place``, eight threads), with scan flip-flops,
clock gates, the 5% OCV derate and 30 ps of setup uncertainty in, and ideal
clocks. Each placement was read by ``make path-classes CHECK_STAGE=place``
(scripts/path_classes.tcl), which classes the worst path of every endpoint
by what launches and captures it, and by ``make loop-slack
CHECK_STAGE=place CHECK_CORNERS=slow`` for the aggregation loop's class
table. All figures are at the slow corner in the functional mode, in ps.

=====  =======  ==================================================
Trial  Commit   RTL
=====  =======  ==================================================
1      c5b5135  two output registers behind out_ready (section 3)
2      72ff041  out_ready and in_valid written as the last select
3      f3b594b  beat counter copies and registered forward selects
=====  =======  ==================================================

2. Path classes
===============

The table gives the endpoints, the failing endpoints and the worst slack of
each class. In trial 1 the script did not yet tell the macros apart, so
macro reads and writes are counted with register to register there.

==========================  ====================  ==================
Class                       Trial 1               Trial 3
==========================  ====================  ==================
Register to register        55,748 / 149 / -77.5  54,077 / 0 / +16.2
Aggregation bank registers  3,360 / 0 / +129.9    3,371 / 0 / +146.1
Macro read                  (in the first row)    802 / 0 / +469.3
Macro write                 (in the first row)    949 / 0 / +462.9
Clock-gate enables          88 / 0 / +242.6       88 / 0 / +277.6
``in_*`` inputs             43 / 0 / +54.8        43 / 0 / +28.3
``out_ready``               5 / 0 / +37.1         4 / 0 / +124.3
``in_ready`` output         1 / 0 / +151.9        1 / 0 / +147.9
``out_*`` outputs           33 / 0 / +93.8        33 / 0 / +109.8
Crossings, cfg_clk to clk   30 / 0 / +607.5       30 / 0 / +614.7
Crossings, clk to cfg_clk   6 / 0 / +741.2        6 / 0 / +740.1
Resets and scan ports       20 / 0 / +695.1       20 / 0 / +623.2
==========================  ====================  ==================

The placement reports gave WNS -77.3 ps with 148 failing endpoints for
trial 1, -20.3 ps with 27 for trial 2, and +16.3 ps with none for trial 3.

The loop-slack check's class table, worst of the four banks, is given
below. The compare class is the one that the release 1.x records put
closest at 1,000 ps (+227.4 ps), and its placed slack with ideal clocks is
far above what a routed layout with its tree will show.

=======  ===============  ===============
Class    Trial 1          Trial 3
=======  ===============  ===============
read     +140.3 (bank 3)  +146.1 (bank 1)
forward  +191.3 (bank 3)  +193.5 (bank 1)
compare  +129.9 (bank 3)  +150.1 (bank 3)
=======  ===============  ===============

3. Output and input flow control
================================

A pipeline register cannot cut ``out_ready``, because the flow control of
the interface specification stays. The output register of release 1.2 was
replaced by two output registers that the result queue fills in turn from
registered state, while a read select chooses the one shown on
``out_valid``, ``out_data`` and ``out_tag`` (commit c5b5135). ``out_ready``
then reaches only the read select, the two valid flags and the stripe
release, and no longer the queue's read pointer or the 33 output enables.
Commit 72ff041 wrote the next state for a transfer and for none from
registers, with ``out_ready`` and ``in_valid`` as the last select, and
takes the stripe tag whenever a stripe's last word is shown, since it is
read only with the release.

Synthesis rebuilds these cones by their slack, so the placed netlist of
trial 3 does not keep the last select. The cells on each worst path after
the port buffer were counted by a timing query on the placed layout:

=====================================  =====  ======
Path                                   Cells  Slack
=====================================  =====  ======
``out_ready`` to ``hold_valid[0..1]``  2      +166.0
``out_ready`` to ``read_select``       4      +124.3
``out_ready`` to ``stripe_release``    4      +128.6
``in_valid`` to ``port_valid``         3      +155.3
``in_valid`` to ``in_ready``           7      +28.3
=====================================  =====  ======

A trial that kept the select as a module of its own with fixed borders gave
one select cell on each path, but synthesis then kept 140 more registers
and 4,500 more cells over the whole design (96,336 cells), so it was
dropped. The paths meet their budgets with margin, but the one-or-two-gate
shape is not met for ``read_select``, ``stripe_release`` and ``in_ready``.

4. Beat counter
===============

Every failing endpoint of trials 1 and 2 started at the beat counter. In
trial 1 the worst path spent 342 ps in 21 inverters and buffers between
``u_beat.beat_cycle[3]`` and the first adder of ``u_forward``:

::

     3    4.9   25.3   46.1   46.1 ^ u_beat.beat_cycle[3]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
     3   20.3   29.9   16.1   62.2 v rebuffer3397/Y (INVx6_ASAP7_75t_SL)
     ...
     2    1.9   26.6   18.0  388.7 ^ rebuffer7459/Y (INVx1_ASAP7_75t_L)
     2    2.6   20.8   49.0  437.7 v u_forward._16492_/Y (XNOR2x2_ASAP7_75t_L)
     ...
                             -77.5   slack (VIOLATED)

The counter drove the lane selects of five units across the die. Commit
f3b594b gives each of the five units a copy of the counter of its own
(``u_beat.unit_cycle``), and each block of the forward transform loads its
add and subtract selects from the decode of the next beat cycle. Neither
adds latency, and the throughput stays 24 cycles per block. The design
gained 45 registers (29,299), synthesis gave 91,851 cells, and every
testbench run passes at 0.833 ns.

5. Result
=========

Trial 3 meets placed timing at the slow corner with no failing endpoint
(WNS +16.3 ps against the -42 ps that the plan allows at this stage), with
95,946 placed cells before the clock tree and 7.4% SLVT. No SLVT was added
by hand. The worst register path now runs from the shrink unit's counter
copy to ``u_shrink`` (+16.2 ps), and the thinnest port is ``in_valid``
(+28.3 ps). Nothing was routed in these trials.
