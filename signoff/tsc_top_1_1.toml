# Release 1.1: the overrun interrupt as an engineering change on release 1.0's routed top
include = ["signoff/tsc_top.limits.toml", "eco/overrun_irq/faults.toml"]
name = "tsc_top_1_1"
design = "eco/overrun_irq/tsc_top.json"
patience = 3

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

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

# The change starts from release 1.0's routed top, whose placement, pins, outline and clock tree it keeps
[frozen]
start = "build/tsc_top/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_apb_regs/ctrl_ovr_irq_en_q$_DFF_PN0_",
  "u_apb_regs._1008_",
  "u_apb_regs._1009_",
  "u_apb_regs._1010_",
  "u_apb_regs._1011_",
  "u_apb_regs._1012_",
  "u_apb_regs._1013_",
  "u_apb_regs._1014_",
  "u_apb_regs._1071_",
  "u_apb_regs._1072_",
  "u_apb_regs._1073_",
  "u_apb_regs._1074_",
  "u_apb_regs._1075_",
  "u_apb_regs._1076_",
  "u_apb_regs._1077_",
  "u_apb_regs._1078_",
  "u_apb_regs._1079_",
  "u_apb_regs._1080_",
  "u_apb_regs._1081_",
  "u_apb_regs._1082_",
  "u_apb_regs._1083_",
  "u_apb_regs._1084_",
  "u_apb_regs._1085_",
  "u_apb_regs._1086_",
  "u_apb_regs._1087_",
  "u_apb_regs._1088_",
  "u_apb_regs._1089_",
  "u_apb_regs._1090_",
  "u_apb_regs._1091_",
  "u_apb_regs._1092_",
  "u_apb_regs._1107_"
]
reason = "the new register ctrl_ovr_irq_en_q is a new sink of the pclk tree, and the 30 logic cells after it are the old cones of prdata[0], prdata[1], prdata[9] and irq_frame, which only those registers read and which the change removes"

# Bounds on the change, set from the size of the patch before the run: 107 logic cells in the changed cones and one
# register. Each new cell may bring a fill piece and a repair buffer or diode, and may displace fill, so added and
# removed cells stay within three times 108; no start cell is resized or moved; the nets rerouted are at most the
# pins of the new cells (about 3.5 a cell)
[[goal]]
figure = "cells_added"
max = 324

[[goal]]
figure = "cells_removed"
max = 324

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 380

# Run the kit's main rules only, as a release run does above 10,000 cells: the extra rules had not finished after 40 minutes
# on the 7.4 mm2 top
[decks]
extra_rules = false
