FLOW_DIR ?= build/flow
FLOW_RESULTS = $(FLOW_DIR)/results
DESIGN_JSON ?= design.json
NUM_CORES ?= 8
# Stages run pinned to the last NUM_CORES processors that this process may use
FLOW_CPUS ?= $(shell python3 -c 'import os; cpus = sorted(os.sched_getaffinity(0)); print(",".join(map(str, cpus[-$(NUM_CORES):])))')
FLOW_HOME ?= /opt/orfs/flow

# The platform overwrites DONT_USE_CELLS from the design's config, so it goes on the command line.
# DFFHQx4 has no scan twin, and SDF and ICG cells come only from our own scripts and the RTL.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_RESULTS = $(FLOW_DIR)/orfs/results/asap7/maracal_dbc/base
ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR)/orfs \
	FLOW_DIR=$(FLOW_DIR) DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'
RUN_STAGE = $(ORFS) run RUN_SCRIPT=flow/$(1).tcl RUN_LOG_NAME_STEM=$(2)

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
# The flow stages read the functional constraints only; the CI checks read both modes.
FLOW_SDC_FILES = constraints/maracal_dbc_func.sdc constraints/maracal_dbc_common.sdc
SDC_FILES = $(FLOW_SDC_FILES) constraints/maracal_dbc_shift.sdc
STAMPS = $(FLOW_DIR)/stamps

# STAGE HASHES
# A stage runs again when the hash of its inputs changes, never because of file dates, since the checkout is laid anew each session.
# Each hash takes in the one of the stage before, so a change runs every later stage too.
define stage_hash
$(STAMPS)/$(1).sha: $(if $(3),$(STAMPS)/$(3).sha) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) $(if $(3),$(STAMPS)/$(3).sha); echo '$(4)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

FLOW_SETTINGS = $(FLOW_DIR) $(NUM_CORES) $(FLOW_DONT_USE)
STAGE_COMMON = flow/config.mk flow/stages.mk flow/load.tcl

$(eval $(call stage_hash,macros,scripts/macro_libs.tcl,,$(FLOW_SETTINGS)))
# Synthesis takes only the clock period from the constraints, which every later stage reads for itself
ABC_PERIOD = $(shell sed -nE 's/.*-period\s+(\S+).*/\1/p' constraints/maracal_dbc_func.sdc | head -1)
$(eval $(call stage_hash,synth,$(DESIGN_JSON) $(RTL_FILES) flow/config.mk flow/synth_keep.tcl flow/synth_report.tcl,macros,$(FLOW_SETTINGS) $(ABC_PERIOD)))
$(eval $(call stage_hash,floorplan,$(STAGE_COMMON) flow/floorplan.tcl flow/macro_place.tcl flow/pin_order.csv,synth,))
$(eval $(call stage_hash,scan,$(STAGE_COMMON) flow/scan_swap.tcl,floorplan,))
$(eval $(call stage_hash,pdn,$(STAGE_COMMON) flow/pdn.tcl,scan,))
$(eval $(call stage_hash,global_place,$(STAGE_COMMON) $(FLOW_SDC_FILES) flow/global_place.tcl flow/scan_stitch.tcl,pdn,))
$(eval $(call stage_hash,detail_place,$(STAGE_COMMON) $(FLOW_SDC_FILES) flow/detail_place.tcl flow/place_report.tcl,global_place,))
$(eval $(call stage_hash,ci_checks,$(STAGE_COMMON) $(SDC_FILES) flow/ci_checks.tcl,global_place,))

.PHONY: FORCE
FORCE:

# MACRO VIEWS
$(FLOW_DIR)/macros/done: $(STAMPS)/macros.sha
	tclsh scripts/macro_libs.tcl $(FLOW_DIR)/macros
	touch $@

# SYNTHESIS
$(FLOW_RESULTS)/1_synth.odb: $(STAMPS)/synth.sha $(FLOW_DIR)/macros/done
	$(ORFS) clean_synth
	$(ORFS) synth
	mkdir -p $(FLOW_RESULTS) $(FLOW_DIR)/reports
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	$(call RUN_STAGE,synth_report,1_3_synth_report)

