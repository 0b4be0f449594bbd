# Misplaced PHY pin and open routing layers

# Move a receive data pin to the north edge, where only core-side pins belong
set block [ord::get_db_block]
set die_top [expr {double([[$block getDieArea] yMax]) / [$block getDefUnits]}]
place_pin -pin_name {rx_data[0]} -layer M5 -location [list 10.0 $die_top] -pin_size {0.072 0.072} -force_to_die_boundary

# Let signals route up to M7, above the partition's M5
set_routing_layers -signal M2-M7
