# Release faults of release 1.1, planted in its own files

# Four-state reset simulation with a reset synchronizer that ignores its reset, in the patched RTL
[[fault]]
name = "eco_xsim_reset_sync_stuck"
build = "bash tests/faults/xsim_reset_sync_stuck.sh build/eco/src/rtl/tsc_reset_sync.sv build/eco/src/rtl/tsc_reset_sync.sv"
command = "make eco-check-xsim-rtl"
says = "xsim: FAIL rtl view"

# Channel check with one partition moved 20 um east
[[fault]]
name = "eco_move_partition"
build = "openroad -no_init -no_splash -python -exit tests/faults/move_partition.py build/eco/6_final.odb build/eco/6_final.odb"
command = "make eco-check-channels"
says = "FAIL channel u_rx2-u_rx3"
needs = ["build/eco/6_final.odb", "build/tsc_rx/6_final.odb"]

# TopMetal2 spacing check with a close wide line added to the merged GDS
[[fault]]
name = "eco_tm2_close_wide_line"
build = "/opt/eda/bin/python3 tests/faults/tm2_close_wide_line.py build/eco/6_final.gds --from build/eco/6_final.gds"
command = "make eco-check-tm2"
says = "TM2.bR spacing markers"
needs = ["build/eco/6_final.gds"]

# Flat timing with 6 ns of source latency on clk_core. Sign-off leaves its own output folder out of the copies in which
# it plants faults, so flat timing reads the copies of make eco-flat-inputs
[[fault]]
name = "eco_flat_source_latency"
build = "bash tests/faults/flat_source_latency.sh constraints"
command = "make eco-flat-timing FLAT_MODES=func FLAT_CORNERS=slow ECO_FLAT_SIGNOFF=build/eco/checks/flat_inputs ECO_FLAT_TOP_SIGNOFF=build/eco/checks/flat_inputs/tsc_top"
says = "clk_core u_rx0: insertion"
needs = ["build/eco/checks/flat_inputs/tsc_rx/layout/final.v", "build/eco/checks/flat_inputs/tsc_top/layout/final.v", "build/eco/checks/flat_inputs/tsc_rx/parasitics/slow_1p08V_125C.spef", "build/eco/checks/flat_inputs/tsc_top/parasitics/slow_1p08V_125C.spef"]
release = true

# Flat timing with the partition's result budget cut to 0.5 ns, below what the top's side takes
[[fault]]
name = "eco_flat_budget_cut"
build = "bash tests/faults/flat_budget_cut.sh constraints cut"
command = "make eco-flat-timing FLAT_MODES=func FLAT_CORNERS=slow ECO_FLAT_SIGNOFF=build/eco/checks/flat_inputs ECO_FLAT_TOP_SIGNOFF=build/eco/checks/flat_inputs/tsc_top"
says = "res output max overrun by"
needs = ["build/eco/checks/flat_inputs/tsc_rx/layout/final.v", "build/eco/checks/flat_inputs/tsc_top/layout/final.v", "build/eco/checks/flat_inputs/tsc_rx/parasitics/slow_1p08V_125C.spef", "build/eco/checks/flat_inputs/tsc_top/parasitics/slow_1p08V_125C.spef"]
release = true

# View check with one LEF pin of the 1.1 views turned from input to output
[[fault]]
name = "eco_lef_pin_direction"
build = "python3 tests/faults/lef_pin_direction.py build/eco/views/tsc_top/tsc_top.lef build/eco/views/tsc_top/tsc_top.lef"
command = "python3 scripts/check_views.py build/eco/views"
says = "FAIL pin dma_ready"
needs = ["build/eco/views", "build/eco/views/tsc_top/tsc_top.gds", "build/eco/views/tsc_top/tsc_top.v", "build/eco/views/tsc_top/tsc_top_slow.spef", "build/eco/views/tsc_top/tsc_top_typ.spef", "build/eco/views/tsc_top/tsc_top_fast.spef", "build/eco/views/tsc_rx/tsc_rx.gds", "build/eco/views/tsc_rx/tsc_rx.v", "build/eco/views/tsc_rx/tsc_rx_slow.spef", "build/eco/views/tsc_rx/tsc_rx_typ.spef", "build/eco/views/tsc_rx/tsc_rx_fast.spef"]
release = true

# IR sum with the 1.1 top's drop raised past the share of both levels
[[fault]]
name = "eco_ir_over_budget"
build = "python3 tests/faults/ir_over_budget.py build/signoff/tsc_top_1_1/report.json build/signoff/tsc_top_1_1/report.json"
command = "make eco-ir-sum"
says = "ir: FAIL VDD"
release = true
