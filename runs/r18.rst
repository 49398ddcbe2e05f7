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

Next
----

* Resume ``make signoff THREADS=14`` in the same clone and build folder: make
  then starts from the routed database with the ECO stage, and runs both
  levels' sign-off and own checks, the Vt recovery and the views. The ECO
  stage took 9.6 minutes and the two levels about an hour on r13's routed
  block. Then ``make release`` on the same databases.
* Take the huge-page request out of the Makefile once that build has been
  signed off.
* From a clean start, this machine took 6 hours 10 minutes to the filled,
  routed database, and the whole ``make signoff`` would take about 7.3 hours
  (r13's times for the rest), more than one sitting allows; hence the resume.

Not run
-------

The ECO stage, fill, extraction and GDS of the closed block, the two
sign-off runs, our own checks, the Vt recovery, the views and the release
bars. The figures of the closed and recovered blocks remain r13's.
