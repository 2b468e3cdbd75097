# Settings of the 1,000 MHz speed grade, over the released 96-entry settings
# The flow sources this file at the end of flow/settings.tcl when FLOW_GRADE is 1000. The specification's section
# "Speed grade: 1,000 MHz" gives the reasons.

# Outline and pins of the released 96-entry layout
# Both grades share one slot and one abstract. The released floorplan was sized from 8,979.0 um2 of cells (flops at
# their scan twin's size) and a west strip of 1,410.7 um2, both as its floorplan log prints them; the pins are read
# from the released pin stage.
set outline_cell_area 8979.0
set outline_west_area 1410.7
if {![info exists ::env(FLOW_REFERENCE_DIR)]} {
  error "settings_1000: FLOW_REFERENCE_DIR must name the released 96-entry flow folder"
}
set pin_reference_def $::env(FLOW_REFERENCE_DIR)/2_3_pins.def

# Setup margin before routing
# Without it the grade's first layout ended with 2.8 ps of setup slack on the routed wires, against 27 to 30 ps at
# the released levels. Each repair before routing aims 20 ps (2% of the period) past zero, so that routing and
# extraction have room.
set setup_repair_options [list -setup_margin 20]

# Spare cells
# The shorter period leaves a fix less new wire, so every site must lie nearer a cluster.
set spare_radius 35.0

# Clock of the registers behind the south inputs
# After the tree they missed setup by up to 34 ps from south inputs, and repair before and after routing could not
# close them, so each gets one clock buffer of delay.
set input_skew_buffer BUFx2_ASAP7_75t_R
set input_skew_below 0
