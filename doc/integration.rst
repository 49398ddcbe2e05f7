Coruh-CPR integration notes
===========================

Coruh-CPR is one flat ASAP7 hard macro, placed once in each of the four encoder
cores, between motion compensation on its west edge, the transform and
quantization partition on its north edge and the frame store, intra predictor
and chroma partition on its east edge. It runs on the single clock ``clk`` at
943 ps and holds eight ``fakeram_256x64`` SRAMs against its south edge. This
note is for the chip team that places, clocks, powers and tests it.

The block handed over is release 1.1, commit 94bb7a4, as run r25 built it
from a clean checkout with ``make signoff``: the closed block ``cpr`` and its
Vt-recovered database ``cpr_vt``, which is the one handed over, both ended the
whole sign-off run in SIGNOFF PASS, and ``signoff run --release`` passed on
both (run r25's record). Release 1.1 has release 1.0's logic and builds its
placement and clock tree with the same steps; it changes the power grid below
M8 (M5 pairs at the rail ends next to the SRAM columns) and the wiring rule of
the clock trunk. Where a section gives figures of run r13 or r18 (release
1.0), they were not read again on r25 unless r25 is named. Release 1.1 misses
two targets, listed at the end: the size, and the sustained rate on streams
that change transform size between blocks. The RTL on main mends the rate
(the specification, section Transform buffers), and the interface
specification describes that RTL. Its build r27 keeps release 1.1's die
outline; its closed block passed sign-off, but it misses the
project's clock insertion limit (354.8 ps from the pin at SS, at an SRAM's
clock pin, against 350). The later build r29 misses it by 0.7 ps and fails
the clock slew at TT on one leaf; r30, with its leaf buffers moved to their
registers, passes sign-off on its closed block with a clock slew of 58.9 ps
at TT and misses the insertion limit by 10.9 ps. None has been released, so
this note still describes release 1.1.

Outline and pins
----------------

The die is 269.244 x 159.300 um with its origin at the south-west corner, and
the core sits 1.08 um inside it on each side (r13). The block should be placed
without rotation, since its side pins are on the horizontal M4 and its north
pins on the vertical M5. Signals inside use M2 to M7, and M8 and M9 carry the
supply straps. The abstract obstructs M1 to M9 over the outline (r13 views), so
the chip routes nothing across the block.

There are 426 signal pins (254 inputs, 172 outputs) and no pin on the south
edge. Each pin is a 0.024 x 0.084 um rectangle at the die edge, and
neighbouring pins are at least 0.096 um apart, centre to centre. The table
gives the span of each bus along its edge, measured from the south-west corner
in the routed database of r13 (y on the west and east edges, x on the north
edge). Every pin is where it was in r11, since the floorplan and the pin
placement have not changed since. The scan ports are listed under Scan.

============================= ==== ===== ===== ==============================
ports                         dir  bits  layer position (um)
============================= ==== ===== ===== ==============================
*West edge*
``clk``                       in   1     M4    0.972
``scan_en``                   in   1     M4    10.668
``rst_n``                     in   1     M4    11.340
``src_data``                  in   40    M4    14.508 to 27.756
``src_valid``                 in   1     M4    28.140
``src_ready``                 out  1     M4    28.332
``pd_data``                   in   128   M4    19.020 to 55.020
``pd_ready``                  out  1     M4    45.516
``pd_valid``                  in   1     M4    45.612
``pd_last``                   in   1     M4    158.508
*North edge*
``res_data``                  out  44    M5    130.188 to 134.508
``res_ready``                 in   1     M5    132.492
``res_last``, ``res_valid``   out  1, 1  M5    133.932, 134.604
``lvl_data``                  in   64    M5    134.700 to 141.132
``lvl_ready``                 out  1     M5    140.748
``lvl_type``, ``lvl_valid``   in   2, 1  M5    140.844 to 140.940, 141.036
``lvl_last``                  in   1     M5    268.428
*East edge*
``wt_data``                   out  28    M4    29.964 to 36.204
``wt_last``, ``wt_valid``     out  1, 1  M4    33.708, 34.092
``wt_ready``                  in   1     M4    33.996
``nbr_data``                  out  40    M4    80.268 to 90.540
``rec_data``                  out  40    M4    80.652 to 91.692
``rec_last``, ``rec_valid``   out  1, 1  M4    86.316, 88.044
``nbr_valid``                 out  1     M4    86.796
``nbr_row``, ``nbr_last``     out  1, 1  M4    87.084, 87.276
``nbr_ready``, ``rec_ready``  in   1, 1  M4    86.412, 89.388
============================= ==== ===== ===== ==============================

