r02: transform rework
=====================

The transform now clamps every Hadamard step as the AV1 specification does, and
one carry-save tree per lane serves all four transform types with the constant
terms selected by type. The level input register loads every cycle, so
``lvl_valid`` reaches only control registers.

============================ ========= =========
figure                       r01       r02
============================ ========= =========
cells after synthesis        151,850   115,909
flip-flops                   19,265    18,250
cell area at scan size (um2) 21,029    16,583
core at 53 % (um)            292 x 172 267 x 157
WNS at global placement (ps) -217.7    -69.9
TNS at global placement (ps) -433,344  -7,850
============================ ========= =========

Worst slack by unit at global placement (ps)::

    u_dequant   -69.9  lvl_valid -> u_dequant.desc_dc[0][0]
    u_itx_row   -60.5  stage2_pair[2].difference_q[5] -> tree[1].lane_tree[6].fraction_q[12]
    u_recon     -31.4  rb_read_slot[0] -> rec_entry[0][57]
    u_itx_col   -18.5  tree[0].lane_tree[2].fraction_q[0] -> stage2_pair[2].sum_q[16]
    u_fwd        -9.9  fifo_read[0] -> res_skid.out_data[42]
    u_pbuf       +9.0  fwd_pos[10] -> port_addr[2][3]

Two causes stand out in the path reports. The descriptor pop of the level path
still waits for ``lvl_valid`` (470 ps input delay) before seven levels of logic
and a buffer tree to 70 register inputs. And the row transform path starts at
an ``SDFHx1`` with 33 loads, 202 ps from clock to output, because the flow kept
every scan flop on its ``dont_use`` list, so repair could not size them.

The descriptor registers now take both outcomes of a pop from registers and
``lvl_valid`` selects at the end, and the flow frees ``SDF*`` after synthesis
(r04). The residual subtract, the reconstruct add and the read decision had
already been cut in the RTL for r03.
