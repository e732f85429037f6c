.. ===========================================================================
.. power_1_0.rst : power, registers and hold buffers of release 1.0
.. ===========================================================================

==================================================
Power, registers and hold buffers of release 1.0
==================================================

Release 1.0 (commit 091e0bc, layout of run route_full_7) draws 75.3 mW at
the typical corner in the sustained workload, of which 25.5 mW is the
macros. Its 132,053 placed cells hold 29,137 scan flip-flops and 11,454
hold buffers. This run splits that power, those registers and those hold
buffers by cause, as the basis of the changes of release 1.1. Every figure
below was made by ``scripts/power_hold.py`` and ``scripts/power_hold.tcl``
in the run of section 1, unless it is marked as an estimate.

1. Run
======

The script ran from end to end on the release build folder, which it reads
only:

::

    FLOW_HOME=/opt/orfs/flow python3 scripts/power_hold.py \
        --release /var/cache/kamacite-dnr/build --work build/power_1_0 --threads 4

It writes its tables to build/power_1_0/tables.txt. Two runs from an empty
work folder gave byte-identical session outputs and the same tables, and
the second took 13 min 23 s. The script first checks that the routed DEF,
the synthesized netlist, the macro Liberty views, the RTL and the
functional SDC are the files that the release sign-off read (their SHA-256
against the inputs of the sign-off report). A planted wrong DEF (the
placed one in place of the routed one) was refused:

::

    power_hold: FAIL, .../bad_release/flow/final/kamacite_dnr.def is not the file that the release sign-off read

The work of the run is split as follows.

