# Brill-TSC implementation

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

NUM_CORES ?= 4
export NUM_CORES
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

BUILD := build
LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
TIME = /usr/bin/time -f "%e s elapsed, %M KB peak" -o $(1).time

# A stage reruns when the content of its inputs, its scripts or its settings changes: its stamp
# is named by a hash of all of them and of the stage before it. Stamps enter by file name only,
# so that a build folder can be copied or moved
hash = $(shell { echo '$(notdir $(1))'; cat $(2) /dev/null 2>/dev/null; } | sha256sum | cut -c1-16)
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# The part of a design's description that synthesis reads, so that a new bench run does not start a new build
design_key = $(shell python3 -c 'import hashlib, json, sys; d = json.load(open(sys.argv[1])); \
  print(hashlib.sha256(json.dumps([d["top"], d["files"], d.get("inc", [])]).encode()).hexdigest()[:16])' designs/$(1).json)

# Write a stage's stamp and drop those of older inputs
define stamp
rm -f $(dir $@)$(firstword $(subst ., ,$(notdir $@))).*
echo "$(notdir $@)" > $@
endef

# ORFS synthesis of a level into build/LEVEL/orfs
define orfs_synth
$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(2)/orfs) \
  FLOW_VARIANT=$(3) TSC_FILES="$(abspath $(4))" SDC_FILE=$(abspath flow/$(1)/synth.sdc) $(5) clean_synth \
  $(abspath $(2)/orfs)/results/ihp-sg13g2/$(1)/$(3)/1_2_yosys.v
endef

# Receive partition
# ---------------------------------------------------------------------------------------------------

RX := $(BUILD)/tsc_rx
RX_FILES ?= $(call design_files,tsc_rx)
RX_SDC ?= constraints/tsc_rx.func.sdc
RX_ENV = DESIGN=tsc_rx RESULTS=$(RX) NETLIST=$(RX)/1_synth.v SDC=$(RX_SDC) MAX_LAYER=Metal5 \
  PLACE_DENSITY=$(RX_DENSITY)
RX_DENSITY ?= 0.60
RX_ORFS := $(RX)/orfs/results/ihp-sg13g2/tsc_rx/base

RX_SYNTH := $(RX)/stamps/synth.$(call hash,$(call design_key,tsc_rx),$(RX_FILES) flow/tsc_rx/config.mk flow/tsc_rx/synth.sdc)
RX_FLOORPLAN := $(RX)/stamps/floorplan.$(call hash,$(RX_SYNTH),flow/setup.tcl flow/tracks.tcl flow/floorplan_rx.tcl $(RX_SDC) constraints/tsc_rx.common.sdc constraints/tsc_rx.loads.sdc)
RX_SCAN := $(RX)/stamps/scan.$(call hash,$(RX_FLOORPLAN),flow/scan.tcl)
RX_PDN := $(RX)/stamps/pdn.$(call hash,$(RX_SCAN),flow/pdn_rx.tcl)
RX_GPL := $(RX)/stamps/gpl.$(call hash,$(RX_PDN) $(RX_DENSITY),flow/place_global.tcl flow/recover_area.tcl flow/spares.tcl)
RX_DPL := $(RX)/stamps/dpl.$(call hash,$(RX_GPL),flow/place_detail.tcl flow/image.py)
RX_ABSTRACT := $(RX)/stamps/abstract.$(call hash,$(RX_DPL),flow/abstract.tcl)

.PHONY: synth-rx floorplan-rx scan-rx pdn-rx gpl-rx place-rx abstract-rx
synth-rx: $(RX_SYNTH)
floorplan-rx: $(RX_PDN)
scan-rx: $(RX_SCAN)
pdn-rx: $(RX_PDN)
gpl-rx: $(RX_GPL)
place-rx: $(RX_DPL)
abstract-rx: $(RX_ABSTRACT)

