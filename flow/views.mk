# HAND-OFF VIEWS
# views-only writes the views from VIEWS_DB and builds nothing, so the views of an earlier stage can be tried by
# naming its database. An empty VIEWS_SPEF then times it on placement estimates.
VIEWS_DIR ?= build/views
VIEWS_DB ?= $(BACKEND_DIR)/6_final.odb
VIEWS_SPEF ?= $(BACKEND_DIR)/6_final.spef
VIEWS_GDS ?= $(BACKEND_DIR)/6_final.gds
VIEWS_NETLIST ?= $(BACKEND_DIR)/6_final.v
VIEWS_NAME = $(VIEWS_DIR)/maracal_dbc
VIEWS_ORFS = $(BACKEND_ORFS) run RUN_SCRIPT=flow/views.tcl VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF)

.PHONY: views views-only
views: $(BACKEND_DIR)/6_final.gds
	$(MAKE) --no-print-directory views-only

views-only:
	@for file in $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_GDS) $(VIEWS_NETLIST); do \
		if [ ! -f $$file ]; then echo "views: $$file is missing"; exit 1; fi; \
	done
	mkdir -p $(VIEWS_DIR)
	rm -f $(addprefix $(VIEWS_NAME),.gds .lef .v .spef _slow.lib _fast.lib _func.sdc _shift.sdc)
	cp $(VIEWS_GDS) $(VIEWS_NAME).gds
	cp $(VIEWS_NETLIST) $(VIEWS_NAME).v
	$(if $(VIEWS_SPEF),cp $(VIEWS_SPEF) $(VIEWS_NAME).spef)

# Liberty, one corner per session
	$(VIEWS_ORFS) RUN_LOG_NAME_STEM=7_views_slow VIEWS_CORNER=slow
	$(VIEWS_ORFS) RUN_LOG_NAME_STEM=7_views_fast VIEWS_CORNER=fast

# SDC of each mode, and the abstract
	$(VIEWS_ORFS) RUN_LOG_NAME_STEM=7_views_func VIEWS_MODE=func
	$(VIEWS_ORFS) RUN_LOG_NAME_STEM=7_views_shift VIEWS_MODE=shift