# FLOORPLAN, SCAN AND POWER GRID
# The pin-order file is generated from the outline, so a file left behind by a new outline stops the stage.
$(FLOW_RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha $(FLOW_RESULTS)/1_synth.odb
	@mkdir -p $(FLOW_DIR)/reports
	python3 scripts/pin_order.py --rtl rtl/maracal_dbc.sv --stages flow/stages.mk \
		--output $(FLOW_DIR)/reports/pin_order.csv > /dev/null
	@cmp -s $(FLOW_DIR)/reports/pin_order.csv flow/pin_order.csv \
		|| { echo "flow/pin_order.csv does not follow rtl/maracal_dbc.sv and flow/stages.mk: run make pin-order"; exit 1; }
	$(call RUN_STAGE,floorplan,2_1_floorplan)

$(FLOW_RESULTS)/2_2_scan.odb: $(STAMPS)/scan.sha $(FLOW_RESULTS)/2_1_floorplan.odb
	$(call RUN_STAGE,scan_swap,2_2_scan)

$(FLOW_RESULTS)/2_3_pdn.odb: $(STAMPS)/pdn.sha $(FLOW_RESULTS)/2_2_scan.odb
	$(call RUN_STAGE,pdn,2_3_pdn)

# PLACEMENT
$(FLOW_RESULTS)/3_1_global_place.odb: $(STAMPS)/global_place.sha $(FLOW_RESULTS)/2_3_pdn.odb
	$(call RUN_STAGE,global_place,3_1_global_place)

$(FLOW_RESULTS)/3_2_detail_place.odb: $(STAMPS)/detail_place.sha $(FLOW_RESULTS)/3_1_global_place.odb
	$(call RUN_STAGE,detail_place,3_2_detail_place)

# CI CHECKS
# Unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, in both modes
$(FLOW_DIR)/reports/ci_checks.pass: $(STAMPS)/ci_checks.sha $(FLOW_RESULTS)/3_1_global_place.odb
	rm -f $@
	$(ORFS) run RUN_SCRIPT=flow/ci_checks.tcl RUN_LOG_NAME_STEM=3_1_ci_checks_func CHECK_MODE=func
	$(ORFS) run RUN_SCRIPT=flow/ci_checks.tcl RUN_LOG_NAME_STEM=3_1_ci_checks_shift CHECK_MODE=shift
	touch $@

# The CI checks must fail on a constraint that matches nothing
.PHONY: ci-checks-bad
ci-checks-bad: $(FLOW_RESULTS)/3_1_global_place.odb
	@mkdir -p $(FLOW_DIR)/reports
	@if $(ORFS) run RUN_SCRIPT=flow/ci_checks.tcl RUN_LOG_NAME_STEM=3_1_ci_checks_bad CHECK_MODE=func \
		CHECK_SDC=tests/cases/ci_unmatched.sdc > $(FLOW_DIR)/reports/ci_checks_bad.txt 2>&1; then \
		echo "ci-checks-bad: the bad case was not caught"; exit 1; \
	fi
	@grep "CI CHECK FAIL" $(FLOW_DIR)/reports/ci_checks_bad.txt
	@grep -q "constraints in tests/cases/ci_unmatched.sdc match nothing" $(FLOW_DIR)/reports/ci_checks_bad.txt \
		&& echo "ci-checks-bad: the bad case failed as it must"

# Floorplan and scan targets against the placed database. The bad case must fail its outline and layer items.
CHECK_FLOORPLAN = openroad -python -no_splash -exit scripts/check_floorplan.py
PLACED_DB ?= $(FLOW_RESULTS)/3_1_global_place.odb

.PHONY: synth floorplan place ci-flow check-floorplan check-floorplan-bad early pin-order size-floorplan
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_3_pdn.odb
place: $(FLOW_RESULTS)/3_2_detail_place.odb
ci-flow: $(FLOW_DIR)/reports/ci_checks.pass

check-floorplan: $(PLACED_DB)
	$(CHECK_FLOORPLAN) --db $(PLACED_DB) --stages flow/stages.mk --pins flow/pin_order.csv

check-floorplan-bad: $(PLACED_DB)
	@mkdir -p $(FLOW_DIR)/reports
	@$(CHECK_FLOORPLAN) --db $(PLACED_DB) --stages tests/cases/floorplan_bad.mk --pins flow/pin_order.csv \
		> $(FLOW_DIR)/reports/check_floorplan_bad.txt; status=$$?; cat $(FLOW_DIR)/reports/check_floorplan_bad.txt; \
	if [ $$status -ne 0 ] && grep -q "^FAIL outline" $(FLOW_DIR)/reports/check_floorplan_bad.txt \
		&& grep -q "^FAIL routing_layers" $(FLOW_DIR)/reports/check_floorplan_bad.txt; then \
		echo "check-floorplan-bad: the bad case failed as it must"; \
	else \
		echo "check-floorplan-bad: the bad case was not caught"; exit 1; \
	fi

early: $(PLACED_DB)
	signoff run signoff/maracal_dbc.toml --early $(PLACED_DB) --out build/signoff-early

# Outline and pin order, rerun by hand when the measured area moves
size-floorplan: $(FLOW_RESULTS)/2_3_pdn.odb
	openroad -python -no_splash -exit scripts/size_floorplan.py --db $< --stages flow/stages.mk

pin-order:
	python3 scripts/pin_order.py --rtl rtl/maracal_dbc.sv --stages flow/stages.mk --output flow/pin_order.csv
