r29: r28's clock tree built again from synthesis, routed and measured
=====================================================================

Run r28 was lost with its machine in its ECO stage, after its repair and
before its router ended (``r28.rst``). This run builds the same flow again
from a clean checkout on a new machine, in one clone and build folder
(``/var/cache/coruh-cpr/r29``): ``make route THREADS=14`` at 78435e1 (r28's
flow; the commits after 9a400c9 change run records only), then
``make signoff THREADS=14 SIGNOFF_ARGS=--record`` at 16818c9, whose ECO stage
decides on freshly computed delays, stopped in that stage and started again
at 19c9102 (below). Every stage before the ECO has the same inputs at the
three commits.

Synthesis to routing
--------------------

The build repeated r27's synthesis and floorplan and r28's tree stage and
global route to the figure:

- synthesis 118,792 cells with the eight SRAMs, as r26 and r27; floorplan core 267.084 x
  157.140 um at 54.2 %;
- tree stage: the trim made the same 33 gates' trees one level or took off
  their root buffer, repair inserted 1,481 hold buffers; our clock check on
  ``4_1_cts.odb`` (estimates) read 319.8 to 365.7 ps from the pin, skew
  45.9 ps, latest ``u_pbuf.map0[101][2]``, as in r28;
- global route: no overflow, 932,454 um, 54 slew and one capacitance
  violation repaired (77 buffers in 49 nets), setup repair at 4,378
  endpoints, 336 hold buffers, as in r28;
