r13: make signoff from a clean checkout of 6b17cde
==================================================

The frozen RTL (32d0e0b) built by ``make signoff THREADS=8`` in a fresh
clone of 6b17cde, with ``build/`` an empty folder and detailed routing pinned
to eight threads. Against r11 the flow differs in the tree stage only: the
scan chains are reordered by clock leaf after the tree (run r12). This is the
baseline of the closure work. The ECO stage, the Vt recovery and the sign-off
runs below were run afterwards with the scripts of 1926689. The clock tree of
r14, the fanout rule and the chain rotation of r15 are not in it, and since
r13 met its targets without them they were taken out of the flow again.

Synthesis to global routing
---------------------------

Placement came out cell for cell as r11's, and the tree stage and global
routing as r12's: the same hold buffers (1,644 and 180), the same setup
figures (+0.6 and +1.5 ps) and the same 882,741 um of global wire, although
r12 ran at four and three threads. The stage times were longer than r11's
because trials ran beside them until detailed routing started.

======================= ========== ===========================================
stage                   time       result
======================= ========== ===========================================
synthesis               6.8 min    as r11
floorplan               1.1 min    as r11
placement               25.5 min   as r11 (global placement 20.4 min)
clock tree and repair   11.4 min   setup +0.6 ps; 1,644 hold buffers;
                                   120,602 cells
global route and repair 31.4 min   no overflow; setup +1.5 ps; 180 hold
                                   buffers; 120,951 cells
======================= ========== ===========================================

Detailed routing
----------------

Detailed routing ended with no marker after 3 hours 12 minutes on eight
threads (the stage 3 hours 23 minutes). Its peak was 45.7 GB, against
47.2 GB for r11 on twelve threads, so the thread count is not what takes the
memory. Nothing else of size can run beside it. From about 02:45 to 03:12 two
global-route trials ran beside it, and the memory guard stopped both when
3 GB were left. No swap was used.

===================== ========= ========== ==========
pass                  markers   time       peak
===================== ========= ========== ==========
pin access                      9.5 min    2.0 GB
first                 31,286    48.5 min   40.4 GB
second                3,160     60.5 min   44.6 GB
third                 1,922     39.8 min   44.6 GB
fourth                47        20.3 min   44.6 GB
fifth to eighth       11, 5, 5, 0  22.4 min  44.6 GB
===================== ========= ========== ==========

The router's own lines (DRT-0267) show where the memory sits. After pin
access and the guides it holds 3.9 GB; at the end of the first pass 37.8 GB,
and from the fourth pass on, with 47 markers or fewer left and little to
route, still 39.5 GB. The memory therefore stays with the routed design inside
the router once the first pass has routed every net, and is not the working
space of a pass, which fits the same peak at eight and at twelve threads. What
in the router's model holds it was not traced further.

ECO stage
---------

The ECO stage of 87db512 (``flow/eco.tcl``) was then run on r13's routed
database, as ``make signoff`` now does. It extracted the routed block and
read::

    worst slack max 10.42
    worst slack min 1.66
    tns max 0.00

``report_check_types -max_slew -max_capacitance -max_fanout -violators``
listed nothing at either corner. The slew misses of r11 did not come back.
The two nets are the same as r11's, since placement is, and the tree stage,
with about 13,800 fewer hold buffers, is the only difference before routing.
Their routes in the two runs were not compared. Repair found one
net within 5 % of the slew limit and left it as it was, and found no setup or
hold miss. So the stage changed no cell and routed nothing::

    ECO: 0 cells added, 0 resized or moved, 0 nets to route again

With fill, extraction and GDS it took 9.6 minutes at a peak of 4.3 GB. Its
database is the closed block, ``cpr``.

The ECO's first version extracted the routed block in its own session and
then wrote the database. OpenRCX reorders and re-encodes every wire as it
extracts, and the database so written had lost the router's patches: the
DEF's 203,787 patch rectangles fell to 433, and sign-off's LVS found 10 wires
of the database missing from the GDS::

    FAIL  lvs          6 of 7 items passed, 640 s
            fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS

That run was stopped. The extraction now runs in a session of its own that
writes only the SPEF (``flow/eco_extract.tcl``, 1926689), and the ECO was run
again: the same readings and the same empty change list, and a DEF identical
to the routed block's.

Sign-off of the base database
-----------------------------

