# ------------------------------------------------------------------
# thirsk_sic_g12_shift.sdc  Scan shift mode of the 1.2 GHz grade
# ------------------------------------------------------------------
# Shift runs every clock from the 100 MHz tester clock, as in 1.0.

source [file join [file dirname [info script]] thirsk_sic_shift.sdc]
