.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

==================================
kamacite-dnr integration notes
==================================

kamacite-dnr is delivered as one hard macro with its GDS, LEF abstract,
Liberty timing models at the slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V,
25 C) corners, the routed netlist, SPEF and the constraints it is signed off
with. These notes give what the chip must provide around it.

Release 2.0 is the 1.2 GHz speed grade. It keeps the function, pins, pin
order, outline, reserved M7 bands 0 to 20 and bump feed points of release
1.2, so the chip takes it in the same place, and it adds reserved band 21
(section 7). Its figures in these notes are from run route_1g2_4, the
layout built from the layout inputs of commit b32dfa8, unless a section
names another run.

1. Placement and pins
=====================

The macro is a rectangle of aspect ratio 1.5:1, wider from west to east, in
the direction of the data flow. The input stream, the ring, both clocks,
both resets and the scan inputs have their pins on the west edge. The output
stream and the scan outputs have their pins on the east edge. Pins are on M4
and M6. The ISP front end should sit beside the west edge, because the input
budget leaves it 400 ps. The outline is 261.198 x 174.960 um in every
release (views check "lef size" of run route_1g2_4).

2. Routing over the block
=========================

The block routes signals on M1 to M7. At least a third of the M7 tracks
over the whole block is kept free for the chip's sensor pixel buses: 1,372
of its 4,081 vertical tracks (33.6%), as 21 bands of 64 tracks on a pitch
of 192 tracks and one band of 28 tracks near the east edge. These bands
are routing blockages inside the block and are left open in the LEF
abstract, so the chip router can use them. M8 and M9 carry the block's
power grid.

3. Power
========

The block has one supply, VDD, and one ground, VSS. The chip feeds each at
flip-chip bumps on the block's M9 straps, no more than 50 um apart per rail,
with the VDD and VSS bumps offset from each other by 25 um. The sign-off
static IR drop is computed with sources at those bump points only, not over
whole straps. The block's static drop stays within 2% per rail, which is the
specification's limit for the block. The chip's own drop from bump to
package comes on top, so the chip's budget must leave room for it.

The power budget at the typical corner counts each single-port SRAM macro at
2 mW and each two-port macro at 3 mW (24 mW in all), and the cells at an
estimated 20 to 30 mW. Release 2.0's target is at most 72.0 mW on the
sustained workload at the typical corner (design review, section 5, R4).
Its sign-off power there at 1.2 GHz is 67.96 mW (run release_2_0, layout
route_1g2_4): 25.49 mW for the macros, their leakage included, and 42.46
mW for the cells. Release 1.1 took 61.5 mW at 1.0 GHz (run
signoff_gates_4, layout route_gates_4), 25.5 mW of it in the macros, and
release 1.0 75.3 mW (run signoff_full_4, layout route_full_7). The static
drop at the bump points is 1.037% on VDD and 1.036% on VSS (7.26 mV at
the write clock buffer of aggregation bank 1, at x = 226.1 um and y = 80.7
um) in release_2_0, against 1.00%
and 0.84% at release 1.1. The macros' power and their share of the drop
rest on typical-only macro views and are estimates.

The IR analysis takes its sources at the bump points of the sign-off
configuration (the power sources table, written by
``scripts/bump_sources.py`` from the routed DEF). The script gives the same
192 points from the final DEF of route_1g2_4 as the table of release 1.2,
and the release 2.0 configuration holds that table unchanged. The points lie
on the M9 straps in four rows of three, 8 um apart, at heights 3.9 to 19.9,
53.9 to 69.9, 103.9 to 119.9 and 153.9 to 169.9 um. VDD has 84 points in
seven columns (x = 10.5, 47.3, 59.6, 108.8, 157.9, 207.1 and 256.2 um) and
VSS 108 points in nine columns (x = 26.4, 75.5, 87.8, 124.7, 137.0, 173.8,
186.1, 223.0 and 235.3 um).

4. Clocks and resets
====================

