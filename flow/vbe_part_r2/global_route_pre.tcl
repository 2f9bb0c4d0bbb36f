# Before global route: less of M2 and M3 for the global router
#
# With the platform's 0.25 on every layer, the partition's global route
# used 32% of M2 and 30% of M3 against 11%, 7% and 4% of M4 to M6, and the
# detailed router spent 75 minutes on 12 threads, most of it on M2
# (16,940 markers after its first pass, 10,929 of them on M2: end-of-line
# keep-out, rechecks and shorts; run RH2). Taking more of the two lower
# layers out of the global router's capacity moves wires up to M4 to M6,
# which are nearly empty. Set here, and not in the floorplan, so that the
# placement stages, which read the same capacities, are unchanged.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M6 0.15
