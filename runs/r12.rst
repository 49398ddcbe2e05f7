r12: scan chains reordered by clock leaf
=========================================

A trial of one flow change on run r11's placement: the scan chains are
reordered by clock leaf once the tree is built (``flow/scan_reorder.tcl``,
sourced by ``flow/post_cts.tcl`` before timing repair). The clock tree and
global routing stages were run again on r11's ``3_place.odb`` (RTL 32d0e0b,
flow of dedac28 up to placement) by ``make step-4_1_cts THREADS=4`` and
``make step-4_cts step-5_1_grt THREADS=3``, beside r11's own routing. The
thread counts differ from the flow's pinned eight and twelve, so a clean
build of this flow will not repeat these figures to the digit. The run
stops at global routing.

Diagnosis
---------

r11's clock tree stage added 12,193 hold buffers and still left the worst
hold endpoint at -21.4 ps; global routing added 1,448 more in 51 minutes of
repair. ``make scan-hops`` (``scripts/scan_hops.tcl``) counts the hold
buffers by where their chains start and end, on the tree databases of both
runs:

============================ ====== ======
chain start and end          r11    r12
============================ ====== ======
flop QN to flop SI           11,088 441
flop QN to flop SI and logic 237    5
flop QN to logic             107    234
logic to SRAM inputs         65     69
logic to flop D              178    232
logic to flop SI or SE       7      4
logic to logic               288    306
port to logic                223    353
total                        12,193 1,644
============================ ====== ======

In r11 93 % of them sit on scan shift hops, flop to flop with no logic. The same
script then removes the buffers whose whole fan-out is scan inputs and reads
each hop's hold slack at the fast corner (placement parasitics), split by
whether the two flops hang on the same clock leaf net:

============= ====== ======== =========== ============
hops          count  below 0  below 5 ps  below 15 ps
============= ====== ======== =========== ============
same leaf     3,454  0        0           44
other leaf    14,757 3,318    5,321       11,246
============= ====== ======== =========== ============

Placement-order chains change leaf at four hops of five, and a hop between
leaves carries their skew with nothing to absorb it, so nearly all of them
fall below the 15 ps hold margin. Every hop inside one leaf meets hold by
at least 5 ps, and all but 44 of them meet the margin.

Fix
---

After the tree is built, the flops are grouped by leaf net, the leaves are
taken in the tree's own order (the path of tree cells from the clock pin,
sorted, so the leaves under one parent follow each other), flops inside a
leaf nearest neighbour first, and the sequence is cut into eight chains of
2,302 or 2,303 flops. The chain whose flops lie lowest goes to the lowest
scan port pair and starts at the end nearer its scan input. The port buffers
stay where the placement stage put them. The eight chains now change leaf
1,865 times in all (193 to 284 a chain), against 14,757 hops between leaves
before.

Figures
-------

The hold buffers of r12 are in the table above. Its hops, read the same
way:

============= ====== ======== =========== ============
hops          count  below 0  below 5 ps  below 15 ps
============= ====== ======== =========== ============
same leaf     16,547 0        0           110
other leaf    1,863  3        9           393
============= ====== ======== =========== ============

Hops between sibling leaves have little skew, so only 3 of the 1,863 leaf
changes miss hold without a buffer.

================================ ================= =================
after                            r11 (placement    r12 (reordered)
                                 order)
================================ ================= =================
clock tree repair, hold buffers  12,193            1,644
worst hold after tree repair     -21.4 ps          +15.0 ps (margin)
area added by tree repair        +3.8 %            +0.5 %
worst setup after tree repair    +0.5 ps           +0.6 ps
cells after tree (with taps)     131,131           120,602
global route repair, hold        1,448             180
buffers
global route repair time         51 min (12        14 min (3
                                 threads)          threads)
global route stage               63.4 min          41.8 min
worst setup after global route   -0.4 ps           +1.5 ps
(flow figure, slow corner)
cells after global route (with   134,739           120,951
taps)
global route overflow            0                 0
================================ ================= =================

The reorder takes about 13,800 cells out of the block (10 %) and leaves
setup where it was. The signal layers' demand in the last global route moved little
(M2 322,477 against 308,909, M3 387,699 against 408,647, M4 293,684 against
263,244).

Chains
------

``scripts/scan_shift.py`` traced and shifted the reordered chains in Icarus
on a netlist written from r12's global-route database (the tap cells left
out, as in the final netlist): 18,422 flops on eight chains of 2,302 or 2,303,
no mismatch and no unknown in 64 or 65 checked cycles a chain, PASS.

Not done
--------

r12 was not routed in detail or signed off: r11's detailed routing held the
machine's memory. Hold on the shift hops has the same 15 ps margin as
before, now met by skew instead of by buffers; sign-off's shift-mode hold
will judge it on the first routed build. ``scripts/check_floorplan.py`` checks the chains at global
placement, before the reorder.
