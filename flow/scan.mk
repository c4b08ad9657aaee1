# Scan shift simulation

BUILD ?= build
NUM_CORES ?= 4
SCAN_RX_NETLIST ?= $(BUILD)/tsc_rx/6_final.v
SCAN_TOP_NETLIST ?= $(BUILD)/tsc_top/6_final.v
SCAN_OUT ?= $(BUILD)/scan
SCAN_SEED ?= 1

SCAN_ENV = RX_NETLIST=$(SCAN_RX_NETLIST) TOP_NETLIST=$(SCAN_TOP_NETLIST) SCAN_OUT=$(SCAN_OUT) \
  SCAN_SEED=$(SCAN_SEED) NUM_CORES=$(NUM_CORES)

.PHONY: check-scan check-scan-rx check-scan-top test-scan
check-scan:
	env $(SCAN_ENV) scripts/scan_shift.sh all

check-scan-rx:
	env $(SCAN_ENV) scripts/scan_shift.sh rx

check-scan-top:
	env $(SCAN_ENV) scripts/scan_shift.sh top

# Run the check on a partition netlist with one flop dropped from chain 0, which must fail
test-scan:
	python3 tests/faults/scan_break_chain.py $(SCAN_RX_NETLIST) $(SCAN_OUT)/faults/tsc_rx/6_final.v
	if env $(SCAN_ENV) RX_NETLIST=$(SCAN_OUT)/faults/tsc_rx/6_final.v SCAN_OUT=$(SCAN_OUT)/faults \
	  scripts/scan_shift.sh rx > $(SCAN_OUT)/faults/shift.log 2>&1; then \
	  echo "scan: FAIL the shortened chain was not found"; exit 1; fi
	grep -E 'trace FAIL|chain 0 length' $(SCAN_OUT)/faults/shift.log
	@echo "scan: PASS the check finds the shortened chain"
