# ------------------------------------------------------------------
# thirsk_sic.toml  Sign-off configuration of the flat block
# ------------------------------------------------------------------

include = "signoff/thirsk_sic.limits.toml"
design  = "design.json"

# The routed block; -D stage=4_place judges the placed one while it is the
# last the flow has made.
[vars]
stage = "6_final"

[files]
synth = "build/synth/thirsk_sic.v"
def   = "build/flow/$stage.def"
gds   = "build/flow/$stage.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/thirsk_sic_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/thirsk_sic_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
# The kit ships no usable model of either macro.
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped to scan flip-flops and stitched in layout"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between scan chain segments of two clock domains"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_pprot"]
reason = "the block ignores APB protection, as the interface specification allows"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------
# The bumps feed each rail through 16 um squares on M9 at 50 um pitch, VSS
# offset by 25 um. The sources are points on the three M9 straps under each
# square, as flow/pdn.tcl lays them out; scripts/check_floorplan.tcl holds
# the two alike.
[power]
mode = "func"
sources.VDD = [
    ["M9", 16.750, 11.580], ["M9", 16.750, 17.580], ["M9", 16.750, 23.580],
    ["M9", 21.750, 11.580], ["M9", 21.750, 17.580], ["M9", 21.750, 23.580],
    ["M9", 26.750, 11.580], ["M9", 26.750, 17.580], ["M9", 26.750, 23.580],
    ["M9", 16.750, 61.580], ["M9", 16.750, 67.580], ["M9", 16.750, 73.580],
    ["M9", 21.750, 61.580], ["M9", 21.750, 67.580], ["M9", 21.750, 73.580],
    ["M9", 26.750, 61.580], ["M9", 26.750, 67.580], ["M9", 26.750, 73.580],
    ["M9", 66.750, 11.580], ["M9", 66.750, 17.580], ["M9", 66.750, 23.580],
    ["M9", 71.750, 11.580], ["M9", 71.750, 17.580], ["M9", 71.750, 23.580],
    ["M9", 76.750, 11.580], ["M9", 76.750, 17.580], ["M9", 76.750, 23.580],
    ["M9", 66.750, 61.580], ["M9", 66.750, 67.580], ["M9", 66.750, 73.580],
    ["M9", 71.750, 61.580], ["M9", 71.750, 67.580], ["M9", 71.750, 73.580],
    ["M9", 76.750, 61.580], ["M9", 76.750, 67.580], ["M9", 76.750, 73.580],
    ["M9", 116.750, 11.580], ["M9", 116.750, 17.580], ["M9", 116.750, 23.580],
    ["M9", 121.750, 11.580], ["M9", 121.750, 17.580], ["M9", 121.750, 23.580],
    ["M9", 126.750, 11.580], ["M9", 126.750, 17.580], ["M9", 126.750, 23.580],
    ["M9", 116.750, 61.580], ["M9", 116.750, 67.580], ["M9", 116.750, 73.580],
    ["M9", 121.750, 61.580], ["M9", 121.750, 67.580], ["M9", 121.750, 73.580],
    ["M9", 126.750, 61.580], ["M9", 126.750, 67.580], ["M9", 126.750, 73.580],
    ["M9", 166.750, 11.580], ["M9", 166.750, 17.580], ["M9", 166.750, 23.580],
    ["M9", 171.750, 11.580], ["M9", 171.750, 17.580], ["M9", 171.750, 23.580],
    ["M9", 176.750, 11.580], ["M9", 176.750, 17.580], ["M9", 176.750, 23.580],
    ["M9", 166.750, 61.580], ["M9", 166.750, 67.580], ["M9", 166.750, 73.580],
    ["M9", 171.750, 61.580], ["M9", 171.750, 67.580], ["M9", 171.750, 73.580],
    ["M9", 176.750, 61.580], ["M9", 176.750, 67.580], ["M9", 176.750, 73.580]
]
sources.VSS = [
    ["M9", 39.250, 36.580], ["M9", 39.250, 42.580], ["M9", 39.250, 48.580],
    ["M9", 44.250, 36.580], ["M9", 44.250, 42.580], ["M9", 44.250, 48.580],
    ["M9", 49.250, 36.580], ["M9", 49.250, 42.580], ["M9", 49.250, 48.580],
    ["M9", 39.250, 86.580], ["M9", 39.250, 92.580], ["M9", 39.250, 98.580],
    ["M9", 44.250, 86.580], ["M9", 44.250, 92.580], ["M9", 44.250, 98.580],
    ["M9", 49.250, 86.580], ["M9", 49.250, 92.580], ["M9", 49.250, 98.580],
    ["M9", 89.250, 36.580], ["M9", 89.250, 42.580], ["M9", 89.250, 48.580],
    ["M9", 94.250, 36.580], ["M9", 94.250, 42.580], ["M9", 94.250, 48.580],
    ["M9", 99.250, 36.580], ["M9", 99.250, 42.580], ["M9", 99.250, 48.580],
    ["M9", 89.250, 86.580], ["M9", 89.250, 92.580], ["M9", 89.250, 98.580],
    ["M9", 94.250, 86.580], ["M9", 94.250, 92.580], ["M9", 94.250, 98.580],
    ["M9", 99.250, 86.580], ["M9", 99.250, 92.580], ["M9", 99.250, 98.580],
    ["M9", 139.250, 36.580], ["M9", 139.250, 42.580], ["M9", 139.250, 48.580],
    ["M9", 144.250, 36.580], ["M9", 144.250, 42.580], ["M9", 144.250, 48.580],
    ["M9", 149.250, 36.580], ["M9", 149.250, 42.580], ["M9", 149.250, 48.580],
    ["M9", 139.250, 86.580], ["M9", 139.250, 92.580], ["M9", 139.250, 98.580],
    ["M9", 144.250, 86.580], ["M9", 144.250, 92.580], ["M9", 144.250, 98.580],
    ["M9", 149.250, 86.580], ["M9", 149.250, 92.580], ["M9", 149.250, 98.580],
    ["M9", 189.250, 36.580], ["M9", 189.250, 42.580], ["M9", 189.250, 48.580],
    ["M9", 194.250, 36.580], ["M9", 194.250, 42.580], ["M9", 194.250, 48.580],
    ["M9", 199.250, 36.580], ["M9", 199.250, 42.580], ["M9", 199.250, 48.580],
    ["M9", 189.250, 86.580], ["M9", 189.250, 92.580], ["M9", 189.250, 98.580],
    ["M9", 194.250, 86.580], ["M9", 194.250, 92.580], ["M9", 194.250, 98.580],
    ["M9", 199.250, 86.580], ["M9", 199.250, 92.580], ["M9", 199.250, 98.580]
]

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request_toggle", "u_capture.cap_done_toggle"]
stages = 3
reason = "APB request and capture-done toggles, three stages into the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.ack_toggle", "u_core.u_measure.cap_request_toggle", "u_core.u_regs.update_toggle"]
stages = 2
reason = "acknowledge toggle to APB, capture request and update toggles to the sample side, two stages"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "smp_rst_n", "apb_rst_n"]
to     = ["u_core_reset.release_stage", "u_smp_reset.release_stage", "u_apb_reset.release_stage"]
modes  = ["func"]
reason = "each reset port is asserted asynchronously into its own domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.reset_stage[1]", "u_smp_reset.reset_stage[1]", "u_apb_reset.reset_stage[1]"]
modes  = ["func"]
reason = "each domain's reset status reaches the other side of its handshakes through a synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.request_word", "u_bridge.ack_word", "u_core.u_measure.cap_request_word",
          "u_capture.cap_done_word", "u_core.u_regs.update_valid", "u_core.u_regs.solution_code",
          "u_core.u_regs.solution_coef"]
reason = "words held by their sender and read only after the toggle of the same handshake has been synchronized"
