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

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers sit at word offsets and take byte lanes from apb_pstrb, so the two low address bits are not decoded"

# ------------------------------------------------------------------
# Registers that synthesis rebuilt
# ------------------------------------------------------------------
[[retimed]]
registers = ["u_core.u_regs.solution_code", "u_core.u_solver.u_cordic.vector_stage",
             "u_core.u_solver.u_cordic.search_zero"]
reason    = "paired one to one with the RTL, these registers' next states differ after synthesis; equivalence with registers free proves the placed netlist equal to the RTL"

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
    ["M9", 23.230, 14.820], ["M9", 23.230, 20.820], ["M9", 23.230, 26.820],
    ["M9", 28.230, 14.820], ["M9", 28.230, 20.820], ["M9", 28.230, 26.820],
    ["M9", 33.230, 14.820], ["M9", 33.230, 20.820], ["M9", 33.230, 26.820],
    ["M9", 23.230, 64.820], ["M9", 23.230, 70.820], ["M9", 23.230, 76.820],
    ["M9", 28.230, 64.820], ["M9", 28.230, 70.820], ["M9", 28.230, 76.820],
    ["M9", 33.230, 64.820], ["M9", 33.230, 70.820], ["M9", 33.230, 76.820],
    ["M9", 73.230, 14.820], ["M9", 73.230, 20.820], ["M9", 73.230, 26.820],
    ["M9", 78.230, 14.820], ["M9", 78.230, 20.820], ["M9", 78.230, 26.820],
    ["M9", 83.230, 14.820], ["M9", 83.230, 20.820], ["M9", 83.230, 26.820],
    ["M9", 73.230, 64.820], ["M9", 73.230, 70.820], ["M9", 73.230, 76.820],
    ["M9", 78.230, 64.820], ["M9", 78.230, 70.820], ["M9", 78.230, 76.820],
    ["M9", 83.230, 64.820], ["M9", 83.230, 70.820], ["M9", 83.230, 76.820],
    ["M9", 123.230, 14.820], ["M9", 123.230, 20.820], ["M9", 123.230, 26.820],
    ["M9", 128.230, 14.820], ["M9", 128.230, 20.820], ["M9", 128.230, 26.820],
    ["M9", 133.230, 14.820], ["M9", 133.230, 20.820], ["M9", 133.230, 26.820],
    ["M9", 123.230, 64.820], ["M9", 123.230, 70.820], ["M9", 123.230, 76.820],
    ["M9", 128.230, 64.820], ["M9", 128.230, 70.820], ["M9", 128.230, 76.820],
    ["M9", 133.230, 64.820], ["M9", 133.230, 70.820], ["M9", 133.230, 76.820],
    ["M9", 173.230, 14.820], ["M9", 173.230, 20.820], ["M9", 173.230, 26.820],
    ["M9", 178.230, 14.820], ["M9", 178.230, 20.820], ["M9", 178.230, 26.820],
    ["M9", 183.230, 14.820], ["M9", 183.230, 20.820], ["M9", 183.230, 26.820],
    ["M9", 173.230, 64.820], ["M9", 173.230, 70.820], ["M9", 173.230, 76.820],
    ["M9", 178.230, 64.820], ["M9", 178.230, 70.820], ["M9", 178.230, 76.820],
    ["M9", 183.230, 64.820], ["M9", 183.230, 70.820], ["M9", 183.230, 76.820]
]
sources.VSS = [
    ["M9", 45.730, 39.820], ["M9", 45.730, 45.820], ["M9", 45.730, 51.820],
    ["M9", 50.730, 39.820], ["M9", 50.730, 45.820], ["M9", 50.730, 51.820],
    ["M9", 55.730, 39.820], ["M9", 55.730, 45.820], ["M9", 55.730, 51.820],
    ["M9", 45.730, 89.820], ["M9", 45.730, 95.820], ["M9", 45.730, 101.820],
    ["M9", 50.730, 89.820], ["M9", 50.730, 95.820], ["M9", 50.730, 101.820],
    ["M9", 55.730, 89.820], ["M9", 55.730, 95.820], ["M9", 55.730, 101.820],
    ["M9", 95.730, 39.820], ["M9", 95.730, 45.820], ["M9", 95.730, 51.820],
    ["M9", 100.730, 39.820], ["M9", 100.730, 45.820], ["M9", 100.730, 51.820],
    ["M9", 105.730, 39.820], ["M9", 105.730, 45.820], ["M9", 105.730, 51.820],
    ["M9", 95.730, 89.820], ["M9", 95.730, 95.820], ["M9", 95.730, 101.820],
    ["M9", 100.730, 89.820], ["M9", 100.730, 95.820], ["M9", 100.730, 101.820],
    ["M9", 105.730, 89.820], ["M9", 105.730, 95.820], ["M9", 105.730, 101.820],
    ["M9", 145.730, 39.820], ["M9", 145.730, 45.820], ["M9", 145.730, 51.820],
    ["M9", 150.730, 39.820], ["M9", 150.730, 45.820], ["M9", 150.730, 51.820],
    ["M9", 155.730, 39.820], ["M9", 155.730, 45.820], ["M9", 155.730, 51.820],
    ["M9", 145.730, 89.820], ["M9", 145.730, 95.820], ["M9", 145.730, 101.820],
    ["M9", 150.730, 89.820], ["M9", 150.730, 95.820], ["M9", 150.730, 101.820],
    ["M9", 155.730, 89.820], ["M9", 155.730, 95.820], ["M9", 155.730, 101.820],
    ["M9", 195.730, 39.820], ["M9", 195.730, 45.820], ["M9", 195.730, 51.820],
    ["M9", 200.730, 39.820], ["M9", 200.730, 45.820], ["M9", 200.730, 51.820],
    ["M9", 205.730, 39.820], ["M9", 205.730, 45.820], ["M9", 205.730, 51.820],
    ["M9", 195.730, 89.820], ["M9", 195.730, 95.820], ["M9", 195.730, 101.820],
    ["M9", 200.730, 89.820], ["M9", 200.730, 95.820], ["M9", 200.730, 101.820],
    ["M9", 205.730, 89.820], ["M9", 205.730, 95.820], ["M9", 205.730, 101.820]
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
