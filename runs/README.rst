Runs
====

Every run below is a full-size build of the whole block, timed at the SS
corner (0.63 V, 100 C) with 5 % derates, 28 ps of setup uncertainty and wires
estimated from placement, with the clock ideal. Placed timing is read with
``scan_en`` held low, as in the function mode. Hold, overflow and DRC columns
stay empty until a stage produces them. Area is the standard-cell area after
synthesis, flops counted at their scan size.

===== ========== ================ ========= ========= ======= =========== ===== ========== =========
run   RTL        stage reached    WNS (ps)  TNS (ps)  hold    overflow    DRC   area (um2) cells
===== ========== ================ ========= ========= ======= =========== ===== ========== =========
r01   before     global placement -217.7    -433,344  -8.4    not read          21,029     151,850
      0f25e42
r02   e661bff +  global placement -69.9     -7,850            0.195             16,583     115,909
      part of
      2964087
r03   2964087    global placement -68.8     -10,807           0.194             16,575     115,547
r04   5e75927    global placement -119.1    -12,913           0.194             16,565     115,489
r05   c8d9002    global placement -125.9    -5,631            0.194             16,702     116,687
r05   c8d9002    detailed         -36.1     -2,352                              16,748     119,798
                 placement
r06   c8d9002    clock tree,      not read                                                 133,847
                 stock settings
r09   32d0e0b    detailed         -99.4     -608.9                              16,727     119,847
                 placement
r09   32d0e0b    clock tree,      -18.8     -18.8     met                       18,395     133,941
                 repaired
r09   32d0e0b    global route,    -8.9      -8.9      met     0                 18,483     135,035
                 repaired
r09   32d0e0b    detailed route,                                          35398
                 first pass
r09   32d0e0b    routed, signoff  -67.6     -1,852    -2.3                0     18,305     128,946
                 run
r10   32d0e0b    clock tree,      -52.7     -52.7     -20.0                     not read   not read
                 repaired
r10   32d0e0b    global route,    -51.7     -51.7     4.0     0                 not read   not read
                 repaired
r10   32d0e0b    detailed route,                                          30946
                 first pass
r11   32d0e0b    clock tree,      +0.5      0         -21.4                     not read   131,131
                 repaired
r11   32d0e0b    global route,    -0.4      -0.4      15.0    0                 not read   134,739
                 repaired
r11   32d0e0b    routed, signoff  +10.1     0         4.1                 0     18,783     134,739
                 run
r12   32d0e0b    clock tree,      +0.6      0         15.0                      not read   120,602
                 repaired
r12   32d0e0b    global route,    +1.5      0         15.0    0                 not read   120,951
                 repaired
r13   32d0e0b    clock tree,      +0.6      0         15.0                      not read   120,602
                 repaired
r13   32d0e0b    global route,    +1.5      0         15.0    0                 not read   120,951
                 repaired
r13   32d0e0b    routed, ECO,     +10.4     0         5.2                 0     17,787     120,951
                 signoff run
r13   32d0e0b    Vt recovery,     +10.5     0         4.9                 0     17,787     120,951
                 signoff run
r14   32d0e0b    clock tree,      +4.0      0         15.0                      not read   not read
                 repaired
r15   32d0e0b    clock tree,      -50.0     -66.6     15.0                      not read   not read
      fanout 64  repaired
r15   32d0e0b    global route,    -11.6     -11.6     15.0    0                 not read   not read
      fanout 64  repaired
r15   32d0e0b    clock tree,      -15.6     -15.6     15.0                      not read   not read
      fanout 80  repaired
r17   32d0e0b    clock tree,      +0.6      0         15.0                      not read   not read
      dcd5551    repaired
r17   32d0e0b    global route,    +1.5      0         15.0    0                 not read   not read
      dcd5551    repaired
r17   32d0e0b    detailed route,                                          31286
      dcd5551    first pass
r18   32d0e0b    clock tree,      +0.6      0         15.0                      not read   not read
      b50a33c    repaired
r18   32d0e0b    global route,    +1.5      0         15.0    0                 not read   not read
      b50a33c    repaired
r18   32d0e0b    detailed route,                                          0
      b50a33c    eight passes
r18   32d0e0b    routed, ECO,     +10.4     0         5.2                 0     17,787     120,951
      b50a33c    signoff run
r18   32d0e0b    Vt recovery,     +10.5     0         4.9                 0     17,787     120,951
      b50a33c    signoff run
