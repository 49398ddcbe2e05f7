# Coruh-CPR

Coruh-CPR is the AV1 compound-prediction reconstruction block of a transcoder's
encoder core. It takes the two inter predictions and the source pixels of
difference-weighted compound blocks, sends the residual to the transform and
quantization partition, takes the quantized levels back, and streams out the
reconstructed luma, the neighbors for later intra blocks and the blend weights
for the chroma partition. It is one flat ASAP7 hard macro at 1.06 GHz with
eight `fakeram_256x64` SRAMs.

![placed cells by unit](runs/placed.png)

The picture shows the placed cells of release 1.2, the closed block of run
r31 (after its ECO stage), coloured by unit: 123,383 cells other than taps and
fill, and the eight SRAMs. The SRAMs form a 4 x 2 array on the south edge,
with the prediction buffer and the forward mask in the channels between their
columns. The clock tree's buffers and gates are black, and the clock enters
at the south-west corner. Each gate takes the unit of the registers it is
wired to (`scripts/picture.tcl`).

The specification is in `doc/plan.rst`, the port contract in
`doc/interface.rst`, design review results in `doc/design_review.rst`, notes
for the chip team in `doc/integration.rst`, and the build and its checks in
`doc/flow.rst`. Runs and their records are in `runs/`.

## Targets and measured results

Release 1.2 is run r31 (`runs/r31.rst`): `make route THREADS=14` and then
`make signoff THREADS=14 SIGNOFF_ARGS=--record` at e65a206, in one clone and
build folder. Its clock tree stage and every stage after it ran at e65a206;
synthesis, floorplan and placement were taken from the build of run r30 at
0f20afb, whose inputs (the RTL, the constraints, the scripts of those stages
and the `flow/config.mk` settings they read) are the same at e65a206.
811839f adds the figures that both levels' sign-off runs recorded
(`runs/signoff.csv`), the pictures and the pending list; later commits change
documents and run records only. Figures are those of the closed block, `cpr`,
unless the recovered one, `cpr_vt`, is named.

| target | specification | measured | run, check |
|---|---|---|---|
| sustained rate, `block64_cycles` | at most 1,024 | 1,024 on nine 64x64 blocks whose transform size alternates, behind one 8x8 block, on the RTL and on the routed netlist | r31, sign-off, bench `test=workload` |
| `block64_interval` (raw, with the header beat) | at least 1,025 by construction | 1,025 | as above |
| 8x8 blocks at a 384-cycle return | no prediction-port stall | none, and 17.1 cycles a block with alternating transform sizes, on the RTL and on the routed netlist | r31, sign-off, bench `test=b2b8`, `test=alternating` |
| 8x8 latency, `tx8_latency` | at most 40 cycles | 40 | r31, sign-off, bench `test=latency` |
| setup at SS, 943 ps | no negative slack | +3.2 ps | r31, sign-off |
| hold at SS and FF | no negative slack | +2.6 ps at FF | r31, sign-off |
| slew, capacitance | Liberty's limits (0.32 ns) | pass | r31, sign-off |
| clock slew | at most 60 ps | 57.9 ps at TT | r31, sign-off |
| clock insertion from the `clk` pin | at most 350 ps | 303.0 to 346.4 ps at SS (352.5 ps with the chip's driver), latest `u_itx_row.storage[4].storage_half[1].stored[48]` | r31, `own_metric.py clock` |
| clock skew | at most 80 ps | 43.5 ps | r31, `own_metric.py clock` |
| static IR drop | 2 % per rail, the block's share 1.4 % | VDD 1.22 %, VSS 1.02 % | r31, sign-off |
| power on the workload | recorded | 92.4 mW (SRAMs 44.1) | r31, sign-off |
| routing, DRC, LVS | clean | no router marker; DRC clean apart from markers in rules that stock blocks also break; LVS traced metal to cell pins | r31, sign-off |
| SLVT share, RVT share | at most 25 %, at least 30 % | `cpr` 10.2 %, 68.3 %; `cpr_vt` 9.7 %, 84.5 % of cells | r31, `own_metric.py vt` |
| TT leakage | recorded, lower after recovery | `cpr` 1.428 mW, `cpr_vt` 1.377 mW | r31, sign-off |
| `cpr_vt` sign-off | SIGNOFF PASS with the mix met | PASS: setup +3.3 ps, hold +2.7 ps, clock slew 57.5 ps, IR 1.21 % and 1.01 %, 91.7 mW; insertion 302.9 to 346.4 ps, skew 43.4 ps | r31, sign-off, `own_metric.py clock` |
| placed cells | about 50,000 | 123,383 other than taps and fill (`signoff/pending`) | r31, sign-off |
| outline | die area at most 42,900 um2; fixed footprint 269.244 x 159.300 um, 1.7:1 | die 269.244 x 159.300 um (42,891 um2), core 267.084 x 157.140 um, 57.1 % with the SRAMs | r31, sign-off |

The 128-bit prediction port carries exactly four pixels a beat, and the in-band
header of each packet takes one more beat. A 64x64 block therefore needs at
least 1,025 cycles of the port (`block64_interval`), and `block64_cycles` is
that interval less the header beat.

## Status

Release 1.2 (run r31) is signed off on both levels: the closed block `cpr`
and its Vt-recovered database `cpr_vt` each ended SIGNOFF PASS, and every
check of our own passed on both, so `make signoff` ended with exit status 0.
`make release` then passed on both levels' databases at 811839f (SIGNOFF
PASS, 28 checks on `cpr` and 29 on `cpr_vt`, the recorded figures compared).
Release 1.2 is the hand-off, and `doc/integration.rst`
describes it. It keeps the full rate on streams that change transform size
between blocks: the transform's transpose and reorder buffers hold a 4x4
transform block in half a slot, and the reorder buffer has six slots
(`doc/plan.rst`, section Transform buffers). From its run:

- synthesis 118,784 cells; floorplan at the fixed footprint, with the
  synthesized area at 54.2 % of the core (plan 54 %);
- the clock tree stage moved 87 leaf buffers to their registers, gave the
  SRAM clock buffers two feed buffers and split 9 leaf nets that reached
  registers over 20 um away; repair then added 1,419 hold buffers;
- global routing with no overflow (935,516 um); detailed routing with no
  marker after seven passes (2 h 26 min on 14 threads, peak 35.4 GB);
- the ECO stage: setup at -22.84 ps and hold at +5.46 ps on the extracted
  routed block, mended by 33 Vt swaps to +3.18 ps, which keep every wire, so
  the router did not run again;
- sign-off of `cpr`: 27 checks passed, among them LVS, equivalence,
  gate-level simulation of every bench run on the routed netlist, DRC, IR drop
  and the die-area goal (42,891 um2); of `cpr_vt`, 28 checks;
- our own checks on both levels: scan (eight chains of 2,409 or 2,410 flops
  shifted with no mismatch), clock, vt and utilization passed, and the reset
  check passed on the RTL; `make check-views` passed on the views built from
  `cpr_vt` (426 port bits in 34 names agree between the abstract, the netlist
  and both Liberty models).

Open:

- The block is 123,383 placed cells against the requirements' estimate of
  about 50,000 (`signoff/pending`); the two transform passes take about
  63,500 and the flip-flops 19,275 (`doc/plan.rst`, section Size and outline).
  Sign-off's own size bar (150,000) passed.
- Clock insertion meets its limit by 3.6 ps from the pin. The latest
  registers are those of one `u_itx_row.storage` half gate whose tree kept
  three levels below the gate; the pin buffer, the trunk and the register
  tree's root buffer take 114.6 ps before any branch.
- The routed clock slew at TT is 57.9 ps on `cpr` against at most 60, on the
  trim's one-level `u_itx_row.storage` leaves of up to 16 registers.
- The ECO router cannot rework this routed block: with new cells it works
  over the whole die again, and it stopped on pins without access points
  (`DRT-1231`) in earlier builds. The ECO stage therefore mends slew by a
  faster Vt on the driver, setup by Vt swaps without pin swaps, and hold by
  slower Vt, all of which keep every wire. A miss that needs a new cell would
  meet the router again.
- The 8x8 latency is exactly at its bound of 40 cycles.
- The pixel lanes are fixed at 4, the only count that meets the rate and the
  8x8 latency, so the plan's `LANES` parameter is not built (`doc/plan.rst`,
  section Data flow).

Flat timing across a hierarchy does not apply: the block is one flat level.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs: the sign-off command's lock, design, bench, coverage, mutant and early
checks, and the flow through global placement with the floorplan check.
`make signoff` rebuilds both levels from a clean checkout to GDS and signs them
off, in three and a half to five and a half hours on 15 cores and 48 GB (run r29:
3 h 21 min; run r30, on a slower machine, 5 h 22 min; run r31, from the tree
stage on, 4 h 50 min on r30's machine kind). `make release` then runs the
release bars of the sign-off command on both levels' databases.
`doc/flow.rst` lists the stages, our own checks and the other targets.
Results go to `build/`, which is best made a link to a cache folder.

Tools needed: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the
`signoff` command, which is the project's sign-off.
