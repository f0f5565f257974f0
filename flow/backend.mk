BACKEND_DIR ?= build/backend
BACKEND_CORES ?= $(NUM_CORES)
BACKEND_CPUS ?= $(FLOW_CPUS)
BACKEND_INPUT_DB ?= $(FLOW_RESULTS)/3_2_detail_place.odb
BACKEND_STAMPS = $(BACKEND_DIR)/stamps

# Detailed routing at 12 threads reached 46.9 GB on 120,000 cells and was killed for memory (runs/pass2.rst), and
# at 6 it peaked at 39.9 to 42.3 GB and took about 2 h 20 min (runs/pass5.rst, runs/pass6.rst), so routing runs at 8.
ROUTE_CORES ?= 8
# Detailed routing runs in one or two stages, each saving its database.
# ROUTE_ITERATIONS is the first stage's last iteration (-droute_end_iter, flow/route.tcl): it runs iterations 0 to
# ROUTE_ITERATIONS, so 1 gives two, and 64 routes to the end. The second stage (flow/route_clean.tcl) is for a first
# stage that was bounded for a quick look: it removes every signal wire and routes the whole block again from the
# global route's guides to ROUTE_CLEAN_ITERATIONS, since a reroute of only the violating nets stopped with DRT-1231
# (runs/pass5.rst); `none` leaves it out. A route whose last stage runs below 64 iterations counts as bounded, and
# the routed repair is then left out (flow/eco.tcl). The first stage's log line FLW-0510 calls its value a count of
# iterations, which is one short.
ROUTE_ITERATIONS ?= 64
ROUTE_CLEAN_ITERATIONS ?= none
# The hold ECO stage (flow/eco_hold.tcl) keeps to threshold swaps by default (0): any hold or clock-leaf miss that
# it finds is reported (FLW-0541) and left open for sign-off to judge. 1 lets it repair hold and split leaves and then
# route the nets that it changed; that incremental route walks the whole die in each iteration (about 30 minutes
# each at this size) and has not yet run to its end (runs/pass7.rst), so it is not the default.
HOLD_ECO_ROUTE ?= 0
# The routed repair round (flow/eco.tcl) runs only where the route needs cells added or moved, and then routes the
# whole block again in about two and a half hours. 0 leaves it out in that case too, and the stage reports what it
# leaves open for sign-off to judge.
ECO_ROUND ?= 1
ROUTE_CPUS ?= $(shell python3 -c 'import os; cpus = sorted(os.sched_getaffinity(0)); print(",".join(map(str, cpus[-$(ROUTE_CORES):])))')

backend_orfs = taskset -c $(1) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BACKEND_DIR)/orfs \
	FLOW_DIR=$(FLOW_DIR) DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(2) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' BACKEND_DIR=$(BACKEND_DIR)
BACKEND_ORFS = $(call backend_orfs,$(BACKEND_CPUS),$(BACKEND_CORES))
ROUTE_ORFS = ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_CLEAN_ITERATIONS=$(ROUTE_CLEAN_ITERATIONS) $(call backend_orfs,$(ROUTE_CPUS),$(ROUTE_CORES))