The pin placer chose the order inside each region to shorten the wires, so the
bits of a bus are not in index order and neighbouring buses interleave. For
example, ``src_data`` and the southern part of ``pd_data`` share the west edge
between 19 and 28 um, and ``rec_data`` and ``nbr_data`` share the east edge
between 80 and 92 um. ``lvl_data`` is in the text order of its names (bits 10
to 19, then 1, then 20 and so on), with bit 0 last. The two groups of the north
edge sit close to its middle, the residuals just west of it and the levels just
east. ``pd_last`` and ``lvl_last`` are not read by the block, and they ended up
next to the north-west and north-east corners. The position of every bit is in
the abstract built by ``make views``. On r13 its 426 signal pins matched the
routed database in layer and rectangle, pin for pin.

Clock
-----

``clk`` enters on M4 at the south-west corner and drives one BUFx24 beside the
pin, which feeds the tree. The tree reaches 18,430 sinks: 18,422 registers and
the clock pins of the eight SRAMs. The chip driver is modeled in the block
constraints as a BUFx4 on ``clk``, and its delay to the pin buffer belongs to
the chip clock tree. Insertion is therefore counted from the input of that
buffer, which we call the pin below.

The figures are late arrivals with the 5 % derate and routed parasitics over
all register and SRAM clock pins. They come from ``scripts/clock_report.tcl``
on the recovered database of r13 at SS (``make signoff-own``), and from a copy
of the same script that reads the FF libraries instead, at FF. The rows from
the pin are its ``insertion_min_ps``, ``insertion_mean_ps`` and
``insertion_max_ps``, the driver row is its ``port_arrival_ps``, and the last
row is its ``insertion_max_with_port_ps``.

============================== ============ ============
r13, ``cpr_vt``, routed        SS (ps)      FF (ps)
============================== ============ ============
earliest, from the pin         304.4        213.8
mean, from the pin             325.9        231.5
latest, from the pin           347.6        248.1
skew                           43.2         34.3
modeled driver (BUFx4)         5.9          3.3
latest, with the driver        353.6        251.4
============================== ============ ============

The latest sink is a register at both corners: a descriptor queue entry
(``u_ingress.g_desc[6].entry[4]``) at SS and a row transform store
(``u_itx_row.storage[7].stored[36]``) at FF. The earliest is a prediction
buffer register (``u_pbuf.fo_p0[3]``) at both. The closed block ``cpr`` has the
same tree and read 304.5 to 347.7 ps at SS. The clock check of the project
counts from the pin (the plan, section Floorplan); the limit of 350 ps is met by
2.4 ps on the recovered block and would be missed by 3.6 ps if the modeled
driver were counted in.

On the recovered database of r25 (release 1.1) the same check read, at SS,
304.6 ps earliest, 323.4 ps mean and 346.0 ps latest from the pin, a skew of
41.3 ps, and 352.0 ps with the driver, at the same latest register; the
limit of 350 ps is met by 4.0 ps from the pin. The FF column was not read
again on r25.

The port budgets below count from the mean clock arrival at the registers, so
the chip clock tree should treat the ``clk`` pin as a sink whose insertion is
that mean and balance it against the registers that exchange data with the
block. In late arrivals, as in the table, the mean is 325.9 ps at SS and
231.5 ps at FF. Sign-off takes the mean of the arrivals midway between early
and late, over the registers alone, and sets the budgets against the register
nearest it. That mean is 304.5 ps at SS and 216.6 ps at FF from the pin
(309.6 ps and 219.5 ps with the driver, which are sign-off's own
``clock_arrival`` figures of r13), and it is the one to use where the chip tree
is balanced without derates. The chip driver on ``clk`` should be no weaker
than the modeled BUFx4, because a slower edge at the pin adds to all of these
figures.

