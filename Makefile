# Coruh-CPR build and checks

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
WORK ?= $(CURDIR)/build/flow
RESULTS = $(WORK)/results/asap7/cpr/base
PLACED = $(RESULTS)/3_3_place_gp.odb

# The platform sets DONT_USE_CELLS with '=', so DFFHQx4 (no scan twin) is added here.
# Synthesis keeps to plain flops; once they are swapped for SDFH, repair may size the scan flops.
DONT_USE_SYNTH = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

ORFS_BASE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) NUM_CORES=$(THREADS) \
  $(if $(VERILOG_FILES),VERILOG_FILES='$(VERILOG_FILES)')
ORFS_SYNTH = $(ORFS_BASE) DONT_USE_CELLS='$(DONT_USE_SYNTH)'
ORFS = $(ORFS_BASE) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan place place-timing scan-hops detail-place cts route final eco signoff signoff-level-cpr signoff-level-cpr_vt signoff-command signoff-own signoff-selftest ci check-floorplan early signoff-function clean-flow

synth:
	$(ORFS_SYNTH) synth

floorplan: synth
	$(ORFS) floorplan

# Through global placement, chains stitched
place: synth
	$(ORFS) 3_3_place_gp

detail-place: synth
	$(ORFS) place

# Each stage builds on the one before, with its own corners and threads, so that a clean
# build repeats the recorded runs
cts: detail-place
	$(ORFS) CORNERS='slow fast' cts

# Routing takes most of the run. The router's memory is held by the routed design, not by its
# threads: its first pass peaked at 40.3 GB on eight threads and 40.8 GB on fourteen, with the
# same markers at every tenth and 1.52 times faster (run r17). The count is pinned so runs repeat
ROUTE_THREADS ?= 14

route: cts
	$(ORFS) CORNERS='slow fast' NUM_CORES=$(ROUTE_THREADS) route

# Fill, final database, extraction and GDS
final: route
	$(ORFS) CORNERS='slow fast' NUM_CORES=$(ROUTE_THREADS) finish

# Slew and timing ECO on the routed block, before fill: repair on extracted parasitics (or on
# CPR_ECO_SPEF, given as corner and file pairs), route the touched nets again, then fill,
# extraction and GDS in results/asap7/cpr/eco. It repairs what misses a sign-off limit: slew by
# faster Vt drivers to 5 % inside the limit and by buffers only where the limit itself is broken,
# setup and hold to CPR_ECO_SETUP_MARGIN and CPR_ECO_HOLD_MARGIN (ps) inside, Vt swaps first, and
# skips the router when only Vt twins changed. The margins cover
# the reroute that follows any change: the router then works over the whole die again. Run r27
# went from +3.8 ps of setup after global-route repair to -7.66 ps once routed, and its ECO
# mended that by pin swaps that leave no slack to spare.
ECO = $(WORK)/results/asap7/cpr/eco
CPR_ECO_SETUP_MARGIN ?= 3
CPR_ECO_HOLD_MARGIN ?= 2
ORFS_ECO = $(ORFS) FLOW_VARIANT=eco CORNERS='slow fast' NUM_CORES=$(ROUTE_THREADS)
CPR_ECO_SPEF ?= slow $(ECO)/5_2_route_base.spef fast $(ECO)/5_2_route_base.spef
# Nets whose wires the ECO destroys and routes again beside the touched ones and the
# scan-enable nets (flow/eco.tcl), given by name for one build.
CPR_ECO_UNROUTE ?=

eco: route
	$(MAKE) $(ECO)/6_final.odb

