# ============================================================================
# bad_lane_layers.mk : lane settings that route above M5
# ============================================================================
include ../../flow/aic_lane/config.mk

export MAX_ROUTING_LAYER = M7