In release 2.0 ``clk`` runs at 1.2 GHz (833 ps) in functional mode, where
releases 1.0 to 1.2 ran it at 1.0 GHz. ``cfg_clk`` runs at 100 MHz. They
are asynchronous to each other, and the block synchronizes every signal
between them. In scan shift both run at 100 MHz. Both resets are active low
and may be asserted and released asynchronously. Their minimum low times
and the ring master's wait after ``cfg_rst_n`` are given in the interface
specification (section 4).

5. Timing at the boundary
=========================

The block's timing is closed with these budgets at its ports. Each budget
counts from the clock arrival at one reference register of its clock, the
register whose arrival lies nearest the mean over every register of that
clock. In the hand-off SDC of run route_1g2_4 these are
``u_shrink.g_weight_lane[0].g_store[3].even_weight[2]`` for ``clk`` and
``u_ring.clear_status`` for ``cfg_clk``
(``u_match.g_shadow_row[10].g_shadow_word[0].word_pixels[0][2]`` and
``u_ring.request`` at release 1.1). The port delays below are absolute, so
release 2.0 keeps those of release 1.2 at the shorter period.

==============  ===========  ============  ==========================================
Ports           Input delay  Output delay  Reason
==============  ===========  ============  ==========================================
in_*            400 ps       400 ps        the ISP front end sits next door
out_*           500 ps       500 ps        the memory write port is across the die
ring_*          4.5 ns       4.5 ns        ring at 100 MHz
scan_*          4.5 ns       4.5 ns        shift at 100 MHz, shift mode only
==============  ===========  ============  ==========================================

Every port but the 23 reserved inputs ``in_data[63:41]``, which the block
ignores, is registered inside the block, next to its pin. The timing models
are written one corner per session, from the functional constraints without
a driving cell on any port, so the chip's own drivers and clock network are
added by the chip's timing run.

The setup, hold and clock-to-output arcs of both models carry the block's
5% OCV derate (0.95 early, 1.05 late), as the block's own timing does. The
setup and hold arcs are written with it. The clock-to-output arcs are
written with the corner's plain delays, so the flow scales them afterwards.
Each clock-to-output arc stands in the model as two timing groups. The early
one is marked with ``sdf_cond : "1'b1"`` and scaled by 0.95, and the late
one is scaled by 1.05. A timer that takes the smaller of two parallel arcs
in early analysis and the larger in late analysis, as OpenSTA does, reads
the early delay for hold and the late delay for setup at either corner.

The chip must leave the instance out of its own cell derate, because a
derate on the instance would count the block's derate twice. The wires
outside the block keep the chip's derate. In SDC, with the instance name of
the chip:

::

    set_timing_derate -cell_delay -early 1.0 [get_cells INSTANCE]
    set_timing_derate -cell_delay -late  1.0 [get_cells INSTANCE]

The setup and hold arcs are timing checks, which a cell delay derate does
not scale. Where the chip's sign-off asks for a reason for an instance
derate below 5%, the reason is that the models carry the block's own
derate. An instance left under a 5% derate is timed pessimistically at
both ends. Its latest clock-to-output times come out 19.0 to 22.9 ps long
and its earliest 16.4 to 18.0 ps short at SS, and 10.9 to 13.2 ps long and
9.5 to 10.7 ps short at FF (views check "liberty arcs" of run route_1g2_4).

6. Pins
=======

