units: cells by unit
====================

The frozen RTL (32d0e0b) synthesized by the flow of 6b17cde with its hierarchy
kept, so that every unit of ``cpr`` is counted. It is the flow's own
``make synth`` with two settings added on the command line:
``SYNTH_HIERARCHICAL=1`` defers flattening, and ``SYNTH_MINIMUM_KEEP_SIZE=0``
keeps every module however small. The Vt libraries, ``SYNTH_ARGS``, the empty
adder map and the cells left out of synthesis are those of every run.

Command
-------

::

    python3 scripts/unit_cells.py --work /var/cache/coruh-cpr/units/flow --threads 2

The script runs ``make synth WORK=/var/cache/coruh-cpr/units/flow THREADS=2
SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0`` from the top of the checkout,
then reads the netlist into Yosys with the flow's liberty files and takes
``stat -hierarchy``. The first call took 8.3 minutes on two threads, 7.1 of
them in the main Yosys step. The table below is from a second call of the same
command, which found the synthesis up to date and only read it again.

Result
------

Cells leave out the SRAMs. Area is the synthesized cell area, with plain
flops before the scan swap. The script printed::

    ==================================== ======= ========== ========== =======
    unit                                 cells   flip-flops area (um2) share
    ==================================== ======= ========== ========== =======
    u_itx_row (cpr_itx_row)               30,845      3,401    3,945.6  26.4 %
      16 clock gates                          48          0        6.5
      transform (cpr_itx_1d)              23,330      1,261    2,825.6
    u_itx_col (cpr_itx_col)               25,703      2,860    3,320.8  22.0 %
      32 clock gates                          96          0       13.1
      transform (cpr_itx_1d)              20,296      1,154    2,471.3
    u_pbuf (cpr_pbuf)                     20,976      4,550    2,807.7  18.0 %
      68 clock gates                         204          0       27.8
    u_ingress (cpr_ingress)               10,793      2,692    1,621.7   9.3 %
      66 clock gates                         198          0       26.9
      pd_skid (cpr_relay)                  1,090        259      170.4
      src_skid (cpr_relay)                   347         83       54.3
    u_recon (cpr_recon)                    7,576      1,838    1,048.2   6.5 %
      32 clock gates                          96          0       13.1
    u_dequant (cpr_dequant)                5,521        460      718.6   4.7 %
    u_fwd (cpr_fwd)                        5,168      1,477      779.0   4.4 %
      17 clock gates                          51          0        6.9
      g_relay[1].stage (cpr_relay)           254         61       39.8
      g_relay[2].stage (cpr_relay)           254         61       39.8
      res_skid (cpr_relay)                   390         93       59.2
      wt_skid (cpr_relay)                    254         61       39.8
    u_rec_blend (cpr_blend)                3,478        260      447.4   3.0 %
    u_fwd_blend (cpr_blend)                3,477        262      442.0   3.0 %
    u_rec_mask (cpr_mask)                  1,596        341      217.9   1.4 %
    u_fwd_mask (cpr_mask)                  1,503        343      207.9   1.3 %
    top level (reset and port registers)      21          2        2.1   0.0 %
    total                                116,657     18,486   15,559.0 100.0 %
    ==================================== ======= ========== ========== =======

    Indented rows are part of the unit above them. 8 fakeram_256x64 macros (5,503.8 um2 in their liberty view) are not counted.
    Flat synthesis (r11): 115,865 cells. Hierarchical: 116,657 cells, +792 (+0.68 %).

    =================== ============ ==========
    instance            register     flip-flops
    =================== ============ ==========
    u_ingress           g_desc            2,048
    u_itx_row           storage           2,048
    u_itx_col           storage_slot      1,536
    u_recon             fifo_entry        1,280
    u_fwd               g_fifo            1,120
    u_pbuf              g_free              896
    u_pbuf              map0                896
    u_pbuf              map1                896
    u_itx_row.transform tree                752
    u_itx_col.transform tree                688
    u_pbuf              g_slot              588
    u_pbuf              captured            512
    =================== ============ ==========

    These registers hold 13,260 of the 18,486 flip-flops (71.7 %).

The synthesis report agrees: 116,665 cells with the eight SRAMs.

Against flat synthesis
----------------------

The hierarchical total is 792 cells (0.68 %) above r11's flat 115,865, since
logic is not optimized across unit boundaries. Two causes are visible in the
netlists:

- Every one of the 231 ``cpr_clock_gate`` instances keeps an inverter and a
  NAND2 for ``enable | ~rst_n`` beside its ICG, 693 cells in all, where flat
  synthesis can merge that term into the logic that forms the enable.
- Registers whose outputs no other unit reads are kept. There are 18,486
  flops against 18,422 flat. Most of the difference is the 56 weight flops
  of ``u_rec_blend``, which r11's flat netlist does not have.

Figures of r11 used in the plan
-------------------------------

