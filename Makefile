# Pohang-DSC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

BLOCK := pdsc
BUILD := build/$(BLOCK)
TECH := build/tech
# One run of the full block fills the machine's memory (about 45 GB in detailed
# routing), so it takes all but one of its 15 cores; results repeat at a
# fixed count.
THREADS ?= 14
N_LANES ?=
DESIGN_JSON ?= design.json
GPL_TIMING ?= 1

export FLOW_BLOCK := $(BLOCK)
export FLOW_BUILD := $(BUILD)
export FLOW_TECH := $(TECH)
export FLOW_THREADS := $(THREADS)
export DESIGN_JSON
export N_LANES
export FLOW_GPL_TIMING := $(GPL_TIMING)
# Yosys's ABC hangs with a long TMPDIR.
export TMPDIR := /tmp

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
HASH := flow/lib/hash.sh
STAGE := flow/lib/run_stage.sh
FLOW_COMMON := flow/lib/flow.tcl flow/$(BLOCK)/setup.tcl $(TECH)/platform.tcl
SDC := flow/sdc/pdsc_flow.sdc flow/sdc/pdsc_func.sdc flow/sdc/pdsc_shift.sdc

.PHONY: tech synth floorplan scan global_place place cts route eco touch finish gds flow ci-flow fpcheck clean-flow

# ---------------------------------------------------------------------------
# Technology set-up, derived from the installed kit at every build
# ---------------------------------------------------------------------------

tech: $(TECH)/platform.tcl

$(TECH)/platform.tcl: FORCE
	tclsh flow/tech/make_tech.tcl -out $(TECH)

# ---------------------------------------------------------------------------
# Synthesis and physical flow
# ---------------------------------------------------------------------------

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
scan: $(BUILD)/2_scan.odb
global_place: $(BUILD)/3_1_global_place.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_1_eco.odb
touch: $(BUILD)/5_2_touch.odb
finish: $(BUILD)/6_final.odb
flow: gds

$(BUILD)/synth.hash: FORCE $(TECH)/platform.tcl
	@$(HASH) $@ flow/synth/synth.tcl $(TECH)/platform.tcl $(DESIGN_JSON) $(RTL_FILES) -- N_LANES=$(N_LANES)

$(BUILD)/synth.v: $(BUILD)/synth.hash
	@mkdir -p $(BUILD)/logs
	@echo "synth: yosys, log $(BUILD)/logs/synth.log"
	yosys -q -l $(BUILD)/logs/synth.log -c flow/synth/synth.tcl
	@cat $(BUILD)/reports/synth_units.txt

$(BUILD)/1_floorplan.hash: FORCE $(BUILD)/synth.v
	@$(HASH) $@ $(BUILD)/synth.v flow/lib/floorplan.tcl flow/$(BLOCK)/floorplan.tcl $(FLOW_COMMON) $(SDC)

$(BUILD)/1_floorplan.odb: $(BUILD)/1_floorplan.hash
	$(STAGE) 1_floorplan flow/lib/floorplan.tcl

$(BUILD)/2_scan.hash: FORCE $(BUILD)/1_floorplan.odb
	@$(HASH) $@ $(BUILD)/1_floorplan.odb flow/lib/scan.tcl $(FLOW_COMMON)

$(BUILD)/2_scan.odb: $(BUILD)/2_scan.hash
	$(STAGE) 2_scan flow/lib/scan.tcl

$(BUILD)/3_1_global_place.hash: FORCE $(BUILD)/2_scan.odb
	@$(HASH) $@ $(BUILD)/2_scan.odb flow/lib/global_place.tcl flow/lib/stitch.tcl $(FLOW_COMMON) $(SDC) -- GPL_TIMING=$(GPL_TIMING)

$(BUILD)/3_1_global_place.odb: $(BUILD)/3_1_global_place.hash
	$(STAGE) 3_1_global_place flow/lib/global_place.tcl

