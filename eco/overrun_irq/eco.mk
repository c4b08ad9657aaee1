# Release 1.1: overrun interrupt, made as an engineering change on release 1.0's routed top

ECO_DIR := eco/overrun_irq
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_FILES = $(addprefix $(ECO_SRC)/,$(call design_files,tsc_top))

# Patched copies of the RTL, bench and model, and the cases that the patched model writes
ECO_SOURCES := $(ECO)/stamps/sources.$(call hash,sources,$(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py)))

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)

$(ECO_SOURCES):
	@echo "== patched sources of release 1.1"
	rm -rf $(ECO_SRC) $(ECO)/stamps/sources.*
	mkdir -p $(ECO_SRC)/tests $(ECO)/stamps
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; \
	done
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases > $(ECO)/cases.log 2>&1 \
	  || { tail -20 $(ECO)/cases.log; exit 1; }
	$(stamp)

# Synthesis of the patched top, as release 1.0's. It reads only the RTL, so a change of the bench or the model leaves it
ECO_SYNTH := $(ECO)/stamps/synth.$(call hash,$(call design_key,tsc_top),$(ECO_DIR)/rtl.patch $(TOP_FILES) flow/tsc_top/config.mk \
  flow/tsc_top/keep.tcl flow/tsc_top/synth.sdc)

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): | $(ECO_SOURCES)
	@echo "== synthesis of the patched tsc_top"
	mkdir -p $(ECO)/logs
	$(call orfs_synth,tsc_top,$(ECO),base,$(ECO_FILES)) > $(ECO)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(ECO)/logs/1_synth.log; exit 1; }
	cp $(ECO)/orfs/results/ihp-sg13g2/tsc_top/base/1_2_yosys.v $(ECO)/1_synth.v
	$(stamp)

# Changed cones: both netlists flattened, every register, macro and port input compared by its function of the leaves
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_SRAM_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
ECO_CONES := $(ECO)/stamps/cones.$(call hash,$(ECO_SYNTH) $(TOP_SYNTH) $(RX_VIEWS),$(ECO_DIR)/cones.py)
eco_flatten = TMPDIR=/tmp yosys -q -p "read_liberty -lib $(ECO_LIBERTY); read_liberty -lib $(ECO_SRAM_LIBERTY); \
  read_verilog $(1); hierarchy -top tsc_top; setattr -mod -unset keep_hierarchy *; flatten -separator /; write_json $(2)"

.PHONY: eco-cones
eco-cones: $(ECO_CONES)

$(ECO_CONES): | $(ECO_SYNTH) $(TOP_SYNTH) $(RX_VIEWS)
	@echo "== changed cones of release 1.1"
	$(call eco_flatten,$(TOP)/1_synth.v,$(ECO)/release_flat.json)
	$(call eco_flatten,$(ECO)/1_synth.v,$(ECO)/patched_flat.json)
	python3 $(ECO_DIR)/cones.py --old $(ECO)/release_flat.json --new $(ECO)/patched_flat.json --liberty $(ECO_LIBERTY) \
	  --macro $(RX)/tsc_rx_slow.lib $(ECO_SRAM_LIBERTY) --plan $(ECO)/eco_plan.tcl --report $(ECO)/cones.txt \
	  2>&1 | tee $(ECO)/logs/7_0_cones.log
	$(stamp)

# Engineering change on release 1.0's routed top: the new cones placed and routed among locked start cells
ECO_ITERATIONS := 12
ECO_ENV = $(TOP_ENV) FLOW_DIR=$(abspath flow) START_DB=$(TOP)/6_final.odb ECO_PLAN=$(ECO)/eco_plan.tcl \
  ECO_RESULTS=$(ECO) ECO_ROUTE_ITERATIONS=$(ECO_ITERATIONS) ECO_HOLD_MARGIN=0.05
ECO_ROUTE := $(ECO)/stamps/route.$(call hash,$(ECO_CONES) $(TOP_ECO) $(ECO_ITERATIONS),$(ECO_DIR)/eco.tcl $(ECO_DIR)/eco_check.tcl flow/setup.tcl flow/limits_check.tcl flow/backend_reports.tcl)

.PHONY: eco-route
eco-route: $(ECO_ROUTE)

