.. ===========================================================================
.. specification.rst : kamacite-dnr block specification
.. ===========================================================================

======================================
kamacite-dnr block specification
======================================

kamacite-dnr is the cross-spectral block-matching denoiser of the
dual-sensor camera SoC. It cleans 10-bit YCbCr 4:4:4 video from the color
sensor, using the 10-bit near-infrared image of the monochrome sensor as the
guide. Matching, Wiener weights and stack weights are computed on the guide
only, and the color stack is filtered with them. The block is hardened as one
flat ASAP7 macro clocked at 1.2 GHz (833 ps), with ten SRAM macros. Releases
1.0 to 1.2 ran the same function at 1.0 GHz.

Ports, ring registers, reset behaviour and every ordering rule that is
visible at the block boundary are given in the interface specification
(kamacite-dnr interface specification). This document gives the function,
the arithmetic that defines bit-exact results, the micro-architecture, the
memories, the clocking and the floorplan.

The ring field OUTPUT_RANGE clamps the output to narrow-range YCbCr when it
is set. With the field clear, the block computes exactly what release 1.1
did. The field first shipped in release 1.2 as an ECO on the routed layout
of release 1.1, and its RTL has been part of the sources since.

1. Function
===========

1.1 Stripes and blocks
----------------------

Pixels arrive in vertical stripes of 40 columns and H rows in raster
order. Columns 4 to 35 are the stripe's 32 output columns, and columns 0 to
3 and 36 to 39 are overlap shared with the neighbouring stripes. H is even
and lies between 8 and 2046. The output is the stripe's 32 x H output
pixels in raster order.

Reference blocks are 4 x 4 pixels with their top-left corner at
x = 4, 6, ..., 34 and y = 0, 2, ..., H-4. A stripe therefore has 16
reference blocks per row pair and 16 x (H/2 - 1) in all. They are processed
in raster order (y, then x). One reference block and its matches form a
stack.

1.2 Matching
------------

Candidates are the 64 blocks at offsets dx, dy in -4..+3 from the reference
block. The raster index of a candidate is n = 8 (dy + 4) + (dx + 4), so the
reference block itself has n = 36. A candidate is valid when its block lies
inside the stripe, that is 0 <= x + dx, x + dx + 3 <= 39, 0 <= y + dy and
y + dy + 3 <= H - 1. Its score is the sum of absolute differences (SAD) of
its 16 guide pixels against the reference block's 16 guide pixels.

The stack holds four blocks. Block 0 is the reference block. Blocks 1 to 3
are the three valid candidates other than the reference with the smallest
(SAD, n), compared first by SAD and then by raster index. Every reference
block has at least 28 valid candidates (7 x 4 at x = 34 and y = 0), so the
stack is always full.

1.3 Forward transform
---------------------

The forward transform runs on the guide stack and on each color channel
(Y, Cb, Cr) of the color stack. Cb and Cr are offset binary with neutral
grey at 512, so 512 is subtracted from them before the transform and added
back after the inverse. Y and the guide are used as they are.

For each block, the 4 x 4 pixels P[i][j] (row i, column j) are transformed
by an unnormalized Walsh-Hadamard transform in natural order:

    T[u][v] = sum over i, j of h(u, i) h(v, j) P[i][j]

where h(u, i) = +1 when u AND i has an even number of one bits, and -1
otherwise. The coefficient index is k = 4u + v.

The four blocks' coefficients of one index k, a = T0[k], b = T1[k],
c = T2[k], d = T3[k], then pass a 4-point Haar transform in integer lifting
form, where >>> is an arithmetic shift (floor division by two):

=========  ================================  ==========================
Output h   Value                             Meaning
=========  ================================  ==========================
2          d1 = a - b                        first-level difference
3          d2 = c - d                        first-level difference
1          d3 = s1 - s2                      second-level difference
0          s3 = s2 + (d3 >>> 1)              average
=========  ================================  ==========================

with s1 = b + (d1 >>> 1) and s2 = d + (d2 >>> 1). The transform of a stack
is the array X[h][k], 64 coefficients for the guide (written G[h][k]) and 64
for each color channel. Every value fits a 16-bit two's complement
coefficient: a 4 x 4 transform reaches 16 x 1023 = 16,368 and a
first-level difference 32,736.

1.4 Shrink
----------

Each of the 64 guide coefficients gives a Wiener weight W[h][k], unsigned
Q0.10, which scales the coefficient of the same h and k in all three color
channels. The lifting Haar is not normalized, so its outputs carry different
noise. With sigma2 the noise variance of a Walsh-Hadamard coefficient (the
ring register, 16 times the pixel noise variance), the variance used for
each Haar output is:

=====  ===========================  ==================
h      Noise variance sigma2_h      Derivation
=====  ===========================  ==================
0      sigma2 >> 2                  average of four
1      sigma2                       difference of two averages of two
2, 3   2 sigma2                     difference of two blocks
=====  ===========================  ==================

W = G^2 / (G^2 + sigma2_h) is computed with the 256-entry reciprocal table
RECIP[i] = floor((2^18 + 256 + i) / (512 + 2 i)), which is 2^17 / (256 + i)
rounded half up, and lies in 257..512. For a non-zero value D, let
p = floor(log2 D) and let m be D normalized to nine bits,
m = D >> (p - 8) for p >= 8 and m = D << (8 - p) otherwise, so that
256 <= m <= 511. Then RECIP[m - 256] approximates 2^(17) / m.

===================  ==============================================
Case                 Wiener weight W
===================  ==============================================
D = G^2 + sigma2_h   D, unsigned, at most 31 bits
D = 0                1023 (a zero guide with zero noise is kept)
p = 0                min(1023, 2 G^2 R)
p >= 1               min(1023, (2 G^2 R + 2^(p-1)) >> p)
===================  ==============================================

where R = RECIP[m - 256]. The scaled coefficient of each color channel is
X' = (X W + 512) >>> 10, a product rounded half up.

The stack weight w is the reciprocal of S, the sum of W^2 over the 64
guide coefficients (S < 2^26). It is unsigned Q0.10 and lies between 16 and
1023:

=================  ==================================================
Case               Stack weight w
=================  ==================================================
S = 0              1023
p <= 21            min(1023, R << (21 - p))
p >= 22            min(1023, (R + 2^(p-22)) >> (p - 21))
=================  ==================================================

with p and R found from S as for D. One sigma2 serves all three channels, so
one W array and one stack weight serve a stack.

1.5 Inverse transform
---------------------

For each channel and index k, with s3 = X'[0][k], d3 = X'[1][k],
d1 = X'[2][k] and d2 = X'[3][k], the inverse lifting Haar gives the four
blocks' coefficients:

    s2 = s3 - (d3 >>> 1),  s1 = d3 + s2
    T3 = s2 - (d2 >>> 1),  T2 = d2 + T3
    T1 = s1 - (d1 >>> 1),  T0 = d1 + T1

Each block's coefficients then pass the inverse Walsh-Hadamard transform,
rounded half up:

    P'[i][j] = (sum over u, v of h(u, i) h(v, j) T[u][v] + 8) >>> 4

512 is added back to Cb and Cr, and every result v is clamped to 0..1023.
The inverse is computed exactly. The lifting outputs stay within 18 bits
signed and the transform sums within 22 bits signed, so those are the
datapath widths.

