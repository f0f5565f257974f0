# Maracal-DBC build entry points

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/maracal_dbc.toml

.PHONY: all test signoff signoff-rtl model views clean-signoff

all: test

include flow/flow.mk
-include flow/backend.mk
-include tb/bench.mk
-include model/model.mk

# CI
# The landing test: specification-level sign-off groups on the RTL, the
# flow through global placement with its own checks, and the early sign-off
# run on the placed database.
test: signoff-rtl ci-flow check-floorplan early

signoff-rtl:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff-rtl

# SIGN-OFF
signoff:
	signoff run $(SIGNOFF_CONFIG)
