# Settings that break the floorplan targets, for the floorplan check's own failing run:
# a channel wider than 40 um and signals allowed on TopMetal2.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export TOP_CHANNEL = 45.12
export TOP_BAND = 158.76