The Liberty models built from the recovered database of r13 carry the tree as
clock tree paths on ``clk``: 276.2 ps (minimum) and 326.6 ps (maximum) at SS,
and 196.2 ps and 234.9 ps at FF, for the rising edge. They lie 13 to 28 ps
below the figures above, and the difference has not been traced (the model
writer's treatment of the derates and of the SRAM clock pins was not
checked), so the chip tree should be balanced to the table above.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers of the block
and apply at SS with the 5 % derates. An input budget is the part of the 943 ps
period that the chip may use between the clock edge and the arrival of the data
at the pin. An output budget is what the chip needs between the pin and the
next edge. The block takes the rest, less 28 ps of setup uncertainty.

==== ======= ===============================================================
dir  outside ports
==== ======= ===============================================================
in   425 ps  ``pd_data``, ``pd_valid``, ``pd_last``, ``src_data``,
             ``src_valid``, ``rst_n``, ``scan_in``
out  425 ps  ``pd_ready``, ``src_ready``, ``scan_out``
in   470 ps  ``lvl_data``, ``lvl_type``, ``lvl_valid``, ``lvl_last``,
             ``res_ready``
out  470 ps  ``res_data``, ``res_valid``, ``res_last``, ``lvl_ready``
in   380 ps  ``rec_ready``, ``nbr_ready``, ``wt_ready``
out  380 ps  the other ``rec_*``, ``nbr_*`` and ``wt_*`` ports
in   0 ps    ``scan_en``
==== ======= ===============================================================

``scan_en`` is held low in function and changes only between shift and capture,
so its tree inside the block gets the whole cycle. The minimum delays are 0 ps
on all ports. In hold terms, the block assumes that an input holds until the
mean clock arrival, and it holds each output at least that long. These
constraints drive the inputs from a BUFx4_ASAP7_75t_R and load the outputs with
5 fF. In r13 the net of every signal port except the unread ``pd_last`` and
``lvl_last`` joins the port to exactly one buffer, which the flow places beside
the pin.

The standalone SDC files of the views give the same budgets as plain numbers
against the clock pin of the register nearest the mean. In scan shift each port
has 1,000 ps of the 5,000 ps period on each side.

The full rate also needs the transform partition to return each transform
block's levels within 384 cycles of its last residual beat (the interface
specification, section Timing of the streams).

Reset
-----

``rst_n`` is synchronous and active low, with the 425 ps budget of the west
inputs, so the chip must deliver it from a register on ``clk``. Reset is
asserted at a rising edge of ``clk`` at which ``rst_n`` is low. The block
registers ``rst_n`` once before its units see it, and its valid and ready
outputs are low from the first edge with ``rst_n`` low through the first two
cycles with ``rst_n`` high (the interface specification, section Reset). No
beat is transferred at an edge with ``rst_n`` low.
Reset drops every block in flight and clears the quantizer table, but not the
prediction buffer.

The senders of motion compensation, the transform partition and the east-edge
consumers must see the same reset in the same cycle, because each of them drops
its own beats in flight (the interface specification, section Reset). In r13, a
four-state simulation of the RTL (``scripts/reset_xcheck.py``) found no valid,
ready or scan output unknown after reset.

Scan
----

All 18,422 flip-flops are SDFH scan flops on eight chains, and the SRAMs and
clock gates are not scanned. ``scan_en`` high makes the flops take their scan
inputs and opens all clock gates. Shift runs at 200 MHz, and in r13 the shift
mode of the recovered block met setup by 3,452 ps at SS and hold by 4.9 ps at
FF.

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. All scan ports are on
M4 at the south end of the west edge:

===== ============== =============== ======= ==========================
chain ``scan_in`` y  ``scan_out`` y  flops   stream at ``scan_out``
===== ============== =============== ======= ==========================
0     11.148         11.436          2,303   inverted
1     10.764         11.628          2,302   as shifted in
2     10.860         11.532          2,303   inverted
3     11.244         11.820          2,303   inverted
4     10.476         11.916          2,302   as shifted in
5     10.572         6.732           2,303   inverted
6     10.956         3.468           2,303   inverted
7     11.052         11.724          2,303   inverted
===== ============== =============== ======= ==========================

