# FLOORPLAN
# The hub region is sized as for eqs. Sized for 0.65, it grew from 169 to
# 180 um of the corridor's height and global route fell from 134 to 95 tracks
# of overflow, but the longer wires left the placement 100 ps short (queue
# tails of the queue manager) and 11 clock pins over 60 ps of slew.
set hub_fill 0.7                 ;# cell density that the hub region is sized for

# DETAILED ROUTE
# At 32 queues the hub holds 75,000 cells against 59,000, and global route
# ends with 134 tracks of overflow, each one track over on a single gcell
# edge: at both edges of link macro 3 and in the hub's south-west. A trial
# detailed route from that global route ended with no router marker.
set overflow_limit 150
