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
stage 4. The loop closes in one cycle from ``write_data`` through the mux
and adders back into ``write_data``. The cycle is 833 ps in release 2.0 and
was 1,000 ps in releases 1.0 to 1.2. The loop carries no multicycle path,
false path or delay exception, and the loop report adds none.

1. Path classes
===============

The project's loop report (make loop-slack, which make signoff-checks also
runs) times the loop at SS and FF in two ways. Its summary line (``loop``)
takes the 256 ``write_data`` registers of the four banks, which are the bank
registers that feed themselves and add a word read from the macro, and gives
the worst setup and hold between any two of them. Its end points include the
scan inputs. Its class table (``loop_class``) times the three classes of path
below in each bank. End points are data pins, so the scan links between loop
registers are left out.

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

The summary line's setup figure is a forward path. At SS it equals the
worst forward setup of the class table, in release 2.0 as in release 1.1.
At FF in release 2.0 the class table's worst forward path starts at
``older_word``, which the summary line does not cover, and is 0.7 ps below
it. The summary line's hold figure is the scan link from the output of one
``write_data`` bit to the scan input of the next flip-flop on the chain,
which is not a path of the loop's function. The functional hold of the loop
is the class table's.

2. Stage budget at SS
=====================

The release 2.0 figures of this note are from run route_1g2_2, the layout
built from the layout inputs of commit 67262b0. Its slacks are from the
loop report (make loop-slack on the final DEF with the SS and FF SPEF of
the hand-off views and the functional constraints, ``clk`` at 833 ps). The
stage splits, clock arrivals and wire delays were read from a timing session
on the same DEF, SS SPEF and constraints, which gives the loop report's
slacks to the last digit. The release 1.1 figures are those of run
route_gates_4 (make signoff-checks), read the same way at 1,000 ps. Release
1.2 is ECO 1 on that layout and kept its loop, with the same summary line
(run record eco1_signoff). Delays include the 5% OCV derate.

The loop is budgeted from the worst figure of its class table (design
review, section 5, R3). In release 1.1 that figure was the compare class at
+227.4 ps, which left about +61 ps to expect at 833 ps. The worst class of
release 1.1 and of each run at 833 ps is given below, at SS and worst of
the four banks. The placed runs have ideal clocks.

=============================  ==========================  =================  ============
Run                            Layout                      Worst class        Slack (ps)
=============================  ==========================  =================  ============
route_gates_4, 1,000 ps        routed, release 1.1         compare, bank 2    +227.4
Estimate at 833 ps             design review, R3           compare            about +61
trial_1g2, trial 1             placed, commit c5b5135      compare, bank 3    +129.9
trial_1g2, trial 3             placed, commit f3b594b      read, bank 1       +146.1
route_1g2_2                    routed, release 2.0         compare, bank 0    +123.3
=============================  ==========================  =================  ============

The routed layout has 62 ps more than the estimate. The carry out and
halving decision alone takes 84.4 ps less than in route_gates_4 (below),
and the other stages take back part of that. The 63 ps over which routed
layouts of the same RTL have ranged (section 5) would still leave about
+60 ps.

The worst loop path at SS runs in bank 0 from ``select_read[0]`` to
``write_data[48]`` (compare class). Its arrival is split by stage below,
beside the worst forward path (from ``write_data[14]``) and the worst read
data path (from ``stage3_read_word[1]``) into the same register. The read
data path is 48.1 ps and the forward path 64.5 ps behind the select path.
The summary line's setup path is the worst forward path of bank 2, from
``write_data[18]`` to ``write_data[5]`` (+172.3 ps). The last column is the
worst loop path of route_gates_4, in bank 2 from ``select_last[3]`` to
``write_data[34]``.

