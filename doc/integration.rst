Coruh-CPR integration notes
===========================

Coruh-CPR is one flat ASAP7 hard macro, placed once in each of the four encoder
cores, between motion compensation on its west edge, the transform and
quantization partition on its north edge and the frame store, intra predictor
and chroma partition on its east edge. It runs on the single clock ``clk`` at
943 ps and holds eight ``fakeram_256x64`` SRAMs against its south edge. This
note is for the chip team that places, clocks, powers and tests it.

The block handed over is release 1.2, as run r31 built it with
``make signoff`` from the flow of e65a206 (its recorded figures are in
811839f): the closed block ``cpr`` and its Vt-recovered database ``cpr_vt``,
which is the one handed over, both ended the whole sign-off run in SIGNOFF
PASS with every check of the project's own passing, and
``signoff run --release`` passed on both at 811839f (run r31's record).
Release 1.2 keeps the full rate on streams that change transform size between
blocks. It misses one target of the requirements, the size, listed at the
end. Every figure below was read on r31's databases unless another source is
named.

Outline and pins
----------------

The die is 269.244 x 159.300 um with its origin at the south-west corner, and
the core sits 1.08 um inside it on each side. The block should be placed
without rotation, since its side pins are on the horizontal M4 and its north
pins on the vertical M5. Signals inside use M2 to M7, and M8 and M9 carry the
supply straps. The abstract obstructs M1 to M9 over the outline, so the chip
routes nothing across the block.

There are 426 signal pins (254 inputs, 172 outputs) and no pin on the south
edge. Each pin is a 0.024 x 0.084 um rectangle at the die edge, and
neighbouring pins are at least 0.096 um apart, centre to centre. The table
gives the span of each bus along its edge, measured from the south-west corner
in the abstract of r31 (y on the west and east edges, x on the north edge).
The pin placer places the pins inside fixed regions of each edge, so a new
placement can move a pin within its region; the abstract of the delivered
build is the reference. The scan ports are listed under Scan.

============================= ==== ===== ===== ==============================
ports                         dir  bits  layer position (um)
============================= ==== ===== ===== ==============================
*West edge*
``clk``                       in   1     M4    0.972
``scan_en``                   in   1     M4    11.820
``rst_n``                     in   1     M4    11.916
``src_data``                  in   40    M4    12.012 to 24.012
``pd_data``                   in   128   M4    23.052 to 62.124
``src_valid``                 in   1     M4    26.124
``src_ready``                 out  1     M4    26.316
``pd_valid``                  in   1     M4    50.412
``pd_ready``                  out  1     M4    50.700
``pd_last``                   in   1     M4    158.508
*North edge*
``res_data``                  out  44    M5    130.188 to 134.508
``res_ready``                 in   1     M5    132.492
``res_last``                  out  1     M5    133.932
``res_valid``                 out  1     M5    134.604
``lvl_data``                  in   64    M5    134.700 to 141.132
``lvl_ready``                 out  1     M5    140.748
``lvl_type``                  in   2     M5    140.844 to 140.940
``lvl_valid``                 in   1     M5    141.036
``lvl_last``                  in   1     M5    268.428
*East edge*
``wt_data``                   out  28    M4    26.796 to 31.596
``wt_ready``                  in   1     M4    29.964
``wt_last``                   out  1     M4    30.060
``wt_valid``                  out  1     M4    30.156
``nbr_data``                  out  40    M4    66.156 to 86.220
``nbr_row``                   out  1     M4    70.188
``rec_data``                  out  40    M4    71.628 to 83.820
``rec_last``                  out  1     M4    73.836
``nbr_last``                  out  1     M4    74.028
``nbr_ready``                 in   1     M4    74.220
``nbr_valid``                 out  1     M4    74.316
``rec_valid``                 out  1     M4    76.620
``rec_ready``                 in   1     M4    77.292
============================= ==== ===== ===== ==============================

The pin placer chose the order inside each region to shorten the wires, so the
bits of a bus are not in index order and neighbouring buses interleave. For
example, ``src_data`` and the southern end of ``pd_data`` share the west edge
between 23 and 24 um, and ``rec_data`` and ``nbr_data`` share the east edge
between 72 and 84 um. ``lvl_data`` is in the text order of its names (bits 10
to 19, then 1, then 20 and so on), with bit 0 last. The two groups of the
north edge sit close to its middle, the residuals just west of it and the
levels just east. ``pd_last`` and ``lvl_last`` are not read by the block, and
they ended up next to the north-west and north-east corners. The position of
every bit is in the abstract built by ``make views``.

Clock
-----

``clk`` enters on M4 at the south-west corner and drives one BUFx24 beside the
pin, which feeds the tree. The tree reaches 19,283 sinks: 19,275 registers and
the clock pins of the eight SRAMs. The chip driver is modeled in the block
constraints as a BUFx4 on ``clk``, and its delay to the pin buffer belongs to
the chip clock tree. Insertion is therefore counted from the input of that
buffer, which we call the pin below.

The figures are late arrivals with the 5 % derate and routed parasitics over
all register and SRAM clock pins. They come from ``scripts/clock_report.tcl``
on the recovered database at SS (the project's own clock check in
``make signoff``), and from a copy of the same script that reads the FF
libraries instead, at FF. The rows from the pin are its ``insertion_min_ps``,
``insertion_mean_ps`` and ``insertion_max_ps``, the driver row is its
``port_arrival_ps``, and the last row is its ``insertion_max_with_port_ps``.

============================== ============ ============
r31, ``cpr_vt``, routed        SS (ps)      FF (ps)
============================== ============ ============
earliest, from the pin         302.9        216.4
mean, from the pin             326.2        234.4
latest, from the pin           346.4        252.0
skew                           43.4         35.6
modeled driver (BUFx4)         6.1          3.4
latest, with the driver        352.5        255.4
============================== ============ ============

The latest sink is the register
``u_itx_row.storage[4].storage_half[1].stored[48]`` at SS and
``u_pbuf.g_slot[0].data[53]`` at FF, and the earliest ``u_fwd.fifo_head[50]``
at SS and ``u_ingress.g_desc[39].entry[7]`` at FF. The closed block ``cpr``
has the same tree and read 303.0 to 346.4 ps at SS. The clock check of the
project counts from the pin (the plan, section Floorplan); the limit of 350 ps
is met by 3.6 ps on the recovered block and would be missed by 2.5 ps if the
modeled driver were counted in.

The port budgets below count from the mean clock arrival at the registers, so
the chip clock tree should treat the ``clk`` pin as a sink whose insertion is
that mean and balance it against the registers that exchange data with the
block. In late arrivals, as in the table, the mean is 326.2 ps at SS and 234.4
ps at FF. Sign-off takes the mean of the arrivals midway between early and
late, over the registers alone, and sets the budgets against the register
nearest it. That mean is 309.3 ps at SS and 221.8 ps at FF with the driver
(sign-off's own ``clock_arrival`` figures of the recovered block), or 303.2 ps
and 218.4 ps from the pin, and it is the one to use where the chip tree is
balanced without derates. The chip driver on ``clk`` should be no weaker than
the modeled BUFx4, because a slower edge at the pin adds to all of these
figures.

The Liberty models built from the recovered database carry the tree as
clock tree paths on ``clk``: 271.1 ps (minimum) and 325.5 ps (maximum) at SS,
and 195.3 ps and 238.7 ps at FF, for the rising edge. They lie 13 to 32 ps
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
5 fF. The net of every signal port except the unread ``pd_last`` and
``lvl_last`` joins the port to exactly one buffer, which the flow places beside
the pin (424 ports, read on the recovered database).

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
its own beats in flight (the interface specification, section Reset). A
four-state simulation of the RTL (``scripts/reset_xcheck.py``, in
``make signoff`` of r31) found no valid, ready or scan output unknown after
reset.


Scan
----

All 19,275 flip-flops are SDFH scan flops on eight chains, and the SRAMs and
clock gates are not scanned. ``scan_en`` high makes the flops take their scan
inputs and opens all clock gates. Shift runs at 200 MHz, and the shift mode of
the recovered block met setup by 3,454 ps at SS and hold by 2.7 ps at FF
(sign-off).

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. All scan ports are on
M4 at the south end of the west edge:

===== ============== =============== ======= ==========================
chain ``scan_in`` y  ``scan_out`` y  flops   stream at ``scan_out``
===== ============== =============== ======= ==========================
0     11.724         8.460           2,409   inverted
1     11.628         8.364           2,409   inverted
2     11.532         7.884           2,410   as shifted in
3     11.436         9.708           2,410   as shifted in
4     11.340         9.228           2,410   as shifted in
5     11.244         9.324           2,409   inverted
6     11.148         9.516           2,409   inverted
7     11.052         7.404           2,409   inverted
===== ============== =============== ======= ==========================

An SDFH has only a QN output, so each stage inverts. Counting flops from
``scan_in`` as 1 to L, a bit shifted in reaches flop k inverted k - 1 times,
and a value held in flop k leaves ``scan_out`` inverted L - k + 1 times. There
are no other inverters on the chains, so a chain of odd length inverts the
stream. For example, a 1 shifted into chain 0 appears at ``scan_out[0]`` as a
0 after 2,409 shift cycles. The lengths were traced on the final netlist of the
recovered block with the chain trace of ``scripts/scan_shift.py`` (the
project's own scan check in ``make signoff``), whose Icarus shift of that
netlist passed (64 or 65 checked cycles a chain, no mismatch and no unknown).

The flow reorders the chains by clock leaf once the tree is built. The chains
keep their ports and differ in length by at most one flop, but which of them
are shorter depends on the build, so the test program must take the lengths
from the delivered netlist; ``scripts/scan_shift.py`` prints them.

Power
-----

``VDD`` and ``VSS`` are pins on the two top strap layers of the block, and the
chip power grid lands on them directly. The table gives these straps as found
in the abstract.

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
activity of the workload run, 91.7 mW in all on the recovered block.

The 2 % budget of each rail is split between the block and the chip (the
specification, section Floorplan). The block must keep its drop, measured
from its feed points, within 1.4 % (9.8 mV), and the chip's grid, from the
bumps to each feed point, may drop the other 0.6 % (4.2 mV). Release 1.2
meets the block's share on both levels (sign-off):

====== ============ ============ ================== ================== ==================
rail   block share  chip share   ``cpr``            ``cpr_vt``         left for the chip
                                                                       (``cpr_vt``)
====== ============ ============ ================== ================== ==================
VDD    9.8 mV       4.2 mV       8.52 mV (1.22 %)   8.49 mV (1.21 %)   5.51 mV
VSS    9.8 mV       4.2 mV       7.13 mV (1.02 %)   7.08 mV (1.01 %)   6.92 mV
====== ============ ============ ================== ================== ==================

The worst points of ``cpr_vt`` are the SRAM clock buffer ``clkbuf_sram_4``
at (162.4, 42.9) um on VDD and a filler cell at (114.9, 43.7) um on VSS, in
the channels between the SRAM columns at x = 153 to 163 um and 106 to 116 um.
The M5 pairs at the ends of the rails next to the SRAM columns (the
specification, section Floorplan) are there because the worst drop sits in
those channels. Drops add down the hierarchy, so the block's figures hold
only for feeds at least this dense and at these rows. If the bump rows of the
chip fall elsewhere over the block, the feed points must be moved and the
analysis rerun.

SRAM timing view
----------------

The ``fakeram_256x64`` Liberty of the kit has one typical corner (0.7 V, 25 C).
The block uses it at SS and FF with twice the derate of the cells, 10 %, so the
figures that depend on the timing of the SRAMs are estimates. On the recovered
database, with the derates and parasitics of sign-off, they are:

* the paths into the SRAMs, from the prediction buffer's port registers: setup
  +108.0 ps at SS (+442.6 ps at FF), hold +108.6 ps at SS and +20.4 ps at FF
* the paths from their read data to the capture registers: setup +465.3 ps at
  SS and +571.4 ps at FF, hold +168.2 ps at SS and +171.7 ps at FF
* the power of the SRAMs, 44.1 mW of the 91.7 mW on the workload and
  1.031 mW of the 1.377 mW TT leakage, and through the power the IR drop

The path figures come from a separate OpenSTA session on that database, one
corner loaded, with the function SDC and the routed SPEF; the block's worst
setup and hold are sign-off's (+3.3 ps at SS, +2.7 ps at FF), and no SRAM path
is near them. The SRAM power is sign-off's figure for the macros, and their
leakage the sum over the eight SRAMs in sign-off's table of instances.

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

In r31, ``make check-views`` passed on the views of the recovered block: its
self-test caught each of its bad inputs, and the abstract, both models and the
netlist agree on all 426 signal pins. The recovered block keeps the placement,
wires and clock tree of the closed block and changes only the threshold
voltage of 20,009 cells. It met setup by +3.3 ps at SS and hold by +2.7 ps at FF
in sign-off, and its TT leakage is 1.377 mW against 1.428 mW. The views were not
read by a top level, and no tool read the shift SDC back.

Known misses
------------

Release 1.2 misses one target of the requirements.

=============== ===================================== ============ =====
target          measured                              limit        run
=============== ===================================== ============ =====
size            123,383 placed cells other than taps, about 50,000 r31
                fill and decaps
=============== ===================================== ============ =====

The requirements' figure is an estimate, and sign-off's own size bar
(150,000) passes. The plan, section Size and outline, gives the count by unit.
Clock insertion meets its 350 ps from the pin by 3.6 ps (above), so a chip
tree that is balanced to the latest sink has little to spare on this block.
