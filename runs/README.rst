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
r02   e661bff    global placement -69.9     -7,850                              16,583     115,909
      + part of
      2964087
r03   2964087    global placement see r03.rst
===== ========== ================ ========= ========= ======= =========== ===== ========== =========

Records: ``r01.rst``, ``r02.rst``, ``r03.rst``. The layout picture
``placed.png`` is made by ``scripts/picture.tcl`` and ``scripts/picture.py``
from a placed database. It colors the flip-flops by unit (the combinational
cells lose their unit names in flat synthesis and are grey) and the SRAMs
dark grey.