=======================================  ========  ========  =========  ============
Stage (ps)                               Select    Forward   Read data  Select, 1.1
=======================================  ========  ========  =========  ============
Clock arrival at the launching register  319.4     321.0     318.6      312.1
Register clock to output                 69.9      84.4      92.0       126.1
Buffer on the select fan-out             55.0      none      none       none
Bypass mux                               131.4     109.5     116.9      122.3
Ling adder                               145.0     141.2     145.0      132.9
Carry out and halving decision           156.1     156.1     156.1      240.5
Halving select into ``write_data``       75.9      75.9      75.9       69.7
Arrival                                  952.6     888.1     904.5      1,003.5
Required                                 1,075.8   1,075.8   1,075.8    1,230.9
Slack                                    +123.3    +187.8    +171.4     +227.4
=======================================  ========  ========  =========  ============

Each stage includes the wire into its first cell, and the select column
adds to 952.7 ps because of rounding. The bypass mux is three cells (OA22,
OA331 and OR2) and the adder four cells on all three paths. The select
register drives two loads, one of them a BUFx2 that repair added for the 16
mux inputs of its field, where the select register of release 1.1 drove
its 17 loads itself. The carry out and halving decision is three cells on
all three paths: an AO32, the SLVT OR2x4 that drives ``halve[0]`` with 24
loads, and a BUFx2 with 20 loads that repair added. In release 1.1 it was
five cells on the forward and read data paths (AND2, AO221, an OR2x6 with
52 loads, a BUFx3 and an INVx1) and four on the select path. The halving
select is an AO332 and an INVx1, where release 1.1 had an OR2 and an OA21.

The required time is the capture clock at ``write_data[48]`` (1,098.4 ps,
which is 265.4 ps into the next cycle) less the 30 ps setup uncertainty and
the 22.5 ps setup time, plus 30.0 ps of common clock path. At release 1.1
these were 1,255.4 ps (255.4 ps into the cycle), 23.0 ps and 28.5 ps. The
compare runs a cycle earlier and has at least +372.7 ps from the address
and flag registers to a select (+526.8 ps at release 1.1). The macro stages
agree with the specification's timing section. The read takes 239.8 ps
(218 ps typical with the 10% macro derate) and the write data setup is
50.0 ps, as in release 1.1.

3. Slack by bank and class
==========================

The worst setup and hold slack of each class of route_1g2_2 is given below
in ps, from the loop report's class table with the SS and FF parasitics.

====  =======  ========  =======  ========  =======
Bank  Class    SS setup  SS hold  FF setup  FF hold
====  =======  ========  =======  ========  =======
0     read     +166.0    +96.1    +458.2    +24.3
0     forward  +184.7    +98.1    +464.9    +45.3
0     compare  +123.3    +69.9    +430.4    +29.5
1     read     +149.1    +83.7    +446.2    +17.7
1     forward  +196.8    +108.0   +466.1    +51.6
1     compare  +146.9    +81.0    +442.8    +38.8
2     read     +154.7    +81.9    +452.5    +17.2
2     forward  +172.3    +98.6    +462.3    +48.5
2     compare  +127.3    +102.7   +431.5    +49.2
3     read     +156.6    +73.7    +453.2    +14.1
3     forward  +220.2    +110.4   +480.7    +54.2
3     compare  +151.2    +81.6    +442.5    +36.8
====  =======  ========  =======  ========  =======

The read class's worst setup is always the read data to ``write_data`` and
its worst hold the macro's write port. The forward class's worst hold
starts at ``last_word``, except in bank 0, where it starts at
``older_word`` at both corners. The compare class's worst setup ends at
``write_data``, and its worst hold runs from ``stage2_update`` to a select.

The summary line and the class table give different figures because they
cover different paths. The summary line covers ``write_data`` to
``write_data`` only, and its hold is a scan link in bank 3, from
``write_data[25]`` to the scan input of ``write_data[26]`` at SS and from
``write_data[1]`` to that of ``write_data[37]`` at FF. The class table
covers the functional paths of the read, forward and compare classes. Both
are compared below in ps, worst over the four banks, for route_1g2_2 at
833 ps and route_gates_4 (release 1.1, make signoff-checks) at 1,000 ps.

