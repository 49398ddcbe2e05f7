# Coruh-CPR

Coruh-CPR is the AV1 compound-prediction reconstruction block of a transcoder's
encoder core. It takes the two inter predictions and the source pixels of
difference-weighted compound blocks, sends the residual to the transform and
quantization partition, takes the quantized levels back, and streams out the
reconstructed luma, the neighbors for later intra blocks and the blend weights
for the chroma partition. It is one flat ASAP7 hard macro at 1.06 GHz with
eight `fakeram_256x64` SRAMs.

![routed layout](runs/routed.png)

The picture shows run r11 after detailed routing, with the layers M2 (red)
to M7 (cyan). The upright cyan lines every 5.4 um are the M7 supply straps;
signals use M7 very little. The eight SRAMs form a 4 x 2 array on the south
edge; their layouts are empty in the kit, so they show black under the M5 and
M6 straps of their own grid. The clock enters at the south-west corner.

The specification is in `doc/plan.rst` and the port contract in
`doc/interface.rst`. Design review results are in `doc/design_review.rst`,
notes for the chip team in `doc/integration.rst`.

## Targets and measured results

Figures name the run that gave them (see `runs/README.rst`). The block is not
signed off.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, `block64_cycles` | at most 1,024 | 1,024 | bench `test=workload`, RTL 32d0e0b, and on the routed netlist |
| `block64_interval` (raw, with the header beat) | at least 1,025 by construction | 1,025 | as above |
| 8x8 latency, `tx8_latency` | at most 40 cycles | 40 | bench `test=latency`, as above |
| setup at SS, 943 ps | no negative slack | +10.1 ps | r11, routed, sign-off |
| hold at SS and FF | no negative slack | +4.1 ps at FF | r11, routed, sign-off |
| slew | at most 0.32 ns | 0.373 ns at FF, 46 to 69 pins on two nets | r11, routed, sign-off |
| clock slew | at most 60 ps | 45.1 ps at TT | r11, routed, sign-off |
| clock insertion | at most 350 ps | 324.1 to 372.0 ps | r11, routed, `own_metric.py clock` |
| clock skew | at most 80 ps | 47.9 ps | r11, routed, `own_metric.py clock` |
| SLVT share, RVT share | at most 25 %, at least 30 % | 8.7 %, 72.3 % of cells | r11, routed, `own_metric.py vt` |
| TT leakage | recorded | 1.351 mW (cells 0.320, SRAMs 1.031) | r11, routed |
| power on the workload | recorded | 90.5 mW | r11, routed, sign-off |
| static IR drop | 2 % per rail | 1.59 % VDD, 1.43 % VSS | r11, routed, sign-off |
| routing, DRC, LVS | clean | no router marker; DRC clean on the 87 of 432 windows that sign-off draws, apart from 91,982 markers in 17 rules that stock blocks also break; LVS traced metal to cell pins (the kit has no LVS deck) | r11, routed, sign-off |
| placed cells | about 50,000 | 134,739 other than taps, fill and decaps (115,865 after synthesis); about 120,950 with the scan chains reordered (r12, at global route) | r11, r12 |
| outline | 53 % at start, about 1.7:1 | die 269.24 x 159.30 um, core 267.08 x 157.14 um, 58.6 % routed with the SRAMs | r11 |

The 128-bit prediction port carries exactly four pixels a beat, and the in-band
header of each packet takes one more beat. A 64x64 block therefore needs at
least 1,025 cycles of the port (`block64_interval`), and `block64_cycles` is
that interval less the header beat.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks, synthesis and placement through global
placement, the sign-off command's early constraint check on the placed
database, and `scripts/check_floorplan.py`, which holds the placed design to
the floorplan and scan targets. `.ci/run` installs what it needs and calls it.

`make signoff` builds the block to GDS (`make final`: synthesis, floorplan,
placement, clock tree, routing, fill, extraction and GDS, each stage saved in
`build/flow`), then runs the whole `signoff run signoff/cpr.toml` and our own
checks (`make signoff-own`):

