# Second round of the ECO stage, on the first round's routed result, for
# outlines whose first round leaves misses on nets that its own routing
# detoured (ECO_ROUNDS = 2)
set ::eco_stage eco2
source flow/eco.tcl
