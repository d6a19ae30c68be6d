# A partition that routes signals on M7 breaks the layer plan, so the floorplan check must fail.
set max_routing_layer M7
