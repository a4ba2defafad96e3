# floorplan
export TILE_HEIGHT_UM = 112.1
export TILE_UTILIZATION = 0.60
export TILE_GROWTH = 0.10
export CORE_MARGIN_UM = 1.08

# pins
export EDGE_PIN_LAYER = M4
export NORTH_PIN_LAYER = M5
export EDGE_PIN_TRACKS = 4

# power grid
export STRAP_LAYER = M5
export STRAP_WIDTH_UM = 0.12
export STRAP_SPACING_UM = 0.072
export STRAP_PITCH_UM = 2.976
export STRAP_OFFSET_UM = 1.5

# scan
export SCAN_CHAINS = 4
export SCAN_HOP_LIMIT_UM = 10

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PLACE_DENSITY = 0.65
export HOLD_MARGIN_PS = 5

# threshold flavours
export SLVT_LIMIT = 0.32
export SLVT_SWAP_MARGIN_PS = 100
