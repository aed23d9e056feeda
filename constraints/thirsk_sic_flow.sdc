# ------------------------------------------------------------------
# thirsk_sic_flow.sdc  Flow timing with scan enable left free
# ------------------------------------------------------------------
# Repair must see the shift paths as well as the functional ones. A clock
# gate whose SE is held at 1 passes no edge in the flow's timer, so scan_en is
# left free here and only the sign-off modes hold it.

set scan_en_free 1
source [file join [file dirname [info script]] thirsk_sic_func.sdc]

# Shift mode asks hold of the converter inputs with no input delay at all,
# where the functional mode gives 100 ps. The flow takes the harder of the
# two, so that repair pads those paths once for both modes.
set_input_delay {*}$smp_edge -min 0 $converter_inputs
