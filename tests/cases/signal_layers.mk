export MAX_ROUTING_LAYER = TopMetal1