``make signoff`` of 6b17cde then ran fill, extraction and GDS and the whole
sign-off run on the routed block, before the ECO stage existed in the flow.
Its slew passed, so the only electrical item was the pending row that r11 had
needed::

    FAIL  electrical   13 of 14 items passed, 703 s
            fail pending/*: nothing fails under the pending row cpr:electrical: remove the row

Its sdc, exceptions, constrained and clocks items errored (``openroad exited
with -15``), because a kill meant for the first ECO's sign-off run matched
this run's SS audit too. That run is not the record. The database it judged
is, wire for wire, the closed block below, whose whole run passed.

Sign-off of the closed block
----------------------------

The whole ``signoff run`` of 1926689's configuration, with ``signoff/pending``
brought to the open items and ``--record``, on the ECO stage's database::

    signoff run signoff/cpr.toml -D base=.../r13-build/flow/results/asap7/cpr/base \
      -D results=.../r13-build/flow/results/asap7/cpr/eco --out build/signoff/cpr -j 8 --record
    SIGNOFF PASS cpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 31 minutes beside the Vt recovery and CI. DRC ran on 87 of the die's
432 windows, apart from 91,638 markers in 17 rules that stock blocks also
break, and LVS traced the GDS's metal to the cells' pins (the kit has no LVS
deck). Our own checks (``make signoff-own``) passed on the same database.

=========================== =============== ===============
figure                      r11             r13, closed
=========================== =============== ===============
setup at SS                 +10.1 ps        +10.4 ps
hold at FF                  +4.1 ps         +5.2 ps
slew                        0.373 ns, fail  pass
clock slew at TT            45.1 ps         42.6 ps
clock insertion from the    318.2 to        304.5 to
pin, SS (own check)         366.1 ps        347.7 ps
with the chip's driver      324.1 to        310.4 to
                            372.0 ps        353.6 ps
skew (own check)            47.9 ps         43.2 ps
static IR drop, VDD         1.59 %          1.58 %
power on the workload       90.5 mW         90.1 mW
placed cells                134,739         120,951
cell area                   18,783 um2      17,787 um2
wire                        660,164 um      676,463 um
SLVT, RVT share of cells    8.7 %, 72.3 %   9.6 %, 69.2 %
TT leakage                  1.351 mW        1.348 mW
=========================== =============== ===============

The clock now meets its 350 ps from the pin, by 2.3 ps. With the chip
driver's 5.9 ps it would still miss by 3.6 ps, as the earlier definition
counted it. The latest sink is a register
(``u_ingress.g_desc[6].entry[4]``), no longer an SRAM pin. The tree stage
differs from r11's only by the scan reorder, which took out about 13,800 hold
buffers, and the cause of the 18 ps gain has not been traced. The tree
changes of r14 are not in this run.

Vt recovery
-----------

``make vt`` (``flow/vt_eco.tcl``) on a copy of the closed block moved 19,544
cells to a higher threshold in 11.8 minutes at 3.6 GB: 18,822 from LVT to RVT,
562 from SLVT to RVT and 160 from SLVT to LVT. The clock cells stayed. The
script read setup +10.42 ps before and +10.54 ps after at SS, hold +1.66 and
+1.61 ps at FF, with no slew or capacitance miss.

=========================== =============== ===============
figure                      cpr (closed)    cpr_vt
=========================== =============== ===============
SLVT share of cells         9.6 %           9.0 %
LVT share of cells          21.2 %          5.8 %
RVT share of cells          69.2 %          85.2 %
TT leakage, cells           0.316 mW        0.269 mW
TT leakage, SRAMs           1.031 mW        1.031 mW
TT leakage, total           1.348 mW        1.300 mW
=========================== =============== ===============

The whole sign-off run of ``signoff/cpr_vt.toml`` (with ``--record``, beside
CI) on the recovered database::

    SIGNOFF PASS cpr_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It found setup +10.5 ps at SS, hold +4.9 ps at FF, clock slew 42.5 ps, IR drop
1.57 % and 89.4 mW on the workload. The frozen check passed for logic,
placement, pins, pin order, outline and the clock tree. Our own checks passed
on it too (insertion 304.4 to 347.6 ps from the pin), and ``make vt-own``
found TT leakage of 1.2999 mW, below the closed block's 1.3475 mW.

Views
-----

``make check-views`` (which builds the views first) on r13's recovered
database, with the scripts of c66e269, built every view in 3.5 minutes at a
peak of 3.6 GB (two sessions side by side, ``make -j2``)::

    cpr.gds 158.5 MB, cpr.v 15.2 MB, cpr_SS.spef and cpr_FF.spef 188.1 MB,
    cpr.lef 70.1 kB, cpr_SS.lib 332.6 kB, cpr_FF.lib 332.2 kB,
    cpr_func.sdc 181.5 kB, cpr_shift.sdc 208.1 kB
    SELF-TEST PASS
    VIEWS PASS

The abstract's 426 signal pins match the routed database's ports in layer and
rectangle, one for one (a comparison script run by hand, not part of the
flow), and its supply pins are the 14 VDD and 15 VSS straps on M8 and 37 of
each on M9. The models' clock tree paths on ``clk`` (rising edge) are 276.2 to
326.6 ps at SS and 196.2 to 234.9 ps at FF.

Release bars
------------

``signoff run signoff/cpr.toml --release`` on the closed block of r13 (the
configuration of c66e269, beside the first stages of r16), 50 minutes::

    SIGNOFF PASS cpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It gave the figures of the recorded run (setup +10.4 ps, hold +5.2 ps, power
90.1 mW), and its record check passed all 17 items against
``runs/signoff.csv``. The release bars were not run on ``cpr_vt`` of r13, since
the detailed routing of r16 needs the machine's memory.

Figures for the integration notes
---------------------------------

Read by hand on the recovered database, each in an OpenROAD session of its own
with one corner's libraries, the function SDC and the routed SPEF:

* clock, ``scripts/clock_report.tcl`` and a copy of it that reads the FF
  libraries: 304.4 / 325.9 / 347.6 ps from the pin at SS (skew 43.2 ps) and
  213.8 / 231.5 / 248.1 ps at FF (skew 34.3 ps); the chip driver's arrival is
  5.9 ps at SS and 3.3 ps at FF
* the mean over the registers of the arrival midway between early and late,
  from the pin: 304.5 ps at SS and 216.6 ps at FF (309.6 and 219.5 ps with the
  driver, as sign-off's ``clock_arrival`` figures)
* SRAM paths: into the SRAMs setup +110.3 ps at SS and hold +21.2 ps at FF;
  from the read data setup +429.9 ps at SS and hold +190.4 ps at FF
* the net of each signal port but ``pd_last`` and ``lvl_last`` (unread) joins
  it to exactly one buffer

Not run
-------

``make signoff`` of the final commit has not been run from a clean checkout
within this record. The ECO stage, the two sign-off runs, our own checks and
the Vt recovery were run by hand on r13's databases with the scripts of
1926689, in the order that ``make signoff`` now runs them.
