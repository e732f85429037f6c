.. ===========================================================================
.. interface.rst : ports, registers and ordering rules
.. ===========================================================================

======================================
kamacite-dnr interface specification
======================================

The block has a pixel input stream and a pixel output stream on ``clk``, a
daisy-chained configuration ring on ``cfg_clk``, and scan. Every port is
registered at the block edge. This document gives what is seen at the ports,
in the ring registers and in the register groups on clock gates of their
own, completely enough to verify from.

The configuration field OUTPUT_RANGE in ring bit 30 (3.2) clamps the
output pixels to narrow-range YCbCr. With OUTPUT_RANGE clear, the block is
release 1.1 bit for bit at every port and in every captured bit. Releases
1.0 and 1.1 behave alike at every port and have no OUTPUT_RANGE, and
release 1.2 is the first with it.

1. Ports
========

The ports are listed in the table below.

=============  ====  =====  =========  =============================================
Port           Dir   Width  Clock      Function
=============  ====  =====  =========  =============================================
clk            in    1                 core clock, 1.2 GHz (833 ps)
rst_n          in    1                 core reset, active low, asynchronous input
cfg_clk        in    1                 ring clock, 100 MHz, asynchronous to clk
cfg_rst_n      in    1                 ring reset, active low, asynchronous input
in_valid       in    1      clk        input pixel valid
in_ready       out   1      clk        input pixel accepted when high with in_valid
in_data        in    64     clk        input pixel, see 2.1
out_valid      out   1      clk        output pixel valid
out_ready      in    1      clk        output pixel accepted when high with out_valid
out_data       out   32     clk        output pixel, see 2.2
ring_in        in    1      cfg_clk    serial ring data in
ring_shift     in    1      cfg_clk    shift the ring segment one bit
ring_capture   in    1      cfg_clk    load the segment from the registers
ring_update    in    1      cfg_clk    copy the segment into the registers
ring_out       out   1      cfg_clk    serial ring data out
scan_en        in    1                 scan shift enable and clock-gate test enable
scan_in        in    9                 scan chain inputs
scan_out       out   9                 scan chain outputs
=============  ====  =====  =========  =============================================

The rules of this document hold in functional mode with ``clk`` at most
1.2 GHz and at least twice the frequency of ``cfg_clk``, and ``cfg_clk`` at
most 100 MHz.

Chains 0 to 7 are on ``clk`` and chain 8 on ``cfg_clk``. ``scan_en`` is low
in functional operation. The chains are stitched in the layout, so in the
RTL ``scan_out`` is held low and ``scan_in`` is unread.

2. Pixel streams
================

Both streams transfer a pixel at a rising edge of ``clk`` with ``valid`` and
``ready`` both high. ``valid`` never waits for ``ready``, and a source holds
its pixel and keeps ``valid`` high until it is taken.

2.1 Input pixel
---------------

The input pixel is packed as follows.

=========  =====  ==========================================================
Bits       Name   Content
=========  =====  ==========================================================
9:0        Y      luma, unsigned 10 bits
19:10      Cb     blue chroma, offset binary, neutral grey at 512
29:20      Cr     red chroma, offset binary, neutral grey at 512
39:30      G      near-infrared guide, unsigned 10 bits
40         FIRST  first pixel of a stripe
63:41             reserved, ignored
=========  =====  ==========================================================

A stripe is H rows of 40 pixels in raster order, 40 x H pixels in all, with
H taken from the configuration applied when its first pixel is accepted.
The block frames stripes by counting pixels.

* After a core reset, the block accepts and discards pixels until one
  carries FIRST. That pixel starts the first stripe, so a source that keeps
  running across a core reset is framed correctly at its next stripe.
* Once framing has started, the pixel after the last of a stripe starts the
  next stripe, whatever its FIRST bit. A FIRST bit that disagrees with the
  count (set on a pixel that is not a stripe's first, or clear on one that
  is) sets the sticky status bit FRAME_ERROR and does not change framing.

2.2 Output pixel
----------------

The output pixel is packed as follows.

=========  =====  ==========================================================
Bits       Name   Content
=========  =====  ==========================================================
9:0        Y      filtered luma
19:10      Cb     filtered blue chroma, offset binary
29:20      Cr     filtered red chroma, offset binary
30         FIRST  first output pixel of a stripe (row 0, output column 0)
31         LAST   last output pixel of a stripe (row H-1, output column 31)
=========  =====  ==========================================================

