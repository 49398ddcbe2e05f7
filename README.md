# Coruh-CPR

Coruh-CPR is the AV1 compound-prediction reconstruction block of a transcoder's
encoder core. It takes the two inter predictions and the source pixels of
difference-weighted compound blocks, sends the residual to the transform and
quantization partition, takes the quantized levels back, and streams out the
reconstructed luma, the neighbors for later intra blocks and the blend weights
for the chroma partition. It is one flat ASAP7 hard macro at 1.06 GHz with
eight `fakeram_256x64` SRAMs.

![placed cells by unit](runs/placed.png)

The picture shows the placed cells of main's RTL in the closed block of run
r27 (after its ECO stage), coloured by unit: 124,049 cells other than taps and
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

Main's RTL (6680d41) keeps the full rate on streams that change transform
size between blocks, which release 1.1 (94bb7a4, run r25) does not. Run r27
builds it with `make signoff THREADS=14 SIGNOFF_ARGS=--record` in one clone
and build folder: synthesis to routing from 75964d6 and 013a887, the ECO stage
and sign-off from 8a36c4d (`runs/r27.rst`). Figures are those of r27's closed
block, `cpr`, unless the recovered one, `cpr_vt`, is named.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained rate, `block64_cycles` | at most 1,024 | 1,024 on nine 64x64 blocks whose transform size alternates, behind one 8x8 block, on the RTL and on r27's routed netlist (release 1.1: 1,034 on that stream) | bench `test=workload`, r27 sign-off |
| `block64_interval` (raw, with the header beat) | at least 1,025 by construction | 1,025 | as above |
| 8x8 blocks at a 384-cycle return | no prediction-port stall | none, and 17 cycles a block with alternating transform sizes (release 1.1: 20) | bench `test=b2b8`, `test=alternating`, r27 sign-off |
| 8x8 latency, `tx8_latency` | at most 40 cycles | 40 | bench `test=latency`, r27 sign-off |
| setup at SS, 943 ps | no negative slack | +5.3 ps | r27, sign-off, 8a36c4d |
| hold at SS and FF | no negative slack | +6.2 ps at FF | r27, sign-off, 8a36c4d |
| slew, capacitance | Liberty's limits (0.32 ns) | pass | r27, sign-off, 8a36c4d |
| clock slew | at most 60 ps | 57.0 ps at TT (r29: **missed**, 89.4 ps on one leaf; r30: 58.9 ps, below) | r27, sign-off, 8a36c4d; r30, sign-off, 95e8331 |
| clock insertion from the `clk` pin | at most 350 ps | **missed**: 299.1 to 354.8 ps at SS, latest at the clock pin of the SRAM `u_pbuf.g_macro[1]`; best in r29, 300.5 to 350.7 ps; r30, 303.4 to 360.9 ps (`signoff/pending`) | r27, `own_metric.py clock`, 8a36c4d; r29, 19c9102; r30, 95e8331 |
| clock skew | at most 80 ps | 55.7 ps | r27, `own_metric.py clock`, 8a36c4d |
| static IR drop | 2 % per rail, the block's share 1.4 % | VDD 1.18 %, VSS 1.05 % | r27, sign-off, 8a36c4d |
| power on the workload | recorded | 92.4 mW (SRAMs 44.1) | r27, sign-off, 8a36c4d |
| routing, DRC, LVS | clean | no router marker; DRC clean apart from markers in rules that stock blocks also break; LVS traced metal to cell pins | r27, sign-off, 8a36c4d |
| SLVT share, RVT share | at most 25 %, at least 30 % | `cpr` 10.1 %, 68.5 %; `cpr_vt` 9.6 %, 84.5 % of cells | r27, `own_metric.py vt`, 8a36c4d |
| TT leakage | recorded, lower after recovery | `cpr` 1.463 mW, `cpr_vt` 1.412 mW (sign-off) | r27 |
| `cpr_vt` sign-off | SIGNOFF PASS with the mix met | PASS: setup +5.4 ps, hold +10.2 ps, clock slew 56.4 ps, IR 1.17 % and 1.04 %, 91.7 mW | r27, sign-off, 8a36c4d |
| placed cells | about 50,000 | 124,049 other than taps and fill (`signoff/pending`) | r27, sign-off, 8a36c4d |
| outline | die area at most 42,900 um2; fixed footprint 269.244 x 159.300 um, 1.7:1 | die 269.244 x 159.300 um (42,891 um2), core 267.084 x 157.140 um, 57.5 % with the SRAMs | r27, sign-off, 8a36c4d |

The 128-bit prediction port carries exactly four pixels a beat, and the in-band
header of each packet takes one more beat. A 64x64 block therefore needs at
least 1,025 cycles of the port (`block64_interval`), and `block64_cycles` is
that interval less the header beat.

## Status

Release 1.1 (94bb7a4) is signed off on both levels (run r25, `runs/r25.rst`)
and stays the signed-off hand-off. It misses the sustained rate on streams that change transform size between
blocks: its transpose and reorder buffers had four slots each, too few to hold
4x4 transform blocks for the 16 cycles longer that an 8x8 transform block takes
to turn around. Main's RTL (6680d41) puts a 4x4 transform block in half a slot
of both buffers and gives the reorder buffer six slots (`doc/plan.rst`,
section Transform buffers).

