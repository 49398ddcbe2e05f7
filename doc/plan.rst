Coruh-CPR specification
=======================

Coruh-CPR reconstructs luma for AV1 difference-weighted compound blocks in one
encoder core. Motion compensation sends it the two inter predictions and the
source pixels. It sends the residual to the transform and quantization
partition, takes the quantized levels back, and streams out reconstructed
pixels, the neighbors that later intra blocks need, and the blend weights for
the chroma partition. It is one flat hard macro in ASAP7 at 1.06 GHz (943 ps)
with eight ``fakeram_256x64`` macros. The chip has four encoder cores, each
with one copy.

The ports, packet formats and arithmetic are specified in the Coruh-CPR
interface document. This page covers the structure behind them, the budgets
and the floorplan.

Data flow
---------

The forward path runs from the west edge to the north edge, the reconstruction
path from the north edge to the east edge, and the prediction buffer sits
between them::

    pd  -> ingress -> write queue -> 8 SRAMs -> forward reader -> mask, blend -> fwd -> res (north)
                                                                                   \-> weight relay -> wt (east)
    src -> ingress ---------------------------------------------------------------/
    lvl -> dequant -> row transform -> transpose -> column transform -> reorder -> recon -> rec, nbr (east)
                             8 SRAMs -> reconstruction reader -> mask, blend -> prediction FIFO -/

=================== ===================================================================
unit                function
=================== ===================================================================
``cpr_ingress``     input registers, packet parser, quantizer table, descriptor queue
``cpr_pbuf``        prediction buffer: write queue, bank schedule, segment allocation,
                    forward and reconstruction readers
``cpr_sram``        wrapper of one ``fakeram_256x64``
``cpr_mask`` (x2)   difference weight mask with polarity
``cpr_blend`` (x2)  mask blend, round and clip to 10 bits
``cpr_fwd``         subtractor, residual and weight outputs, weight relay to the east
``cpr_dequant``     level times quantizer, 24-bit magnitude mask, clamp to 18 bits
``cpr_itx_row``     row pass of the 4- and 8-point DCT and ADST, transpose buffer
``cpr_itx_col``     column pass, reorder buffer
``cpr_recon``       prediction FIFO, add and clip, reconstructed and neighbor outputs
``cpr_itx_1d``      1-D transform datapath shared by both passes
``cpr_relay``       register stage with a skid entry (input, output and weight relay)
``cpr_clock_gate``  wrapper of the kit's integrated clock gate
=================== ===================================================================

Every stage moves one quad (four pixels) per cycle. The mask, blend, subtract
and dequantize stages have four pixel lanes.

The lane count is a design decision, fixed at 4. The requirements allow 2 to
4, but both targets are met with no cycle to spare. A 64x64 block may take at
most 1,024 cycles (``block64_cycles``), which is one quad a cycle, and the RTL
takes exactly 1,024. The last level of an 8x8 block must reach its last pixel
within 40 cycles, and the RTL takes exactly 40 (both from the bench on RTL
32d0e0b, ``test=workload`` and ``test=latency``). With 2 or 3 lanes a quad
takes two cycles in those stages, so a 64x64 block would take 2,048 cycles and
the 8x8 latency would pass its bound. Four lanes is therefore the only count
that meets both, and the ``LANES`` parameter of the first plan is not built.

Descriptors
-----------

The parser writes one descriptor for every block header: the block's width and
height codes, transform size, polarity and the dequantizer pair of its segment
as the table holds it at that moment. Three readers take descriptors in order:
the forward reader, the reconstruction reader and the level path. An entry is
freed when all three have passed it. The level path copies descriptors into a
two-entry queue of its own as soon as it has room, so a block's quantizers are
at hand before its first level arrives.

The queue has 64 entries. Back-to-back 8x8 blocks arrive every 17 cycles, and a
block holds its descriptor from its header until its last level has been
taken, about 17 + 384 + 20 cycles at the transform partition's full return
latency, so about 25 descriptors are in flight. Sixteen entries would cap that
stream near 2.6 pixels per cycle.

Prediction buffer
-----------------

