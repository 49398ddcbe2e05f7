r17: make signoff from a clean checkout of dcd5551, stopped in detailed routing
==============================================================================

``make signoff THREADS=8`` in a fresh clone of dcd5551 (the flow of r13 with
the two sign-off levels run side by side), ``build/`` an empty folder, started
at 11:43 on a machine that had replaced the one of r13 and run r16, with none
of their build folders. It ran to the end of the first pass of detailed
routing and was then stopped: on this machine detailed routing runs about
1.8 times slower than on r13's, so the whole build (about 8.7 hours, below)
could not end in the time the run had. The router's thread count and memory were measured on its
databases instead (below).

Run r16, the same build of c66e269 on the earlier machine, had reached the
fourth pass of detailed routing with r13's marker counts when that machine
was shut down. Its build folder was lost with it and it has no record beyond
this paragraph.

Synthesis to global routing
---------------------------

CI (``.ci/run`` on a clean clone of dcd5551 with an empty HOME) ran beside
synthesis and placement, from 11:44 to 12:03. It passed in 1,147 s.

======================= ========== ========== ====================================
stage                   r17        r13        result
======================= ========== ========== ====================================
synthesis               8.8 min    6.8 min    as r13
floorplan               1.4 min    1.1 min    as r13
placement               25.6 min   25.5 min   as r13 (global placement 20.0 min)
clock tree and repair   12.4 min   11.4 min   1,644 hold buffers, as r13
global route and repair 39.7 min   31.4 min   882,741 um of wire, 180 hold
                                              buffers, as r13
======================= ========== ========== ====================================

The global router reported 882,741 um of wire and repair added 180 hold
buffers and 83 setup buffers, the figures of r13. The database that the
global route stage wrote does not have the sha1 that r13's and r16's logs
printed for it (28fd32c3 against afaad35a, the first 8 of the 20 digits the
flow prints); the cause was not traced. The first pass of detailed routing
below ended on exactly r13's markers, so the two routes' inputs agree at
least in every figure that was compared.

Detailed routing
----------------

Pin access took 12.4 minutes (r13: 9.5). The first pass took 86.3 minutes
(r13: 48.5) at 7.7 cores of CPU on average and ended with 31,286 markers, the
count of r13 and r16::

    [INFO DRT-0199]   Number of violations = 31286.
    [INFO DRT-0267] cpu time = 11:01:48, elapsed time = 01:26:19, memory = 36531.27 (MB), peak = 40260.20 (MB)

Global placement ran at r13's speed on this machine, global routing and its
repair 1.26 times slower, and detailed routing 1.78 times slower; what in
the machine makes the router slower than the placer was not traced. At that
ratio the router's eight passes would have taken about 6 hours and the whole
build, with the ECO stage and the two levels' sign-off, about 8.7 hours (r13's
stage times scaled by the ratios above, an estimate), so the run was stopped
at 15:03, in the second pass.

Router threads and memory
-------------------------

The first pass was then run again from r17's global route database on
fourteen threads (``make step-5_2_route FLOW_VARIANT=x14 THREADS=14``, nothing
else running) and stopped after it, to see what the pinned count of eight
costs. The router's progress lines at each tenth of the pass:

========== ============== ============== ============ ============
pass done  8 threads      14 threads     markers,     markers,
           time, memory   time, memory   8 threads    14 threads
========== ============== ============== ============ ============
10 %       4.4 min 14.5   2.4 min 15.6   0            0
20 %       7.7 min 23.5   4.4 min 24.8   0            0
30 %       14.8 min 29.1  8.8 min 30.2   5,447        5,447
50 %       29.0 min 31.3  17.3 min 31.9  5,447        5,447
60 %       42.1 min 32.7  25.2 min 34.3  10,813       10,813
80 %       64.5 min 36.5  40.0 min 38.1  15,005       15,005
end        86.3 min 36.5  56.8 min 38.2  31,286       31,286
========== ============== ============== ============ ============

Memory is the router's own figure (its MB, divided by 1,000).
The pass's peak was 40.3 GB on eight threads and 40.8 GB on fourteen. Pin
access took 12.4 and 7.7 minutes.

Fourteen threads ran the pass 1.52 times faster, with the same markers at
every tenth, the same 680,042 um of wire and 0.6 GB more at the peak, so on
the thread count changed the pass in none of the figures compared (the
routed shapes themselves were not compared). The memory is held
by the routed design, not by the threads (as r13 found from the later
passes), and r13's peak, 44.6 GB in its second pass on eight threads, is the
figure that bounds the count: the machine has 48,330 MB by ``free -m``, so
fourteen threads would leave about 2 to 3 GB in that pass if its peak grows
as the first pass's did. The later passes on fourteen threads were not run, so
neither their markers nor their peak is known.

One cause the flow could change was tried: the router writes its maze log
(``-output_maze``, a stock argument of the flow's detailed route script).
The first pass on eight threads without it (a copy of the flow's script
without that argument, run by hand from the same database) and stopped at a
fifth, held 14.5 GB at 10 % and 23.6 GB at 20 %, against 14.5
and 23.5 GB with it, so the log is not what takes the memory. What in the
router's model grows from 3.8 GB before the first pass to 36.5 GB after it,
on a design of 120,291 nets and 1.25 million vias, was not traced further.

Next
----

On fourteen threads the estimate of the whole build on this machine falls to
about 6.5 hours, if the router's later passes run as much faster as its first
and their peak stays inside the machine's memory. The next clean build runs
the router on fourteen threads with its memory logged, and is stopped before
it would rest on swap.

Not run
-------

The ECO stage, fill, extraction, the two sign-off runs, the own checks, the
Vt recovery, the views and the release bars were not reached. The figures of
the closed and recovered blocks remain r13's.
