include = "signoff/tsc_top.limits.toml"
design = "designs/tsc_top.json"
patience = 3

[files]
synth = "build/tsc_top/1_synth.v"
odb = "build/tsc_top/6_final.odb"
gds = "build/tsc_top/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Receive partition, hardened once and placed four times
[[macro]]
name = "tsc_rx"
lef = "build/tsc_rx/tsc_rx.lef"
gds = "build/tsc_rx/6_final.gds"
lib = { slow = "build/tsc_rx/tsc_rx_slow.lib", typical = "build/tsc_rx/tsc_rx_typ.lib", fast = "build/tsc_rx/tsc_rx_fast.lib" }

# Modes
# The flow reads the func SDC with the test pins free; sign-off holds them as in functional operation
[[mode]]
name = "func"
sdc = ["constraints/tsc_top.func.sdc"]
vars = { TEST_PINS = "held" }

[[mode]]
name = "capture"
sdc = ["constraints/tsc_top.capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsc_top.shift.sdc"]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan chains in func, at 20% of the chain's clock period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.7]
output_ns = [0.0, 1.7]

# Every clocked port at 20% of the tester period
[[timing.port]]
name = ["adc*", "tx_*", "dma_*", "paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq_frame", "scan_in*", "scan_out*"]
modes = ["capture", "shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Configuration transfer and status snapshot between pclk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs*config_req_q", "u_apb_regs*status_req_q"]
reason = "four-phase requests of the configuration transfer and of the status snapshot, each into a tsc_sync in clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs*config_ack_q", "u_apb_regs*status_ack_q"]
reason = "four-phase acknowledges back to pclk, each into a tsc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs*holding_q"]
reason = "the 136-bit configuration word, held from the request until the acknowledge and taken through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs*status_hold_q"]
reason = "the counter snapshot, held from the acknowledge until the next request and taken through a clock gate enabled by the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "each released through its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes the resets only with the clocks stopped"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan and the top's chains 8 and 9 are stitched after placement; the RTL ties scan_out[9:8] low"

# Four-state reset simulation with a reset synchronizer that ignores its reset
[[fault]]
name = "xsim_reset_sync_stuck"
build = "bash tests/faults/xsim_reset_sync_stuck.sh rtl/tsc_reset_sync.sv"
command = "make check-xsim-rtl"
says = "xsim: FAIL rtl view"

# Channel check with one partition moved 20 um east
[[fault]]
name = "move_partition"
build = "openroad -no_init -no_splash -python -exit tests/faults/move_partition.py build/tsc_top/6_final.odb build/tsc_top/6_final.odb"
command = "make check-channels"
says = "FAIL channel u_rx2-u_rx3"
needs = ["build/tsc_top/6_final.odb", "build/tsc_rx/6_final.odb"]

# TopMetal2 spacing check with a close wide line added to the top's GDS
[[fault]]
name = "tm2_close_wide_line"
build = "/opt/eda/bin/python3 tests/faults/tm2_close_wide_line.py build/tsc_top/6_final.gds --from build/tsc_top/6_final.gds"
command = "make check-tm2"
says = "TM2.bR spacing markers"
needs = ["build/tsc_top/6_final.gds"]

# Flat timing with 6 ns of source latency on clk_core; it reads copies of the sign-off output of both levels (make views)
[[fault]]
name = "flat_source_latency"
build = "bash tests/faults/flat_source_latency.sh constraints"
command = "make flat-timing FLAT_MODES=func FLAT_CORNERS=slow FLAT_SIGNOFF=build/checks/flat_inputs"
says = "clk_core u_rx0: insertion"
needs = ["build/checks/flat_inputs/tsc_rx/layout/final.v", "build/checks/flat_inputs/tsc_top/layout/final.v", "build/checks/flat_inputs/tsc_rx/parasitics/slow_1p08V_125C.spef", "build/checks/flat_inputs/tsc_top/parasitics/slow_1p08V_125C.spef"]
release = true

# Flat timing with the partition's result budget cut to 0.5 ns, below what the top's side takes
[[fault]]
name = "flat_budget_cut"
build = "bash tests/faults/flat_budget_cut.sh constraints cut"
command = "make flat-timing FLAT_MODES=func FLAT_CORNERS=slow FLAT_SIGNOFF=build/checks/flat_inputs"
says = "res output max overrun by"
needs = ["build/checks/flat_inputs/tsc_rx/layout/final.v", "build/checks/flat_inputs/tsc_top/layout/final.v", "build/checks/flat_inputs/tsc_rx/parasitics/slow_1p08V_125C.spef", "build/checks/flat_inputs/tsc_top/parasitics/slow_1p08V_125C.spef"]
release = true

# View check with one LEF pin turned from input to output
[[fault]]
name = "lef_pin_direction"
build = "python3 tests/faults/lef_pin_direction.py build/views/tsc_top/tsc_top.lef build/views/tsc_top/tsc_top.lef"
command = "python3 scripts/check_views.py build/views"
says = "FAIL pin dma_ready"
needs = ["build/views", "build/views/tsc_top/tsc_top.gds", "build/views/tsc_top/tsc_top.v", "build/views/tsc_top/tsc_top_scan.stil", "build/views/tsc_top/tsc_top_slow.spef", "build/views/tsc_top/tsc_top_typ.spef", "build/views/tsc_top/tsc_top_fast.spef", "build/views/tsc_rx/tsc_rx.gds", "build/views/tsc_rx/tsc_rx.v", "build/views/tsc_rx/tsc_rx_slow.spef", "build/views/tsc_rx/tsc_rx_typ.spef", "build/views/tsc_rx/tsc_rx_fast.spef"]
release = true

# IR sum with the top's drop raised past the share of both levels
[[fault]]
name = "ir_over_budget"
build = "python3 tests/faults/ir_over_budget.py build/signoff/tsc_top/report.json build/signoff/tsc_top/report.json"
command = "make ir-sum"
says = "ir: FAIL VDD"
release = true

# Abstract against release 1.1's, apart from the line that names its database. The reference was written from release
# 1.1's LEF view by make abstract-reference at commit ee36fac
[[rebuilt]]
committed = "signoff/reference/tsc_top_abstract_1_1.lef"
built = "build/tsc_top/tsc_top_abstract.lef"

# Abstract comparison with one pin moved 1 um
[[fault]]
name = "abstract_pin_moved"
build = "python3 tests/faults/move_lef_pin.py build/tsc_top/tsc_top_abstract.lef build/tsc_top/tsc_top_abstract.lef"
command = "make check-abstract"
says = "FAIL the abstract differs"
needs = ["build/tsc_top/tsc_top_abstract.lef"]
release = true

# Run the kit's main rules only, as a release run does above 10,000 cells: the extra rules had not finished after 40 minutes
# on the 7.4 mm2 top
[decks]
extra_rules = false
