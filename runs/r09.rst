r09: the frozen RTL through the flow
====================================

RTL at 32d0e0b, the commit that froze it, built from a clean ``build/flow``
with the flow of 7e46bb6 (the final stage with that of 2af6e2d). This is the
first run through every stage and the first whole sign-off run.

Synthesis and placement
-----------------------

The reset pipeline register added two flops and took ``rst_n`` off the
control registers. Synthesis gave 116,083 cells, 20,792 um2 with the scan
flops still plain. Global placement ended at an overflow of 0.194 on 409
tiles (0.31 %), and the core came to 267.19 x 157.41 um at 53.1 %.
``check_floorplan.py`` passed on the placed database::

    core 267.19 x 157.41 um, utilization 53.1%, 8 SRAMs, 8 chains of 2303 to 2303 flops
    FLOORPLAN PASS

With an ideal clock after detailed placement the worst path is ``lvl_valid``
into ``lvl_ready`` at -99.4 ps (TNS -608.9 ps). The reset paths of r05 are
gone. Every unit but the row transform (-15.4 ps) has positive slack.

Clock tree
----------

The tree is the one chosen in r08 (SLVT, gate clusters of eight within
20 um, a BUFx24 at the pin, one SRAM to a leaf net). The repair after it ran
at both corners against the SDC read again with the built tree::

    [INFO RSZ-0094] Found 998 endpoints with setup violations.
        final | ... |  -18.274 |    -1633.4 |      -18.3 |      1 | u_dequant.lvl_ready$_SDFF_PN0_/D
    [INFO RSZ-0046] Found 9053 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10282 hold buffers.

``scripts/own_metric.py clock`` on ``4_cts.odb``, placement wires::

    clock insertion_min_ps 343.1
    clock insertion_mean_ps 360.6
    clock insertion_max_ps 392.8
    clock skew_ps 49.7
    FAIL clock: insertion_max_ps 392.8 is above the limit of 350

One endpoint misses setup (``lvl_ready``, -18.8 ps) and every other unit
meets it. Most hold buffers sit on scan inputs, because the flow leaves
``scan_en`` free so that shift paths get hold repair too.

Global routing
--------------

Global routing (45 minutes on twelve threads, 3.7 GB) needed ten of its
extra iterations and ended with no overflow. The wiring sits low in the
stack::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              919800        389232           42.32%             0 /  0 /  0
    M3             1285597        442354           34.41%             0 /  0 /  0
    M4              990794        197758           19.96%             0 /  0 /  0
    M5             1003016         56238            5.61%             0 /  0 /  0
    M6              695016         66348            9.55%             0 /  0 /  0
    M7              703685          2561            0.36%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 877111 um

The overflow it removed was a row of single-track shortfalls between the two
rows of SRAMs (y about 35 and 53 um). Repair with global-route parasitics
brought setup to -8.9 ps, again only at ``lvl_ready``, and added 1,015 hold
buffers. ASAP7 has no antenna rules, so antenna repair found nothing.

Detailed routing
----------------

Detailed routing took 3 hours 43 minutes on twelve threads, at a peak of
45 GB of the machine's 47 (a swap file was added as a guard and was never
used). Pin access alone took 15 minutes. It ended clean::

    pass   markers   time
    0      35,398    0:58:50
    1       4,006    1:09:26
    2       2,362    0:41:45
    3          75    0:24:38
    4-6     1, 1, 0  about 0:13 together
    [INFO DRT-0267] cpu time = 37:13:26, elapsed time = 03:28:02, memory = 41172.16 (MB), peak = 44847.91 (MB)

Finish and sign-off
-------------------

Fill, extraction, the final netlist and the GDS took 12 minutes
(``make final``). The flow's own drop analysis is skipped, because sign-off
judges the drop from the chip's feed points. The whole ``signoff run
signoff/cpr.toml`` then ran on the routed block in both modes at SS, TT and
FF in 35 minutes on twelve threads::

    SIGNOFF FAIL cpr (not signed off): 10 passed; failed: gatesim, equiv, structure, crossings, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics; open: rtl, ir, slack, clocks, electrical, record
    figures: ... die_area_um2=42980 core_area_um2=42059 cell_area_um2=18305 wire_length_um=6.6486e+05 power_mw=90.005 period_ns=0.943 setup_slack_ns=-0.067606 hold_slack_ns=-0.002314 ...

Every check in the failed list failed only on its pending row, which still
said that nothing was routed: the routed block passes gatesim, equiv,
structure, crossings, placement, macros, grid, routing (no marker), antenna,
power (90.0 mW on the workload), drc, lvs, corners and parasitics. The DRC
deck ran on 87 of the die's 432 windows and set aside 51,023 markers in 17
rules that stock blocks break too. LVS traced the GDS's metal to the cells'
pins, since the kit has no LVS deck. The real
misses are these, and ``signoff/pending`` now lists exactly them:

========== ===============================================================
check      result
========== ===============================================================
slack      setup -67.6 ps at SS (92 endpoints, TNS -1.852 ns, row
           transform); hold -2.3 ps at FF (4 scan inputs)
ir         4.13 % on VDD and 3.44 % on VSS against 2 %, beside the SRAMs
electrical slew up to 0.397 ns against 0.32 ns at 120 to 137 pins; ten scan
           ports without a buffer
clocks     clock slew 61.2 ps at TT against 60 ps at 6 pins
rtl        register names merged by synthesis (``u_pbuf.captured``)
record     ``runs/signoff.csv`` not yet written; a second whole run with
           ``--record`` wrote it with the same figures
========== ===============================================================

Our own checks on the routed block (``make signoff-own``)::

    PASS  scan          8 chains of 2,303 registers shift, inverting at each stage
    PASS  reset         no X on a valid, ready or scan output after reset
    FAIL  clock         insertion 316.7 to 381.2 ps (mean 339.7), skew 64.6 ps, SPEF
    PASS  vt            SLVT 9.7 %, RVT 70.9 %, LVT 19.4 % of 128,946 cells
    PASS  utilization   57.3 %, core 267.19 x 157.41 um

TT leakage is 1.350 mW (cells 0.318 mW, SRAMs 1.031 mW).

What the routing shows for the next build: with M2 and M3 carrying 42 % and
34 % of their tracks and M5 to M7 almost empty, the router spends its passes
on the lowest layers. Larger global-route adjustments on M2 and M3 should move
wiring up before detailed routing, and are the first change to judge at global
route. The setup and hold misses are for an ECO on the routed database, the
scan ports need buffers in the stitching script, and the drop beside the SRAMs
needs a denser grid there or more feed points.
