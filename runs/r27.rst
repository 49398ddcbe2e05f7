r27: the die held to the footprint, the clock tree trimmed, a build from synthesis
===================================================================================

Run r26 routed main's RTL and failed sign-off of ``cpr`` on the die area goal
(43,878 um2 against at most 42,900) and the clock slew at TT (61.7 ps against
60 at 4 of 19,275 register clock pins); our own clock check failed insertion
(360.1 ps from the pin against 350, skew 59.6 ps). This run takes each of the
three to its cause, mends it in the flow, and builds again from synthesis.

The die
-------

``flow/outline.tcl`` sized the core from the synthesized area at a planned
53 %, so the flops of the mixed-size rate mend grew the die. The die is now
the footprint given to chip integration, release 1.1's 269.244 x 159.300 um
(42,891 um2), set in ``flow/config.mk`` with the core 1.08 um inside it
(75964d6). The planned utilization becomes 54 %, the floorplan stops when the
synthesized area lands more than a point from it, and the floorplan check and
the own utilization check hold 52 to 62 %. r27's floorplan log::

    Outline: cells 17118.2 um2 (scan twins), macros 5617.9 um2, core 267.084 x 157.140 um at 54.2%

Clock insertion
---------------

r26's routed block (``6_final.odb`` with its SPEF, SS, our grouping of every
register and SRAM clock pin by the clock gate above it, arrivals with the
chip driver's 6.6 ps):

================================ ===== ====== ===== =================================
group                            max   min    mean  builder's delay buffers above
================================ ===== ====== ===== =================================
``u_fwd.head_gate``              366.0 352.0  360.0 ``delaybuf_3``, ``_4``, ``_5``
ungated registers and SRAMs      364.4 320.3  333.8 (register root ``clkbuf_regs_0``)
``u_fwd.g_fifo[9]``              360.7 341.6  348.3 ``delaybuf_5``
``u_ingress.g_desc[37]``         354.8 351.6  352.8 ``delaybuf_1``, ``_6``
``u_itx_row.storage[9]`` half 1  350.7 341.8  346.6 none
``u_pbuf.g_slot[1]``             315.7 306.4  310.5 none
================================ ===== ====== ===== =================================

So the latest registers sat below padding that the tree builder sets on its
own delay model: the delay buffers over the clock gates' tree and the register
tree's root buffer, which drives one load. The unpadded branches came at
350.7 ps at most. The same grouping on r26's tree database with the flow's
estimates (clock wires on M5) read 21 to 25 ps later for most groups, but
only 14 to 16 ps later for the u_fwd gates, so the estimates rank those
branches too early.

``flow/clock_trim.tcl`` (cbe8368, c41b772, 013a887), sourced by
``flow/post_cts.tcl`` before repair, removes ``delaybuf_*`` and
``clkbuf_regs_0_*`` buffers one at a time, latest registers first, while the
estimated latest arrival does not rise and the skew stays within 65 ps. When a
removal slows the net that takes the loads, that net's driver is first
enlarged to BUFx24; if that fails both are undone and the buffer is fed one
stage earlier instead, and that too is undone if it makes things worse.

On r26's tree database, with our own clock check on the flow's estimates,
insertion went from 321.1-382.5 ps to 318.6-369.3 ps from the pin and skew
from 61.4 to 50.7 ps: six buffers removed, one restored, 314 s on four
threads. The latest register became ``u_itx_row.storage[9]``, an unpadded
branch.

Clock slew
----------

The four pins over 60 ps in r26's sign-off, and the next ones up to 59.5 ps,
are all on leaf buffers of the u_fwd gates' trees: ``clkbuf_3_5_0`` of
``u_fwd.g_fifo[9]`` drives eight registers spread across the gate's box. Our
slew reading of r26's routed block at TT gave 61.7 ps at most; the same leaves
read 50.7 ps at TT and 53.8 ps at SS on the tree database with estimates.

``flow/clock_leaves.tcl`` (852f33b) halves each leaf net whose estimated slew
at SS exceeds 42 ps and drives the farther half from a second buffer of the
same kind. On r26's trimmed tree it split 16 u_fwd leaves and the highest
estimated slew at TT fell from 50.7 to 36.9 ps. The scan chains are reordered
by clock leaf after the split (8506528), so they follow the final leaves.

The build
---------

r27 is ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in one clone and build
folder (``/var/cache/coruh-cpr/r27``), started clean at 75964d6 and taken back
to the tree stage three times as the trim grew (c41b772, 013a887). The first
of those restarts was not stopped when the second began, since the stop
command matched the memory sampler instead of the build, and the two wrote the
tree stage into one folder; both were stopped and every output from the tree
stage on was removed before the third start at 013a887. Synthesis, floorplan
and placement are those of the first start, whose inputs the later commits do
not change.