$(RX_SYNTH):
	@echo "== synthesis of tsc_rx"
	mkdir -p $(RX)/stamps $(RX)/logs
	$(call orfs_synth,tsc_rx,$(RX),base,$(RX_FILES)) > $(RX)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(RX)/logs/1_synth.log; exit 1; }
	cp $(RX_ORFS)/1_2_yosys.v $(RX)/1_synth.v
	$(stamp)

$(RX_FLOORPLAN): | $(RX_SYNTH)
	@echo "== floorplan of tsc_rx"
	$(call TIME,$(RX)/logs/2_1_floorplan) env $(RX_ENV) $(OPENROAD) flow/floorplan_rx.tcl 2>&1 | tee $(RX)/logs/2_1_floorplan.log
	$(stamp)

$(RX_SCAN): | $(RX_FLOORPLAN)
	@echo "== scan flops of tsc_rx"
	$(call TIME,$(RX)/logs/2_2_scan) env $(RX_ENV) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(RX)/logs/2_2_scan.log
	$(stamp)

$(RX_PDN): | $(RX_SCAN)
	@echo "== power grid of tsc_rx"
	$(call TIME,$(RX)/logs/2_3_pdn) env $(RX_ENV) $(OPENROAD) flow/pdn_rx.tcl 2>&1 | tee $(RX)/logs/2_3_pdn.log
	$(stamp)

$(RX_GPL): | $(RX_PDN)
	@echo "== global placement of tsc_rx"
	$(call TIME,$(RX)/logs/3_1_global_place) env $(RX_ENV) $(OPENROAD) flow/place_global.tcl 2>&1 \
	  | tee $(RX)/logs/3_1_global_place.log
	$(stamp)

$(RX_DPL): | $(RX_GPL)
	@echo "== detailed placement of tsc_rx"
	$(call TIME,$(RX)/logs/3_2_detail_place) env $(RX_ENV) $(OPENROAD) flow/place_detail.tcl 2>&1 \
	  | tee $(RX)/logs/3_2_detail_place.log
	python3 flow/image.py $(RX)/3_2_detail_place.def $(BUILD)/tsc_rx_place.png $(LEFS) > $(RX)/logs/3_3_image.log 2>&1
	$(stamp)

# Views of the placed partition for the top, one session a corner. The top's placement reads the copies in abstract/,
# since the routed views take over the names in the partition's folder later
$(RX_ABSTRACT): | $(RX_DPL)
	@echo "== abstract of tsc_rx"
	for corner in slow typ fast; do \
	  env $(RX_ENV) CORNERS=$$corner $(OPENROAD) flow/abstract.tcl > $(RX)/logs/3_4_abstract_$$corner.log 2>&1 \
	    || { tail -20 $(RX)/logs/3_4_abstract_$$corner.log; exit 1; }; \
	done
	mkdir -p $(RX)/abstract
	cp $(RX)/tsc_rx.lef $(RX)/tsc_rx_slow.lib $(RX)/tsc_rx_typ.lib $(RX)/tsc_rx_fast.lib $(RX)/abstract/
	$(stamp)

# Top level
# ---------------------------------------------------------------------------------------------------

TOP := $(BUILD)/tsc_top
TOP_FILES ?= $(call design_files,tsc_top)
TOP_SDC ?= constraints/tsc_top.func.sdc
# The top is placed on the placed partition's abstract, and built from the clock tree on with the routed partition's views
TOP_BASE_ENV = DESIGN=tsc_top RESULTS=$(TOP) NETLIST=$(TOP)/1_synth.v SDC=$(TOP_SDC) MAX_LAYER=TopMetal2 \
  PLACE_DENSITY=$(TOP_DENSITY)
TOP_PLACE_ENV = $(TOP_BASE_ENV) BLOCK_LEFS=$(RX)/abstract/tsc_rx.lef BLOCK_SLOW_LIBS=$(RX)/abstract/tsc_rx_slow.lib \
  BLOCK_FAST_LIBS=$(RX)/abstract/tsc_rx_fast.lib