1.6 Aggregation
---------------

Each output pixel has a word of four unsigned 16-bit sums: the weight sum and
the Y, Cb and Cr numerators. A block pixel at stripe column col and row r
contributes to output pixel (r, col - 4) when 4 <= col <= 35, and is
dropped otherwise. Its contribution is the stack weight w to the weight sum
and n = (w v + 8) >> 4 to each numerator, a product rounded half up that is
at most 65,408.

The four 17-bit results are formed. When none of them reaches 2^16 they are
stored. When any one does, all four are stored halved (shifted right by
one), which keeps their ratios, and the sticky status bit SUM_HALVED is set.

Contributions reach a pixel in a fixed order: stacks in processing order,
and within a stack blocks 0 to 3. Halving makes the result depend on that
order, so the reference model applies them in the same order.

1.7 Normalizer
--------------

Output row y is final once reference row
r_f(y) = min(2 floor((y + 4) / 2), H - 4) has left aggregation. Each channel
of a final pixel is

    out = min(1023, floor((32 n + s) / (2 s)))

where n is the numerator and s the weight sum, that is n x 16 / s rounded
half up and saturated to 10 bits. Every output pixel is covered by its own
reference blocks, and the reference block always ranks first, so s is never
zero. Reading an entry clears it to zero for the row that next uses its
slot.

When the stripe's OUTPUT_RANGE is set, each channel is then clamped to
narrow range,

    out' = min(high, max(64, out))

with high = 940 for Y and 960 for Cb and Cr (interface specification,
section 2.2). With OUTPUT_RANGE clear, out' = out.

1.8 Accuracy
------------

The reference model reports the error of the bit-exact result against a
floating-point version of the same algorithm (real-valued W, stack weight,
numerators and division, no halving). The error bound is set by the Q0.10
weights, the 2^4 numerator scale and the halving. The figures stand in the
model's report (run the model's accuracy target) and are not a pass limit of
the block.

2. Micro-architecture
=====================

2.1 Units
---------

The pipeline runs west to east. Each unit is one module.

=================  =============  ================================================
Unit               Module         Function
=================  =============  ================================================
Input              dnr_input      port registers, stripe framing, stripe table,
                                  line-buffer writes, ``in_ready``
Matcher            dnr_match      guide window, SAD of 4 candidates a cycle,
                                  best four, guide blocks
Gather             dnr_gather     color block reads, stack staging, stack handoff
Forward            dnr_forward    Walsh-Hadamard and lifting Haar, LANES color
                                  lanes and 4 guide lanes
Shrink             dnr_shrink     Wiener weights, coefficient scaling, stack weight
Stack buffer       dnr_stack      stack SRAM writes and reads in inverse order
Inverse            dnr_inverse    inverse Haar, inverse Walsh-Hadamard, clamp,
                                  pixel staging
Aggregate          dnr_aggregate  weighting, four banks of read-modify-write with
                                  forwarding, clear sweep
Normalize          dnr_normalize  row finality, drain, divide, output stream
Ring               dnr_ring       ring segment, configuration and status, crossings
Beat sequencer     dnr_beat       beat counter and stall
=================  =============  ================================================

SRAMs, clock gates and synchronizers sit behind the wrappers
``dnr_sram_sp``, ``dnr_sram_2p``, ``dnr_clock_gate`` and ``dnr_sync``.

2.2 Beats
---------

A beat is BEAT = 192 / LANES cycles, 24 at the built value LANES = 8. From
gather to aggregation the datapath advances as a whole, one stack per beat.
``dnr_beat`` counts ``beat_cycle`` from 0 to BEAT-1 and raises ``beat_last``
in the last cycle of a beat. Stage registers between units load at the
clock edge that ends a cycle with ``beat_last`` high (the beat edge).

Each of the five units that decode the beat (gather, forward, shrink, stack
and inverse) reads a copy of the counter of its own (``unit_cycle``), loaded
at the same edges as ``beat_cycle``, so that a unit's copy is placed among
its loads. At 833 ps one counter fanned out over the die left its decodes
77 ps short after placement. The forward transform also loads the add and
subtract selects of each block's row adders from the decode of the next
beat cycle, in registers of the block.

Aggregation is the only stage that can hold the pipeline. While
``agg_stall`` is high in cycle BEAT-1, ``beat_last`` stays low and
``beat_cycle`` stays at BEAT-1, so every unit idles with its stage registers
unchanged. A stack that enters a stage as a bubble carries valid = 0.

======  ======================  ===========================================
Beat    Stack s is in           Work
======  ======================  ===========================================
n       gather                  color reads into staging
n+1     forward, shrink         guide transform and weights, Y lanes
n+2     forward to inverse      Cb and Cr lanes, stack SRAM writes and reads
n+3     inverse                 inverse transform, staging
n+4     aggregate               weighting and read-modify-write
======  ======================  ===========================================

The matcher runs ahead of the beats. It holds one finished result, and the
gather takes it at a beat edge. Without a result the gather starts a bubble.

2.3 Stage handoffs
------------------

Stacks pass between the three groups of units on two registered buses,
which hold their value for a whole beat.

The gather's bus (prefix ``fg_``) carries the stack to the forward unit:

==================  =====  ====================================================
Signal              Bits   Content
==================  =====  ====================================================
fg_valid            1      the bus holds a stack this beat
fg_tag              1      stripe tag
fg_ref_x            6      reference x (4..34)
fg_ref_y            11     reference y (0..H-4)
fg_block_x          24     block b column at [6b+5:6b], 0..39
fg_block_y          44     block b row at [11b+10:11b]
fg_guide            640    guide pixel i of block b at [10(16b+i)+9 : 10(16b+i)]
fg_color            1920   channel c of pixel i of block b at
                           [30(16b+i)+10c+9 : 30(16b+i)+10c], Y, Cb, Cr
==================  =====  ====================================================

Pixel i of a block is row i / 4, column i mod 4 of the block. Block 0 is the
reference block, so fg_block_x[5:0] = fg_ref_x.

The inverse unit's bus (prefix ``ma_``) carries the filtered stack to
aggregation. It has the same valid, tag, reference and block fields, plus
``ma_weight`` (10 bits, the stack weight) and ``ma_pixel`` (1920 bits, the
clamped inverse output v in the layout of ``fg_color``).

2.4 Line buffers
----------------

The input unit writes the line buffers and the matcher and gather read them.
A reader always wins the port. A write waits in the input unit until a cycle
in which the port is free, and the pixel that completes the next word for
that memory waits in the input queue until then. The interface specification
(section 2.3) gives how the queue holds ``in_ready``. Reads never address a
row that is being written, because of the release rules below, so the order
of a read and a write in one cycle does not arise.

=======  =========================================  ===========================
Memory   Word                                       Address
=======  =========================================  ===========================
Guide    pixel 5w+i of the row at [10i+9:10i],      8 (row mod 16) + w, w = 0..7
         i = 0..4, bits 63:50 zero
Color    bank row mod 4, pixel 2w at [29:0] and     20 ((row / 4) mod 6) + w,
         2w+1 at [59:30] (Y, Cb, Cr from bit 0),    w = 0..19
         bits 63:60 zero
=======  =========================================  ===========================