- detailed routing: markers after each pass 33,816, 3,754, 2,453, 47, 5, 4,
  4, 0 (r28's first three passes: 33,816, 3,754, 2,453); 720,350 um of wire,
  1,270,700 vias.

This machine ran each stage faster than r28's at the same thread count
(``scripts/stage_table.py`` on the flow's logs and ``build/memlog.tsv``):

========================== ========== ========= ========================
stage                      time       tool peak lowest available memory
========================== ========== ========= ========================
synthesis                  3.5 min    715 MB    47,009 MB
floorplan                  0.5 min    926 MB    47,629 MB
placement                  10.8 min   1,834 MB  46,150 MB
clock tree and repair      7.5 min    2,546 MB  45,433 MB
global route and repair    18.1 min   3,900 MB  41,206 MB
detailed routing           1 h 36 min 37,295 MB 10,473 MB
========================== ========== ========= ========================

r28 took 16 min 52 s for its tree stage, 37 min 57 s for global routing and
3 h 55 min for detailed routing.

The routed clock
----------------

``own_metric.py clock`` on the ECO stage's extracted routed base
(``eco/5_2_route_base.odb`` with its SPEF, SS, before any repair):

- 300.5 to **350.7 ps** from the ``clk`` pin (356.8 ps with the chip's
  6.1 ps driver), mean 325.4 ps, skew 50.2 ps: **failed** by 0.7 ps;
- earliest the SRAM ``u_pbuf.g_macro[3]``, latest
  ``u_fwd_blend.mid_weight[18]``.

r27 read 299.1 to 354.8 ps on its closed block; r28's forecast of about
348 ps was 2.7 ps short. The SRAMs went from latest to earliest, and the
latest sinks are now ungated registers of ``u_fwd_blend``, ``u_fwd_mask``
and ``u_pbuf.captured[4]``, all under ``clkbuf_6_15__f_clk_regs``. Their path,
arrivals at each buffer's output with the driver (probe on the same
database):

============================== ================ =======
buffer                         cell             arrival
============================== ================ =======
``clk_pin_buffer``             BUFx24 SLVT      30.8
``wire21558`` (trunk)          BUFx12f SLVT     65.5
``clkbuf_regs_0_clk``          BUFx24 SLVT      119.3
``clkbuf_0_clk_regs``          BUFx24 SLVT      144.0
``clkbuf_1_0_0_clk_regs``      BUFx12 SLVT      172.5
``clkbuf_2_0_0_clk_regs``      BUFx12 SLVT      203.9
``clkbuf_3_1_0_clk_regs``      BUFx12 SLVT      233.4
``clkbuf_5_7_0_clk_regs``      BUFx12 SLVT      266.3
``clkbuf_6_15__f_clk_regs``    BUFx24 SLVT      299.9
``clkbuf_leaf_637_clk_regs``   BUFx12 SLVT      355.7
============================== ================ =======

Every buffer on it is already SLVT, so no Vt swap can speed it. Two causes
stand out:

- ``clkbuf_5_7_0_clk_regs`` drives six BUFx24 inputs: the two leaf-level
  buffers ``clkbuf_6_14__f`` and ``clkbuf_6_15__f`` and the SRAM clock
  buffers ``clkbuf_sram_1``, ``_2``, ``_5`` and ``_6`` (22.4 to 25.9 fF). The
  tree stage hangs each SRAM buffer two levels above its nearest register's
  leaf, and here that put four of them on the branch of the latest registers.
- The net from ``clkbuf_6_15__f`` to its eight leaves carries 15.9 fF of wire,
  and the leaf ``clkbuf_leaf_637`` sees its input 20.8 ps after that buffer's
  output; the leaf itself takes 35 ps for 8.3 to 10.2 fF.

The SRAM clock pins came 300.4 to 316.3 ps from the pin (their buffers'
inputs 264.5 to 277.4 ps), 34 to 50 ps before the latest register, so they
could hang lower in the tree, off the registers' branches.

The ECO stage
-------------

First start (16818c9, 23:46). On the extracted routed block the stage read
setup at -28.23 ps on 58 endpoints (total -315.1 ps; the worst at
``u_itx_row.transform.tree[0].lane_tree[2].high_sum_q[5]``), hold at
+4.95 ps, and three scan-enable pins of ``u_ingress`` clock gates over the
slew limit, 324.8 to 326.8 ps against 320. All three are on ``net21058``,
which ``place21059`` (BUFx5, LVT) drives to 57 pins. ``repair_design``
buffered that net (one BUFx16f), and the Vt-only setup step swapped 56 cells
to a faster Vt and, within the same sequence, the pins of two cells, to
+3.51 ps; no hold swap was needed. The incremental and the freshly computed
reading agreed (+3.51 ps), so the full repair did not run. The buffer and the
pin swaps marked 617 nets for rerouting (522 of them scan-enable nets). The
router's first pass ended with 11,168 markers (20.5 min), its second with
2,489, and in its third it stopped on ``DRT-1231`` at the D pin of
``u_ingress.g_desc[11].entry[20]``, as r27's ECO router did on other pins.
The stage destroyed that net's wires and started the router again; it was
stopped at 00:59, at 70 % of the second attempt's first pass.

Both routes to the router were moves that a Vt twin can replace, so
``flow/eco.tcl`` changed (19c9102): the driver of each net within 5 % of its
slew limit goes to a faster Vt while that lowers the net's slew, buffering
runs only where a limit itself is still broken, and the Vt-only setup step
skips pin swaps and the other moves that reconnect wires.

Second start (19c9102, 01:00 to 01:07, 6.4 min with fill, extraction and
GDS):

- ``place21059`` went to SLVT, taking ``net21058`` from 326.8 to 311.0 ps,
  inside the 320 ps limit; the search found one more driver over the margin,
  which kept its Vt. No limit was left broken, so nothing was buffered.
- 58 cells went to a faster Vt for setup, which ended at +3.22 ps; hold
  stayed at +4.95 ps with no swap. The incremental and the fresh reading
  agreed.
- 59 Vt swaps, no cell added, moved or reconnected, no net to route again;
  ``flow/eco_vt_apply.tcl`` applied the swaps to the routed base with every
  wire kept.

Our clock check on the closed block (``eco/6_final.odb`` with its SPEF) reads
the same as on the routed base: 300.5 to 350.7 ps from the pin, skew
50.2 ps, latest ``u_fwd_blend.mid_weight[18]``. The Vt swaps touch no clock
cell.

Sign-off and own checks
-----------------------

``make signoff`` went on from the closed block (19c9102) and ended at 02:01
with exit status 2: both levels failed sign-off on one check each, and our
clock check failed on both.

============================== ============================= =============================
``cpr`` and ``cpr_vt``         ``cpr``                       ``cpr_vt``
============================== ============================= =============================
verdict                        SIGNOFF FAIL: 26 passed,      SIGNOFF FAIL: 27 passed,
                               failed ``clocks``             failed ``clocks``
clock slew at TT (at most 60)  **89.4 ps**, 9 of 19,275      **88.6 ps**, 9 pins over,
                               pins over
setup at SS                    +3.2 ps                       +3.4 ps
hold (worst)                   +5.0 ps                       +4.9 ps
IR drop VDD, VSS               1.20 %, 1.01 %                1.20 %, 1.00 %
power (TT, workload)           92.3 mW (SRAMs 44.1)          91.6 mW
leakage (sign-off)             1.429 mW                      1.378 mW
wire, vias                     720,351 um, 1,270,700         the same
die area                       42,891 um2                    the same
placed cells                   123,433                       the same
our clock check                **failed**: 300.5 to          **failed**: 300.5 to
                               350.7 ps, skew 50.2 ps        350.6 ps, skew 50.2 ps
our vt check                   SLVT 10.2 %, RVT 68.3 %       SLVT 9.8 %, RVT 84.4 %
                               of cells                      of cells
our scan and utilization       pass (57.1 %)                 pass
checks
sign-off run                   14.6 min, 11.1 GB             13.5 min, 12.4 GB
============================== ============================= =============================

The reset check passed on the RTL. Every other check of both levels passed,
among them LVS, equivalence, gate-level simulation of all 24 bench runs on
the routed netlist, DRC, the die-area goal and the parasitics check. The Vt
recovery moved 20,376 cells to a slower Vt in two rounds (6.0 min), and
``make check-views`` passed on the recovered block's views.

The clock slew miss is new; r27 read 57.0 ps on the same placement. All nine
pins are registers of ``u_fwd.g_fifo[12]`` on the leaf
``clkbuf_3_5_0_u_fwd.g_fifo[12].entry_gclk`` (BUFx12, SLVT) at (83.3,
61.3) um, 24 to 27 um west of the nine registers it drives, beside a dummy
load the tree builder added. On the tree stage's database, with clock wires estimated on
M5, the net had 8.8 fF of wire and 33.9 ps at its worst sink at SS, under the
42 ps at which ``flow/clock_leaves.tcl`` splits a leaf. Routed, it has
16.2 fF of wire and 91.9 ps at SS, while the buffer's own output slew is
22.9 ps: the slew is in the wire. No Vt twin can mend it, and moving or
splitting the leaf needs the router.

Over all 1,836 nets that drive register or SRAM clock pins in the closed
block (probe, SS, its SPEF), that leaf is an outlier: its farthest register
is 35.4 um from the buffer, while nets that reach 60 um read 20 to 51 ps. Next come the one-level leaves
that the trim built under the ``u_itx_row`` half gates (``clknet_flat_*``),
53 to 64.5 ps at SS with registers up to 58 um from their BUFx12; sign-off
read none of them over 60 ps at TT.

Stage times of the sign-off part (``scripts/stage_table.py`` on
``build/memlog-signoff.tsv``): ECO stage with fill, extraction and GDS
6.4 min; ``cpr`` sign-off 14.6 min and own checks 5.4 min; Vt recovery
6.0 min; ``cpr_vt`` sign-off 13.5 min and own checks 5.2 min; views
0.7 min. The build ran 3 h 21 min in all, leaving out the ECO's stopped
first start (73 min). The machine kept at least 10,473 MB available.

Where this leaves the clock
---------------------------

r26, r27 and r29 are three routed layouts, each with a tree stage mended at
the cause the one before showed, and each over the insertion limit: 360.1,
354.8 and 350.7 ps from the pin. The limit goes to ``signoff/pending`` with
r29's figure. What limits it is the depth from the pin: the pin buffer and
the trunk take 113 ps before the register tree's root buffer, then come six
buffer levels to the leaf, every one SLVT, and, on the latest branch, a level-5 buffer shared with
four SRAM clock buffers and a leaf-level net of 15.9 fF. r29 also fails the
clock slew at TT on one leaf, so it is not a signed-off layout; release 1.1
stays the signed-off hand-off, and r27 (8a36c4d) the last layout of main's
RTL to pass sign-off.