The plan's account of what the flow adds takes some figures of r11 that its
record does not give. They are read from r11's stage logs and synthesis
report (the clean checkout of dedac28).

=========================== ======= ==============================================
stage                       cells   from the stage log
=========================== ======= ==============================================
synthesis                   115,865 18,422 ``DFFHQNx1``, 8 SRAMs aside
detailed placement          115,128 7,476 synthesis buffers removed; 243 input,
                                    164 output and 3,176 + 64 + 12 repair
                                    buffers inserted
clock tree built            118,907 2,341 clock buffers, 1,426 dummy loads on 233
                                    trees, 10 delay buffers, 1 long-wire buffer
clock tree repair           131,131 12,193 hold buffers
global route repair         134,739 1,448 hold buffers
=========================== ======= ==============================================

The synthesis count is from the synthesis report, and the others are the
detailed placer's at the end of each stage.

r11's synthesis report gives 20,780.75 um2 with the eight SRAMs at 687.971 um2
each, so 15,276.98 um2 of cells, 5,371.86 um2 (35 %) of it flops. With every
``DFFHQNx1`` (0.2916 um2) counted as ``SDFHx1`` (0.3645 um2), the 18,422 flops
add 1,342.96 um2, which gives the 16,620 um2 of r11's record.

Main's RTL (6680d41)
--------------------

The same command on the RTL of 6680d41 (transform buffers in quarters, a
six-slot reorder buffer), run from a checkout of 02db6ec with its work folder
made afresh. The first call took 9.9 minutes of Yosys on two threads beside
run r26's build, and the table is from a second call, with the script's flat
figure set to r26's synthesis (118,792 cells with the eight SRAMs)::

    ==================================== ======= ========== ========== =======
    unit                                 cells   flip-flops area (um2) share
    ==================================== ======= ========== ========== =======
    u_itx_row (cpr_itx_row)               34,171      3,431    4,234.4  27.6 %
      32 clock gates                          96          0       13.1
      transform (cpr_itx_1d)              23,230      1,271    2,820.3
    u_itx_col (cpr_itx_col)               29,297      3,678    3,773.5  23.7 %
      48 clock gates                         144          0       19.6
      transform (cpr_itx_1d)              20,372      1,164    2,483.2
    u_pbuf (cpr_pbuf)                     20,908      4,550    2,847.2  16.9 %
      68 clock gates                         204          0       27.8
    u_ingress (cpr_ingress)               10,793      2,692    1,621.7   8.7 %
      66 clock gates                         198          0       26.9
      pd_skid (cpr_relay)                  1,090        259      170.4
      src_skid (cpr_relay)                   347         83       54.3
    u_recon (cpr_recon)                    7,670      1,842    1,054.8   6.2 %
      32 clock gates                          96          0       13.1
    u_dequant (cpr_dequant)                5,562        466      724.3   4.5 %
    u_fwd (cpr_fwd)                        5,168      1,477      779.0   4.2 %
      17 clock gates                          51          0        6.9
      g_relay[1].stage (cpr_relay)           254         61       39.8
      g_relay[2].stage (cpr_relay)           254         61       39.8
      res_skid (cpr_relay)                   390         93       59.2
      wt_skid (cpr_relay)                    254         61       39.8
    u_rec_blend (cpr_blend)                3,478        260      447.4   2.8 %
    u_fwd_blend (cpr_blend)                3,477        262      442.0   2.8 %
    u_fwd_mask (cpr_mask)                  1,623        343      218.4   1.3 %
    u_rec_mask (cpr_mask)                  1,596        341      217.9   1.3 %
    top level (reset and port registers)      21          2        2.1   0.0 %
    total                                123,764     19,344   16,362.8 100.0 %
    ==================================== ======= ========== ========== =======
    
    Indented rows are part of the unit above them. 8 fakeram_256x64 macros (5,503.8 um2 in their liberty view) are not counted.
    Flat synthesis (r26): 118,784 cells. Hierarchical: 123,764 cells, +4,980 (+4.19 %).
    
    =================== ============ ==========
    instance            register     flip-flops
    =================== ============ ==========
    u_itx_col           storage_slot      2,304
    u_ingress           g_desc            2,048
    u_itx_row           storage           2,048
    u_recon             fifo_entry        1,280
    u_fwd               g_fifo            1,120
    u_pbuf              g_free              896
    u_pbuf              map0                896
    u_pbuf              map1                896
    u_itx_row.transform tree                752
    u_itx_col.transform tree                688
    u_pbuf              g_slot              588
    u_pbuf              captured            512
    =================== ============ ==========
    
    These registers hold 14,028 of the 19,344 flip-flops (72.5 %).

The hierarchical total is 4,980 cells (4.2 %) above the flat one, against
0.7 % for the RTL of 32d0e0b above, so the shares of the plan are close to
those of the flat block but not exact. The causes were not traced.