The output of a stripe is its 32 x H output pixels (input columns 4 to 35)
in raster order, exactly as the reference model computes them. Stripes
leave in the order they arrived. The last rows of a stripe leave without
waiting for further input.

Each channel is a rounded quotient saturated to 10 bits (block
specification, section 1.7). A stripe that starts with OUTPUT_RANGE set
has every channel of every output pixel clamped after that saturation to
the 10-bit quantization levels of narrow-range YCbCr given in
Recommendation ITU-R BT.709, part 2, section 6 (digital representation,
quantization levels). A value below the lower bound leaves as the lower
bound, and a value above the upper bound as the upper bound. The ranges are
given below.

=========  =================  =================
Channel    OUTPUT_RANGE = 0   OUTPUT_RANGE = 1
=========  =================  =================
Y          0 to 1023          64 to 940
Cb, Cr     0 to 1023          64 to 960
=========  =================  =================

A stripe takes OUTPUT_RANGE with its height at its first pixel (3.3), and
every output pixel of the stripe uses that value, so a change never splits
a stripe. The clamp changes neither FIRST and LAST nor the order, latency
and flow control of the output stream.

2.3 Flow control
----------------

``in_ready`` is a register. At each rising edge of ``clk`` it takes its next
value from the state before the edge and from whether the edge takes a
pixel. It is low after an edge before which any of the following holds:

* The core is in reset, so that the reset acts at the edge (section 4).
* Since the last core reset, the clear sweep has not ended or the
  configuration from the fresh transfer has not been applied. At the apply
  edge it has not yet been applied, so ``in_ready`` rises at the earliest
  at the edge after it.
* Both stripe-table entries hold stripes in flight, and the next pixel,
  counted after any pixel that the edge takes, would start a third stripe.
* Four accepted pixels wait in the input queue, or three wait and
  ``in_ready`` is high, whether or not ``in_valid`` is high.

It is high after every other edge, so it rises one cycle after the last of
these conditions has ended.

Accepted pixels wait in the input queue until the input unit takes them
into a line-buffer word. A pixel waits while the line-buffer row that it
goes to is still in use, and a pixel that completes a word waits while the
previous word for that memory still waits for its port (block
specification, section 2.4). At most four pixels wait, the one in the port
register included. Pixels that are discarded before framing starts (2.1)
do not wait.

A stripe holds its stripe-table entry from the edge after the one that
takes its first pixel to the edge after the one that takes its LAST output
pixel. For the first pixel of a third stripe, ``in_ready`` therefore rises
at the earliest at the second edge after the one that takes the older
stripe's LAST output pixel.

``out_valid`` is low in reset and rises for each final pixel. Within a
stripe the block sustains one reference block every 24 cycles, which is
2 x 32 output pixels every 384 cycles, when the input is offered
continuously and ``out_ready`` stays high. Under the same conditions a
stripe of H rows takes 24 x 16 x (H/2 - 1) + 528 cycles, because a
stripe's first rows are written only after the previous stripe has left
the gather, and its first stack waits for the previous stripe's drain
(block specification, sections 2.4 and 2.8).

3. Configuration ring
=====================

3.1 Segment and operations
--------------------------

The ring segment is a 32-bit shift register on ``cfg_clk``. At each rising
edge of ``cfg_clk`` the three controls act on the values that the segment
and the registers held before the edge:

==============  =============================================================
Control         Effect at the edge
==============  =============================================================
ring_shift      segment <= {ring_in, segment[31:1]}
ring_capture    segment <= the capture value (3.2), and wins over ring_shift
ring_update     registers <= fields of the segment as it was before the edge
==============  =============================================================

``ring_out`` is segment bit 0, a flip-flop that changes only just after a
rising edge of ``cfg_clk``, so the next element of the ring samples it at the
following rising edge. The segment shifts out least significant bit first,
and a ring master shifts a 32-bit value in over 32 edges. ``ring_in`` and
the three controls are sampled directly by the segment's and the registers'
own flip-flops, which serve as the ring's port registers. An extra register
stage on them would make a daisy chain of identical blocks on shared
controls take each bit twice. Any two
or all three controls may be high in one cycle, with the effects above:
ring_update with ring_shift or ring_capture stores the segment's old value.

