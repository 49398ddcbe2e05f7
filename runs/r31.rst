r31: SRAM feed buffers and far leaves split; release 1.2
========================================================

Run r30 passed sign-off on both levels but read 303.4 to 360.9 ps from the
``clk`` pin in our clock check, 10.2 ps later than r29's routed 350.7 ps,
with tree-stage estimates equal to r29's (``r30.rst``). This run finds where
the 10 ps arose, mends the tree stage at that cause, and builds and signs off
the result in one clone and build folder (``/var/cache/coruh-cpr/r31``).

Where r30's insertion rose
--------------------------

Probes on r30's closed block (``eco/6_final.odb`` with its SPEF, SS, the
function SDC, arrivals with the chip's 6.1 ps driver) against r29's path table
(``r29.rst``), arrival at each buffer's output on the path to the latest
register:

============================= ============ ============ ============
buffer                        cell         r29          r30
============================= ============ ============ ============
``clk_pin_buffer``            BUFx24 SLVT  30.8         30.8
``wire21558`` (trunk)         BUFx12f SLVT 65.5         65.5
``clkbuf_regs_0_clk``         BUFx24 SLVT  119.3        120.2
``clkbuf_0_clk_regs``         BUFx24 SLVT  144.0        144.9
``clkbuf_1_0_0_clk_regs``     BUFx12 SLVT  172.5        174.6
``clkbuf_2_0_0_clk_regs``     BUFx12 SLVT  203.9        208.6
``clkbuf_3_1_0_clk_regs``     BUFx12 SLVT  233.4        237.7
``clkbuf_5_7_0_clk_regs``     BUFx12 SLVT  266.3        270.9
level-6 buffer                BUFx24 SLVT  299.9 (6_15) 306.2 (6_14)
leaf buffer                   BUFx12 SLVT  355.7 (637)  355.5 (653)
latest register               SDFH         356.8        367.0
============================= ============ ============ ============

Down to the leaf outputs the two trees differ by less than 5 ps. The 10.2 ps
are in one leaf net, ``clknet_leaf_653_clk_regs``: its buffer at
(106.1, 32.4) um drives three ``u_fwd_mask`` registers 9 um to the east and
two, ``u_fwd_blend.out_pred[31]`` and ``u_fwd_blend.mid_weight[27]``, 28 um
to the west at (83.7, 39.1) um, next to the level-6 buffer. Those two came
11.5 ps after the leaf buffer's output (42.8 ps of slew), where the tree
stage's estimate, with clock wires on M5, gave 3.6 ps. The same leaf, with
the same buffer location and registers, is on r29's tree stage (the probe's
rebuild of r29's flow from the same placement); r29's routing gave those two
registers no more than its latest 356.8 ps, so the difference, at least
10.2 ps, is in how the router laid that net after r30's tree stage had moved
87 other leaf buffers. The estimate, 3.6 ps on both trees, sees none of it.

Without that leaf the latest sinks are the leaves ``clkbuf_leaf_640`` to
``_643`` at 350.3 to 349.1 ps from the pin, still over the limit. They hang
below ``clkbuf_5_7_0_clk_regs``, a BUFx12 that also drives four of the eight
SRAM clock buffers (``clkbuf_sram_1``, ``_2``, ``_5`` and ``_6``), 22 to 30 um
away: its output slew was 33.6 ps against 15 to 20 ps at the levels above,
the SRAM buffers' inputs saw 60 ps, and its delay was 29.3 ps against 25 to
27 ps. Elsewhere the latest sinks were a ``u_fwd.g_fifo[10]`` leaf at 345.0 ps
and the ``u_pbuf.map0`` registers on the west edge at 344.4 ps.

The mend
--------

Two tree-stage changes, each at one of those causes:

- ``flow/clock_tree.tcl`` (36df0fa): SRAM clock buffers that would share one
  net get one feed buffer (BUFx24), fed from the net above it and placed
  beside that net's driver. Here both groups of four SRAMs get one:
  ``clkbuf_sram_feed_1`` for the four that ``clknet_5_7_0`` would drive,
  from ``clknet_3_1_0``, and ``clkbuf_sram_feed_2`` for the four of
  ``clknet_5_18_0``, from ``clknet_3_4_0``.
- ``flow/clock_leaves.tcl`` (36df0fa, e65a206): after the trim, each leaf
  net with a register more than ``CPR_CLOCK_LEAF_REACH`` (20 um) from its
  buffer is split into two groups by two-means on the registers' locations,
  the far group on a buffer of its own at its centre; the trim's one-level
  gate leaves are left as they are. The splits are made together and judged
  by the net above each leaf: they stay where the latest estimated arrival
  of the registers below that net does not rise and the earliest stays
  within the block's earliest, and are undone elsewhere.

Trials on r30's placement before this run:

