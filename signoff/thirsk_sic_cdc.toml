# ------------------------------------------------------------------
# thirsk_sic_cdc.toml  Sign-off of release 1.4, laid out anew
# ------------------------------------------------------------------

include = "signoff/thirsk_sic.limits.toml"
design  = "build/cdc/design.json"

# The 1.4 RTL (three patches on 1.0's) and the 1.3 bench, its netlist from
# the 1.0 synthesis script, and its own layout with spare islands
[vars]
stage = "9_spare"

[files]
synth = "build/cdc/synth/thirsk_sic.v"
def   = "build/cdc/flow/$stage.def"
gds   = "build/cdc/flow/$stage.gds"

# ------------------------------------------------------------------
# Drop-in
# ------------------------------------------------------------------
# Release 1.4 takes the slot of releases 1.0 to 1.3: the same die, core,
# pins and pin order as the 1.0 layout, which the later releases kept.
# Cells, macros, trees and spares are laid out anew.
[frozen]
start  = "build/flow/7_eco.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is a drop-in for the slot and routing of releases 1.0 to 1.3"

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
names  = ["apb_pprot[0]", "apb_pprot[2]"]
reason = "only the non-secure bit of APB protection is read; privileged and instruction accesses are treated alike"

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
    ["M9", 22.150, 14.280], ["M9", 22.150, 20.280], ["M9", 22.150, 26.280],
    ["M9", 27.150, 14.280], ["M9", 27.150, 20.280], ["M9", 27.150, 26.280],
    ["M9", 32.150, 14.280], ["M9", 32.150, 20.280], ["M9", 32.150, 26.280],
    ["M9", 22.150, 64.280], ["M9", 22.150, 70.280], ["M9", 22.150, 76.280],
    ["M9", 27.150, 64.280], ["M9", 27.150, 70.280], ["M9", 27.150, 76.280],
    ["M9", 32.150, 64.280], ["M9", 32.150, 70.280], ["M9", 32.150, 76.280],
    ["M9", 72.150, 14.280], ["M9", 72.150, 20.280], ["M9", 72.150, 26.280],
    ["M9", 77.150, 14.280], ["M9", 77.150, 20.280], ["M9", 77.150, 26.280],
    ["M9", 82.150, 14.280], ["M9", 82.150, 20.280], ["M9", 82.150, 26.280],
    ["M9", 72.150, 64.280], ["M9", 72.150, 70.280], ["M9", 72.150, 76.280],
    ["M9", 77.150, 64.280], ["M9", 77.150, 70.280], ["M9", 77.150, 76.280],
    ["M9", 82.150, 64.280], ["M9", 82.150, 70.280], ["M9", 82.150, 76.280],
    ["M9", 122.150, 14.280], ["M9", 122.150, 20.280], ["M9", 122.150, 26.280],
    ["M9", 127.150, 14.280], ["M9", 127.150, 20.280], ["M9", 127.150, 26.280],
    ["M9", 132.150, 14.280], ["M9", 132.150, 20.280], ["M9", 132.150, 26.280],
    ["M9", 122.150, 64.280], ["M9", 122.150, 70.280], ["M9", 122.150, 76.280],
    ["M9", 127.150, 64.280], ["M9", 127.150, 70.280], ["M9", 127.150, 76.280],
    ["M9", 132.150, 64.280], ["M9", 132.150, 70.280], ["M9", 132.150, 76.280],
    ["M9", 172.150, 14.280], ["M9", 172.150, 20.280], ["M9", 172.150, 26.280],
    ["M9", 177.150, 14.280], ["M9", 177.150, 20.280], ["M9", 177.150, 26.280],
    ["M9", 182.150, 14.280], ["M9", 182.150, 20.280], ["M9", 182.150, 26.280],
    ["M9", 172.150, 64.280], ["M9", 172.150, 70.280], ["M9", 172.150, 76.280],
    ["M9", 177.150, 64.280], ["M9", 177.150, 70.280], ["M9", 177.150, 76.280],
    ["M9", 182.150, 64.280], ["M9", 182.150, 70.280], ["M9", 182.150, 76.280]
]
sources.VSS = [
    ["M9", 44.650, 39.280], ["M9", 44.650, 45.280], ["M9", 44.650, 51.280],
    ["M9", 49.650, 39.280], ["M9", 49.650, 45.280], ["M9", 49.650, 51.280],
    ["M9", 54.650, 39.280], ["M9", 54.650, 45.280], ["M9", 54.650, 51.280],
    ["M9", 44.650, 89.280], ["M9", 44.650, 95.280], ["M9", 44.650, 101.280],
    ["M9", 49.650, 89.280], ["M9", 49.650, 95.280], ["M9", 49.650, 101.280],
    ["M9", 54.650, 89.280], ["M9", 54.650, 95.280], ["M9", 54.650, 101.280],
    ["M9", 94.650, 39.280], ["M9", 94.650, 45.280], ["M9", 94.650, 51.280],
    ["M9", 99.650, 39.280], ["M9", 99.650, 45.280], ["M9", 99.650, 51.280],
    ["M9", 104.650, 39.280], ["M9", 104.650, 45.280], ["M9", 104.650, 51.280],
    ["M9", 94.650, 89.280], ["M9", 94.650, 95.280], ["M9", 94.650, 101.280],
    ["M9", 99.650, 89.280], ["M9", 99.650, 95.280], ["M9", 99.650, 101.280],
    ["M9", 104.650, 89.280], ["M9", 104.650, 95.280], ["M9", 104.650, 101.280],
    ["M9", 144.650, 39.280], ["M9", 144.650, 45.280], ["M9", 144.650, 51.280],
    ["M9", 149.650, 39.280], ["M9", 149.650, 45.280], ["M9", 149.650, 51.280],
    ["M9", 154.650, 39.280], ["M9", 154.650, 45.280], ["M9", 154.650, 51.280],
    ["M9", 144.650, 89.280], ["M9", 144.650, 95.280], ["M9", 144.650, 101.280],
    ["M9", 149.650, 89.280], ["M9", 149.650, 95.280], ["M9", 149.650, 101.280],
    ["M9", 154.650, 89.280], ["M9", 154.650, 95.280], ["M9", 154.650, 101.280],
    ["M9", 194.650, 39.280], ["M9", 194.650, 45.280], ["M9", 194.650, 51.280],
    ["M9", 199.650, 39.280], ["M9", 199.650, 45.280], ["M9", 199.650, 51.280],
    ["M9", 204.650, 39.280], ["M9", 204.650, 45.280], ["M9", 204.650, 51.280],
    ["M9", 194.650, 89.280], ["M9", 194.650, 95.280], ["M9", 194.650, 101.280],
    ["M9", 199.650, 89.280], ["M9", 199.650, 95.280], ["M9", 199.650, 101.280],
    ["M9", 204.650, 89.280], ["M9", 204.650, 95.280], ["M9", 204.650, 101.280]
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