3.2 Registers
-------------

The segment's fields are listed below. Update writes the fields marked W.
Capture loads every field with the value shown.

======  ==============  ===  =======  ===================================================
Bits    Field           W    Reset    Function, and capture value
======  ==============  ===  =======  ===================================================
9:0     HALF_HEIGHT     W    540      H / 2. Update clamps it to 4..1023, so H is even
                                      and lies in 8..2046. Capture: the register
25:10   SIGMA2          W    1600     noise variance of a Walsh-Hadamard coefficient
                                      (16 x pixel variance). Capture: the register
26      CLEAR_STATUS    W    0        1 on update clears FRAME_ERROR and SUM_HALVED
                                      in the core. An update that a later update
                                      replaces before its transfer starts does not
                                      clear. Capture: 0
27      FRAME_ERROR          0        sticky: a FIRST bit disagreed with the count.
                                      Set at the ``clk`` edge after the one that
                                      accepts the pixel
28      SUM_HALVED           0        sticky: an aggregation sum was halved. Set
                                      before the first output pixel whose sums were
                                      halved leaves
29      CORE_READY           0        the core has applied a configuration since its
                                      last reset (stays high while a later update
                                      is in flight)
30      OUTPUT_RANGE    W    0        1 clamps the output pixels to narrow range
                                      (2.2). Capture: the register
31      reserved             0        capture: 0
======  ==============  ===  =======  ===================================================

Releases 1.0 and 1.1 reserve bits 31:30. Update ignores bit 30 there and
capture gives 0 in it, so a ring master that writes bit 30 as 0 sees the
same behaviour in every release.

A ring reset loads the segment with the reset values of HALF_HEIGHT and
SIGMA2 and zero elsewhere. The status bits are read from the core through
two-flop synchronizers, so capture shows them as they were 2 to 3
``cfg_clk`` edges earlier.

3.3 Configuration transfer
--------------------------

An update starts a transfer of HALF_HEIGHT, SIGMA2, CLEAR_STATUS and
OUTPUT_RANGE to the core with a request and acknowledge handshake. The ring
holds the data stable from the request until the acknowledge has returned,
and the core applies it when it sees the request. An update during a transfer is kept and sent once the transfer
ends, so the core always ends with the last update. A ring master that
waits 10 ``cfg_clk`` periods after an update, or reads CORE_READY, can rely
on it.

With no transfer in flight, the handshake takes the edges below. The update
edge is the ``cfg_clk`` edge that samples ``ring_update``, and core edges are
counted from the first ``clk`` edge after the request rises, which is the
request's first synchronizer edge.

=====================================  ===========================================
Edge                                   Event
=====================================  ===========================================
update edge                            ring registers load, a transfer is pending
next ``cfg_clk`` edge                  data held, request rises
core edge 0                            first synchronizer stage takes the request
core edge 1                            synchronized request high
core edge 2 (apply edge)               configuration applied, acknowledge rises
core edge 3                            first edge with the acknowledge high
2nd ``cfg_clk`` edge after edge 2      ring's synchronized acknowledge high
next ``cfg_clk`` edge                  request falls
3rd core edge after that               acknowledge falls
2nd ``cfg_clk`` edge after that        ring's synchronized acknowledge low, done
=====================================  ===========================================

The apply edge therefore falls one ``cfg_clk`` period plus 2 to 3 ``clk``
periods after the update edge, and the whole handshake takes about 6
``cfg_clk`` periods.
The applied configuration takes effect at the next stripe's first pixel
(2.1). A transfer that completes in the cycle in which a first pixel is
accepted is seen from the following stripe on. OUTPUT_RANGE takes effect
in the same way, and each stripe keeps the value it started with to its
last pixel (2.2).

After a core reset the core raises a configuration-needed level, and the
ring answers with a transfer of its current registers. The ring raises the
request of this transfer at the first ``cfg_clk`` edge that finds its own
reset, the synchronized core reset and the synchronized acknowledge all low.
CORE_READY is set in the core at the apply edge of this transfer.

4. Resets
=========

