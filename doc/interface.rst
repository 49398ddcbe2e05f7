Coruh-CPR interface
===================

Coruh-CPR sits between motion compensation on its west edge, the transform and
quantization partition on its north edge, and the frame store, the intra
predictor and the chroma partition on its east edge. Every data port is a
valid/ready stream on the single clock ``clk``. This page gives what is seen at
the ports, fully enough to build a bench from it. The arithmetic is the AV1
specification's and is summarized in `Arithmetic`_.

Streams
-------

A beat is transferred at a rising edge of ``clk`` at which ``rst_n``, valid and
ready are all high. A sender must hold its beat stable until it is transferred,
and may raise valid without waiting for ready. Every ready output is driven
straight from a register, so it never depends on a valid input in the same
cycle.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

============= ===== ====== ===================================================
port          dir   width  meaning
============= ===== ====== ===================================================
``clk``       in    1      clock, 943 ps in function, 5 ns in scan shift
``rst_n``     in    1      synchronous reset, active low
``scan_en``   in    1      scan shift enable; opens every clock gate
``scan_in``   in    8      scan chain inputs
``scan_out``  out   8      scan chain outputs
============= ===== ====== ===================================================

Prediction stream (west)
~~~~~~~~~~~~~~~~~~~~~~~~

============= ===== ====== ===================================================
port          dir   width  meaning
============= ===== ====== ===================================================
``pd_valid``  in    1      beat offered
``pd_ready``  out   1      beat accepted
``pd_data``   in    128    header, configuration or eight prediction samples
``pd_last``   in    1      last beat of a packet
============= ===== ====== ===================================================

Source stream (west)
~~~~~~~~~~~~~~~~~~~~

============= ===== ====== ===================================================
``src_valid`` in    1      beat offered
``src_ready`` out   1      beat accepted
``src_data``  in    40     one quad of source pixels, unsigned 10 bits each
============= ===== ====== ===================================================

Residual stream (north)
~~~~~~~~~~~~~~~~~~~~~~~

============= ===== ====== ===================================================
``res_valid`` out   1      beat offered
``res_ready`` in    1      beat accepted
``res_data``  out   44     one quad of residuals, signed 11 bits each
``res_last``  out   1      last quad of a transform block
============= ===== ====== ===================================================

Level stream (north)
~~~~~~~~~~~~~~~~~~~~

============= ===== ====== ===================================================
``lvl_valid`` in    1      beat offered
``lvl_ready`` out   1      beat accepted
``lvl_data``  in    64     four quantized levels, signed 16 bits each
``lvl_type``  in    2      bit 0: row transform, bit 1: column transform
                           (0 DCT, 1 ADST)
``lvl_last``  in    1      last beat of a transform block
============= ===== ====== ===================================================

Reconstructed, neighbor and weight streams (east)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ===== ====== ===================================================
``rec_valid`` out   1      beat offered
``rec_ready`` in    1      beat accepted
``rec_data``  out   40     one quad of reconstructed pixels, unsigned 10 bits
``rec_last``  out   1      last quad of a block
``nbr_valid`` out   1      beat offered
``nbr_ready`` in    1      beat accepted
``nbr_data``  out   40     four neighbor pixels, unsigned 10 bits
``nbr_row``   out   1      0: right column, 1: bottom row
``nbr_last``  out   1      last neighbor beat of a block
``wt_valid``  out   1      beat offered
``wt_ready``  in    1      beat accepted
``wt_data``   out   28     one quad of blend weights, 7 bits each (0 to 64)
``wt_last``   out   1      last quad of a block
============= ===== ====== ===================================================

In every data bus, lane ``i`` occupies bits ``[w*i + w-1 : w*i]`` for a lane
width ``w``, and lane 0 is the leftmost pixel of a quad or the first level in
raster order.

Block order
-----------

A block is W x H luma pixels with W and H each 8, 16, 32 or 64, split into
transform blocks of 4x4 or 8x8. Every stream visits the transform blocks of a
block in raster order, and the quads of a transform block in raster order. A
quad is four horizontally adjacent pixels of one transform block, so an 8x8
transform block has two quads in each row and a 4x4 transform block one.

For example, a 16x8 block with 8x8 transform blocks has transform blocks T0
(x 0 to 7) and T1 (x 8 to 15). Its quads go out as T0 row 0 left, T0 row 0
right, T0 row 1 left and so on to T0 row 7 right, then the same for T1. A block
has N = W x H pixels and N / 4 quads.

Packets
-------

