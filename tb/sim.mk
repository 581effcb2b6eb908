# RTL SIMULATION
SIM_DIR := $(BUILD)/sim
SIM_DESIGN := designs/pessac_lsu.json
SIM_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')
SIM_TESTS = $(shell $(PYTHON) -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))')

$(SIM_DIR)/bench: $(wildcard rtl/*.sv tb/*.sv tb/macros/*.v tb/cells/*.v) $(SIM_DESIGN)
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