The buffer holds 2,048 words of 64 bits, one quad of one prediction per word,
in 128 segments of 16 words. Segment ``s`` is rows ``2s`` and ``2s + 1`` of
every macro. Both predictions share one pool through a free list, so the
prediction 0 of the next block can take space that either prediction of an
earlier block has just freed.

Quads are numbered along the stream by a position ``x`` that both predictions
share: a block of Q quads takes positions ``base`` to ``base + Q - 1``, and the
next block starts at ``base + Q``. Every block is a multiple of 16 quads, so
every block starts on a group of 16 positions. Each group of each prediction
gets one segment when its first beat is written, and a map per prediction
records it. Quad ``x`` of prediction ``p`` lives in macro ``(x + 4p) mod 8`` at
row ``2 * seg_p[x / 16] + (x / 8) mod 2``. The reconstruction reader returns
both segments of a group when it has read the group's last quads. After reset
the first 128 segments are handed out by a counter, so the free list itself
needs no reset.

A beat that opens a group is accepted only while a segment is free. A whole
64x64 block needs all 128 segments, and it gets them once the blocks ahead of
it have drained, whatever its alignment. A transform partition that returns
nothing until a whole block's residual has left therefore never deadlocks.

Two other allocations were rejected on the cycle model (``model/pbuf_cycle.py``).
Segments of 64 words leave a 64x64 block behind one 8x8 block 80 quads short
of space, which deadlocks a withholding partition. A separate ring of 1,024
positions per prediction lets the next block's prediction 0 use only what the
reconstruction reader has freed in its own ring, which stretches back-to-back
64x64 blocks to about 1,440 cycles at a 384-cycle return.

Bank schedule
~~~~~~~~~~~~~

The two readers alternate cycles. In its cycle a reader at even position ``a``
fetches quads ``a`` and ``a + 1`` of both predictions from macros ``a``,
``a + 1``, ``a + 4`` and ``a + 5`` (mod 8). These are always four distinct
macros, either {0, 1, 4, 5} or {2, 3, 6, 7}, and we call the choice the read's
class. Each reader thus moves two quads every two cycles, which is exactly the
full rate.

A prediction beat writes its two quads to an adjacent pair of macros, {0, 1},
{2, 3}, {4, 5} or {6, 7}, whose class depends only on ``a``. Consecutive beats
of a prediction alternate classes, so one of any two consecutive beats can be
written in any cycle. The write queue writes its oldest beat whose class is not
being read. Writes may therefore complete out of order, and a reader reads a
position only when no queued beat holds it. An in-order queue stalls whenever
the blocked class alternates with the readers, and overflows within a few
cycles.

The cycle model never holds more than three beats in the queue, over every
pattern of reads. The RTL has four slots, because ``pd_ready`` is a register:
the decision to accept a beat is taken a cycle before the write that makes room
for it, and an exhaustive search of read patterns leaves up to three beats
queued after a cycle.

Each macro's read data is captured in a register next to the macro in the
cycle after its own access and in no other, because the macro drives X in the
cycle after an edge with ``ce_in`` low. The reader's multiplexers come after
these registers.

Reconstruction latency
----------------------

