# ------------------------------------------------------------------
# thirsk_sic_views.sdc  Functional mode for the hand-off timing views
# ------------------------------------------------------------------
# A timing model counts an input's driving cell into every arc, so the
# views are written from the functional constraints without them.

set views_without_drivers 1
source [file join [file dirname [info script]] thirsk_sic_func.sdc]
