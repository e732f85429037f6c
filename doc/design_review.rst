.. ===========================================================================
.. design_review.rst : design review findings and their cover
.. ===========================================================================

================================
kamacite-dnr design review
================================

The plan was reviewed before design work from the requirements and the plan
alone, by reviewers who had no part in it, and again later from the same
documents. Each finding below was shown with a failing case. The fix is now
part of the specification, and the last column names the testbench run,
proof or layout run that covers it. Runs named "bench" are runs of the
top-level testbench; the model's checks are its self-check and accuracy
report.

1. First review
===============

The first review hunted three kinds of fault: ordinary operation, limits and
mode changes, and the budgets.

===  ================================================  ========  ===============================================  ==========================================
#    Failing case                                      Severity  Fix                                              Covered by
===  ================================================  ========  ===============================================  ==========================================
R1   At w = 16 a 2^-10 numerator scale loses all       serious   Weight sum adds w; numerators keep a finer        bench overflow; model accuracy report
     precision, and at w = 1023 the 16-bit weight                scale; a sum that would overflow no longer
     sum saturates after 64 contributions                        saturates (superseded by S3: halving)
R2   A configuration switch at a stripe's first pixel  serious   Two-entry stripe table latched at each first      bench stripes (H and sigma2 differ)
     reaches about 120 beats of the old stripe                   pixel, stripe tag on every row and stack
R3   A stripe's last rows are never drained, and the   serious   Last reference row flushes rows H-8 to H-1; the   bench stripes (last stripe, then idle)
     next stripe lands on their slots                            next stripe waits at aggregation entry
R4   "Final once reference row y+4 has left" never     serious   r_f(y) = min(2 floor((y+4)/2), H-4)               every bench run (all stripes complete,
     fires for odd or last rows                                                                                    H = 8 included)
R5   Clock gates closed in reset block the             serious   Gates open while the domain's synchronized        bench reset runs from a random start;
     synchronous resets and the clear sweep                      reset is active and during the sweep              four-state reset check (make xcheck)
R6   A core reset alone loses the configuration        serious   Core raises configuration-needed, the ring        bench reset_core (ring registers kept,
                                                                 answers with its registers, in_ready waits        traffic checked against configured H)
R7   An update 3 cycles after another reads on the     serious   Bypass also from the word written in the         forwarding proof; bench dense
     edge of the earlier write                                   previous cycle, a 4:1 mux
R8   A new row pair costs the matcher about 25         serious   Shadow window filled in idle guide-port cycles,   bench sustained (cycles per block at
     cycles per 16 blocks                                        budget 384 cycles per row pair                    the ports)
R9   The lane rule picks 6 lanes on a small overrun    serious   LANES fixed at 8 (see S5)                         run synth_first_lanes8
R10  A macro clock pin on a register leaf breaks the   serious   Each macro clock pin on its own buffer, macro     run route_full_4: clock-pin slew at every
     60 ps slew limit and needs hold buffers                     clocked about 20 ps ahead                         corner, hold into macros at FF
R11  Power and IR drop were not budgeted               serious   Power budget, macro power views, bumps 50 um      static IR at the floorplan and at sign-off
                                                                 apart, register files on open M7 bands
R12  The outline leaves too little area for full       minor     Outline sized from the scan netlist and the      run route_full_4 (outline from the netlist)
     scan                                                        first placement's buffers
R13  Inverse and gather need a whole stack of pixels   minor     One stack of staging in each                      every bench run
R14  An odd or small H divides by zero                 minor     H held as H/2 and clamped to 4..1023              bench illegal
R15  A misplaced FIRST flag restarts a stripe          minor     Framing by count, sticky FRAME_ERROR              bench frame
R16  A ring operation right after a ring reset is      minor     Ring master waits 4 cfg_clk cycles               bench reset_ring
     dropped
===  ================================================  ========  ===============================================  ==========================================

2. Second review
================

The second review worked through the arithmetic and the reset behaviour.

