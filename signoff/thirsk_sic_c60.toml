# ------------------------------------------------------------------
# thirsk_sic_c60.toml  Sign-off of the C60 derivative
# ------------------------------------------------------------------

include = "signoff/thirsk_sic_c60.limits.toml"
design  = "build/c60/design.json"

# The function of release 1.1 (the patched copy of the RTL and bench), its
# netlist synthesized at the 1.1 clocks into the derivative's folder, and
# the derivative's own layout in a 2:1 outline at 60%
[vars]
stage = "8_clock"

[files]
synth = "build/c60/synth/thirsk_sic.v"
def   = "build/c60/flow/$stage.def"
gds   = "build/c60/flow/$stage.gds"

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
# Every port keeps the edge and the order along it that it has in release
# 1.1; the die and the pins' places are new.
[frozen]
start  = "build/flow/8_eco1.def"
keep   = ["ports", "pin_order"]
reason = "the derivative keeps the ports of release 1.1 and each pin's edge and order, in a smaller outline"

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
# offset by 25 um, in lattices centered on the die, so that on this die
# they stand elsewhere than on 1.1's. The sources are points on the three
# M9 straps under each square, as flow/pdn.tcl lays them out on the
# derivative's die; scripts/check_floorplan.tcl holds them against the
# layout's bump pins.
[power]
mode = "func"
# Sources written by scripts/power_sources.py (make c60-sources) from the
# bump sites of the derivative's grid stage; not edited by hand.
# begin sources
sources.VDD = [
    ["M9", 14.860, 10.635], ["M9", 14.860, 16.635], ["M9", 14.860, 22.635],
    ["M9", 19.860, 10.635], ["M9", 19.860, 16.635], ["M9", 19.860, 22.635],
    ["M9", 24.860, 10.635], ["M9", 24.860, 16.635], ["M9", 24.860, 22.635],
    ["M9", 14.860, 60.635], ["M9", 14.860, 66.635], ["M9", 14.860, 72.635],
    ["M9", 19.860, 60.635], ["M9", 19.860, 66.635], ["M9", 19.860, 72.635],
    ["M9", 24.860, 60.635], ["M9", 24.860, 66.635], ["M9", 24.860, 72.635],
    ["M9", 64.860, 10.635], ["M9", 64.860, 16.635], ["M9", 64.860, 22.635],
    ["M9", 69.860, 10.635], ["M9", 69.860, 16.635], ["M9", 69.860, 22.635],
    ["M9", 74.860, 10.635], ["M9", 74.860, 16.635], ["M9", 74.860, 22.635],
    ["M9", 64.860, 60.635], ["M9", 64.860, 66.635], ["M9", 64.860, 72.635],
    ["M9", 69.860, 60.635], ["M9", 69.860, 66.635], ["M9", 69.860, 72.635],
    ["M9", 74.860, 60.635], ["M9", 74.860, 66.635], ["M9", 74.860, 72.635],
    ["M9", 114.860, 10.635], ["M9", 114.860, 16.635], ["M9", 114.860, 22.635],
    ["M9", 119.860, 10.635], ["M9", 119.860, 16.635], ["M9", 119.860, 22.635],
    ["M9", 124.860, 10.635], ["M9", 124.860, 16.635], ["M9", 124.860, 22.635],
    ["M9", 114.860, 60.635], ["M9", 114.860, 66.635], ["M9", 114.860, 72.635],
    ["M9", 119.860, 60.635], ["M9", 119.860, 66.635], ["M9", 119.860, 72.635],
    ["M9", 124.860, 60.635], ["M9", 124.860, 66.635], ["M9", 124.860, 72.635],
    ["M9", 164.860, 10.635], ["M9", 164.860, 16.635], ["M9", 164.860, 22.635],
    ["M9", 169.860, 10.635], ["M9", 169.860, 16.635], ["M9", 169.860, 22.635],
    ["M9", 174.860, 10.635], ["M9", 174.860, 16.635], ["M9", 174.860, 22.635],
    ["M9", 164.860, 60.635], ["M9", 164.860, 66.635], ["M9", 164.860, 72.635],
    ["M9", 169.860, 60.635], ["M9", 169.860, 66.635], ["M9", 169.860, 72.635],
    ["M9", 174.860, 60.635], ["M9", 174.860, 66.635], ["M9", 174.860, 72.635]
]
sources.VSS = [
    ["M9", 37.360, 35.635], ["M9", 37.360, 41.635], ["M9", 37.360, 47.635],
    ["M9", 42.360, 35.635], ["M9", 42.360, 41.635], ["M9", 42.360, 47.635],
    ["M9", 47.360, 35.635], ["M9", 47.360, 41.635], ["M9", 47.360, 47.635],
    ["M9", 37.360, 85.635], ["M9", 37.360, 91.635], ["M9", 37.360, 97.635],
    ["M9", 42.360, 85.635], ["M9", 42.360, 91.635], ["M9", 42.360, 97.635],
    ["M9", 47.360, 85.635], ["M9", 47.360, 91.635], ["M9", 47.360, 97.635],
    ["M9", 87.360, 35.635], ["M9", 87.360, 41.635], ["M9", 87.360, 47.635],
    ["M9", 92.360, 35.635], ["M9", 92.360, 41.635], ["M9", 92.360, 47.635],
    ["M9", 97.360, 35.635], ["M9", 97.360, 41.635], ["M9", 97.360, 47.635],
    ["M9", 87.360, 85.635], ["M9", 87.360, 91.635], ["M9", 87.360, 97.635],
    ["M9", 92.360, 85.635], ["M9", 92.360, 91.635], ["M9", 92.360, 97.635],
    ["M9", 97.360, 85.635], ["M9", 97.360, 91.635], ["M9", 97.360, 97.635],
    ["M9", 137.360, 35.635], ["M9", 137.360, 41.635], ["M9", 137.360, 47.635],
    ["M9", 142.360, 35.635], ["M9", 142.360, 41.635], ["M9", 142.360, 47.635],
    ["M9", 147.360, 35.635], ["M9", 147.360, 41.635], ["M9", 147.360, 47.635],
    ["M9", 137.360, 85.635], ["M9", 137.360, 91.635], ["M9", 137.360, 97.635],
    ["M9", 142.360, 85.635], ["M9", 142.360, 91.635], ["M9", 142.360, 97.635],
    ["M9", 147.360, 85.635], ["M9", 147.360, 91.635], ["M9", 147.360, 97.635],
    ["M9", 187.360, 35.635], ["M9", 187.360, 41.635], ["M9", 187.360, 47.635],
    ["M9", 192.360, 35.635], ["M9", 192.360, 41.635], ["M9", 192.360, 47.635],
    ["M9", 197.360, 35.635], ["M9", 197.360, 41.635], ["M9", 197.360, 47.635],
    ["M9", 187.360, 85.635], ["M9", 187.360, 91.635], ["M9", 187.360, 97.635],
    ["M9", 192.360, 85.635], ["M9", 192.360, 91.635], ["M9", 192.360, 97.635],
    ["M9", 197.360, 85.635], ["M9", 197.360, 91.635], ["M9", 197.360, 97.635]
]
# end sources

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
