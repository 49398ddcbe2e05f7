Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each row below is a fault that a case showed, with
the fix taken and the bench run or flow run that covers it. Bench runs are
named by their plusargs in ``design.json``. A second set of cases (S1 to S3)
came from a later reading of the plan, and S4 from bench streams that change
the transform size between blocks.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With 512-pixel segment windows, each 64x64 block behind one 8x8 block
       starts 16 quads into a window, spans nine windows per prediction and
       needs 18 of 16 segments, so it can never be resident whole.
     - high
     - Superseded by S1: segments of 16 words, which every block fills
       exactly.
     - ``test=workload`` (64x64 stream behind one 8x8 block); cycle model in
       ``model/pbuf_cycle.py``
   * - R2
     - A 16-entry descriptor queue caps back-to-back 8x8 blocks near 2.6
       pixels per cycle at a 384-cycle return, since about 25 are in flight.
     - high
     - 64 descriptors.
     - ``test=b2b8`` fails on any prediction-port stall
   * - R3
     - A configuration packet between blocks rewrote a segment's pair while
       earlier blocks of that segment still had levels to come.
     - high
     - Each descriptor copies its segment's pair when the header is parsed.
     - ``test=config``
   * - R4
     - A sender that keeps the source in step with prediction 0 deadlocks
       after two beats, because the source has no storage.
     - high
     - ``src_ready`` follows the subtractor and the interface states that the
       two streams are paced separately.
     - ``test=source``
   * - R5
     - An in-order write queue stalls when the blocked bank class alternates
       with the readers, and a counted write pointer could pass an unwritten
       beat.
     - medium
     - The queue writes its oldest beat whose class is free. Readers read only
       positions with no queued beat, and the reconstruction reader never
       passes the forward reader.
     - ``test=latency``, ``test=backpressure``; cycle model
   * - R6
     - A 64x64 packet is 1,025 beats, so a single interval alternates 1,024
       and 1,026 and a figure less the header reads as met.
     - medium
     - Both figures are taken over eight blocks, ``block64_interval`` raw and
       ``block64_cycles`` less the header beat, and the header's cost is
       stated beside them.
     - ``test=workload``
   * - R7
     - A reset in mid-traffic left the transform partition with an open
       transform block whose levels would be taken as the next block's.
     - medium
     - ``rst_n`` reaches the partition and the east-edge consumers in the same
       cycle, and the bench resets its partition model and checkers with the
       design.
     - ``test=reset``
   * - R8
     - A synchronous reset does not reach a register behind a closed clock
       gate, so a register started at one kept ``wt_valid`` high.
     - medium
     - ``cpr_clock_gate`` opens while reset is asserted.
     - gate-level runs from all ones; four-state run after reset
   * - R9
     - A rotation with its carry-propagate add needs about 845 ps in LVT
       against about 775 available, and a second stage per rotation breaks
       the 40-cycle bound.
     - medium
     - Rotations leave their stage in carry-save form, five stages per pass,
       two dequantizer stages.
     - placed timing at SS; ``test=latency``
   * - R10
     - With the adder mapping that timing needs, the transforms take about
       29,000 cells and the block about 60,000.
     - low
     - Size estimate and outline are taken from the first synthesis.
     - first synthesis and placement
   * - R11
     - Two or three lanes miss both the rate and the 40-cycle bound.
     - low
     - ``LANES`` stays 4.
     - ``test=workload``, ``test=latency``
   * - S1
     - With 64-word segments, one 8x8 block followed by a 64x64 block leaves
       prediction 1 of the large block 80 quads short of space. A transform
       partition that waits for a whole block's residual then waits forever.
     - high
     - 128 segments of 16 words in one shared pool. Every block is a
       multiple of 16 quads, so 4,096 pixels always fit at any offset. A
       ring per prediction, tried first, held the stream to about 1,440
       cycles per 64x64 block in the cycle model.
     - ``test=withhold``; cycle model
   * - S2
     - Neighbor beats had no stated order and no column or row mark, so a
       consumer built for the other order stores row pixels as column pixels.
     - medium
     - ``nbr_row`` marks each beat, beats follow completion order, and the
       column beat goes first when one quad completes both.
     - ``test=sizes`` (every size and transform size)
   * - S3
     - The reset contract did not name motion compensation, so a sender that
       held its beat across reset made the parser take samples as a header.
     - medium
     - ``rst_n`` also resets motion compensation's senders, and the first
       prediction beat after reset is a header.
     - ``test=reset`` (the first beat after reset is a header, offered in the
       first cycle)
   * - S4
     - With four slots of four rows in each of the transpose and reorder
       buffers, a stream that changes transform size between blocks missed
       the rate. An 8x8 transform block turns around in 40 cycles and a 4x4
       one in 24, so the level input was throttled at every change from 4x4
       to 8x8. Alternating 8x8 blocks took 20 cycles each and alternating
       64x64 blocks 1,035.
     - high
     - A 4x4 transform block takes half a slot in both buffers, and the
       reorder buffer has six slots (section Flip-flops of the
       specification).
     - ``test=alternating``, ``test=b2b8`` and ``test=workload``, whose
       transform sizes alternate
