# HAND-OFF VIEWS
# views-only writes the views from VIEWS_DB and builds nothing, so the views of an earlier stage can be tried by
# naming its database. An empty VIEWS_SPEF then times it on placement estimates.
VIEWS_DIR ?= build/views
VIEWS_DB ?= $(BACKEND_DIR)/6_final.odb
VIEWS_SPEF ?= $(BACKEND_DIR)/6_final.spef
VIEWS_GDS ?= $(BACKEND_DIR)/6_final.gds
VIEWS_NETLIST ?= $(BACKEND_DIR)/6_final.v
VIEWS_SCAN_CHAINS ?= $(BACKEND_DIR)/scan_chains.txt
VIEWS_NAME = $(VIEWS_DIR)/maracal_dbc
VIEWS_FILES = .gds .lef .v .spef _slow.lib _fast.lib _func.sdc _shift.sdc _slow_clock.rpt _slow_timing.rpt \
    _fast_clock.rpt _fast_timing.rpt _scan_chains.txt
VIEWS_ORFS = $(BACKEND_ORFS) run RUN_SCRIPT=flow/views.tcl VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF)

.PHONY: views views-only
views: $(BACKEND_DIR)/6_final.gds
	$(MAKE) --no-print-directory views-only

views-only:
	@for file in $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_GDS) $(VIEWS_NETLIST) $(VIEWS_SCAN_CHAINS); do \
		if [ ! -f $$file ]; then echo "views: $$file is missing"; exit 1; fi; \
	done
	mkdir -p $(VIEWS_DIR)
	rm -f $(addprefix $(VIEWS_NAME),$(VIEWS_FILES))
	cp $(VIEWS_GDS) $(VIEWS_NAME).gds
	cp $(VIEWS_NETLIST) $(VIEWS_NAME).v
	cp $(VIEWS_SCAN_CHAINS) $(VIEWS_NAME)_scan_chains.txt
	$(if $(VIEWS_SPEF),cp $(VIEWS_SPEF) $(VIEWS_NAME).spef)

# Liberty, one corner per session
	$(VIEWS_ORFS) RUN_LOG_NAME_STEM=7_views_slow VIEWS_CORNER=slow
	$(VIEWS_ORFS) RUN_LOG_NAME_STEM=7_views_fast VIEWS_CORNER=fast

# Clock and timing reports, one corner per session
	$(VIEWS_ORFS) RUN_LOG_NAME_STEM=7_views_slow_reports VIEWS_CORNER=slow VIEWS_REPORTS=1
	$(VIEWS_ORFS) RUN_LOG_NAME_STEM=7_views_fast_reports VIEWS_CORNER=fast VIEWS_REPORTS=1

# SDC of each mode, and the abstract
	$(VIEWS_ORFS) RUN_LOG_NAME_STEM=7_views_func VIEWS_MODE=func
	$(VIEWS_ORFS) RUN_LOG_NAME_STEM=7_views_shift VIEWS_MODE=shift

# A session that ends without its file must not leave the views looking complete.
	@for file in $(addprefix $(VIEWS_NAME),$(filter-out $(if $(VIEWS_SPEF),,.spef),$(VIEWS_FILES))); do \
		if [ ! -s $$file ]; then echo "views: $$file was not written"; exit 1; fi; \
	done
