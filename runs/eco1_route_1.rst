.. ===========================================================================
.. eco1_route_1.rst : ECO 1 on the routed release 1.1 layout
.. ===========================================================================

=========================================
ECO 1 on the routed release 1.1 layout
=========================================

.. image:: eco1_route_1.png
   :alt: ECO layout with the added cells in red, the changed registers in blue and the removed cells in black

1. Run
======

``make eco-final eco-image`` at commit 14e42c2 edited the routed database
of route_gates_4 (release 1.1, final DEF SHA-256 2a0b5086..., unchanged by
make) in three sessions of the router on eight threads, then ran the
release's final steps on the result. The stage took 3 min 13 s from the
release database to the GDS. The final DEF of the ECO is SHA-256
44357eb4....

========================  ===================================================
Session                   Work
========================  ===================================================
eco_1_edit                69 cone cells and six scan flip-flops created from
                          the patch description (run record eco1_trial),
                          169 register data pins moved onto the new cones,
                          23 dead cells swept, 976 fill cells taken out
                          around the new cells, placement with every release
                          cell locked, new flip-flops on their clock leaf,
                          scan enable and chain, incremental route of 60 nets
eco_repair.sh             judge of each corner and mode, hold repair of the
                          failing endpoints, judge again
eco_3_fill                fill of the gaps, check of placement and routing
========================  ===================================================

Three earlier attempts on the way to this stage were discarded before any
sign-off run, and their causes shaped it:

* Repair judged in one session with both corners loaded, scan_en left free
  and the parasitics of ``extract_parasitics`` without a SPEF read back
  reported 263 failing hold endpoints that no single-corner view shows,
  and then 10 ps where the extracted view had -18 ps. Its 171 hold buffers
  went on paths that did not need them. The judge now runs each corner and
  mode in a session of its own, reads the extraction back as a SPEF and
  holds scan_en as the mode does, as the routed reports and sign-off do.
  Its release baseline equals the release's route report (hold +7.2 ps at
  FF func, setup +38.8 ps at SS func).
* Removing all fill and placing it again gave 147,403 new fill cells. Fill
  is now taken out only within two rows and 2 um of a new cell.
* A new flip-flop placed by its data alone landed 60 um from the leaf of
  its own clock gate: its clock pin saw 53.7 ps at SS, against 33.7 ps for
  the worst release clock pin. A new flip-flop now moves to the middle of
  the flip-flops on its leaf, and its pin sees 25.2 ps.

The first sign-off runs on the ECO layout also found two input ports,
ring_capture and ring_shift, feeding the new cone without their buffer
(electrical check, port_buffers). The cone now reads such a port through
the port's buffer.

2. Repair rounds
================

An endpoint fails the judge below zero setup slack at SS, or below the
release's worst hold slack of the same view at FF, or the repair margin of
10 ps where that is lower. The release's worst is the floor because the
release itself has endpoints between 5 and 10 ps. Only nets that reach a
failing endpoint may be buffered, and every release cell keeps its size
and place.

::

    round release: fast func hold worst 7.2 failing 19 below 10.0
    round release: fast shift hold worst 5.5 failing 19 below 10.0
    round 1: fast func hold worst -9.0 failing 1 below 7.2
    round 1: slow func setup worst 38.8 failing 0 below 0.0
    ECO repair: 1 failing endpoints at the fast corner in func mode
    ECO repair: 3 cells inserted, 8 fill cells taken out
    round 2: fast func hold worst 7.2 failing 0 below 7.2
    round 2: fast shift hold worst 6.0 failing 0 below 5.5
    round 2: slow func setup worst 38.8 failing 0 below 0.0
    round 2: slow shift setup worst 568.2 failing 0 below 0.0
    eco_repair: no endpoint fails after round 2

The failing endpoint was a new direct copy between two new flip-flops on
two clock gates, u_ring.config_output_range to u_input.port_config[26]
(hold -9.0 ps at FF, the new inverter alone between them). Three hold
buffers mended it.

3. Cells
========

The counts below come from the sign-off's frozen check against the
release's final DEF (run record eco1_signoff) and the stage's reports.

======================  =====
Figure                  ECO 1
======================  =====
Cells added             78
Cells removed           23
Cells resized           0
Release cells moved     0
Nets rerouted           174
Fill cells taken out    984
New fill cells          984
======================  =====

The 78 added cells are 69 cone cells, six flip-flops and three hold
buffers. Fill cells are physical cells and are counted apart: 984 were
taken out around the new cells, and 984 new ones fill the gaps that the new
and the swept cells left. The picture marks the added cells in red, the
169 changed registers in blue and the removed cells in black. The clamp and its registers sit in the
normalizer at the north-east corner; the chain of cells across the middle
of the block carries the field from the ring to the input unit.

4. Endpoint slack beside the release
====================================

Every endpoint was timed on both layouts, each with its hand-off SPEF, at
SS for setup and FF for hold in both modes (``make eco-slack-compare``,
which runs ``scripts/endpoint_slack.tcl`` in one session per layout, corner
and mode and compares by ``scripts/eco_slack_compare.py``). The worst slack of every
path class is that of the release, and no endpoint fails.

==========================  =========  =========  ==========  =========
View                        Release    ECO        Moved       of which
                            worst ps   worst ps   over 2 ps   worse
==========================  =========  =========  ==========  =========
Setup, SS func              +38.8      +38.8      852         848
Setup, SS shift             +566.9     +566.9     254         254
Hold, FF func               +7.2       +7.3       229         16
Hold, FF shift              +5.3       +5.3       3           0
==========================  =========  =========  ==========  =========

Of the endpoints that moved, the 168 changed result-queue bits lost about
256 ps of setup to the clamp (719.6 to 463.2 ps at most), and the ring's
configuration paths lost up to 60 ps in shift mode against several
nanoseconds of slack. In hold, 16 endpoints got worse by more than 2 ps:
two scan inputs next to the new flip-flops of the ring (u_ring.config_sigma2[14]
27.0 to 16.5 ps, u_ring.segment[16] 19.4 to 15.2 ps) and 14 result-queue
bits by about 2.2 ps, all far above the release's worst. The new
flip-flops' own endpoints have at least 12.3 ps of hold slack.

At SS the new flip-flops' clock pins see 25.2 to 29.4 ps, and the worst
register clock pin of the block is the release's 33.7 ps
(u_gather.bank_word[2][4]). The project's clock report passed on the ECO
layout at both corners and in both modes.

5. Not covered here
===================

The figures above are the router's and the project's own timing. The
sign-off command's figures of the same layout are in run record
eco1_signoff.