- Synthesis: 118,784 cells, as in r26.
- Floorplan: core 267.084 x 157.140 um at 54.2 % (above).
- Tree stage (013a887), 18 min: the trim removed eight buffers, one of them
  with its driver enlarged, and the leaf split eight u_fwd leaves; repair
  added 1,642 hold buffers. Our own clock check on the tree database with
  estimates: 318.6 to 368.7 ps from the pin (mean 347.1), skew 50.1 ps, latest
  ``u_itx_row.storage[6]``, earliest ``u_fwd.fifo_head[5]``. The u_fwd gates
  now come at 352.4 ps at most with the driver, against 377.0 ps before the
  trim on the same placement.

- Global routing (1 h 5 min): no overflow, 937,272 um of global-route wire
  before repair. Repair found 63 slew violations and one capacitance
  violation (87 buffers in 54 nets, 21 resized), then setup at 4,398
  endpoints, ending at +3.8 ps on the flow's 25 ps margin (r26: +4.3 ps), and
  added 384 hold buffers to a 15 ps hold margin. Setup repair took 46 min.
- Detailed routing (18:18 to 21:59, 3 h 41 min on 14 threads, peak 36.7 GB
  by the flow's log): no marker after seven passes, 724,208 um of wire and
  1,275,222 vias. Markers after each pass, with r26's beside them: 33,625
  (35,406), 3,853 (3,957), 2,293 (2,300), 103 (66), 6 (6), 3 (6), 0 (0). The
  machine kept at least 11,806 MB available (``build/memlog-resume3.tsv``).
- The ECO stage, on the extracted routed block: setup -7.66 ps at SS (four
  endpoints, total -14.1 ps, in ``u_itx_row``'s transform tree), hold
  -0.72 ps, no slew or capacitance repair. Its repair swapped the input pins
  of two instances, which met setup (+0.3 ps), and added one hold buffer.
  ``flow/eco.tcl`` marks for rerouting only the nets of added cells and of
  cells whose master or location changed, so the two swapped instances' nets
  would have kept wires that end at the wrong pins. The stage was stopped in
  its detailed routing at 22:14, and nothing after it ran.

The ECO stage, second start
---------------------------

Reading the stopped ECO stage's log showed a second fault: the parasitics
reader warned ``STA-1652`` (a node not found) for each node of the eight
split u_fwd leaf nets, the first thousand warnings all on them. The clock
leaf split names its new buffer and its new net alike
(``clknet_3_6_0_u_fwd.g_fifo\[8\].entry_gclk_split``), and OpenSTA's SPEF
reader finds no net that shares its name with an instance. A probe on r27's
routed base confirmed it: read with its extracted SPEF, the split nets showed
0 fF of wire (``report_net``); with the eight nets renamed ``..._split_net``
and extracted again, the reader warned nothing and they showed 0.8 to 8.1 fF.
The ECO's repair and any later timing of the block would have taken those
leaves with no wire.

Three changes went in before the stage started again:

- ``flow/eco.tcl`` records the net on each pin of every cell before repair
  and counts a cell whose pins were swapped as changed, so its nets are
  routed again (20d220d).
- ``flow/eco_names.tcl`` renames each net that shares an instance's name,
  before the ECO's extraction, and the Makefile runs it first (30ce15a).
  Wires and cells stay as routed. ``flow/clock_leaves.tcl`` keeps its
  names, since a change there would rebuild the tree stage and everything
  after it.
- The ECO repairs to 3 ps of setup and 2 ps of hold (30ce15a). Any change
  reroutes the whole die, and the first start's pin swaps had met setup by
  0.3 ps, so there was nothing to absorb the reroute's own changes.

The second start (22:55, at 30ce15a) renamed the eight nets, extracted the
block (2 min, no ``STA-1652``) and read the same setup miss, -7.66 ps on
four endpoints, and hold at -0.72 ps. With the margins, setup repair worked
on six endpoints: twelve cells swapped to SLVT and three instances' pins
swapped; hold repair added one buffer. The stage marked 45 nets of 1 added
and 16 changed cells for rerouting. Its router stopped 7 minutes into the
first pass (23:26) with ``DRT-1231``: the scan-enable pin of
``u_dequant.dq_data[30]`` had no access point, on a net the ECO had not
touched, as in r26's ECO on another scan flop's SE pin. So the stage now
destroys the wires of every scan flop's scan-enable net too, and on
``DRT-1231`` it reads the pin from its log, destroys that net's wires and
starts the router again, at most three times (0720477).

The third start (23:36, at 0720477) repaired the same cells and marked 569
nets for rerouting, 525 of them scan-enable nets. Its router passed the
point where the second had stopped, but its first pass ended with 10,299
markers (50 min 37 s, against 1,949 in r26's ECO) and its second with 2,685,
and in the third pass it reported ``DRT-1231`` again, now on the D pin of
``u_recon.fifo_entry[13].stored[3]`` and the SI pin of
``u_itx_col.storage_slot[0].storage_column[0].stored[12]``. So pins lose
their access points as the router reworks the reloaded routing, on any kind
of pin; the cause in the router was not traced. The retry would have started
the router over from the unchanged database, another two hours or more with
no bound on further stops, so the stage was stopped at 01:52.

The fourth start: repair that keeps every wire
----------------------------------------------

A probe on the extracted routed base (the ECO's own load, parasitics and
margins, eight threads) showed that the misses need no new cell:

- setup repair with Vt swaps alone (``repair_timing -sequence vt_swap``) took
  the worst setup from -7.66 to +5.27 ps with five cells swapped to SLVT;
- the only hold miss, -0.72 ps at FF from ``scan_in[4]`` through its hold
  and port buffers to the SI pin of ``u_ingress.g_desc[2].entry[21]``, read
  +2.17 ps with that flop in RVT (its hold time falls from 4.32 to 1.36 ps),
  and the setup slack of its own paths stayed above 250 ps.

Vt twins differ only in their implant layers, so such swaps keep every wire,
as the Vt recovery already relies on. ``flow/eco.tcl`` (c2affae) now repairs
setup by Vt swaps first, then moves the cells of each path that misses the
hold margin to a slower Vt, one at a time from the endpoint back, where the
cell's setup slack keeps the margin; only negative slack left after that
goes to the full repair and the router. A cell swapped to a Vt twin keeps its
wires and is locked during legalisation.

The fourth start (02:04, at c2affae) swapped five cells to SLVT
(``_119248_``, ``place17945``, ``_180811_``, ``_180847_``, ``_189634_``) and
the flop to RVT, marked no net for rerouting and ran no router. One reading
between the steps is not understood: right after the hold swaps,
``report_worst_slack -max`` gave -811.04 ps, which sent the stage to the full
setup repair; that repair found no setup violation (``RSZ-0098``) and changed
nothing, and the stage's last reading was setup +5.27 ps, hold +2.17 ps, no
TNS. The whole ECO stage, with fill, final report and GDS, took 17 minutes
(02:04 to 02:21).

Its sign-off was stopped at 02:40, after 18 minutes, on three failed
checks: LVS found 22 of 123,393 nets open, the parasitics check found the
same 22 nets with no or partial parasitics at every corner, and hold missed
by 7.4 ps at FF and 0.7 ps at TT at the swapped flop's SI pin. The 22 nets
are exactly the nets of the six swapped cells (five pins on the flop, 17 on
the five gates). In the ECO's session, ending the global router's
incremental mode drops the wires of every net on a changed cell; the earlier
ECOs destroyed those wires themselves and routed them again, so it had not
shown. The hold miss follows from the missing wires.

So when nothing needs the router, ``flow/eco.tcl`` now writes its Vt swaps
as a list, and ``flow/eco_vt_apply.tcl`` swaps the masters on the routed base
by odb alone, as the Vt recovery does, and stops (``FLW-0937``) if a net on a
swapped cell has no wire (8a36c4d). Run on the stopped attempt's ECO
database with one of its swaps, that check stopped on ``net18144`` of
``_180811_``.

The fifth start (02:40, at 8a36c4d) ran the ECO stage again with that
split: the same six swaps, no net to route again, and ``flow/eco_vt_apply.tcl``
applied them to the routed base with every wire kept.

Sign-off of cpr
---------------

The reset check passed on the RTL, and ``signoff run signoff/cpr.toml
--record`` on the ECO stage's closed block ended::

    PASS  slack        36 of 36 items passed, 692 s
    PASS  clocks       10 of 10 items passed, 1628 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cpr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It took 1,652 s on 14 threads with an 11.3 GB peak (``build/signoff/cpr.time``).
From its ``report.json``:

=============================== ==================== ====================
``cpr``                         r26                  r27
=============================== ==================== ====================
setup at SS                     +8.1 ps              +5.3 ps
hold (worst)                    +4.8 ps              +6.2 ps at FF
IR drop VDD, VSS                1.31 %, 1.00 %       1.18 %, 1.05 %
power (TT, workload)            92.6 mW              92.4 mW (SRAMs 44.1)
TT leakage (sign-off)           1.462 mW             1.463 mW
clock slew at TT                61.7 ps, 4 pins over 57.0 ps, none over 60
wire, vias                      726,070 um,          724,209 um,
                                1,273,571            1,275,222
die area                        43,878 um2           42,891 um2
placed cells                    not read             124,049
=============================== ==================== ====================

Routing, DRC, LVS, equivalence, crossings and gate-level simulation of every
bench run on the synthesized and the final netlist passed, the mixed-size
``workload``, ``b2b8`` and ``alternating`` among them (``gatesim``, 24 of 24).

Our own checks on ``cpr``:

- scan: eight chains of 2,409 or 2,410 flops, each shifted in Icarus on the
  final netlist with no mismatch and no unknown (64 or 65 checked cycles a
  chain);
- vt: SLVT on 10.1 % of the cells (12.0 % of their area), RVT on 68.5 %;
- utilization: 57.5 % of the core with the SRAMs, within 52 to 62 %;
- clock: **failed**. Insertion from the pin at SS reads 299.1 to 354.8 ps
  (mean 326.7), against at most 350; with the chip's driver (6.1 ps) 305.2
  to 360.9 ps. Skew 55.7 ps. The earliest sink is
  ``u_fwd.fifo_head[50]``, the latest the clock pin of the SRAM
  ``u_pbuf.g_macro[1]``.

So the trim and the leaf split took the u_fwd registers, r26's latest, from
the top of the range to its bottom, and the limit is now missed by 4.8 ps at
an SRAM, which the trim does not touch. Grouped by clock gate on the closed
block (its SPEF, SS, arrivals with the chip's 6.1 ps driver, by the probe used
for r26 above), the ungated registers and SRAMs reach 360.9 ps and the
registers under the ``u_itx_row.storage`` half gates 357.9 to 359.9 ps
(means 352 to 355 ps), so they too lie 2 to 4 ps over the limit from the pin.
Those branches carry no builder padding, so the trim had nothing to remove
there; the tree stage's estimate had put them latest too (368.7 ps at
``u_itx_row.storage[6]``). Meeting the limit needs the tree's depth, not its
padding, to fall, which means a new tree stage and routing.

Not kept: an ECO router window
------------------------------

The ECO stage reroutes the whole die (r26: 2 h 23 min for five new cells). A
trial of ``flow/eco.tcl`` kept global-route guides only on the touched nets and
on the nets of cells within 10 um of a changed cell or of a pin on a touched
net (17,415 of 123,580 nets), so that the router would keep every other wire
as it is. On r26's base database it added the same five cells; track
assignment then took 89,391 vertical wires against 542,427, but the first
pass found 776 markers at 30 % and 1,195 at 60 %, against 781 and 1,205 in
r26's whole-die ECO, at about the same pace. The markers therefore come with
the reloaded routing itself, not with the guides of untouched nets, and a
window leaves them on nets the router may not touch. The trial was stopped at
60 % of its first pass and is not in the tree. On the flow's small test
design the same window mode ended clean.
Vt recovery and sign-off of cpr_vt
----------------------------------

The Vt recovery moved 19,966, then 491, then 2 cells to a slower Vt with no
swap undone, and ended at setup +5.36 ps at SS and hold +2.31 ps at FF by its
own reading, with no slew or capacitance violation (estimated TT leakage saved
0.051 mW). ``signoff run signoff/cpr_vt.toml --record`` ended
``SIGNOFF PASS cpr_vt: 28 passed`` in 1,975 s (peak 13.3 GB): setup +5.4 ps
at SS, hold +10.2 ps, clock slew 56.4 ps at TT, IR drop 1.17 % on VDD and
1.04 % on VSS, 91.7 mW on the workload, 1.412 mW of TT leakage (``cpr``:
1.463 mW). Both levels wrote their figures to the build's
``runs/signoff.csv``, which is committed (a56c201).

Our own checks of ``cpr_vt``: scan passed (eight chains, no mismatch), vt
passed (SLVT 9.6 % and RVT 84.5 % of the cells, 11.7 % and 82.1 % of their
area), utilization passed (57.5 %), and the clock check failed with the same
figures as on ``cpr`` (299.1 to 354.8 ps from the pin, skew 55.7 ps), since
the recovery leaves the clock cells alone.

``make check-views``, run again in the same build once the first start had
been stopped, passed: its self-test passed, and 426 port bits in 34 names (254
inputs, 172 outputs, supplies VDD and VSS) agree between the abstract, the
netlist and the SS and FF Liberty models. The first clock-to-``lvl_ready``
entry of the two models, read by hand, is 557.6 ps at SS and 375.0 ps at FF,
so the fast model does not carry the slow delays.

Not run: the release runs. The insertion miss stands on both levels.
