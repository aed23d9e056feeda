# ------------------------------------------------------------------
# sdc_matches_nothing.sdc  Flow constraints with a port that is missing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. constraints thirsk_sic_flow.sdc]

# No port of this name exists.
set_false_path -from [get_ports rx_iq_spare]