$(ECO_ROUTE): | $(ECO_CONES) $(TOP_ECO)
	@echo "== engineering change of tsc_top, release 1.1"
	$(call TIME,$(ECO)/logs/7_1_eco) env $(ECO_ENV) $(OPENROAD) $(ECO_DIR)/eco.tcl 2>&1 | tee $(ECO)/logs/7_1_eco.log
	$(stamp)

# GDS of the changed top, merged with the released partition
ECO_GDS := $(ECO)/stamps/gds.$(call hash,$(ECO_ROUTE) $(RX_GDS),flow/gds.py)

.PHONY: eco-gds
eco-gds: $(ECO_GDS)

$(ECO_GDS): | $(ECO_ROUTE) $(RX_GDS)
	@echo "== GDS of tsc_top, release 1.1"
	$(call TIME,$(ECO)/logs/7_4_gds) python3 flow/gds.py --def $(ECO)/6_final.def --top tsc_top --map $(GDS_MAP) \
	  --lef $(LEFS) $(RX)/tsc_rx.lef --gds $(CELL_GDS) $(SRAM_GDS) $(RX)/6_final.gds --out $(ECO)/6_final.gds \
	  2>&1 | tee $(ECO)/logs/7_4_gds.log
	$(stamp)

# Netlist of the changed top without fill, for the scan shift simulation
ECO_NETLIST := $(ECO)/stamps/netlist.$(call hash,$(ECO_ROUTE),)

.PHONY: eco-netlist
eco-netlist: $(ECO_NETLIST)

$(ECO_NETLIST): | $(ECO_ROUTE)
	@echo "== netlist of tsc_top, release 1.1"
	printf '%s\n' 'read_db $(ECO)/6_final.odb' \
	  'write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $(ECO)/6_final.v' \
	  > $(ECO)/write_netlist.tcl
	$(OPENROAD) $(ECO)/write_netlist.tcl > $(ECO)/logs/7_5_netlist.log 2>&1 || { tail -20 $(ECO)/logs/7_5_netlist.log; exit 1; }
	ls -l $(ECO)/6_final.v
	$(stamp)

# Pictures of the changed top, with the added cells marked, under the build folder
.PHONY: eco-picture
eco-picture: $(ECO_GDS)
	python3 $(ECO_DIR)/eco_image.py $(ECO)/6_final.def $(ECO)/eco_cells.txt $(ECO)/tsc_top_eco.png \
	  --zoom $(ECO)/tsc_top_eco_zoom.png $(LEFS) $(RX)/tsc_rx.lef

# Sign-off of release 1.1: the command on the changed top, then every project check and the views. The partition keeps
# its release 1.0 sign-off. Every step runs even when one before it fails, and the target fails if any did
ECO_SIGNOFF_FAILED := $(ECO)/signoff.failed
ECO_SIGNOFF_FLAGS ?=

.PHONY: eco-signoff
eco-signoff: $(ECO_GDS)
	rm -f $(ECO_SIGNOFF_FAILED)
	echo "== signoff run signoff/tsc_top_1_1.toml"
	signoff run signoff/tsc_top_1_1.toml -j $(NUM_CORES) $(ECO_SIGNOFF_FLAGS) || echo "tsc_top_1_1" >> $(ECO_SIGNOFF_FAILED)
	for step in eco-checks eco-views eco-picture; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || echo "$$step" >> $(ECO_SIGNOFF_FAILED); \
	done
	if [ -s $(ECO_SIGNOFF_FAILED) ]; then echo "eco-signoff: FAIL in $$(echo $$(cat $(ECO_SIGNOFF_FAILED)))"; exit 1; fi
	@echo "eco-signoff: release 1.1 passed sign-off and every project check"

# Copy the pictures of release 1.1 into the run records
.PHONY: eco-pictures
eco-pictures:
	for picture in tsc_top_eco.png tsc_top_eco_zoom.png; do \
	  test -s $(ECO)/$$picture || { echo "pictures: $(ECO)/$$picture is missing"; exit 1; }; \
	  cp $(ECO)/$$picture runs/; \
	done
	ls -l runs/tsc_top_eco.png runs/tsc_top_eco_zoom.png
