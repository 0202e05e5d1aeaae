# FLOORPLAN
# The per-VL claim ranking made the hub denser in wires. Sized for 0.70, its
# global route ended with 118 tracks of overflow spread over the hub; sized
# for 0.65, with 40 and the same setup slack.
set hub_fill 0.65                ;# cell density that the hub region is sized for

# DETAILED ROUTE
# Detailed routing starts only from a global route whose overflow is a few
# tracks in single gcells. Neither a taller hub region nor a routability-driven
# placement took the last 50 to 60 tracks away (one track over on single
# gcell edges, at the link macros' pin edges and in the hub's north-west),
# and a trial route from 23 such tracks closed every signal net.
set overflow_limit 100
