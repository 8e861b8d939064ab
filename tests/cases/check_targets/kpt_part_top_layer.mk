# the partition routed up to TopMetal1, one layer above its plan
export MAX_ROUTING_LAYER = TopMetal1
