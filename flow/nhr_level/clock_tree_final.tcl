# Level clock routing layers
# The clock stage estimates every clock wire on M5 (set_wire_rc -clock
# -layer M5). With the clock nets free on M2 to M6, the router laid most
# clock wire on M2 and M3, and the level's register skew grew from the
# clock stage's estimate to the routed database (see the level's run
# records). Holding the clock nets to M5 and M6 keeps the routes on the
# layer that the tree was balanced for. The setting is stored in the
# database and read by global routing; the leaf pins are reached by vias.
set_routing_layers -signal M2-M6 -clock M5-M6
puts "Clock routing layers: M5-M6"