========================  ================================  ===============  ===============
Figure                    Paths                             route_1g2_2      route_gates_4
                                                            SS / FF          SS / FF
========================  ================================  ===============  ===============
Summary line, setup       ``write_data`` to ``write_data``  +172.3 / +463.0  +261.7 / +590.4
Summary line, hold        scan link from ``write_data`` to  +37.7 / +14.1    +39.6 / +13.3
                          the next scan input
Class table, worst setup  read, forward and compare         +123.3 / +430.4  +227.4 / +565.0
Class table, worst hold   read, forward and compare         +69.9 / +14.1    +69.3 / +11.4
========================  ================================  ===============  ===============

Hold does not depend on the period, so the hold columns of the two
releases compare directly. At SS the scan link's hold is below every
functional hold. At FF the scan link (+14.08 ps) and the write port of
bank 3 (+14.13 ps) are within 0.1 ps of each other, and the other write
ports have 17.2 to 24.3 ps.

4. What holds the margin
========================

Each clock pin of a sum macro is driven by a buffer of its own, tapped from
the aggregation clock gate's tree (run record route_first). The lead of a
macro clock pin is the mean clock arrival at the bank's 64
``stage3_read_word`` registers less the arrival at the pin. The leads of
route_1g2_2 are given below in ps at SS, measured in the timing session of
section 2 on late and early arrivals, beside the read clock leads that the
flow's macro clock report gives at the clock tree stage (late arrivals) for
route_1g2_2 and route_gates_4.

====  ===============  ===============  ================  ================
Bank  Read clock,      Write clock,     Read clock, tree  Read clock, tree
      routed late /    routed late /    stage,            stage,
      early            early            route_1g2_2       route_gates_4
====  ===============  ===============  ================  ================
0     0.8 / -2.0       73.2 / 58.5      1.6               17.7
1     2.5 / -0.4       5.4 / 1.2        3.1               18.5
2     54.9 / 42.4      54.8 / 42.4      52.2              16.3
3     34.4 / 26.9      35.0 / 27.4      37.1              17.1
====  ===============  ===============  ================  ================

In route_gates_4 every read clock led by 14.5 to 19.4 ps on late arrivals
and 9.3 to 14.3 ps on early ones. The flow still aims each macro clock pin
20 ps ahead of the mean late arrival of the 144 registers that talk to the
macro. Since commit 67262b0 it drives each pin from a BUFx12f or BUFx16f,
feeds a tap farther than 45 um through evenly spaced BUFx12f, and takes a
branch whose estimated slew at SS is over 45 ps only when none stays under
it. In route_1g2_2 the read clock leads at the clock tree stage miss the
aim by 17 to 32 ps. The read clocks of banks 0 and 1 hang on a BUFx12f
from the same second-level buffer of the tree, bank 2's on a BUFx16f fed
through one BUFx12f from the gate's output, and bank 3's on a BUFx16f from
a first-level buffer. No check of the project holds the lead, and why no
branch came nearer the aim was not looked into.

The read data is registered before the mux, so the lead acts only on the
macro stages. These have 524.0 to 571.2 ps (read) and 504.5 to 533.6 ps
(write port) of setup slack at SS, against 695.1 to 704.6 ps and 682.3 to
698.2 ps at 1,000 ps in release 1.1. A read clock lead is paid for in read
hold, which is 113.4 to 166.3 ps at SS (140.0 to 157.9 ps in release 1.1),
and bank 2, with the largest lead, has the smallest read hold and the
largest read setup. A write clock lead adds to the write port's hold. The
write port's worst setup path carries two hold buffers in bank 1, one in
bank 2 and none in banks 0 and 3. Its worst hold path at FF carries three
hold buffers in bank 1 and none in the other banks, only the inverter in
front of the data pin.

The four macros sit in two facing columns in the east third, each on an
open M7 band (block specification, section 6.2), with the bank logic
between their pin edges. The wires of the worst path add 17.8 ps in all
(14.2 ps at release 1.1). Of that, 10.0 ps is on the net from the select
buffer to its 16 loads and 4.5 ps on the two nets that carry the halving
decision to 24 and 20 loads, where release 1.1 had 12.1 ps on three
halving nets of 52, 20 and 16 loads. No run has placed a bank under a
reserved band, so that cost is not measured.

