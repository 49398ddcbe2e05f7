# Coruh-CPR

Coruh-CPR is the AV1 compound-prediction reconstruction block of a transcoder's
encoder core. It takes the two inter predictions and the source pixels of
difference-weighted compound blocks, sends the residual to the transform and
quantization partition, takes the quantized levels back, and streams out the
reconstructed luma, the neighbors for later intra blocks and the blend weights
for the chroma partition. It is one flat ASAP7 hard macro at 1.06 GHz with
eight `fakeram_256x64` SRAMs.

![placed layout](runs/placed.png)

The picture shows run r05 after detailed placement: the eight SRAMs (dark
grey) in a 4 x 2 array on the south edge with two pin channels, and the
flip-flops colored by unit (ingress blue, buffer brown, forward path cyan and
green, level path purple, row transform red, column transform pink,
reconstruction path orange and olive). Combinational cells are grey.

The specification is in `doc/plan.rst` and the port contract in
`doc/interface.rst`. Design review results are in `doc/design_review.rst`,
notes for the chip team in `doc/integration.rst`.

## Targets and measured results

Figures name the run that gave them (see `runs/README.rst`). The block is not
signed off.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, `block64_cycles` | at most 1,024 | 1,024 | bench `test=workload`, RTL 32d0e0b |
| `block64_interval` (raw, with the header beat) | at least 1,025 by construction | 1,025 | bench `test=workload`, RTL 32d0e0b |
| 8x8 latency, `tx8_latency` | at most 40 cycles | 40 | bench `test=latency`, RTL 32d0e0b |
| period at SS | 943 ps | WNS -8.9 ps at one endpoint with global-route parasitics | r09 |
| hold at SS and FF | met | repaired after the tree and after global routing | r09 |
| clock insertion | at most 350 ps | 343.1 to 392.8 ps (placement wires) | r09 |
| clock skew | at most 80 ps | 49.7 ps (placement wires) | r09 |
| SLVT share, RVT share | at most 25 %, at least 30 % | 9.7 %, 70.8 % of cells | r09, after the tree |
| TT leakage | recorded | 1.346 mW (cells 0.315, SRAMs 1.031) | r09, after the tree |
| static IR drop | 2 % per rail | not measured, no routed database | |
| placed cells | about 50,000 | 127,852 other than taps (116,083 after synthesis) | r09, after the tree |
| outline | 53 % at start, about 1.7:1 | die 269.35 x 159.57 um, core 267.19 x 157.41 um, 53.1 % | r09 |
| routing | no DRC marker | 35,398 markers after the first pass; not finished | r09 |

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
takes several hours: in run r09 global routing took 45 minutes and detailed
routing more than two hours on twelve threads. Other targets: `make synth`,
`make place`, `make detail-place`, `make cts`, `make route`, and
`make step-NAME` to redo one flow step from the database before it. Results go
to `build/`, which is best made a link to a cache folder.
`python3 model/gen_cases.py --out tests/cases` regenerates the bench vectors,
and `--check` compares them with the committed ones.

Tools needed: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the
`signoff` command, which is the project's sign-off.

## Status

The RTL is frozen at commit 32d0e0b (see `doc/plan.rst`, section RTL
freeze). The block has been built from it through synthesis, placement, the
clock tree and global routing (run r09). Detailed routing did not finish in
the time it had, so there is no routed database, GDS or whole `signoff run`
yet, and every layout, timing and deck check of the sign-off command is open.
The bench, its coverage (100 % of lines and branches), the mutants, the early
constraint check and our scan, reset and metric checks pass where they have
something to read. Open items are listed in `signoff/pending`, among them:

- Clock insertion is about 393 ps against 350 ps. Run r08 compares the trees
  that were tried.
- The sign-off command's RTL comparison fails on the netlist after the tree,
  because synthesis merged pairs of SRAM capture registers and the names no
  longer match. The bench passes on that netlist.
- Detailed routing takes more than two hours and 41 GB at this size, with
  most wiring on M2 and M3.
- The block is about 128,000 placed cells against the requirements' 50,000.
  The two transform passes take about 58,000, the flip-flops 18,424.
- The `LANES` parameter of the plan is not built. The pixel lanes are fixed at
  4, the only count that meets the rate and the 8x8 latency.
- The 8x8 latency is 40 cycles, exactly at its bound.
- CI takes about 37 minutes on a clean checkout, above its 20-minute aim,
  because synthesis and placement of the full block alone take about 30.

Flat timing across a hierarchy does not apply: the block is one flat level.
