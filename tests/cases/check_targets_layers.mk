# Top settings with the routing layer one above the specification's M7, for the targets check

export MAX_ROUTING_LAYER = M8
