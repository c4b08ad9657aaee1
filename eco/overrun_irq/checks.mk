# Project checks and hand-off views of release 1.1

# The 1.1 top, with the released partition beside it
ECO_SIGNOFF_NAME ?= tsc_top_1_1
ECO_RESULTS ?= $(BUILD)/eco
ECO_SYNTH_NETLIST ?= $(ECO_RESULTS)/1_synth.v
ECO_PATCHED ?= $(BUILD)/eco/src
ECO_DESIGN ?= eco/overrun_irq/tsc_top.json
ECO_RX ?= $(BUILD)/tsc_rx
ECO_SIGNOFF ?= $(BUILD)/signoff/$(ECO_SIGNOFF_NAME)
ECO_STITCH_LOG ?= $(ECO_RESULTS)/logs/7_2_stitch.log
ECO_CHECKS ?= $(BUILD)/eco/checks
ECO_VIEWS ?= $(BUILD)/eco/views
ECO_RELEASED_VIEWS ?= $(BUILD)/views

# Lengths of the top's own chains 8 and 9
ECO_OWN_CHAINS ?= 2200 380

# Flat timing reads the partition from FLAT_SIGNOFF/tsc_rx and the top from FLAT_TOP_SIGNOFF
ECO_FLAT_SIGNOFF ?= $(BUILD)/signoff
ECO_FLAT_TOP_SIGNOFF ?= $(ECO_SIGNOFF)
ECO_FLAT_COPY = $(ECO_CHECKS)/flat_inputs

ECO_XSIM_BENCH ?= $(ECO_PATCHED)/tb/xsim/tsc_xsim_tb.sv
ECO_SUBMAKE_VARS = --no-print-directory CHECKS=$(ECO_CHECKS)

# Every check of 1.0's sign-off, on 1.1. Every step runs even when one before it fails, and the target fails if
# any did
ECO_CHECK_STEPS := eco-check-xsim-rtl eco-check-xsim-netlist eco-check-scan eco-flat-timing eco-test-flat-budget \
  eco-ir-sum eco-check-tm2 eco-test-tm2 eco-check-channels
ECO_CHECKS_FAILED = $(ECO_CHECKS)/failed