Run r27 (synthesis to routing at 75964d6 and 013a887, ECO stage and sign-off
at 8a36c4d) is the last layout of main's RTL to pass sign-off
(`runs/r27.rst`). Its closed block `cpr` ended SIGNOFF PASS, with the figures
above and these from its run:

- synthesis 118,784 cells; floorplan at the fixed footprint, with the
  synthesized area at 54.2 % of the core (plan 54 %);
- global routing with no overflow; detailed routing with no marker after seven
  passes (3 h 41 min on 14 threads, peak 36.7 GB);
- the ECO stage: setup at -7.66 ps and hold at -0.72 ps on the extracted
  routed block, mended by five Vt swaps to SLVT and one flop to RVT, which
  keep every wire, so the router did not run again (17 minutes);
- sign-off of `cpr`: 27 checks passed in 27.5 minutes (peak 11.3 GB), among
  them LVS, equivalence, gate-level simulation of every bench run on the
  routed netlist, DRC, IR drop and the die-area goal (42,891 um2);
- our own checks on `cpr`: scan passed (eight chains of 2,409 or 2,410 flops
  shifted with no mismatch), the clock check failed (below).

Our utilization check held `cpr` at 57.5 % within the floorplan's 52 to
62 %, and our vt check read SLVT on 10.1 % and RVT on 68.5 % of the cells.
The Vt recovery moved 20,459 cells to a slower Vt with setup at +5.36 ps, and
`cpr_vt` ended SIGNOFF PASS with 28 checks passed (1,975 s, peak 13.3 GB).
Both levels recorded their figures in `runs/signoff.csv`. Our own checks of
`cpr_vt`: scan, vt (SLVT 9.6 %, RVT 84.5 % of cells) and utilization (57.5 %)
passed, and the clock check failed with the same figures as on `cpr`.
`make check-views` passed on the views built from `cpr_vt` in the same build:
426 port bits in 34 names agree between the abstract, the netlist and both
Liberty models. Each model is written in a session with its corner alone; the
first clock-to-`lvl_ready` entry reads 558 ps in the SS model and 375 ps in
the FF one.

Open:

- Run r30 is the latest layout (`runs/r30.rst`): main's flow at 0f20afb,
  built from a clean checkout through routing, with the ECO stage and
  sign-off at 95e8331. Its tree stage moves each leaf buffer that lies more
  than 10 um from the centre of its registers to that centre: r29's clock
  slew miss (89.4 ps at TT) was on a leaf whose buffer lay 28.5 um from that
  centre, one of 35 `u_fwd` gate leaves 15 to 38 um from it. `cpr`
  passed sign-off (SIGNOFF PASS, 27 checks): clock slew 58.9 ps at TT, on
  a `u_fwd.g_fifo[13]` leaf whose six registers spread 25.6 um, setup
  +2.7 ps, hold +6.8 ps, IR 1.22 % and 1.01 %. `cpr_vt` passed too
  (28 checks): clock slew 58.8 ps, setup +2.8 ps, hold +7.0 ps.
  Our clock check fails on r30 (below), so r30 is not a release either.
- Clock insertion: **missed** three times, by r26 (360.1 ps from the `clk`
  pin), r27 (354.8 ps) and r29 (350.7 ps on `cpr`, 350.6 ps on `cpr_vt`,
  skew 50.2 ps), against at most 350; it stands in `signoff/pending` with
  r29's figure. r30 reads 303.4 to 360.9 ps (skew 57.5 ps, latest
  `u_fwd_blend.out_pred[31]`) with a tree stage whose estimates equal
  r29's; where its 10 ps more arose is not yet analysed. In r29 the latest registers are ungated ones of
  `u_fwd_blend`, `u_fwd_mask` and `u_pbuf` beside the SRAM columns. The pin
  buffer and the trunk take 113 ps before the register tree's root, mostly
  in the resistance of the trunk's two long nets (the platform's M4 to M7
  allow no width between 1x and 5x); below it come seven buffer levels, all
  SLVT, and the latest branch's level-5 buffer also drives four of the eight
  SRAM clock buffers. The SRAM pins came 300.4 to 316.3 ps from the pin.
  Release 1.1 met the limit by 4.0 ps.
- Release 1.2 is not released: no layout of main's RTL meets every target,
  `runs/signoff.csv` holds r27's recorded figures, and `make release-cpr`
  and `make release-cpr_vt` have not run.
- The ECO router cannot rework this routed block: with new cells it works
  over the whole die again, and it stopped on pins without access points
  (`DRT-1231`) in r26, r27 and r29, in r27 and r29 in its third pass. The
  ECO stage therefore mends slew by a faster Vt on the driver, setup by Vt
  swaps without pin swaps, and hold by slower Vt, all of which keep every
  wire; r29's closed block needed nothing else (59 Vt swaps), nor did r30's
  (42), once the Vt-only step's one sizing was put back. A miss that
  needs a new cell would meet the router again.
- The block is 124,049 placed cells against the requirements' estimate of
  about 50,000 (`signoff/pending`); the two transform passes take about
  63,500 and the flip-flops 19,275 (`doc/plan.rst`, section Size and outline).
  Sign-off's own size bar (150,000) passed.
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
3 h 21 min; run r30, on a slower machine, 5 h 22 min). `doc/flow.rst` lists the
stages, our own checks and the other targets. Results go to `build/`, which
is best made a link to a cache folder.

Tools needed: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the
`signoff` command, which is the project's sign-off.
