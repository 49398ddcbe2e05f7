r06: first clock tree, stock settings
=====================================

A first look at the clock on the r05 database (RTL c8d9002): the flow's own
tree builder, with clock wires estimated on M5 and the SDC read again after the
tree, followed by setup and hold repair at both corners. None of the planned
clock structure is in it yet (no trunk from the south-west pin, SRAM clock pins
still on the macro tree). It ran for 21 minutes on four threads.

The builder made a macro tree of 239 sinks (the SRAMs and the clock gates) and
a register tree of 8,628 sinks below the clock gates' own trees. Read
afterwards at SS with propagated clocks, ``scan_en`` low and placement
parasitics::

    LATENCY sinks 18653 min 158.4 max 311.8   (ps, clock pins of every register)
    setup skew 178.37   (u_ingress.pd_skid.out_valid against u_pbuf.g_slot[1].gate)
    wns max -108.90
    tns max -2059.28
    worst slack min -287.17

Repair inserted 10,721 hold buffers and left setup violations::

    [INFO RSZ-0046] Found 10646 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10721 hold buffers.
    [WARNING RSZ-0062] Unable to repair all setup violations.

The insertion delay stays under the 350 ps target, but the spread of 153 ps
between the earliest and the latest register is about twice the 80 ps skew
target, and it turns the -36 ps of the placed design into -109 ps. Most hold
buffers sit on scan paths, because the flow leaves ``scan_en`` free so that
shift-mode hold gets repaired; with a spread this large, adjacent chain flops
miss hold by up to about 290 ps. The planned trunk and the SRAM and clock-gate
handling are the next step, and the hold count should be read again after it.

Correction
----------

The figures above were read with the clock nets' wires left out. The script
estimated parasitics before it set the clock propagated, and OpenROAD then
skips the clock nets, so latency, skew and slack were all wrong. Read again
with ``scripts/own_metric.py clock`` on the same database, the registers and
SRAM clock pins lie between 435.0 and 485.3 ps (mean 457.0), a skew of
50.3 ps, so this tree is 135 ps over the insertion target and within the skew
target. The hold buffer count is the flow's own and stands. Slack was not read
again. Run r08 follows this up.