Both resets are active low and asynchronous at the pin, and each passes a
two-flop synchronizer in its own domain. The synchronized resets act
synchronously.

===========  ==============================================================
Reset        Effect
===========  ==============================================================
rst_n        Clears the whole datapath, the stripe table, every valid flag
             and the status bits. in_ready and out_valid fall. A pixel
             taken at the edge at which the reset acts is discarded with
             the datapath. The ring registers are kept. Any configuration
             transfer in flight is abandoned on both sides. After the
             reset, the aggregation sums are swept to zero and a fresh
             configuration transfer runs. in_ready stays low until the
             clear sweep has ended and the configuration from the fresh
             transfer has been applied. Framing restarts at the next pixel
             with FIRST.
cfg_rst_n    Returns the ring registers and the segment to their reset values
             and abandons any transfer in flight on both sides. The
             configuration that the core has applied, and the traffic, are
             kept. If the core is waiting for a configuration, the ring
             answers once its reset ends, with its reset values.
Both         As rst_n, with the ring registers at their reset values.
===========  ==============================================================

Each reset acts first on the third edge of its own clock after its pin
falls, because the first two edges pass the synchronizer. The other domain
sees it through a second two-flop synchronizer, as listed below.

===========  =================================  ===========================================
Reset        Own domain acts on                 Other domain acts on
===========  =================================  ===========================================
rst_n        3rd ``clk`` edge after the pin     3rd ``cfg_clk`` edge after the core's
             falls                              synchronized reset rises (2nd ``clk`` edge)
cfg_rst_n    3rd ``cfg_clk`` edge after the     3rd ``clk`` edge after the ring's
             pin falls                          synchronized reset rises (2nd ``cfg_clk``
                                                edge)
===========  =================================  ===========================================

The request and the ring's synchronized reset pass synchronizers of the
same depth into the core, so a ring reset never acts on core edges 0 and 1
of a transfer (3.3). Its earliest action on a transfer is at the apply
edge, which it blocks, when its synchronized reset rises on the edge that
raises the request. With ``cfg_rst_n`` falling after the update edge, it
acts in the core one ``cfg_clk`` period later, after the apply edge.

OUTPUT_RANGE has a copy in each place that the configuration passes
through. Each reset acts on the copies as listed below.

=========================  =======  ==================================  ====================
Copy                       Clock    rst_n                               cfg_rst_n
=========================  =======  ==================================  ====================
Segment bit 30             cfg_clk  kept                                0
Ring register              cfg_clk  kept                                0
Transfer data              cfg_clk  kept                                kept
Applied configuration      clk      0, then the ring register's value   kept
                                    from the transfer that follows
Stripe-table entries       clk      0 (both entries)                    kept
=========================  =======  ==================================  ====================

After a core reset the applied copy holds the ring register's value before
``in_ready`` rises, so the first stripe is clamped as the ring is set. After
a ring reset alone the core keeps clamping with the value it applied last,
while capture shows OUTPUT_RANGE = 0, until the next update is applied.
HALF_HEIGHT and SIGMA2 behave the same way.

The minimum lengths cover both synchronizers, the other domain's
synchronizer of the reset, the handshake's clearing and the clock gate's
latch:

===========  =============================================================
Reset        Minimum low time
===========  =============================================================
rst_n        4 cfg_clk periods and 8 clk periods, whichever is longer
cfg_rst_n    4 cfg_clk periods and 8 clk periods, whichever is longer
===========  =============================================================

After ``cfg_rst_n`` rises, the ring master waits 4 ``cfg_clk`` cycles before
its first ring operation, because the synchronized reset is still active for
up to 3 edges. A pixel offered in the first cycle after ``rst_n`` rises is
not accepted (in_ready is still low), and is accepted once in_ready rises
if it carries FIRST.

5. Register groups and clock gates
==================================

Registers that load together on one strobe are clocked by a register-group
gate of their own, and the other registers of a unit by its unit gate or by
the root clock. The block specification (section 2.11) gives each gate's
strobe, qualifier and width. A group's registers keep their value except at
an edge at which its gate is open. A group gate is open at the edge that
ends a cycle t when its ``strobe_next`` of cycle t-1 and its qualifier in
cycle t are both high, at every edge while the core's synchronized reset is
active, and at every edge while ``scan_en`` is high.

