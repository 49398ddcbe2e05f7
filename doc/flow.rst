Build and checks
================

The test command is ``make ci``, which ``.ci/run`` calls after installing what
it needs. It runs the sign-off command's lock, design, bench, coverage and
mutant checks beside synthesis and placement through global placement, then
the sign-off command's early constraint check on the placed database and
``scripts/check_floorplan.py``, which holds the placed design to the floorplan
and scan targets. CI places in ``build/ci`` without the timing- and
routability-driven modes of global placement, which neither check reads. Its
times on each machine are in ``runs/README.rst``.

``make signoff`` builds and signs off both levels. Each stage is saved under
``build/flow``, and a stage is redone when its inputs are newer:

1. ``make route``: synthesis, floorplan, placement, clock tree and routing.
   The floorplan takes the fixed footprint of ``flow/config.mk`` and stops
   when the synthesized area is more than a point from the planned
   utilization (``flow/outline.tcl``). After the tree builder,
   ``flow/post_cts.tcl`` gives each SRAM clock pin a buffer of its own, with
   one feed buffer for the SRAM buffers that would share a net
   (``flow/clock_tree.tcl``), moves each leaf buffer that lies more than
   10 um from the centre of its registers to that centre and splits leaf nets
   with a high estimated clock slew (``flow/clock_leaves.tcl``), removes the
   builder's delay buffers and register root buffer where the latest clock
   arrival does not rise, rebuilds the trees of the latest clock gates as one
   level of leaves where that brings their registers earlier
   (``flow/clock_trim.tcl``), splits each remaining leaf net that reaches a
   register more than 20 um from its buffer into two groups
   (``flow/clock_leaves.tcl``), reorders the scan chains by clock leaf and
   repairs setup and hold.
