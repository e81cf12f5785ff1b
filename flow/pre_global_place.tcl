# The placer's congestion estimate uses the routing layers and capacities
# that global route will have.
source [file join $::env(TSI_FLOW) route_layers.tcl]
