# Fanout limit for placement's repair_design, sourced ahead of it (PRE_RESIZE_TCL)
#
# The whole run of 9c0bec8 failed sign-off's slew limit at FF on net15644, a BUFx10 with 123 loads
# over about 6 x 20 um in the line store: 16 fF of wire, as the placement estimate had it, put 107 ps
# of wire delay and 326 ps of slew at the farthest loads after routing, where the estimate had read
# them under 250 ps. It was the block's one net over 94 loads, and 42 nets had more than 64. With a
# limit of 64, repair_design splits each such net. The limit stays in the SDC that each later stage
# writes, so the repairs after the tree and at global route keep it; sign-off's constraints set none.
set_max_fanout 64 [current_design]
