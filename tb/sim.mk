# RTL SIMULATION
SIM_DIR := $(BUILD)/sim
SIM_DESIGN := designs/pessac_lsu.json
SIM_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')
SIM_TESTS = $(shell $(PYTHON) -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))')
SIM_SOURCES = $(wildcard rtl/*.sv tb/*.sv tb/macros/*.v tb/cells/*.v) $(SIM_DESIGN)

.PHONY: sim sim-mixes sim-depth2

$(SIM_DIR)/bench: $(SIM_SOURCES)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal --top-module pessac_lsu_tb --Mdir $(SIM_DIR)/obj -o ../bench \
		$(SIM_RTL) tb/macros/*.v tb/cells/*.v tb/pessac_lsu_tb.sv > $(SIM_DIR)/build.log 2>&1

# Every run's log ends with BENCH PASS when all its checks held.
sim: $(SIM_DIR)/bench
	@failed=0; \
	for test in $(SIM_TESTS); do \
		$(SIM_DIR)/bench +test=$$test +period_ns=1.0 > $(SIM_DIR)/$$test.log 2>&1; \
		if grep -q '^BENCH PASS' $(SIM_DIR)/$$test.log; then echo "pass $$test"; \
		else echo "FAIL $$test: $$(grep -m1 'BENCH FAIL' $(SIM_DIR)/$$test.log)"; failed=$$((failed + 1)); fi; \
	done; \
	grep -h '^FIGURE' $(SIM_DIR)/*.log | sort | uniq; \
	test $$failed -eq 0

# LONG RUNS
# Every repeating mix of one to four requests, too long for sign-off's list of runs. Their logs
# stay out of SIM_DIR, whose figures make sim prints.
SIM_LONG_TESTS := mixes mixes_pairs
SIM_LONG_DIR := $(BUILD)/sim_mixes

# Runs the tests of $(2) on the bench $(1) side by side, with their logs in $(3).
define sim_runs
	@for test in $(2); do \
		( start=$$(date +%s); \
		  $(1) +test=$$test +period_ns=1.0 > $(3)/$$test.log 2>&1; \
		  echo $$(( $$(date +%s) - start )) > $(3)/$$test.seconds ) & \
	done; \
	wait; \
	failed=0; \
	for test in $(2); do \
		if grep -q '^BENCH PASS' $(3)/$$test.log; then echo "pass $(3)/$$test in $$(cat $(3)/$$test.seconds) s"; \
		else echo "FAIL $(3)/$$test in $$(cat $(3)/$$test.seconds) s: $$(grep -m1 'BENCH FAIL' $(3)/$$test.log)"; failed=$$((failed + 1)); fi; \
		grep '^below the line rate' $(3)/$$test.log || true; \
	done; \
	test $$failed -eq 0
endef

sim-mixes: $(SIM_DIR)/bench
	mkdir -p $(SIM_LONG_DIR)
	$(call sim_runs,$(SIM_DIR)/bench,$(SIM_LONG_TESTS),$(SIM_LONG_DIR))

# STAGING DEPTH 2
# The bench takes STAGE_DEPTH from lsu_pkg, so a copy of the package with the lowest accepted
# depth builds a second bench. The runs that fill the miss table assume depth 5 and are left out.
DEPTH2_DIR := $(BUILD)/sim_depth2
DEPTH2_TESTS := $(SIM_LONG_TESTS) workload latency ret_stall

$(DEPTH2_DIR)/lsu_pkg.sv: rtl/lsu_pkg.sv
	mkdir -p $(DEPTH2_DIR)
	sed -E 's/^( *localparam int STAGE_DEPTH *=) *[0-9]+;/\1 2;/' $< > $@
	grep -Eq '^ *localparam int STAGE_DEPTH *= *2;' $@

$(DEPTH2_DIR)/bench: $(DEPTH2_DIR)/lsu_pkg.sv $(SIM_SOURCES)
	verilator --binary --timing -Wno-fatal --top-module pessac_lsu_tb --Mdir $(DEPTH2_DIR)/obj -o ../bench \
		$(patsubst rtl/lsu_pkg.sv,$(DEPTH2_DIR)/lsu_pkg.sv,$(SIM_RTL)) tb/macros/*.v tb/cells/*.v tb/pessac_lsu_tb.sv \
		> $(DEPTH2_DIR)/build.log 2>&1

sim-depth2: $(DEPTH2_DIR)/bench
	$(call sim_runs,$(DEPTH2_DIR)/bench,$(DEPTH2_TESTS),$(DEPTH2_DIR))
