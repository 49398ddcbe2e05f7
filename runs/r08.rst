r08: clock tree study on the r05 placement
==========================================

The r06 tree was read with the clock nets' wires left out: the script
estimated parasitics before it set the clock propagated, and OpenROAD then
skips the clock nets. Read again with ``scripts/own_metric.py clock`` (wires
estimated on M5, propagated clock, SS with the 5 % derate), the r06 database
has registers and SRAM clock pins from 435.0 to 485.3 ps (mean 457.0) and a
skew of 50.3 ps. Skew was never the problem. The insertion delay is 135 ps
over the 350 ps target.

We built trees on the r05 placement (``3_place.odb``, RTL c8d9002) with the
clock tree builder alone, one variant at a time, and read every register and
SRAM clock pin in a fresh session. Each build takes about two minutes, with
no timing repair, so the figures are the tree's own. The SRAM clock pins are
taken off the clock net before the tree and put on the leaf net of the
nearest ungated register after it, in every variant.

=== ============================================================ ============= ========== =========
id  tree                                                         arrival (ps)  skew (ps)  note
=== ============================================================ ============= ========== =========
C   LVT, BUFx12 with a BUFx24 root                               435.2-503.3   68.1
E   as C, clock gates ICGx4 LVT                                  408.8-482.4   73.6
H   as E, no insertion-delay balancing                           359.9-516.2   156.3      gated late
K   SLVT buffers, clock gates ICGx4 SLVT                         360.1-411.1   51.0
L   as K, no insertion-delay balancing                           322.3-459.9   137.6      gated late
N   as L, own two-stage trunk from the pin, -clk_nets            334.3-483.6   149.3
P   own trunk, gates drive up to 40 registers, gates moved up    348.8-509.7   160.9
S1  as K, gate clusters of 8 within 20 um                        347.0-389.8   42.8       kept
S5  as K, gate clusters of 4 within 20 um                        363.8-411.1   47.3
S6  as S1, register clusters of 20 within 30 um                  343.7-426.6   82.9
=== ============================================================ ============= ========== =========

A path through K shows where the time goes (ps, SS)::

    clk (in)                         53.0   port driver into a long wire
    wire16266 (BUFx12f SLVT)         25.9   the builder's repair of that wire
    delaybuf_12_clk                  41.2   latency balancing against the gates
    clkbuf_regs_0, clkbuf_0          49.9   roots of the register tree
    five levels and the leaf        160.2   about 27 ps a level
    register CLK                    330.2

The gated branches are longer than the register tree, so the builder delays
the whole register tree to match (``delaybuf``). In K the gates' own tree
has a leaf level of 61 ps, because four gates up to 84 um apart share a leaf
buffer. With clusters of eight gates within 20 um (S1) that leaf is short,
the balancing delay falls, and both the insertion and the skew improve.

Trees without balancing (H, L) are about 40 ps faster at the ungated
registers, but every gated branch is then 80 to 100 ps late: a gate, its own
two levels and the wire to it. Moving gates up the tree (P) and an own trunk
from the pin (N, P) did not recover that. The builder puts its root buffer at
the centre of the sinks and buffers the wire to it anyway, so the trunk only
added a stage.

A BUFx24 SLVT at the clock pin, added after the tree, takes the port's long
wire off the driver and gains 6.5 ps on K (360.1-411.1 to 353.2-404.6) and
7 ps on S1. Hanging the SRAMs one level higher to take their 25 fF off the
leaf nets loaded those nets instead (four SRAMs on one net) and moved the
latest register to 466.5 ps, so the SRAMs stay on leaf nets, one SRAM to a
leaf.

The flow now builds S1 with the pin buffer (``flow/config.mk`` CTS_ARGS,
``flow/pre_cts.tcl``, ``flow/clock_tree.tcl``). At about 385 ps it still
misses the 350 ps target by some 35 ps. The rest is distance and depth: the
far corner is 430 um of wire from the south-west pin, and 18,400 sinks in
clusters of 30 need a binary tree of seven levels. The clock buffers are
3 % of the cells, so SLVT there costs little of the Vt budget.

Not done here: timing repair, routing, and any reading at FF.
