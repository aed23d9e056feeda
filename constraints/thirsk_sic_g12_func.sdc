# ------------------------------------------------------------------
# thirsk_sic_g12_func.sdc  Functional mode of the 1.2 GHz grade
# ------------------------------------------------------------------
# The grade differs from release 1.1 in core_clk alone, so the 1.0 file
# is read with the grade's period. Units are the kit's: ps and fF.

set core_period 833.333
source [file join [file dirname [info script]] thirsk_sic_func.sdc]