An SDFH has only a QN output, so each stage inverts. Counting flops from
``scan_in`` as 1 to L, a bit shifted in reaches flop k inverted k - 1 times,
and a value held in flop k leaves ``scan_out`` inverted L - k + 1 times. There
are no other inverters on the chains, so a chain of odd length inverts the
stream. For example, a 1 shifted into chain 0 appears at ``scan_out[0]`` as a 0
after 2,303 shift cycles. The lengths were traced on the final netlist of the
recovered block of r13 with the chain trace of ``scripts/scan_shift.py``,
whose Icarus shift of that netlist passed (64 or 65 checked cycles a chain, no
mismatch and no unknown).

The flow reorders the chains by clock leaf once the tree is built (since r12).
The chains keep their ports and stay at 2,302 or 2,303 flops, but which two are
shorter depends on the build: chains 0 and 4 in r11, 1 and 4 in r12 and r13.
The test program must
therefore take the lengths from the delivered netlist, and
``scripts/scan_shift.py`` prints them.

Power
-----

``VDD`` and ``VSS`` are pins on the two top strap layers of the block, and the
chip power grid lands on them directly. The table gives these straps as found
in the abstract built from the recovered database of r13 (the same as in r11).

===== ========== ======== ======== ============== ==========================
layer direction  width um pitch um straps         first centres, VDD and VSS
===== ========== ======== ======== ============== ==========================
M8    horizontal 1.6      10.8     14 VDD, 15 VSS y 8.28 and 5.08
M9    vertical   1.6      7.2      37 VDD, 37 VSS x 8.68 and 5.08
===== ========== ======== ======== ============== ==========================

The M8 straps run from x 1.08 to 268.68 (VDD) or 268.164 (VSS), and the M9
straps from y 1.071 to 158.229. Below them the block has its own rails and
straps on M1, M2, M5, M6 and M7 (the specification, section Floorplan).

The IR-drop analysis feeds the block as the chip power grid is expected to,
from bump rows 50 um apart. Each M9 strap gets one feed point, a 1.6 um square
held at the ideal supply, at each row that crosses it. The rows are at y = 25,
75 and 125 um, which gives 111 points on each rail
(``scripts/power_sources.tcl``). The analysis runs at TT (0.7 V) with the
activity of the workload run, 89.4 mW in all on the recovered block of release
1.1 (sign-off of ``cpr_vt``, run r25).

The 2 % budget of each rail is split between the block and the chip (the
specification, section Floorplan). The block must keep its drop, measured
from its feed points, within 1.4 % (9.8 mV), and the chip's grid, from the
bumps to each feed point, may drop the other 0.6 % (4.2 mV). Release 1.1
meets the block's share on both levels (run r25, sign-off):

====== ============ ============ ================== ================== ==================
rail   block share  chip share   release 1.1        release 1.1        left for the chip
                                 (``cpr``)          (``cpr_vt``)       (``cpr_vt``)
====== ============ ============ ================== ================== ==================
VDD    9.8 mV       4.2 mV       8.62 mV (1.23 %)   8.54 mV (1.22 %)   5.46 mV
VSS    9.8 mV       4.2 mV       7.43 mV (1.06 %)   7.34 mV (1.05 %)   6.66 mV
====== ============ ============ ================== ================== ==================

The worst points are a leaf clock buffer at (113.8, 42.9) um on VDD and a
cell at (112.5, 43.2) um on VSS, in the channel between the SRAM columns at
x = 106 to 116 um. Release 1.0.1 read 12.4 mV (1.77 %) on VDD and 10.8 mV
(1.55 %) on VSS of ``cpr_vt``; release 1.1 adds M5 pairs at the ends of the
rails next to the SRAM columns, where the worst drop was. Drops add down the
hierarchy, so the block's figures hold only for feeds at least this dense and
at these rows. If the
bump rows of the chip fall elsewhere over the block, the feed points must be
moved and the analysis rerun.

SRAM timing view
----------------