The prediction stream carries packets. The first beat of every packet is a
header, and ``pd_data[0]`` gives its kind. The first beat after reset is a
header. The parser frames packets by the lengths below. ``pd_last`` must be high
on the last beat of each packet and low elsewhere, and the block does not
examine it.

Block packet
~~~~~~~~~~~~

One header beat, then N / 8 beats of prediction 0, then N / 8 beats of
prediction 1. Each data beat carries two consecutive quads: samples 0 to 3
(``pd_data[63:0]``) are the first quad and samples 4 to 7 the second. Samples
are signed 16 bits at the AV1 compound intermediate precision. Every 16-bit
value is accepted and follows the formulas under `Arithmetic`_.

=========== ========= ===================================================
bits        field     meaning
=========== ========= ===================================================
0           kind      0
2:1         width     W = 8 << width
4:3         height    H = 8 << height
5           tx8       0: 4x4 transform blocks, 1: 8x8
6           polarity  0: weight m applies to prediction 0, 1: 64 - m does
9:7         segment   segment whose dequantizer pair the block uses
127:10      unused    should be zero, ignored
=========== ========= ===================================================

Configuration packet
~~~~~~~~~~~~~~~~~~~~

One header beat with ``pd_data[0]`` set and the rest ignored, then two beats.
The first carries segments 0 to 3 and the second segments 4 to 7. Segment
``s`` occupies bits ``[26*k + 25 : 26*k]`` of its beat, with ``k = s mod 4``,
as ``{ac[12:0], dc[12:0]}``, so the eight fields fill bits 103:0. Bits
127:104 of both beats are ignored. Both quantizers are unsigned. Reset clears
all sixteen to zero.

Each block takes its segment's pair when its header is parsed and keeps it to
its last level. A configuration packet therefore changes only the blocks whose
headers follow it on the stream, and blocks already in flight keep their pairs.

Data flow
---------

Forward path
~~~~~~~~~~~~

Once both predictions of a quad are buffered, the block computes its weights
and blended prediction, takes one source quad, and sends one residual quad and
one weight quad. The residual is ``source - prediction``, in the range -1023 to
1023. The residual beats of a block follow its quad order, with ``res_last`` on
the last quad of every transform block. The weight beats follow the same order,
with ``wt_last`` on the last quad of each block. A residual beat and the weight
beat of the same quad may leave in different cycles. The residual stream runs
at most six beats ahead of the weight stream, and the weight stream at most two
beats ahead of the residual stream. Beyond that both wait.

The source stream has no storage inside the block beyond a two-beat input
register. ``src_ready`` rises only when the subtractor is about to take a quad,
so a block's source beats are taken while the next block's prediction arrives.
Motion compensation must offer them without waiting for later prediction beats
to be taken. A sender that holds prediction beats until the matching source
beats are taken would deadlock after two beats.

Reconstruction path
~~~~~~~~~~~~~~~~~~~

The transform partition returns levels for every transform block in the order
in which the residual left, 16 levels in four beats for a 4x4 transform block
and 64 levels in sixteen beats for 8x8. The levels of a transform block are
sent only after its last residual beat. ``lvl_type`` is read on the first beat
of each transform block. Level 0 of each transform block uses the block's DC
quantizer and every other level the AC quantizer.

The reconstructed beats follow the quad order of each block, with ``rec_last``
on the last quad of the block.

Neighbor beats carry the block's right column (x = W - 1, top to bottom, beats
with ``nbr_row`` low) and its bottom row (y = H - 1, left to right, ``nbr_row``
high), H / 4 column beats and W / 4 row beats in all. In column beat k, lane i
is row 4k + i, so lane 0 is the top pixel. A neighbor beat goes into the
neighbor queue when the reconstructed beat that completes it is transferred, so
neighbor beats follow the completion order. The last reconstructed beat of a
block completes both its last column beat and its last row beat, and the column
beat goes first. ``nbr_last`` marks that final row beat.

The neighbor queue holds six beats. No quad is reconstructed while five or more
neighbor beats wait to be taken or to enter the queue, so with ``nbr_ready`` low
the reconstructed stream stops once five or six beats are queued. The neighbor
consumer must therefore not wait for ``rec_last`` before taking a block's
neighbor beats, of which a 64 x 64 block has 32.

For example, a 16x16 block with 8x8 transform blocks (T0 to T3 in raster order)
sends column beats C0 to C3 and row beats R0 to R3 in the order C0, C1 (both
from T1), R0, R1 (T2), C2, R2, C3, R3 (T3).

Weights
~~~~~~~

Each weight beat gives the weight applied to prediction 0 for the four pixels
of its quad, after the block's polarity.

Arithmetic
----------