$(BUILD)/3_place.hash: FORCE $(BUILD)/3_1_global_place.odb
	@$(HASH) $@ $(BUILD)/3_1_global_place.odb flow/lib/place.tcl $(FLOW_COMMON) $(SDC)

$(BUILD)/3_place.odb: $(BUILD)/3_place.hash
	$(STAGE) 3_place flow/lib/place.tcl

$(BUILD)/4_cts.hash: FORCE $(BUILD)/3_place.odb
	@$(HASH) $@ $(BUILD)/3_place.odb flow/lib/cts.tcl flow/lib/stitch.tcl flow/$(BLOCK)/clock.tcl $(FLOW_COMMON) $(SDC)

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.hash
	$(STAGE) 4_cts flow/lib/cts.tcl

$(BUILD)/5_route.hash: FORCE $(BUILD)/4_cts.odb
	@$(HASH) $@ $(BUILD)/4_cts.odb flow/lib/route.tcl $(FLOW_COMMON) $(SDC)

$(BUILD)/5_route.odb: $(BUILD)/5_route.hash
	$(STAGE) 5_route flow/lib/route.tcl

$(BUILD)/5_1_eco.hash: FORCE $(BUILD)/5_route.odb
	@$(HASH) $@ $(BUILD)/5_route.odb $(BUILD)/5_route_violations.txt flow/lib/eco.tcl flow/lib/eco_touch.tcl flow/$(BLOCK)/eco.tcl flow/$(BLOCK)/clock.tcl $(FLOW_COMMON) $(SDC)

$(BUILD)/5_1_eco.odb: $(BUILD)/5_1_eco.hash
	$(STAGE) 5_1_eco flow/lib/eco.tcl

$(BUILD)/5_2_touch.hash: FORCE $(BUILD)/5_1_eco.odb
	@$(HASH) $@ $(BUILD)/5_1_eco.odb $(BUILD)/5_1_eco.spef $(BUILD)/5_1_eco_violations.txt flow/lib/touch.tcl flow/lib/eco_touch.tcl flow/$(BLOCK)/eco.tcl flow/$(BLOCK)/clock.tcl $(FLOW_COMMON) $(SDC)

$(BUILD)/5_2_touch.odb: $(BUILD)/5_2_touch.hash
	$(STAGE) 5_2_touch flow/lib/touch.tcl

# The block is finished from the touch-up stage's database, which mends
# what the ECO round leaves and routes every signal net again from its
# guides.
# TOUCH=0 finishes from the ECO round's database, and ECO=0 from the routed
# database directly.
ECO ?= 1
TOUCH ?= 1
FINISH_FROM := $(if $(filter 0,$(ECO)),5_route,$(if $(filter 0,$(TOUCH)),5_1_eco,5_2_touch))
export FLOW_FINISH_FROM := $(FINISH_FROM)

$(BUILD)/6_final.hash: FORCE $(BUILD)/$(FINISH_FROM).odb
	@$(HASH) $@ $(BUILD)/$(FINISH_FROM).odb flow/lib/finish.tcl $(FLOW_COMMON) $(SDC) -- FINISH_FROM=$(FINISH_FROM)

$(BUILD)/6_final.odb: $(BUILD)/6_final.hash
	$(STAGE) 6_final flow/lib/finish.tcl

gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/lib/gds.tcl
	tclsh flow/lib/gds.tcl $(BUILD) $(TECH) > $(BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(BUILD)/logs/6_gds.log; exit 1; }
	@grep '^gds:' $(BUILD)/logs/6_gds.log

clean-flow:
	rm -rf $(BUILD) $(TECH)

# ---------------------------------------------------------------------------
# Hand-off views of the finished block
# ---------------------------------------------------------------------------

.PHONY: handoff
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_SDC := $(HANDOFF_MODES:%=$(HANDOFF)/$(BLOCK)_%.sdc)
HANDOFF_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF)/$(BLOCK)_%.lib)

