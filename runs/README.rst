Runs
====

Every run below is a full-size build of the whole block, timed at the SS
corner (0.63 V, 100 C) with 5 % derates, 28 ps of setup uncertainty and wires
estimated from placement, with the clock ideal. Placed timing is read with
``scan_en`` held low, as in the function mode. Hold, overflow and DRC columns
stay empty until a stage produces them. Area is the standard-cell area after
synthesis, flops counted at their scan size.

===== ========== ================ ========= ========= ======= =========== ===== ========== =========
run   RTL        stage reached    WNS (ps)  TNS (ps)  hold    overflow    DRC   area (um2) cells
===== ========== ================ ========= ========= ======= =========== ===== ========== =========
r01   before     global placement -217.7    -433,344  -8.4    not read          21,029     151,850
      0f25e42
r02   e661bff +  global placement -69.9     -7,850            0.195             16,583     115,909
      part of
      2964087
r03   2964087    global placement -68.8     -10,807           0.194             16,575     115,547
r04   5e75927    global placement -119.1    -12,913           0.194             16,565     115,489
r05   c8d9002    global placement -125.9    -5,631            0.194             16,702     116,687
r05   c8d9002    detailed         -36.1     -2,352                              16,748     119,798
                 placement
r06   c8d9002    clock tree,      -108.9    -2,059    -287.2                                         133,847
                 stock settings
===== ========== ================ ========= ========= ======= =========== ===== ========== =========

The overflow is the global placer's final routing overflow, and the cells of
the last row are the placed cells other than fill.

Records: ``r01.rst`` to ``r06.rst``. Before r06 the clock is ideal; r06 reads it propagated. The layout picture
``placed.png`` is made by ``scripts/picture.tcl`` and ``scripts/picture.py``
from a placed database, here r05 after detailed placement. It colors the flip-flops by unit (the combinational
cells lose their unit names in flat synthesis and are grey) and the SRAMs
dark grey.
