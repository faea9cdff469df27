# metal-only ECO on the spare cells
# The changed nets are routed on Metal1 to Metal5, the layers of the signal and clock wires that
# they keep, so that none of them is routed again for a wire above the range. TopMetal1,
# TopMetal2 and their vias carry only the supply grid and keep their masks.
set metal_layers Metal1-Metal5
set metal_route_time_limit 600