handoff: $(HANDOFF)/$(BLOCK).gds $(HANDOFF)/$(BLOCK).spef $(HANDOFF_SDC) $(HANDOFF_LIBS)
	@ls -l $(HANDOFF)

$(BUILD)/handoff_gds.hash: FORCE $(BUILD)/6_final.gds
	@$(HASH) $@ $(BUILD)/6_final.gds

$(HANDOFF)/$(BLOCK).gds: $(BUILD)/handoff_gds.hash
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/6_final.gds $@

# the abstract, both netlists and the SPEF
$(BUILD)/handoff.hash: FORCE $(BUILD)/6_final.odb
	@$(HASH) $@ $(BUILD)/6_final.odb flow/lib/handoff.tcl $(FLOW_COMMON)

$(HANDOFF)/$(BLOCK).spef: $(BUILD)/handoff.hash
	$(STAGE) handoff flow/lib/handoff.tcl

# the constraints, one session per mode
$(HANDOFF_MODES:%=$(BUILD)/handoff_sdc_%.hash): $(BUILD)/handoff_sdc_%.hash: FORCE $(HANDOFF)/$(BLOCK).spef
	@$(HASH) $@ $(BUILD)/6_final.odb $(HANDOFF)/$(BLOCK).spef flow/lib/handoff_sdc.tcl flow/sdc/$(BLOCK)_$*.sdc $(FLOW_COMMON)

$(HANDOFF_SDC): $(HANDOFF)/$(BLOCK)_%.sdc: $(BUILD)/handoff_sdc_%.hash
	HANDOFF_MODE=$* $(STAGE) handoff_$* flow/lib/handoff_sdc.tcl

# the timing models of functional mode, one session per corner
$(HANDOFF_CORNERS:%=$(BUILD)/handoff_lib_%.hash): $(BUILD)/handoff_lib_%.hash: FORCE $(HANDOFF)/$(BLOCK)_func.sdc
	@$(HASH) $@ $(BUILD)/6_final.odb $(HANDOFF)/$(BLOCK).spef $(HANDOFF)/$(BLOCK)_func.sdc flow/lib/handoff_model.tcl $(FLOW_COMMON) -- CORNER=$*

$(HANDOFF_LIBS): $(HANDOFF)/$(BLOCK)_%.lib: $(BUILD)/handoff_lib_%.hash
	HANDOFF_CORNER=$* $(STAGE) handoff_$* flow/lib/handoff_model.tcl

# Each model against the block at its corner, within the port margins of the
# integration notes. The block and the model are timed in sessions of their
# own, and every corner runs even when one fails.
.PHONY: handoff-check
handoff-check: $(HANDOFF)/$(BLOCK).spef $(HANDOFF)/$(BLOCK)_func.sdc $(HANDOFF_LIBS)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_CORNER=$$corner HANDOFF_VIEW=block $(STAGE) handoff_check_block_$$corner flow/check/handoff_compare.tcl || { status=1; continue; }; \
	    HANDOFF_CORNER=$$corner HANDOFF_VIEW=model $(STAGE) handoff_check_model_$$corner flow/check/handoff_compare.tcl || status=1; \
	    grep -E '^handoff_compare: (corner|PASS|FAIL|.* (slack|arrival) )' $(BUILD)/logs/handoff_check_model_$$corner.log || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Checks of the flow
# ---------------------------------------------------------------------------

# CI: the flow through global placement, which stops on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro placement or
# an unconnected supply. Global placement runs without timing here.
ci-flow:
	$(MAKE) global_place GPL_TIMING=0
	@echo "ci-flow: $(BUILD)/3_1_global_place.odb is placed, constrained and supplied"