The group gates, their registers and what a core reset and a stall do to
them are listed below. A ring reset does not act on any group gate, because
every one is on ``clk``.

=======================================================  ==============================  ====================  ====================
Gate                                                     Registers                       Core reset            Stall
=======================================================  ==============================  ====================  ====================
u_input.g_table_entry[e].u_gate                          stripe-table entry e            cleared               not on the beat
                                                         (table_half_height,
                                                         table_sigma2 and
                                                         table_output_range)
u_input.u_consume_gate                                   consumer position (consume_*)   cleared               not on the beat
u_input.u_guide_word_gate                                pending guide word with its     loaded                not on the beat
                                                         address and last flag
u_input.u_color_assembly_gate                            color_assembly                  loaded                not on the beat
u_input.u_color_word_gate                                pending color word with its     loaded                not on the beat
                                                         bank, address and last flag
u_match.u_shift_gate                                     extraction setup, window        setup cleared,        not on the beat
                                                         positions 0 and 1               window loaded
u_match.u_change_gate                                    row-pair positions of window    cleared               not on the beat
                                                         and shadow
u_match.u_move_gate                                      window positions 2 to 12        loaded                not on the beat
u_match.u_read_word_gate                                 read_word                       loaded                not on the beat
u_match.u_shadow_top_gate                                shadow rows 0 to 3              loaded                not on the beat
u_match.g_shadow_row[r].g_shadow_word[w].u_gate          shadow row r, pixels 5w to      loaded                not on the beat
                                                         5w+4
u_match.u_difference_gate                                difference stage                loaded                not on the beat
u_match.u_partial_gate                                   row-sum stage                   loaded                not on the beat
u_match.u_sum_gate                                       SAD stage                       loaded                not on the beat
u_match.u_ordered_gate                                   ordered candidates              loaded                not on the beat
u_match.u_top3_gate                                      best three so far               loaded                not on the beat
u_match.g_final[b].u_gate                                final indices of bank b         loaded                not on the beat
u_match.u_result_gate                                    result_tag, result_ref_x,       cleared               not on the beat
                                                         result_ref_y, result_block_x,
                                                         result_block_y
u_match.g_result_block[b].u_gate                         result_guide of block b         loaded                not on the beat
u_gather.u_work_gate                                     work_tag, work_ref_x,           fields cleared,       held
                                                         work_ref_y, work_block_x,       guide and slots
                                                         work_block_y, work_guide, work  loaded
                                                         slots
u_gather.u_bank_gate                                     bank_word                       loaded                no load in BEAT-1
u_gather.g_stage_block[b].g_stage_pixel[p].u_stage_gate  staging, column p of block b    loaded                no load in BEAT-1
u_gather.u_handoff_gate                                  fg_tag, fg_ref_x, fg_ref_y,     fields cleared,       held
                                                         fg_block_x, fg_block_y,         fg_guide and
                                                         fg_guide, fg_color              fg_color loaded
u_forward.u_hold_gate                                    color_hold                      loaded                held
u_shrink.g_store_gate[j].u_store_gate                    weight_store pair j             loaded                no load in BEAT-1
u_shrink.u_sum_gate                                      square_sum                      loaded                held, the term of
                                                                                                               cycle BEAT-1 added
                                                                                                               once
u_inverse.u_beat_gate                                    fields_second, fields_third,    loaded                held
                                                         weight_third, ma_tag,
                                                         ma_ref_x, ma_ref_y,
                                                         ma_block_x, ma_block_y,
                                                         ma_weight, ma_pixel
u_inverse.u_level_gate                                   level_low                       loaded                no load in BEAT-1
u_inverse.u_blocks_low_gate                              block_coefficient 0 and 1       loaded                no load in BEAT-1
u_inverse.u_blocks_high_gate                             block_coefficient 2 and 3       loaded                no load in BEAT-1
u_normalize.g_queue[s].u_slot_gate                       queue entry s                   loaded                not on the beat
=======================================================  ==============================  ====================  ====================

In the Core reset column, cleared registers are 0 after the reset, and
loaded registers take their input at every edge of the reset, so their
value afterwards is not specified. Loaded registers hold data only, and no
flag marks them valid before their group has loaded again. The strobe
flip-flops are cleared by the reset, so no group gate is open at the first
edge after the core reset ends. The group gates open on the synchronized
reset itself, as the unit gates do, so the minimum reset lengths of section
4 hold unchanged.

