r09: the frozen RTL through the flow
====================================

RTL at 32d0e0b, the commit that froze it, built by ``make final`` from a
clean ``build/flow`` with the flow of a226ac4 and the net name fix that
followed it. This is the first run through every stage.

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

Detailed routing is slow at this size. Pin access alone took 15 minutes, and
the first pass 59 minutes on twelve threads, at a peak of 41 GB of the
machine's 47::

    [INFO DRT-0199]   Number of violations = 35398.
    [INFO DRT-0267] cpu time = 10:36:58, elapsed time = 00:58:50, memory = 37842.55 (MB), peak = 41010.98 (MB)

The second pass was still running when this record was written.

What the routing shows for the next build: with M2 and M3 carrying 42 % and
34 % of their tracks and M5 to M7 almost empty, the router spends its passes
on the lowest layers. Larger global-route adjustments on M2 and M3 should move
wiring up before detailed routing, and are the first change to judge at global
route.
