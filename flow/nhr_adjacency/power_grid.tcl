# Adjacency grid additions

# Add M5 straps between the shared ones
# The liveness words and their read multiplexers draw the most current per
# um2 of any partition, and with one strap pair every 5.4 um the routed
# adjacency dropped 0.92% against its 0.75% share. A second set halfway
# between halves the rails' run to a via stack: on the placed adjacency the
# flow's own analysis fell from 0.81% to 0.38% (VDD) and from 0.98% to 0.45%
# (VSS). Like the shared straps they end at the core's edge, below the
# north edge's M5 pins.
add_pdn_stripe -grid core -layer M5 -width [dict get $grid_m5 width] \
  -spacing [dict get $grid_m5 spacing] -pitch [dict get $grid_m5 pitch] \
  -offset [expr { [dict get $grid_m5 offset] + [dict get $grid_m5 pitch] / 2.0 }]