The input writes row r of the current stripe into the guide buffer only
while the matcher works on the same stripe at reference row y_m with
r <= y_m + 11 (rows y_m - 4 to y_m + 8 are in use, including the next row
pair's window). It writes the color buffers only while the oldest stack
that still needs them (the matcher's held result or the stack being
gathered) is on the same stripe at reference row y_g with r <= y_g + 17.
A stripe's first rows are therefore written only after the previous stripe
has left the gather.

2.5 Matcher
-----------

The matcher keeps the guide window of the current row pair in registers and
fills a shadow window for the next row pair in the guide port's idle cycles,
so beats run back to back across row pairs. It scores 4 candidates a cycle,
64 in 16 cycles, ranks them, and hands the four blocks' offsets and guide
pixels to the gather. Its budget is 16 x 24 = 384 cycles per row pair.

2.6 Forward, shrink and stack buffer
------------------------------------

The forward unit transforms the guide stack on 4 guide lanes and the color
stack on LANES color lanes, one 16-bit coefficient per lane and cycle. The
shrink unit turns each guide coefficient into W as soon as it is formed and
scales the color coefficients of the same h and k, so the color lanes run
behind the guide lanes. It accumulates S and forms the stack weight at the
end of the beat.

The stack buffer is one 64 x 256 SRAM. A word holds the 16 coefficients
k = 0..15 of one channel c and Haar output h, coefficient k at
[16k+15:16k]. A stack uses 12 words (c = 0..2, h = 0..3), at address
12 q + 4 c + h in slot q, and two slots alternate. At 8 lanes the port is busy
in every cycle of a beat with 12 writes and 12 reads.

2.7 Inverse
-----------

The inverse unit reads each channel's four words back 4 cycles after they
are written, runs the inverse Haar and the inverse Walsh-Hadamard, clamps,
and builds one stack of pixels. A stack on the ``fg_`` bus in beat m is on
the ``ma_`` bus in beat m + 3. A pixel is complete only once all three channels are done,
so the staged stack is copied to the ``ma_`` bus at the beat edge.

2.8 Aggregation
---------------

The aggregation buffer holds 16 output rows of 32 pixels, row y in slot
y mod 16. Output pixel (y, x) lies in bank 2 (y mod 2) + (x mod 2) at
address 16 ((y mod 16) / 2) + x / 2. Every 2 x 2 quad of a block falls one
pixel in each bank, so the four banks take one quad a cycle with no
conflict.

A stack enters at the beat edge. The unit issues block 0's four quads, then
block 1's, block 2's and block 3's, one quad a cycle, 16 cycles, quads in
raster order inside a block. A pixel outside the output columns is issued
with its write disabled.

Each bank is a pipeline beside its macro: the read address is registered in
the first stage, the macro reads in the second, the 16-bit adds with their
carries run in the third, and the fourth writes. Read-to-write turnaround is
3 cycles. An update to the same pixel 1, 2 or 3 cycles after an earlier one
would read stale data (at 3 cycles its read falls on the edge of the
earlier write, which the macro leaves undefined). Each bank therefore keeps
the words of the add and write stages and the word written in the previous
cycle, with their addresses. The address compare runs one stage early and
registers the bypass select, so the add takes the newest matching word
instead of the macro's data. The loop is a register, a 16-bit add with its
carry, the halving select and a 4:1 mux back into the register. The adder is
a parallel-prefix Ling adder, as in the reference paper on an efficient
shift-add multiplier with a parallel prefix Ling adder (Section 4).

The loop carries no multicycle or false path. The project's own timing
script reports its worst setup and hold slack at each corner.

A stack at reference row y writes output rows y-4 to y+6, whose slots last
held rows y-20 to y-10. It may enter only once every row up to y-10 has been
drained (for a stack of a new stripe, once the previous stripe has been
drained completely). Until then ``agg_stall`` holds the beat.

2.9 Normalizer
--------------

The normalizer drains final rows in raster order, one pixel a cycle at most,
using the bank port cycles that aggregation leaves free (8 of 24 in a beat
on each bank). It divides with an exact pipelined divider, drives the
output stream, and clears each entry. When the stripe's last reference row
leaves aggregation, rows H-8 to H-1 become final at once and are drained
without waiting for more input. After the last pixel of a stripe the
normalizer frees the stripe's table entry.

The output range clamp sits between the divider and the result queue. Each divider result carries its stripe tag beside the FIRST
and LAST flags, and the tag selects the stripe-table entry whose
OUTPUT_RANGE bit enables the clamp. Three compare-and-select stages of 10
bits, one for each channel, act on the result on its way into its queue
entry. The clamp adds no register, so the queue, the output registers, the
flags and the output latency are those of the block without it.

The clamp is placed there because the divider ends in registers, with only
the saturating OR between them and the queue, so the path has slack. A
stripe's entry is freed only after its last pixel has left the output
registers, and every pixel of the stripe has passed the clamp before that,
so a later stripe that reuses the entry never reaches a pixel of the
earlier one.

Two output registers, each with a valid flag, stand between the queue and
the port. The queue fills them in turn while the one named by the fill
select is empty, and a read select chooses the one whose word, tag and
valid flag drive ``out_data``, ``out_tag`` and ``out_valid``. A transfer
clears the shown register's flag and moves the read select. A register
emptied by a transfer is refilled at the next edge, so a word can leave on
every cycle, and an idle stage shows a queued word one cycle after it was
written, as the single output register of release 1.2 did. The refill and
the queue's read pointer depend on registers only. ``out_ready`` arrives
500 ps into the 833 ps cycle, so it reaches only the read select, the two
valid flags and the stripe release, whose next values are formed from
registers for a transfer and for none. The stripe tag is taken whenever a
stripe's last word is shown, since it is read only with the release.
``in_ready`` and the port's valid register take ``in_valid`` in the same
way.

After a core reset the aggregation unit writes zero to all 512 entries
(128 cycles with the four banks in parallel) before ``in_ready`` can rise,
because the macros power up with random contents.

2.10 Stripe table
-----------------

The input unit latches the applied configuration (H/2, sigma2 and
OUTPUT_RANGE) at each stripe's first pixel into a two-entry stripe table, and each stack carries a
one-bit stripe tag. Each unit reads the entry of the stack that it holds,
so two stripes with different settings can be in flight at once. A
third stripe waits at the input until the normalizer frees the older entry.

Each entry holds ``table_output_range`` beside ``table_half_height`` and
``table_sigma2``. The input unit registers the
applied OUTPUT_RANGE with the other fields at each accepted pixel (bit 26 of
``port_config``) and writes it into the entry at the stripe's first pixel,
as it writes the height. The core reset clears it. The normalizer reads the
bit by the tag of each divider result (section 2.9), so the older stripe
keeps its setting while a newer one with another setting is already in the
pipeline.

2.11 Clock gating
-----------------

Clock gating has two levels. A unit gate clocks the registers that load in
every cycle while its unit holds work, such as the pipeline stages and the
macro port registers. A register-group gate clocks a group of registers that
load together on one strobe (a beat edge, a stage's take, a configuration
apply), so those registers need no hold multiplexer. Every gate is a
``dnr_clock_gate``, the wrapper of the kit's latch-based gate cell, and
takes its clock straight from ``clk`` or ``cfg_clk``. No gate is placed
behind another, so no clock passes two gates. The RTL has 91 gates: 9 unit
gates, 78 group gates and 4 gates of a single group with a combinational
enable.

The unit gates and the conditions that open them are listed below. Each is
also open while its domain's synchronized reset is active. The gather has
no unit gate, because each of its registers belongs to a group or is
clocked by ``clk`` itself.

=========================  =========  ==================================================
Gate                       Clock      Open while
=========================  =========  ==================================================
u_input.u_clock_gate       clk        in_ready or port_valid is high, the skid buffer
                                      holds a pixel, a line-buffer write is pending, or
                                      a line-buffer read or macro access is under way
u_match.u_clock_gate       clk        read3_valid (a guide word returns) or change (a
                                      row-pair change)
u_forward.u_clock_gate     clk        (fg_valid | second_beat) & ~beat_hold
u_shrink.u_clock_gate      clk        stack_enable = (fg_valid | second_beat) & ~beat_hold
u_stack.u_clock_gate       clk        (fg_valid | second_beat | third_beat) & ~beat_hold
u_inverse.u_clock_gate     clk        (fg_valid | second_beat | third_beat) & ~beat_hold
u_aggregate.u_clock_gate   clk        sweeping, issue, an issued or product quad, a busy
                                      bank, or drain_request
u_normalize.u_clock_gate   clk        outstanding != 0
u_ring.u_segment_gate      cfg_clk    ring_shift | ring_capture | ring_update
=========================  =========  ==================================================

A group gate (``dnr_group_gate``) holds a strobe flip-flop on the root
clock beside its gate cell. The flip-flop registers ``strobe_next``, which
the unit forms one cycle before the load, and the gate's enable is
``(strobe & qualifier) | reset | open``. The enable path therefore starts at
a flip-flop and meets the gate's setup at the gate's own early clock. A
group whose load is known a cycle ahead has its qualifier tied high. A group
that loads at the beat edge takes ``beat_last`` as its qualifier. Its strobe
comes from stack flags that change only at a beat edge, or from
``beat_cycle``, so it is known a cycle early, and ``beat_last``, which stays
low while ``agg_stall`` holds the beat, selects the edge. The ``open`` input
is tied low on all 78 gates, because the clear sweep writes only the
aggregation sums, whose port registers stay on the aggregation unit gate.

The group gates are listed below by unit, with the ``strobe_next`` that each
registers and the qualifier that each takes. The indices run over the
generate loops: e is the stripe-table entry, r and w the shadow row and
word, b the block or bank, p the pixel column, j the weight pair and s the
queue slot.

=======================================================  ==========================  ========  ============================  ============
Gate                                                     Registers                   Bits      strobe_next                   Qualifier
=======================================================  ==========================  ========  ============================  ============
u_input.g_table_entry[e].u_gate                          stripe-table entry e        2 x 27    ~reset                        stripe_start
                                                         (table_half_height,                                                 and new_tag
                                                         table_sigma2,                                                       = e
                                                         table_output_range)
u_input.u_consume_gate                                   consume_column, _row,       26        pop_next                      1
                                                         _phase, _word, _slot
u_input.u_guide_word_gate                                guide_pending_data,         58        pop_next &                    1
                                                         _address, _last                       guide_completes_next
u_input.u_color_assembly_gate                            color_assembly              30        pop_next &                    1
                                                                                               ~color_completes_next
u_input.u_color_word_gate                                color_pending_data, _bank,  70        pop_next &                    1
                                                         _address, _last                       color_completes_next
u_match.u_shift_gate                                     extraction setup            21 + 220  shift_next                    1
                                                         (score_bank, extract_*),
                                                         window positions 0 and 1
u_match.u_change_gate                                    window_tag, window_row,     24        change_next                   1
                                                         shadow_tag, shadow_row
u_match.u_move_gate                                      window positions 2 to 12    1,210     shift_next | change_next      1
u_match.u_read_word_gate                                 read_word                   50        read1_valid                   1
u_match.u_shadow_top_gate                                shadow rows 0 to 3          440       shadow_move_next              1
u_match.g_shadow_row[r].g_shadow_word[w].u_gate          shadow row r (4 to 10),     14 x 50   fill read of row r, word w    1
                                                         pixels 5w to 5w+4                     in read stage 2, and for r =
                                                                                               4 to 8 shadow_move_next
u_match.u_difference_gate                                difference,                 715       issue_next                    1
                                                         difference_sign, stage
                                                         fields
u_match.u_partial_gate                                   partial, stage fields       203       issue                         1
u_match.u_sum_gate                                       sum, stage fields           67        difference_valid              1
u_match.u_ordered_gate                                   ordered_*                   66        partial_valid                 1
u_match.u_top3_gate                                      top3_valid, top3_sad,       63        sum_valid                     1
                                                         top3_index
u_match.g_final[b].u_gate                                final_index of bank b       2 x 18    sum_valid & sum_last &        1
                                                                                               sum_bank = b
u_match.u_result_gate                                    result_tag, result_ref_x,   86        extraction step 0 next        1
                                                         _ref_y, _block_x, _block_y
u_match.g_result_block[b].u_gate                         result_guide of block b     4 x 160   extraction step b next        1
u_gather.u_work_gate                                     work_tag, work_ref_x,       750       ~reset                        result_take
                                                         _ref_y, _block_x,
                                                         _block_y, work_guide,
                                                         work_slot_low, _high
u_gather.u_bank_gate                                     bank_word                   240       read1_valid                   1
u_gather.g_stage_block[b].g_stage_pixel[p].u_stage_gate  staging, column p of block  16 x 120  read2_valid for block b and   1
                                                         b                                     the word of column p
u_gather.u_handoff_gate                                  fg_tag, fg_ref_x,           2,646     work_valid                    beat_last
                                                         fg_ref_y, fg_block_x,
                                                         fg_block_y, fg_guide,
                                                         fg_color
u_forward.u_hold_gate                                    color_hold (Cb and Cr)      1,280     fg_valid | second_beat        beat_last
u_shrink.g_store_gate[j].u_store_gate                    weight_store pair j         8 x 80    next beat_cycle = (2j + 12)   stack_enable
                                                                                               mod BEAT
u_shrink.u_sum_gate                                      square_sum                  26        next beat_cycle in 15 to      stack_enable
                                                                                               BEAT-1 or 0 to 6
u_inverse.u_beat_gate                                    fields_second,              2,198     unit_busy & (beat_cycle =     beat_last
                                                         fields_third,                         BEAT-2 | beat_hold)
                                                         weight_third, ma_tag,
                                                         ma_ref_x, ma_ref_y,
                                                         ma_block_x, ma_block_y,
                                                         ma_weight, ma_pixel
u_inverse.u_level_gate                                   level_low                   288       unit_busy, next phase 5       1
u_inverse.u_blocks_low_gate                              block_coefficient 0 and 1   576       unit_busy, next phase 6       1
u_inverse.u_blocks_high_gate                             block_coefficient 2 and 3   576       unit_busy, next phase 2       1
u_normalize.g_queue[s].u_slot_gate                       queue entry s               8 x 33    divided_valid_next & next     1
                                                                                               write slot = s
=======================================================  ==========================  ========  ============================  ============

Every ``strobe_next`` is low during the core reset. The phase of the inverse
unit is ``beat_cycle`` mod 8. The 78 group gates clock 16,183 register bits,
counted from the RTL: input 238, matcher 4,541, gather 5,556, forward 1,280,
shrink 666, inverse 3,638 and normalizer 264.

Four register groups are clocked by a plain ``dnr_clock_gate`` whose enable
is formed in the cycle itself, with no strobe flip-flop. They are listed
below.

=========================  ====================================  =====  ====================================
Gate                       Registers                             Bits   Enable
=========================  ====================================  =====  ====================================
u_normalize.u_stripe_gate  stripe_height, last_reference_row,    33     reset | (stack_start & ~stripe_active)
                           last_row
u_ring.u_update_gate       half_height, sigma2, clear_status,    28     ring_update | reset_ring
                           output_range (the ring registers)
u_ring.u_transfer_gate     transfer_data                         28     transfer_start
u_ring.u_apply_gate        config_half_height, config_sigma2,    27     reset | apply
                           config_output_range
=========================  ====================================  =====  ====================================

The gates depart from a strobe formed a cycle early where the load cannot be
known in time, or where a strobe flip-flop gains nothing:

* The gather's work group loads at the beat edge that takes the matcher's
  result. The matcher can raise ``result_valid`` in the cycle before that
  edge, so the take cannot be predicted a cycle early. The strobe is high
  whenever the core is out of reset, and ``result_take`` qualifies it in
  the cycle itself.
* The shrink's weight-store pairs and ``square_sum`` are qualified by
  ``stack_enable``, not by ``beat_last``, because their windows span the
  beat edge. Pair 6 is written in cycle 0 of the next beat and the sum
  accumulates from cycle 15 to cycle 6, while the stack flags change at the
  beat edge and are not known a cycle ahead of it. Their strobes carry the
  beat cycle alone, and every pair takes the same qualifier.
* The input unit's stripe-table gates take their enable from the port
  registers in the same cycle. The strobe is high whenever the core is out
  of reset, and ``stripe_start`` with the entry's tag qualifies it, so that
  no logic sits between the ports and a flip-flop.
* The normalizer's stripe geometry loads when a stack starts while no
  stripe is active. That condition is already the product of two registers
  (``stack_start`` and ``stripe_active``), so the gate takes it directly.
* The ring registers load at the ``cfg_clk`` edge that samples
  ``ring_update``, because the controls act at that edge (interface
  specification, section 3.1). A strobe registered a cycle early cannot be
  formed from a port, and a strobe flip-flop cleared by the ring reset would
  miss a legal update at the fourth ``cfg_clk`` edge after a ring reset.
* The transfer data loads at ``transfer_start``, which is formed from
  registers and synchronizer outputs. Its gate stays shut through a reset
  of either side (section 4).
* The applied configuration loads on ``apply``, which the synchronized
  request and the acknowledge register form. An early strobe would only
  repeat the acknowledge register.

Some registers that load on a strobe stay on their unit gate with hold
multiplexers. Groups under about 16 bits stay there, among them the
matcher's next columns (window positions 13 and 14) and word 2 of the
shadow, which load 10 bits at a time, the input unit's ``guide_assembly``,
the shrink's ``stack_weight`` (10 bits) and the aggregation's
``row_left_y`` (11 bits). The normalizer's two output registers (33 bits
each) stay there with hold multiplexers on their refill. The input unit's four skid-buffer entries (42 bits each) also stay
on the input unit gate with hold multiplexers, because their load follows
the pop of the same cycle, and an early strobe would lengthen the pop path,
the unit's tightest at synthesis. The line-buffer write data
(``guide_macro_data`` and ``color_macro_data``, 64 bits each) drive macro
pins, whose hold rests on the macro clock buffer tapped from the input unit
gate's tree, so they stay on that gate as well.