TOP_ENV = $(TOP_BASE_ENV) BLOCK_LEFS=$(RX)/tsc_rx.lef BLOCK_SLOW_LIBS=$(RX)/tsc_rx_slow.lib \
  BLOCK_FAST_LIBS=$(RX)/tsc_rx_fast.lib
TOP_DENSITY ?= 0.60
TOP_ORFS := $(TOP)/orfs/results/ihp-sg13g2/tsc_top/base

TOP_SYNTH := $(TOP)/stamps/synth.$(call hash,$(call design_key,tsc_top),$(TOP_FILES) flow/tsc_top/config.mk flow/tsc_top/keep.tcl flow/tsc_top/synth.sdc)
TOP_FLOORPLAN := $(TOP)/stamps/floorplan.$(call hash,$(TOP_SYNTH) $(RX_ABSTRACT),flow/setup.tcl flow/tracks.tcl flow/floorplan_top.tcl $(TOP_SDC) constraints/tsc_top.common.sdc)
TOP_SCAN := $(TOP)/stamps/scan.$(call hash,$(TOP_FLOORPLAN),flow/scan.tcl)
TOP_PDN := $(TOP)/stamps/pdn.$(call hash,$(TOP_SCAN),flow/pdn_top.tcl)
TOP_GPL := $(TOP)/stamps/gpl.$(call hash,$(TOP_PDN) $(TOP_DENSITY),flow/place_global.tcl flow/recover_area.tcl flow/spares.tcl)
TOP_DPL := $(TOP)/stamps/dpl.$(call hash,$(TOP_GPL),flow/place_detail.tcl flow/image.py)

.PHONY: synth-top floorplan-top scan-top pdn-top gpl-top place-top
synth-top: $(TOP_SYNTH)
floorplan-top: $(TOP_PDN)
scan-top: $(TOP_SCAN)
pdn-top: $(TOP_PDN)
gpl-top: $(TOP_GPL)
place-top: $(TOP_DPL)

$(TOP_SYNTH):
	@echo "== synthesis of tsc_top"
	mkdir -p $(TOP)/stamps $(TOP)/logs
	$(call orfs_synth,tsc_top,$(TOP),base,$(TOP_FILES)) > $(TOP)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(TOP)/logs/1_synth.log; exit 1; }
	cp $(TOP_ORFS)/1_2_yosys.v $(TOP)/1_synth.v
	$(stamp)

$(TOP_FLOORPLAN): | $(TOP_SYNTH) $(RX_ABSTRACT)
	@echo "== floorplan of tsc_top"
	$(call TIME,$(TOP)/logs/2_1_floorplan) env $(TOP_PLACE_ENV) $(OPENROAD) flow/floorplan_top.tcl 2>&1 | tee $(TOP)/logs/2_1_floorplan.log
	$(stamp)

$(TOP_SCAN): | $(TOP_FLOORPLAN)
	@echo "== scan flops of tsc_top"
	$(call TIME,$(TOP)/logs/2_2_scan) env $(TOP_PLACE_ENV) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(TOP)/logs/2_2_scan.log
	$(stamp)

$(TOP_PDN): | $(TOP_SCAN)
	@echo "== power grid of tsc_top"
	$(call TIME,$(TOP)/logs/2_3_pdn) env $(TOP_PLACE_ENV) $(OPENROAD) flow/pdn_top.tcl 2>&1 | tee $(TOP)/logs/2_3_pdn.log
	$(stamp)

$(TOP_GPL): | $(TOP_PDN)
	@echo "== global placement of tsc_top"
	$(call TIME,$(TOP)/logs/3_1_global_place) env $(TOP_PLACE_ENV) $(OPENROAD) flow/place_global.tcl 2>&1 \
	  | tee $(TOP)/logs/3_1_global_place.log
	$(stamp)

