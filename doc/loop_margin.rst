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

The summary line's setup figure is a forward path, and in both releases it
equals the worst forward setup of the class table. Its hold figure is the
scan link from the output of one ``write_data`` bit to the scan input of
the next flip-flop on the chain, which is not a path of the loop's
function. The functional hold of the loop is the class table's.

2. Stage budget at SS
=====================

The slack figures of this note are from the loop report of make
signoff-checks on the routed layout of run route_gates_3 (release 1.1,
layout inputs of commit e1a0883), with release 1.0's layout route_full_7
beside them. Delays include the 5% OCV derate.

The worst loop path at SS runs in bank 2 from ``select_read[2]`` to
``write_data[17]`` (compare class). Its arrival is split by stage below,
beside the worst forward path (``write_data[25]``, the summary line's setup
path) and the worst read data path (``stage3_read_word[17]``) of the same
bank, which end at the same register. The last column is the worst loop
path of route_full_7, in bank 1 from ``write_data[46]`` to
``write_data[48]``.

=======================================  ========  ========  =========  ============
Stage (ps)                               Select    Forward   Read data  Forward, 1.0
=======================================  ========  ========  =========  ============
Clock arrival at the launching register  315.0     314.2     310.1      303.6
Register clock to output                 127.2     81.1      103.2      70.3
Two inverters on ``write_data`` fan-out  none      none      none       71.4
Bypass mux                               96.2      103.6     117.8      106.3
Ling adder                               178.2     124.5     124.7      122.6
Carry out and halving decision           237.5     268.9     268.9      256.2
Halving select into ``write_data``       66.7      66.7      66.7       51.2
Arrival                                  1,020.9   959.0     991.3      981.6
Required                                 1,243.1   1,243.1   1,243.1    1,233.4
Slack                                    +222.2    +284.1    +251.8     +251.7
=======================================  ========  ========  =========  ============

The bypass mux is three cells (OA22, OA331 and a NAND2 or OR2) on the
forward and read data paths. On the select path the OA331 drives the
adder's first gate, so the mux is two cells and the adder stage six, one of
them an inverter outside the adder's instance. The carry out and halving
decision is five cells on the forward and read data paths and four on the
select path. The halving select is an OR2 and an OA21, where release 1.0
had one AO32.

The required time is the capture clock at ``write_data[17]`` (1,263.6 ps)
less the 30 ps setup uncertainty and the 22.7 ps setup time, plus 32.2 ps
of common clock path. At release 1.0 these were 1,250.2 ps, 15.7 ps and
28.8 ps. The compare runs a cycle earlier and has at least +529.4 ps from
the address and flag registers to a select (+534.3 ps at release 1.0). The
macro stages agree with the specification's timing section. The read takes
239.8 ps (218 ps typical with the 10% macro derate) and the write data
setup is 50.0 ps.

3. Slack by bank and class
==========================

The worst setup and hold slack of each class is given below in ps, from the
class table of run route_gates_3 (make signoff-checks) with its SS and FF
parasitics.

====  =======  ========  =======  ========  =======
Bank  Class    SS setup  SS hold  FF setup  FF hold
====  =======  ========  =======  ========  =======
0     read     +279.1    +63.7    +597.6    +10.7
0     forward  +296.7    +103.1   +604.8    +47.4
0     compare  +250.1    +98.1    +577.7    +46.2
1     read     +276.9    +69.8    +600.5    +13.1
1     forward  +330.2    +108.9   +625.9    +55.3
1     compare  +274.2    +100.0   +591.3    +45.0
2     read     +251.8    +83.9    +586.2    +16.9
2     forward  +284.1    +117.2   +601.1    +57.3
2     compare  +222.2    +91.2    +564.9    +43.0
3     read     +244.6    +66.2    +587.5    +12.5
3     forward  +304.9    +117.9   +616.3    +57.7
3     compare  +263.8    +82.3    +589.8    +36.8
====  =======  ========  =======  ========  =======

The read class's worst setup is always the read data to ``write_data`` and
its worst hold the macro's write port. The forward class's worst hold
starts at ``last_word``. The compare class's worst setup ends at
``write_data`` and its worst hold at a select.

The summary line and the class table give different figures because they
cover different paths. The summary line covers ``write_data`` to
``write_data`` only, and its hold is the scan link from ``write_data[33]``
to the scan input of ``write_data[34]`` in bank 3 at both corners. The
class table covers the functional paths of the read, forward and compare
classes. Both are compared below in ps, worst over the four banks, for
run route_gates_3 (make signoff-checks) and release 1.0's route_full_7.

========================  ================================  ===============  ===============
Figure                    Paths                             route_gates_3    route_full_7
                                                            SS / FF          SS / FF