3. Memories
===========

Ten macros hold the buffers. The kit ships no behavioural model for
fakeram7_128x64 and fakeram7_64x256 and a model with the wrong ports for
fakeregfile_128x64, so the project has its own models of all three.

==================  =====  ===================  ===============================
Macro               Count  Use                  Organization
==================  =====  ===================  ===============================
fakeram7_128x64     1      guide rows           16 rows x 8 words, 5 pixels
fakeram7_128x64     4      color rows           6 rows x 20 words a bank,
                                                2 pixels a word
fakeram7_64x256     1      stack buffer         2 slots x 12 words
fakeregfile_128x64  4      aggregation sums     16 rows x 32 columns over 4 banks
==================  =====  ===================  ===============================

A read of the address written in the same cycle returns undefined data in
the models, and the design never depends on it. Every macro input comes
straight from a register and every macro output goes straight into one.
Each macro's clock is the gated clock of its unit.

4. Clocks, resets and modes
===========================

``clk`` (1.2 GHz, 833 ps) clocks the datapath and ``cfg_clk`` (100 MHz) the ring.
They are asynchronous. The crossings are:

=============================  ==========================  ===============
Crossing                       Scheme                      Direction
=============================  ==========================  ===============
configuration transfer         request and acknowledge,    ring to core
                               data held stable