$(TOP_DPL): | $(TOP_GPL)
	@echo "== detailed placement of tsc_top"
	$(call TIME,$(TOP)/logs/3_2_detail_place) env $(TOP_PLACE_ENV) $(OPENROAD) flow/place_detail.tcl 2>&1 \
	  | tee $(TOP)/logs/3_2_detail_place.log
	python3 flow/image.py $(TOP)/3_2_detail_place.def $(BUILD)/tsc_top_place.png $(LEFS) $(RX)/abstract/tsc_rx.lef \
	  > $(TOP)/logs/3_3_image.log 2>&1
	$(stamp)

# Trial synthesis: cell counts of the partition at one and two lanes, and of the top's own logic
# ---------------------------------------------------------------------------------------------------

COUNT := $(BUILD)/count
COUNT_LANES1 := $(COUNT)/stamps/lanes1.$(call hash,$(call design_key,tsc_rx),$(RX_FILES) flow/tsc_rx/config.mk flow/tsc_rx/synth.sdc)

.PHONY: count count-lanes1
count-lanes1: $(COUNT_LANES1)
count: $(COUNT)/tsc_rx_lanes1.txt $(COUNT)/tsc_rx_lanes2.txt $(COUNT)/tsc_top.txt
	cat $^

$(COUNT_LANES1):
	@echo "== trial synthesis of tsc_rx at LANES = 1"
	mkdir -p $(COUNT)/stamps
	$(call orfs_synth,tsc_rx,$(COUNT),lanes1,$(RX_FILES),VERILOG_TOP_PARAMS="LANES 1") \
	  > $(COUNT)/lanes1_synth.log 2>&1 || { tail -30 $(COUNT)/lanes1_synth.log; exit 1; }
	$(stamp)

$(COUNT)/tsc_rx_lanes1.txt: $(COUNT_LANES1) flow/count.py
	python3 flow/count.py --label "tsc_rx, LANES = 1" --lef $(LEFS) --report $@ \
	  --netlist $(COUNT)/orfs/results/ihp-sg13g2/tsc_rx/lanes1/1_2_yosys.v

$(COUNT)/tsc_rx_lanes2.txt: $(RX_SYNTH) flow/count.py
	mkdir -p $(COUNT)
	python3 flow/count.py --label "tsc_rx, LANES = 2" --lef $(LEFS) --report $@ --netlist $(RX)/1_synth.v

$(COUNT)/tsc_top.txt: $(TOP_SYNTH) flow/count.py
	mkdir -p $(COUNT)
	python3 flow/count.py --label "tsc_top, own logic" --lef $(LEFS) --report $@ --netlist $(TOP)/1_synth.v

# Project checks and back-end stages
# ---------------------------------------------------------------------------------------------------

include flow/checks.mk
include flow/scan.mk
include flow/count_units.mk
-include flow/backend.mk

# Stop the back-end targets with a plain message while their fragment is missing
BACKEND_TARGETS := stitch-rx cts-rx route-rx gds-rx views-rx stitch-top cts-top route-top gds-top views-top backend
ifeq ($(wildcard flow/backend.mk),)
.PHONY: $(BACKEND_TARGETS)
$(BACKEND_TARGETS):
	@echo "error: flow/backend.mk is missing, so '$@' and the targets built on it (views, signoff) are not defined" >&2
	@exit 1
endif

# Continuous integration
.PHONY: ci
ci:
	scripts/ci.sh

# Hand-off views of both levels, collected by level under build/views, from the final databases
include flow/handoff.mk
include flow/libcmp.mk
include flow/abstract.mk
include flow/loads.mk
include flow/spares.mk
include flow/decap.mk
include flow/density.mk

.PHONY: views
views: gds-rx gds-top views-top
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory check-insertion
	$(MAKE) --no-print-directory flat-inputs

