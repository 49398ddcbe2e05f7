# Coruh-CPR

Coruh-CPR is the AV1 compound-prediction reconstruction block of a transcoder's
encoder core. It takes the two inter predictions and the source pixels of
difference-weighted compound blocks, sends the residual to the transform and
quantization partition, takes the quantized levels back, and streams out the
reconstructed luma, the neighbors for later intra blocks and the blend weights
for the chroma partition. It is one flat ASAP7 hard macro at 1.06 GHz with
eight `fakeram_256x64` SRAMs.

![routed layout](runs/routed.png)

The picture shows the recovered database of run r13 (`cpr_vt`), with the
layers M2 (red) to M7 (cyan). The upright cyan lines every 5.4 um are the M7
supply straps; signals use M7 very little. The eight SRAMs form a 4 x 2 array on
the south edge; their layouts are empty in the kit, so they show black under
the M5 and M6 straps of their own grid. The clock enters at the south-west
corner.

The specification is in `doc/plan.rst` and the port contract in
`doc/interface.rst`. Design review results are in `doc/design_review.rst`,
notes for the chip team in `doc/integration.rst`.

## Targets and measured results

Run r13 is `make signoff` from a clean checkout of 6b17cde, to the routed
block. The ECO stage, the whole sign-off runs, our own checks and the Vt
recovery on it were run with the scripts and configuration of 1926689
(`runs/r13.rst`). Figures are those of the closed block, `cpr`, unless the
recovered one, `cpr_vt`, is named.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained rate, `block64_cycles` | at most 1,024 | 1,024 | bench `test=workload`, RTL 32d0e0b, and on the routed netlist (r13) |
| `block64_interval` (raw, with the header beat) | at least 1,025 by construction | 1,025 | as above |
| 8x8 latency, `tx8_latency` | at most 40 cycles | 40 | bench `test=latency`, as above |
| setup at SS, 943 ps | no negative slack | +10.4 ps | r13, sign-off, 1926689 |
| hold at SS and FF | no negative slack | +5.2 ps at FF | r13, sign-off, 1926689 |
| slew, capacitance | Liberty's limits (0.32 ns) | pass | r13, sign-off, 1926689 |
| clock slew | at most 60 ps | 42.6 ps at TT | r13, sign-off, 1926689 |
| clock insertion from the `clk` pin | at most 350 ps | 304.5 to 347.7 ps at SS (310.4 to 353.6 with the chip's driver) | r13, `own_metric.py clock`, 1926689 |
| clock skew | at most 80 ps | 43.2 ps | r13, `own_metric.py clock`, 1926689 |
| static IR drop | 2 % per rail | 1.58 % (11.1 mV) | r13, sign-off, 1926689 |
| power on the workload | recorded | 90.1 mW (SRAMs 44.1) | r13, sign-off, 1926689 |
| routing, DRC, LVS | clean | no router marker; DRC clean on the 87 of 432 windows that sign-off draws, apart from 91,638 markers in 17 rules that stock blocks also break; LVS traced metal to cell pins (the kit has no LVS deck) | r13, sign-off, 1926689 |
| SLVT share, RVT share | at most 25 %, at least 30 % | `cpr` 9.6 %, 69.2 %; `cpr_vt` 9.0 %, 85.2 % of cells | r13, `own_metric.py vt`, 1926689 |
| TT leakage | recorded, lower after recovery | `cpr` 1.348 mW (cells 0.316, SRAMs 1.031); `cpr_vt` 1.300 mW (cells 0.269) | r13, `own_metric.py vt`, 1926689 |
| `cpr_vt` sign-off | SIGNOFF PASS with the mix met | PASS, setup +10.5 ps, hold +4.9 ps at FF | r13, sign-off, 1926689 |
| placed cells | about 50,000 | 120,951 other than taps, fill and decaps (115,865 after synthesis) | r13 |
| outline | 53 % at start, about 1.7:1 | die 269.24 x 159.30 um (42,891 um2, goal at most 42,900), core 267.08 x 157.14 um, 56.2 % with the SRAMs | r13 |

The 128-bit prediction port carries exactly four pixels a beat, and the in-band
header of each packet takes one more beat. A 64x64 block therefore needs at
least 1,025 cycles of the port (`block64_interval`), and `block64_cycles` is
that interval less the header beat.

## Status

The closed block `cpr` is signed off: the whole `signoff run` on the ECO
stage's database of r13 ended in SIGNOFF PASS (28 passed), and our scan,
reset, clock, vt and utilization checks passed on it. Its Vt recovery,
`cpr_vt`, also passed the whole `signoff run` (SIGNOFF PASS, 29 passed, the
frozen check included: setup +10.5 ps, hold +4.9 ps, power 89.4 mW) and our own
checks, with the product's Vt mix and TT leakage below the closed block's.
`runs/signoff.csv` holds both levels' figures.

What is still open:

- The block is 120,951 placed cells against the requirements' estimate of
  about 50,000 (`signoff/pending`). The two transform passes take about
  56,500 cells and the flip-flops 18,422. The plan's section Size and outline
  breaks the count down by unit, and sign-off's own size bar (150,000) passes.
- The pixel lanes are fixed at 4, the only count that meets the rate and the
  8x8 latency, so the plan's `LANES` parameter is not built. This is a design
  decision (the plan, section Data flow).
- Clock insertion meets 350 ps from the pin by 2.3 ps only (353.6 ps with
  the chip's driver, which the earlier definition counted). The clock tree of
  run r14 (a buffer of its own for each SRAM clock pin, clock routing on M5 to
  M7 with a wide trunk), the fanout limit and the rotation of the scan chains
  of run r15 were judged at the tree stage and global routing only. r13 met
  its targets without them, so they are not in the flow.
- `make signoff` has not yet run to its end from a clean checkout. Run r18
  (`make signoff THREADS=14` of b50a33c in a fresh clone, the router on
  fourteen threads) repeated r13 through detailed routing: the same hold
  buffers (1,644 and 180), the same 882,741 um of global wire, and r13's
  router markers pass by pass down to none, in 4 hours 31 minutes (`runs/r18.rst`). It
  was stopped after detailed routing so that it would end within the time a
  run has, and the rest of `make signoff` (the ECO stage, both levels'
  sign-off runs and own checks, the Vt recovery and the views) is to resume
  from its routed database. Until then the ECO stage, the two sign-off runs
  and the Vt recovery stand as run on r13's routed block by hand, in the
  order that `make signoff` runs them (`runs/r13.rst`).
- The hand-off views were built from r13's recovered database and
  `make check-views` passed (`runs/r13.rst`, section Views); the integration
  notes give r13's figures. No release has been declared.
- The 8x8 latency is exactly at its bound of 40 cycles.
- Detailed routing takes about 3 hours 20 minutes and 44.6 GB on eight
  threads on r13's machine, and 4 hours 31 minutes on fourteen threads on r18's, where
  it peaked at 46.5 GB with 1.25 GB of the machine's 48.3 GB left and no swap
  used (`runs/r18.rst`). The memory is held by the routed design, about 40 GB
  for 120,291 nets, so nothing else of size can run beside the router. The
  Makefile's request for huge pages (b50a33c) made the router no faster and
  may cost about 2 GB of that peak; it is to come out once the build of
  b50a33c has been signed off.

Flat timing across a hierarchy does not apply: the block is one flat level.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off command's lock, design, bench, coverage and mutant
checks beside synthesis and placement through global placement, then the
sign-off command's early constraint check on the placed database and
`scripts/check_floorplan.py`, which holds the placed design to the floorplan
and scan targets. CI places in `build/ci` without the timing- and
routability-driven modes of global placement, which neither check reads. It
took 11 minutes on a clean clone of ef2a253 with an empty HOME, 15 minutes
on one of 1926689 beside two whole sign-off runs, 19 minutes on one of
dcd5551 beside the synthesis and placement of run r17, 18 minutes on one
of c67df55 alone, and 20 minutes on one of b50a33c beside the synthesis and
placement of run r18, on r17's machine.

`make signoff` builds and signs off both levels. Each stage is saved under
`build/flow`, and a stage is redone when its inputs are newer:

1. `make route`: synthesis, floorplan, placement, clock tree and routing.
2. `make eco`: the ECO stage on the routed database (`flow/eco.tcl`). It
   extracts the routed block, buffers nets within 5 % of the slew or
   capacitance limit, mends negative setup or hold, routes only the touched
   nets again and writes fill, extraction and GDS to
   `build/flow/results/asap7/cpr/eco`. This is the closed block, `cpr`.
3. The whole `signoff run signoff/cpr.toml` on it, then our own checks
   (`make signoff-own`).
4. Beside step 3, `make vt`: the Vt recovery (`flow/vt_eco.tcl`) on a copy
   of the closed block, the level `cpr_vt` (`signoff/cpr_vt.toml`), then its
   whole sign-off run and our own checks on it, with its own Vt targets
   (`make vt-own`).
5. `make check-views`: the hand-off views of the recovered block, built and
   checked (below).

Steps 3 and 4 run side by side on seven threads each, each level writing its
own log (`build/signoff/level-cpr.log`, `level-cpr_vt.log`). The last lines
give each level's verdicts and the views' result.
`make release` then runs `signoff run --release` on each level's databases. Our own checks are:

| check | script | judges |
|---|---|---|
| scan | `scripts/scan_shift.py` | every chain of the final netlist shifts in Icarus, inverting at each stage |
| reset | `scripts/reset_xcheck.py` | no valid, ready or scan output is X after reset in a four-state Icarus run of the RTL |
| clock | `scripts/own_metric.py clock` | insertion from the `clk` pin at most 350 ps and skew at most 80 ps at SS, over every register and SRAM clock pin |
| vt | `scripts/own_metric.py vt` | SLVT at most 25 %, RVT at least 30 % of cells, and TT leakage |
| utilization | `scripts/own_metric.py utilization` | die, core, aspect and utilization |

`make signoff-selftest` runs each of them on the bad inputs in
`tests/cases/own/` and fails unless every one is caught.

`make views` writes the hand-off views of the recovered block to
`build/flow/views`: the GDS, a LEF abstract, Liberty models at SS and FF (each
written in a session with one corner loaded, from an SDC without a driving
cell on `clk`), the netlist, SPEF for SS and FF, and a standalone SDC for each
mode. `make check-views` holds the LEF, the models and the netlist to the same
ports. None of them is committed.

Other targets: `make synth`, `make place`, `make detail-place`, `make cts`,
`make final` (fill, extraction and GDS of the routed block without the ECO),
and `make step-NAME` to redo one flow step from the database before it.
Results go to `build/`, which is best made a link to a cache folder.
`python3 model/gen_cases.py --out tests/cases` regenerates the bench vectors,
and `--check` compares them with the committed ones. `scripts/unit_cells.py`
counts cells by unit in a synthesis that keeps the hierarchy.

Tools needed: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the
`signoff` command, which is the project's sign-off.