- split before the trim, every candidate kept (a tree stage in a scratch
  folder from r30's ``3_place.odb``): 108 leaves split; the multi-level
  ``u_itx_row.storage[4]`` half-gate tree grew from 13 to 17 buffers, and the
  trim then rebuilt it as one level at 376.4 ps, where r30's trim had taken
  off its root buffer for 368.2 ps;
- split after the trim, every candidate kept (the first start of this run at
  36df0fa, stopped in global routing): 58 leaves split. Under the same half
  gate, whose tree had lost its root buffer, the splits hung four more
  BUFx12 with their wires on its level-2 nets, and its registers' estimated
  latest arrival rose from 365.6 to 378.0 ps, above every other sink;
- judged as above, on r30's tree-stage database: 8 of 82 candidates kept,
  ``clknet_leaf_653`` among them, the latest estimate unchanged at 372.3 ps.

The build
---------

``/var/cache/coruh-cpr/r31`` is a clone of main; its build folder starts
from the synthesis, floorplan and placement of r30's build (0f20afb), whose
inputs, the RTL, the constraints, the scripts of those stages and the
``flow/config.mk`` settings they read, are the same at e65a206. Their results
were copied and dated after the clone's files, so that ``make`` took them as
up to date and ran nothing before the tree stage. From there on it ran
``make route THREADS=14`` (started 04:02 at e65a206; a first start at 36df0fa
was stopped in global routing, above), then
``make signoff THREADS=14 SIGNOFF_ARGS=--record`` at e65a206, started by a
script as soon as routing had ended (07:20).

- tree stage: 87 leaf buffers moved, none split for slew, and the trim's
  decisions and estimates the same as r30's (326.3 to 372.3 ps with the
  port); then 9 of 58 candidate leaves split by reach: the two
  ``u_fwd.head_gate`` leaves, six ``u_fwd.g_fifo`` leaves and
  ``clknet_leaf_653``; 49 left whole. Both SRAM feed buffers in place.
  Repair inserted 1,419 hold buffers (r30: 1,440). On the tree stage's
  database (estimates, our probe) the latest arrival stays 372.3 ps with the
  port; the leaves below ``clkbuf_5_7_0`` come 7 ps earlier than in r30 and
  the two far registers of ``clknet_leaf_653`` 24 ps earlier.
- global route: no overflow, 935,516 um; 58 slew and one capacitance
  violation repaired (87 buffers in 53 nets, 16 cells resized), setup repair
  to +0.5 ps (103 buffers, 1,445 cells resized), 330 hold buffers (hold
  +15.0 ps).
- detailed routing: markers after each pass 33,919, 3,853, 2,361, 50, 3, 3,
  0; 722,549 um of wire, 1,271,635 vias.

========================== ========== ========= ======================== ============
stage                      time       tool peak lowest available memory  beside
========================== ========== ========= ======================== ============
clock tree and repair      13.9 min   2,548 MB  45,215 MB
global route and repair    35.6 min   3,906 MB  38,496 MB                ``make ci``
detailed routing           2 h 26 min 35,357 MB 12,354 MB
========================== ========== ========= ======================== ============

(``scripts/stage_table.py`` on the flow's logs and ``build/memlog.tsv``;
``make ci`` ran at a lower priority from 04:18 to 04:34.)

The routed clock
----------------

