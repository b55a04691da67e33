# Global routing layer capacities

# Take more of M2 and M3 off global routing than the platform's 0.25, so that
# long wires climb to M4 and above and the lower layers keep room for pin
# access in the register file channel, where detailed routing leaves its
# violations. Set here and not in the floorplan, since the placer would read
# the same figures and spread the cells.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
