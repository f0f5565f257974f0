MODEL_DIR ?= build/model
MODEL_THREADS ?= 2
MODEL_LIMIT ?= 300
MESSAGES_MODEL = model/murphi/dbc_messages.m
WINDOW_MODEL = model/murphi/dbc_window.m

DEADLOCK_DETECTION = stuttering
SYMMETRY_REDUCTION = heuristic
RUMUR_FLAGS = --threads $(MODEL_THREADS) --deadlock-detection $(DEADLOCK_DETECTION) \
              --symmetry-reduction $(SYMMETRY_REDUCTION)
MODEL_CFLAGS = -O2 -mcx16

.PHONY: model model-faults

# BUILD
# A run is a model with some of its constants overridden (NAME=VALUE). An
# override that matches no constant stops the build, so no run checks less
# than its name says.
override_name = $(word 1,$(subst =, ,$(1)))
override_value = $(word 2,$(subst =, ,$(1)))

define model_run
$(MODEL_DIR)/$(1): $(2) model/model.mk
	@mkdir -p $(MODEL_DIR)
	sed -e '' $(foreach o,$(3),-e 's/^\(  $(call override_name,$(o)):\) [^;]*;/\1 $(call override_value,$(o));/') $(2) > $(MODEL_DIR)/$(1).m
	@$(foreach o,$(3),grep -q '^  $(call override_name,$(o)): $(call override_value,$(o));' $(MODEL_DIR)/$(1).m || { echo "$(1): no constant for $(o)"; exit 1; };) true
	rumur $$(RUMUR_FLAGS) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	cc $(MODEL_CFLAGS) -o $$@ $(MODEL_DIR)/$(1).c -lpthread
endef

# RUNS
WINDOW_LATENCY = WINDOW_DEPTH=4 RESOURCES_MODELLED=false BACK_PRESSURE=false STATE_BEATS=true TIMEOUT_SETTINGS=2 LIVENESS_CHECK=true
WINDOW_PRESSURE = WINDOW_DEPTH=2 RESOURCES_MODELLED=false

$(eval $(call model_run,dbc_messages,$(MESSAGES_MODEL),))
$(eval $(call model_run,dbc_window,$(WINDOW_MODEL),))
$(eval $(call model_run,dbc_window_latency,$(WINDOW_MODEL),$(WINDOW_LATENCY)))
$(eval $(call model_run,dbc_window_pressure,$(WINDOW_MODEL),$(WINDOW_PRESSURE)))

# Without resource tables no batch number is ever set, so symmetry reduction
# only costs time.
$(MODEL_DIR)/dbc_window_latency $(MODEL_DIR)/dbc_window_pressure: SYMMETRY_REDUCTION = off

# Every run of one model shares its time limit.
define model_check
	@cd $(MODEL_DIR) && start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(SHELL) -c 'for run in $(2); do ./$$run > $$run.log 2>&1 || exit 1; done'; \
	status=$$?; \
	for run in $(2); do grep -H -E 'No error found|error\(s\) found|states,|Assertion|failed|violated|deadlock' $$run.log; done; \
	echo "$(1): $$(( $$(date +%s) - start )) s of $(MODEL_LIMIT) s"; \
	if [ $$status -eq 124 ]; then echo "$(1): time limit exceeded"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$(1): error found, trace in $(MODEL_DIR)"; exit 1; fi; \
	for run in $(2); do grep -q 'No error found' $$run.log || { echo "$$run: no result"; exit 1; }; done
endef

model: $(addprefix $(MODEL_DIR)/,dbc_messages dbc_window dbc_window_latency dbc_window_pressure)
	$(call model_check,dbc_messages,dbc_messages)
	$(call model_check,dbc_window,dbc_window dbc_window_latency dbc_window_pressure)

# FAULT RUNS
# Each run breaks one rule and must stop on the error that names it.
define model_fault
$(eval $(call model_run,$(1),$(2),$(3)))
model-faults: model-fault-$(1)
.PHONY: model-fault-$(1)
model-fault-$(1): $(MODEL_DIR)/$(1)
	@cd $(MODEL_DIR) && { timeout $(MODEL_LIMIT) ./$(1) > $(1).log 2>&1; test $$$$? -eq 1; } \
	  && grep -q '$(4)' $(1).log \
	  && echo "$(1): stops on '$(4)'" \
	  || { echo "$(1): expected error '$(4)' not seen, see $(MODEL_DIR)/$(1).log"; exit 1; }
endef

$(eval $(call model_fault,fault_no_resource_closes,$(MESSAGES_MODEL),RESOURCE_CLOSES=false,liveness property .every accepted draw retires. violated))
$(eval $(call model_fault,fault_front_ends_kept,$(MESSAGES_MODEL),FRONT_END_RESET=false,tag issued while a front end still holds it))
$(eval $(call model_fault,fault_no_generation,$(MESSAGES_MODEL),GENERATION_COMPARE=false,duplicate completion matched a live batch))
$(eval $(call model_fault,fault_number_freed_early,$(MESSAGES_MODEL),NUMBER_FREED_AT_RETIRE=false,batch number taken while a draw still names it))
$(eval $(call model_fault,fault_one_lane,$(WINDOW_MODEL),$(WINDOW_LATENCY) RESOURCE_RULE=1,close queue backlog above one))
$(eval $(call model_fault,fault_lane_first,$(WINDOW_MODEL),$(WINDOW_LATENCY) DRAW_LANE_FIRST=false,draw-closed batch waits two cycles in the close queue))
$(eval $(call model_fault,fault_stall_on_both_lanes,$(WINDOW_MODEL),$(WINDOW_LATENCY) STALL_ON_DRAW_LANE=false,draw held with no back-pressure))
$(eval $(call model_fault,fault_lane_stops_in_drain,$(WINDOW_MODEL),$(WINDOW_LATENCY) RESOURCE_ISSUE_IN_DRAIN=false,liveness property .resource lane drains. violated))
$(eval $(call model_fault,fault_shared_port,$(WINDOW_MODEL),SEPARATE_PORTS=false,batch issued beyond its port.s credit))
$(eval $(call model_fault,fault_no_resource_rule,$(WINDOW_MODEL),RESOURCE_RULE=0,deadlock))
$(eval $(call model_fault,fault_new_batch_closes,$(WINDOW_MODEL),NEW_BATCH_STAYS_OPEN=false,one draw closed more than two batches))
$(eval $(call model_fault,fault_single_close_queue,$(WINDOW_MODEL),DOUBLE_CLOSE_QUEUE=false,batch number in two places))
$(eval $(call model_fault,fault_no_displace,$(WINDOW_MODEL),DISPLACE_ORDER_DEPENDENT=false,order-dependent batch left open behind a younger one))
$(eval $(call model_fault,fault_place_margin,$(WINDOW_MODEL),PLACE_MARGIN=1,sequence table overflow))

# The stutter check would report this trap as a deadlock before the liveness
# pass could name the resource lane.
$(MODEL_DIR)/fault_lane_stops_in_drain: DEADLOCK_DETECTION = off
