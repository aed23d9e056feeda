# ------------------------------------------------------------------
# sdc_untimed_output.sdc  Flow constraints that leave one output untimed
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. constraints thirsk_sic_flow.sdc]

# canc_valid loses its output delay, so nothing times it.
unset_output_delay -clock smp_clk [get_ports canc_valid]
