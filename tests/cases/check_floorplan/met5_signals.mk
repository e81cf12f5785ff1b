# Flow settings with signal routing opened up to met5, which the floorplan
# check must reject because met5 carries power only.
export MACRO_PLACE_HALO = 10 10
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