Our clock check on the ECO stage's extracted routed base
(``eco/5_2_route_base.odb`` with its SPEF, SS, before the ECO's Vt swaps):
303.0 to **346.4 ps** from the pin (352.5 ps with the driver), skew 43.5 ps,
latest ``u_itx_row.storage[4].storage_half[1].stored[48]``. On the probe
above, the leaves ``clkbuf_leaf_640`` and ``_641`` now read 338.2 ps from
the pin (r30: 350.3 ps), the registers left on ``clknet_leaf_653`` 327.9 ps,
and the SRAM clock pins 310.1 to 312.0 ps. The path to the latest register
and to a register of the mended branch, on the closed block (with the
driver):

============================================================ ============ ==========
buffer                                                       cell         arrival
============================================================ ============ ==========
``clk_pin_buffer``                                           BUFx24 SLVT  30.9
``wire21558`` (trunk)                                        BUFx12f SLVT 65.6
*to* ``u_itx_row.storage[4].storage_half[1].stored[48]``
``clkbuf_0_clk`` (gates' tree root)                          BUFx24 SLVT  121.9
``clkbuf_1_1_0_clk``                                         BUFx12 SLVT  151.0
``clkbuf_2_2_0_clk``                                         BUFx12 SLVT  189.2
``clkbuf_leaf_22_clk``                                       BUFx12 SLVT  246.6
half gate ``...storage_half[1].gate.gate``                   ICGx4 SLVT   283.4
``clkbuf_2_3_0_...storage_half[1]``                          BUFx12 SLVT  316.7
``clkbuf_3_7__f_...storage_half[1]``                         BUFx24 SLVT  347.9
register                                                     SDFH         352.5
*to* ``u_pbuf.tag_port[2][0]``
``clkbuf_regs_0_clk``                                        BUFx24 SLVT  120.7
``clkbuf_3_1_0_clk_regs``                                    BUFx12 SLVT  235.6
``clkbuf_5_7_0_clk_regs``                                    BUFx12 SLVT  266.7
``clkbuf_6_15__f_clk_regs``                                  BUFx24 SLVT  292.1
``clkbuf_leaf_640_clk_regs``                                 BUFx12 SLVT  343.2
register                                                     SDFH         344.3
============================================================ ============ ==========

``clkbuf_5_7_0`` now drives two loads, with an output slew of 14.9 ps
(r30: six loads, 33.6 ps). The latest registers are now those of the
``u_itx_row.storage[4]`` half gate whose tree kept its three levels and lost
its root buffer in the trim; r30 read them at 343.6 ps from the pin.

A probe of the slew at every register clock pin on the same routed base with
the TT libraries (the flow's extraction) read 57.9 ps at worst, on the trim's
one-level leaf ``clknet_flat_51``.

The ECO stage
-------------

On the extracted routed base the stage read setup at -22.84 ps and hold at
+5.46 ps; one net lay within the 5 % slew margin and found no faster driver,
and no slew or capacitance limit was broken. The Vt-only setup step reached
+3.18 ps with 33 Vt swaps and sized no cell; no hold swap was needed. No cell
was added, moved or reconnected and no net routed again;
``flow/eco_vt_apply.tcl`` applied the swaps to the routed base with every
wire kept.

Sign-off and own checks
-----------------------

``make signoff`` went on from the closed block (e65a206) and ended with exit
status 0 at 08:51: every verdict below passed.

``cpr``: **SIGNOFF PASS**, 27 checks passed (22.7 min, 10.9 GB peak):

- clock slew at TT 57.9 ps against at most 60, at
  ``u_itx_row.storage[15].storage_half[0].stored[41]`` on the trim's one-level
  leaf ``clknet_flat_51``, 0 of 19,275 pins over; port skew 12.1 ps at SS;
- setup +3.2 ps at SS (func), hold +2.6 ps at FF;
- IR drop 1.22 % (VDD, 8.52 mV) and 1.02 % (VSS, 7.13 mV, from sign-off's
  voltage table); power 92.4 mW on the workload at TT (SRAMs 44.1 mW),
  leakage 1.428 mW;
- 722,550 um of wire, 123,383 placed cells, 18,182 um2 of cells, 57.1 %
  utilization; LVS, DRC, equivalence and gate-level simulation (24 of 24)
  passed; the benches read ``block64_cycles`` 1,024, ``block64_interval``
  1,025 and ``tx8_latency`` 40.

Our checks on ``cpr``: scan (eight chains of 2,409 or 2,410 flops, no
mismatch), vt (SLVT 10.2 %, RVT 68.3 % of cells) and utilization (57.13 %)
pass, and the clock check **passes**: 303.0 to 346.4 ps from the pin (352.5 ps
with the chip's 6.1 ps driver), skew 43.5 ps, latest
``u_itx_row.storage[4].storage_half[1].stored[48]``, against at most 350 and
80. The reset check passed on the RTL.

The Vt recovery moved 20,009 cells to a slower Vt (19,430 LVT to RVT, 485
SLVT to RVT, 94 SLVT to LVT) with setup at +3.30 ps and hold at +5.33 ps at
FF on the flow's reading.

``cpr_vt``: **SIGNOFF PASS**, 28 checks passed (19.9 min, 12.9 GB peak):
clock slew at TT 57.5 ps, setup +3.3 ps, hold +2.7 ps, IR drop 1.21 % and
1.01 %, 91.7 mW, leakage 1.377 mW (SRAMs 1.031 mW).

Our checks on ``cpr_vt``: scan, vt (SLVT 9.7 %, RVT 84.5 % of cells),
utilization and clock pass; the clock check reads 302.9 to 346.4 ps from the
pin, skew 43.4 ps. ``make check-views`` passed on the recovered block's views.

Stage times of the sign-off part: ECO stage with fill, extraction and GDS
about 9 min (07:20 to 07:29), then ``cpr`` sign-off and our checks, the Vt
recovery, ``cpr_vt`` sign-off and our checks and the views, to 08:51: 1 h 31
min in all. The tree stage to the end of ``make signoff`` ran 4 h 50 min.

Release runs
------------

``make release THREADS=14`` ran on this build at 811839f, which adds this
run's recorded figures (``runs/signoff.csv``), the pictures and the pending
list to e65a206, from 08:54 to 09:39 (exit status 0):

- ``cpr``: **SIGNOFF PASS**, 28 checks passed, the record among them (17 of
  17 recorded figures compared); not applicable: lock (no lock beside the
  clone), frozen, antenna, rebuilt, levels and faults;
- ``cpr_vt``: **SIGNOFF PASS**, 29 checks passed.

``make ci`` on a clean clone with an empty HOME passed on e65a206 (04:18 to
04:34, beside this run's global routing) and on ab69e54 (08:59 to 09:14,
beside ``make release-cpr``).