configuration-needed level     two-flop synchronizer       core to ring
status bits (2)                two-flop synchronizer each  core to ring
core-ready level               two-flop synchronizer       core to ring
synchronized core reset        two-flop synchronizer       core to ring
synchronized ring reset        two-flop synchronizer       ring to core
=============================  ==========================  ===============

Registers are reset synchronously, because the kit's scan flip-flop has no
asynchronous reset, and registers that hold only data have no reset. Each
reset input passes a two-flop synchronizer in its own domain. Reset
behaviour and minimum lengths are in the interface specification.

The registers of OUTPUT_RANGE are listed below. Segment bit 30 is a
flip-flop of the ring segment, cleared by the ring reset. The field reaches
``clk`` as bit 27 of the held transfer data, inside the qualified crossing
above, and the core side takes it only on ``apply``, as it takes
HALF_HEIGHT, so it needs no synchronizer of its own.

=========================  =======  =======  =========================  ==========================
Register                   Unit     Clock    Gate                       Reset
=========================  =======  =======  =========================  ==========================
output_range               ring     cfg_clk  u_update_gate              ring reset, 0
transfer_data[27]          ring     cfg_clk  u_transfer_gate            none, gate shut through
                                                                        either reset
config_output_range        ring     clk      u_apply_gate               core reset, 0
port_config[26]            input    clk      unit gate                  none, data only
table_output_range[1:0]    input    clk      g_table_entry[e].u_gate    core reset, 0
=========================  =======  =======  =========================  ==========================

Clock gating has two levels, unit gates and register-group gates (section
2.11). Both sit on the root clock of their domain, and never one behind
another. A unit gate is open while its unit holds work, and a group gate at
the edges at which its group loads. The resets, the clear sweep, a stall at
the beat edge and scan shift act on each kind of gate as follows.

==================  ==========================  ==========================  ==============================
Event               Unit gates                  Group gates                 Gates with a combinational
                                                                            enable
==================  ==========================  ==========================  ==============================
Core reset          open (clk units)            open, strobe flip-flop      stripe geometry and applied
                                                cleared                     configuration open, transfer
                                                                            data shut, ring registers
                                                                            not affected
Ring reset          segment gate open, clk      not affected                ring registers open, transfer
                    units not affected                                      data and applied configuration
                                                                            shut
Clear sweep         aggregation gate open       not affected (open tied     not affected
                    throughout                  low)
