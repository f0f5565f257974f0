BACKEND_DIR ?= build/backend
BACKEND_CORES ?= 4
BACKEND_CPUS ?= 5-8
PLACED_DB ?= $(FLOW_DIR)/3_2_detail_place.odb
BACKEND_STAMPS = $(BACKEND_DIR)/stamps

BACKEND_ORFS = taskset -c $(BACKEND_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BACKEND_DIR)/orfs \
	FLOW_DIR=$(FLOW_DIR) DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(BACKEND_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' BACKEND_DIR=$(BACKEND_DIR)

# STAGE HASHES
# As in flow.mk, but each stage names the full path of the stamp before it, since the first follows detailed placement.
define backend_hash
$(BACKEND_STAMPS)/$(1).sha: $(3) FORCE
	@mkdir -p $(BACKEND_STAMPS)
	@{ sha256sum $(2) $(3); echo '$(4)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

BACKEND_SETTINGS = $(FLOW_DIR) $(BACKEND_DIR) $(BACKEND_CORES) $(PLACED_DB)

$(eval $(call backend_hash,scan,flow/load.tcl flow/scan_stitch.tcl,$(STAMPS)/detail_place.sha,$(BACKEND_SETTINGS)))
$(eval $(call backend_hash,cts,flow/load.tcl flow/cts.tcl flow/cts_repair.tcl,$(BACKEND_STAMPS)/scan.sha,))
$(eval $(call backend_hash,route,flow/load.tcl flow/route.tcl,$(BACKEND_STAMPS)/cts.sha,))
$(eval $(call backend_hash,finish,flow/load.tcl flow/finish.tcl,$(BACKEND_STAMPS)/route.sha,))

# SCAN CHAINS
$(BACKEND_DIR)/4_1_scan.odb: $(BACKEND_STAMPS)/scan.sha $(PLACED_DB)
	cp $(PLACED_DB) $(BACKEND_DIR)/3_place.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=flow/scan_stitch.tcl RUN_LOG_NAME_STEM=4_1_scan

# CLOCK TREE
$(BACKEND_DIR)/4_2_cts.odb: $(BACKEND_STAMPS)/cts.sha $(BACKEND_DIR)/4_1_scan.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=flow/cts.tcl RUN_LOG_NAME_STEM=4_2_tree
	$(BACKEND_ORFS) run RUN_SCRIPT=flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts

# ROUTING
$(BACKEND_DIR)/5_route.odb: $(BACKEND_STAMPS)/route.sha $(BACKEND_DIR)/4_2_cts.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=flow/route.tcl RUN_LOG_NAME_STEM=5_route

# FINAL VIEWS
$(BACKEND_DIR)/6_final.gds: $(BACKEND_STAMPS)/finish.sha $(BACKEND_DIR)/5_route.odb
	$(BACKEND_ORFS) run RUN_SCRIPT=flow/finish.tcl RUN_LOG_NAME_STEM=6_finish

.PHONY: scan-stitch cts route finish
scan-stitch: $(BACKEND_DIR)/4_1_scan.odb
cts: $(BACKEND_DIR)/4_2_cts.odb
route: $(BACKEND_DIR)/5_route.odb
finish: $(BACKEND_DIR)/6_final.gds
