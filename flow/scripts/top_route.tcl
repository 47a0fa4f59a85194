# cre_top global routing capacity
# Every wire between the slice columns runs east or west in the bands and in
# the channel between the rows, on M2, M4 and M6, since M7 is the only layer
# over the slices. We reserve 15% of M4 and M6 for detailed routing instead
# of the platform's 25%, which took the first routes' excess over the
# reserved capacity from about 1,250 tracks to 470.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15

# Clock trunks
# The tree was built on M5's resistance. Left to all layers, its trunks took
# detours on M2 to M4 through the crowded bands, and the global routes put
# the top's registers 114 ps later at SS than the tree had, the slice clock
# pins only 50 ps later. The repair on those routes then padded hold on every
# path from a slice. The trunks stay on M5 to M7.
set_routing_layers -signal M2-M7 -clock M5-M7

# M7 over the slices
# Over a slice M7 is the only layer, and each wire that crosses it steps down
# to M6 at the slice's edge, between the supply straps. With the views of the
# third routed slice, detailed routing stalled at 126 violations, pairs of
# wires on one M7 track over u_slice0. Reserving 30% of M7 over each slice,
# against the platform's 25%, let the same database route clean. From 35% on,
# global routing left gcell edges with no free track.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
  set_global_routing_region_adjustment $region -layer M7 -adjustment 0.30
}

# The repair on the global routes keeps 20% of the slew limit in hand for
# what extraction adds. The slices' stat outputs drive 110 um of M7 over the
# slice below them to the registers, and without the margin three such nets
# ended up to 10 ps over their limit.
set ::env(SLEW_MARGIN) 20
