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
`doc/interface.rst`. Design review results are in `doc/design_review.rst`.

## Targets and measured results

Figures name the run that gave them (see `runs/README.rst`). Nothing here is
signed off yet.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, `block64_cycles` | at most 1,024 | 1,024 | bench `test=workload`, commit 0875378 |
| `block64_interval` (raw, with the header beat) | at least 1,025 by construction | 1,025 | bench `test=workload`, commit 0875378 |
| 8x8 latency, `tx8_latency` | at most 40 cycles | 40 | bench `test=latency`, commit 0875378 |
| period at SS, placed (ideal clock) | 943 ps, WNS at least -47 ps at this stage | WNS -36.1 ps, TNS -2,352 ps | r05, detailed placement |
| clock insertion, skew | at most 350 ps, 80 ps | 158 to 312 ps, spread 153 ps (stock tree, not the planned one) | r06, placement parasitics |
| SLVT share, RVT share | at most 25 %, at least 30 % | not measured yet | |
| static IR drop | 2 % per rail | not measured yet | |
| placed cells | about 50,000 | 119,798 (116,687 after synthesis) | r05 |
| utilization | 53 % at start | 53.1 %, core 267.57 x 157.41 um | r05 |

The 128-bit prediction port carries exactly four pixels a beat, and the in-band
header of each packet takes one more beat. A 64x64 block therefore needs at
least 1,025 cycles of the port (`block64_interval`), and `block64_cycles` is
that interval less the header beat.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks, synthesis and placement through global placement, the sign-off
command's early constraint check on the placed database, and
`scripts/check_floorplan.py`, which holds the placed design to the floorplan
and scan targets. `.ci/run` installs what it needs and calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`. Results go to `build/`, which is best made a link to a cache
folder. `python3 model/gen_cases.py --out tests/cases` regenerates the bench
vectors, and `--check` compares them with the committed ones.

Tools needed: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the
`signoff` command, which is the project's sign-off.

## Status

The design is not signed off. It has been synthesized and placed at full size
(run r05), and the bench, its coverage (100 % of lines and branches), its
mutants and the early constraint check pass. Only
a first stock clock tree exists (run r06), with no routing, GDS or whole
`signoff run`, so every layout, timing and deck check of the sign-off command
is open. Open items are listed in `signoff/pending`, among them:

- The block is about 120,000 placed cells against the requirements' 50,000.
  The two transform passes take about 58,000, the flip-flops 18,400.
- The `LANES` parameter of the plan is not built. The pixel lanes are fixed at
  4, the only count that meets the rate and the 8x8 latency.
- The 8x8 latency is 40 cycles, exactly at its bound.
- CI takes about 37 minutes on a clean checkout, above its 20-minute aim, because synthesis and
  placement of the full block alone take about 30.
- The stock clock tree spreads the registers' arrivals over 153 ps, twice the
  80 ps target, and needs the planned trunk (run r06).

Flat timing across a hierarchy does not apply: the block is one flat level.
The RTL is not frozen yet.
