r01: first synthesis and placement
==================================

The first full synthesis of the RTL, before the transform had its Hadamard
clamps, and its global placement on the floorplan scripts.

Synthesis gave 151,850 cells, 19,265 of them flip-flops, and 19,510 um2 of
standard cells. Counted at their scan size the cells need 21,029 um2, so the
outline script set a core of 292.36 x 171.99 um at 53 %, well above the first
estimate of 214 x 126 um::

    Outline: cells 21029.1 um2 (scan twins), macros 5617.9 um2, core 292.36 x 171.99 um at 53.0%

The first placement missed setup by 251 ps, all of it from ``scan_en`` into the
scan-enable pins of the flops::

    wns max -251.54
    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_ingress.g_desc[55].entry[3]$_DFF_P_

``scan_en`` had the west edge's 425 ps input budget and fans out to every
flop. It changes only between shift and capture, so the function SDC now gives
it no input delay, and the sign-off configuration has its own port entry for
it. The flow leaves it free so that shift paths get hold repair. After that
change the worst paths were all in the row transform::

    WNS -217.7 ps, TNS -433,344 ps, worst hold -8.4 ps
    u_itx_row.transform.matrix[2].sum_q[0][12] -> u_itx_row.storage[0].stored[11]
    arrival 1,088.7 ps, required 871.0 ps

Per unit, with ``scan_en`` held low: the row transform -233 ps, the column
transform -185 ps, the level input -173 ps (``lvl_valid`` through the enables
of the level register), the reconstruct add -95 ps, the residual subtract
-51 ps and the buffer's read decision -10 ps. Every port path met with more
than 169 ps to spare.

The transform was reworked for size and bit exactness (r02), and the other
paths were cut in the RTL (r03).