Stall at the beat   forward, shrink, stack and  beat-edge groups, the       not affected
edge                inverse gates shut          gather's work group and
                                                the shrink's groups held
Scan shift          open                        open                        open
==================  ==========================  ==========================  ==============================

Every gate except the transfer-data gate is open while its domain's
synchronized reset is active, so the synchronous resets see clock edges. A
register without a reset on such a gate loads whatever its input holds in
each cycle of the reset. Such registers hold data only, and every flag that
marks them valid has a reset. The strobe flip-flops are cleared by the core
reset, so no group loads at the first edge after the reset ends.

The transfer data has no reset, and its gate stays shut through a reset of
either side, because the core may be taking that data in the qualified
crossing while the ring is reset. Its enable, ``transfer_start``, is low
while the ring reset or the synchronized core reset is active.

The clear sweep writes only the aggregation sums, through the aggregation
unit gate, which the sweep holds open. No register on a group gate takes
part in it.

While ``agg_stall`` holds the beat (section 2.2), ``beat_last`` stays low.
The groups qualified by ``beat_last`` (the gather's handoff, the forward
unit's color hold and the inverse unit's beat group) keep their strobe and
load at the edge at which ``beat_last`` rises. The gather's work group is
held through ``result_take``, and the shrink's weight stores and
``square_sum`` through ``stack_enable``, which is low in a held cycle. The
other group gates of the beat units never load in cycle BEAT-1, and the
input, matcher and normalizer gates do not see the stall.

In ``shift`` the tester runs both clocks at 100 MHz with ``scan_en`` high.
Chains 0 to 7 hold the ``clk`` flip-flops and chain 8 the ``cfg_clk``
flip-flops, so no chain crosses clocks. ``scan_en`` is the test enable of
all 91 clock gates, so every gated clock follows its root clock in shift,
and every flip-flop shifts, the strobe flip-flops of the group gates
included. There is no capture-mode constraint set.

A shift leaves every flip-flop holding scan data. Functional operation
starts again with both resets at their minimum length, with ``scan_en``
low and both clocks at their functional frequencies before the resets end.
The resets open every gate but the transfer-data gate and clear every
control register and strobe flip-flop, so the block needs nothing else to
leave shift mode. The project's four-state check runs a shift with
unknown scan data and unknown inputs, drops ``scan_en`` while ``clk`` is
high, resets both domains and passes a stripe.

5. Timing
=========

5.1 Budgets
-----------

At 833 ps the setup uncertainty takes 30 ps and 5% OCV about 40 ps.
The macros have only a typical view and carry a 10% derate, so a macro read
is about 240 ps and its setup about 55 ps. Every macro output goes straight
into a register and every macro input comes from one. Multipliers are split
across two stages.

Port budgets apply in ``func``, and the ring's in both modes:

=========  ===========  ============
Ports      Input delay  Output delay
=========  ===========  ============
in_*       400 ps       400 ps
out_*      500 ps       500 ps
ring_*     4.5 ns       4.5 ns
scan_*     4.5 ns       4.5 ns (shift only)
=========  ===========  ============

LVT is the base flavour. SLVT may be used for at most 32% of cells, counted
by the project's own script.

The block is one flat level with no hardened partition, so the sign-off
timing of the block is its flat timing, and no separate flat analysis
across levels is needed. The aggregation loop carries no exception, and
its worst setup and hold slack at each corner are reported by the
project's own loop report.

5.2 Clock tree
--------------

The tree builder buffers ``clk`` and ``cfg_clk`` from their ports with
LVT BUFx12f, BUFx8, BUFx6f and BUFx4f cells, and the clock gates are the
only other cells in the tree. While the tree is built the clock wires are
estimated with the resistance and capacitance of M5. They are routed on M4
to M7.

The fourteen macro clock pins are taken off their gates' nets before the
tree is built and are then hung on buffers of their own. Each buffer is
tapped from its gate's tree so that the macro is clocked about 20 ps ahead
of the mean arrival of the registers that talk to it, because the macros
need 50 ps of hold on every input. The clock pins of the four color banks
lie about 60 to 120 um from the input unit's gate, so their branches carry
feed buffers. The settings are listed below.

=======================  =========================  ==========================================
Setting                  Value                      Reason
=======================  =========================  ==========================================
MACRO_CLOCK_BUFFERS      BUFx12f, BUFx16f           a 25 fF macro clock pin takes about 60 ps
                                                    of slew at SS from BUFx6f and 85 ps from
                                                    BUFx4f
MACRO_CLOCK_LEAD         20 ps                      hold at the macro inputs
MACRO_CLOCK_FEED         BUFx12f                    drives the wire towards a far pin
MACRO_CLOCK_REACH        45 um                      longest wire of a branch, the feeds being
                                                    spaced evenly from the tap to the buffer
MACRO_CLOCK_SLEW         45 ps at SS, estimated     a tap over it is taken only when none stays
                         wires                      under it, and the estimate read up to
                                                    16 ps above extraction on these branches
=======================  =========================  ==========================================

Every pin of both trees (buffers, feeds, gates, register and macro clock
pins) must see at most 60 ps of slew at SS, TT and FF in both modes, and
the constraints set that limit on every clock path. Every register that
captures from or launches to an ``in_*`` or ``out_*`` port must be clocked
within 5% of the functional period (41.7 ps at 833 ps) of the mean arrival
of the registers of ``clk``, since the sign-off counts the port budgets
from that mean.

The project's clock report checks both on the final layout, in one
session for each corner and mode, with the SPEF of the hand-off views. The
typical corner reads the slow corner's SPEF, because the kit has one set of
extraction rules and the two files differ only in rounding. The report
walks each tree from its port through buffers, inverters and clock gates.
It fails where a pin is over the SDC's clock-path limit, naming the worst
pin, where the SDC sets no such limit on a clock, and where a port register
lies outside the spread. A register's arrival is taken midway between its
early and late arrival. The limit and the period are read from the SDC. In
shift mode the case analysis on ``scan_en`` is lifted for the walk, because
the timer passes no rising edge through a clock gate whose test enable is
held high, and a gate's delay does not depend on its enables.

The report gave these figures (ps, insertion and port spread as least and
greatest) on a routed layout of the same clock tree settings (commit 67262b0) built
from the RTL of commit e406a9f without spare cells, the same in both modes.
The slew at the root buffer's input is set by the
BUFx2 driver and the 4 fF load that the constraints put on the clock port.

======  =====  ======================================  =====  =============  ============
Corner  Slew   Worst pin                               Skew   Insertion      Port spread
======  =====  ======================================  =====  =============  ============
SS      49.2   a leaf buffer input of the gather, and  39.3   297.3, 336.6   -5.9, +22.5
               the root buffer's input
TT      40.3   the input unit gate's clock pin         31.1   219.2, 250.3   -5.0, +18.3
FF      38.6   the input unit gate's clock pin         29.0   173.7, 202.7   -6.0, +16.6
======  =====  ======================================  =====  =============  ============

On the layout of commit e406a9f, whose macro clock buffers included BUFx4f
and BUFx6f and carried no feeds, the report read 83.7 ps at SS at the
BUFx4f of color bank 1, with six pins over the limit.

5.3 Hold repair margin
----------------------

