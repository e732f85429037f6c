.. ===========================================================================
.. eco1_route_2.rst : ECO 1 with the synchronizer order mended in the chains
.. ===========================================================================

=============================================================
ECO 1 with the synchronizer order mended in the scan chains
=============================================================

.. image:: eco1_route_2.png
   :alt: ECO layout with the added cells in red, the changed registers in blue and the removed cells in black

1. Run
======

``make eco-final eco-image`` at commit 7b7206c edited the routed database
of route_gates_4 (release 1.1, final DEF SHA-256 2a0b5086..., unchanged by
make) as run eco1_route_1 did, with one more step in the edit session: each
synchronizer's second stage is linked into its scan chain right behind its
first stage (specification, section 8.3, step 5). The stage took 2 min
41 s on eight threads from the release database to the GDS and the
picture. The final DEF of the ECO is SHA-256 d11ed000....

Run eco1_route_1 kept the chain order of the release, where the chain
restitch of the release's clock tree step had put another flip-flop behind
synchronizer first stages, so that each of them drove a second scan input. The project's floorplan check, run on the ECO layout by finding E2,
failed on it (run record eco1_signoff, section 5). The edit session now
reports each second stage it moves:

::

    ECO: u_cfg_rst_n_sync.stage2 linked behind u_cfg_rst_n_sync.stage1, ahead of u_ring.u_status_sync.stage1[0]
    ECO: u_ring.u_acknowledge_sync.stage2 linked behind u_ring.u_acknowledge_sync.stage1, ahead of u_ring.transfer_data[5]
    ECO: u_ring.u_needed_sync.stage2 linked behind u_ring.u_needed_sync.stage1, ahead of u_ring.u_acknowledge_sync.stage1
    ECO: u_ring.u_request_sync.stage2 linked behind u_ring.u_request_sync.stage1, ahead of u_input.frame_row[3]
    ECO: u_ring.u_ring_reset_sync.stage2 linked behind u_ring.u_ring_reset_sync.stage1, ahead of u_ring.acknowledge
    ECO: u_ring.u_status_sync.stage2[0] linked behind u_ring.u_status_sync.stage1[0], ahead of u_ring.segment[30]
    ECO: u_rst_n_sync.stage2 linked behind u_rst_n_sync.stage1, ahead of u_gather.fg_guide[35]
    ECO: 7 synchronizer second stages relinked in the chains
    ECO: 69 cone cells and 6 flip-flops added, 77 nets to reroute

Seven second stages moved. The floorplan check names at most four broken
links in its line, and the pending row and the README took those four as
all of them; the edit session's search found three more (u_ring.u_acknowledge_sync,
u_ring.u_needed_sync and u_ring.u_status_sync[0]), all in chain 8. Each
second stage leaves its place, where its chain neighbours are joined, and
enters behind its first stage, so every chain keeps its length, its ends
and its flip-flop count (chain 8: 104 on ``cfg_clk``).

2. Repair rounds
================

The judge is that of eco1_route_1: below zero setup slack at SS, or below
the release's worst hold slack of the view at FF or the repair margin of
10 ps where that is lower.

::

    round release: fast func hold worst 7.2 failing 19 below 10.0 electrical 0
    round release: fast shift hold worst 5.5 failing 19 below 10.0 electrical 0
    round release: slow func setup worst 38.8 failing 0 below 0.0 electrical 0
    round release: slow shift setup worst 568.2 failing 0 below 0.0 electrical 0
    round 1: fast func hold worst -8.8 failing 2 below 7.2 electrical 0
    round 1: fast shift hold worst -8.8 failing 2 below 5.5 electrical 0
    ECO repair: 2 failing endpoints at the fast corner in func mode
    ECO repair: 5 cells inserted, 21 fill cells taken out
    round 2: fast func hold worst 7.6 failing 0 below 7.2 electrical 0
    round 2: fast shift hold worst 6.0 failing 0 below 5.5 electrical 0
    round 2: slow func setup worst 38.8 failing 0 below 0.0 electrical 0
    round 2: slow shift setup worst 568.2 failing 0 below 0.0 electrical 0
    eco_repair: no endpoint fails after round 2

Five hold buffers mended the two failing endpoints, against three for the
one endpoint of eco1_route_1.

