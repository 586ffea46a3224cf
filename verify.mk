# Verification targets

PYTHON ?= /usr/bin/python3
SIGNOFF_CONFIG := signoff/cgeq.toml

.PHONY: model-tests cases-check function-checks

# Run the model's own tests
model-tests:
	@echo "verify: model tests"
	$(PYTHON) -m pytest -q model

# Check that the committed vectors match the model
cases-check:
	@echo "verify: vectors against the model"
	$(PYTHON) model/make_cases.py --check

# Run the bench, coverage and mutants through sign-off
function-checks:
	@echo "verify: lock, design, bench, coverage and mutants"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function

# Run the reset-window bench on an RTL
# It also runs under sign-off as an extra bench, which only the coverage and mutant checks run.
RESET_WINDOW_RTL ?= rtl
RESET_WINDOW_BENCH ?= tb/cgeq_reset_window_tb.sv
RESET_WINDOW_ARGS ?=
RESET_WINDOW_DIR ?= build/checks/reset_window
.PHONY: reset-window
reset-window:
	@echo "verify: reset-window bench on $(RESET_WINDOW_RTL)"
	@rm -rf $(RESET_WINDOW_DIR) && mkdir -p $(RESET_WINDOW_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	    -O1 --top-module cgeq_reset_window_tb -Mdir $(RESET_WINDOW_DIR)/obj -o bench scripts/clock_gate_cell.sv \
	    $(sort $(wildcard rtl/macros/*.sv)) $$(ls $(RESET_WINDOW_RTL)/*_pkg.sv) \
	    $$(ls $(RESET_WINDOW_RTL)/*.sv | grep -v '_pkg\.sv$$') $(RESET_WINDOW_BENCH) \
	    > $(RESET_WINDOW_DIR)/build.log 2>&1 || { tail -20 $(RESET_WINDOW_DIR)/build.log; exit 1; }
	$(RESET_WINDOW_DIR)/obj/bench +verilator+rand+reset+2 +verilator+seed+1 $(RESET_WINDOW_ARGS) 2>&1 \
	    | tee $(RESET_WINDOW_DIR)/run.log
	@grep -q '^BENCH PASS' $(RESET_WINDOW_DIR)/run.log || { echo "reset-window: no BENCH PASS"; exit 1; }

# Run the scan-gap bench on an RTL, with its assertions on
# Each round shifts, idles with scan_en low, resets and runs a batch that must match the vectors.
SCAN_GAP_RTL ?= rtl
SCAN_GAP_BENCH ?= tb/cgeq_scan_gap_tb.sv
SCAN_GAP_ARGS ?=
SCAN_GAP_DIR ?= build/checks/scan_gap
.PHONY: scan-gap
scan-gap:
	@echo "verify: scan-gap bench on $(SCAN_GAP_RTL)"
	@rm -rf $(SCAN_GAP_DIR) && mkdir -p $(SCAN_GAP_DIR)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	    -O1 --top-module cgeq_scan_gap_tb -Mdir $(SCAN_GAP_DIR)/obj -o bench scripts/clock_gate_cell.sv \
	    $(sort $(wildcard rtl/macros/*.sv)) $$(ls $(SCAN_GAP_RTL)/*_pkg.sv) \
	    $$(ls $(SCAN_GAP_RTL)/*.sv | grep -v '_pkg\.sv$$') $(SCAN_GAP_BENCH) \
	    > $(SCAN_GAP_DIR)/build.log 2>&1 || { tail -20 $(SCAN_GAP_DIR)/build.log; exit 1; }
	{ $(SCAN_GAP_DIR)/obj/bench +verilator+rand+reset+2 +verilator+seed+1 $(SCAN_GAP_ARGS) 2>&1; \
	    echo $$? > $(SCAN_GAP_DIR)/status; } | tee $(SCAN_GAP_DIR)/run.log
	@test "$$(cat $(SCAN_GAP_DIR)/status)" = 0 \
	    || { echo "scan-gap: bench exit status $$(cat $(SCAN_GAP_DIR)/status)"; exit 1; }
	@! grep -q '%Error' $(SCAN_GAP_DIR)/run.log || { echo "scan-gap: the run reported an error"; exit 1; }
	@grep -q '^BENCH PASS' $(SCAN_GAP_DIR)/run.log || { echo "scan-gap: no BENCH PASS"; exit 1; }

# Check that cgeq elaborates with two lanes and that elaboration refuses one or three
# Both tools must agree. Verilator reports $error at elaboration as a warning, so it is promoted here.
LANES_CHECK_RTL ?= rtl
LANES_CHECK_DIR ?= build/checks/lanes
LANES_CHECK_MESSAGE := LANES must be 2
.PHONY: lanes-check
lanes-check:
	@echo "verify: lane counts on $(LANES_CHECK_RTL)"
	@rm -rf $(LANES_CHECK_DIR) && mkdir -p $(LANES_CHECK_DIR)
	@sources="scripts/clock_gate_cell.sv $(sort $(wildcard rtl/macros/*.sv)) $$(ls $(LANES_CHECK_RTL)/*_pkg.sv) \
	    $$(ls $(LANES_CHECK_RTL)/*.sv | grep -v '_pkg\.sv$$')"; \
	failed=0; \
	for lanes in 2 1 3; do \
	    for tool in verilator slang; do \
	        log=$(LANES_CHECK_DIR)/$$tool-$$lanes.log; \
	        if [ $$tool = verilator ]; then \
	            timeout 600 verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Werror-USERERROR \
	                -Werror-USERFATAL --top-module cgeq -GLANES=$$lanes $$sources > $$log 2>&1; \
	        else \
	            timeout 600 yosys -q -l $$log -p "read_slang --top cgeq -G LANES=$$lanes $$(echo $$sources)" \
	                > /dev/null 2>&1; \
	        fi; \
	        status=$$?; \
	        if [ $$lanes = 2 ]; then \
	            [ $$status = 0 ] && result=pass || result=FAIL; \
	            echo "lanes-check: $$tool LANES=$$lanes exit status $$status, must elaborate: $$result"; \
	        else \
	            [ $$status != 0 ] && grep -q '$(LANES_CHECK_MESSAGE)' $$log && result=pass || result=FAIL; \
	            echo "lanes-check: $$tool LANES=$$lanes exit status $$status, must fail with '$(LANES_CHECK_MESSAGE)':" \
	                "$$result"; \
	            grep -m 1 'LANES must be' $$log | sed 's/^/    /'; \
	        fi; \
	        [ $$result = pass ] || failed=1; \
	    done; \
	done; \
	if [ $$failed = 0 ]; then echo "lanes-check: PASS"; else echo "lanes-check: FAIL"; exit 1; fi
