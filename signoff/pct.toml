include = "signoff/pct.limits.toml"
design = "design.json"

[files]
synth = "build/pct/1_synth.v"
def = "build/pct/6_final.def"
gds = "build/pct/6_final.gds"

# the layout ECO on release 3.3's routed database, which the layout item rebuilds from commit ec34f57
[frozen]
start = "build/base_ec34f57/build/pct/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 3.4 is release 3.3's routed layout with the netlist of the mended RTL, so its pins, outline and clock trees stay release 3.3's"

[[mode]]
name = "func"
sdc = ["constraints/pct.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pct.sdc"]
vars = { MODE = "shift" }

# scan ports, in every mode
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# functional budgets held in shift mode too
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "trig_*"
modes = ["shift"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[power]
workload = "test=workload"
from_ns = "activity_from_ns"
to_ns = "activity_to_ns"
# SRAM power bound for the IR check, added to each of the five SRAMs: the busiest SRAM's access rate on the workload
# (the log, 2.831% of cycles) times 91.42 pJ an access (total typical power, 91.42 uW/MHz, in the datasheet of
# RM_IHPSG13_1P_512x64_c2_bm_bist, section Power Characteristics) at 133.3 MHz. The SRAM's Liberty gives it almost
# no power. The workload's own SRAM power uses each SRAM's rate and is in the run record.
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.345

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_front.front_request", "u_regs.core_acknowledge", "u_regs.core_ready"]
reason = "request, acknowledge and core-ready levels of the register port handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_front.front_address", "u_front.front_wdata", "u_front.front_write"]
reason = "transfer held in the front end's buffer from the edge that raises the request level until the acknowledge is seen. The core copies the address and write flag through a clock gate that is open while its synchronized request is low, and takes the write data only in accesses that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "read data held in the core from the edge that raises the acknowledge level until the request level falls"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_regs.u_reset_sync.stage", "u_front.u_core_reset.stage"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through a synchronizer in the core and another in the register port, whose output clears the flag that stops the port taking transfers; at one clk_reg edge the port's request, read and acknowledge registers may each see the flag's fall or not, and every combination leaves an outcome that a core reset allows, while the transfer buffer's clock gate does not take the flag"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.stage"]
modes = ["func"]
reason = "register port reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift mode scan_mode passes both reset pins straight to the flops, which hold still while the chains shift"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# committed hand-off views, written by make update-views from the final layout
[[rebuilt]]
committed = "lef/pct_top.lef"
built = "build/pct/views/pct_top.lef"

[[rebuilt]]
committed = "lib/pct_top_*.lib"
built = "build/pct/views/pct_top_*.lib"

[[rebuilt]]
committed = "sdc/pct_top_*.sdc"
built = "build/pct/views/pct_top_*.sdc"

# release 3.0, the 133 MHz grade, and release 3.1, its power recovery
# clk_core at 7.5 ns in func, as the constraints and design.json set it
[[goal]]
figure = "period_clk_core_ns"
max = 7.5

# at most 5% over release 2.2's 37,817 cells and 751,494 um2 of routed standard cells with the spares
[[goal]]
figure = "synth_cells"
max = 39700

[[goal]]
figure = "cell_area_um2"
max = 789000

# release 3.1: a tenth under release 3.0's 28.60 mW on the workload, with the same SRAM bound
[[goal]]
figure = "power_mw"
max = 25.7

# the outline fixed at the release 3.0 RTL freeze, die 2120.64 x 1334.34 um
[[goal]]
figure = "die_area_um2"
max = 2829655