3. Cells
========

The counts below come from the sign-off's frozen check against the
release's final DEF (run record eco1_signoff, section 6) and the stage's
reports.

======================  =====
Figure                  ECO 1
======================  =====
Cells added             80
Cells removed           23
Cells resized           0
Release cells moved     0
Nets rerouted           187
Fill cells taken out    997
New fill cells          995
======================  =====

The 80 added cells are 69 cone cells, six flip-flops and five hold
buffers. The picture marks the added cells in red, the 169 changed
registers in blue and the removed cells in black; the relinked second
stages are release cells that keep their place and are not marked. The
frozen check's ``except`` list (6 new clock sinks, 23 removed cells) is
that of eco1_route_1 and still holds.

4. Endpoint slack beside the release
====================================

``make eco-slack-compare`` timed every endpoint of both layouts, each with
its hand-off SPEF, at SS for setup and FF for hold in both modes, one
session per layout, corner and mode. No endpoint fails.

==========================  =========  =========  ==========  =========
View                        Release    ECO        Moved       of which
                            worst ps   worst ps   over 2 ps   worse
==========================  =========  =========  ==========  =========
Setup, SS func              +38.8      +38.8      875         372
Setup, SS shift             +566.9     +566.9     269         13
Hold, FF func               +7.2       +7.5       233         17
Hold, FF shift              +5.3       +5.4       12          5
==========================  =========  =========  ==========  =========

By path class, every worst slack is the release's or better but three.
In setup at SS, shift mode, the register-to-register class went from
+851.2 to +823.1 ps (u_ring.u_ring_reset_sync.stage1 D, on the ring's reset
path that the new cone loads) and the clock gate enables from +5,165.3 to
+5,108.5 ps. In hold at FF, func mode, the scan input class went from +8.5
to +8.0 ps at u_ring.segment[30] SI, which now follows
u_ring.u_status_sync.stage2[0] in chain 8; that is above the judge's floor
of 7.2 ps and the block's worst hold slack.

The worst endpoints of each view are these (project timing, hand-off
SPEF):

===============  =====================================================  ========
View             Endpoint (class)                                       Slack ps
===============  =====================================================  ========
Setup, SS func   u_shrink.g_scale_member[1].g_scale_lane[1].            +38.8
                 partial_high[18] D (register to register)
Setup, SS shift  u_rst_n_sync.stage1 D (from input port rst_n)          +566.9
Hold, FF func    u_input.port_pixel[40] D (from input port)             +7.5
Hold, FF shift   u_cfg_rst_n_sync.stage1 SI (scan input)                +5.4
===============  =====================================================  ========

None of them lies in the ECO's cones, and each is also the release's worst
endpoint of its view, with the same slack in setup and +7.2 and +5.3 ps
in hold.

The relinked chain positions account for most of the hold moves in shift
mode: u_cfg_rst_n_sync.stage2 SI went from 16.4 to 45.4 ps, and
u_ring.u_acknowledge_sync.stage1 SI from 22.7 to 9.2 ps, the largest loss.
The 168 changed result-queue bits lost up to 259 ps of setup to the clamp
(719.6 to 460.2 ps at most), as in eco1_route_1.

5. Own checks
=============

``make eco-signoff-checks`` on this layout passed every check (log of the
run at this commit): scan shift through all nine chains of the ECO netlist,
four-state reset on the patched RTL and on the ECO netlist, loop slack
(+261.7 / +39.6 ps at SS, +590.4 / +13.3 ps at FF, setup / hold, as
released), the clock report at both corners in both modes, the views check,
the pin table against release 1.1, equivalence of the patched synthesis
with the patched RTL, and the SLVT share (3.5% of 105,303 cells). The
floorplan check now passes its synchronizer item ("every first stage
followed by its second stage").

The routed report of the stage (``make eco-route-report``) gives setup
+38.8 ps at SS and hold +7.6 ps at FF in func mode, 105,303 placed cells
and 8,065 hold buffers, of which 5 are the ECO's. Its worst clock-pin slew
at SS is 62.2 ps at the clock pin of the stack SRAM, the same pin and
figure as the release's route report.

6. Not covered here
===================

The figures above are the router's and the project's own timing. The
sign-off command's figures of this layout are in run record
eco1_signoff, section 6.
