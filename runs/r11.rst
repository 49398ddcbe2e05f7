r11: make signoff from a clean checkout of dedac28
==================================================

The frozen RTL (32d0e0b) built by ``make signoff THREADS=8`` in a fresh
clone of dedac28, with ``build/`` an empty folder. Against r10, the flow
differs only in synthesis: ``flow/synth_names.tcl`` maps the inferred
memories to flops at canonicalization (in place of slang's
``--no-implicit-memories``), so that the rtl check can pair every register.

Synthesis to global routing
---------------------------

Cell counts are the detailed placer's, which leaves out the 6,081 tap cells.

======================= ========== ===========================================
stage                   time       result
======================= ========== ===========================================
synthesis               6.1 min    16,620 um2 of cells (scan twins), 5,618 um2
                                   of SRAMs
floorplan               1.2 min    die 269.24 x 159.30 um, core 267.08 x
                                   157.14 um at 53.0 %; the feed points of
                                   ``signoff/cpr.toml`` are unchanged
                                   (``scripts/power_sources.tcl``, 111 a rail)
placement               19.8 min   global placement overflow 0.193
clock tree and repair   10.3 min   setup +0.5 ps; 12,193 hold buffers, worst
                                   hold -21.4 ps; 131,131 cells
global route and repair 63.4 min   no overflow; setup -0.4 ps; 1,448 hold
                                   buffers in 51 minutes, hold met at the
                                   15 ps margin; 134,739 cells
======================= ========== ===========================================

Setup after the tree repair is +0.5 ps, against -52.7 ps in r10, whose
flow differed only in synthesis; the worst endpoint is ``lvl_ready`` in
both. The cause of the difference has not been traced. Hold repair at global routing took half
as many buffers as in r10 (3,306) for the same time. Run r12 traces the hold
buffers to the scan chains.

Detailed routing
----------------

Detailed routing ended with no marker after 2 hours 7 minutes on twelve
threads (the stage 2 hours 14 minutes, peak 47.2 GB of the machine's 47 GiB
with 16 GB of swap beside it). This machine routes faster than the one of
r09 and r10: r10's first two passes took 61.5 and 82 minutes.

===================== ========= ========== ==========
pass                  markers   time       peak
===================== ========= ========== ==========
pin access                      5.4 min    2.1 GB
first                 31,251    32.3 min   41.8 GB
second                3,239     44.4 min   46.1 GB
third                 1,839     28.9 min   46.1 GB
fourth                45        17.5 min   46.1 GB
fifth to seventh      1, 1, 0   3.4 min    46.1 GB
===================== ========= ========== ==========

The router held 4 GB after track assignment and 39.5 GB at the end of the
first pass; what takes the memory has not been traced.

Fill, extraction and GDS took about 6 minutes.

Whole sign-off run
------------------

``make signoff`` then ran the whole ``signoff run`` (29 minutes on eight
threads) and our own checks, and ended with a failing status. The sign-off
command failed on the four pending rows that nothing failed under any more,
and on the record, whose setup slack and cell area had moved beyond 2 % of
r09's:

======================= ======================================= =====================
check                   r11                                     r09
======================= ======================================= =====================
setup, SS               +10.1 ps (``u_pbuf.fo_p1[34]`` to       -67.6 ps, 92 endpoints
                        ``u_fwd_mask.mid_distance[27]``)
hold, FF                +4.1 ps (``scan_in[4]`` to a scan        -2.3 ps, 4 endpoints
                        input)
IR drop, VDD and VSS    1.59 % and 1.43 % (at most 2 %)         4.13 % and 3.44 %
clock slew, TT          45.1 ps (at most 60)                    61.2 ps at 6 pins
port buffers            every port through one buffer           missed on 10 ports
rtl                     pass                                    2,112 registers differ
slew                    46 pins at SS and TT, 69 at FF, worst   120 to 137 pins, worst
                        0.373 ns (at most 0.32)                 0.397 ns
power                   90.5 mW                                 90.0 mW
wire length             660,160 um
======================= ======================================= =====================

Gatesim, equivalence, structure, crossings, placement, macros, grid,
routing, power, DRC (87 of 432 windows drawn; 91,982 markers in the 17 rules
that stock blocks break, which the command sets aside), LVS (metal traced),
corners, parasitics, SDC, constraints, exceptions, size (108,390 cells with
buffers and ties aside, at most 150,000), goals, bench, coverage and mutants
passed.

Every slew miss lies on two nets, each driven by one BUFx10 that placement
added: ``net17709`` with 100 AO21 inputs in a 16 x 15 um patch at the west
edge (all 46 pins at SS), and ``net19659`` with 94 loads (14 more pins at
FF). Repair had met the limit less its 20 % margin on estimated parasitics.

Own checks
----------

============ ====== ======================================================
check        result figures
============ ====== ======================================================
scan         PASS   18,422 flops on eight chains of 2,302 or 2,303, no
                    mismatch (Icarus, 326 s)
reset        PASS   no X on a judged output in 1,190 samples
clock        FAIL   insertion 324.1 to 372.0 ps (at most 350), skew 47.9 ps
                    (at most 80), latest an SRAM clock pin
                    (``u_pbuf.g_macro[5].ram.macro/clk``)
vt           PASS   SLVT 8.7 %, RVT 72.3 %, LVT 19.0 % of 134,739 cells; TT
                    leakage 1.351 mW (cells 0.320, SRAMs 1.031)
utilization  PASS   core 267.08 x 157.14 um, 58.6 % with the SRAMs, cells
                    18,961 um2
============ ====== ======================================================

With the four stale rows taken out of ``signoff/pending`` and the slew,
clock insertion and size rows given r11's figures, a second whole run on the
same build with ``--record`` (36 minutes, beside an ECO trial) wrote
``runs/signoff.csv`` and ended::

    SIGNOFF OPEN cpr (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures equal the first run's. The GDS it read had been written again
by the ECO trial's ``make eco`` (its ``final`` prerequisite merges the GDS
anew from the same DEF).

ECO trial
---------

``make eco`` was started on r11's routed database with sign-off's
parasitics (``CPR_ECO_SPEF`` pointing at copies of its SS and FF SPEF). It
read setup +10.13 ps and hold +2.39 ps before any change, within 2 ps of
sign-off's figures. Repair found 15 nets over the slew limit less its margin
and buffered them (16 buffers), found no setup miss at the 10 ps ECO margin,
and added 7 hold buffers at the 5 ps margin; 23 cells changed and 45 nets
were marked to be routed again. The first attempt then stopped at
``detailed_route`` (DRT-0509: ``-bottom_routing_layer`` is no longer
accepted); ``flow/eco.tcl`` now leaves the layers to the database and passes
the detailed route stage's via settings. In the second attempt the router
redid pin access for the whole block (11.7 minutes on eight threads), and its
first pass worked through the whole die, not only the 45 nets: it reached
32.6 GB, was paused for 12 minutes while the second sign-off run finished,
and after about half an hour of that pass was at 60 % of the die with 1,527
markers and 42 GB. It was stopped there, so the ECO has no routed result
and the slew miss stands. Before the next ECO on a routed block, the route
should be confined to the touched nets' neighbourhood, or the markers' cause
(the new buffers' pin access, or the wires cut around them) found first.
