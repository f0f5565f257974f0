# Maracal-DBC build entry points

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/maracal_dbc.toml

.PHONY: all test signoff signoff-rtl model views clean-signoff

all: test

include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include tb/bench.mk
include model/model.mk

# CI
# The landing test: specification-level sign-off groups on the RTL, the
# bench at two depths, the four-state run with traffic and its bad case, the
# flow through global placement with its own checks, and the early sign-off
# run on the placed database.
test: signoff-rtl bench-depths traffic-xchecks ci-flow check-floorplan early

signoff-rtl:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-rtl

# SIGN-OFF
# Every stage to GDS, then our own checks beside the whole sign-off run. A failed own check does not stop the
# sign-off run, so one pass shows every miss, and make still fails at the end. SIGNOFF_ARGS=--record writes the run's
# figures to runs/signoff.csv.
signoff: $(BACKEND_DIR)/6_final.gds
	$(MAKE) --no-print-directory -k -j 2 signoff-own signoff-whole

# Our own checks, one after another, beside the whole sign-off run
.PHONY: signoff-own signoff-whole
signoff-own: $(BACKEND_DIR)/6_final.gds
	$(MAKE) --no-print-directory -k signoff-scripts check-cases

signoff-whole: $(BACKEND_DIR)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
