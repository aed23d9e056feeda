# ------------------------------------------------------------------
# thirsk_sic_g12_flow.sdc  Flow timing of the 1.2 GHz grade
# ------------------------------------------------------------------
# Scan enable stays free, as in the 1.0 flow file, at the grade's period.

set core_period 833.333
source [file join [file dirname [info script]] thirsk_sic_flow.sdc]