# floorplan and scan targets on a placed database, 3_place unless named
FPCHECK_STAGE ?= 3_place
fpcheck: $(BUILD)/$(FPCHECK_STAGE).odb
	python3 -c 'import tomllib; power = tomllib.load(open("signoff/pdsc.toml", "rb"))["power"]["sources"]; \
	    print("\n".join(f"{net} {layer} {x} {y}" for net in power for layer, x, y in power[net]))' \
	    > $(BUILD)/reports/power_sources.txt
	FPCHECK_STAGE=$(FPCHECK_STAGE) $(STAGE) fpcheck flow/check/fpcheck.tcl
	@grep -E '^fpcheck' $(BUILD)/logs/fpcheck.log

# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------

.PHONY: test model-test bench

# the reference model's own tests and the generated cases against it
model-test:
	python3 model/test_model.py
	python3 model/make_cases.py --check

# the testbench on the RTL, with coverage and mutants
bench:
	signoff run signoff/pdsc.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

test: model-test bench cases lanes

# The cases beyond the sign-off bench's twelve runs, each an extra bench run
# on the RTL. The sign-off command runs extra benches under its coverage
# check, so this target fails when any of them fails. CI runs it through
# make test, and make signoff among its own checks.
.PHONY: cases
cases:
	signoff run signoff/$(BLOCK)_cases.toml --only coverage --out build/signoff/$(BLOCK)_cases

# The workload at two and three lanes, each from a copy of the RTL and the bench
# under build/lanes with its own default of N_LANES, since the sign-off bench
# cannot override the parameter. Every run must pass with a pixel duty of at
# least 90% and no input stall.
.PHONY: lanes
lanes:
	python3 tb/lanes.py --out build/lanes --jobs 4

# ---------------------------------------------------------------------------
# Layout picture
# ---------------------------------------------------------------------------

PICTURE_STAGE ?= 3_place
PICTURE_OUT ?= runs/pdsc_placed.png
picture: $(BUILD)/$(PICTURE_STAGE).odb
	FLOW_PICTURE_STAGE=$(PICTURE_STAGE) $(STAGE) picture flow/lib/picture.tcl
	FLOW_PICTURE_STAGE=$(PICTURE_STAGE) $(PYTHON_EXE) flow/lib/picture.py $(PICTURE_OUT)

# the routed layout from the GDS, with the kit's layer colours
routed-picture: $(BUILD)/6_final.gds
	klayout -zz -r flow/lib/gds_picture.py -rd gds=$(BUILD)/6_final.gds \
	    -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd out=runs/pdsc_routed.png

# ---------------------------------------------------------------------------
# Targets that the sign-off does not measure, on a stage (3_place unless named)
# ---------------------------------------------------------------------------

.PHONY: gating vt
CHECK_STAGE ?= 3_place

# at least 90% of flops behind clock gates
gating: $(BUILD)/$(CHECK_STAGE).odb
	GATING_STAGE=$(CHECK_STAGE) $(STAGE) gating flow/check/gating.tcl
	@grep -E '^gating' $(BUILD)/logs/gating.log

# SLVT at most 35% of the instances
vt: $(BUILD)/$(CHECK_STAGE).odb
	VT_STAGE=$(CHECK_STAGE) $(STAGE) vt flow/check/vt.tcl
	@grep -E '^vt' $(BUILD)/logs/vt.log

# ---------------------------------------------------------------------------
# Sign-off: the whole flow from a clean checkout, the sign-off command on the
# routed block, then the project's own checks. Every check runs, and the
# target fails at the end if any failed.
# ---------------------------------------------------------------------------

.PHONY: rc-fit routed-picture signoff signoff-run idle-power scan-shift scan-shift-selftest fourstate fourstate-selftest correlation clock-budget stage-margins stage-margins-check
SIGNOFF_OUT := build/signoff/$(BLOCK)
OWN_CHECKS := cases lanes gating vt fpcheck scan-shift clock-budget correlation stage-margins idle-power fourstate

# no control output unknown after reset, in a four-state simulation of the netlist
fourstate: $(BUILD)/synth.v
	python3 flow/check/fourstate.py

