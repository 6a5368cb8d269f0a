# Global routing resources: the top's upper layers run over the tiles and the SRAMs, where no cell pins
# compete for them, so they are derated less than the platform's 25%
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The clock tree's root nets carry a non-default rule. With some overflow left, the router would drop the
# rules one net at a time, each with another round of its iterations, so they are dropped here at once.
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "Non-default rules taken off $relaxed nets"
