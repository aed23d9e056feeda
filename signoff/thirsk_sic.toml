# ------------------------------------------------------------------
# thirsk_sic.toml  Sign-off configuration of the flat block
# ------------------------------------------------------------------

include = "signoff/thirsk_sic.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/thirsk_sic.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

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