===  ================================================  ========  ===============================================  ==========================================
#    Failing case                                      Severity  Fix                                              Covered by
===  ================================================  ========  ===============================================  ==========================================
S1   Grey Cb = Cr = 512 with a dim guide is shrunk     serious   512 subtracted from Cb and Cr before the         model self-check (grey stays 512); every
     towards 0, a green cast                                     forward transform and added back before the      bench run compares chroma bit-exactly
                                                                 clamp
S2   After a core reset in mid-stripe every later      serious   After a core reset, pixels are discarded until    bench reset_core (source keeps running
     stripe is framed at the wrong pixel                         one carries FIRST                                 across the reset)
S3   At w = 16 a 2^-8 numerator scale gives output     serious   Numerators add (w v + 8) >> 4; on a carry all     model accuracy report; bench overflow
     steps of 16 codes                                           four sums are stored halved
S4   One sigma2 for Haar outputs whose noise differs   serious   sigma2 / 4 for the average, sigma2 for the        model self-check
     by a factor of eight                                        second-level and 2 sigma2 for the first-level
                                                                 differences
S5   "Nearest 52,000 cells" picks fewer than 8 lanes,  serious   LANES fixed at 8; the outline is sized from the   bench sustained; first synthesis count
     which cannot meet 24 cycles per block                       8-lane netlist                                    (run synth_first_lanes8)
===  ================================================  ========  ===============================================  ==========================================

3. Release 1.1 review
=====================

The plan for release 1.1 (register-group clock gates, register polarity and
hold buffers fixed at their cause) was reviewed from the requirements and
the whole plan, hunting faults of the change across ordinary operation,
limits and mode changes, and the budgets. The rows G1 to G5 are what the
group gates must not break, each covered by a run of its own.

===  ================================================  ========  ===============================================  ==========================================
#    Failing case                                      Severity  Fix                                              Covered by
===  ================================================  ========  ===============================================  ==========================================
V1   A register that copies another at the beat edge   serious   Direct copies are a hold class of their own.     hold at FF by path class, 1.1 beside
     loses its hold multiplexer, leaving a bare flop             With polarity kept, each copy keeps the          1.0: run record hold_gates_4 (3,832
     to flop path across two gate branches                       inverter behind its QN output, and the size      direct-copy buffers against 221, all
                                                                 table counts the delay cells it still needs      met at FF); 1.0: power_1_0
V2   The cell target rests on the register-polarity    serious   Target 122,000 placed cells; trial synthesis     runs synth_1_1, synth_polarity and
     change, which may be dropped                                with its equivalence proof counted before the    route_gates_4
                                                                 layout; the polarity change was dropped
V3   A new outline moves the pins, M7 bands and        serious   The 1.0 outline, bands and bumps are kept, and   floorplan check (outline frozen, pin
     bumps under the chip; a fresh pin placement                 every signal pin is fixed at its 1.0 position    positions) and views check (bands) on
     moves the pins too (seen in route_gates_2)                  from the routed DEF of release 1.0               route_gates_4
V4   Power is not compared like for like (25.5 mW of   minor     1.1 is measured by the sign-off's power with     sign-off power of run signoff_gates_4
     macros in the 1.0 figure, not 24.0 mW)                      the 1.0 macro views, macro share beside it       against release_1_0
V5   The SLVT share rises as cells are removed         minor     None needed beyond counting it on the 1.1        size script on the final netlist of
                                                                 netlist                                          route_gates_4
G1   Each reset alone and both together in             serious   Every gate opens on its domain's synchronized    bench reset_core, reset_ring and
     mid-traffic, with group registers holding data              reset; the transfer-data gate stays shut, so     reset_both at the minimum length, from
                                                                 the data in a crossing stays stable              random starts (locked testbench)
G2   An access in the first cycle after each reset     serious   Strobe flip-flops are cleared by the reset, so   bench reset runs (access in the first
                                                                 no group loads at the first edge after it        cycle after each reset)
G3   The clear sweep behind a closed gate              serious   The sweep writes only through the aggregation    every bench run after reset (in_ready
                                                                 unit gate, which it holds open                   waits for the sweep); four-state check