The ``fakeram_256x64`` Liberty of the kit has one typical corner (0.7 V, 25 C).
The block uses it at SS and FF with twice the derate of the cells, 10 %, so the
figures that depend on the timing of the SRAMs are estimates. On the recovered
database of r13, with the derates and parasitics of sign-off, they are:

* the paths into the SRAMs, from the prediction buffer's port registers: setup
  +110.3 ps at SS (+470.4 ps at FF), hold +116.7 ps at SS and +21.2 ps at FF
* the paths from their read data to the capture registers: setup +429.9 ps at
  SS and +551.7 ps at FF, hold +196.9 ps at SS and +190.4 ps at FF
* the power of the SRAMs, 44.1 mW of the 89.4 mW on the workload and
  1.031 mW of the 1.300 mW TT leakage, and through the power the IR drop

The path figures come from a separate OpenSTA session on that database, one
corner loaded, with the function SDC and the routed SPEF; the block's worst
setup and hold are sign-off's (+10.5 ps at SS, +4.9 ps at FF), and no SRAM path
is near them.

The clock figures depend on this view only through the clock pin capacitance of
the SRAMs.

Views
-----

``make views`` writes the hand-off views to ``build/flow/views``. They come
from the Vt-recovered database in ``build/flow/results/asap7/cpr/vt``, which
``make vt`` builds from the closed, routed block. ``make check-views`` checks
that the abstract, both models and the netlist agree on each port bit. The
abstract has the 426 signal pins on their edges, ``VDD`` and ``VSS`` on M8 and
M9, and the obstructions.

======== ============================== ======================================
view     files                          built by
======== ============================== ======================================
GDS      ``cpr.gds``                    copy of the recovered block's GDS
netlist  ``cpr.v``                      copy of its final netlist
SPEF     ``cpr_SS.spef``,               copies of its one extraction, since
         ``cpr_FF.spef``                the kit has one RC model
abstract ``cpr.lef``                    ``flow/views.tcl``, function mode
SDC      ``cpr_func.sdc``,              ``flow/views.tcl`` in each mode,
         ``cpr_shift.sdc``              written as plain numbers that source
                                        nothing
Liberty  ``cpr_SS.lib``, ``cpr_FF.lib`` ``flow/views_liberty.tcl``, one
                                        session for each corner
======== ============================== ======================================

The models are written from the function SDC without the driving cell on
``clk``, because the model writer would count it into every arc, and with the
source latency set to zero. With ``scan_en`` held low as in function, that pin
has no arc in the models.

On the recovered database of r13, ``make views`` built every view in 3.5
minutes at a peak of 3.6 GB, and ``make check-views`` passed: its self-test
caught each of its bad inputs, and the abstract, both models and the netlist
agree on all 426 signal pins. The recovered block keeps the placement, wires
and clock tree of the closed block and changes only the threshold voltage of
19,544 cells. It met setup by 10.5 ps at SS and hold by 4.9 ps at FF in
sign-off, and its TT leakage is 1.300 mW against 1.348 mW. The views were not
read by a top level, and no tool read the shift SDC back. On the recovered
database of r18 (release 1.0), ``make check-views`` passed in the same way,
and on that of r25 (release 1.1) too.

Known misses
------------

Release 1.1 misses two targets of the requirements.

=============== ===================================== ============ =====
target          measured                              limit        run
=============== ===================================== ============ =====
size            120,999 placed cells other than taps, about 50,000 r25
                fill and decaps
rate, streams   ``block64_interval`` 1,035 on 64x64   1,025, one   bench
that change     blocks whose transform size           quad per
transform size  alternates, 20 cycles a block on      cycle
                alternating 8x8 blocks
=============== ===================================== ============ =====

A motion compensation and transform partition that send one transform size
throughout get the full rate from release 1.1. With mixed sizes, the block
throttles ``lvl_ready`` and then ``pd_ready``, and the stream slows but stays
correct.

The requirements' figure is an estimate, and sign-off's own size bar
(150,000) passes. The plan, section Size and outline, gives the count by unit.
Clock insertion meets its 350 ps from the pin by 2.4 ps only (above), so a
chip tree that is balanced to the latest sink has little to spare on this
block.
