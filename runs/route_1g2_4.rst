.. ===========================================================================
.. route_1g2_4.rst : layout with the east M7 band
.. ===========================================================================

================================
Layout with the east M7 band
================================

.. image:: route_1g2_4.png
   :alt: routed block of route_1g2_4, power grid left out

1. Cause
========

The requirements reserve a third of the M7 tracks over the whole block for
the chip's sensor buses. The floorplan placed bands of 64 tracks on a
192-track pitch from track 64, and only whole bands, so the last one ended
at track 3,967 of 4,081 and the 113 tracks at the east edge held none.
That is 21 x 64 = 1,344 tracks, 32.93%, where a third needs 1,361. The
floorplan and views checks compared the bands with the floorplan script's
own pattern, so they passed.

The floorplan check now has an item that counts the reserved tracks over
the die. On the placed DEF of commit 724fc0d (the placement of route_1g2_3,
rebuilt) it fails:

::

    PASS  M7 reservation             21 bands of 64 tracks on a 192-track pitch
    FAIL  M7 share                   1344 of 4081 tracks reserved (32.93%), a third is 1361

2. Fix
======

The last open band holds only the VDD and VSS M9 straps of the grid, 2 um
apart, with their M7 straps under their edges. The floorplan script adds a
band of 28 tracks (tracks 4,018 to 4,045, 257.152 to 258.912 um) centred
between them, with 0.128 um to the VDD M7 strap and 0.096 um to the VSS
one. The 21 bands, the grid, the bump feed points and the macro places are
unchanged, and the macro placement counts only whole bands for its open
band centres. The placed DEF of route_1g2_4 differs from that of commit
724fc0d in the one added blockage; placement is identical.

Run route_1g2_4 took the layout inputs of commit b32dfa8 from the
floorplan to GDS and the hand-off views with ``make final views
route-report route-image`` (four threads to placement, eight after it),
in 5 min 27 s after a placement of 57 s. The release run's clean
checkout of commit e139ec6, whose layout inputs are those of b32dfa8,
rebuilt the same final DEF (SHA-256 0fb7a59d...) and netlist
(effb8ad5...), as did a rebuild in the working checkout at that commit,
whose routed report gives the figures below again (run record
release_2_0, section 2).

3. Results
==========

The flow's routed reports give the figures below (slack in ps with the
layout's own extraction), beside those of route_1g2_3 (run record
route_1g2).

=========================  ===========  ===========
Figure                     route_1g2_3  route_1g2_4
=========================  ===========  ===========
Setup, SS func             +27.7        +19.4
Hold, FF func              +5.7         +3.8
Hold, FF shift             +4.7         +3.8
Setup, TT func             +139.7       +133.7
Worst register clock slew  48.9         48.9
at SS
Hold buffers               12,047       12,166
Placed cells               110,494      110,612
SLVT share                 9.5%         9.2%
Global route overflow      2 tracks     1 track
Detailed route violations  0            0
=========================  ===========  ===========

The new blockage changed global routing, and with it the repair after
routing: setup at SS fell by 8.3 ps, and 119 more hold buffers were taken.
No path was read to tie the loss to the band itself.

The own checks of ``make signoff-checks`` passed on route_1g2_4 (run
checks_1g2_4, 18 min). The floorplan check on the placed and the final
DEF gives:

::

    PASS  M7 reservation             21 bands of 64 tracks on a 192-track pitch, and one of 28 tracks at 257.152 to 258.912 um
    PASS  M7 share                   1372 of 4081 tracks reserved (33.62%), a third is 1361
    PASS  M7 bands kept free         M9 straps and their via stacks in the open bands

and the views check on the LEF abstract and the routed DEF:

::

    PASS  lef m7 bands           22 bands open, 4.064 um wide on a 12.288 um pitch, first 4.096 to 8.160 um, last 257.152 to 258.912 um
    PASS  def m7 bands           15707 M7 wires and vias of 118179 nets, none in a band

=================================  =====================================
Own check on route_1g2_4           Figure
=================================  =====================================
Clock-pin slew, every tree pin     55.0 ps SS, 43.3 ps TT, 41.5 ps FF
                                   (limit 60 ps)
Port registers of ``clk`` at SS    -11.7 to +3.5 ps from the mean
                                   (limit 41.7 ps)
Aggregation loop                   +121.6 ps setup at SS (compare, bank
                                   0), +12.8 ps hold at FF (read, bank 3)
Spare reach                        16.54 um (limit 20 um)
SLVT share                         9.3% of 109,982 standard cells
=================================  =====================================

4. Bad input
============

``make signoff-check-faults`` gained the fault m7-share: the placed DEF
with its east band taken out. On route_1g2_4 (run checkfaults_1g2_4, 10
min) every one of the 16 bad inputs was caught:

::

    fault m7-share: caught, exit code 1, 'FAIL  M7 share'
    checks-faults: PASS, every check failed on its bad input

5. Left open
============

The band is 28 tracks, not 64, because the open band at the east edge is
taken by the VDD and VSS straps; the chip gets 1,372 tracks in all, 11
more than a third. Bands 0 to 20 keep the places that releases 1.0 to 1.2
gave the chip.