r20   32d0e0b    clock tree,      +0.6      0         15.0                      not read   not read
      cc89011    repaired
r20   32d0e0b    global route,    +1.5      0         15.0    0                 not read   not read
      cc89011    repaired
r20   32d0e0b    detailed route,                                          0
      cc89011    eight passes
r20   32d0e0b    routed, ECO,     +10.4     0         5.2                 0     17,787     120,951
      cc89011    signoff run
r20   32d0e0b    Vt recovery,     +10.5     0         4.9                 0     17,787     120,951
      cc89011    signoff run
r21   32d0e0b    global route,    +1.5      0         15.0    0                 not read   not read
      cc89011    repaired
r22   32d0e0b    global route,    +1.5      0         15.0    0                 not read   not read
      93a5ce9    repaired
r22   32d0e0b    detailed route,                                          0
      93a5ce9    eight passes
r22   32d0e0b    routed, ECO,     +10.4     0         5.2                 0     17,787     120,951
      93a5ce9    signoff run
r22   32d0e0b    Vt recovery,     +10.5     0         4.9                 0     17,787     120,951
      93a5ce9    signoff run
r23   32d0e0b    global route,    -6.9      -6.5      15.0    0                 not read   not read
      8696818    repaired
r23   32d0e0b    detailed route,                                          0
      8696818    seven passes
r23   32d0e0b    routed, ECO,     +9.0      0         3.6                 0     17,797     121,086
      8696818    signoff run
r24   32d0e0b    global route,    -2.3      -2.3      15.0    0                 not read   not read
      b765989    repaired
r24   32d0e0b    detailed route,                                          0
      b765989    seven passes
r24   32d0e0b    routed, ECO      +2.7      0         1.9                 0     not read   not read
      b765989    extraction
r25   32d0e0b    global route,    -2.1      -2.1      15.0    0                 not read   not read
      94bb7a4    repaired
r25   32d0e0b    detailed route,                                          0
      94bb7a4    seven passes
r25   32d0e0b    routed, ECO,     +8.9      0         5.1                 0     17,792     120,999
      94bb7a4    signoff run
r25   32d0e0b    Vt recovery,     +8.7      0         5.0                 0     17,792     120,999
      94bb7a4    signoff run
r26   6680d41    global route,    +4.3      0         15.0    0                 not read   not read
      02db6ec    repaired
r26   6680d41    detailed route,                                          0
      02db6ec,   seven passes,
      c070244    resumed
r26   6680d41    routed, ECO,     +8.1      0         4.8                 0     18,344     not read
      9002cfc    signoff run
r27   6680d41    global route,    +3.8      0         15.0    0                 not read   not read
      013a887    repaired
r27   6680d41    detailed route,                                          0
      013a887    seven passes
r27   6680d41    routed, ECO,     +5.3      0         6.2                 0     18,326     124,049
      8a36c4d    signoff run
r28   6680d41    global route,    +1.8      0         15.0    0                 not read   not read
      9a400c9    repaired
r29   6680d41    global route,    +1.8      0         15.0    0                 not read   not read
      78435e1    repaired
r29   6680d41    detailed route,                                          0
      78435e1    eight passes
r29   6680d41    routed, ECO,     +3.2      0         5.0                 0     18,182     123,433
      19c9102    signoff run
r29   6680d41    Vt recovery,     +3.4      0         4.9                 0     18,182     123,433
      19c9102    signoff run
r30   6680d41    global route,    +1.9      0         15.0    0                 not read   not read
      0f20afb    repaired
r30   6680d41    detailed route,                                          0
      0f20afb    eight passes
r30   6680d41    routed, ECO,     +2.7      0         6.8                 0     18,179     123,402
      95e8331    signoff run
r30   6680d41    Vt recovery,     +2.8      0         7.0                 0     18,179     123,402
      95e8331    signoff run
r31   6680d41    global route,    +0.5      0         15.0    0                 not read   not read
      e65a206    repaired
r31   6680d41    detailed route,                                          0
      e65a206    seven passes
r31   6680d41    routed, ECO,     +3.2      0         2.6                 0     18,182     123,383
      e65a206    signoff run
r31   6680d41    Vt recovery,     +3.3      0         2.7                 0     18,182     123,383
      e65a206    signoff run
===== ========== ================ ========= ========= ======= =========== ===== ========== =========

