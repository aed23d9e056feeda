# ------------------------------------------------------------------
# cts_pre.tcl  Skew bound for the router's tree builder
# ------------------------------------------------------------------
# The builder spends skew on timing unless a bound holds it, so the
# specification's 80 ps per domain is passed to it, in the kit's ps.

dict set ::extra_options_by_step cts {-max_skew 80}
