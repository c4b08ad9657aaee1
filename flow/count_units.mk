# Cells by unit

# Synthesis of both levels with the flow's own settings, kept apart from the build
# so that a count never restarts the back end. The flow keeps the unit boundaries,
# so the sum over the units equals the level's count from make count.
UNITS ?= $(BUILD)/units
UNITS_REGISTERS ?= 64

UNITS_RX := $(UNITS)/stamps/rx.$(call hash,$(call design_key,tsc_rx),$(RX_FILES) flow/tsc_rx/config.mk flow/tsc_rx/synth.sdc)
UNITS_RX1 := $(UNITS)/stamps/rx1.$(call hash,$(call design_key,tsc_rx),$(RX_FILES) flow/tsc_rx/config.mk flow/tsc_rx/synth.sdc)
UNITS_TOP := $(UNITS)/stamps/top.$(call hash,$(call design_key,tsc_top),$(TOP_FILES) flow/tsc_top/config.mk flow/tsc_top/keep.tcl flow/tsc_top/synth.sdc)
UNITS_ORFS = $(UNITS)/orfs/results/ihp-sg13g2/$(1)/$(2)/1_2_yosys.v
UNITS_COUNT = python3 flow/count_units.py --lef $(LEFS) --registers $(UNITS_REGISTERS)

.PHONY: count-units
count-units: $(UNITS)/tsc_rx_lanes2.txt $(UNITS)/tsc_rx_lanes1.txt $(UNITS)/tsc_top.txt

# Synthesize each level
$(UNITS_RX):
	@echo "== synthesis of tsc_rx by unit, LANES = 2"
	mkdir -p $(UNITS)/stamps
	$(call orfs_synth,tsc_rx,$(UNITS),lanes2,$(RX_FILES)) > $(UNITS)/tsc_rx_lanes2_synth.log 2>&1 \
	  || { tail -30 $(UNITS)/tsc_rx_lanes2_synth.log; exit 1; }
	$(stamp)

$(UNITS_RX1):
	@echo "== synthesis of tsc_rx by unit, LANES = 1"
	mkdir -p $(UNITS)/stamps
	$(call orfs_synth,tsc_rx,$(UNITS),lanes1,$(RX_FILES),VERILOG_TOP_PARAMS="LANES 1") \
	  > $(UNITS)/tsc_rx_lanes1_synth.log 2>&1 || { tail -30 $(UNITS)/tsc_rx_lanes1_synth.log; exit 1; }
	$(stamp)

$(UNITS_TOP):
	@echo "== synthesis of tsc_top by unit"
	mkdir -p $(UNITS)/stamps
	$(call orfs_synth,tsc_top,$(UNITS),base,$(TOP_FILES)) > $(UNITS)/tsc_top_synth.log 2>&1 \
	  || { tail -30 $(UNITS)/tsc_top_synth.log; exit 1; }
	$(stamp)

# Count each netlist by unit, against the flat count where make count has written one
$(UNITS)/tsc_rx_lanes2.txt: $(UNITS_RX) flow/count_units.py
	$(UNITS_COUNT) --label "tsc_rx by unit, LANES = 2" --top tsc_rx --report $@ \
	  --netlist $(call UNITS_ORFS,tsc_rx,lanes2) $(addprefix --reference ,$(wildcard $(COUNT)/tsc_rx_lanes2.txt))

$(UNITS)/tsc_rx_lanes1.txt: $(UNITS_RX1) flow/count_units.py
	$(UNITS_COUNT) --label "tsc_rx by unit, LANES = 1" --top tsc_rx --report $@ \
	  --netlist $(call UNITS_ORFS,tsc_rx,lanes1) $(addprefix --reference ,$(wildcard $(COUNT)/tsc_rx_lanes1.txt))

$(UNITS)/tsc_top.txt: $(UNITS_TOP) flow/count_units.py
	$(UNITS_COUNT) --label "tsc_top by unit, partitions left out" --top tsc_top --report $@ \
	  --netlist $(call UNITS_ORFS,tsc_top,base) $(addprefix --reference ,$(wildcard $(COUNT)/tsc_top.txt))

# Cells of each level's final layout by kind (logic, clock tree, ties, diodes, spares, decap, fill) and logic by unit
.PHONY: cells-by-kind
cells-by-kind:
	python3 scripts/cells_by_kind.py $(BUILD)/tsc_rx/6_final.def $(BUILD)/tsc_top/6_final.def