The overflow is the global placer's final routing overflow, except in the
global-route row, where it is the global router's. Area and cells are those
of the placed standard cells with taps and without fill, except in the rows
of sign-off runs, which give the sign-off command's timing with extracted parasitics and
cell area, and the cells counted by ``scripts/own_metric.py vt`` (no taps,
fill or decaps). Before r06 the clock
is ideal, and from r06 on it is propagated with clock wires estimated on M5.
The r06 figures were first read without the clock wires and are not repeated
here (see its correction). Run r08 is a study of clock trees on the r05
placement and has its own table.

Records: ``r01.rst`` to ``r15.rst``, ``r17.rst``, ``r18.rst``, ``r20.rst``,
``r22.rst`` (which also records r21), ``r23.rst`` (which also records
r24), ``r25.rst``, ``r26.rst``, ``r27.rst``, ``r28.rst``, ``r29.rst``, ``r30.rst`` and ``r31.rst``; run r16
was lost with its machine in detailed routing (``r17.rst``), and run r19, a clean build
of 2bc10fc, was stopped in global routing when its session ended and has no record. Runs r10, r11 and r13 are built from a
clean checkout, r10 with the flow of 6446b49, r11 with that of dedac28 and
r13 with that of 6b17cde; their repair aims at a 25 ps setup margin and a
15 ps hold margin, so WNS and hold are the flow's figures at the slow and fast
corners, not the margins. From r11 on, cells are counted by the detailed
placer, which leaves out the 6,081 taps. Run r12 is r11's placement with the
scan chains reordered by clock leaf after the tree, and r13 repeated it to the
cell through global routing. Runs r14 and r15 are trials on r12's and r11's
placements, judged at the tree stage and global routing: r14 the clock tree,
r15 a fanout limit in the SDC (64 and 80) and the rotation of the scan chains,
whose tree stage read -50.0 ps at a chain's end before the rotation. Run r17
is a clean build of dcd5551 (r13's flow) on another machine, stopped after the
first pass of detailed routing, which it ended on r13's markers; it also
measures the router on fourteen threads. Run r18 is a clean build of b50a33c
(r13's flow, the router on fourteen threads) on r17's machine, which
repeated r13's markers through every pass of detailed routing and was
stopped after it (6 hours 10 minutes from the start). ``make signoff`` was
then resumed in the same build folder and ran to its end, with the same
figures as r13 on both levels; b50a33c is release 1.0. Run r20 is one
uninterrupted ``make signoff`` of cc89011 (the build files of 2bc10fc: the
two levels' sign-off one after the other, no huge-page request) from a clean
checkout, on a machine without swap, beside a memory sampler; it ended with
the same figures on both levels in 3 hours 23 minutes; cc89011 was the first
candidate for release 1.0.1. Run r21, a clean build of cc89011 on a new
machine, was stopped at the start of detailed routing to give two router
memory trials its global-route database, and ended there. Run r22 is one
uninterrupted ``make signoff`` of 93a5ce9, which differs from cc89011 only in
the V1 cuts of the rails (one every 0.54 um): the same markers, wire and vias
as r20, 12.7 GB less router memory, the IR drop 1.78 % against 1.58 %, and
every other figure as r20's on both levels. 93a5ce9 is release 1.0.1. Run r23 is one ``make signoff`` of 8696818, with M5
pairs at the rail ends next to the SRAM columns built at the floorplan, from a
clean checkout. They moved the placement, ``cpr`` passed sign-off with the IR
drop at 1.29 %, and our clock check failed (358.6 ps), so r23 was stopped
before the Vt recovery. Run r24 takes r22's tree database, rebuilds the grid
with the pairs as b765989 does before global routing, and runs global
routing, detailed routing, the ECO stage and sign-off of ``cpr`` on it in a
build folder of its own; it is not a clean build. Run r28 builds a new tree
stage on r27's placement and was lost with its machine while the router of its
ECO stage ran. Run r29 is a clean build of r28's flow (78435e1) on a new
machine, with its ECO stage and sign-off at 19c9102. Run r30 is a clean
build of 0f20afb, which moves leaf buffers to their registers, on a new
machine, with its ECO stage and sign-off at 95e8331. Run r31 builds e65a206, which
gives the SRAM clock buffers feed buffers and splits leaves that reach far,
from the tree stage on, on r30's synthesis, floorplan and placement, whose
inputs are unchanged; its ``make signoff`` ended with every verdict passing,
``make release`` passed on both levels, and it is release 1.2.

The layout picture ``placed.png`` is made by ``scripts/picture.tcl`` and
``scripts/picture.py`` from r31's closed block after its ECO stage
(``6_final.odb``). It colours the cells by unit,
with a legend. Flat synthesis keeps the unit names on flip-flops and clock
gates only, so each other gate takes the unit that first reaches it over
signal nets of at most 64 sinks. The clock tree's buffers and gates are drawn
black, and an arrow marks the ``clk`` port. Of 123,383 drawn cells other than
the SRAMs, 7 that no unit reaches that way stay grey. ``routed.png``, drawn by
``scripts/gds_picture.py`` with the kit's layer colours, is r31's recovered
block with layers M2 to M7. ``r23-drop-r22.png`` and ``r23-drop-new.png`` are
M1 drop maps drawn by ``scripts/ir_breakdown.py`` (``r23.rst``).

Build and CI times
------------------

A whole ``make signoff`` from a clean checkout, on machines of one kind (15
cores, 48,330 MB):

==================== ================== ========================== ============ ====================
run                  machine            time                       detailed     router peak, lowest
                                                                   routing      available
==================== ================== ========================== ============ ====================
r31, e65a206         AMD EPYC, no swap  4 h 50 min from the tree   2 h 26 min   35,357 MB, 12,354 MB
                                        stage on, on r30's
                                        placement
r30, 0f20afb and     AMD EPYC, no swap  5 h 22 min, leaving out    2 h 32 min   36,213 MB, 11,682 MB
95e8331                                 the ECO's stopped first
                                        start (16 min)
r29, 78435e1 and     AMD EPYC, no swap  3 h 21 min, leaving out    1 h 33 min   37,295 MB, 10,473 MB
19c9102                                 the ECO's stopped first
                                        start (73 min)
r23, 8696818         AMD EPYC, no swap  2 h 55 min to the end of   1 h 34 min   35,494 MB, 12,253 MB
                                        the cpr level, then
                                        stopped
r22, 93a5ce9         AMD EPYC, no swap  3 h 11 min, the first 46   1 h 31 min   34,211 MB, 13,464 MB
                                        min beside other runs
r20, cc89011         AMD EPYC, no swap  3 h 23 min                 1 h 40 min   46,911 MB, 882 MB
119011d (1)          no swap            2 h 50 min to an out-of-   1 h 28 min   47.3 GB (huge
                                        memory stop in the cpr_vt               pages), about 2 GB
                                        sign-off
r18, b50a33c         16 GB swap         about 8 h, in two parts in 4 h 43 min   46,453 MB (huge
                                        one build folder                        pages), 1,254 MB
r19, 2bc10fc         Intel Xeon 2.0     stopped in global routing  not reached
                     GHz, no swap       after 1 h 19 min
==================== ================== ========================== ============ ====================

(1) a clean build without a run record.

``make ci`` on a clean clone with an empty HOME took 11 minutes on ef2a253,
15 minutes on 1926689 beside two whole sign-off runs, 19 minutes on dcd5551
beside the synthesis and placement of r17, 18 minutes on c67df55 alone, 20
minutes on b50a33c beside the synthesis and placement of r18 on r17's machine,
17 minutes (1,041 s) on 02d2aa7 alone on the same machine, 10 minutes (577 s)
on 28d7d24 beside ``make release-cpr`` of r20, 12 minutes (720 s) on c244d82
beside ``make release-cpr`` of r22, 10 minutes (622 s) on afb5531 alone, 23 minutes (1,407 s) on b765989 at a
lower priority beside the detailed routing of r24, and 18 minutes (07:36 to
07:54) on 9e274e1 at a lower priority beside the ECO stage's detailed routing
of r26, where the machine's available memory fell to 2,896 MB, 21 minutes
(15:39 to 16:00) on 852f33b beside the placement and tree stage of r27, and
22 minutes (17:42 to 18:04) on b1d8d59 beside r27's global routing, and
18 minutes (1,050 s) on 8a36c4d beside r27's ECO stage and the start of its
sign-off, 16 minutes (04:18 to 04:34) on e65a206 at a lower priority
beside r31's global routing, and 15 minutes (08:59 to 09:14) on ab69e54 at a
lower priority beside ``make release-cpr`` of r31.
