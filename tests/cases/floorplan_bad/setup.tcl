# Settings of the bad floorplan, which disagree with its targets

set die_width 100.000
set die_height 60.000
set max_routing_layer M9
