# dsc_encoder build

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
NUM_CORES ?= 8

# ==============================================================================
# Flow: synthesis, floorplan and placement on OpenROAD-flow-scripts
# ==============================================================================

include flow/floorplan.mk

FLOW_BUILD ?= build/flow
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FLOW_WORK = $(abspath $(FLOW_BUILD))
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/dsc_encoder/base
FLOW_KEYS = $(FLOW_BUILD)/keys

# The platform sets DONT_USE_CELLS itself, so the list goes on ORFS's command line. SDF* and ICG* are
# released for scan and clock gates. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

export SCAN_SKIP_INSTANCES
# One ORFS step at a time, even under make -j: the steps of one call share their databases.
ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_SCRIPTS=$(abspath flow) \
	NUM_CORES=$(NUM_CORES) RTL_FILES="$(RTL_FILES)" DONT_USE_CELLS="$(FLOW_DONT_USE)"

SYNTH_INPUTS = $(RTL_FILES) flow/config.mk $(wildcard constraints/*.sdc) "dont_use=$(FLOW_DONT_USE)"
FLOORPLAN_INPUTS = $(FLOW_KEYS)/netlist.key flow/config.mk flow/floorplan.mk flow/core_size.py flow/keep_cells.tcl \
	flow/scan_replace.tcl flow/pins.tcl flow/macro_place.tcl flow/pdn.tcl skip="$(SCAN_SKIP_INSTANCES)"
PLACE_INPUTS = $(FLOW_KEYS)/floorplan.key flow/config.mk flow/scan_stitch.tcl flow/global_connect.tcl \
	flow/place_fanout.tcl flow/place_repair.tcl
CTS_INPUTS = $(FLOW_KEYS)/place.key flow/config.mk flow/backend.mk flow/cts_pre.tcl flow/cts_post.tcl \
	flow/timing_mode.tcl $(wildcard constraints/*.sdc)
GRT_INPUTS = $(FLOW_KEYS)/cts.key flow/backend.mk
# Detailed routing stops after eight iterations. Full pass 2 had levelled out at 71 markers by the sixth,
# and the stock iterations after the eighth filled 48 GB and 24 GB of swap; the leftovers go to the ECO.
ROUTE_END_ITERATION ?= 8
ROUTE_INPUTS = $(FLOW_KEYS)/grt.key flow/backend.mk flow/route_pre.tcl flow/lane_trim.tcl flow/timing_mode.tcl \
	flow/route_prepare.tcl flow/route_detail.tcl end_iteration=$(ROUTE_END_ITERATION)
# The threshold-voltage ECO starts from detailed routing's own database (5_route_drt.odb) and writes
# 5_route_vt.odb; the ECO of the last misses reads it and writes 5_route.odb, which the final step reads
ECO_VT_INPUTS = $(FLOW_KEYS)/route.key flow/backend.mk flow/eco_vt.tcl flow/eco_common.tcl flow/timing_mode.tcl
ECO_FIX_INPUTS = $(FLOW_KEYS)/eco_vt.key flow/backend.mk flow/eco_fix.tcl flow/eco_common.tcl flow/timing_mode.tcl flow/global_connect.tcl \
	end_iteration=$(ECO_END_ITERATION)
FINISH_INPUTS = $(FLOW_KEYS)/eco_fix.key flow/backend.mk flow/final_pre.tcl

.PHONY: synth floorplan place cts grt route eco-vt eco-fix finish ci-place ci-checks-func ci-checks-shift ci-checks-floorplan ci-flow flow-case-pin-side flow-clean FORCE

synth: $(FLOW_BUILD)/synth.done
floorplan: $(FLOW_BUILD)/floorplan.done
place: $(FLOW_BUILD)/place.done
cts: $(FLOW_BUILD)/cts.done
grt: $(FLOW_BUILD)/grt.done
route: $(FLOW_BUILD)/route.done
eco-vt: $(FLOW_BUILD)/eco_vt.done
eco-fix: $(FLOW_BUILD)/eco_fix.done
finish: $(FLOW_BUILD)/finish.done

# Each stage runs again only when the content of its inputs changes
$(FLOW_KEYS)/synth.key: FORCE
	@$(PYTHON) flow/stage_key.py $@ $(SYNTH_INPUTS)

$(FLOW_KEYS)/floorplan.key: $(FLOW_BUILD)/synth.done FORCE
	@$(PYTHON) flow/stage_key.py $@ $(FLOORPLAN_INPUTS)

$(FLOW_KEYS)/place.key: $(FLOW_BUILD)/floorplan.done FORCE
	@$(PYTHON) flow/stage_key.py $@ $(PLACE_INPUTS)

$(FLOW_KEYS)/cts.key: $(FLOW_BUILD)/place.done FORCE
	@$(PYTHON) flow/stage_key.py $@ $(CTS_INPUTS)

$(FLOW_KEYS)/grt.key: $(FLOW_BUILD)/cts.done FORCE
	@$(PYTHON) flow/stage_key.py $@ $(GRT_INPUTS)

$(FLOW_KEYS)/route.key: $(FLOW_BUILD)/grt.done FORCE
	@$(PYTHON) flow/stage_key.py $@ $(ROUTE_INPUTS)

$(FLOW_KEYS)/eco_vt.key: $(FLOW_BUILD)/route.done FORCE
	@$(PYTHON) flow/stage_key.py $@ $(ECO_VT_INPUTS)

$(FLOW_KEYS)/eco_fix.key: $(FLOW_BUILD)/eco_vt.done FORCE
	@$(PYTHON) flow/stage_key.py $@ $(ECO_FIX_INPUTS)

$(FLOW_KEYS)/finish.key: $(FLOW_BUILD)/eco_fix.done FORCE
	@$(PYTHON) flow/stage_key.py $@ $(FINISH_INPUTS)

$(FLOW_BUILD)/synth.done: $(FLOW_KEYS)/synth.key
	$(ORFS) clean_synth
	$(ORFS) synth
	@$(PYTHON) flow/stage_key.py $(FLOW_KEYS)/netlist.key $(FLOW_RESULTS)/1_2_yosys.v
	touch $@

$(FLOW_BUILD)/floorplan.done: $(FLOW_KEYS)/floorplan.key
	$(OPENROAD) -python -exit flow/core_size.py $(FLOW_RESULTS)/1_synth.odb $(FLOW_BUILD)/core_size.env \
		--utilization $(FLOORPLAN_UTILIZATION) --aspect-ratio $(FLOORPLAN_ASPECT_RATIO) \
		--margin $(FLOORPLAN_CORE_MARGIN) --frozen-core "$(FLOORPLAN_FROZEN_CORE)" \
		--scan-skip "$(SCAN_SKIP_INSTANCES)"
	. $(FLOW_BUILD)/core_size.env && $(ORFS) FLOW_DIE_AREA="$$FLOW_DIE_AREA" \
		FLOW_CORE_AREA="$$FLOW_CORE_AREA" do-floorplan
	touch $@

$(FLOW_BUILD)/place.done: $(FLOW_KEYS)/place.key
	. $(FLOW_BUILD)/core_size.env && $(ORFS) FLOW_DIE_AREA="$$FLOW_DIE_AREA" \
		FLOW_CORE_AREA="$$FLOW_CORE_AREA" do-place
	touch $@

$(FLOW_BUILD)/cts.done: $(FLOW_KEYS)/cts.key
	. $(FLOW_BUILD)/core_size.env && $(ORFS) FLOW_DIE_AREA="$$FLOW_DIE_AREA" \
		FLOW_CORE_AREA="$$FLOW_CORE_AREA" do-cts
	touch $@

$(FLOW_BUILD)/grt.done: $(FLOW_KEYS)/grt.key
	. $(FLOW_BUILD)/core_size.env && $(ORFS) FLOW_DIE_AREA="$$FLOW_DIE_AREA" \
		FLOW_CORE_AREA="$$FLOW_CORE_AREA" do-5_1_grt
	touch $@

# The pre-route repair (flow/route_pre.tcl, with the forwarded-clock trim) writes a database of its own,
# and detailed routing reads it in a fresh process that holds no timer. ORFS's run target does not pass a
# failed exit on, so each step's database is removed first and the step after it finds none.
# The router keeps about 46 MB for each finished worker until its batch of some 800 workers ends. With
# the same routing it peaked at 42.4 GB on jemalloc and at 43.5 GB and more on glibc's malloc (record
# 2026-12-25 router memory), so it is started on jemalloc and only when that much memory is free.
ROUTE_MALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_MEMORY_GIB ?= 44
$(FLOW_BUILD)/route.done: $(FLOW_KEYS)/route.key
	@test -f $(ROUTE_MALLOC) || { echo "Detailed routing needs jemalloc at $(ROUTE_MALLOC) (Debian package libjemalloc2)"; exit 1; }
	rm -f $(FLOW_RESULTS)/5_2_route_pre.odb $(FLOW_RESULTS)/5_2_route.odb
	. $(FLOW_BUILD)/core_size.env && $(ORFS) FLOW_DIE_AREA="$$FLOW_DIE_AREA" \
		FLOW_CORE_AREA="$$FLOW_CORE_AREA" run RUN_SCRIPT=flow/route_prepare.tcl RUN_LOG_NAME_STEM=5_2_route_pre
	@available=$$(awk '/^(MemAvailable|SwapFree):/ {kb += $$2} END {print int(kb / 1048576)}' /proc/meminfo); \
		if [ $$available -lt $(ROUTE_MEMORY_GIB) ]; then \
			echo "Detailed routing needs $(ROUTE_MEMORY_GIB) GiB of free memory and swap; $$available GiB are free"; \
			exit 1; \
		fi
	. $(FLOW_BUILD)/core_size.env && LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS) FLOW_DIE_AREA="$$FLOW_DIE_AREA" \
		FLOW_CORE_AREA="$$FLOW_CORE_AREA" DETAILED_ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) \
		run RUN_SCRIPT=flow/route_detail.tcl RUN_LOG_NAME_STEM=5_2_route
	. $(FLOW_BUILD)/core_size.env && $(ORFS) FLOW_DIE_AREA="$$FLOW_DIE_AREA" \
		FLOW_CORE_AREA="$$FLOW_CORE_AREA" do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_drt.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_route_drt.sdc
	touch $@

# Threshold-voltage ECO on the routed database (flow/eco_vt.tcl): slew, hold and setup by swapping cells
# to another threshold voltage of the same outline and pins, so that no wire changes
$(FLOW_BUILD)/eco_vt.done: $(FLOW_KEYS)/eco_vt.key
	. $(FLOW_BUILD)/core_size.env && $(ORFS) FLOW_DIE_AREA="$$FLOW_DIE_AREA" \
		FLOW_CORE_AREA="$$FLOW_CORE_AREA" run RUN_SCRIPT=flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt
	touch $@

# ECO of the last slew, clock-slew and hold misses on the routed database (flow/eco_fix.tcl): buffers
# split the nets over the slew limit, registers on trunk nets over the clock-slew limit move to a leaf,
# delay buffers mend hold under 1 ps, and the nets of the changed cells are routed again. Its router
# loads the whole block and works over every region in its first iteration (43.2 GB at the peak on the
# whole run of 9c0bec8), so it runs on jemalloc and asks for the memory that detailed routing does.
ECO_END_ITERATION ?= 8
$(FLOW_BUILD)/eco_fix.done: $(FLOW_KEYS)/eco_fix.key
	@test -f $(ROUTE_MALLOC) || { echo "The ECO's router needs jemalloc at $(ROUTE_MALLOC) (Debian package libjemalloc2)"; exit 1; }
	@available=$$(awk '/^(MemAvailable|SwapFree):/ {kb += $$2} END {print int(kb / 1048576)}' /proc/meminfo); \
		if [ $$available -lt $(ROUTE_MEMORY_GIB) ]; then \
			echo "The ECO's detailed routing needs $(ROUTE_MEMORY_GIB) GiB of free memory and swap; $$available GiB are free"; \
			exit 1; \
		fi
	rm -f $(FLOW_RESULTS)/5_route.odb
	. $(FLOW_BUILD)/core_size.env && LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS) FLOW_DIE_AREA="$$FLOW_DIE_AREA" \
		FLOW_CORE_AREA="$$FLOW_CORE_AREA" ECO_END_ITERATION=$(ECO_END_ITERATION) \
		run RUN_SCRIPT=flow/eco_fix.tcl RUN_LOG_NAME_STEM=5_5_eco_fix
	test -f $(FLOW_RESULTS)/5_route.odb
	touch $@

# Metal fill, the final database, DEF, netlist and SPEF, then the GDS
$(FLOW_BUILD)/finish.done: $(FLOW_KEYS)/finish.key
	. $(FLOW_BUILD)/core_size.env && $(ORFS) FLOW_DIE_AREA="$$FLOW_DIE_AREA" \
		FLOW_CORE_AREA="$$FLOW_CORE_AREA" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	. $(FLOW_BUILD)/core_size.env && $(ORFS) FLOW_DIE_AREA="$$FLOW_DIE_AREA" \
		FLOW_CORE_AREA="$$FLOW_CORE_AREA" do-gds
	touch $@

# An ECO runs on a copy of the routed database in a work folder of its own: $(call eco_run,FOLDER,SCRIPT,
# LOG STEM,MORE ORFS VARIABLES). Neither ECO is yet a stage ahead of the final database.
define eco_run
	mkdir -p $(1)/results/asap7/dsc_encoder/base $(1)/logs/asap7/dsc_encoder/base $(1)/reports/asap7/dsc_encoder/base
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(1)/results/asap7/dsc_encoder/base/
	. $(FLOW_BUILD)/core_size.env && $(ORFS) WORK_HOME=$(1) FLOW_DIE_AREA="$$FLOW_DIE_AREA" \
		FLOW_CORE_AREA="$$FLOW_CORE_AREA" run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3) $(4)
endef

# ECO of the router's last markers (flow/eco_route.tcl): its first run stopped with DRT-1231 (record
# full pass 3).
.PHONY: eco-route
eco-route: $(FLOW_BUILD)/route.done
	$(call eco_run,$(abspath build/eco),flow/eco_route.tcl,5_4_eco,\
		ECO_DRC_REPORT=$(FLOW_WORK)/reports/asap7/dsc_encoder/base/5_route_drc.rpt ECO_END_ITERATION=8)

# ECO of setup and hold (flow/eco_timing.tcl): cells resized for setup, delay buffers for hold in func
# and in shift, on extracted parasitics, and the nets of every changed cell routed again. Its result is
# build/eco-timing's 5_route.odb. Its one run on a routed database (full pass 5's) did not finish: the
# router's first iteration had 1.9 million markers at 30% and needed 48 GB and 17 GB of swap at 10
# threads, and was stopped (record full pass 6). It is no stage of the flow.
.PHONY: eco-timing
eco-timing: $(FLOW_BUILD)/route.done
	$(call eco_run,$(abspath build/eco-timing),flow/eco_timing.tcl,5_4_eco_timing,ECO_END_ITERATION=8 ECO_SETUP_MARGIN=15)

# Hand-off views of the final database: Liberty at SS, TT and FF and the abstract LEF, the resolved SDC of
# each mode, and copies of the GDS, netlist and SPEF
HANDOFF_DIR = build/handoff
HANDOFF_VIEW = VIEW_DB=$(FLOW_RESULTS)/6_final.odb VIEW_SPEF=$(FLOW_RESULTS)/6_final.spef VIEW_DIR=$(HANDOFF_DIR)
.PHONY: all handoff clock-arcs
.DEFAULT_GOAL := all
all: handoff

handoff: $(FLOW_BUILD)/finish.done
	@mkdir -p $(HANDOFF_DIR)
	for corner in SS TT FF; do \
		$(HANDOFF_VIEW) VIEW_CORNER=$$corner VIEW_KIND=liberty \
			$(OPENROAD) -exit -no_init scripts/handoff_views.tcl > $(HANDOFF_DIR)/liberty_$$corner.log 2>&1 || exit 1; \
	done
	for mode in func shift; do \
		$(HANDOFF_VIEW) VIEW_CORNER=SS VIEW_KIND=sdc VIEW_MODE=$$mode \
			$(OPENROAD) -exit -no_init scripts/handoff_views.tcl > $(HANDOFF_DIR)/sdc_$$mode.log 2>&1 || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF_DIR)/dsc_encoder.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF_DIR)/dsc_encoder.v
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF_DIR)/dsc_encoder.spef
	$(MAKE) --no-print-directory lane-skew
	$(MAKE) --no-print-directory clock-arcs
	ls -l $(HANDOFF_DIR)

# The models' clock-tree arcs beside the sinks' arrivals at SS and FF, with the ports driven as in the
# clock report and undriven as in the models, four sessions side by side
clock-arcs:
	pids=""; for corner in SS FF; do for driven in 1 0; do \
		ARCS_DB=$(CHECK_DB) ARCS_SPEF=$(CHECK_SPEF) ARCS_CORNER=$$corner ARCS_DRIVEN=$$driven \
			ARCS_LIBERTY=$(HANDOFF_DIR)/dsc_encoder_$$corner.lib \
			$(OPENROAD) -exit -no_init -threads 1 scripts/clock_arcs.tcl \
			> $(HANDOFF_DIR)/clock_arcs_$${corner}_$$driven.log 2>&1 & pids="$$pids $$!"; \
	done; done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -A3 '^corner clock' $(HANDOFF_DIR)/clock_arcs_*.log | tee $(HANDOFF_DIR)/dsc_encoder_clock_arcs.rpt; \
	exit $$status

# Through global placement, then the flow's own checks on the placed database
# CI places without the timing-driven and routability-driven modes, which took 25 to 30 of CI's
# minutes: its checks read the constraints, macros, supplies, pins and chains, not the placement's
# quality. Its 3_3_place_gp.odb is therefore not the one that make place leaves.
FLOW_PLACED_GP = $(FLOW_RESULTS)/3_3_place_gp.odb
ci-place: $(FLOW_BUILD)/floorplan.done
	. $(FLOW_BUILD)/core_size.env && $(ORFS) FLOW_DIE_AREA="$$FLOW_DIE_AREA" \
		FLOW_CORE_AREA="$$FLOW_CORE_AREA" GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 \
		do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# The three checks read the placed database and nothing else, so under make -j they run side by side
ci-checks-func ci-checks-shift: ci-checks-%: ci-place
	. $(FLOW_BUILD)/core_size.env && $(ORFS) FLOW_DIE_AREA="$$FLOW_DIE_AREA" FLOW_CORE_AREA="$$FLOW_CORE_AREA" \
		run RUN_SCRIPT=flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$* CI_ODB=$(FLOW_PLACED_GP) CI_MODE=$*

ci-checks-floorplan: ci-place
	$(OPENROAD) -python -exit scripts/check_floorplan.py --floorplan $(FLOW_RESULTS)/2_1_floorplan.odb \
		$(FLOW_PLACED_GP)

ci-flow: ci-checks-func ci-checks-shift ci-checks-floorplan

# The floorplan check must reject a copy with one lane pin on the wrong edge
flow-case-pin-side: $(FLOW_BUILD)/floorplan.done
	CASE_INPUT=$(FLOW_RESULTS)/2_floorplan.odb CASE_OUTPUT=$(FLOW_WORK)/case_pin_side.odb \
		$(OPENROAD) -exit -no_init tests/cases/flow_pin_side/move_fclk.tcl
	! $(OPENROAD) -python -exit scripts/check_floorplan.py $(FLOW_WORK)/case_pin_side.odb

flow-clean:
	rm -rf $(FLOW_BUILD)

# ==============================================================================
# Scan chains, clock trees, lanes, cell mix and outline: the project's own checks on the final database
# ==============================================================================

CHECK_DB ?= $(FLOW_RESULTS)/6_final.odb
CHECK_SPEF ?= $(FLOW_RESULTS)/6_final.spef
SCAN_CHAINS = $(FLOW_RESULTS)/scan_chains.tsv
CHECK_WORK = build/checks

.PHONY: scan-sim scan-case-broken clock-report clock-case-tight lane-skew lane-case-tight slvt slvt-case-tight \
	outline own-checks signoff

scan-sim:
	bash tests/scan/run.sh $(CHECK_DB) $(SCAN_CHAINS)

# The shift simulation must see exactly one failing chain in a copy with one link of chain 0 broken
scan-case-broken:
	@mkdir -p $(CHECK_WORK)
	bash tests/scan/run.sh --break $(CHECK_DB) $(SCAN_CHAINS) | tee $(CHECK_WORK)/case_broken_scan.log || true
	grep -q '^SCAN FAIL: 1 of 16 chains' $(CHECK_WORK)/case_broken_scan.log

clock-report:
	status=0; for mode in func shift; do \
		CLOCK_DB=$(CHECK_DB) CLOCK_SPEF=$(CHECK_SPEF) CLOCK_MODE=$$mode \
			$(OPENROAD) -exit -no_init scripts/clock_report.tcl || status=1; \
	done; exit $$status

# Both checks must fail on the same database with a limit tightened to 1 ps
clock-case-tight:
	@mkdir -p $(CHECK_WORK)
	CLOCK_DB=$(CHECK_DB) CLOCK_SPEF=$(CHECK_SPEF) CLOCK_MODE=func CLOCK_SKEW_LIMIT_PS=1 \
		$(OPENROAD) -exit -no_init scripts/clock_report.tcl | tee $(CHECK_WORK)/case_tight_clock.log || true
	grep -q '^clock report: FAIL' $(CHECK_WORK)/case_tight_clock.log

# The per-lane report of each corner also goes into the hand-off folder
lane-skew:
	@mkdir -p $(HANDOFF_DIR)
	status=0; for corner in SS FF; do \
		LANE_DB=$(CHECK_DB) LANE_SPEF=$(CHECK_SPEF) LANE_CORNER=$$corner \
			LANE_REPORT=$(HANDOFF_DIR)/dsc_encoder_lane_skew_$$corner.rpt \
			$(OPENROAD) -exit -no_init scripts/lane_skew.tcl || status=1; \
	done; exit $$status

lane-case-tight:
	@mkdir -p $(CHECK_WORK)
	LANE_DB=$(CHECK_DB) LANE_SPEF=$(CHECK_SPEF) LANE_CORNER=SS LANE_LIMIT_PS=1 \
		$(OPENROAD) -exit -no_init scripts/lane_skew.tcl | tee $(CHECK_WORK)/case_tight_lane.log || true
	grep -q '^lane skew SS: FAIL' $(CHECK_WORK)/case_tight_lane.log

slvt:
	$(OPENROAD) -python -exit scripts/slvt_share.py $(CHECK_DB)

# The share check must fail on the same database with its limit at 1%
slvt-case-tight:
	! $(OPENROAD) -python -exit scripts/slvt_share.py --max 1 $(CHECK_DB)

outline:
	$(OPENROAD) -python -exit scripts/check_floorplan.py --floorplan $(FLOW_RESULTS)/2_1_floorplan.odb $(CHECK_DB)

# Every own check and the case that must make it fail; each line of the summary is one target
OWN_CHECKS = scan-sim scan-case-broken xcheck xcheck-fault lane-skew lane-case-tight clock-report clock-case-tight \
	slvt slvt-case-tight outline flow-case-pin-side
own-checks:
	@mkdir -p $(CHECK_WORK); rm -f $(CHECK_WORK)/summary.txt
	@for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check > $(CHECK_WORK)/$$check.log 2>&1; then \
			echo "pass  $$check" | tee -a $(CHECK_WORK)/summary.txt; \
		else echo "FAIL  $$check (log: $(CHECK_WORK)/$$check.log)" | tee -a $(CHECK_WORK)/summary.txt; fi; \
	done
	@failed=$$(grep -c '^FAIL' $(CHECK_WORK)/summary.txt); \
		echo "own checks: $$(grep -c '^pass' $(CHECK_WORK)/summary.txt) passed, $$failed failed"; [ $$failed -eq 0 ]

# The whole sign-off: the design to GDS, every check of the sign-off command in both modes at every corner,
# then the project's own checks. Both always run; the target fails if either does. SIGNOFF_FLAGS=--record
# writes the run's figures to runs/signoff.csv, which the record check compares later runs with.
SIGNOFF_FLAGS ?=
signoff: finish
	status=0; $(SIGNOFF) run $(SIGNOFF_CONFIG) --out build/signoff/dsc_encoder -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
		$(MAKE) --no-print-directory own-checks || status=1; exit $$status

# ==============================================================================
# Cases and model
# ==============================================================================

.PHONY: cases check-cases model-test unit

# The case files are committed; the check regenerates them and compares
cases:
	$(PYTHON) tests/cases/generate.py

check-cases: cases
	git diff --exit-code --stat -- tests/cases

model-test:
	$(PYTHON) -m pytest -q tests/model

unit:
	for unit in infra lane mux front loop; do bash tests/unit/$$unit/run.sh || exit 1; done
	bash tests/unit/loop/level_proof.sh

# The history-level proof must reject a copy whose level encoder loses the odd levels
level-proof-fault:
	! bash tests/unit/loop/level_proof.sh --fault

# The loop core's restart assertion must fire on a copy whose input loses the first-group flag after a flush
restart-fault:
	bash tests/unit/loop/restart_fault.sh

.PHONY: xcheck xcheck-fault level-proof-fault restart-fault

xcheck:
	bash tests/xcheck/run.sh

# The reset simulation must fail on a copy of the RTL with a known reset bug
xcheck-fault:
	! bash tests/xcheck/run.sh --fault


# ==============================================================================
# Bench and sign-off
# ==============================================================================

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/dsc_encoder.toml

.PHONY: bench function early ci

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(NUM_CORES)

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(NUM_CORES)

early: ci-place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_GP) --out build/signoff/early -j $(NUM_CORES)

# The test command of the repository: the flow's chain (synthesis, placement, then the flow's checks and
# early sign-off side by side on the placed database, and the pin-side case) and the function checks run
# as two makes side by side. Under one make -j 2 the flow's chain got its first slot only after the
# short targets, and CI took 1,234 s alone.
CI_FLOW = ci-flow early flow-case-pin-side
CI_FUNCTION = function check-cases model-test unit level-proof-fault restart-fault xcheck
ci:
	@$(MAKE) --no-print-directory -j 4 $(CI_FLOW) & flow=$$!; \
	status=0; $(MAKE) --no-print-directory $(CI_FUNCTION) || status=1; \
	wait $$flow || status=1; \
	if [ $$status -ne 0 ]; then echo "ci: failed"; exit 1; fi; \
	echo "ci: 10 passed, 0 failed"
