r18: make signoff from a clean checkout of b50a33c, router on fourteen threads
==============================================================================

``make signoff THREADS=14`` in a fresh clone of b50a33c, with ``build/`` an
empty folder, started at 17:15 on r17's machine (15 cores, 48,330 MB by
``free -m``, 16 GB of swap). b50a33c is the flow of r13 and r17 with two
changes to the Makefile, neither of which touches a result: the router runs on
fourteen threads (``ROUTE_THREADS``), and every flow step runs with glibc's
allocator asking for transparent huge pages on its heaps
(``GLIBC_TUNABLES=glibc.malloc.hugetlb=1``; the machine gives huge pages only
where asked). A sampler wrote ``free -m`` and the kernel's count of huge
pages every 30 seconds.

CI (``.ci/run`` on a clean clone of b50a33c with an empty HOME) ran beside
synthesis and placement, from 17:15 to 17:35. It passed in 1,213 s.

Synthesis to global routing
---------------------------

======================= ========== ========== ====================================
stage                   r18        r17        result
======================= ========== ========== ====================================
synthesis               8.9 min    8.8 min    as r13
floorplan               1.6 min    1.4 min    as r13
placement               26.8 min   25.6 min   as r13 (global placement 21.5 min)
clock tree and repair   11.4 min   12.4 min   setup +0.6 ps, hold 15.0 ps,
                                              1,644 hold buffers, as r13
global route and repair 30.6 min   39.7 min   882,741 um of wire, 83 setup and
                                              180 hold buffers, setup +1.5 ps,
                                              hold 15.0 ps, as r13
======================= ========== ========== ====================================

On fourteen threads the stages before routing took about as long as on eight
(r17); global placement used 2.3 cores on average, and CI ran beside it.
The global-route database's sha1 (03cbddbc, first 8 digits) differs from
r17's and r13's again. Each of the three runs built in a folder of its own
path, which the database may hold; this was not checked.

Detailed routing
----------------

Pin access took 8.1 minutes. The first pass ran as r17's fourteen-thread
trial did, tenth by tenth, and ended on the same 31,286 markers::

    [INFO DRT-0199]   Number of violations = 31286.
    [INFO DRT-0267] cpu time = 11:51:24, elapsed time = 00:56:24, memory = 39420.47 (MB), peak = 42607.42 (MB)

========== ============== ============== ============
pass done  r17, 14        r18, 14        markers
           threads        threads, huge
                          pages asked
========== ============== ============== ============
10 %       2.4 min 15.6   2.6 min 15.6   0
20 %       4.4 min 24.8   4.6 min 24.8   0
30 %       8.8 min 30.2   9.1 min 30.2   5,447
50 %       17.3 min 31.9  17.0 min 31.5  5,447
60 %       25.2 min 34.3  24.8 min 33.9  10,813
80 %       40.0 min 38.1  40.7 min 38.6  15,005
end        56.8 min 38.2  56.4 min 39.4  31,286
========== ============== ============== ============

Memory is the router's own figure (its MB, divided by 1,000).

Huge pages
~~~~~~~~~~

The allocator's request did not make the router faster: the first pass ended
within 1 % of r17's time on the same thread count, and no tenth of it came
more than 10 % faster or slower, with huge pages backing at most 8.3 GB of
the router's 39 GB. Its peak in the pass was
42.6 GB against r17's 40.8, so the request may cost memory; the two peaks
were not taken apart further. At 19:56, in the second pass, the machine's
huge pages were turned off (``never``) so that the router would take no more;
the pages it held stayed with it, and no result depends on them. The
setting was put back to ``madvise`` after the run was stopped. The
setting is to come out of the Makefile, after this run's record.

Machine memory
~~~~~~~~~~~~~~

The sampler's lowest reading of available memory was 1,254 MB, at 21:05 in
the second pass, with 47,076 MB in use; no swap was used at any reading
(``pswpout`` stayed at 0). The router's peak was 42.6 GB in the first pass
and 46.5 GB from the second on, against r13's 40.4 and 44.6 GB on eight
threads without the huge-page request: about 2 GB more, of which the
first-pass comparison with r17 (0.6 GB for the threads, 1.8 GB with the
request) suggests most is the request's. Fourteen threads with the request
leave too little memory for anything beside the router and too little margin
for a larger design.

Passes
~~~~~~

===================== ========= ========== ========= ========== ==========
pass                  markers   r18 time   r18 peak  r13 time   r13 peak
                                14 thr.              8 thr.
===================== ========= ========== ========= ========== ==========
pin access                      8.1 min    2.1 GB    9.5 min    2.0 GB
first                 31,286    56.4 min   42.6 GB   48.5 min   40.4 GB
second                3,160     87.6 min   46.5 GB   60.5 min   44.6 GB
third                 1,922     50.5 min   46.5 GB   39.8 min   44.6 GB
fourth                47        33.1 min   46.5 GB   20.3 min   44.6 GB
fifth                 11        14.6 min   46.5 GB   22.4 min   44.6 GB
sixth                 5         8.7 min    46.5 GB
seventh               5         3.8 min    46.5 GB
eighth                0         16.6 min   46.5 GB
===================== ========= ========== ========= ========== ==========

