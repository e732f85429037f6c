.. ===========================================================================
.. loop_margin.rst : aggregation loop margin at SS and FF
.. ===========================================================================

======================================
kamacite-dnr aggregation loop margin
======================================

Each of the four aggregation banks updates its sums with a read-modify-write
around a two-port 128x64 macro. The read address is registered in stage 1.
In stage 2 the macro reads, and the request's address is compared with those
of the add stage, the write stage and the word written a cycle earlier. The
compare result is registered as one-hot bypass selects, one copy for each
16-bit field. In stage 3 the registered read data (``stage3_read_word``) or
one of the three forwarded words (``write_data``, ``last_word``,
``older_word``) passes the 4:1 AND-OR bypass mux, four 16-bit Ling adders
add the contribution, any carry out halves all four fields, and the result
is registered in ``write_data``, which drives the macro's write port in
stage 4. The loop closes in one 1,000 ps cycle from ``write_data`` through
the mux and adders back into ``write_data``. It carries no multicycle path,
false path or delay exception, and the loop report adds none.

1. Path classes
===============

The project's loop report (make loop-slack) times three classes of path in
each bank, between the registers below. End points are data pins, so the
scan links between loop registers are left out.

=========  ==============================================  ==================================
Class      From                                            To
=========  ==============================================  ==================================
read       macro read data                                 ``stage3_read_word``
           ``stage3_read_word``                            ``write_data``
           ``write_data``                                  macro write data pins
forward    ``write_data``, ``last_word``, ``older_word``   ``write_data``
compare    ``stage2_address``, ``stage3_address``,         the four selects
           ``write_address``, ``last_address``, update
           and valid flags
           the four selects                                ``write_data``
=========  ==============================================  ==================================

2. Stage budget at SS
=====================

The worst loop path at SS runs in bank 1 from ``write_data[46]`` to
``write_data[48]``. Its arrival is split by stage below, beside the worst
read data path of the same bank, from the loop report on the routed layout
of run route_full_7 (commit 8b0b3a2). Delays include the 5% OCV derate.

===============================================  ================  ================
Stage                                            Forward (ps)      Read data (ps)
===============================================  ================  ================
Clock arrival at the launching register          303.6             301.5
Register clock to output                         70.3              129.2
Two inverters on the ``write_data`` fan-out      71.4              none
Bypass mux, three cells                          106.3             111.2
Ling adder, four cells                           122.6             131.0
Carry out and halving decision, six cells        256.2             259.9
Halving select into ``write_data`` (AO32)        51.2              52.2
Arrival                                          981.6             984.8
Required                                         1,233.4           1,239.2
Slack                                            +251.7            +254.4
===============================================  ================  ================

The required times are the capture clock (1,250.2 and 1,257.0 ps) less the
30 ps setup uncertainty and the setup time (15.7 and 16.6 ps), plus 28.8 ps
of common clock path. The compare runs a cycle earlier and has at least
+534.3 ps from the address and flag registers to a select. The macro stages agree with
the specification's timing section. The read takes 239.8 ps (218 ps typical
with the 10% macro derate) and the write data setup is 50.0 ps.

3. Slack by bank and class
==========================

The worst setup and hold slack of each class is given below in ps, from the
loop report on the routed layout of run route_full_7 with its SS and FF
parasitics.

====  =======  ========  =======  ========  =======
Bank  Class    SS setup  SS hold  FF setup  FF hold
====  =======  ========  =======  ========  =======
0     read     +291.9    +69.4    +605.2    +12.6
0     forward  +325.6    +115.3   +616.1    +56.4
0     compare  +259.9    +92.5    +580.9    +37.0
1     read     +254.4    +60.8    +594.9    +13.3
1     forward  +251.7    +122.2   +585.2    +58.4
1     compare  +257.3    +73.6    +587.9    +30.3
2     read     +321.5    +72.7    +615.3    +15.4
2     forward  +337.6    +115.6   +623.1    +53.7
2     compare  +290.6    +94.7    +593.3    +42.2
3     read     +278.7    +63.7    +597.8    +12.6
3     forward  +334.4    +112.6   +625.1    +54.3
3     compare  +277.3    +83.2    +595.5    +39.3
====  =======  ========  =======  ========  =======

The read class's worst setup is always the read data to ``write_data`` and
its worst hold the macro's write port. The compare class's worst setup ends
at ``write_data`` and its worst hold at a select. The report's single loop
line (+251.7 / +36.1 ps at SS, +585.2 / +12.7 ps at FF, setup / hold)
covers ``write_data`` to ``write_data`` only, and its hold figure is the
scan link from one ``write_data`` bit to the scan input of the next.

4. What holds the margin
========================

The sum macros are clocked from a buffer on the aggregation clock gate's
output (run record route_first). In route_full_7 they are clocked 24 to
37 ps ahead of their read data registers at SS on late arrivals, and 5 to
17 ps on early ones. The read data is registered before the mux, so the lead
acts only on the macro stages, which have 701 to 715 ps (read) and 685 to
712 ps (write port) of setup slack at SS. It adds to the hold of the write
port, the smallest figure of the loop, and is paid for in read hold
(137 to 145 ps at SS).

The four macros sit in two facing columns in the east third, each on an
open M7 band (block specification, section 6.2), with the bank logic
between their pin edges. The wires of the worst path add 9.6 ps in all. No
run has placed a bank under a reserved band, so that cost is not measured.

The Ling adder keeps its prefix nodes, so it stays four cells deep (123 to
131 ps above, an eighth of the cycle) and is not rebuilt as a ripple chain.
The selects and the halving decision are copied for each 16-bit field.

5. What would consume it
========================

The items below have taken margin from the add stage, each with the run
that measured it.

=====================================================  ==========================  ==================
Item                                                   Figure                      Run
=====================================================  ==========================  ==================
Another synthesis and repair of the same bank RTL      worst +188.8 against        route_full_6,
                                                       +251.7 ps at SS             route_full_7
Halving decision, bank 1 against bank 2                256.2 against 191.1 ps      route_full_7
One select register and one halving net for 64 bits    361 ps, loop at -13.3 ps    synth_first_lanes8
Clock skew of the worst path after the common path     24.6 ps                     route_full_7
=====================================================  ==========================  ==================

The carry out and halving decision is the largest stage, and its depth
depends on the gates that synthesis and repair choose. In route_full_6 it
took 320.2 ps in bank 0, and that layout's worst loop path (bank 0,
``select_read`` to ``write_data``) had 63 ps less than route_full_7's. At FF
the write port's hold (12.6 to 15.4 ps) is what a later hold repair or clock
change would take first.

6. Estimates
============

The macros have a typical view only, with a 10% derate. Every figure of a
path that starts at a macro output or ends at a macro input rests on that
view and is an estimate: the read class hold at SS and FF, the macro read
and write port figures of sections 2 and 4, and the macro clock lead. The
other figures (every setup column and the forward and compare hold) are
timed from register to register on the kit's SS and FF cell views.