The flow repairs hold at both corners after the tree is built and again
after global routing, to HOLD_SLACK_MARGIN beyond what the constraints
ask. The constraints carry 8 ps of hold uncertainty and 5% OCV, early and
late, on cells and nets, and the sign-off times with the same constraints.
The margin therefore has to cover only what differs between the view in
which the flow repairs and the views in which the block and the chip are
judged. The items are listed below.

===========================  ===========================  ====================
Item                         Covered by the constraints   Left to the margin
===========================  ===========================  ====================
Local variation of cells     5% OCV                       none
and wires
Clock jitter and skew        8 ps hold uncertainty        none
variation
Macro views, typical only    10% derate on the macros,    none
                             read (218 ps) and hold
                             (50 ps) alike in the repair
                             and the sign-off
Parasitics, global-route     none                         6 ps
estimate against extraction
Flat timing of the chip      none                         6 ps
===========================  ===========================  ====================

The macro view leaves nothing to the margin. Its read arc leaves at
least 150 ps of hold slack at FF on every path out of a macro, and its
50 ps hold is the view's own figure at every corner, which the repair and
the sign-off read alike. The parasitic item was measured on that layout at FF, endpoint by endpoint, between the global-route estimate on
which the last repair ran and the extracted SPEF. Of the 6,676 endpoints
that the repair left within 15 ps of hold slack, the worst lost 5.9 ps and
99.9% lost at most 3.5 ps. The chip's flat timing reads hold inside a block
4 to 6 ps worse than the block alone, as the sign-off command's notes on
closing (asap7, at 20,000 cells and more) state, so the block keeps 6 ps
for it.

Both items at their worst give 12 ps, which is no smaller than the flow's
10 ps. The flow keeps 10 ps. On that layout every endpoint
but one reads at least +6.9 ps of hold at FF in both modes, which covers
the chip's flat timing. The one below it is
``u_normalize.u_divider.high[1][2][17]`` at +4.2 ps in ``func``. The repair
times with ``scan_en`` free, while each mode holds it by case analysis, and
the timer then takes another arc of the full adder in front of that
register, whose delay is 15.7 ps shorter. Two more bits of the same
register read 15.7 ps less in ``func`` than in the repair's view, and no
other endpoint more than 9.2 ps less. A route of the same commit at 12 ps
(HOLD_SLACK_MARGIN given on the make command line) added 792 hold buffers
and left the worst hold at FF at +4.2 ps in ``func`` and +7.5 ps in
``shift``. These slacks are the project's own timing on the hand-off SPEF,
not the sign-off's.

The hold buffers of both routes, counted by the class of their worst path
at FF with the hold session and the classes of the project's power and
hold-buffer script, are given below beside release 1.1 (run record
hold_gates_4).

===================================  ===========  ===========  ===========
Path class                           Release 1.1  10 ps        12 ps
===================================  ===========  ===========  ===========
Scan stitch in shift                       2,961        2,765        3,120
Register to register in func                 254          383          464
Direct copies                              3,832        5,272        5,629
Copies through the hold multiplexer           45          211          209
Macro inputs                                 769          470          486
Ports                                        199          253          238
Total                                      8,060        9,354       10,146
===================================  ===========  ===========  ===========

6. Floorplan
============

6.1 Outline
-----------

The outline is a 1.5:1 rectangle, wide in the west-to-east direction of the
data flow, sized for 53% starting utilization. The cell area is taken from
the synthesized netlist with every flip-flop counted as a scan flip-flop,
and the macros' area is added. The floorplan step derives the outline so,
and snaps the core to whole sites and rows:

==========================================  ===========================
Item                                        Value
==========================================  ===========================
Flip-flops, counted as SDFH                 29,137
Cell area, flip-flops as SDFH               19,228.4 um2
Macro area (ten macros)                     4,485.4 um2
Core area at 53%                            44,743 um2
Core, snapped                               259.038 x 172.800 um,
                                            1.499:1, 52.98% utilized
Die (core plus 1.08 um margin)              261.198 x 174.960 um
die_area_um2                                45,699.2
==========================================  ===========================

These figures are those of the floorplan log of run route_full_5 in the run
records, on the RTL of commit 52170d8. The plan's 181 x 121 um assumed about
6,400 flip-flops and 52,000 cells. The design has 29,137 flip-flops and
112,260 synthesized cells, because every stage buffer and every stack of
staging holds whole stacks (section 7).

RTL freeze
    RTL freeze is declared on the RTL of commit 52170d8, which the first
    whole sign-off runs judged (run records signoff_full_1 and
    signoff_full_2). The outline above is frozen with it: the flow
    configuration gives it as DIE_AREA and CORE_AREA, the floorplan step
    only reports its own derivation beside it, and the floorplan check
    fails on any other die. From freeze on, an RTL change needs a reason
    from a report, a review or a failing test, stated with the change.

RTL change after freeze
    The matcher's sign registers and row sums are declared as one packed
    word per candidate (``difference_sign``) and one word per candidate
    and row (``partial``, word 4 x candidate + row), in place of arrays
    with two unpacked dimensions. The reason is the sign-off rtl check's
    report on the frozen RTL (run record signoff_full_3): the RTL as that
    check reads it and the synthesized netlist named the bits of the two
    arrays apart, so it paired none of the 192 row-sum bits and paired the
    64 sign bits with the wrong ones. The change is naming only. The
    equivalence job proves the new synthesized netlist equal to the new
    RTL, and the testbench runs unchanged.

Release 1.1
    Release 1.1 keeps the function, the ports, the memories, LANES = 8,
    the beat of 24 cycles and the outline above, which stays frozen. Its
    RTL puts every register group that loads on one strobe on a clock gate
    of its own (section 2.11), which removes the hold multiplexers of those
    registers. The register polarity change planned beside it was dropped.
    With the synthesis settings that make registers pair by name, synthesis
    keeps the polarity of every register, so the change gained nothing.
    Freeing the polarity also merged and removed registers, and the
    sign-off equiv and rtl checks document no pairing of registers that
    store the complement (run record synth_polarity).

RTL freeze for release 1.1
    Declared on the RTL of commit dc91727, the last commit that changed
    rtl/ before the layout of release 1.1. From then on an RTL change needs
    a stated reason, as for release 1.0.

RTL change after freeze (release 1.1)
    Six arrays were written from several group clocks (the matcher's
    window, shadow and final indices, the shrink's weight stores, the
    inverse's block coefficients and the normalizer's queue). The sign-off
    rtl check reads the RTL into a form that maps an array to flip-flops
    only when one clock writes it, and it stopped with an error on layout
    route_gates_3. Each gate's share of these arrays is now a register of
    its own, and the arrays that the logic reads are wires assigned from
    them (commits 3a2e610 and 4d3e0f8). Function, gates and strobes are
    unchanged: the testbench, the four-state check and the equivalence
    proof pass, and synthesis gives the same 90,860 cells.

Release 1.2
    Release 1.2 keeps the outline, pins, macros, M7 bands and bump points
    of release 1.1. Its one RTL change, the output range, was made as an
    ECO on the routed layout of release 1.1 with the RTL change kept as a
    patch, so that the frozen RTL of release 1.1 stayed as it was (run
    records eco1_route_2, eco1_signoff and release_1_2).

Output range joined
    After release 1.2 the ECO's RTL, model and testbench changes were
    applied to the sources, and its stage left the build. The sources
    therefore carry the function of release 1.2.