r13's fifth to eighth passes (11, 5, 5 and 0 markers) took 22.4 minutes
together; its record gives no split. The peak is the router's own, which it
carries from pass to pass. Every
pass ended on r13's markers, so on fourteen threads the router found what it
found on eight at each pass; the routed shapes were not compared with r13's,
whose build folder is gone. Fourteen threads gained 1.52 times on r17's
first pass, but from the second pass on the router ran 1.3 to 1.6 times
slower than r13's on eight, on this machine.

Stopped
-------

Detailed routing ended with no marker after 4 hours 31 minutes of routing
(the stage 4 hours 43 minutes, 10.8 cores of CPU on average)::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 676462 um.
    Total number of vias = 1220989.
    [INFO DRT-0267] cpu time = 48:48:09, elapsed time = 04:31:27, memory = 40668.41 (MB), peak = 46453.25 (MB)

The routed wire is 676,462 um, against the 676,463 um that sign-off read on
r13's closed block. Fill cells followed, and the filled database
(``5_route.odb``) was written at 23:25, 6 hours 10 minutes after the start.
make then began the ECO stage, and was stopped (SIGTERM to its process
group) at 23:26 in the ECO stage's first step, since the rest of the run,
about 70 minutes by r13's times, would not have ended within the time the
run had. The ECO stage's target had not been written, so a second
``make signoff`` in the same clone redoes that stage from the start, on the
routed database that this run left in its build folder.

Resumed
-------

``make signoff THREADS=14`` again in the same clone and build folder, on the
same machine (up since 11:35, before the first start, so nothing in its cache
folder was lost), started at 23:49:57, 24 minutes after the stop. A dry run first showed
that the flow stages up to routing had nothing to do. make then ran the rest
and ended with exit 0 at 01:42:41, in 1 hour 53 minutes:

======================================= ================= ===========
step                                    time              r13
======================================= ================= ===========
ECO stage, with fill, extraction, GDS   23:50 to 00:05,   9.6 min
                                        15.2 min
``cpr``: whole ``signoff run``          00:05 to 01:03,   31 min
                                        57.8 min          (8 threads,
                                                          by hand)
``cpr``: own checks                     01:03 to 01:13
``cpr_vt``: Vt recovery, fill, GDS      00:05 to 00:21,   11.8 min
                                        15.8 min          (recovery
                                                          alone)
``cpr_vt``: whole ``signoff run``       00:21 to 01:15,
                                        53.8 min
``cpr_vt``: own checks, ``vt-own``      01:15 to 01:30
views, built and checked                01:30 to 01:43,   3.5 min
                                        12.5 min          (``-j2``,
                                                          alone)
======================================= ================= ===========

The two levels ran side by side on seven threads each, as ``make signoff``
runs them. The views were built one session after another, beside the two
``--record`` runs below, and were not timed alone.

ECO stage
~~~~~~~~~

The stage read the routed block as r13's did and changed nothing
(``5_2_eco.log``)::

    worst slack max 10.42
    worst slack min 1.66
    ECO: 0 cells added, 0 resized or moved, 0 nets to route again

Its 15.2 minutes split, by the files' times, into extraction of the routed
block 2.5, repair 5.6, fill 1.5, the final report with its extraction 4.0 and
GDS 1.1 minutes; it peaked at 3.4 GB (the report). r13's record gives no split
of its 9.6 minutes, so the difference was not traced.

Verdicts
~~~~~~~~

The last lines of ``make signoff``::

    SELF-TEST PASS
    VIEWS PASS
    SIGNOFF PASS cpr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpr_vt: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  cpr scan
    PASS  cpr reset
    PASS  cpr clock
    PASS  cpr vt
    PASS  cpr utilization
    PASS  cpr_vt scan
    PASS  cpr_vt reset
    PASS  cpr_vt clock
    PASS  cpr_vt vt
    PASS  cpr_vt utilization
    PASS  views built and their ports agree (make check-views)