# Sign-off: both levels to GDS, the command on each level, then the project's own checks.
# Every step runs even when one before it fails, and the target fails if any did. The
# failures go through a file to keep the sub-make on a line of its own, because make -n
# still runs such a line
SIGNOFF_CHECKS := check-xsim check-scan flat-timing test-flat-budget ir-sum check-tm2 test-tm2 check-channels \
  check-abstract test-abstract check-spares test-spares check-decap test-decap \
  test-flat-loads antenna-rx antenna-top
SIGNOFF_FAILED := $(BUILD)/signoff.failed
# SIGNOFF_FLAGS=--record writes each level's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

# The partition's sign-off runs once for each content of its inputs and leaves a stamp when it passes, so that it can run
# while the top is still being routed
SIGNOFF_RX_INPUTS := signoff/tsc_rx.toml signoff/tsc_rx.limits.toml designs/tsc_rx.json tests/faults/move_adc_pin.py \
  tests/faults/scan_break_chain.py scripts/check_floorplan.py scripts/scan_shift.sh \
  $(sort $(wildcard rtl/*.sv tb/*.sv tb/scan/* tests/cases/* constraints/tsc_rx.*.sdc))
SIGNOFF_RX := $(BUILD)/signoff/stamps/tsc_rx.$(call hash,$(RX_DIODES),$(SIGNOFF_RX_INPUTS))

.PHONY: signoff-rx
signoff-rx: $(SIGNOFF_RX)

$(SIGNOFF_RX): | $(RX_DIODES)
	@echo "== signoff run signoff/tsc_rx.toml"
	signoff run signoff/tsc_rx.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)
	mkdir -p $(dir $@)
	$(stamp)

.PHONY: signoff
signoff: gds-rx gds-top views-top abstract-top
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory signoff-rx || echo "tsc_rx" >> $(SIGNOFF_FAILED)
	echo "== signoff run signoff/tsc_top.toml"
	signoff run signoff/tsc_top.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || echo "tsc_top" >> $(SIGNOFF_FAILED)
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || echo "$$check" >> $(SIGNOFF_FAILED); \
	done
	if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: FAIL in $$(echo $$(cat $(SIGNOFF_FAILED)))"; exit 1; fi
	@echo "signoff: no sign-off run or project check failed"

.PHONY: place pictures clean
place: place-rx place-top

# Layout pictures of the placed and routed levels, copied from the build folder into the run records
PICTURES := tsc_rx_place.png tsc_top_place.png tsc_rx_route.png tsc_top_route.png tsc_rx_spares.png tsc_top_spares.png

# Mark the spare groups on the final layouts
.PHONY: spare-pictures
spare-pictures:
	python3 flow/spares_image.py $(RX)/6_final.def $(BUILD)/tsc_rx_spares.png $(LEFS) > $(RX)/logs/6_6_spares_image.log 2>&1 \
	  || { tail -5 $(RX)/logs/6_6_spares_image.log; exit 1; }
	python3 flow/spares_image.py $(TOP)/6_final.def $(BUILD)/tsc_top_spares.png $(LEFS) $(RX)/tsc_rx.lef \
	  > $(TOP)/logs/6_6_spares_image.log 2>&1 || { tail -5 $(TOP)/logs/6_6_spares_image.log; exit 1; }

pictures: spare-pictures
	for picture in $(PICTURES); do \
	  test -s $(BUILD)/$$picture || { echo "pictures: $(BUILD)/$$picture is missing"; exit 1; }; \
	done
	cp $(addprefix $(BUILD)/,$(PICTURES)) runs/
	ls -l $(addprefix runs/,$(PICTURES))

# Remove every result of the flow, the checks and sign-off
clean:
	rm -rf $(RX) $(TOP) $(COUNT) $(VIEWS) $(CHECKS) $(SCAN_OUT) $(LIBCMP_OUT) $(BUILD)/signoff $(BUILD)/release \
	  $(BUILD)/ci $(SIGNOFF_FAILED)
