# Ends of the 1.30 GHz top that sign-off found short of hold at FF on the
# round's layout with hold pads (signoff run --only slack, 2026-12-22),
# while the round's own timing read them at +2.0 to +3.0 ps. Each end gets a
# pad on its shortest path where that branch has room for it in setup, in
# the round (flow/eco/round.tcl, ECO_HOLD_ENDS).
# end                                    sign-off hold (ps)   round's setup (ps)
u_resolve.kill_same_q[2]$_SDFF_PP0_/D    -1.6                 +3.2
u_resolve.kill_hot_q[22]$_SDFF_PP0_/D    -1.2                 +24.2
u_resolve.kill_hot_q[20]$_SDFF_PP0_/D    -0.8                 +14.0
u_resolve.kill_match_q[2]$_SDFF_PP0_/D   -0.6                 +10.2