Lock is not applicable because the clone had no locked limits beside it to
compare; ``signoff lock`` passed on the project's own checkout.
Each level's record check compared the run with ``runs/signoff.csv`` as
committed (r13's figures) and passed all 17 items.

Figures
~~~~~~~

Each figure below that r13's record gives is the same there to the digits
shown, and the 15 figures of each level in ``runs/signoff.csv`` are the same
to every digit the file holds (below). The sign-off figures are from each
run's ``report.json``, the clock, Vt and utilization figures from our own
checks' logs.

=========================== ================= =================
figure                      ``cpr``           ``cpr_vt``
=========================== ================= =================
setup at SS, func           +10.4 ps          +10.5 ps
hold at FF, func            +5.2 ps           +4.9 ps
hold at SS, func            +33.9 ps          +33.9 ps
setup at SS, shift          +3,456 ps         +3,452 ps
clock slew at TT            42.6 ps           42.5 ps
clock insertion from the    304.5 / 325.9 /   304.4 / 325.9 /
pin at SS, min / mean / max 347.7 ps          347.6 ps
with the chip's driver      310.4 to 353.6 ps 310.4 to 353.6 ps
skew (own check)            43.2 ps           43.2 ps
static IR drop, VDD         1.58 % (11.1 mV)  1.57 % (11.0 mV)
power on the workload       90.1 mW           89.4 mW
(SRAMs)                     (44.1 mW)         (44.1 mW)
placed cells                120,951           120,951
cell area                   17,787 um2        17,787 um2
wire, vias                  676,463 um,       676,463 um,
                            1,220,989         1,220,989
router markers, DRC         0, 0 (91,638      0, 0 (91,638
                            stock markers)    stock markers)
SLVT / LVT / RVT of cells   9.6 / 21.2 /      9.0 / 5.8 /
                            69.2 %            85.2 %
TT leakage, cells + SRAMs   1.3475 mW         1.2999 mW
                            (0.3163 +         (0.2687 +
                            1.0312)           1.0312)
=========================== ================= =================

The Vt recovery moved 19,534 cells up in its first round and 572 in its
second (``6_0_vt.log``), with setup 10.42 ps before and 10.54 ps after at SS
and hold 1.66 and 1.61 ps at FF by its own reading, no slew or capacitance
miss; sign-off counts 19,544 distinct cells resized, none added, moved or
rerouted, and the frozen check passed.

``make check-views`` built every view of the recovered block (``cpr.gds``
158.5 MB, ``cpr.v`` 15.2 MB, each SPEF 188.1 MB, ``cpr.lef`` 70.1 kB,
``cpr_SS.lib`` 332.6 kB, ``cpr_FF.lib`` 332.2 kB, ``cpr_func.sdc`` 181.5 kB,
``cpr_shift.sdc`` 208.1 kB), its self-test caught every bad input, and the
abstract, both models and the netlist agree on 426 port bits in 34 names.

``scripts/gds_picture.py`` on the recovered GDS drew a picture byte for byte
the same as ``routed.png``, which was drawn from r13's recovered GDS, and so
did it on r18's closed block: the picture shows M2 to M7 only, and the Vt
recovery changes no wire.

Memory
~~~~~~

The two sign-off runs side by side took the machine into swap: at 00:41 it
had 1,457 MB available and 1,868 MB swapped out, and swap use peaked at
2,303 MB at 00:49 (30-second sampler of ``free -m``); it was read back by
01:28. The two ``--record`` runs below, side by side on six threads each with
the views beside them, did the same: 1,849 MB available and 2,123 MB swapped
out at 01:44. A second sampler, of the five largest processes, started at
01:07 and found each run's own process at up to 12.9 GB and its routing
check's worker at up to 10.2 GB. Neither is a per-thread figure, so fewer
threads would probably not have been enough; that was not tried. The flow's stages stayed well
inside memory (the ECO stage and the Vt recovery's report at 3.4 GB). The
release runs therefore ran one after the other. Running the two levels'
sign-off runs in ``make signoff`` one after the other is the fix; it is not
yet in the Makefile (see Next).

Record and release bars
-----------------------

The whole sign-off run of each level again, with ``--record``, on the same
databases, side by side on six threads each (``signoff run signoff/cpr.toml
--record -j 6`` in the clone, and ``signoff run signoff/cpr_vt.toml --record
-j 6`` in a second checkout of b50a33c whose ``build`` links to the same build
folder, so that the two runs would not write one file at once)::

    SIGNOFF PASS cpr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cpr_vt: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

They took 58.8 and 57.6 minutes (01:23 to 02:22). Each wrote its level's 15
figures to ``runs/signoff.csv``, and both files came out byte for byte the
same as the one committed from r13, so the record is now r18's as well as
r13's, with no change.

Then the release bars, one level after the other on fourteen threads each
(``make release-cpr SIGNOFF_THREADS=14``, then ``make release-cpr_vt
SIGNOFF_THREADS=14``), each judged against the record above::

    SIGNOFF PASS cpr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpr_vt: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The first took 34.9 minutes (02:22 to 02:57) and the second 31.8 minutes (02:57 to 03:29). Each
record check passed all 17 items. Alone, a sign-off run left the machine at
least 16.7 GB available (31.6 GB in use, at 03:12 in the second run), and
neither used swap.
This is the first release run on ``cpr_vt``.

Next
----

* The Makefile keeps the huge-page request, since release 1.0 was built with
  it; it comes out with the next change that is built end to end, together
  with running the two levels' sign-off runs one after the other (Memory,
  above).
* From a clean start, this machine took 6 hours 10 minutes to the filled,
  routed database and 1 hour 53 minutes for the rest: 8 hours 3 minutes of
  running for the whole ``make signoff``, more than one sitting allows, hence
  the two parts.
