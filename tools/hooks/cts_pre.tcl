# ------------------------------------------------------------------
# cts_pre.tcl  Skew bound for the router's tree builder
# ------------------------------------------------------------------
# The builder spends skew on timing unless a bound holds it. The bound is
# 60 ps, in the kit's ps, which leaves 20 ps of the specification's 80 for
# routing and the macro leaves.

dict set ::extra_options_by_step cts {-max_skew 60}