G4   An aggregation stall at the beat edge             serious   Beat-edge groups are qualified by beat_last,     bench stall and dense
                                                                 which stays low while the stall holds the beat
G5   A change from shift to functional mode leaves     serious   Both resets at their minimum length open every   four-state check, run after a shift with
     group gates and strobe flip-flops unknown                   gate and clear every strobe flip-flop            unknown data; planted fault
                                                                                                                  group_gate_reset fails it
===  ================================================  ========  ===============================================  ==========================================

4. ECO 1 review
===============

The plan for ECO 1, the output range field of release 1.2 (block
specification, section 8, as it stood at release 1.2), was reviewed from the requirements and the whole plan, hunting
faults of the change in ordinary operation, at resets and mode changes, and
against the budgets and the sign-off of an ECO database. The function was
worked through a core reset alone, a ring reset alone, both together, an
update during a transfer, two stripes in flight with different settings,
and a scan shift and back. No failing case was found there, because each
output pixel reads its own stripe's table entry and an entry is freed only
after its stripe's last pixel has left. The findings concern the layout
and its sign-off.

===  ================================================  ========  ===============================================  ==========================================
#    Failing case                                      Severity  Fix                                              Covered by
===  ================================================  ========  ===============================================  ==========================================
E1   A new flip-flop on an existing leaf of 26 or 27   serious   After the ECO route, every endpoint is judged    run record eco1_route_2, section 4: every
     flip-flops delays that leaf, so a hold-repaired             at SS (setup) and FF (hold) in each mode, one    endpoint at SS and FF in both modes
     path into one of them fails at FF although its              corner and mode a session, with extracted        beside route_gates_4 by path class (none
     data net is untouched, and a repair of touched              parasitics. Endpoints below zero setup or the    failing; worst of each view as released
     nets never sees it; the router also moves                   release's worst hold slack get hold buffers at   or better, three class worsts lower and
     neighbouring wires and clock trunks                         the release's 10 ps margin, with every release   named there; 875 / 233 endpoints moved by
                                                                 cell locked, then detailed route and antennas,   more than 2 ps in setup / hold at func),
                                                                 in rounds until none fails; slew and load        clock report and clock-pin slew of the
                                                                 beyond the release's count stop the stage        ECO layout (section 5); the first ECO
                                                                                                                  layout in run record eco1_route_1
E2   ``[frozen]`` compares cells, nets, clock tree,    minor     ``[frozen]`` keeps ports, pins, pin order and    the project's floorplan and views checks
     placement, pins, outline and wires on listed                outline; the M7 bands, keep-outs and routing     on the ECO layout, run by make signoff
     layers, not blockages, so it cannot hold the M7             layers are held by the project's floorplan and   (run record eco1_signoff, sections 3 and 5)
     bands, and listing M7 fails on any legal M7                 views checks on the ECO database
     wire that the ECO moves
E3   The ECO's targets (cells added, cells moved,      minor     None to the plan. A late change's targets are    none to the plan; the targets stand in
     power) stand in its own configuration, outside              its own and stay in its configuration; its       the ECO configuration and the README
     the lock                                                    locked limits hold the block's limits
                                                                 unchanged
===  ================================================  ========  ===============================================  ==========================================

5. Release 2.0 review
=====================

The plan for release 2.0, the 1.2 GHz speed grade, was reviewed from the
requirements, the whole plan and the release 1.x records, hunting faults at
1.2 GHz in ordinary operation, at resets, mode changes and crossings, and
against the budgets. The setup shortfall, the port budgets under the
sign-off's mean-arrival rule, the port-register spread, the macros, hold,
the crossings' resolution time, power, IR drop, SLVT leakage, throughput
and the spare cells against the structure and equivalence checks were
worked through without a failing case. R2 was fixed in the testbench before
the bench was locked for the speed work. The other findings were fixed in
the release 2.0 RTL, flow and checks, and the last column names the runs
that cover each.

