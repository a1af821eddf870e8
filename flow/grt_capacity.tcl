# GLOBAL ROUTE CAPACITY
# The floorplan offers the global router Metal3 at an adjustment of 0.5 (flow/fastroute.tcl), and
# the placer plans for that. Release-9's global route, from a tree step that differs from
# release-8's by one decap cell, passed its first route without overflow, but the incremental
# route after its timing repair stopped on an overflow of one track in three gcells at x = 1865
# um, y = 936 to 993 um (GRT-0116, horizontal, bank read data nets), where Metal3 and Metal5
# together offer 20 tracks a gcell. Metal3 carries 35% of its capacity across the core, so the
# global router here gets it at 0.45, about one track more a gcell, and the placement stays.
set_global_routing_layer_adjustment Metal3 0.45