========================  ================================  ===============  ===============
Summary line, setup       ``write_data`` to ``write_data``  +284.1 / +601.1  +251.7 / +585.2
Summary line, hold        scan link from ``write_data`` to  +36.3 / +13.4    +36.1 / +12.7
                          the next scan input
Class table, worst setup  read, forward and compare         +222.2 / +564.9  +251.7 / +580.9
Class table, worst hold   read, forward and compare         +63.7 / +10.7    +60.8 / +12.6
========================  ================================  ===============  ===============

At SS the scan link's hold is below every functional hold. At FF the write
port of bank 0 (+10.7 ps) is below the scan link (+13.4 ps).

4. What holds the margin
========================

The sum macros are clocked from a buffer each, tapped from the aggregation
clock gate's tree (run record route_first). In route_gates_3 the macros of
banks 0, 1 and 3 are clocked 15 to 19 ps ahead of their read data registers
at SS on late arrivals, and 7 to 10 ps on early ones. The bank 2 macro is
clocked 7 ps behind its read data registers on both. At release 1.0 every
macro led, by 24 to 37 ps and 5 to 17 ps.

The flow aims each macro clock pin 20 ps ahead of the mean late arrival of
the 144 registers that talk to the macro. Its macro clock report at the
clock tree stage gives the leads of the read clock pins below (ps, SS,
late arrival).

====  =============  ============  ============================================
Bank  route_gates_3  route_full_7  Buffer and tap, route_gates_3
====  =============  ============  ============================================
0     17.9           23.3          BUFx4f on a first-level buffer of the tree
1     15.8           30.6          BUFx4f on a first-level buffer of the tree
2     -5.0           23.0          BUFx12f on a second-level buffer of the tree
3     18.7           28.9          BUFx4f on a first-level buffer of the tree
====  =============  ============  ============================================

The read data is registered before the mux, so the lead acts only on the
macro stages, which have 681.6 to 707.9 ps (read) and 672.7 to 701.2 ps
(write port) of setup slack at SS. It adds to the hold of the write port,
the smallest functional hold of the loop, and is paid for in read hold
(151.2 to 168.6 ps at SS). In bank 2, where the macro is clocked late, the
write port's worst hold and setup paths carry two and three hold buffers,
and the bank has the smallest write port setup slack of the four.

The four macros sit in two facing columns in the east third, each on an
open M7 band (block specification, section 6.2), with the bank logic
between their pin edges. The wires of the worst path add 14.2 ps in all
(9.6 ps at release 1.0), 8.1 ps of it on the net that carries the halving
decision to 53 loads. No run has placed a bank under a reserved band, so
that cost is not measured.

The Ling adder keeps its prefix nodes, so it stays four cells deep on the
forward and read data paths (124.5 and 124.7 ps above, an eighth of the
cycle) and is not rebuilt as a ripple chain. The selects and the halving
decision are copied for each 16-bit field.

5. What would consume it
========================

The items below have taken margin from the add stage, each with the run
that measured it.

=====================================================  ===========================  ==================
Item                                                   Figure                       Run
=====================================================  ===========================  ==================
Another synthesis and repair of the same bank RTL      worst +222.2 ps at SS,       route_gates_3,
                                                       against +251.7 and           route_full_7,
                                                       +188.8 ps                    route_full_6
Halving decision, bank 2 against bank 1                268.9 against 215.0 ps       route_gates_3
One select register and one halving net for 64 bits    361 ps, loop at -13.3 ps     synth_first_lanes8
Clock skew of the worst path after the common path     19.2 ps (24.6 ps at          route_gates_3,
                                                       release 1.0)                 route_full_7
=====================================================  ===========================  ==================

The carry out and halving decision is the largest stage on the forward and
read data paths (the halving figures above are those of each bank's worst
forward path), and its depth depends on the gates that synthesis and
repair choose. In route_full_6 it took 320.2 ps in bank 0, and that
layout's worst loop path (bank 0, ``select_read`` to ``write_data``) had
63 ps less than route_full_7's. In route_gates_3 the worst path is again a
select path. Its select register drives 17 loads (127.2 ps clock to
output) and its adder stage is six cells, which together cost 92.4 ps more
than the forward path up to the adder's output. At FF the write port's hold
(10.7 to 16.9 ps, against 12.6 to 15.4 ps at release 1.0) is what a later
hold repair or clock change would take first.

6. Estimates
============

The macros have a typical view only, with a 10% derate. Every figure of a
path that starts at a macro output or ends at a macro input rests on that
view and is an estimate: the read class hold at SS and FF, the macro read
and write port figures of sections 2 and 4, and the macro clock lead. The
other figures (every setup column and the forward and compare hold) are
timed from register to register on the kit's SS and FF cell views.