Every signal pin is on the west or east edge, on M4 or M6, as the LEF
abstract of the closure layout places them. They sit where release 1.0
put them, on the same edge, layer and track (floorplan check "pin
positions" of run route_1g2_4). The M6 pins are 70 nm long instead of
69 nm, because the pin placer rounds that length. The table below gives
the pins from south to north, one row for each run of neighbouring bits of
one bus. It is generated from the LEF abstract by ``scripts/pin_table.py``.
The table was written from the LEF abstract of run route_gates_4, and the
LEF abstract of route_1g2_4 gives the same table line for line, so the pin
order is that of release 1.2.

.. include:: pin_table.rst

7. Reserved M7 bands
====================

The M7 tracks kept for the chip's buses form 21 vertical bands of 64
tracks, 4.064 um wide on a 12.288 um pitch, and band 21 of 28 tracks, 1.760
um wide, which lies between the VDD and VSS M9 straps east of band 20. All
run across the whole height of the block. The LEF abstract leaves them open
on M7 and obstructs the rest of M1 to M7. Their x spans, from the block's
west edge, are given below (views check "lef m7 bands" of run
route_1g2_4). Bands 0 to 20 are those of releases 1.0 to 1.2, and band 21
is new in release 2.0. None of the block's M7 wires of route_1g2_4 lies in
a band (views check "def m7 bands").

====  ===================  ====  ===================  ====  ===================
Band  x (um)               Band  x (um)               Band  x (um)
====  ===================  ====  ===================  ====  ===================
0     4.096 to 8.160       7     90.112 to 94.176     14    176.128 to 180.192
1     16.384 to 20.448     8     102.400 to 106.464   15    188.416 to 192.480
2     28.672 to 32.736     9     114.688 to 118.752   16    200.704 to 204.768
3     40.960 to 45.024     10    126.976 to 131.040   17    212.992 to 217.056
4     53.248 to 57.312     11    139.264 to 143.328   18    225.280 to 229.344
5     65.536 to 69.600     12    151.552 to 155.616   19    237.568 to 241.632
6     77.824 to 81.888     13    163.840 to 167.904   20    249.856 to 253.920
                                                        21    257.152 to 258.912
====  ===================  ====  ===================  ====  ===================

8. Clock insertion at the port registers
========================================

The chip balances its clocks against the insertion delay of the block's
port registers. The table gives the clock arrival at the registers behind
each port group, measured from the clock pin on the routed layout with its
own parasitics, one corner a session and without the derate (views check
"insertion ss" and "insertion ff" of run route_1g2_4). The last column
gives the mean of release 1.1 (route_gates_4). The 23 reserved inputs
``in_data[63:41]`` have no register.

=======  ========  =========  ========================  ========================  ==============
Ports    Clock     Registers  SS min / mean / max (ps)  FF min / mean / max (ps)  1.1 mean SS /
                                                                                  FF (ps)
=======  ========  =========  ========================  ========================  ==============
in_*     clk       43         250.2 / 266.0 / 267.2     152.0 / 160.6 / 161.7     292.2 / 175.2
out_*    clk       68         252.1 / 255.1 / 262.5     153.6 / 155.4 / 158.7     258.5 / 164.6
ring_*   cfg_clk   33         140.8 / 142.6 / 143.0     87.1 / 88.8 / 89.2        131.3 / 79.8
=======  ========  =========  ========================  ========================  ==============

The check takes the registers that an input reaches or that drive an
output, and leaves out clock gates. The out_* group counts 68 registers
against 41 at release 1.1, because release 2.0 shows its output through two
output registers, each with 32 bits on ``out_data`` and a valid flag, and
adds their read select and the stripe release (block specification,
section 2.9). The ring group counts 33 registers, against 60 at release
1.0. At release 1.0 the ring's 27 configuration registers
(``half_height``, ``sigma2`` and ``clear_status``) shared the segment's
clock and held their value through a multiplexer that ``ring_update``
selects, so they were reached from that port. From release 1.1 they load
through a clock gate of their own, which ``ring_update`` enables, so the
group is the 32 segment registers and the ``pending`` register.

The project's clock report (make clock-report on the final layout) reads
the whole tree with the constraints' 5% derate, at the slow, typical and
fast corners. It also holds every register of the ``in_*`` and ``out_*``
ports to 5% of the functional period (41.7 ps) from the mean arrival of
``clk``'s registers, each register's arrival taken midway between its
early and late arrival. Its figures for route_1g2_4 in the functional mode
are given below in ps. The shift mode gives the same figures, and the
typical corner reads the slow SPEF.

=======  =========================  =====  =========================  ========  ===============
Corner   clk, 29,195 registers,     clk    cfg_clk, 104 registers,    clk mean  Port registers
         late min / mean / max      skew   late min / mean / max      midway    from that mean
=======  =========================  =====  =========================  ========  ===============
SS       286.5 / 306.0 / 330.5      44.0   181.3 / 185.8 / 187.2      283.2     -11.7 to +3.5
TT       212.6 / 225.7 / 244.3      31.7   134.7 / 137.3 / 138.3      209.3     -8.6 to +2.4
FF       169.3 / 181.0 / 196.7      27.4   106.9 / 109.3 / 110.2      168.3     -7.0 to +1.9
=======  =========================  =====  =========================  ========  ===============

The fifth column is the mean of the midway arrivals over all of ``clk``'s
registers, from which the port registers' offsets are taken. All 111 port
registers lie within the 41.7 ps, and the widest is
``u_input.port_pixel[40]`` at every corner.

The Liberty models carry the same insertion in their arcs, under the
derate of section 5. Timed as written, with no derate on the instance,
their setup, hold and clock-to-output figures agree with the block's own
timing of the same arcs at both corners. The views check of run
route_1g2_4 compared 32 arcs, with a worst difference of 0.5 ps. The clock
tree path arcs of ``clk`` and ``cfg_clk`` in the models are written
without the derate, as the first table above is measured.

9. Scan chains
==============

The block has nine scan chains of SDFH flip-flops, stitched by location
after placement. ``scan_en`` is high for shift and held low in functional
mode, and it is also the test enable of every clock gate. Shift runs at
100 MHz on both clocks.

=====  =======  ==========  ==============  ===============
Chain  Clock    Length      Scan input      Scan output
=====  =======  ==========  ==============  ===============
0..7   clk      3,649 to    scan_in[0..7]   scan_out[0..7]
                3,650
8      cfg_clk  104         scan_in[8]      scan_out[8]
=====  =======  ==========  ==============  ===============

The lengths are those of the chain trace and the floorplan check of run
route_1g2_4, 29,299 scan flip-flops in all. The 70 spare flip-flops are in
no chain (section 11). The project's scan shift simulation (make
scan-shift) flushed every chain on the routed netlist of that run. Chains
0, 1, 3, 4 and 6 deliver their data inverted at ``scan_out``, and chains 2,
5, 7 and 8 deliver it true (chain trace of the same netlist by
``scripts/scan_shift.py``). At release 1.1 (route_gates_4) the clk chains
were 3,638 to 3,639 long, the ring chain 102, and chains 1, 2, 3, 5, 6 and
7 were the inverted ones.