# STAGE HASHES
# As in flow.mk, but each stage names the full path of the stamp before it, since the first follows detailed placement.
define backend_hash
$(BACKEND_STAMPS)/$(1).sha: $(3) FORCE
	@mkdir -p $(BACKEND_STAMPS)
	@{ sha256sum $(2) $(3); echo '$(4)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

BACKEND_SETTINGS = $(FLOW_DIR) $(BACKEND_DIR) $(BACKEND_CORES) $(BACKEND_INPUT_DB)

$(eval $(call backend_hash,scan,flow/load.tcl flow/scan_chains.tcl,$(STAMPS)/detail_place.sha,$(BACKEND_SETTINGS)))
$(eval $(call backend_hash,cts,flow/load.tcl flow/cts.tcl flow/cts_setup.tcl flow/cts_repair.tcl,$(BACKEND_STAMPS)/scan.sha,))
$(eval $(call backend_hash,grt,flow/load.tcl flow/grt.tcl flow/route_layers.tcl flow/clock_leaves.tcl,$(BACKEND_STAMPS)/cts.sha,))
$(eval $(call backend_hash,route,flow/load.tcl flow/route.tcl flow/route_layers.tcl flow/detailed_route.tcl,$(BACKEND_STAMPS)/grt.sha,$(ROUTE_CORES) $(ROUTE_ITERATIONS)))
$(eval $(call backend_hash,route_clean,flow/load.tcl flow/route_clean.tcl flow/route_layers.tcl flow/detailed_route.tcl,$(BACKEND_STAMPS)/route.sha,$(ROUTE_CORES) $(ROUTE_CLEAN_ITERATIONS)))
$(eval $(call backend_hash,eco,flow/load.tcl flow/extract.tcl flow/eco.tcl flow/clock_leaves.tcl flow/route_layers.tcl flow/detailed_route.tcl,$(BACKEND_STAMPS)/route_clean.sha,$(ROUTE_CORES) $(ROUTE_ITERATIONS) $(ROUTE_CLEAN_ITERATIONS) $(ECO_ROUND)))
$(eval $(call backend_hash,hold,flow/load.tcl flow/eco_hold.tcl flow/hold_swaps.tcl flow/clock_leaves.tcl flow/apply_swaps.tcl flow/route_layers.tcl flow/detailed_route.tcl,$(BACKEND_STAMPS)/eco.sha,$(ROUTE_CORES) $(ROUTE_ITERATIONS) $(ROUTE_CLEAN_ITERATIONS) $(HOLD_ECO_ROUTE)))
$(eval $(call backend_hash,finish,flow/load.tcl flow/finish.tcl flow/net_names.tcl,$(BACKEND_STAMPS)/hold.sha,))

# SCAN CHAINS
$(BACKEND_DIR)/4_1_scan.odb: $(BACKEND_STAMPS)/scan.sha $(BACKEND_INPUT_DB)
	cp $(BACKEND_INPUT_DB) $(BACKEND_DIR)/3_place.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=flow/scan_chains.tcl RUN_LOG_NAME_STEM=4_1_scan

# CLOCK TREE
$(BACKEND_DIR)/4_2_cts.odb: $(BACKEND_STAMPS)/cts.sha $(BACKEND_DIR)/4_1_scan.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=flow/cts.tcl RUN_LOG_NAME_STEM=4_2_tree
	$(BACKEND_ORFS) run RUN_SCRIPT=flow/cts_setup.tcl RUN_LOG_NAME_STEM=4_2_setup
	$(BACKEND_ORFS) run RUN_SCRIPT=flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts

# ROUTING
# Global route with its repair, then detailed routing from the saved guides in a stage of its own.
$(BACKEND_DIR)/5_1_grt.odb: $(BACKEND_STAMPS)/grt.sha $(BACKEND_DIR)/4_2_cts.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=flow/grt.tcl RUN_LOG_NAME_STEM=5_1_grt

$(BACKEND_DIR)/5_route.odb: $(BACKEND_STAMPS)/route.sha $(BACKEND_DIR)/5_1_grt.odb
	$(ROUTE_ORFS) run RUN_SCRIPT=flow/route.tcl RUN_LOG_NAME_STEM=5_route

# A stage that is left out copies its input, and the copy keeps the input's date, so the target is touched.
$(BACKEND_DIR)/5_route_clean.odb: $(BACKEND_STAMPS)/route_clean.sha $(BACKEND_DIR)/5_route.odb
	$(ROUTE_ORFS) run RUN_SCRIPT=flow/route_clean.tcl RUN_LOG_NAME_STEM=5_route_clean
	touch $@

# REPAIR ON THE ROUTED DATABASE
# Extraction drops the router's patches from the database in memory, so it runs in a session of its own that writes
# only the SPEF, and the repair stage reads that SPEF. The round and its full reroute run only where the route needs
# cells added or moved; otherwise the stage copies the route (flow/eco.tcl).
$(BACKEND_DIR)/5_eco.odb: $(BACKEND_STAMPS)/eco.sha $(BACKEND_DIR)/5_route_clean.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=flow/extract.tcl RUN_LOG_NAME_STEM=5_extract
	ECO_ROUND=$(ECO_ROUND) $(ROUTE_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_eco
	touch $@

# HOLD ECO
# The repair round's full reroute moves hold by a few ps. Where the round's extraction still shows a hold miss or a
# clock leaf over its slew target, this stage repairs again and routes only the changed nets; otherwise it copies the
# round's database (flow/eco_hold.tcl). A setup miss is repaired by threshold swaps. Then flow/hold_swaps.tcl, in
# OpenSTA alone on the stage's extraction, swaps cells on the paths that still miss hold to slower flavours and the
# drivers of pins over their slew limit to faster ones. flow/apply_swaps.tcl applies every listed swap in a session
# of its own where no route follows.
$(BACKEND_DIR)/5_hold.odb: $(BACKEND_STAMPS)/hold.sha $(BACKEND_DIR)/5_eco.odb
	HOLD_ECO_ROUTE=$(HOLD_ECO_ROUTE) $(ROUTE_ORFS) run RUN_SCRIPT=flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_hold
	BACKEND_DIR=$(BACKEND_DIR) taskset -c $(BACKEND_CPUS) sta -no_splash -threads $(BACKEND_CORES) -exit \
		flow/hold_swaps.tcl > $(BACKEND_DIR)/5_hold_sta.log 2>&1 || { tail -20 $(BACKEND_DIR)/5_hold_sta.log; exit 1; }
	grep '^hold_swaps' $(BACKEND_DIR)/5_hold_sta.log
	$(BACKEND_ORFS) run RUN_SCRIPT=flow/apply_swaps.tcl RUN_LOG_NAME_STEM=5_hold_swaps
	touch $@

# FINAL VIEWS
$(BACKEND_DIR)/6_final.gds: $(BACKEND_STAMPS)/finish.sha $(BACKEND_DIR)/5_hold.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=flow/finish.tcl RUN_LOG_NAME_STEM=6_finish

.PHONY: scan-stitch cts grt route route-clean eco eco-hold finish
scan-stitch: $(BACKEND_DIR)/4_1_scan.odb
cts: $(BACKEND_DIR)/4_2_cts.odb
grt: $(BACKEND_DIR)/5_1_grt.odb
route: $(BACKEND_DIR)/5_route.odb
route-clean: $(BACKEND_DIR)/5_route_clean.odb
eco: $(BACKEND_DIR)/5_eco.odb
eco-hold: $(BACKEND_DIR)/5_hold.odb
finish: $(BACKEND_DIR)/6_final.gds

# OWN CHECKS
# What signoff does not measure, on the final views. Each prints a PASS or FAIL line and fails make on a miss.
FINAL = $(BACKEND_DIR)/6_final
CHECKS_DIR = $(BACKEND_DIR)/checks

.PHONY: signoff-scripts clock-skew hold-buffer-area vt-share scan-shift reset-xcheck reset-xcheck-rtl check-cases
signoff-scripts: clock-skew hold-buffer-area vt-share scan-shift reset-xcheck

clock-skew: $(FINAL).gds
	status=0; for corner in slow typical fast; do \
		$(BACKEND_ORFS) run RUN_SCRIPT=scripts/clock_skew.tcl RUN_LOG_NAME_STEM=check_clock_skew_$$corner \
			CHECK_CORNER=$$corner CHECK_DB=$(FINAL).odb CHECK_SPEF=$(FINAL).spef || status=1; \
	done; exit $$status

hold-buffer-area: $(FINAL).gds
	$(BACKEND_ORFS) run RUN_SCRIPT=scripts/hold_buffer_area.tcl RUN_LOG_NAME_STEM=check_hold_buffer_area CHECK_DB=$(FINAL).odb

vt-share: $(FINAL).gds
	$(BACKEND_ORFS) run RUN_SCRIPT=scripts/vt_share.tcl RUN_LOG_NAME_STEM=check_vt_share CHECK_DB=$(FINAL).odb

scan-shift: $(FINAL).gds
	python3 scripts/scan_shift.py $(FINAL).v $(BACKEND_DIR)/scan_chains.txt $(CHECKS_DIR)/scan_shift

reset-xcheck-rtl:
	python3 scripts/reset_xcheck.py $(CHECKS_DIR)/reset_rtl rtl

reset-xcheck: reset-xcheck-rtl $(FINAL).gds
	python3 scripts/reset_xcheck.py $(CHECKS_DIR)/reset_netlist netlist $(FINAL).v

# EXPECTED FAILURES
# Each check runs on a small bad case of its own and must give its FAIL verdict, not a failure to run.
CASES_DIR = $(BACKEND_DIR)/cases

define expect_fail
	@mkdir -p $(CASES_DIR)
	@if $(2) > $(CASES_DIR)/$(1).log 2>&1; then tail -3 $(CASES_DIR)/$(1).log; echo "$(1): the bad case passed"; exit 1; fi
	@if grep -q "could not run" $(CASES_DIR)/$(1).log || ! grep -q "^$(1): FAIL" $(CASES_DIR)/$(1).log; then \
		tail -5 $(CASES_DIR)/$(1).log; echo "$(1): no FAIL verdict on the bad case"; exit 1; fi
	@grep "^$(1): FAIL" $(CASES_DIR)/$(1).log
endef

check-cases: $(FLOW_DIR)/macros/done
	$(call expect_fail,clock_skew,$(BACKEND_ORFS) run RUN_SCRIPT=scripts/clock_skew.tcl RUN_LOG_NAME_STEM=case_clock_skew \
		CHECK_CORNER=slow CHECK_NETLIST=tests/cases/clock_skew_unbalanced.v CHECK_TOP=skew_case \
		SDC_FILE=tests/cases/clock_skew_unbalanced.sdc)
	$(call expect_fail,hold_buffer_area,$(BACKEND_ORFS) run RUN_SCRIPT=scripts/hold_buffer_area.tcl \
		RUN_LOG_NAME_STEM=case_hold_buffer_area CHECK_NETLIST=tests/cases/hold_buffers_over.v CHECK_TOP=hold_case)
	$(call expect_fail,vt_share,$(BACKEND_ORFS) run RUN_SCRIPT=scripts/vt_share.tcl RUN_LOG_NAME_STEM=case_vt_share \
		CHECK_NETLIST=tests/cases/slvt_over.v CHECK_TOP=slvt_case)
	$(call expect_fail,scan_shift,python3 scripts/scan_shift.py tests/cases/scan_shift_broken.v \
		tests/cases/scan_shift_chains.txt $(CASES_DIR)/scan_shift)
	$(call expect_fail,reset_xcheck,python3 scripts/reset_xcheck.py $(CASES_DIR)/reset_xcheck rtl \
		tests/cases/reset_xcheck_unreset.sv)

# PICTURE
# The routed layout as a small PNG for the run records; the name of the picture is given on the command line.
LAYOUT_IMAGE ?= runs/routed_layout.png
.PHONY: layout-image
layout-image: $(FINAL).gds
	$(PYTHON_EXE) scripts/gds_image.py --gds $(FINAL).gds --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		--out $(LAYOUT_IMAGE)