| check | script | judges |
|---|---|---|
| scan | `scripts/scan_shift.py` | every chain of the final netlist shifts in Icarus, inverting at each stage |
| reset | `scripts/reset_xcheck.py` | no valid, ready or scan output is X after reset in a four-state Icarus run of the RTL |
| clock | `scripts/own_metric.py clock` | insertion at most 350 ps, skew at most 80 ps at SS over every register and SRAM clock pin |
| vt | `scripts/own_metric.py vt` | SLVT at most 25 %, RVT at least 30 % of cells, and TT leakage |
| utilization | `scripts/own_metric.py utilization` | die, core, aspect and utilization |

`make signoff-selftest` runs each of them on the bad inputs in
`tests/cases/own/` and fails unless every one is caught. A clean build to GDS
and sign-off takes about five hours on this machine: in run r11, from a clean
checkout, synthesis took 6 minutes, floorplan and placement 21, the clock
tree 10, global routing 63, detailed routing 2 hours 14 minutes on twelve
threads at a peak of 47 GB (the machine has 47 GiB; give it swap), fill,
extraction and GDS 6, the whole sign-off run 29 and our own checks 11.
Other targets: `make synth`, `make place`,
`make detail-place`, `make cts`, `make route`, `make final`, and
`make step-NAME` to redo one flow step from the database before it.
`make eco` repairs timing on the routed database against the extracted
parasitics, moves only new, resized or moved cells, routes their nets again
and writes fill, extraction and GDS to `build/flow/results/asap7/cpr/eco`. Its
first run on a routed database (r11) repaired the slew nets, but its router
then worked through the whole die and was stopped; see `runs/r11.rst`. Results go to `build/`, which
is best made a link to a cache folder.
`python3 model/gen_cases.py --out tests/cases` regenerates the bench vectors,
and `--check` compares them with the committed ones.

Tools needed: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the
`signoff` command, which is the project's sign-off.

## Status

The RTL is frozen at commit 32d0e0b (see `doc/plan.rst`, section RTL
freeze). Run r11 is `make signoff` from a clean checkout of dedac28, to GDS
and through the whole `signoff run` and our own checks. With `signoff/pending`
brought to its figures, the whole run on that routed block ends in SIGNOFF
OPEN: setup (+10.1 ps at SS), hold (+4.1 ps at FF), IR drop, clock slew,
port buffers, the RTL comparison and every other check pass, and the misses
listed in `signoff/pending` are:

- Slew exceeds 0.32 ns at 46 to 69 pins, worst 0.373 ns at FF. All of them
  are loads of two nets of about 100 loads, each driven by one BUFx10 that
  placement added, which met the limit on estimated parasitics.
- Clock insertion is 372.0 ps against 350 ps (own check; skew 47.9 ps). Run
  r08 compares the trees that were tried.
- The block is 134,739 placed cells against the requirements' 50,000. The
  two transform passes take about 58,000 and the flip-flops 18,422, and hold
  repair added 13,641 buffers. The sign-off command's own size bar (150,000) passes.
- The `LANES` parameter of the plan is not built. The pixel lanes are fixed at
  4, the only count that meets the rate and the 8x8 latency.

Since r11, the scan chains are reordered by clock leaf once the tree is built
(run r12, `flow/scan_reorder.tcl`): on r11's placement this took the hold
buffers from 13,641 to 1,824 and global routing from 63 to 42 minutes, with
setup unchanged. It has been built through global routing and its chains
shift in Icarus, but it has not been routed in detail or signed off, so
`make signoff` on this commit has not been run to the end.

Other open items: the 8x8 latency is 40 cycles, exactly at its bound; CI
takes about 30 minutes, above its 20-minute aim; detailed routing needs
nearly all of the machine's memory.

Flat timing across a hierarchy does not apply: the block is one flat level.
