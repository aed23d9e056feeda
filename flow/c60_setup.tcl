# ------------------------------------------------------------------
# c60_setup.tcl  Outline and windows of the C60 derivative
# ------------------------------------------------------------------
# Read after setup.tcl's own settings where FLOW_BLOCK_SETUP names this
# file (c60.mk). The derivative is release 1.1 laid out anew at 60%
# starting utilization (design specification, section 17).
#
# The 1.1 RTL synthesized at 0.941176 ns gives 8,590.3 um2 of cells,
# flip-flops counted as their scan twins, and the 13 macros 4,374 um2:
# 12,964.3 um2 in all. Twice as wide as high, with the height on the
# 0.27 um rows, 384 to 386 rows fall in the window of 59.5% to 60.5%. The
# middle one, 385 rows, gives 207.90 um by 103.95 um, 59.99%, and with the
# 2.16 um margin a die of 212.22 um by 108.27 um, 22,977 um2.
set core_width       207.90
set core_height      103.95
set target_util      0.60
set util_window      {59.5 60.5}
set die_area_window  {22780 23170}

# The sign-off configuration whose power sources the floorplan check holds
# against the layout's bumps
set signoff_config   thirsk_sic_c60
