# deliberate test input: slice settings that let signals route on M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SUPPLY_PIN_LAYER  = M7
