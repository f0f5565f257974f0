BENCH_BUILD   ?= build/tb
BENCH_JOBS    ?= 3
BENCH_PERIOD  ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_MACROS  := $(wildcard rtl/macros/*.sv)
BENCH_CELLS   := tb/cells/ICGx1_ASAP7_75t_L.sv
BENCH_TOP_RTL := rtl/maracal_dbc.sv

# The bench's C++ is compiled without optimisation: at -Os one translation
# unit takes 10 to 30 minutes, at -O0 the build takes under two and the runs
# about three times longer.
VERILATOR_BENCH := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --top-module maracal_dbc_tb --build-jobs $(BENCH_JOBS) --verilate-jobs $(BENCH_JOBS) \
                   -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: bench-quick bench-depths bench-build model-test

# DEFAULT DEPTH

$(BENCH_BUILD)/default/sim: $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)/default
	$(VERILATOR_BENCH) -Mdir $(BENCH_BUILD)/default/obj -o ../sim \
	  $(BENCH_CELLS) $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/default/build.log 2>&1 \
	  || (tail -30 $(BENCH_BUILD)/default/build.log; exit 1)

bench-build: $(BENCH_BUILD)/default/sim

bench-quick: $(BENCH_BUILD)/default/sim
	tb/run_bench.sh $(BENCH_BUILD)/default default $(BENCH_PERIOD)

# OTHER DEPTHS

# Verilator sets parameters of the top level only, so these builds compile a
# copy of the design top whose WINDOW_DEPTH default is replaced.
$(BENCH_BUILD)/depth%/sim: $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)/depth$*
	sed -E 's/(parameter[[:space:]]+int[[:space:]]+WINDOW_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$*/' \
	  $(BENCH_TOP_RTL) > $(BENCH_BUILD)/depth$*/maracal_dbc.sv
	grep -Eq 'WINDOW_DEPTH[[:space:]]*=[[:space:]]*$*\b' $(BENCH_BUILD)/depth$*/maracal_dbc.sv \
	  || (echo "WINDOW_DEPTH default not found in $(BENCH_TOP_RTL)"; exit 1)
	$(VERILATOR_BENCH) -Mdir $(BENCH_BUILD)/depth$*/obj -o ../sim \
	  $(BENCH_CELLS) $(BENCH_MACROS) $(filter-out $(BENCH_TOP_RTL),$(BENCH_RTL)) \
	  $(BENCH_BUILD)/depth$*/maracal_dbc.sv $(BENCH_FILES) > $(BENCH_BUILD)/depth$*/build.log 2>&1 \
	  || (tail -30 $(BENCH_BUILD)/depth$*/build.log; exit 1)

BENCH_DEPTHS ?= 16 48

bench-depths: $(foreach depth,$(BENCH_DEPTHS),$(BENCH_BUILD)/depth$(depth)/sim)
	status=0; \
	for depth in $(BENCH_DEPTHS); do \
	  tb/run_bench.sh $(BENCH_BUILD)/depth$$depth $$depth $(BENCH_PERIOD) || status=1; \
	done; \
	exit $$status

# REFERENCE MODEL SELF-TEST

model-test:
	mkdir -p $(BENCH_BUILD)/model_test
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dbc_ref_model_test \
	  --build-jobs $(BENCH_JOBS) -Mdir $(BENCH_BUILD)/model_test/obj -o ../model_test \
	  model/dbc_ref_model.sv tb/dbc_ref_model_test.sv > $(BENCH_BUILD)/model_test/build.log 2>&1 \
	  || (tail -30 $(BENCH_BUILD)/model_test/build.log; exit 1)
	$(BENCH_BUILD)/model_test/model_test | tee $(BENCH_BUILD)/model_test/run.log | grep "^MODEL TEST"
	grep -q "^MODEL TEST PASS" $(BENCH_BUILD)/model_test/run.log

# FOUR-STATE RUN WITH TRAFFIC
# Icarus on the RTL as Yosys elaborates it, where a bit that nothing drives reads unknown. The bad case is the
# window with one assignment taken out by tests/cases/window_order_undriven.sed, and must give the FAIL verdict.
XCHECK_DIR        := $(BENCH_BUILD)/traffic_xcheck
XCHECK_BAD_WINDOW := $(XCHECK_DIR)/bad/dbc_window.sv

.PHONY: traffic-xchecks traffic-xcheck traffic-xcheck-bad

traffic-xchecks:
	$(MAKE) --no-print-directory -j 2 traffic-xcheck traffic-xcheck-bad

traffic-xcheck:
	python3 scripts/traffic_xcheck.py $(XCHECK_DIR)/rtl rtl

traffic-xcheck-bad:
	@mkdir -p $(XCHECK_DIR)/bad
	sed -f tests/cases/window_order_undriven.sed rtl/dbc_window.sv > $(XCHECK_BAD_WINDOW)
	@changed=$$(diff rtl/dbc_window.sv $(XCHECK_BAD_WINDOW) | grep -c '^>'); [ "$$changed" -eq 1 ] \
		|| { echo "traffic-xcheck-bad: the bad case changed $$changed lines of rtl/dbc_window.sv, not 1"; exit 1; }
	$(call expect_fail,traffic_xcheck,python3 scripts/traffic_xcheck.py $(XCHECK_DIR)/bad rtl \
		$(subst rtl/dbc_window.sv,$(XCHECK_BAD_WINDOW),$(BENCH_RTL)))
