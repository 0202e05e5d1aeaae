# FLOORPLAN
set hub_fill 0.7                 ;# cell density that the hub region is sized for

# DETAILED ROUTE
# Detailed routing starts only from a global route whose overflow is a few
# tracks in single gcells. Neither a taller hub region nor a routability-driven
# placement took the last 50 to 60 tracks away (one track over on single
# gcell edges, at the link macros' pin edges and in the hub's north-west),
# and a trial route from 23 such tracks closed every signal net.
set overflow_limit 100