A stall is a beat held by aggregation. ``agg_stall`` is high in the last
cycle of a beat, BEAT-1, which then repeats with ``beat_last`` low (block
specification, section 2.2). In the Stall column, a held group does not load
while the beat is held and loads at the edge at which ``beat_last`` rises,
as it would have without the stall. A group marked no load in BEAT-1 never
loads in the last cycle of a beat, so a stall does not reach it. The input
unit, the matcher and the normalizer do not run on the beat, and a stall
does not enter their gates' enables.

The clear sweep after a core reset opens no group gate, and no register on
a group gate takes part in it. The sweep writes the aggregation sums through
the aggregation unit gate, which is open for the whole sweep.

While ``scan_en`` is high every clock gate is open through its test enable.
Every flip-flop then shifts at every edge of its root clock, the strobe
flip-flops of the group gates included.

Four register groups have a gate of their own whose enable is formed in the
cycle itself. They are listed below.

=========================  ==========================  ========================  ==============  ============
Gate                       Registers                   Loads when                Core reset      Ring reset
=========================  ==========================  ========================  ==============  ============
u_normalize.u_stripe_gate  stripe_height,              a stack starts while no   loaded          not affected
                           last_reference_row,         stripe is active
                           last_row
u_ring.u_update_gate       HALF_HEIGHT, SIGMA2,        ring_update               not affected    reset values
                           CLEAR_STATUS and
                           OUTPUT_RANGE registers
u_ring.u_transfer_gate     transfer data               a transfer starts         kept            kept
u_ring.u_apply_gate        applied configuration       the core applies a        540, 1600       kept
                           (H/2, sigma2 and            transfer                  and 0
                           OUTPUT_RANGE)
=========================  ==========================  ========================  ==============  ============

The gates of the stripe geometry and the applied configuration are open at
every edge of the core reset, and the gate of the ring registers at every
edge of the ring reset. The transfer data has no reset, and its gate stays
shut through a reset of either side, so it keeps its value while the core
may be taking it in the configuration transfer. None of the four sees a stall or the clear
sweep, and all four are open while ``scan_en`` is high.

6. Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is as
follows.

=====================================================  =====================================================
Case                                                   Outcome
=====================================================  =====================================================
Aggregation updates to one pixel 1, 2, 3 or 4 cycles   Each update adds to the sum that includes every
apart, or from all four blocks of a stack              earlier update (forwarding). The result equals
                                                       applying them one at a time in stack and block order.
Normalizer drain against read-modify-write on a bank   Never on one address: a drained row gets no more
                                                       updates. On the port, aggregation has fixed cycles
                                                       and the normalizer takes the free ones.
Line-buffer write against a read                       Never on one address (2.4 of the block
                                                       specification). On the port the read wins and the
                                                       write waits.
ring_shift, ring_capture and ring_update in one cycle  As 3.1: capture wins over shift, update stores the
                                                       segment as it was before the edge.
Configuration transfer against a stripe's first pixel  The stripe takes the configuration applied before
                                                       the edge that accepts its first pixel.
Update during a transfer                               Kept and sent after it; the last update wins.
OUTPUT_RANGE changed by an update during a transfer    The transfer in flight keeps its data, and the
                                                       new value goes in the next transfer. A stripe
                                                       that starts before that transfer is applied does
                                                       not see the new value. The core ends with the
                                                       last value written.
OUTPUT_RANGE changed between two stripes in flight     Each output pixel is clamped by the entry of its
                                                       own stripe. The older stripe keeps its value to
                                                       its LAST pixel, and the newer one has its own
                                                       from its FIRST pixel on.
rst_n against traffic                                  As section 4; stripe framing restarts at FIRST.
rst_n against a configuration transfer                 The transfer is abandoned on both sides and a fresh
                                                       one follows the reset.
cfg_rst_n against a configuration transfer             The transfer is abandoned on both sides; the core
                                                       keeps the configuration it applied last.
Third stripe against the stripe table                  The third stripe's first pixel waits (in_ready low)
                                                       until the older stripe's last pixel has left.
=====================================================  =====================================================
