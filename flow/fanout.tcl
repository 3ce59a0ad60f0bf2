# Fanout limit for the flow's design-rule repair. It is set in the flow's sessions only: the
# sign-off constraints carry no fanout limit, and the kit's cells give none.
#
# Run 11 left one net, u_table_b/net9160, over the 320 ps slew limit after routing: a BUFx24
# driving 81 loads across 24 um of hash table B's logic. The placement estimate gave its farthest
# load 98 ps at SS against 322 ps extracted, so no slew margin would have caught it. A fanout
# limit splits such a net before routing, whatever the estimate of its wires.
set_max_fanout 32 [current_design]
