# markers that the detailed router left, mended on the routed design
set left [finish_route]
puts "route_finish: $left markers left"
