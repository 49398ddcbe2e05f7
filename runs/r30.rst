r30: leaf buffers moved to their registers, built from a clean checkout
=======================================================================

Run r29 failed sign-off's clock slew at TT on one leaf (``r29.rst``). This
run builds the flow with the tree-stage change that answers it, from a clean
checkout on a new machine, in one clone and build folder
(``/var/cache/coruh-cpr/r30``): ``make detail-place THREADS=14`` at ec61f09,
``make route THREADS=14`` at 0f20afb, then
``make signoff THREADS=14 SIGNOFF_ARGS=--record``, started at 0f20afb,
stopped in its ECO stage and started again at 95e8331 (below). Synthesis,
floorplan and placement have the same inputs at all three commits.

The change
----------

The r29 leaf ``clkbuf_3_5_0_u_fwd.g_fifo[12].entry_gclk`` lay 24 to 27 um
from its nine registers; the tree stage estimated 33.9 ps at SS with the
clock wires on M5, under the 42 ps at which ``flow/clock_leaves.tcl`` splits
a leaf, and routed it read 89.4 ps at TT. A probe on the tree stage of r29's
flow, built again here in a scratch folder from the same placement
(``4_1_cts.odb``, clock wires estimated on M5, SS), measured for each of the
1,828 nets that drive register clock pins the distance from the driver to
the centre of its registers:

=========== =====
distance    nets
=========== =====
up to 5 um  1,557
5 to 10 um  222
10 to 15 um 14
15 to 20 um 2
20 to 30 um 20
over 30 um  13
=========== =====

The 35 nets past 15 um are all leaves of ``u_fwd`` gates (``g_fifo[*]`` and
``head_gate``), the r29 leaf among them at 28.5 um; the estimates read 24 to
42 ps on them. The builder's dummy load sits by each such buffer, and the
slew split of that flow moved the buffer but left the dummy load behind.

``flow/clock_leaves.tcl`` (0f20afb) now first moves each leaf buffer lying
more than ``CPR_CLOCK_LEAF_OFFSET`` (10 um) from the centre of its registers
to that centre, with the dummy loads on its net, and then splits on the
estimated slew as before; a split, too, takes the dummy loads along.

Synthesis to routing
--------------------

