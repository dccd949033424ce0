# Pin access on ASAP7 takes much of M2 and M3, yet the platform's flat 25% adjustment let global
# routing fill M2 to its last track in a fifth of the logic column's cells, and detailed routing's
# first pass then left 13,345 violations, nearly all on M2 and M3. These adjustments cap M2 at 40%
# and M3 at 55% of their tracks and move that demand to M4 to M6. They are set here, not in the
# floorplan, because the placer reads the floorplan's adjustments for its own congestion estimate.
# M5 takes 10% because at 15% the committed outline ended global routing with 13 units of
# overflow (10 on M5) while M5 carried only 36% of its capacity.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.15

# clock nets on the default rule
# The root of each packer row's gated tree spans the whole queue, so forty such roots overlap over
# it. With the tree builder's double spacing on every root, global routing detoured some of them to
# 2.5 times their length (row 12 of queue 0: 67 ps of wire delay at FF, 579 registers beyond the
# window at SS), so the roots are routed at default spacing.
source $::env(FLOW_SCRIPTS)/clear_ndr.tcl
