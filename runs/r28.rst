r28: SRAM clock buffers and one-level clock-gate trees, a build from the tree stage
===================================================================================

Run r27's closed block passed sign-off, but our clock check missed insertion:
299.1 to 354.8 ps from the ``clk`` pin against at most 350 (360.9 ps with the
chip's driver). This run takes the latest sinks to their causes, changes the
tree stage, and builds again from it on r27's placement.

The latest sinks of r27
-----------------------

r27's closed block (SS, its SPEF, arrivals with the chip driver's 6.1 ps):

- The SRAM ``u_pbuf.g_macro[1]`` came latest, at 360.9 ps, and the SRAMs
  ``g_macro[4]``, ``[0]`` and ``[5]`` at 357.7 to 358.3 ps. Each SRAM clock pin
  was hung on the leaf net of its nearest register, and takes 25 fF: the leaf
  ``clkbuf_leaf_639_clk_regs`` drove 13 loads and 34.4 fF with 61.7 ps of
  delay, against 44 to 52 ps on other leaves. The leaf split had left the five
  SRAM leaves over its slew bound alone, since they did not drive registers
  only. The registers on those leaves came latest among the ungated ones
  (357.7 ps); ``u_pbuf.map0[101][2]``, the latest ungated register on the tree
  stage's estimates, was routed at 347.8 ps.
- The ``u_itx_row.storage`` half-gate registers reached 348.1 to 359.9 ps.
  The builder gives each of those gates a binary tree of 13 buffers in three
  levels for its 64 registers, behind a macro-tree leaf of 60.3 ps.

Tried on r27's tree stage database, with the flow's estimates (clock wires on
M5), before this run's tree stage:

- none (r27 as built): latest 375.3 ps with the port;
- SRAM leaves split like register leaves: the four SRAMs read went from
  368.4-370.2 to 368.1-372.2 ps;
- inner nets of the tree split like leaves: latest 404.9 ps;
- the trunk repeater ``wire21558`` as BUFx24 (BUFx16f): latest 382.3 (377.4) ps;
- the root buffer of each gate's tree within 10 ps of the latest removed:
  latest 372.7 ps;
- each such gate's tree as one level of BUFx12 leaves of at most 16 sinks:
  31 of the 32 u_itx_row half gates 2 to 15 ps earlier, latest 374.8 ps (the
  one gate whose tree stayed);
- SRAM buffer at the pin, fed from the net above the leaf: SRAMs 351.0 to
  365.5 ps; the same buffer midway to, or beside, that net's driver: 354.6 to
  371.6 and 360.0 to 373.5 ps;
- SRAM buffer at the pin, fed from two levels above the leaf: SRAMs 332.0 to
  335.1 ps.

Splitting an inner net moves both buffers off the tree's branch point and
lengthens the wires above them; a larger trunk repeater loads the first trunk
wire more than it speeds the second. Neither is kept.

The tree stage
--------------

From 0bc2f3a (9a400c9 changes a comment only), on r27's synthesis, floorplan
and placement (inputs unchanged since 75964d6), with
``make signoff THREADS=14 SIGNOFF_ARGS=--record``:

- ``flow/clock_tree.tcl`` gives each SRAM clock pin a BUFx24 at the pin, fed
  from two levels above the leaf of its nearest ungated register.
- ``flow/clock_leaves.tcl`` runs before the trim and split eight u_fwd gate
  leaves, as in r27.
- ``flow/clock_trim.tcl`` removed the builder's eight padding buffers, as in
  r27, then rebuilt 32 gates' trees as one level (31 u_itx_row half gates and
  ``u_recon.fifo_entry[1]``) and took the root buffer off
  ``u_itx_row.storage[4]`` half 1, whose one-level tree came later. Those 33
  gates' latest registers came 2.0 to 15.1 ps earlier (8.2 on average). Two
  ``u_pbuf.g_slot`` gates kept their trees, since neither change paid.
- Repair then inserted 1,481 hold buffers (r27: 1,642) and left setup at
  -23.9 ps within the flow's 25 ps margin (r27: -24.1 ps). The stage took
  16 min 52 s.

``own_metric.py clock`` on ``4_1_cts.odb`` (estimates): 319.8 to 365.7 ps from
the pin (372.3 ps with the driver), skew 45.9 ps; r27's tree stage read 318.6
to 368.7 ps, skew 50.1 ps. The latest is ``u_pbuf.map0[101][2]``, which r27
routed at 347.8 ps with the driver.

Carrying each gate's change in the estimates over to r27's routed arrivals
puts the latest u_itx_row gates at about 354 ps with the driver (about 348 ps
from the pin), a margin of about 2 ps: a forecast from r27's routing, not a
measurement.

Global routing
--------------

37 min 57 s (07:22 to 08:00; r27: 1 h 5 min): no overflow, 932,454 um of
global-route wire (r27: 937,272 um). Repair found 54 slew violations and one
capacitance violation (77 buffers in 49 nets, 17 resized), then setup at 4,378
endpoints, ending at +1.8 ps on the flow's 25 ps margin (r27: +3.8 ps), and
added 336 hold buffers to a 15 ps hold margin (r27: 384). Setup repair took
22 min.

Detailed routing
----------------

Started at 08:01 on 14 threads. Markers after each pass, with r27's beside
them: 33,816 (33,625), 3,754 (3,853); the third pass was at 90 % with 2,348
markers after 42 min when this was written (10:37). The router's process
peaked at 35.3 GB so far, and the machine kept at least 12,205 MB available
(``build/memlog-resume4.tsv``).

Detailed routing ended with no marker after eight passes (3 h 55 min, peak
36.2 GB). Its ECO stage swapped 56 cells to a faster Vt, swapped the pins of two
cells, added one buffer and marked 617 nets (522 of them scan-enable nets)
for rerouting, and the machine was lost with the build while that router
ran. Nothing after it ran, so r28 has no routed
clock figure; run r29 builds the same flow again from synthesis and measures
it (``r29.rst``).
