# Coruh-CPR

Coruh-CPR is the AV1 compound-prediction reconstruction block of a transcoder's
encoder core. It takes the two inter predictions and the source pixels of
difference-weighted compound blocks, sends the residual to the transform and
quantization partition, takes the quantized levels back, and streams out the
reconstructed luma, the neighbors for later intra blocks and the blend weights
for the chroma partition. It is one flat ASAP7 hard macro at 1.06 GHz with
eight `fakeram_256x64` SRAMs.

![placed cells by unit](runs/placed.png)

The picture shows the placed cells of main's RTL in the routed block of run
r26 before its ECO stage, coloured by unit: 124,252 cells other than taps and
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

Release 1.1 is commit 94bb7a4, built by run r25: one uninterrupted
`make signoff THREADS=14` from a clean checkout, on a machine without swap
(`runs/r25.rst`). Figures are those of the closed block, `cpr`, unless the
recovered one, `cpr_vt`, is named. Main carries a later RTL (6680d41) that
keeps the full rate on streams that change transform size between blocks,
which release 1.1 does not. Its layout run r26 routed it and failed sign-off
on the die area and the clock slew (`runs/r26.rst`). Run r27 builds it again
with the die held to release 1.1's footprint and a trimmed clock tree, and had
routed when this was written (`runs/r27.rst`). The layout
figures below are therefore release 1.1's, and the rate rows give both RTLs.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained rate, `block64_cycles` | at most 1,024 | main: 1,024 on nine 64x64 blocks whose transform size alternates, behind one 8x8 block, and the routed netlist of r26 passes that run. Release 1.1: 1,034 on that stream, 1,024 with 8x8 transforms only (also on its routed netlist, r25) | bench `test=workload`, RTL 643da85 and 94bb7a4 |
| `block64_interval` (raw, with the header beat) | at least 1,025 by construction | main 1,025, release 1.1 1,035 | as above |
| 8x8 blocks at a 384-cycle return | no prediction-port stall | main: none, and 17 cycles a block with alternating transform sizes. Release 1.1: 20 cycles a block | bench `test=b2b8`, `test=alternating`, as above |
| 8x8 latency, `tx8_latency` | at most 40 cycles | 40 on both | bench `test=latency`, as above |
| setup at SS, 943 ps | no negative slack | +8.9 ps | r25, sign-off, 94bb7a4 |
| hold at SS and FF | no negative slack | +5.1 ps at FF | r25, sign-off, 94bb7a4 |
| slew, capacitance | Liberty's limits (0.32 ns) | pass | r25, sign-off, 94bb7a4 |
| clock slew | at most 60 ps | 44.6 ps at TT | r25, sign-off, 94bb7a4 |
| clock insertion from the `clk` pin | at most 350 ps | 304.7 to 346.0 ps at SS | r25, `own_metric.py clock`, 94bb7a4 |
| clock skew | at most 80 ps | 41.3 ps | r25, `own_metric.py clock`, 94bb7a4 |
| static IR drop | 2 % per rail, the block's share 1.4 % | VDD 1.23 %, VSS 1.06 %; `cpr_vt` 1.22 %, 1.05 % | r25, sign-off, 94bb7a4 |
| power on the workload | recorded | 90.1 mW (SRAMs 44.1) | r25, sign-off, 94bb7a4 |
| routing, DRC, LVS | clean | no router marker; DRC clean apart from markers in rules that stock blocks also break; LVS traced metal to cell pins | r25, sign-off, 94bb7a4 |
| SLVT share, RVT share | at most 25 %, at least 30 % | `cpr` 9.6 %, 69.2 %; `cpr_vt` 9.0 %, 85.2 % of cells | r25, `own_metric.py vt`, 94bb7a4 |
| TT leakage | recorded, lower after recovery | `cpr` 1.348 mW, `cpr_vt` 1.300 mW | r25, `own_metric.py vt`, 94bb7a4 |
| `cpr_vt` sign-off | SIGNOFF PASS with the mix met | PASS, setup +8.7 ps, hold +5.0 ps at FF | r25, sign-off, 94bb7a4 |
| placed cells | about 50,000 | 120,999 other than taps, fill and decaps | r25, 94bb7a4 |
| outline | die area at most 42,900 um2; fixed footprint 269.244 x 159.300 um, 1.7:1 | die 269.24 x 159.30 um (42,891 um2), 56.2 % with the SRAMs; main's synthesized area fills 54.2 % of the fixed core (plan 54 %) | r25, 94bb7a4; r27 floorplan, 75964d6 |

The 128-bit prediction port carries exactly four pixels a beat, and the in-band
header of each packet takes one more beat. A 64x64 block therefore needs at
least 1,025 cycles of the port (`block64_interval`), and `block64_cycles` is
that interval less the header beat.

## Status

Release 1.1 (94bb7a4) is signed off on both levels: in run r25 the closed
block `cpr` and its Vt recovery `cpr_vt` ended SIGNOFF PASS, our scan, clock
and vt checks passed on both, the reset check passed on the RTL, `make
check-views` passed, `runs/signoff.csv` was recorded from that build, and
`signoff run --release` passed on both levels (`runs/r25.rst`). Its build took
3 h 5 min, peaks at 34.1 GB in the detailed router and leaves at least 13.6 GB
available at every sample. The utilization check of that build had no bound.
`make signoff` now holds each level to the floorplan's bounds of 52 to 62 %
around the planned 54 %, and release 1.1's recorded cell area gives 56.2 %,
which was not measured again.