2. ``make eco``: the ECO stage on the routed database (``flow/eco.tcl``). It
   first renames each net that shares its name with an instance
   (``flow/eco_names.tcl``), since the parasitics reader cannot find such a
   net and would time it with no wire; the clock leaf split names its buffer
   and net alike. It then extracts the routed block and repairs in two steps.
   The first keeps every wire. The driver of each net with a slew within
   5 % of its limit (``CPR_ECO_SLEW_MARGIN``) moves to a faster Vt while
   that lowers the net's slew; setup is repaired by Vt swaps alone, without
   pin swaps, to 3 ps of slack (``CPR_ECO_SETUP_MARGIN``), and any cell
   that this step sizes instead gets its old master back; then each path
   that misses 2 ps of hold (``CPR_ECO_HOLD_MARGIN``) has its cells moved to
   a slower Vt, one at a time from the endpoint back, where the cell's setup
   slack keeps the margin. Vt twins differ only in their implant layers, so
   these cells keep their wires. Every delay is then computed again, since
   the incremental reading after the swaps has been wrong (run r27 read
   -811.04 ps where the repair then found no violation). The second step
   needs the router: buffering where a slew or capacitance limit itself is
   still broken (then with the 5 % margin), and the full repair where
   negative slack is left. It destroys the wires of every net on a cell
   that was added, resized, moved or had its pins swapped, of the scan
   flops' scan-enable nets and of the nets named in ``CPR_ECO_UNROUTE``, and
   the router then works over the whole die again (2 h 23 min for five new
   cells in run r26's record); it has stopped there on pins without access
   points (``DRT-1231``, runs r26, r27 and r29), and the
   stage retries it up to three times. The stage writes fill, extraction and
   GDS to ``build/flow/results/asap7/cpr/eco``. This is the closed block,
   ``cpr``.
3. Our reset check, once, on the RTL (``scripts/reset_xcheck.py``), then the
   whole ``signoff run signoff/cpr.toml`` on the closed block and our own
   checks on it (``make signoff-own``).
4. After step 3, ``make vt``: the Vt recovery (``flow/vt_eco.tcl``) on a copy
   of the closed block, the level ``cpr_vt`` (``signoff/cpr_vt.toml``), then its
   whole sign-off run and our own checks on it, with its own Vt targets
   (``make vt-own``).
5. ``make check-views``: the hand-off views of the recovered block, built and
   checked (below).

Steps 3 and 4 run one after the other, each sign-off run on ``THREADS``
threads. Each level writes its own log (``build/signoff/level-cpr.log``,
``level-cpr_vt.log``), and each sign-off run and own check its time and peak
memory (``*.time``). The last lines give each level's verdicts, the reset
check's verdict (``rtl reset``) and the views' result. ``make release`` then
runs ``signoff run --release`` on each level's databases, one after the other
(``make release-cpr``, then ``make release-cpr_vt``, each with
``SIGNOFF_THREADS=14`` in the recorded runs). After a change that moves the
recorded figures, ``make signoff SIGNOFF_ARGS=--record`` has both sign-off
runs write them to ``runs/signoff.csv``, which is committed before the
release runs.

Some scripts measure a build and are not part of it:

* ``scripts/memlog.sh OUT COMMAND`` runs a command beside a 30-second sampler
  of available memory and swap, and ``scripts/stage_table.py`` turns the
  flow's logs, the ``*.time`` files and the sampler's file into a run record's
  stage table.
* ``scripts/pdn_census.tcl`` counts the power grid's wires, vias and via cuts
  per layer on a database.
* ``scripts/route_memory_trial.sh NAME THREADS STOP LIMIT_GB`` runs the
  router's first pass on a copy of the global-route database up to STOP
  percent, in a memory cgroup of its own, and prints the router's memory at
  each tenth. With ``FLOW:PRE_DETAIL_ROUTE_TCL=`` set to the absolute path of
  ``scripts/trial_regrid.tcl`` and ``CPR_TRIAL_PDN=FILE``, it first rebuilds
  the power grid from another grid script.
* ``scripts/ir_breakdown.tcl`` (OpenROAD under ``-gui`` with
  ``QT_QPA_PLATFORM=offscreen``) repeats the static IR analysis of a routed
  database with the instance power of a sign-off run and writes each grid
  layer's drop map. ``scripts/ir_breakdown.py`` splits the drop at the worst
  points into the straps, stacks and rails, and draws the M1 map.

Our own checks are:

=========== ===================================== ==================================================
check       script                                judges
=========== ===================================== ==================================================
scan        ``scripts/scan_shift.py``             every chain of the final netlist shifts in Icarus,
                                                  inverting at each stage
reset       ``scripts/reset_xcheck.py``           no valid, ready or scan output is X after reset in
                                                  a four-state Icarus run of the RTL; it reads no
                                                  database, so it runs once, not per level
clock       ``scripts/own_metric.py clock``       insertion from the ``clk`` pin at most 350 ps and
                                                  skew at most 80 ps at SS, over every register and
                                                  SRAM clock pin
vt          ``scripts/own_metric.py vt``          SLVT at most 25 %, RVT at least 30 % of cells, and
                                                  TT leakage
utilization ``scripts/own_metric.py utilization`` utilization with the SRAMs within the bounds
                                                  that ``scripts/check_floorplan.py`` holds the
                                                  placed design to, 2 points below to 8 above
                                                  ``CPR_UTILIZATION`` (52 to 62 %), read by
                                                  ``--floorplan flow/config.mk``; die, core and
                                                  aspect reported
=========== ===================================== ==================================================

The utilization check and ``scripts/check_floorplan.py`` both leave out fill
and decaps (LEF class CORE SPACER) and count taps and the SRAMs, so a routed
block reads its placed figure plus the cells that repair, the clock tree and
hold fixing add, and is held to the same bounds.

``make signoff-selftest`` runs each of them on the bad inputs in
``tests/cases/own/``, and the utilization check also against floorplans planned
above and below the database's figure, and fails unless every one is caught.

``make views`` writes the hand-off views of the recovered block to
``build/flow/views``: the GDS, a LEF abstract, Liberty models at SS and FF (each
written in a session with one corner loaded, from an SDC without a driving
cell on ``clk``), the netlist, SPEF for SS and FF, and a standalone SDC for each
mode. ``make check-views`` holds the LEF, the models and the netlist to the same
ports. None of them is committed.

Other targets: ``make synth``, ``make place``, ``make detail-place``, ``make cts``,
``make final`` (fill, extraction and GDS of the routed block without the ECO),
and ``make step-NAME`` to redo one flow step from the database before it.
Results go to ``build/``, which is best made a link to a cache folder.
``python3 model/gen_cases.py --out tests/cases`` regenerates the bench vectors,
and ``--check`` compares them with the committed ones. ``scripts/unit_cells.py``
counts cells by unit in a synthesis that keeps the hierarchy.