# the four-state check on bad copies, each of which must fail
fourstate-selftest: $(BUILD)/synth.v
	python3 flow/check/fourstate.py --selftest

# estimate against extraction on the final block, slow corner
correlation: $(BUILD)/6_final.odb
	$(STAGE) correlation flow/check/correlation.tcl
	@grep -E '^correlation' $(BUILD)/logs/correlation.log

# clock insertion and skew, one session per corner, limits judged at slow
CLOCK_STAGE ?= 6_final
clock-budget: $(BUILD)/$(CLOCK_STAGE).odb
	CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=fast $(STAGE) clock_budget_fast flow/check/clock_budget.tcl
	CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=slow $(STAGE) clock_budget_slow flow/check/clock_budget.tcl
	@grep -E '^clock_budget' $(BUILD)/logs/clock_budget_fast.log $(BUILD)/logs/clock_budget_slow.log

# wire R and C of the final block, fitted to its extraction
rc-fit: $(BUILD)/6_final.odb
	$(STAGE) rc_fit flow/check/rc_fit_nets.tcl
	python3 flow/check/rc_fit.py $(BUILD)/reports/rc_fit_nets.txt $(BUILD)/reports/rc_fit.spef flow/$(BLOCK)/setup.tcl

# record one full run (after correlation), then judge the last three
stage-margins: correlation
	python3 flow/check/stage_margins.py

# judge the last three recorded runs without adding one
stage-margins-check:
	python3 flow/check/stage_margins.py --check

# scan shift through every chain of the final netlist
scan-shift: $(BUILD)/6_final.odb
	python3 flow/check/scan_shift.py $(BUILD)/6_final.odb $(BUILD)/6_final_scan_chains.txt

# the scan shift check on bad copies of the final block, each of which must fail
scan-shift-selftest: $(BUILD)/6_final.odb
	python3 flow/check/scan_shift.py --selftest $(BUILD)/6_final.odb $(BUILD)/6_final_scan_chains.txt

signoff-run:
	signoff run signoff/$(BLOCK).toml --record --out $(SIGNOFF_OUT) 2>&1 | tee build/signoff-$(BLOCK).log

# standard-cell power in idle, at most 15% of the workload's
idle-power:
	signoff run signoff/$(BLOCK)_idle.toml --only power --out build/signoff/$(BLOCK)_idle 2>&1 | tee build/signoff-$(BLOCK)_idle.log
	python3 flow/check/idle_power.py $(SIGNOFF_OUT)/report.json build/signoff/$(BLOCK)_idle/report.json 15

# The own checks run beside the sign-off command, all but idle-power, which
# reads the command's power report.
AFTER_SIGNOFF := idle-power
BESIDE_SIGNOFF := $(filter-out $(AFTER_SIGNOFF),$(OWN_CHECKS))
signoff: gds
	@status=0; \
	( beside=0; \
	  for check in $(BESIDE_SIGNOFF); do \
	    echo "signoff: own check $$check"; \
	    $(MAKE) --no-print-directory $$check CHECK_STAGE=6_final FPCHECK_STAGE=6_final || { echo "signoff: own check $$check failed"; beside=1; }; \
	  done > build/signoff-own-checks.log 2>&1; exit $$beside ) & checks=$$!; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	for check in $(AFTER_SIGNOFF); do \
	    echo "signoff: own check $$check"; \
	    $(MAKE) --no-print-directory $$check CHECK_STAGE=6_final FPCHECK_STAGE=6_final || { echo "signoff: own check $$check failed"; status=1; }; \
	done; \
	wait $$checks || status=1; \
	grep -E '^signoff: own check|^(lanes|gating|vt|fpcheck|scan_shift|clock_budget|correlation|stage_margins|fourstate):' build/signoff-own-checks.log || true; \
	tail -1 build/signoff-$(BLOCK).log; \
	exit $$status
