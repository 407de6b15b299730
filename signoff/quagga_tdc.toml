# the feed points for static IR drop stand in a file of their own, written from the final database
include = ["signoff/quagga_tdc.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# clk_bx rises with every third clk_core edge, and the trigger messages are timed into clk_core as a synchronous
# one-cycle path with no synchronizer
related_clocks = [["clk_core", "clk_bx"]]

[files]
synth = "build/quagga_tdc/1_synth.v"
odb = "build/quagga_tdc/9_final.odb"
gds = "build/quagga_tdc/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# registers are word-aligned
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words on word-aligned addresses, so the two low address bits select nothing"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement; the RTL ties scan_out low"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ro_n", "presetn"]
modes = ["func"]
reason = """asserted asynchronously and released through a reset_sync in each clock that it clears (u_reset_core, \
u_reset_bx, u_reset_ro, u_reset_apb). The AND of rst_core_n and rst_ro_n enters the derandomizer only through \
u_derandomizer.u_run_core and u_derandomizer.u_run_ro."""

# scan mode passes the reset pins straight to the registers, so the tester controls every reset
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ro_n", "presetn"]
modes = ["shift"]
reason = """scan_mode bypasses every reset_sync and the derandomizer's hold synchronizers. The tester drives the \
resets from the pins and holds them steady while it shifts."""

# derandomizer pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_derandomizer.write_gray", "u_derandomizer.write_pointer[10]"]
reason = """11-bit Gray write pointer into clk_ro through u_derandomizer.u_write_to_ro. Its top bit equals the binary \
pointer's top bit, so synthesis keeps one register for both"""

[[crossing]]
scheme = "synchroniser"
from = ["u_derandomizer.read_gray"]
reason = "11-bit Gray read pointer into clk_core through u_derandomizer.u_read_to_core"

# derandomizer hold exchange
[[crossing]]
scheme = "synchroniser"
from = ["u_derandomizer.run_core", "u_derandomizer.run_ro"]
modes = ["func"]
reason = """each side's hold crosses to the other clock through u_derandomizer.u_hold_to_ro and \
u_derandomizer.u_hold_to_core, so that a side clears its pointer only while the other side holds"""

# configuration copy, pclk to clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.config_request"]
reason = "four-phase configuration request into clk_core through u_apb.u_config_request"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.config_acknowledge"]
reason = "configuration acknowledge back into pclk through u_apb.u_config_acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb.config_send"]
reason = """51-bit configuration word, taken by pclk one cycle before the request rises and held until the acknowledge \
has fallen again. The clk_core copy loads it only through u_apb.u_gate_config_core, which the synchronized request \
enables."""

# status copy, clk_core to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.status_request"]
reason = "four-phase status request into pclk through u_apb.u_status_request"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.status_acknowledge"]
reason = "status acknowledge back into clk_core through u_apb.u_status_acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb.status_send"]
reason = """96-bit counter word, taken by clk_core one cycle before the request rises and held until the acknowledge \
has fallen again. The pclk copy loads it only through u_apb.u_gate_status_copy, which the synchronized request \
enables."""

# rst_core_n into pclk for the status copy
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_core.second_stage"]
modes = ["func"]
reason = """the released rst_core_n enters pclk through u_apb.u_core_running, which has no reset, so that the pclk side \
of the status handshake and the counter copy are cleared synchronously and presetn leaves them alone. In shift, \
scan_mode passes the rst_core_n pin instead, which the shift entry of the resets covers."""

# workload power at typical: 10% below release 1.2.1's 37.31 mW, from the clock network's share
[[goal]]
figure = "power_mw"
max = 33.5