10. Reset sequence
==================

Both resets are active low, asynchronous at the pin and synchronized
inside the block. The interface specification (section 4) gives what each
does. Their minimum low times are:

===========  =============================================================
Reset        Minimum low time
===========  =============================================================
rst_n        4 cfg_clk periods and 8 clk periods, whichever is longer
cfg_rst_n    4 cfg_clk periods and 8 clk periods, whichever is longer
===========  =============================================================

At the nominal clocks either reset must stay low for at least 40 ns, which
the four ``cfg_clk`` periods set at 1.2 GHz as at 1.0 GHz. After
``cfg_rst_n`` rises, the ring master must wait 4 ``cfg_clk`` cycles before
its first ring operation. After ``rst_n`` rises, in_ready stays low until
the clear sweep of the aggregation sums has ended and the configuration
from the fresh transfer has been applied.

11. Spare cells
===============

From release 2.0 the block holds 70 spare groups, each of six gates, a scan
flip-flop and two tie cells, on a grid of about 26 x 25 um over the
standard-cell area, for metal-only fixes of the block (kamacite-dnr block
specification, section 6.4). Their instances and tie nets are named
``spare_C_R_*`` by column and line from the south-west corner. Their inputs
are tied inside the block and their outputs are open, so they add no port,
pin or timing arc.

The spare check of run route_1g2_4 (make check-spares on its final DEF,
against its placed DEF) gave the figures below. Every spare cell of the
placed layout is in the final one, fixed, with the same cell, place and
orientation.

==========================================  ==================================
Figure                                      route_1g2_4, final layout
==========================================  ==================================
Groups, each with every kind                70
Spare cells and tie cells                   490 and 140
Placed cells                                110,612
Spare share (with the ties)                 0.44% (0.57%)
Worst distance from a cell to a group       16.54 um (limit 20 um)
==========================================  ==================================