RTL freeze for release 2.0
    Declared on the RTL of commit f3b594b, after the first full pass at
    833 ps (run records trial_1g2 and route_1g2). Release 2.0 keeps the
    outline, pins, pin order, macros, M7 bands and bump points of release
    1.2, and adds the east M7 band of section 6.3. Its RTL changes were the two output registers behind
    ``out_ready`` with the late selects of ``out_ready`` and ``in_valid``,
    and the beat counter copies with the forward transform's registered
    selects, each called for by the placed path classes of run record
    trial_1g2. From then on an RTL change needs a reason from a report, a
    review or a failing test.

6.2 Macros and pins
-------------------

Macros are placed by the floorplan script, which finds them by instance
name, as follows.

=====================  ========================================  ===========================
Macro                  Place                                     Orientation
=====================  ========================================  ===========================
Color banks 0 to 3     two on the north and two on the south     pin edge facing east,
                       edge of the west third                    10 um channel in front
Guide                  middle of the west third, clear of the    pin edge facing east
                       15 um west strip
Stack buffer           flush with the south edge, center         pin edge facing west,
                                                                 13 um channel
Aggregation banks      east third, two columns facing each       pin edges facing the
0 to 3                 other, each on an open M7 band            aggregation logic
=====================  ========================================  ===========================

The input stream, ring, clocks, resets and scan inputs have their pins on the
west edge, with ``clk`` mid-west. The output stream and scan outputs are on
the east edge. All pins are on M4 and M6. From release 1.1 every signal pin
is fixed at the layer, edge and track that the routed layout of release 1.0
gave it, because the chip is placed around those pins. The positions are
generated from that layout's DEF into the flow's pin list, and the
floorplan check holds the placed pins to it.

6.3 Routing layers and power
----------------------------

Signals and clocks route on M1 to M7, and power uses M8 and M9 above the
stock rails and M5 and M6 straps. At least a third of the block's 4,081
vertical M7 tracks is reserved for the chip's sensor buses, as M7 routing
blockages over the whole height that the LEF abstract leaves open. There are
21 bands of 64 tracks on a 192-track pitch, from track 64, and the last open
band, which the whole bands leave 113 tracks short of the east edge, holds a
further band of 28 tracks between its two M9 straps. The bands hold 1,372
tracks (33.6%). One VDD and one VSS M9 strap lie in each open band between
two of the 64-track bands. The static IR drop is at most 2% per rail, fed at
the bump points of the integration notes.

The grid has these straps. The bumps feed only every fourth M9 strap of a
rail, so the M8 straps carry the current sideways to the others, and they
are as wide as the 1 um spacing of wide M8 allows.

=====  ==========  =============  ===========================================
Layer  Direction   Width (um)     Pitch and place
=====  ==========  =============  ===========================================
M1/M2  horizontal  0.018          cell rails
M5     vertical    0.12           5.4 um, VDD and VSS 0.192 um apart
M6     horizontal  0.288          5.4 um, VSS 2.688 um above VDD
M7     vertical    0.544          two under each M9 strap, one at each edge
M8     horizontal  1.68           5.4 um, over the M6 strap of the same net
M9     vertical    1.6            12.288 um (one M7 band), VSS 3.6 um east
=====  ==========  =============  ===========================================

M7 is at most 0.64 um wide, so the connection from M6 to M9 runs through
the pairs of M7 straps, with vias at each crossing of M6, M7, M8 and M9 of
one net. All M7 straps and vias lie in the open bands.

6.4 Spare cells
---------------

From release 2.0 the base layers carry spare cells, so that a later fix can
be made in metal only. The core is cut into 10 columns and 7 lines of
squares, 25.9 x 24.7 um each, and every square holds one group of spare
cells in one row, as near its centre as the free sites allow. No point of
a square is more than 17.9 um from its centre. Where a macro or its 2 um
halo covers the centre, the group takes the nearest free sites of the same
square, and a square with no free stretch of row would get no group. The
pin channels are soft blockages that legalization fills with logic as well,
so a group may stand in one. The groups are placed after the power grid and
before global placement, fixed on their rows and marked dont_touch with
their tie nets, so that placement, buffer removal, repair, the clock tree
and filler insertion leave them as they are.

Each group holds the gate kinds of the ECO 1 cones, in LVT at drive 1 or 2,
and two tie cells of its own. C is the group's column counted from the west
edge and R its line counted from the south edge, both from 0.

==========  ===================  ========================================
Cell        Instance             Inputs
==========  ===================  ========================================
NAND2x1     spare_C_R_nand2      tied high
NOR2x1      spare_C_R_nor2       tied high
AOI21x1     spare_C_R_aoi21      tied high
OAI21x1     spare_C_R_oai21      tied high
INVx1       spare_C_R_inv        tied high
BUFx2       spare_C_R_buf        tied high
SDFHx1      spare_C_R_flop       CLK, D, SI and SE tied low
TIEHIx1     spare_C_R_tiehi      drives net spare_C_R_high
TIELOx1     spare_C_R_tielo      drives net spare_C_R_low
==========  ===================  ========================================

Every spare output is open. A fix takes a spare input off its tie net and
joins it, and the output, to the design in new metal. The flip-flop's clock
is tied low, so it is no sink of the clock tree and no timing endpoint. It
is in no scan chain, because the scan stitch and restitch leave ``spare_*``
out. The floorplan check's chain and scan enable items and the scan shift
check leave spares out by name, and still fail on any other flip-flop that
is outside a chain. The
size table counts the spare cells on a line of their own, inside the total
of placed cells but outside the units, the kinds and the SLVT share.

The project's spare check (``make check-spares``, run by ``make
signoff-checks`` on the final DEF) fails when any of these holds:

* a standard cell other than a tap, filler, decap or spare has its centre
  more than 20 um from the bounding box of the nearest group,
* a spare input is not driven by a tie cell of its own group,
* a spare flip-flop's scan input is driven by a flip-flop, or a spare
  output reaches any pin,
* a spare cell of the placed layout is missing, moved or changed in the
  checked layout, or a group lacks one of its kinds.

The spare check gave these figures on the placed and the final layout of
commit 2755d21, built on 4 threads. The final layout holds every spare of
the placed one unchanged.

================================  ================  ================
Figure                            Placed            Final
================================  ================  ================
Groups (in a pin channel)         70 (6)            70 (6)
Spare cells and tie cells         490 and 140       490 and 140
Placed cells                      98,015            107,900
Spare share (with the ties)       0.50% (0.64%)     0.45% (0.58%)
Worst distance to a group         16.57 um          16.59 um
================================  ================  ================

7. Size
=======

The size was first counted at the first synthesis at LANES = 8 (run
synth_first_lanes8). The plan estimated 57,200 cells with about 6,400 registers. The
measured design is about twice that, because ASAP7's only scan flip-flop
has an inverted output and no enable, so each register costs a flip-flop,
an inverter and a hold multiplexer, and because the beat pipeline holds
whole stacks in registers: the gather's staging and its output bus
(3,840 bits), the inverse unit's staging and its output bus (3,840 bits), the
forward unit's chroma hold (1,280 bits), the inverse Haar store
(1,152 bits) and the matcher's two guide windows. The per-unit figures stand
in the run record of that synthesis. LANES stays at 8, because fewer lanes
cannot meet 24 cycles per reference block.
