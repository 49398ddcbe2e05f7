r05: registered descriptor pop, placed through detailed placement
=================================================================

RTL at c8d9002 (the bench and model changes of 0875378 do not touch the RTL).
The level path now marks a block's descriptor on its last level and shifts the
queue a cycle later. This run goes on through the flow's resize and detailed
placement steps, where repair rebuilds the buffer trees that global placement
only estimates.

Synthesis gave 116,687 cells (18,422 flip-flops) and a core of
267.57 x 157.41 um at 53.0 %. Global placement ended at an overflow of 0.194
on 632 tiles (0.48 %). After detailed placement the block holds 119,798 cells
other than fill, 16,748 um2, at 53.1 % with the SRAMs. ``check_floorplan.py``
passed on the placed database::

    core 267.57 x 157.41 um, utilization 53.1%, 8 SRAMs, 8 chains of 2302 to 2303 flops
    FLOORPLAN PASS

Worst slack by unit (ps), at global placement and after detailed placement::

    unit          3_3_place_gp   3_place
    u_itx_row        -125.9       +14.3
    u_itx_col         +45.5       +38.4
    u_dequant         -37.1       -36.1   lvl_valid -> lvl_ready
    u_ingress         -31.9       -35.0   rst_n -> g_table[0].g_segment[0].ac[9]
    u_recon           -26.2       -25.5   rst_n -> rp_pop
    u_pbuf            +11.7       +12.5

    3_place: wns max -36.14, tns max -2352.18

The transform paths that global placement showed at -126 ps closed once
repair resized their drivers. The descriptor registers no longer appear. The
worst paths left are ``lvl_valid`` into the ``lvl_ready`` register, whose next
value still depends on whether this cycle's beat is taken, and ``rst_n``,
which has a 425 ps budget and reaches every control register across the
block. WNS is within the 47 ps (5 % of the period) that this stage allows.

Both are next. A trial that prepared ``lvl_ready`` for both outcomes of the
transfer and let ``lvl_valid`` select late passed the bench, coverage and
mutants and took that path off the list, but the same flow then read WNS
-58.1 ps after detailed placement (reset paths into the column transform
-58.1 ps, row transform -53.8 ps), with the other paths moved by up to 30 ps by
placement alone. It is not kept: placement noise of that size swamps the gain,
and this record stays reproducible from c8d9002. The reset needs a
pipeline register inside the block, with the port-facing valid and ready
registers still cleared by the raw ``rst_n`` so that no port shows a transfer
in the cycle after a reset edge. No clock tree was built in this run.
