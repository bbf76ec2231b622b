[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["sdc/aml_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/aml_shift.sdc"]

# DESIGN RULES
# Both mode SDCs hold every pin to the flow's slew limit, and a run fails if one drops it
[timing]
max_slew_ns = 0.75

# SCAN PORT BUDGETS
# In func the chains carry nothing, and the SDC gives the scan ports half a period of their chain's clock
# only so that every port has a budget.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.5]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word and the APB address bits 1:0 are ignored (doc/interface.rst, register map)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode routes each reset port around its synchronizer, and both stay released while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.core_down"]
to = ["u_regs.u_request_sync.*", "u_regs.u_down_sync.*"]
reason = "APB request level and the core reset flag, pclk to clk"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_clk.stage2"]
modes = ["func"]
reason = "the clk reset from its synchronizer clears the pclk core-up synchronizer at once; when it is released, that synchronizer and its input core_up are both 0, so the release meets no changing data"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack", "u_regs.core_up"]
to = ["u_regs.u_ack_sync.*", "u_regs.u_core_sync.*"]
reason = "access acknowledge level and the core-up flag, clk to pclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_*"]
reason = "address, write flag and data are held from the request until the acknowledge, and clk captures them only after the request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_*"]
reason = "read data and error change only before the acknowledge rises, and pclk samples them only after the acknowledge synchronizer shows it"
