# Project checks beside sign-off

BUILD ?= build
NUM_CORES ?= 4
PYTHON_EXE ?= /opt/eda/bin/python3
CHECKS := $(BUILD)/checks

# Unknown outputs after reset, on the RTL and on both synthesized netlists
XSIM_DESIGN ?= designs/tsc_top.json
XSIM_TOP_NETLIST ?= $(BUILD)/tsc_top/1_synth.v
XSIM_RX_NETLIST ?= $(BUILD)/tsc_rx/1_synth.v

.PHONY: check-xsim check-xsim-rtl check-xsim-netlist
check-xsim: check-xsim-rtl check-xsim-netlist

check-xsim-rtl:
	env XSIM_DESIGN=$(XSIM_DESIGN) XSIM_OUT=$(CHECKS)/xsim scripts/xsim_reset.sh rtl

check-xsim-netlist:
	env XSIM_DESIGN=$(XSIM_DESIGN) XSIM_OUT=$(CHECKS)/xsim scripts/xsim_reset.sh netlist $(XSIM_TOP_NETLIST) $(XSIM_RX_NETLIST)

# Flat timing of both levels: final (sign-off's netlists and parasitics) or placed (the flow's databases)
FLAT_SOURCE ?= final
FLAT_MODES ?= func capture shift
FLAT_CORNERS ?= slow fast
FLAT_SDC_DIR ?= constraints

.PHONY: flat-timing
flat-timing:
	env NUM_CORES=$(NUM_CORES) python3 scripts/flat_timing.py $(FLAT_SOURCE) --out $(CHECKS)/flat --modes "$(FLAT_MODES)" \
	  --corners "$(FLAT_CORNERS)" --sdc-dir $(FLAT_SDC_DIR)

# Static drop of each rail, summed over the partition and the top
IR_RX_REPORT ?= $(BUILD)/signoff/tsc_rx/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/tsc_top/report.json

.PHONY: ir-sum
ir-sum:
	python3 scripts/ir_sum.py --rx $(IR_RX_REPORT) --top $(IR_TOP_REPORT)

# Wide TopMetal2 spacing in the top's GDS, and the check itself on a small drawn layout
TM2_GDS ?= $(BUILD)/tsc_top/6_final.gds

.PHONY: check-tm2 test-tm2
check-tm2:
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(TM2_GDS)

test-tm2:
	$(PYTHON_EXE) tests/faults/tm2_close_wide_line.py $(CHECKS)/tm2/pass.gds --clean
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(CHECKS)/tm2/pass.gds
	$(PYTHON_EXE) tests/faults/tm2_close_wide_line.py $(CHECKS)/tm2/fail.gds
	if $(PYTHON_EXE) scripts/check_tm2_spacing.py $(CHECKS)/tm2/fail.gds; then \
	  echo "tm2: FAIL the failing pair was not found"; exit 1; fi
	@echo "tm2: PASS the check keeps the passing lines and finds the failing pair"

# Partition channels and orientation in the top, and the routed partition's utilization
CHANNELS_TOP_DB ?= $(BUILD)/tsc_top/6_final.odb
CHANNELS_RX_DB ?= $(BUILD)/tsc_rx/6_final.odb

.PHONY: check-channels
check-channels:
	openroad -no_init -no_splash -threads $(NUM_CORES) -python -exit scripts/check_channels.py \
	  $(if $(CHANNELS_TOP_DB),--top $(CHANNELS_TOP_DB)) $(if $(CHANNELS_RX_DB),--rx $(CHANNELS_RX_DB))
