r04: scan flops sizable, descriptor pop prepared from registers
================================================================

RTL at 5e75927. The flow now lets repair size the ``SDFH`` scan flops after
synthesis, and the descriptor registers of the level path take both outcomes
of a pop from registers, with ``lvl_valid`` choosing at the end. Synthesis gave
115,489 cells, and global placement ended at an overflow of 0.194 on 829 tiles
(0.63 %).

Worst slack by unit at global placement (ps), against r03::

    unit         r03     r04
    u_itx_row   -58.5   -28.2   tree[0].lane_tree[3].fraction_q[2] -> stage2_pair[3].sum_q[14]
    u_itx_col   -33.8   -24.9   tree[2].lane_tree[4].fraction_q[12] -> storage_slot[1]...stored[9]
    u_dequant   -68.8  -119.1   lvl_valid -> desc_ac[0][10]
    u_recon      -3.9   -71.4   rst_n -> rec_valid_q[1]
    u_fwd       +65.0   -66.2   rst_n -> g_relay[2].stage.in_ready
    u_rec_blend +59.9   -58.6   rst_n -> out_valid
    u_pbuf      +17.5   -50.2   rst_n -> ro_valid

    wns max -119.11
    tns max -12912.75

Sizing the scan flops took about 30 ps off the transform paths, which now start
at flops with room to drive their loads. The level path got worse, not better.
Its report shows ``lvl_valid`` still passing five gates before a buffer tree of
36 loads and a second one of 16, because the pop still decides the next value
of 70 descriptor bits in the same cycle, whatever form the multiplexers take::

    lvl_valid (in)             540
    _142026_/Y (AND3x1)        754
    place16441/Y (BUFx5)  36   834
    place16063/Y (BUFx6f) 16   908
    u_dequant.desc_ac[0][10]/D 1006   required 887

The pop is now registered (r05): the level's last beat only marks the entry,
and the queue shifts a cycle later, with a registered select presenting the
next descriptor in the meantime.

The reset paths are new in this run. ``rst_n`` has a 425 ps input budget and
reaches every control register; the placer's buffering of that net left one
``BUFx3`` at 252 ps on a long wire. Global placement differs from r03 only by
the netlist, so this is the placer's estimate of a high-fanout net, which
repair at the next stage rebuilds. r05 reads the same paths after that repair.
