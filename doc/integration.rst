.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

==================================
kamacite-dnr integration notes
==================================

kamacite-dnr is delivered as one hard macro with its GDS, LEF abstract,
Liberty timing models at the slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V,
25 C) corners, the routed netlist, SPEF and the constraints it was signed off
with. These notes give what the chip must provide around it.

1. Placement and pins
=====================

The macro is a rectangle of aspect ratio 1.5:1, wider from west to east, in
the direction of the data flow. The input stream, the ring, both clocks,
both resets and the scan inputs have their pins on the west edge. The output
stream and the scan outputs have their pins on the east edge. Pins are on M4
and M6. The ISP front end should sit beside the west edge, because the input
budget leaves it 400 ps.

2. Routing over the block
=========================

The block routes signals on M1 to M7. A third of the M7 tracks over the
whole block is kept free for the chip's sensor pixel buses, as vertical
bands of 64 tracks on a pitch of 192 tracks. These bands are routing
blockages inside the block and are left open in the LEF abstract, so the
chip router can use them. M8 and M9 carry the block's power grid.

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
estimated 20 to 30 mW. The sign-off power on the sustained workload at the
typical corner was 76.4 mW (run signoff_full_3): 25.5 mW for the macros,
their leakage included, and about 51 mW for the cells, twice the estimate.
The static drop at the bump points was 0.85% on VDD and 0.86% on VSS.

4. Clocks and resets
====================

``clk`` runs at 1.0 GHz and ``cfg_clk`` at 100 MHz. They are asynchronous to
each other, and the block synchronizes every signal between them. In scan
shift both run at 100 MHz. Both resets are active low and may be asserted
and released asynchronously. Their minimum low times and the ring master's
wait after ``cfg_rst_n`` are given in the interface specification (section 4).

5. Timing at the boundary
=========================

The block's timing is closed with these budgets at its ports, counted from the
mean clock arrival at its port registers:

==============  ===========  ============  ==========================================
Ports           Input delay  Output delay  Reason
==============  ===========  ============  ==========================================
in_*            400 ps       400 ps        the ISP front end sits next door
out_*           500 ps       500 ps        the memory write port is across the die
ring_*          4.5 ns       4.5 ns        ring at 100 MHz
scan_*          4.5 ns       4.5 ns        shift at 100 MHz, shift mode only
==============  ===========  ============  ==========================================

Every port is registered inside the block, next to its pin. The timing models
are written with one corner per session and without a driving cell on the
clock ports, so the chip's own clock network delay is added by the chip's
timing run.
