# Floorplan settings with a signal layer too many, for the floorplan check's own failure case
export CORE_UTILIZATION_START = 54
export MACRO_CHANNEL = 8
export MACRO_HALO = 10
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