========================  ==================================================================
Step                      Tools and inputs
========================  ==================================================================
Load conditions           Yosys with read_slang on ``rtl/*.sv`` (proc, flatten, opt,
                          memory_collect, memory_map, opt), the kit's ICG and the macros
                          as black boxes
Power at TT               OpenROAD, 1 thread: routed DEF, the kit's TT LVT and SLVT NLDM
                          views, the sign-off's power copies of the macro views, the
                          sign-off's TT SPEF, BUFx2 drivers and 4 fF loads at the ports,
                          the sign-off's activity file of the sustained workload
Hold paths at FF          OpenROAD, 3 threads: routed DEF, the kit's FF LVT and SLVT NLDM
                          views, the block's macro views, the FF SPEF of the hand-off views,
                          the functional SDC with scan_en free
Structure                 Python on the synthesized and the routed netlists and the
                          synthesis register record
========================  ==================================================================

The TT SPEF is the sign-off's own extraction, which the sign-off uses for
every corner (its TT, SS and FF files are the same file). The hand-off
views hold no typical SPEF.

2. Power at TT
==============

2.1 Total
---------

The power session annotated the workload's activity on all 531,558 signal
pins and gave 51.32 mW from Liberty. With the fixed macro figures of the
limits (2 mW for each single-port and 3 mW for each two-port macro, 24.0
mW) the total is 75.32 mW, macros 25.47 mW. Both equal the sign-off's
figures of release_1_0 (``power: 75.32 mW on the run test=sustained, mode
func, corner TT``), and every instance's power equals the sign-off's
instance table (largest difference 0.000 uW).

A first session read the block's own macro views (build/views/macros) and
failed its annotation check:

::

    power_hold: 529924 pins annotated, 1634 not annotated
    power_hold: FAIL, pins without workload activity, such as u_aggregate.g_bank[0].u_bank.stage3_read_word[0]$_DFF_P_/D

Those views give the macro read arc as ``rising_edge``, so the timer
replaces the workload's activity on the 576 connected macro outputs and on
the register inputs behind them with its own. The sign-off's power copies
of the three views differ only in that arc (``combinational``), and their
power groups are the same, so the run reads them for power. The hold
session reads the block's views.

2.2 By group
------------

Power splits into these groups. The clock tree holds the 1,263 leaf and
133 other tree buffers, the 14 macro clock buffers and the 10 unit clock
gates, found by walking from ``clk`` and ``cfg_clk`` through buffers,
inverters and gate clock pins. The switching power of a clock net counts
with the tree cell that drives it.

===================  =====  =========
Group                mW     Share (%)
===================  =====  =========
Clock tree           10.39       13.8
Register clock pins  21.84       29.0
Registers             5.56        7.4
Logic                12.06       16.0
Macros               25.47       33.8
Total                75.32      100.0
===================  =====  =========

The register clock pins are split from the rest of the registers' power in
a second pass of the same session. Every register pin except CLK keeps its
duty and gets a transition density of zero. The internal power that a
register then keeps is that of its CLK pin, still weighted by the states
of D, SE, SI and QN in the pin's ``when`` conditions. The CLK to QN arcs
draw power only when QN toggles and stay with the registers, as do the
switching of the QN nets and the leakage. The clock tree (10.39 mW), the
registers with their clock pins (27.40 mW) and the logic (12.06 mW) equal
the sign-off's clock, sequential and combinational figures.

The logic splits as follows. Hold multiplexers and QN inverters are found
in the routed netlist as in section 3.1, through any hold buffer between
them and their register.

===============================  ======  ====
Logic                             Cells  mW
===============================  ======  ====
Other synthesized logic          45,307  7.68
Repair buffers, remaps and ties   4,914  2.21
Inverters behind QN              22,180  1.22
Hold buffers                     11,454  0.67
Hold multiplexers                16,182  0.25
Port buffers                        103  0.01
Scan-enable tree                  1,356  0.00
===============================  ======  ====

2.3 By unit
-----------

By the first level of the instance names, power is as below (mW). Cells
that the layout flow added carry no unit prefix and count to top: the
clock tree buffers, hold buffers, repair buffers and the scan-enable tree.
u_beat is shown as its own unit, and top also holds the two reset
synchronizers.

===========  ==========  ===========  =========  =====  ======  =====
Unit         Clock tree  Clock pins   Registers  Logic  Macros  Total
===========  ==========  ===========  =========  =====  ======  =====
u_input            0.04         0.90       0.06   0.05   10.72  11.77
u_match            0.01         4.02       0.47   1.50    0.00   6.01
u_gather           0.01         2.60       0.19   0.26    0.00   3.05
u_forward          0.01         2.01       0.86   1.77    0.00   4.65
u_shrink           0.00         2.26       0.85   2.68    0.00   5.80
u_stack            0.01         1.35       0.83   0.39    2.21   4.79
u_inverse          0.01         5.49       1.27   1.30    0.00   8.07
u_aggregate        0.02         2.37       0.89   0.98   12.54  16.79
u_normalize        0.01         0.78       0.14   0.13    0.00   1.06
u_ring             0.00         0.05       0.00   0.00    0.00   0.05
u_beat             0.00         0.01       0.01   0.00    0.00   0.02
top               10.26         0.00       0.00   2.99    0.00  13.26
Total             10.39        21.84       5.56  12.06   25.47  75.32
===========  ==========  ===========  =========  =====  ======  =====

The clock tree by the unit gate above each tree cell is as follows (0.59
mW sits above the gates).

===========  ====
Gate         mW
===========  ====
u_inverse    2.36
u_match      1.74
u_gather     1.20
u_forward    1.11
u_aggregate  1.03
u_shrink     0.95
u_stack      0.62
u_input      0.55
u_normalize  0.25
u_ring       0.00
===========  ====

3. Registers
============

3.1 Method
----------

The load condition of each register comes from the RTL. Yosys elaborates
``rtl/*.sv`` with read_slang, runs proc, flatten and opt, then maps the
register arrays, which proc leaves as memories, to flip-flops with
memory_collect and memory_map, and runs opt again. Each $dff, $dffe,
$sdff, $sdffe and $sdffce bit is matched by name to the synthesis register
record (the record flattens the last unpacked dimension into the bit
index). The enable of a bit is traced back through unnamed logic to named
signals, and the register is then put in a class:

=============  ==============================================================
Class          Rule
=============  ==============================================================
Every cycle    no enable, or an enable made of the synchronized reset alone
Beat edge      the enable contains ``beat_last``
Configuration  any other enable in u_ring, or the stripe table (u_input.table_*)
Other strobe   any other enable: a take, a read slot, a row or pixel accept
=============  ==============================================================

Yosys and synthesis agree on the enable of 28,908 registers. Where they
disagree, synthesis decides, because its netlist carries the hold
multiplexers: 92 bits have an enable in Yosys only (80 of
u_inverse.pixel_value, whose enable is data, and 12 of u_match.row_select)
and are put under every cycle, and one (u_aggregate.sweeping) has an
enable in synthesis only. 136 kept bits that Yosys found constant take the
class of the other bits of their signal.

The hold multiplexers and inverters are counted in the synthesized
netlist. A register's hold multiplexer is the cell that drives its D and
has the register's own QN, or the inverter of that QN, as an input. Its QN
inverters are the inverters that QN drives.

3.2 By unit and load
--------------------

Registers by unit and load condition are as follows.

===========  ===========  =========  ============  =============  ======
Unit         Every cycle  Beat edge  Other strobe  Configuration  Total
===========  ===========  =========  ============  =============  ======
u_input              110          0           600             54     764
u_match               97          0         4,886              0   4,983
u_gather              48      2,620         2,882              0   5,550
u_forward          1,168      1,281             0              0   2,449
u_shrink           1,992          1           676              0   2,669
u_stack            1,608          3             0              0   1,611
u_inverse          3,096      2,117         1,440              0   6,653
u_aggregate        2,687          1            27              0   2,715
u_normalize        1,215          0           385              0   1,600
u_ring                17          0             0            117     134
u_beat                 0          0             5              0       5
top                    4          0             0              0       4
Total             12,042      6,023        10,901            171  29,137
===========  ===========  =========  ============  =============  ======

Each class carries the hold multiplexers, QN inverters and power below.

=============  =========  ===========  ============  ==========  ==========
Load           Registers  Hold muxes   QN inverters  Clock pins  Rest
                                                     (mW)        (mW)
=============  =========  ===========  ============  ==========  ==========
Every cycle       12,042            0         7,286        9.76        4.67
Beat edge          6,023        6,021         5,560        4.01        0.14
Other strobe      10,901       10,064         9,119        7.95        0.75
Configuration        171          134           115        0.11        0.00
Total             29,137       16,219        22,080       21.84        5.56
=============  =========  ===========  ============  ==========  ==========

3.3 Largest groups
------------------

The largest register groups by RTL signal are these (bits, and the power
of their clock pins).

=================================  ============  =====  ==========  =============================
Signal                             Load          Bits   Clock pins  Enable from
                                                        (mW)
=================================  ============  =====  ==========  =============================
u_gather.fg_color                  Beat edge     1,920        0.88  beat_last
u_inverse.ma_pixel                 Beat edge     1,920        1.58  beat_last
u_inverse.staging                  Every cycle   1,840        1.51  (shift register)
u_gather.staging                   Other strobe  1,920        0.88  read slot (read3_valid)
u_match.window                     Other strobe  1,430        1.12  window change or shift
u_forward.color_hold               Beat edge     1,280        1.05  beat_last
u_match.shadow                     Other strobe  1,210        0.95  read slot (read3_valid)
u_inverse.block_coefficient        Other strobe  1,152        0.95  beat_cycle slot
u_gather.fg_guide                  Beat edge       640        0.30  beat_last
u_gather.work_guide                Other strobe    640        0.30  result_take
u_match.difference                 Other strobe    640        0.51  issue
u_match.result_guide               Other strobe    640        0.50  extract step
u_shrink.weight_store              Other strobe    640        0.53  store_write
=================================  ============  =====  ==========  =============================

4. Hold buffers
===============

4.1 Method
----------

The hold repair of the clock-tree step names every buffer that it inserts
``hold`` and a number, and no other cell of the routed netlist has such a
name. There are 11,454 of them (7,526 BUFx2 and 3,928 BUFx4). The flow's
own cell report in the release build folder lists 9,759, but it was
written at 06:46 and the final DEF at 14:52, from an earlier layout, so it
is stale.

Each buffer is assigned the worst hold path at FF that passes it. The
session times the routed block at FF with the functional SDC and scan_en
free, as the repair saw it, so scan-in pins are timed endpoints, and with
the hold exception on the scan_in ports lifted, as the repair did. One
search gives the worst path of every endpoint; 11,451 buffers lie on one
of them, and the other 3 were searched alone. The worst hold slack of the
session is +8.3 ps:

::

    Startpoint: u_gather.fg_color[1108]$_DFFE_PP_
    Endpoint: u_gather.staging[1638]$_DFFE_PP_
     147.9  147.9   clock network delay (propagated)
      29.6  177.5 v u_gather.fg_color[1108]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
       0.1  177.6 v u_gather.staging[1638]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
     175.8  175.8   clock network delay (propagated)
     -21.0  162.8   clock reconvergence pessimism
               8.3   slack (MET)

The class of a buffer follows from its path. A scan stitch path ends at a
scan-in pin. A port path starts or ends at a port. A direct copy starts at
a register whose QN reaches the end register's D through inverters and
buffers only. A copy through the hold multiplexer passes, besides those,
only the end register's own hold multiplexer, and enters it at a data pin
(a pin whose net in the synthesized netlist has at most 8 loads, since a
strobe fans out to a whole register group). The skew of a pair is the
capture register's clock latency less the launch register's, both read at
their clock pins at FF without OCV.

4.2 By path class
-----------------

The hold buffers by the class of their path are as follows.

===================================  ============  ==============
Path class                           Hold buffers  Worst slack ps
===================================  ============  ==============
Scan stitch in shift                        9,833            11.6
Register to register in func                   90            17.7
Direct copies                                 221            18.0
Copies through the hold multiplexer           518            17.2
Macro inputs                                  601            11.9
Ports                                         191            12.4
Total                                      11,454
===================================  ============  ==============

Of the copies through the hold multiplexer, 452 buffers sit between
u_gather.fg_color and u_forward.color_hold, the beat-edge copy of the
chroma from the gather's bus into the forward unit. The port class holds
164 buffers from in_data to u_input.port_pixel and the 26 behind the
scan_in ports. The macro inputs are chiefly the stack SRAM's write data
(284) and the aggregation banks (223).

By the unit of the endpoint, they are as follows.

===========  ============  ===========  ======  ============  ======  =====  =====
Unit         Scan stitch   Register to  Direct  Through the   Macro   Ports  Total
                           register     copies  hold mux      inputs
===========  ============  ===========  ======  ============  ======  =====  =====
u_input               317           48      59             2      94    168    688
u_match             2,349           20       0             3       0      0  2,372
u_gather            2,074            0       0            58       0     22  2,154
u_forward           2,858            1       2           429       0      0  3,290
u_shrink              313            0       0             0       0      0    313
u_stack               467            0      71             0     284      0    822
u_inverse             877           15      48            19       0      0    959
u_aggregate           427            6      41             7     223      0    704
u_normalize           128            0       0             0       0      1    129
u_ring                 21            0       0             0       0      0     21
u_beat                  2            0       0             0       0      0      2
===========  ============  ===========  ======  ============  ======  =====  =====

4.3 By skew
-----------

The buffers by the clock skew of their register pair at FF are these (port
paths have no pair).

==============  ===========  ===========  ======  ============  ======
Skew (ps)       Scan stitch  Register to  Direct  Through the   Macro
                             register     copies  hold mux      inputs
==============  ===========  ===========  ======  ============  ======
Below -20                 0            0       0             0      25
-20 to -10              154            0       0             0     481
-10 to 0              2,809            0      30            96      81
0 to 10               5,946           19     125           411      14
10 to 20                870           66      66            11       0
20 to 30                 54            5       0             0       0
30 and above              0            0       0             0       0
==============  ===========  ===========  ======  ============  ======

Skew alone does not explain the scan buffers. All 29,128 register-to-
register scan links are counted below, with and without buffers.

==============  ==========  ============
Skew (ps)       Scan links  Hold buffers
==============  ==========  ============
Below -20               16             0
-20 to -10             290           154
-10 to 0            14,482         2,815
0 to 10             14,032         5,970
10 to 20               288           875
20 to 30                20            54
==============  ==========  ============

What sets them apart is whether both registers hang from the same leaf
clock net. A scan link, or a direct copy, whose clock paths part above the
leaf carries the 5% OCV on the unshared part of clock latencies of 113 to
179 ps at FF.

===========================  ==========  ============  =============  ============
Launch and capture clock     Scan links  Hold buffers  Direct copies  Hold buffers
===========================  ==========  ============  =============  ============
Same leaf net                    16,242             5          2,245           102
Different leaf nets              12,886         9,863          3,239           332
===========================  ==========  ============  =============  ============

Every direct copy of 1.0 but one has at least one inverter or buffer
between the registers.

4.4 Repair margin
-----------------

The repair inserted buffers up to 10 ps of hold slack (HOLD_SLACK_MARGIN
of the flow configuration), beyond the 8 ps hold uncertainty, 5% OCV and
10% macro derate of the constraints. The number that a repair to zero
slack would need is estimated from each path's slack less the delay of its
hold buffers, at the mean delay of one buffer. The estimate leaves out the
change of load and wire when a buffer goes.

===================================  ============  ====================
Path class                           Hold buffers  Needed at zero slack
===================================  ============  ====================
Scan stitch in shift                        9,833                 2,156
Register to register in func                   90                     0
Direct copies                                 221                    21
Copies through the hold multiplexer           518                     0
Macro inputs                                  601                   108
Ports                                         191                   139
===================================  ============  ====================

5. Conclusions for release 1.1
==============================

The registers' clock pins (21.84 mW) and the tree that drives them (10.39
mW) take 43% of the block's power, while the registers' own data power is
5.56 mW. The hold multiplexers (0.25 mW), the QN inverters (1.22 mW) and
the hold buffers (0.67 mW) matter for area, far less for power. Power is
therefore recovered by clocking fewer register edges, and the groups to
gate are those that load rarely and are many.

The 6,023 beat-edge registers (4.01 mW of clock pins) load once in 24
cycles. Clocked only in their load cycle, they would save about 3.8 mW of
clock pins and, if the tree power below the unit gates (9.80 mW) is shared
out by clock-pin power, about 1.7 mW of tree: about 5.5 mW in all, an
estimate. The target of 64.0 mW needs 11.3 mW, so the other 5.8 mW must
come from the strobe groups (7.95 mW of clock pins and about 3.6 mW of
tree by the same share), chiefly u_gather.staging, u_match.window and
u_match.shadow, u_inverse.block_coefficient, u_gather.work_guide,
u_match.difference and result_guide, and u_shrink.weight_store (section
3.3). Their clock edges would have to fall by about half on average. Their
load rates were not measured here.

u_inverse.staging (1,840 bits) is a shift register that loads in every
cycle. The plan for release 1.1 counts it among the beat-loaded stacks,
but a beat-edge gate does not apply to it. Of the inverse unit's staging
and ``ma_`` bus, only ``ma_pixel`` loads at the beat edge. The every-cycle
registers (12,042 bits, 9.76 mW of clock pins) gain only from the unit
gates that they already have.

Of the hold buffers, 9,833 (86%) are on scan stitch paths, and almost all
of them on links between registers of different leaf nets (9,863 buffers
on 12,886 links, against 5 on 16,242 links within a leaf). A stitch order
that follows the clock tree's leaf groups removes them, up to about one
link per leaf net (1,263 leaves). With the present stitch order, about
2,400 of all the hold buffers would remain at zero slack, an estimate. The
rest were bought by the flow's 10 ps repair margin, which is not a
sign-off limit.

Copies at the beat edge are the functional class to watch, as the review
of the release 1.1 plan found. In 1.0 the fg_color to color_hold copy
already carries 452 buffers, with the hold multiplexer on the path. 1.0
has only one copy with no cell between the registers, so it cannot measure
the bare QN-to-D case that the review describes. Direct copies with an
inverter or buffer between them need 0.10 hold buffers each across leaf
nets and 0.05 within one, so keeping one cell on the 3,840 ``fg_`` and
``ma_`` copies would cost about 400 delay cells at the 1.0 rate, an
estimate. Hanging both registers from one gate, and one leaf where
possible, lowers it further. The macro inputs (601, of which about 108 are
needed at zero slack) and the input port paths stay, as the plan for
release 1.1 states.

6. Differences from earlier figures
===================================

The plan for release 1.1 gives 28,908 registers and 29,060 inverters
behind the QN outputs. The synthesized netlist and the routed netlist hold
29,137 registers, and the synthesized netlist holds 28,960 inverters in
all, of which 22,080 are driven by a register's QN. The sign-off reports
its hold slack at FF as +7.2 ps, with its own extraction, and the flow's
fast-corner report of the final layout +6.4 ps in func mode. This run
gives +8.3 ps with the hand-off FF SPEF and scan_en free. The difference
was not traced.

7. Not run or not checked
=========================

The activity comes from the sign-off's zero-delay simulation, so glitch
power is left out, as in the sign-off. The macro power is the fixed figure
of the limits plus what the typical-only views state, and is an estimate.
The load rates of the strobe groups, and so the saving of gating them,
were not measured. The clock-pin split rests on the kit's Liberty tables
and the timer's weighting of their states, not on a simulation of the
cell. The routed netlist and the common and driver SDC files are not among
the sign-off report's inputs, so their checksums were not compared (git
shows no change of constraints/ since 091e0bc). The hold paths were timed
at FF only, without a shift-mode session (the clock gates' test enable
held at 1), and the skew of a pair is taken without OCV. The estimates of
sections 4.4 and 5 are not backed by a trial layout.