Release 1.1 misses the sustained rate on streams that change transform size
between blocks, as the rate rows above show. Its transpose and reorder buffers
had four slots each, too few to hold 4x4 transform blocks for the 16 cycles
longer that an 8x8 transform block takes to turn around. Main's RTL (6680d41)
puts a 4x4 transform block in half a slot of both buffers and gives the
reorder buffer six slots (`doc/plan.rst`, section Transform buffers). Its
function checks pass (lock, design, bench, coverage and mutants in CI on
02db6ec).

Run r26 is `make signoff THREADS=14` in one clone and build folder, started
clean at 02db6ec and resumed from its global-route database at c070244 and at
9002cfc, which change only the sign-off arguments and the ECO stage
(`runs/r26.rst`). It synthesized main's RTL to 118,784 cells, met setup at
global routing by 4.3 ps with no overflow, and routed with no marker after
seven passes (3 h 8 min in the router, peak 36.0 GB); the placed block holds
124,252 cells other than taps and fill. The ECO stage added two slew and three
hold buffers. Its router first stopped with `DRT-1231` on a scan-enable pin of
a net it had not touched, which 9002cfc routes again as well, and then
reworked the whole die: 1,949 markers after its first pass and none after its
seventh, in 2 h 23 min.

Sign-off of the closed block `cpr` of r26 ended SIGNOFF FAIL, with 25 checks
passed and two failed:

- clock slew at TT: 61.7 ps against 60 ps at 4 of 19,275 register clock pins
  (the worst at `u_fwd.g_fifo[9].entry[51]`);
- the die area goal: 43,878 um2 against at most 42,900. The outline is derived
  from the synthesized area at the planned 53 % utilization
  (`flow/outline.tcl`), so the 2,300 flops of the mend grew the die.

It passed setup (+8.1 ps at SS), hold (+4.8 ps), slew and capacitance, IR drop
(VDD 1.31 %, VSS 1.00 %), routing, DRC, LVS, equivalence, and gate-level
simulation of the routed netlist on every bench run, the mixed-size
`workload`, `b2b8` and `alternating` among them. Power on the workload is
92.6 mW. The run recorded its figures in the build's copy of
`runs/signoff.csv`, which is not committed, since the release must be built
again. The own checks of `cpr`, the Vt recovery, `cpr_vt`'s sign-off, the
views and the release runs had not run on main's RTL when the build was
stopped, so release 1.2 is not signed off. Of our own checks on `cpr`, scan,
vt and utilization (56.2 %) passed and the clock check failed: insertion from
the pin reached 360.1 ps against 350, with 59.6 ps of skew.

Run r27 (`runs/r27.rst`) takes each of r26's three misses to its cause:

- The die is now a fixed footprint, release 1.1's 269.244 x 159.300 um
  (42,891 um2), with a planned utilization of 54 %; main's synthesized area
  fills 54.2 % of its core (75964d6).
- In r26's routed block the latest clock pins sat below padding that the tree
  builder sets on its own delay model (its delay buffers and the register
  tree's root buffer). `flow/clock_trim.tcl` removes it where the estimated
  latest arrival does not rise; on r26's tree database with estimates, our
  clock check went from 321.1-382.5 ps to 318.6-369.3 ps from the pin.
- r26's clock slew misses were all on long leaves of the u_fwd gates' trees,
  which `flow/clock_leaves.tcl` now splits.

r27 is `make signoff THREADS=14 SIGNOFF_ARGS=--record`, started clean at
75964d6 and taken back to the tree stage at 013a887. Its tree stage read 318.6
to 368.7 ps from the pin with estimates (skew 50.1 ps), global routing ended
with no overflow, and detailed routing with no marker after seven passes
(3 h 41 min). Its ECO stage found setup at -7.66 ps on four endpoints and
mended it by swapping the input pins of two instances, whose nets the stage
does not yet route again; it was stopped, and sign-off has not run.

Open:

- Release 1.2 is not signed off: r27 must route, then pass sign-off with the
  record on both levels, our own checks (clock insertion among them, where
  the estimates leave about as much room as r26's routing took), the Vt
  recovery, the views and the release runs.
- The ECO stage reroutes the whole die in detailed routing even for five new
  cells (2 h 23 min in r26). A window that kept the router's guides only near
  the changes did not help: the same markers came up in the first pass, on
  wires the window no longer lets the router touch (`runs/r27.rst`).
- The block is 120,999 placed cells (release 1.1) against the requirements'
  estimate of about 50,000 (`signoff/pending`). Main's RTL synthesizes to
  118,784 cells and places to 124,252 before the ECO stage (r26), of which the two transform passes take about 63,500 and the
  flip-flops 19,275 (`doc/plan.rst`, section Size and outline); sign-off's own
  size bar (150,000) passed on release 1.1.
- Clock insertion has little room: release 1.1 met 350 ps from the pin by
  4.0 ps (352.1 ps with the chip's driver) and r26 missed it by 10.1 ps. The
  trunk costs about 115 ps before the root, mostly in the resistance of its
  two long nets, which the spacing rule does not lower; the platform's M4 to
  M7 allow no width between 1x and 5x.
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
off, in about three hours on 15 cores and 48 GB. `doc/flow.rst` lists the
stages, our own checks and the other targets. Results go to `build/`, which
is best made a link to a cache folder.

Tools needed: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the
`signoff` command, which is the project's sign-off.
