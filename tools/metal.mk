# hook of the metal-only ECO's route: the router's detailed route without timing and with antenna
# bridges
export METAL_ROUTE_HOOK = tools/metal_route.tcl