All rounding follows the AV1 specification, with BitDepth 10.

The weight follows the difference weight mask process (section 7.11.3.12 of the
AV1 specification) with InterPostRound 4:
``m = Clip3(0, 64, 38 + Round2(|p0 - p1|, 6) / 16)``, and the weight is ``m``
for polarity 0 and ``64 - m`` for polarity 1.

The prediction follows the mask blend process (section 7.11.3.14):
``pred = Clip3(0, 1023, Round2(w * p0 + (64 - w) * p1, 10))``.

Dequantization follows the reconstruct process (section 7.12.3):
``dq = (|level| * q) & 0xFFFFFF``, negated for a negative level, then clamped
to the range -131072 to 131071. No quantizer matrix is used, and the divisor
``dqDenom`` is 1 for both transform sizes.

The inverse transform follows the 2-D inverse transform process (section
7.13.3). The row transform takes the dequantized values, which already lie
within 18 bits. Its result is rounded right by 0 bits (4x4) or 1 bit (8x8) and
clamped to 16 bits, the column transform is applied, and its result is rounded
right by 4 bits. The 1-D transforms are the inverse DCT and inverse ADST
processes of section 7.13.2, with ADST4 for 4x4. Every Hadamard step H() of
those processes clamps its sum and its difference to r bits, where r is 18 in
the row pass and 16 in the column pass. Butterfly rotations B() and the ADST4
products are not clamped, so the block keeps them at full precision, and a
level stream outside the AV1 conformance ranges still gives exactly what
the specification's arithmetic gives.

The reconstructed pixel is ``Clip3(0, 1023, pred + residual)``.

Timing of the streams
---------------------

The block sustains one quad per cycle on every stream. A transform block's
return latency is counted from the edge that transfers its last residual beat
to the edge that transfers its last level beat. On a back-to-back stream of
64 x 64 blocks with every output ready and one return latency of at most 384
cycles for every transform block, the interval between the last reconstructed
beats of consecutive blocks, averaged over eight blocks, is
``block64_interval``. A 64 x 64 packet is 1,025 beats long, because the header
takes one beat of the 128-bit port, so ``block64_interval`` is at least 1,025.
``block64_cycles`` is that interval less the one header beat and is held to
1,024. The first change from 4x4 to 8x8 transform blocks in a stream delays the
reconstructed stream once, by 29 cycles on 64 x 64 blocks, and the stream keeps
the full rate after it. An average whose intervals include that change reads
higher (1,028.5 on ten 64 x 64 blocks whose transform size alternates from
4x4), so ``block64_interval`` is taken on blocks that follow the stream's first
such change.

For the full rate, the transform partition must return each transform block's
levels within 384 cycles, and the latency may differ from one transform block
to the next. Slower returns only slow the stream. A partition that returns
nothing until the last residual of a whole block is also served, because the
buffer holds both predictions of 4,096 pixels whatever the alignment of the
block.

With the reconstructed stream ready and no other block in flight, the last
reconstructed beat of an 8x8 transform block is transferred at most 40 cycles
after its last level beat (``tx8_latency``).

Shared resources
----------------

The prediction buffer is shared by the writes of the prediction stream and the
two readers of the forward and reconstruction paths. No access order between
them is visible at the ports. A reader never reads a quad before both of its
predictions are written, and the reconstruction reader never passes the
forward reader. Writes within the write queue may complete out of order.

A configuration packet and blocks in flight meet at the quantizer table. The
rule above applies: the packet affects only later headers.

Reset and traffic meet at every port. Reset wins, as described below.

Reset
-----

Reset is asserted at a rising edge of ``clk`` at which ``rst_n`` is low. Every
valid and ready output is low in every cycle that follows such an edge and
stays low in the first two cycles with ``rst_n`` high, so a beat offered in the
first cycle after reset is transferred at the third edge at the earliest. No
beat is transferred at an edge with ``rst_n`` low, whatever valid and ready
show. Reset drops every block and transform block in flight and clears the
quantizer table. The contents of the prediction buffer are not cleared.

``rst_n`` is the encoder core's reset. It reaches motion compensation's
prediction and source senders, the transform partition and the east-edge
consumers in the same cycle, and each of them drops its own beats in flight.
The first prediction beat after reset is therefore a header, and the first
level beat after reset belongs to a transform block whose residual left after
reset.

Scan
----

``scan_en`` high shifts the eight chains from ``scan_in`` to ``scan_out`` and
opens every clock gate. The chains are stitched in the layout and each stage
inverts the data, so a bit shifted in appears at ``scan_out`` inverted once
for every register on the chain. ``scan_en`` must be low in function.