The last level of an 8x8 transform block must reach its last reconstructed
pixel within 40 cycles, and the RTL takes exactly 40 (``tx8_latency`` in the
bench's ``test=latency`` run). Sixteen cycles are spent streaming the 64 pixels
out, so the column transform must finish by cycle 23.

=========================================== ======
stage                                       cycles
=========================================== ======
level input register                        1
dequantize                                  2
row transform of the last row               5
round, clamp and write the transpose buffer 1
issue eight columns, one per cycle          8
column transform                            5
round and write the reorder buffer          1
register the reorder read                   1
add and clip, output register, 16 beats     16
total                                       40
=========================================== ======

The register after the reorder read was added when placement showed the read
multiplexer, the add and the clip together 95 ps over the period (the run
records, r01). It uses the one cycle of margin that the plan had, so any
further register on this path breaks the bound.

A butterfly rotation with a 12-bit constant and its carry-propagate add does
not fit one stage at the slow corner outside SLVT. Each rotation therefore
leaves its stage in carry-save form, and its carry-propagate add is done in the
following add level, or in the round and clamp stage after the last rotation.
Both passes keep five stages. A second stage per rotation would have cost six
cycles and broken the bound.

The reconstruction reader runs ahead of the transform, up to the 32 quads of
the prediction FIFO, so the blended prediction is waiting before the residual
arrives.

Return budget of the transform partition
----------------------------------------

The full rate holds while the transform partition returns each transform
block's levels within 384 cycles, with the return latency counted as in the
interface specification (section Timing of the streams). The pool sets the
bound. On a back-to-back stream of 64x64 blocks the forward reader moves one
quad per cycle, so the residual of quad ``q`` of a block leaves about 525 + q
cycles after its header, and the reconstruction reader frees that quad about a
return latency and 40 cycles later, less the 32 quads of the prediction FIFO.
Meanwhile the next block's predictions arrive at two quads per cycle. The RTL
gives these figures for ten 64x64 blocks with 8x8 transform blocks behind one
8x8 block, with one return latency for every transform block:

============================= ================= ======================
return latency (cycles)       block64_interval  segments in use (max)
============================= ================= ======================
16 (the shortest)             1,025             71
128                           1,025             85
256                           1,025             101
384                           1,025             117
472 (the largest that holds)  1,025             128
473                           1,026             128
============================= ================= ======================

At 473 cycles the prediction port stalls for nine cycles. Nine 64x64 blocks
whose transform size alternates between 4x4 and 8x8 give the same figures. The
bench's ``+lat`` counts to the first level beat instead, so 472 cycles is
``+lat=457`` on 8x8 transform blocks.

In the cycle model, each extra pair of segments buys about 16 cycles of return
latency. Back-to-back 8x8 blocks at a 384-cycle return hold at most 26
descriptors and 52 segments, and never stall the prediction port.

Clocks, reset and test
----------------------

There is one clock, ``clk``, which enters at the south-west corner from the
core's spine. Nothing is asynchronous. The modes are function (943 ps) and scan
shift (5 ns) on the same pin.

The reset is synchronous. It clears every control register, drops the blocks
in flight, clears the quantizer table and holds every valid and ready output
low. Buffer contents are not cleared. ``cpr_clock_gate`` opens while reset is
asserted, so every register behind a gate takes its reset value.

``rst_n`` has only 425 ps from the west edge, too little to reach every
control register across the block, so the top registers it once (``rst_q``)
and the units take their reset from that register a cycle later. To keep the
ports quiet in that cycle, a second register (``port_open``) closes the seven
valid and ready outputs from the first edge with ``rst_n`` low until the edge
after the units have taken their reset. The cycles in which the ports stay
closed after reset are given in the interface specification, section Reset.

Every flip-flop is replaced by the kit's ``SDFH`` scan flop and stitched into
eight chains by placement order. Once the clock tree is built, the chains are
reordered by clock leaf: leaf by leaf in the tree's order, so that nearly
every shift hop joins two flops on one leaf net and needs no hold buffer
(run r12). ``SDFH`` has only an inverted output, so the
data inverts at each stage. Clock gates sit behind ``cpr_clock_gate``, which
maps to the kit's ICG with its test enable on ``scan_en``. The SRAMs are not
scanned.

Size and outline
----------------

The requirements estimated about 50,000 placed cells. The RTL synthesizes
flat to 118,784 cells, and the closed block of release 1.2 (run r31) holds
123,383 cells other than taps and fill. The sign-off command's own size
check, at most 150,000 cells, passed on it. The estimate stays an open item,
and this section shows where the cells go and why the block needs them at
four lanes.

The first synthesis gave 151,850 cells (run r01), 2.5 times the planned
60,000. Most of the excess was in the two transform passes, which had built
a separate carry-save tree for each transform type. Sharing one tree per lane
brought the block to 116,687 cells after synthesis (run r05), and the frozen
RTL is close to that.

Cells by unit
~~~~~~~~~~~~~

Flat synthesis loses the unit boundaries, so the units are counted in a second
synthesis that keeps them (run units, ``scripts/unit_cells.py``). It uses the
flow's settings, with the same Vt libraries, synthesis options, empty adder map
and cells left out, and differs only in keeping every module. Logic is not
optimized across the boundaries there, and the total comes out 4,980 cells
(4.2 %) above the flat figure of run r26, so the shares are close to those of
the flat block but not exact.

================================== =========================================== ======= ========== =======
unit                               contents                                    cells   flip-flops share
================================== =========================================== ======= ========== =======
``u_itx_row``                      row pass, transpose buffer                   34,171      3,431  27.6 %
``u_itx_col``                      column pass, reorder buffer                  29,297      3,678  23.7 %
``u_pbuf``                         prediction buffer control (SRAMs aside)      20,908      4,550  16.9 %
``u_ingress``                      skids, parser, quantizer table, descriptors  10,793      2,692   8.7 %
``u_recon``                        prediction FIFO, add and clip, outputs        7,670      1,842   6.2 %
``u_fwd_blend``, ``u_rec_blend``   blend, four lanes each                        6,955        522   5.6 %
``u_dequant``                      dequantizer, four lanes                       5,562        466   4.5 %
``u_fwd``                          forward FIFO, subtractor, relays              5,168      1,477   4.2 %
``u_fwd_mask``, ``u_rec_mask``     mask, four lanes each                         3,219        684   2.6 %
top level                          reset and port registers                         21          2   0.0 %
total                                                                          123,764     19,344   100 %
================================== =========================================== ======= ========== =======

Transform passes
~~~~~~~~~~~~~~~~

The two passes take 63,468 cells, half the block. Each has its own copy
of the 1-D datapath ``cpr_itx_1d``: 23,230 cells in the row pass and 20,372 in
the column pass, whose words are two bits narrower. The datapath computes
DCT4, ADST4, DCT8 and ADST8 on eight lanes in five stages. Stages 1, 3 and 5
are constant multiplies, each a carry-save tree of shift-add terms per lane
with the terms chosen by the transform type. Stages 2 and 4 are the Hadamard
adds with their clamps. The rotations stay in carry-save form for the reason
given under Reconstruction latency.

The two passes see different rates. Levels arrive four a cycle, so an 8-point
row takes two beats, and the row pass starts a row every second cycle in an
8x8 block. The column pass runs at twice that pace. Once the last row is in the
transpose buffer, the latency budget above leaves eight cycles to issue eight
columns, so the column pass takes a whole 8-point column each cycle and needs
the full datapath to do it. At one column every second cycle the issue would
take 16 cycles, and the 8x8 latency would be 48 cycles against its bound of 40.

Outside the datapaths, the row pass is mostly the transpose buffer (16 rows of
128 bits, a clock gate for each half row) and the multiplexers that read a
column of eight 16-bit words out of it in one cycle. The column pass is mostly
the reorder buffer (six slots of eight 48-bit columns), which reconstruction
reads by quads.

Flip-flops
~~~~~~~~~~

Flat synthesis gives 19,275 flip-flops (run r26), 16 % of the cells and 36 %
of the cell area. Only the prediction buffer has macros, so every other buffer
of the block is built from flops, most of them with a clock gate for each
entry or row (263 gates in all, run r26). The registers with at least 256
flops under one name hold 14,028 of the 19,344 flops in run units:

========================================== =============== ==========
register                                   unit            flip-flops
========================================== =============== ==========
reorder buffer, 48 x 48 bits               ``u_itx_col``        2,304
descriptor queue, 64 x 32 bits             ``u_ingress``        2,048
transpose buffer, 16 x 128 bits            ``u_itx_row``        2,048
group maps, 2 x 128 x 7 bits               ``u_pbuf``           1,792
prediction FIFO, 32 x 40 bits              ``u_recon``          1,280
blended quad FIFO, 16 x 70 bits            ``u_fwd``            1,120
free list, 64 x 14 bits                    ``u_pbuf``             896
write queue, 4 x 147 bits                  ``u_pbuf``             588
read capture registers, 8 x 64 bits        ``u_pbuf``             512
carry-save tree registers, row pass        ``u_itx_row``          752
carry-save tree registers, column pass     ``u_itx_col``          688
========================================== =============== ==========

The depths come from the sections above: 64 descriptors, a pool of 128
segments with one map per prediction, four write queue slots and 32 quads of
prediction FIFO. The transform buffers are derived below.

Transform buffers
~~~~~~~~~~~~~~~~~

The transpose and reorder buffers are rings of slots of four rows, and their
space is counted in quarters. An 8x8 transform block takes two whole slots,
and a 4x4 transform block the left or right half of one (four lanes of the
transpose buffer, four columns of the reorder buffer). The transpose buffer
has four slots, so it holds two 8x8 or eight 4x4 transform blocks. The reorder
buffer has six, so it holds three 8x8 or twelve 4x4 transform blocks. Every
block has a multiple of four 4x4 transform blocks, so an 8x8 transform block
always starts on a quarter that is a multiple of four and never wraps.

The depths follow from the turnaround, the cycles from a transform block's
last level beat to its last reconstructed beat: 24 for a 4x4 transform block
and 40 for an 8x8 one. Reconstruction keeps the order of the transform blocks,
so when an 8x8 transform block follows 4x4 ones, the stream keeps its rate
only if the 4x4 blocks ahead were held for the longer turnaround. The first
change from 4x4 to 8x8 therefore delays the reconstructed stream once, and
from then on the stream runs that far behind the levels, because the level and
reconstructed streams both move one quad per cycle and only the header beat of
each block wins a cycle back. On ten 64x64 blocks whose transform size
alternates from 4x4, the first change cost 29 cycles, and the intervals after
it were 1,024 and 1,026 in turn (run r26, RTL trials). The buffers must hold
that lag:

- In a stream of 8x8 transform blocks, each block holds its transpose slots
  from its first level beat until its eighth column is issued (about 32
  cycles) and its reorder slots from its first column until its last quad is
  read (about 32 cycles, and the lag on top). A block starts every 16 cycles,
  so the transpose buffer needs two 8x8 places and the reorder buffer three.
- In a stream of 4x4 transform blocks, a block starts every four cycles and
  holds its place for its turnaround and the lag, so about eleven are in
  flight across the two buffers.
- While an 8x8 transform block holds its two transpose slots, the 4x4 blocks
  that follow it use the other half slots.

With the reorder buffer at four slots, the same quarters still throttled the
level port on streams of random transform sizes, and at eight slots the bench
figures equalled those at six (run r26, RTL trials). Release 1.1 has four slots
in each buffer and a whole slot for each 4x4 transform block, so it misses the
rate on streams that change transform size.

Descriptor queue and buffer control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_ingress`` holds the 64 descriptors, their 64 clock gates and a 64-way read
multiplexer for each of the three readers. Back-to-back 8x8 blocks keep about
25 descriptors in flight, and 16 entries would cap such a stream near 2.6
pixels per cycle (see Descriptors). The skid of the 128-bit prediction port
takes another 1,090 cells.

``u_pbuf`` has 20,976 cells and 4,550 flops beside its eight macros. Besides
the maps, the free list and the write queue in the table, it holds the
queue's choice of the oldest beat whose class is not being read, the 128-way
map lookups, the multiplexers that rotate the captured words into quad order,
and the hold registers of both readers. The pool keeps a withholding transform
partition from deadlocking, and the queue keeps the prediction port at full
rate (see Prediction buffer and Bank schedule).

The other units are smaller. ``u_recon`` holds the 32-quad prediction FIFO,
the neighbor queue and the add and clip. ``u_dequant`` multiplies four levels
a cycle by their 13-bit quantizers in carry-save form. ``u_fwd`` holds the
FIFO of blended quads and the weight relay across the block, and the masks
and blends of the two paths take 10,054 cells together.

What the flow adds
~~~~~~~~~~~~~~~~~~

The placed count is well above the synthesized one, because the flow adds the
clock tree and the hold buffers. In run r11 the cells grew as follows, counted
by the detailed placer at each stage. The placement and tree rows come from
r11's stage logs and are recorded with run units.

=========================== ======= ======== ========================================
stage                       cells   added    of which
=========================== ======= ======== ========================================
synthesis                   115,865
placement                   115,128     -737 synthesis buffers taken out, nets
                                             buffered again
clock tree built            118,907   +3,779 2,341 clock buffers, 1,426 dummy loads,
                                             10 delay buffers
clock tree repair           131,131  +12,224 12,193 hold buffers
global route repair         134,739   +3,608 1,448 hold buffers
=========================== ======= ======== ========================================

The scan swap adds no cells but makes every flop an ``SDFH``, which takes the
synthesized cells from 15,277 to 16,620 um2 (run r11). The chains cost far
more through hold repair. With the chains stitched in placement order, 11,088
of the 12,193 hold buffers of the tree stage sat on shift hops from flop to
flop (run r12). Reordered by clock leaf, the same placement needs 1,644 hold
buffers at the tree stage and 180 at global routing, and holds 120,951 cells
after global routing instead of 134,739 (run r12).

So the flow added 18,874 cells (16 %) to the synthesized logic in r11, and
with the reorder it adds 5,086 (4 %, run r12, at global routing). The rest of
the size is the logic itself. The two transform passes alone need more than
the 50,000 of the estimate. The large items above each serve the rate, the
8x8 latency or the deadlock argument, and taking one out gives up what it
serves. The block therefore keeps them at four lanes, and its size stays open
against the estimate.

Outline
~~~~~~~

The die is a fixed footprint, the one given to chip integration:
269.244 x 159.300 um (42,891 um2, against the goal of at most 42,900), with the
core 1.08 um inside it on each side, 267.084 x 157.140 um at 1.70:1
(``flow/config.mk``, ``flow/outline.tcl``). Counting every flop at the size of
its scan twin, the synthesized cells need 17,118 um2 and the eight SRAMs
5,618 um2, which fill 54.2 % of that core (run r27). The planned utilization is
54 %: the floorplan stops when synthesis lands more than a point away from it,
and the floorplan and own utilization checks hold the placed and routed block
to 52 to 62 %. The first estimate was 214 x 126 um.

RTL freeze
----------

The RTL is frozen at commit 32d0e0b, which added the reset pipeline register.
Built from it (run r09), the die is 269.35 x 159.57 um and the core
267.19 x 157.41 um, 1.70:1. Cells, taps and SRAMs fill 53.1 % of the core
after global placement and 57.1 % once the clock tree and the hold buffers are in.
A later change to the RTL needs a reason from a report, a review or a failing
test, given in a run record.

Floorplan
---------

The eight macros form a 4 x 2 array against the south edge, in the middle.
Their pins are on one side edge on M4, so the columns are mirrored in pairs to
face two channels of about 14 um, which hold the read capture registers. The
array is about 95 x 84 um. Orientation is R0 or MY in the lower row and MX or
R180 in the upper row, never rotated, because M4 pins must leave horizontally.

::

     N   [ res_* pins ]               [ lvl_* pins ]
       +----------------------------------------------+
       | forward  |  dequant, row and column transform | E
     W | mask,    +-------------------------------+    | rec_*
     pd| blend,   | M  ch  M   M  ch  M           |recon| nbr_*
    src| subtract | M  ch  M   M  ch  M           |blend| wt_*
       | ingress  +-------------------------------+    |
    clk+----------------------------------------------+
     SW                       S

The forward path and the ingress fill the west region, the transform the north
band and north-east, and the reconstruction path the east region. Residual
pins sit on the western half of the north edge and level pins on its eastern
half. The weights cross the block from west to east through a relay of two
register stages. ``clk``, ``rst_n`` and the scan ports sit on the west edge at
its southern end. Input data reaches its register through at most the one
multiplexer of a skid stage, valid inputs reach only control registers, and
every output leaves from a register.

Signals route on M2 to M7. M8 and M9 carry the chip's power and the block's
supply pins. The grid has M1 and M2 rails and M5, M6 and M7 straps below them,
and the macros' M4 supply stripes are strapped from M5. The SRAM array draws
about 20 mW over 95 x 84 um, about 2.5 W/mm2, so the straps over it are denser
than elsewhere. The static IR drop is taken with feed points spaced along the
M9 straps as the chip's grid feeds them: one on each strap at each bump row,
and the rows are 50 um apart.

The current reaches the rows between two bump rows along the north-south
layers M5, M7 and M9. Signals hardly use M7 and never use M8 or M9, so these
straps are dense there, within the kit's 2 um limit on M8 and M9 widths:

===== ========= ======== ================================
layer width um  pitch um use
===== ========= ======== ================================
M1    0.018     0.54     rails
M2    0.018     0.54     rails
M5    0.12      5.4      straps (2.7 over the SRAMs)
M6    0.288     5.4      straps (2.7 over the SRAMs)
M7    0.544     5.4      straps
M8    1.6       10.8     straps, supply pins
M9    1.6       7.2      straps, supply pins, feed points
===== ========= ======== ================================

Each pitch holds one VDD and one VSS strap. Run r09 had M7 at 10.8 um and M8
and M9 at 21.6 um, and missed the 2 % limit by a factor of two.

Rows stop 2 um short of each SRAM column, so a rail in a channel between
columns ends next to the macros. At the 5.4 um pitch the nearest M5 pair can
be up to 5 um from such an end, and the rail stub beyond the last pair is fed
from one side only. The channels also hold the leaf clock buffers of the
SRAM-side registers, and the worst drop of both rails sat at those stub ends.
So every rail end that the regular pairs leave more than 1.35 um away gets an
M5 pair of its own, 0.2 um inside the row. On this floorplan that is four
pairs: both ends of the channel at x = 153 to 163 um, the west end of the one
at x = 106 to 116 um and the east end of the rows west of the array. They take
0.6 % of the M5 capacity at global routing. The pairs go in when the grid is
rebuilt just before global routing, not at the floorplan. The routability-driven
placer estimates congestion with the grid in place, and with the pairs there it
found another placement, whose clock tree missed the insertion limit by
8.6 ps (run r23). Put in before global routing, the pairs leave the placement
and the tree as the grid without them gives them. They move signal routes,
though, and a signal net routed on the track next to the clock trunk cost
every clock pin 4 to 6 ps (run r24), so the trunk has a wiring rule of its own
(below).

The M1 and M2 rails overlap along their whole length and are joined by a V1
cut every 0.54 um. At the grid builder's default, a cut every 0.036 um, the
rails carried 3.6 million cuts, three times the vias of all signal routing,
and the detailed router, which copies every shape in reach of each of its
route boxes, peaked at 46.9 GB. With 242,330 cuts it peaks at 34.2 GB on the
same routing (runs r20 and r22).

The static IR drop is budgeted at 2 % of 0.7 V per rail (14 mV), from the
bumps to the cell rails. The block takes 1.4 % (9.8 mV) of it, measured from
its feed points on M9, and the chip's grid, from the bumps to those feed
points, takes the other 0.6 % (4.2 mV). The chip's part is a short path on
thick metal from bump rows 50 um apart, but it carries the current of
everything under those bumps, so it gets more than the 3.0 mV that release
1.0 left it. The block's part is below release 1.0's own drop (11.0 mV on
VDD). With the M5 pairs the closed block of release 1.2 reads 8.52 mV (1.22 %) on
VDD and 7.13 mV (1.02 %) on VSS (run r31, sign-off), which leaves the block
1.3 mV of its share for changes of activity or placement.

The clock enters at the south-west corner and must reach the far east and
north with at most 350 ps of insertion and 80 ps of skew, and with at most
60 ps of clock slew at any register at TT. Clock buffers and gates are SLVT,
about 3 % of the cells.

A BUFx24 at the pin drives the trunk, and the tree builder buffers the trunk
once on its way to the root at the middle of the sinks. The trunk, about
215 um from the pin buffer to the root's net, has a wiring rule of its own,
quadruple spacing on M4 to M7 with two free tracks on each side
(``flow/trunk_ndr.tcl``), because a signal routed on the next track costs
every clock pin about 5 ps. A wider trunk would also lower its resistance, but
M4 to M7 allow no width between 1x and 5x. The nets near the root take the
builder's double-spacing rule. The pin buffer and the trunk, mostly the
resistance of the trunk's two long nets, are the largest single part of the
insertion (figures below).

Below the root there are two trees. The register tree has about seven binary
levels of BUFx12 and BUFx24 down to leaves of about ten registers. The 263
clock gates sit on a tree of their own, clustered eight to a leaf within
20 um so that its leaf wires stay short, and each gate has a small tree below
it. The builder balances the two on its own delay model, with a root buffer
of their own ahead of the ungated registers and delay buffers over the gates'
tree, and every register below that padding comes later by its delay. So the
flow removes each such buffer wherever the estimated latest arrival does not
rise and the skew stays within 65 ps, enlarging the driver that takes the
removed buffer's loads where that is needed (``flow/clock_trim.tcl``). Below
each gate the builder builds a binary tree, 13 buffers in three levels for the
64 registers of a ``u_itx_row.storage`` half gate. Where a gate's registers
lie within 10 ps of the latest estimated arrival, the flow rebuilds its tree
as one level, the gate driving a BUFx12 for each group of at most 16
registers, or failing that removes the tree's root buffer, and keeps either
only where the gate's registers come earlier.

The tree stage estimates clock wires on M5, but a routed leaf net runs on the
lower layers with more resistance, and its wire can take three times the
estimated delay and slew. So the flow also shapes the leaves
(``flow/clock_leaves.tcl``). Before the trim, each leaf buffer that lies more
than 10 um from the centre of its registers moves to that centre with the
builder's dummy loads, and each leaf net whose estimated slew at SS exceeds
42 ps is split in two. After the trim, each leaf net that reaches a register
more than 20 um from its buffer is split into two groups of nearby registers,
each with a buffer at its centre. A split buffer loads the net above the leaf,
so the splits are kept only where the registers below that net come no later
on the estimates.

The SRAM clock pins are taken off the clock net before the tree is built,
because the builder would clock them well ahead of the registers. Each then
gets a BUFx24 of its own at its pin, fed from the register tree two levels
above the leaf of the nearest register that no gate drives
(``flow/clock_tree.tcl``). An SRAM clock pin takes 25 fF, as much as a dozen
registers with their wire, and on a register leaf it would make that leaf the
slowest of the tree. Where several SRAM buffers would hang on one net, one
feed buffer, a BUFx24 beside that net's driver and fed from the net above it,
drives them instead, so that the registers' branch keeps its own load: on this
floorplan that gives two feed buffers, each for four of the eight SRAMs. The
SRAMs are clocked ahead of the registers around them, which costs setup only
on the paths into them and gives their inputs hold margin.

Insertion is measured from the block's ``clk`` pin. It is the latest arrival
of the rising edge at any register or SRAM clock pin, at SS with the 5 % late
derate and the parasitics of the stage, less the arrival at the pin itself.
That arrival is the delay of the chip's driver, which the SDC models with
``set_driving_cell`` and which belongs to the chip's tree (about 6 ps). Skew
is the latest less the earliest of the same arrivals.

In the layout handed off, release 1.2 (run r31), the registers and SRAM clock
pins of the recovered block lie between 302.9 and 346.4 ps from the pin at SS
with extracted parasitics (352.5 ps with the driver), a skew of 43.4 ps. The
latest sink is the register
``u_itx_row.storage[4].storage_half[1].stored[48]``, and the SRAM clock pins
come between 310.1 and 311.9 ps. The pin buffer, the trunk and the register
tree's root buffer take 114.6 ps of it. The worst clock slew at TT is 57.5 ps
(sign-off).

Timing
------

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for hold,
with 5 % OCV on cells and nets and 10 % on the typical-only SRAM view, 28 ps of
setup uncertainty and 8 ps of hold uncertainty.

============================== ========== ================================
interface                      budget     ports
============================== ========== ================================
prediction and source inputs   425 ps     ``pd_*``, ``src_*``
level inputs                   470 ps     ``lvl_*``
residual outputs               470 ps     ``res_*``
east outputs                   380 ps     ``rec_*``, ``nbr_*``, ``wt_*``
============================== ========== ================================

Budgets count from the mean clock arrival at the registers, so a port register
has the rest of the period, less its own skew against that mean.