The Ling adder keeps its prefix nodes, so it stays four cells deep on all
three paths (141.2 to 145.0 ps above, about a sixth of the cycle) and is
not rebuilt as a ripple chain. The selects are copied for each 16-bit
field. The RTL also keeps a copy of the halving decision for each field,
but synthesis still joins the four copies at 833 ps. Each bank of the
synthesized netlist that route_1g2_2 placed has one halving decision net
(``halve[0]``) with 68 to 72 loads and no ``halve[1]`` to ``halve[3]``.
Repair then splits the net with buffers and inverters, as on the worst
path above. With +123.3 ps the loop does not need the copies, and no
change was made to keep them.

5. What would consume it
========================

The items below have moved the loop's margin, each with the run that
measured it. The figures are at SS.

=====================================================  ===========================  ==================
Item                                                   Figure                       Run
=====================================================  ===========================  ==================
Another synthesis and repair of the same bank RTL      worst +123.3 ps at 833 ps,   route_1g2_2,
                                                       and +227.4, +251.7 and       route_gates_4,
                                                       +188.8 ps at 1,000 ps        route_full_7,
                                                                                    route_full_6
Carry out and halving decision on the worst path       156.1 against 240.5 ps       route_1g2_2,
                                                                                    route_gates_4
The same stage on the worst forward path of banks      169.7 to 184.2 ps            route_1g2_2
0 to 2
One select register and one halving net for 64 bits    361 ps, loop at -13.3 ps     synth_first_lanes8
                                                       at 1,000 ps
Clock skew of the worst path after the common path     24.1 ps (28.2 ps at          route_1g2_2,
                                                       release 1.1)                 route_gates_4
Macro clock leads, read and write pins                 -2.0 to 73.2 ps against an   route_1g2_2
                                                       aim of 20 ps
=====================================================  ===========================  ==================

The carry out and halving decision is still the largest stage on all three
paths, and its depth depends on the gates that synthesis and repair choose.
At 833 ps synthesis drives ``halve[0]`` from an SLVT OR2x4 and repair
splits its loads into smaller branches, so on the worst path the stage
takes 84.4 ps less than in route_gates_4. That gain is the margin above the
estimate of section 2, and another synthesis or repair can take it back.
On the worst forward paths of banks 0 to 2 the stage takes 169.7 to
184.2 ps. In bank 3 repair rebuilt the adder's last two levels, so the
stage cannot be told apart there. In route_full_6 the stage took 320.2 ps
in bank 0, and that layout's worst loop path (bank 0, ``select_read`` to
``write_data``) had 63 ps less than route_full_7's.

In route_1g2_2 the worst path is again a select path. Its register and the
repair buffer take 124.8 ps (126.1 ps for the register alone at release
1.1), and with the slower mux and adder that follow, the path reaches the
halving decision 64.5 ps after the forward path into the same register. The
select register is also clocked 24.1 ps later than ``write_data[48]`` after
the common path, 4.1 ps less than on the worst path of release 1.1. At FF
the write port's hold (14.1 to 24.3 ps, against 11.4 to 14.7 ps at release
1.1) and the compare class's hold into the selects (29.5 ps in bank 0) are
what a later hold repair or clock change would take first. The macro clock
leads move the read and write port figures directly, so a change to the
macro clock buffers shows in this loop's read class.

6. Estimates
============

The macros have a typical view only, with a 10% derate. Every figure of a
path that starts at a macro output or ends at a macro input rests on that
view and is an estimate: the read class hold at SS and FF, the macro read
and write port figures of sections 2 and 4, and the macro clock leads. The
other figures (every setup column and the forward and compare hold) are
timed from register to register on the kit's SS and FF cell views. None of
the figures of route_1g2_2 comes from a sign-off run of that layout.
