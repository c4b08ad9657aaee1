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
FLAT_OUT ?= $(CHECKS)/flat
FLAT_SIGNOFF ?= $(BUILD)/signoff
# The top's sign-off run, which may lie apart from the partition's (an engineering change signs off its own top)
FLAT_TOP_SIGNOFF ?= $(FLAT_SIGNOFF)/tsc_top
FLAT_INPUTS = --rx-netlist $(FLAT_SIGNOFF)/tsc_rx/layout/final.v --top-netlist $(FLAT_TOP_SIGNOFF)/layout/final.v \
  --rx-spef $(FLAT_SIGNOFF)/tsc_rx/parasitics/CORNER.spef --top-spef $(FLAT_TOP_SIGNOFF)/parasitics/CORNER.spef \
  --top-signoff $(FLAT_TOP_SIGNOFF)

.PHONY: flat-timing flat-inputs
flat-timing:
	env NUM_CORES=$(NUM_CORES) python3 scripts/flat_timing.py $(FLAT_SOURCE) --out $(FLAT_OUT) --modes "$(FLAT_MODES)" \
	  --corners "$(FLAT_CORNERS)" --sdc-dir $(FLAT_SDC_DIR) $(FLAT_INPUTS)

# Copy the sign-off netlists and slow parasitics that flat timing reads, and the top's func constraints as read at the
# slow corner, for the release faults: sign-off leaves its own output folder out of the project copies in which it
# plants them
FLAT_COPY := $(CHECKS)/flat_inputs
FLAT_COPY_TIMING := timing/func/slow_1p08V_125C
flat-inputs:
	for level in tsc_rx tsc_top; do \
	  mkdir -p $(FLAT_COPY)/$$level/layout $(FLAT_COPY)/$$level/parasitics; \
	  cp $(BUILD)/signoff/$$level/layout/final.v $(FLAT_COPY)/$$level/layout/; \
	  cp $(BUILD)/signoff/$$level/parasitics/slow_1p08V_125C.spef $(FLAT_COPY)/$$level/parasitics/; \
	done
	mkdir -p $(FLAT_COPY)/tsc_top/$(FLAT_COPY_TIMING)
	cp $(BUILD)/signoff/tsc_top/$(FLAT_COPY_TIMING)/effective.sdc $(FLAT_COPY)/tsc_top/$(FLAT_COPY_TIMING)/
	find $(FLAT_COPY) -type f | sort | xargs ls -l

# Port budget check of flat timing, on the constraints and on two damaged copies, func at the slow corner only.
# Other groups may overrun on the good constraints, so the results group is judged alone there, and every other
# failure but an overrun stops the test.
FLAT_BUDGET_TEST := $(CHECKS)/flat_budget
FLAT_BUDGET_RUN = env NUM_CORES=$(NUM_CORES) python3 scripts/flat_timing.py $(FLAT_SOURCE) --budget-only --modes func \
  --corners slow $(FLAT_INPUTS)
FLAT_BUDGET_RESULTS = awk '$$5 == "res" && $$11 == "$(1)"' $(FLAT_BUDGET_TEST)/$(2)/func/slow/budgets.txt | wc -l

.PHONY: test-flat-budget
test-flat-budget:
	rm -rf $(FLAT_BUDGET_TEST)
	tests/faults/flat_budget_cut.sh $(FLAT_BUDGET_TEST)/cut_constraints cut
	tests/faults/flat_budget_cut.sh $(FLAT_BUDGET_TEST)/unreadable_constraints unreadable
	@echo "flat budget: the constraints as they are"
	$(FLAT_BUDGET_RUN) --out $(FLAT_BUDGET_TEST)/good > $(FLAT_BUDGET_TEST)/good.log 2>&1 || true
	if grep "FLAT FAIL" $(FLAT_BUDGET_TEST)/good.log | grep -v "overrun by"; then \
	  echo "flat budget: FAIL the check did not measure every pin, see $(FLAT_BUDGET_TEST)/good.log"; exit 1; fi
	test "$$($(call FLAT_BUDGET_RESULTS,PASS,good))" = 4 || \
	  { echo "flat budget: FAIL res_* did not pass in all four instances"; exit 1; }
	@echo "flat budget: res_* setup budget cut to 0.5 ns"
	if $(FLAT_BUDGET_RUN) --out $(FLAT_BUDGET_TEST)/cut --sdc-dir $(FLAT_BUDGET_TEST)/cut_constraints \
	  > $(FLAT_BUDGET_TEST)/cut.log 2>&1; then echo "flat budget: FAIL the step passed with the cut budget"; exit 1; fi
	test "$$($(call FLAT_BUDGET_RESULTS,FAIL,cut))" = 4 || \
	  { echo "flat budget: FAIL the cut budget was not overrun in all four instances"; exit 1; }
	@echo "flat budget: a budget line that the reader does not take"
	if $(FLAT_BUDGET_RUN) --out $(FLAT_BUDGET_TEST)/unreadable --sdc-dir $(FLAT_BUDGET_TEST)/unreadable_constraints \
	  > $(FLAT_BUDGET_TEST)/unreadable.log 2>&1; then echo "flat budget: FAIL the step passed an unread line"; exit 1; fi
	grep "budget line not read" $(FLAT_BUDGET_TEST)/unreadable.log || \
	  { echo "flat budget: FAIL the unread line was not reported"; exit 1; }
	@echo "flat budget: PASS the check passes res_* as constrained, and fails the cut budget and the unread line"

# Static drop of each rail, summed over the partition and the top
IR_RX_REPORT ?= $(BUILD)/signoff/tsc_rx/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/tsc_top/report.json
IR_TOP_NAME ?= tsc_top

.PHONY: ir-sum
ir-sum:
	python3 scripts/ir_sum.py --rx $(IR_RX_REPORT) --top $(IR_TOP_REPORT) --top-name $(IR_TOP_NAME)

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
