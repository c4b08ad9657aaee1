# Layer density, the kit's extra DRC rules and antenna ratios on the GDS

BUILD ?= build
PYTHON_EXE ?= /opt/eda/bin/python3
PDK_ROOT ?= /opt/pdk
ELAPSED = /usr/bin/time -f "%e s elapsed, %M KB peak" -o $(1)

# Density of each level's final GDS
DENSITY_RX_GDS ?= $(BUILD)/tsc_rx/6_final.gds
DENSITY_TOP_GDS ?= $(BUILD)/tsc_top/6_final.gds
DENSITY_OUT ?= $(BUILD)/density
DENSITY_THREADS ?= 2

.PHONY: density density-rx density-top
density: density-rx density-top

# The partition has no TopMetal2 of its own, so that layer alone may be empty there
density-rx:
	mkdir -p $(DENSITY_OUT)
	$(call ELAPSED,$(DENSITY_OUT)/tsc_rx.time) $(PYTHON_EXE) scripts/layer_density.py --gds $(DENSITY_RX_GDS) \
	  --top tsc_rx --absent TopMetal2 --threads $(DENSITY_THREADS) --out $(DENSITY_OUT)/tsc_rx.txt
	@echo "density: tsc_rx $$(cat $(DENSITY_OUT)/tsc_rx.time)"

density-top:
	mkdir -p $(DENSITY_OUT)
	$(call ELAPSED,$(DENSITY_OUT)/tsc_top.time) $(PYTHON_EXE) scripts/layer_density.py --gds $(DENSITY_TOP_GDS) \
	  --top tsc_top --threads $(DENSITY_THREADS) --out $(DENSITY_OUT)/tsc_top.txt
	@echo "density: tsc_top $$(cat $(DENSITY_OUT)/tsc_top.time)"

# The kit's DRC with its extra rules on one level's GDS. run_drc.py exits 1 on any marker, and the
# kit's SRAM always gives some, so its exit status is kept and the summary decides whether it finished.
# The extra rules are one deck in one process whatever --mp is, and --density_thr sets its threads.
EXTRA_DRC_LEVEL ?= tsc_rx
EXTRA_DRC_GDS ?= $(BUILD)/$(EXTRA_DRC_LEVEL)/6_final.gds
EXTRA_DRC_TOP ?= $(EXTRA_DRC_LEVEL)
EXTRA_DRC_OUT ?= $(BUILD)/extra_drc/$(EXTRA_DRC_LEVEL)
EXTRA_DRC_PROCESSES ?= 4
EXTRA_DRC_THREADS ?= 1
EXTRA_DRC_FLAGS ?= --run_mode=deep --no_density
RUN_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
EXTRA_DRC_SUMMARY = $(PYTHON_EXE) scripts/drc_markers.py --run $(EXTRA_DRC_OUT)/run --console $(EXTRA_DRC_OUT)/run_drc.log \
  --gds $(EXTRA_DRC_GDS) --out $(EXTRA_DRC_OUT)/markers.txt

.PHONY: extra-drc extra-drc-summary
extra-drc:
	test -f $(EXTRA_DRC_GDS)
	rm -rf $(EXTRA_DRC_OUT)
	mkdir -p $(EXTRA_DRC_OUT)
	@echo "extra-drc: $(EXTRA_DRC_GDS), $(EXTRA_DRC_PROCESSES) processes, extra deck on $(EXTRA_DRC_THREADS) thread(s)"
	$(call ELAPSED,$(EXTRA_DRC_OUT)/run_drc.time) $(PYTHON_EXE) $(RUN_DRC) --path=$(abspath $(EXTRA_DRC_GDS)) \
	  --topcell=$(EXTRA_DRC_TOP) --run_dir=$(abspath $(EXTRA_DRC_OUT))/run --mp=$(EXTRA_DRC_PROCESSES) \
	  --density_thr=$(EXTRA_DRC_THREADS) $(EXTRA_DRC_FLAGS) > $(EXTRA_DRC_OUT)/run_drc.log 2>&1 || status=$$?; \
	  echo "extra-drc: run_drc.py exit status $${status:-0} ($$(tail -1 $(EXTRA_DRC_OUT)/run_drc.time))"
	$(EXTRA_DRC_SUMMARY)

# Summary of a run that has already finished
extra-drc-summary:
	$(EXTRA_DRC_SUMMARY)

# Antenna ratios of a level's GDS with the metal and gates inside its SRAMs and partitions, by a stricter form of the
# kit's antenna deck, written into the output folder at run time (scripts/antenna_gds.py). Fails on any marker.
# antenna-rx and antenna-top run once for each content of the level's GDS stage; antenna-gds on any GDS
ANTENNA_THREADS ?= 4
ANTENNA_RX := $(BUILD)/antenna/stamps/tsc_rx.$(call hash,$(RX_DIODES),scripts/antenna_gds.py)
ANTENNA_TOP := $(BUILD)/antenna/stamps/tsc_top.$(call hash,$(TOP_GDS),scripts/antenna_gds.py)
ANTENNA_LEVEL ?= tsc_rx
ANTENNA_GDS ?= $(BUILD)/$(ANTENNA_LEVEL)/6_final.gds
ANTENNA_OUT ?= $(BUILD)/antenna/$(ANTENNA_LEVEL)

.PHONY: antenna-rx antenna-top antenna-gds
antenna-rx: $(ANTENNA_RX)
antenna-top: $(ANTENNA_TOP)

$(ANTENNA_RX): | $(RX_DIODES)
	mkdir -p $(dir $@)
	python3 scripts/antenna_gds.py --gds $(RX)/6_final.gds --top tsc_rx --out $(BUILD)/antenna/tsc_rx --threads $(ANTENNA_THREADS)
	$(stamp)

$(ANTENNA_TOP): | $(TOP_GDS)
	mkdir -p $(dir $@)
	python3 scripts/antenna_gds.py --gds $(TOP)/6_final.gds --top tsc_top --out $(BUILD)/antenna/tsc_top --threads $(ANTENNA_THREADS)
	$(stamp)

antenna-gds:
	python3 scripts/antenna_gds.py --gds $(ANTENNA_GDS) --top $(ANTENNA_LEVEL) --out $(ANTENNA_OUT) --threads $(ANTENNA_THREADS)
