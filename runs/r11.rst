r11: make signoff from a clean checkout of dedac28
==================================================

The frozen RTL (32d0e0b) built by ``make signoff THREADS=8`` in a fresh
clone of dedac28, with ``build/`` an empty folder. Against r10, the flow
differs only in synthesis: ``flow/synth_names.tcl`` maps the inferred
memories to flops at canonicalization (in place of slang's
``--no-implicit-memories``), so that the rtl check can pair every register.

Synthesis to global routing
---------------------------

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
                                   hold -21.4 ps; 131,131 cells with taps
global route and repair 63.4 min   no overflow; setup -0.4 ps; 1,448 hold
                                   buffers in 51 minutes, hold met at the
                                   15 ps margin; 134,739 cells with taps
======================= ========== ===========================================

Setup after the tree repair is +0.5 ps, against -52.7 ps in r10, whose
flow differed only in synthesis; the worst endpoint is ``lvl_ready`` in
both. The cause of the difference has not been traced. Hold repair at global routing took half
as many buffers as in r10 (3,306) for the same time. Run r12 traces the hold
buffers to the scan chains.
