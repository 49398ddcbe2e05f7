r03: residual, reconstruct and read-decision paths
==================================================

The residual subtract now starts from a registered FIFO head, the reconstruct
add from a registered reorder read (one more cycle, so the 8x8 latency is 40),
and the buffer's read decision from hit compares and addresses prepared a
cycle ahead. RTL at 2964087.

Synthesis gave 115,547 cells (18,421 flip-flops), a core of 266.81 x 157.14 um
at 52.9 %, and global placement ended at an overflow of 0.194 on 487 tiles
(0.37 %).

Worst slack by unit at global placement (ps), against r02::

    unit         r02     r03
    u_fwd        -9.9   +65.0
    u_recon     -31.4    -3.9   rb_read_slot[0] -> stage_residual[23]
    u_pbuf       +9.0   +17.5
    u_fwd_blend  +9.5    +2.2
    u_itx_col   -18.5   -33.8   tree[0].lane_tree[1].fraction_q[11] -> stage2_pair[1].sum_q[5]
    u_itx_row   -60.5   -58.5   stage2_pair[2].difference_q[6] -> tree[1].lane_tree[6].fraction_q[12]
    u_dequant   -69.9   -68.8   lvl_valid -> desc_ac[0][13]

    wns max -68.81
    tns max -10807.39

The three cut paths moved as intended. The level path was not yet changed in
this RTL, and the transform paths still start at ``SDFHx1`` flops with 30 or
more loads, which the flow could not size (r02). Both are addressed in r04.