$(ECO)/6_final.odb: $(RESULTS)/5_2_route.odb $(CURDIR)/flow/eco_names.tcl $(CURDIR)/flow/eco_extract.tcl \
    $(CURDIR)/flow/eco.tcl $(CURDIR)/flow/eco_vt_apply.tcl $(CURDIR)/flow/cpr_func.sdc
	mkdir -p $(ECO)
	cp $(RESULTS)/5_2_route.odb $(ECO)/5_2_route_base.odb
	cp $(RESULTS)/5_1_grt.sdc $(ECO)/5_1_grt.sdc
	rm -f $(ECO)/5_2_route.odb $(ECO)/5_2_eco_vt.txt $(ECO)/5_3_* $(ECO)/5_route.* $(ECO)/6_*
	$(ORFS_ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_names.tcl RUN_LOG_NAME_STEM=5_2_eco_names run
	$(ORFS_ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract run
	$(ORFS_ECO) CPR_ECO_SPEF='$(CPR_ECO_SPEF)' CPR_ECO_UNROUTE='$(CPR_ECO_UNROUTE)' CPR_ECO_SETUP_MARGIN=$(CPR_ECO_SETUP_MARGIN) CPR_ECO_HOLD_MARGIN=$(CPR_ECO_HOLD_MARGIN) CPR_ECO_SLEW_MARGIN=5 \
	  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco run
	if [ -f $(ECO)/5_2_eco_vt.txt ]; then \
	  $(ORFS_ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_vt_apply.tcl RUN_LOG_NAME_STEM=5_2_eco_vt_apply run; fi
	test -f $(ECO)/5_2_route.odb
	$(ORFS_ECO) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# One flow step alone, from the saved database of the step before it (make step-5_1_grt)
step-%:
	$(ORFS) CORNERS='slow fast' do-$*

check-floorplan:
	python3 scripts/check_floorplan.py $(PLACED)

early:
	signoff run signoff/cpr.toml --early $(PLACED) --out build/signoff/cpr-early -j $(THREADS)

# Sign-off of the closed block, the routed database after the ECO stage, and of its Vt
# recovery (flow/handoff.mk): our reset check, once, on the RTL; the signoff command and our own
# checks on each level; then the hand-off views built from the recovered database and checked.
# The own utilization check holds each level to the bounds that check_floorplan.py derives from
# flow/config.mk for the placed design. The two levels run one after the other, each sign-off
# run on the machine's cores: a sign-off run holds up to 12.9 GB and its routing check's worker
# up to 10.2 GB (run r18), and two side by side did not fit a 47 GiB machine without swap. Every
# part runs, any failure fails the whole, and the last lines give the verdicts of each level and
# of the RTL. Each sign-off run and own check writes its time and peak memory (GNU time) beside
# its log.
SIGNOFF_THREADS ?= $(THREADS)
# SIGNOFF_ARGS=--record makes both levels' sign-off runs write their figures to runs/signoff.csv,
# after a change that moves them; commit that file, and the release runs then compare against it.
SIGNOFF_ARGS ?=
OWN_CHECKS = scan clock vt utilization
OWN_RESULTS ?= $(ECO)
OWN_LEVEL ?= cpr
TIMED = /usr/bin/time -f '%e s elapsed, %M KB peak, %P CPU'

signoff: eco
	@mkdir -p build/signoff build/own/rtl; status=0; \
	rm -f build/signoff/cpr.log build/signoff/cpr_vt.log build/own/*/verdicts.txt build/own/views.txt; \
	if CPR_OWNSIM=$(CURDIR)/build/ownsim/rtl $(TIMED) -o build/own/rtl/reset.time python3 scripts/reset_xcheck.py \
	  > build/own/rtl/reset.log 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	tail -n 12 build/own/rtl/reset.log; echo "$$result  rtl reset" | tee build/own/rtl/verdicts.txt; \
	$(MAKE) --no-print-directory signoff-level-cpr 2>&1 | tee build/signoff/level-cpr.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(MAKE) --no-print-directory signoff-level-cpr_vt 2>&1 | tee build/signoff/level-cpr_vt.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	if [ -f $(VT)/6_final.gds ] && $(MAKE) --no-print-directory check-views 2>&1 | tee build/signoff/views.log \
	  && [ $${PIPESTATUS[0]} -eq 0 ]; then views=PASS; else views=FAIL; status=1; fi; \
	echo "$$views  views built and their ports agree (make check-views)" > build/own/views.txt; \
	for level in cpr cpr_vt; do \
	  grep -h "^SIGNOFF" build/signoff/$$level.log 2>/dev/null || { echo "FAIL  $$level: no verdict"; status=1; }; \
	done; \
	for level in rtl cpr cpr_vt; do \
	  grep -h "^[A-Z]* " build/own/$$level/verdicts.txt 2>/dev/null || { echo "FAIL  $$level: own checks not run"; status=1; }; \
	done; \
	cat build/own/views.txt; \
	exit $$status

# One level's part of make signoff
signoff-level-cpr:
	@status=0; \
	$(MAKE) signoff-command || status=1; \
	$(MAKE) signoff-own || status=1; \
	exit $$status

signoff-level-cpr_vt:
	@status=0; \
	if $(MAKE) vt; then \
	  $(MAKE) vt-signoff || status=1; \
	  $(MAKE) signoff-own OWN_RESULTS=$(VT) OWN_LEVEL=cpr_vt || status=1; \
	  $(MAKE) vt-own || status=1; \
	else echo "FAIL  cpr_vt not built"; status=1; fi; \
	exit $$status

signoff-command:
	@mkdir -p build/signoff
	$(TIMED) -o build/signoff/cpr.time signoff run signoff/cpr.toml $(SIGNOFF_ARGS) --out build/signoff/cpr -j $(SIGNOFF_THREADS) 2>&1 \
	  | tee build/signoff/cpr.log; \
	exit $${PIPESTATUS[0]}

signoff-own: export CPR_OWNSIM = $(CURDIR)/build/ownsim/$(OWN_LEVEL)
signoff-own:
	@mkdir -p build/own/$(OWN_LEVEL); status=0; rm -f build/own/$(OWN_LEVEL)/verdicts.txt; \
	for check in $(OWN_CHECKS); do \
	  case $$check in \
	    scan) command="python3 scripts/scan_shift.py $(OWN_RESULTS)/6_final.v";; \
	    utilization) command="python3 scripts/own_metric.py utilization --floorplan flow/config.mk \
	      --db $(OWN_RESULTS)/6_final.odb --out build/metrics/$(OWN_LEVEL)";; \
	    *) command="python3 scripts/own_metric.py $$check --db $(OWN_RESULTS)/6_final.odb --out build/metrics/$(OWN_LEVEL)";; \
	  esac; \
	  if $(TIMED) -o build/own/$(OWN_LEVEL)/$$check.time $$command > build/own/$(OWN_LEVEL)/$$check.log 2>&1; \
	  then result=PASS; else result=FAIL; status=1; fi; \
	  tail -n 12 build/own/$(OWN_LEVEL)/$$check.log; echo "$$result  $(OWN_LEVEL) $$check" | tee -a build/own/$(OWN_LEVEL)/verdicts.txt; \
	done; \
	exit $$status

# Each own check on its bad inputs; passes only when every one of them is caught
signoff-selftest:
	@status=0; \
	python3 scripts/scan_shift.py --self-test || status=1; \
	python3 scripts/reset_xcheck.py --self-test || status=1; \
	python3 scripts/own_metric.py --self-test --db $(OWN_RESULTS)/6_final.odb || status=1; \
	exit $$status

# Function checks use four cores, so they can run beside an eight-core flow (six in CI, where
# synthesis holds one core for most of its time)
FUNCTION_THREADS ?= 4

signoff-function:
	signoff run signoff/cpr.toml --only lock,design,bench,coverage,mutants --out build/signoff/cpr-function -j $(FUNCTION_THREADS)

# The function checks run beside the flow; every part runs, and any failure fails the whole.
# CI places in a folder of its own without the timing- and routability-driven modes, since
# neither the early check nor check_floorplan.py reads timing or congestion, and so that a later
# make signoff in the same checkout never starts from this placement.
CI_WORK = $(CURDIR)/build/ci
CI_PLACE = WORK=$(CI_WORK) GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

ci:
	@mkdir -p build; \
	status=0; \
	$(MAKE) signoff-function FUNCTION_THREADS=6 > build/ci-function.log 2>&1 & function_job=$$!; \
	if $(MAKE) place $(CI_PLACE); then \
	  $(MAKE) early $(CI_PLACE) || status=1; \
	  $(MAKE) check-floorplan $(CI_PLACE) || status=1; \
	else status=1; fi; \
	wait $$function_job || status=1; \
	cat build/ci-function.log; \
	exit $$status

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/objects $(WORK)/reports

# Slack after global placement
place-timing:
	$(ORFS) CPR_REPORT_DB=3_3_place_gp.odb RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_3_place_timing run

# Hold buffers by kind, and scan hop hold without them, on the clock tree database
CPR_HOPS_DB ?= 4_cts.odb
scan-hops:
	$(ORFS) CORNERS='slow fast' CPR_HOPS_DB=$(CPR_HOPS_DB) RUN_SCRIPT=$(CURDIR)/scripts/scan_hops.tcl RUN_LOG_NAME_STEM=4_scan_hops run
include flow/handoff.mk
