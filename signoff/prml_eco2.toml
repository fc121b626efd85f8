include = ["signoff/prml.limits.toml", "signoff/power_sources.toml"]
name = "prml-eco2"
design = "build/eco2/design.json"

[files]
synth = "build/eco2/flow/synth/prml.v"
odb = "build/eco2/flow/final.odb"
gds = "build/eco2/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prml_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prml_shift.sdc"]

# port budgets of the project's own
[[timing.port]]
name = ["core_clk", "hclk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "hresetn"
input_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "core_rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["scan_in*", "test_mode", "scan_en"]
input_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]
load_ff = 20

# functional ports in shift keep their functional budgets
[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 4.7]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 5.9]
output_ns = [0.0, 5.9]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 40

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the sram view limits these pins to 0.04 ns, below what any cell drives; they are held to the 0.75 ns of the sdc"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]
# slow and fast views are estimates scaled from the typical one by scripts/sram_views.py
lib = { slow = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_ss_scaled.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_ff_scaled.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted at any time and released through the two-flop synchroniser of u_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode takes the core reset from the port straight to every core register, and the tester holds it inactive while the chains shift"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "the tester sets both for a whole session, 0 in function and 1 while the chains shift; test_mode takes the core reset around its synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.req_q", "u_config_cdc.ack_q"]
reason = "request and acknowledge levels of the four-phase configuration handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_cdc.req_q", "u_status_cdc.ack_q"]
reason = "request and acknowledge levels of the four-phase status handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.core_alive_q"]
reason = "core reset state, cleared by a core reset and seen falling on the hclk side"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_cdc.core_active_q"]
reason = "core reset state, cleared by a core reset; while the hclk side sees it low the mirrors hold the core's reset state and no transfer loads them"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.held_*"]
reason = "held configuration copy, unchanged while the request is up; the shadow registers load it through a clock gate enabled by the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.held_*"]
reason = "held status copy, unchanged while the request is up; the mirrors load it through a clock gate enabled by the synchronised request, and the overflow events pass only with that load"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after floorplan and the eight chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave has no wait states and never answers with an error"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "no register has a field in these bits, so they read as 0"

[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every access is a word access and a transfer is taken on htrans[1] alone, so size, burst, protection, byte address and the sequential bit are not decoded"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable field in these bits"



# the routed database before the change
[frozen]
start = "build/eco1/flow/final.odb"
# ports: the change adds no port
# clock_tree: new flip-flops join existing leaves, and no tree cell is added, moved or rewired
# pins and pin_order: the pins are fixed at the floorplan and the chip's routing meets them
# outline: the die and core are fixed at RTL freeze with both changes' cells counted
# the macros are not listed on their own, because placement would also hold every standard
# cell that the change may move
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_arbiter.above*", "u_config_cdc.held_arb_limit_q*", "u_config_cdc.shadow_arb_limit_q*", "u_regs.arb_threshold_q*"]
reason = "the 20 arbiter-threshold flip-flops are new sinks of the tree: each hangs on an existing leaf of its own clock (the arbiter's track flags on core_clk, the crossing copies on the held and shadow gates or, where those gates have no room beside their sinks, on a leaf of the free-running tree with the gate's enable at the flip-flop, the register on hclk), and no tree cell is added, moved or rewired"

# the change's budget
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 250

[[goal]]
figure = "cells_added_or_moved"
value = "cells_added + cells_moved"
max = 250