- synthesis, floorplan and placement as in r29 (the same inputs);
- tree stage: 87 leaf buffers moved, 10.1 to 65.1 um: 46 ``u_fwd`` gate
  leaves, 11 ``u_ingress`` descriptor leaves and 30 leaves of the
  ``u_itx_row.storage`` half gates (before the trim rebuilt the latest of
  those trees as one level); no leaf net then exceeded 42 ps, so none was
  split (r29's flow split eight ``u_fwd`` leaves). The trim made the same
  33 gates' trees one level or took off their root buffer, with the same
  estimated arrivals (326.3 to 372.3 ps with the port). Repair inserted 1,440
  hold buffers (r29: 1,481).
- The same probe on this tree stage: 1,819 of 1,820 leaf nets within 10 um of
  their registers' centre, the last at 10.2 um after legalisation; the r29
  leaf now reads 18.3 ps (was 33.9 ps). Our clock check on ``4_1_cts.odb``
  (estimates): 319.7 to 365.7 ps from the pin, skew 46.0 ps, latest
  ``u_pbuf.map0[101][2]``, as in r29 (319.8 to 365.7 ps, 45.9 ps).
- global route: no overflow, 933,313 um, 62 slew and one capacitance
  violation repaired (92 buffers in 58 nets), setup repair at 4,445
  endpoints to +1.9 ps, 336 hold buffers (hold +15.0 ps);
- detailed routing: markers after each pass 33,753, 3,830, 2,212, 56, 15,
  11, 11, 0; 720,884 um of wire, 1,270,333 vias.

This machine was slower than r29's at the same thread count
(``scripts/stage_table.py`` on the flow's logs and ``build/memlog.tsv``;
placement ran before the memory sampler of the route, so it has no memory
reading):

========================== ========== ========= ========================
stage                      time       tool peak lowest available memory
========================== ========== ========= ========================
synthesis                  5.1 min    708 MB    not sampled
floorplan                  0.9 min    926 MB    not sampled
placement                  17.4 min   1,835 MB  not sampled
clock tree and repair      11.1 min   2,547 MB  45,482 MB
global route and repair    27.0 min   3,906 MB  44,129 MB
detailed routing           2 h 32 min 36,213 MB 11,682 MB
========================== ========== ========= ========================

r29 took 7.5 min for its tree stage, 18.1 min for global routing and
1 h 36 min for detailed routing.

The routed clock slew
---------------------

A probe on the ECO stage's extracted routed base (``eco/5_2_route_base.odb``
with its SPEF, before any repair), reading the slew at every register clock
pin with the TT and with the SS libraries (the flow's extraction, not
sign-off's):

- TT: worst 58.9 ps at ``u_fwd.g_fifo[13].entry[59]``, on the leaf
  ``clkbuf_3_4_0_u_fwd.g_fifo[13]`` (six registers, 25.6 um from their centre
  at the farthest, 5.6 um from the buffer to it, estimated 23.4 ps at SS);
  then the one-level ``u_itx_row.storage`` leaves ``clknet_flat_51`` (57.3 ps),
  ``_59`` (56.3 ps) and ``_11`` (54.1 ps);
- SS: worst 63.8 ps on ``clknet_flat_51``, 63.6 ps on that ``u_fwd`` leaf.

The moved leaves do not come near the limit; the margin left on the widest
leaves is 1.1 ps at TT on this reading.

The ECO stage
-------------

First start (0f20afb, 00:14). On the extracted routed base the stage read
setup at -29.62 ps on 63 endpoints and hold at +7.53 ps; two nets within the
5 % slew margin found no faster driver, and no slew or capacitance limit was
broken. The Vt-only setup step reached +4.15 ps with 42 Vt swaps, but it also
sized ``place18145`` up from BUFx2 to BUFx3 (both SLVT), which sent 526 nets
(524 of them scan-enable nets) to the ECO router, the step that stopped on
``DRT-1231`` in r27 and r29. It was stopped in the router's set-up, and
``flow/eco.tcl`` changed (95e8331): a cell that the Vt-only step gives a
master that is not a Vt twin of its old one gets its old master back.

Second start (95e8331, 00:30): the same 42 Vt swaps, ``place18145`` put back
to BUFx2, setup +2.74 ps on the freshly computed delays (above zero, so no
full repair), hold +7.53 ps with no swap; no cell added, moved or
reconnected and no net to route again. ``flow/eco_vt_apply.tcl`` applied the
swaps to the routed base with every wire kept.

Sign-off and own checks
-----------------------

``make signoff`` went on from the closed block (95e8331).

``cpr``: **SIGNOFF PASS**, 27 checks passed (26.5 min, 11.1 GB peak):

- clock slew at TT 58.9 ps against at most 60, at
  ``u_fwd.g_fifo[13].entry[59]`` (the leaf the probe above found worst),
  0 of 19,275 pins over; port skew 14.3 ps at SS;
- setup +2.7 ps at SS (func), hold +6.8 ps at FF;
- IR drop 1.22 % (VDD), 1.01 % (VSS); power 92.3 mW on the workload at TT
  (SRAMs 44.1), leakage 1.428 mW;
- 720,885 um of wire, 123,402 placed cells; LVS, DRC, equivalence and
  gate-level simulation (24 of 24) passed.

Our checks on ``cpr``: scan, vt (SLVT 10.3 %, RVT 68.3 % of cells) and
utilization pass; the clock check **fails**: 303.4 to 360.9 ps from the pin
(367.0 ps with the chip's 6.1 ps driver), skew 57.5 ps, latest
``u_fwd_blend.out_pred[31]``, against at most 350.

``cpr_vt`` (the Vt recovery of the closed block): **SIGNOFF PASS**, 28 checks
passed (24.1 min, 13.2 GB peak): clock slew at TT 58.8 ps, setup +2.8 ps,
hold +7.0 ps, IR drop 1.22 % and 1.00 %, 91.6 mW, leakage 1.378 mW.

Our checks on ``cpr_vt``: scan, vt (SLVT 9.8 %, RVT 84.2 % of cells) and
utilization pass; the clock check **fails** with the same figures as on
``cpr`` (303.4 to 360.9 ps, skew 57.5 ps). ``make signoff`` thus ends with a
failure status, on our clock check alone. ``make check-views`` passed on
the recovered block's views; the build ended at 02:14.

The build's three parts ran 26 min (to detailed placement), 3 h 12 min
(tree stage to routing) and 1 h 44 min (the ECO's second start to the
views), 5 h 22 min in all, leaving out the ECO's stopped first start
(16 min) and the 18 min between the first two parts.