.PHONY: eco-checks $(ECO_CHECK_STEPS) eco-flat-inputs
eco-checks:
	mkdir -p $(ECO_CHECKS)
	rm -f $(ECO_CHECKS_FAILED)
	for check in $(ECO_CHECK_STEPS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || echo "$$check" >> $(ECO_CHECKS_FAILED); \
	done
	if [ -s $(ECO_CHECKS_FAILED) ]; then echo "eco-checks: FAIL in $$(echo $$(cat $(ECO_CHECKS_FAILED)))"; exit 1; fi
	@echo "eco-checks: every project check of release 1.1 passed"

# Unknown outputs after reset, on the patched RTL and on the 1.1 netlist with the released partition. The log must
# name the patched files, or the design list still points at the frozen RTL
eco-check-xsim-rtl:
	mkdir -p $(ECO_CHECKS)
	env XSIM_BENCH=$(ECO_XSIM_BENCH) $(MAKE) $(ECO_SUBMAKE_VARS) check-xsim-rtl XSIM_DESIGN=$(ECO_DESIGN) 2>&1 \
	  | tee $(ECO_CHECKS)/xsim_rtl.log
	grep -q '^xsim:   $(ECO_PATCHED)/rtl/tsc_apb_regs.sv$$' $(ECO_CHECKS)/xsim_rtl.log \
	  || { echo "xsim: FAIL $(ECO_DESIGN) does not list $(ECO_PATCHED)/rtl/tsc_apb_regs.sv"; exit 1; }

eco-check-xsim-netlist:
	env XSIM_BENCH=$(ECO_XSIM_BENCH) $(MAKE) $(ECO_SUBMAKE_VARS) check-xsim-netlist XSIM_DESIGN=$(ECO_DESIGN) \
	  XSIM_TOP_NETLIST=$(ECO_SYNTH_NETLIST) XSIM_RX_NETLIST=$(ECO_RX)/1_synth.v

# Scan shift through all ten chains, then hold the top's own chains to their stitched lengths
eco-check-scan: eco-netlist
	mkdir -p $(ECO_CHECKS)
	env TOP_STITCH_LOG=$(ECO_STITCH_LOG) $(MAKE) $(ECO_SUBMAKE_VARS) check-scan SCAN_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
	  SCAN_RX_NETLIST=$(ECO_RX)/6_final.v SCAN_OUT=$(ECO_CHECKS)/scan 2>&1 | tee $(ECO_CHECKS)/scan.log
	lengths=$$(sed -n 's/^tsc_top: PASS, lengths \([0-9 ]*\), bench .*/\1/p' $(ECO_CHECKS)/scan.log); \
	echo "scan: top chains $$lengths"; \
	[[ $$(wc -w <<< "$$lengths") == 10 ]] || { echo "scan: FAIL the top did not shift ten chains"; exit 1; }; \
	[[ $$(cut -d' ' -f9,10 <<< "$$lengths") == "$(ECO_OWN_CHAINS)" ]] \
	  || { echo "scan: FAIL chains 8 and 9 are not $(ECO_OWN_CHAINS) long"; exit 1; }; \
	echo "scan: PASS chains 8 and 9 hold $(ECO_OWN_CHAINS) flops"

# Flat timing and its budget test on the 1.1 sign-off output. The logs must show the 1.1 top's parasitics, so that
# a flow that ignores FLAT_TOP_SIGNOFF cannot time 1.0's top unnoticed
ECO_FLAT_VARS = FLAT_SIGNOFF=$(ECO_FLAT_SIGNOFF) FLAT_TOP_SIGNOFF=$(ECO_FLAT_TOP_SIGNOFF)
eco_flat_top_read = grep -qF 'into $(ECO_FLAT_TOP_SIGNOFF)/parasitics/' $(1) \
  || { echo "flat: FAIL $(1) shows no parasitics of the top from $(ECO_FLAT_TOP_SIGNOFF)"; status=1; }

eco-flat-timing:
	mkdir -p $(ECO_CHECKS)
	status=0; \
	$(MAKE) $(ECO_SUBMAKE_VARS) flat-timing $(ECO_FLAT_VARS) FLAT_OUT=$(ECO_CHECKS)/flat 2>&1 | tee $(ECO_CHECKS)/flat.log \
	  || status=$$?; \
	$(call eco_flat_top_read,$(ECO_CHECKS)/flat.log); \
	exit $$status

eco-test-flat-budget:
	status=0; \
	$(MAKE) $(ECO_SUBMAKE_VARS) test-flat-budget $(ECO_FLAT_VARS) || status=$$?; \
	$(call eco_flat_top_read,$(ECO_CHECKS)/flat_budget/good.log); \
	exit $$status

# IR drop over both levels, with the 1.1 sign-off report of the top
eco-ir-sum:
	$(MAKE) $(ECO_SUBMAKE_VARS) ir-sum IR_TOP_REPORT=$(ECO_SIGNOFF)/report.json IR_TOP_NAME=$(ECO_SIGNOFF_NAME)

# TopMetal2 spacing on the merged GDS, and the check on its own drawn layout
eco-check-tm2:
	$(MAKE) $(ECO_SUBMAKE_VARS) check-tm2 TM2_GDS=$(ECO_RESULTS)/6_final.gds

eco-test-tm2:
	$(MAKE) $(ECO_SUBMAKE_VARS) test-tm2

# Partition channels and orientation in the 1.1 top
eco-check-channels:
	$(MAKE) $(ECO_SUBMAKE_VARS) check-channels CHANNELS_TOP_DB=$(ECO_RESULTS)/6_final.odb CHANNELS_RX_DB=$(ECO_RX)/6_final.odb

# Copy what flat timing reads of the sign-off runs, for the release faults, as flat-inputs does for 1.0. The top's
# copy keeps the name tsc_top, so FLAT_SIGNOFF alone also finds it
eco-flat-inputs:
	for pair in tsc_rx:$(BUILD)/signoff/tsc_rx tsc_top:$(ECO_SIGNOFF); do \
	  level=$${pair%%:*}; source=$${pair#*:}; \
	  mkdir -p $(ECO_FLAT_COPY)/$$level/layout $(ECO_FLAT_COPY)/$$level/parasitics; \
	  cp $$source/layout/final.v $(ECO_FLAT_COPY)/$$level/layout/; \
	  cp $$source/parasitics/slow_1p08V_125C.spef $(ECO_FLAT_COPY)/$$level/parasitics/; \
	done
	mkdir -p $(ECO_FLAT_COPY)/tsc_top/$(FLAT_COPY_TIMING)
	cp $(ECO_SIGNOFF)/$(FLAT_COPY_TIMING)/effective.sdc $(ECO_FLAT_COPY)/tsc_top/$(FLAT_COPY_TIMING)/
	find $(ECO_FLAT_COPY) -type f | sort | xargs ls -l

# Hand-off views of 1.1
# ---------------------------------------------------------------------------------------------------

# The steps of make handoff, on the 1.1 top and the released partition. The partition's views are written again,
# because its timing view takes the clock slew that the top delivers. Flat reports come from eco-flat-timing
ECO_VIEWS_VARS = VIEWS=$(ECO_VIEWS) TOP=$(ECO_RESULTS) RX=$(ECO_RX) CHECKS=$(ECO_CHECKS)
ECO_VIEWS_STEPS := test-views-check handoff-check eco-views-lef eco-views-insertion
ECO_VIEWS_FAILED = $(ECO_VIEWS)/work/failed

.PHONY: eco-views eco-views-lef eco-views-insertion
eco-views:
	@echo "== hand-off views of release 1.1 into $(ECO_VIEWS)"
	rm -rf $(ECO_VIEWS)
	$(MAKE) --no-print-directory handoff-extract $(ECO_VIEWS_VARS)
	$(MAKE) --no-print-directory handoff-liberty $(ECO_VIEWS_VARS)
	$(MAKE) --no-print-directory handoff-sdc $(ECO_VIEWS_VARS)
	$(MAKE) --no-print-directory handoff-lef $(ECO_VIEWS_VARS)
	@# Point BUILD at the work folder, so that the pin table's log leaves 1.0's in place
	$(MAKE) --no-print-directory pin-table $(ECO_VIEWS_VARS) BUILD=$(ECO_VIEWS)/work PIN_TABLE=$(ECO_VIEWS)/work/pins.rst
	diff -I '^\.\. Generated by ' doc/pins.rst $(ECO_VIEWS)/pins.rst > /dev/null \
	  && echo "pins: the 1.1 pin table equals doc/pins.rst" || echo "pins: note, the 1.1 pin table differs from doc/pins.rst"
	$(MAKE) --no-print-directory handoff-reports $(ECO_VIEWS_VARS)
	$(MAKE) --no-print-directory handoff-notes $(ECO_VIEWS_VARS)
	rm -f $(ECO_VIEWS_FAILED)
	for step in $(ECO_VIEWS_STEPS); do \
	  $(MAKE) --no-print-directory $$step $(ECO_VIEWS_VARS) || echo "$$step" >> $(ECO_VIEWS_FAILED); \
	done
	if [ -s $(ECO_VIEWS_FAILED) ]; then echo "eco-views: FAIL in $$(echo $$(cat $(ECO_VIEWS_FAILED)))"; exit 1; fi
	$(MAKE) --no-print-directory eco-flat-inputs

# The abstract must not change. Its first line names the database that it was written from, and is the only line
# allowed to differ
ECO_LEF_HEADER := ^\# Generated by scripts/abstract_lef.py from
eco-views-lef:
	@echo "== LEF of release 1.1 against release 1.0"
	diff $(ECO_RELEASED_VIEWS)/tsc_top/tsc_top.lef $(ECO_VIEWS)/tsc_top/tsc_top.lef || true
	diff -I '$(ECO_LEF_HEADER)' $(ECO_RELEASED_VIEWS)/tsc_top/tsc_top.lef $(ECO_VIEWS)/tsc_top/tsc_top.lef > /dev/null \
	  || { echo "views: FAIL the 1.1 LEF differs from $(ECO_RELEASED_VIEWS)/tsc_top/tsc_top.lef"; exit 1; }
	@echo "views: PASS the 1.1 LEF equals 1.0's apart from the line that names its database"

eco-views-insertion:
	@echo "== clock insertion of the timing views, release 1.0 against 1.1"
	python3 eco/overrun_irq/compare_insertion.py $(ECO_RELEASED_VIEWS) $(ECO_VIEWS) --corners "$(HANDOFF_CORNERS)"