===  ================================================  ========  ===============================================  ==========================================
#    Failing case                                      Severity  Fix                                              Covered by
===  ================================================  ========  ===============================================  ==========================================
R1   ``out_ready`` (500 ps input delay) drives         serious   The output stage is built so that ``out_ready``  run record trial_1g2: ``out_ready`` reaches
     ``advance``, ``queue_read``, ``out_valid`` and              reaches only that stage's flip-flops through     4 flip-flops, +124.3 ps at SS on the first
     the 33 output enables in about 315 to 330 ps at             one or two gates (for example two output         placement with 2 to 4 cells after the port
     SS, against the 303 ps that 833 ps leaves, and a            registers with a read select that toggles on     buffer (synthesis does not keep the RTL's
     pipeline register would change the flow control             each transfer), decided before the first         last select); sign-off setup at SS on
                                                                 placement. ``in_valid`` gets the same look       route_1g2_2 (run record signoff_1g2);
                                                                                                                  bench backpressure at 0.833 ns
R2   The reset sweep's first twelve points end 9.4 ns  serious   The sweep follows the clock ratio, with          bench reset_core, reset_ring and
     after the update edge at 833 ps, and a reset                ceil(ring period / core period) + 4 points on    reset_both at 1.0 and 0.833 ns (run record
     then acts by 11.9 ns, while the core applies the            every core edge from the update edge through     bench_sweep_1); planted fault
     transfer 11.8 to 12.6 ns after that edge. The               the acknowledge, then one in each later ring     sweep_twelve_points fails reset_core at
     apply edge is reached for about 17% of clock                cycle. Each point reports the core edge on       0.833 ns
     phases and the edge after it never                          which its reset acts, and a run fails unless
                                                                 core edges 0 to 3 of the transfer were hit. A
                                                                 ring reset cannot reach core edges 0 and 1, so
                                                                 the ring run gains a point before the update
                                                                 edge and must hit the apply edge and every ring
                                                                 edge of the acknowledge
R3   The loop margin was taken from the forward class  minor     The loop is budgeted from the class table's      the loop report's class table at SS: worst
     (+261.7 ps at 1,000 ps). The compare class reads            worst figure, and the per-field copies of each   +129.9 ps (compare) on the first placement
     +227.4 ps, about +61 ps at 833 ps, and layouts              bank's halving decision are kept through         (trial_1g2) and +123.3 ps (compare, bank 0)
     of the same RTL have ranged over 63 ps                      synthesis where the loop needs them              on route_1g2_2, where it needs no copies
R4   With the macros at their fixed 25.5 mW at any     minor     The target is 72.0 mW, which leaves the cells    the sign-off's power on the sustained
     clock, a 78.0 mW target leaves the cells 52.5               46.5 mW (38.75 pJ a cycle, about 8% above        workload at 833 ps: 68.1 mW on route_1g2_3
     mW, 43.75 pJ a cycle against 36.0                           release 1.2)                                     (run record signoff_1g2)
R5   A 28 um grid of spare cells places about 70 scan  minor     The chain item leaves out ``spare_*`` by name    the floorplan check on route_1g2_2 (70
     flip-flops outside every chain, and the                     and still fails on a design flip-flop cut from   spares left out, 29,299 flip-flops chained)
     floorplan check's chain item reports each of                its chain                                        and its bad input chain-cut in make
     them                                                                                                         signoff-check-faults
R6   The stack SRAM's clock pin reads 62.2 ps at SS    minor     That pin's buffer is sized for it, the           the clock report at SS, TT and FF in both
     in release 1.2, and the constraints set no                  constraints set the 60 ps clock-path limit, and  modes on route_1g2_2: 32,085 pins of clk,
     clock-path slew limit, so nothing judges the 60             the project's clock report reads every pin of    worst 55.9 ps at SS; route_1g2_0 had 62.8
     ps that the plan states                                     the tree at each corner and mode on the final    ps at a sums bank's macro clock pin (run
                                                                 layout and fails make signoff where one is over  record route_1g2)
===  ================================================  ========  ===============================================  ==========================================
