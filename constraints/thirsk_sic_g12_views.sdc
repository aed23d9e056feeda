# ------------------------------------------------------------------
# thirsk_sic_g12_views.sdc  Hand-off timing views of the 1.2 GHz grade
# ------------------------------------------------------------------
# The 1.0 views file, without driving cells, is read with the grade's
# period.

set core_period 833.333
source [file join [file dirname [info script]] thirsk_sic_views.sdc]
