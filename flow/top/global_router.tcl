# Top global router model

# Route globally up to M8, kept free of signals by a blockage over the whole die
# With M7 as its top layer, the router copies a block's obstructions on the layer just below
# (the slices' M6) onto M7, which closes every corridor although the slices have no M7 metal.
# One layer more stops that, and M8 still carries power only.
# The router also halves a layer wherever a block obstructs the layer below, if the layer's
# default via lands wide on it (M7: 54 nm on a 64 nm pitch), to leave room for via landings.
# Over the slices no via lands on M7, since M6 is blocked there, so the session names the
# default vias of M1 to M6 only (OR_DEFAULT) and M7 keeps its tracks.
proc set_global_router {adjustment clock_layers} {
  global min_routing_layer max_routing_layer
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set ::signal_blockage [odb::dbObstruction_create $block [$tech findLayer M8] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set ::default_vias {}
  foreach via {VIA12 VIA23 VIA34 VIA45 VIA56 VIA67} {
    lappend ::default_vias [odb::dbStringProperty_create [$tech findVia $via] OR_DEFAULT 1]
  }
  set_routing_layers -signal $min_routing_layer-M8 -clock $clock_layers
  if {$adjustment > 0} { set_global_routing_layer_adjustment $min_routing_layer-M6 $adjustment }
}

# Restore the layers of detailed routing before the database is written
proc clear_global_router {clock_layers} {
  global min_routing_layer max_routing_layer
  odb::dbObstruction_destroy $::signal_blockage
  foreach property $::default_vias { odb::dbProperty_destroy $property }
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
}
