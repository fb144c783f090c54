# metal bridges only: the router would otherwise cure antennas with diodes, which are new cells
set metal_route_options {-bridge_antennas}
