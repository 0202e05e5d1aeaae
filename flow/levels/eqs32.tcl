# FLOORPLAN
# The hub region is sized for a fill of 0.70. Sized for 0.65, as in eqs, the
# longer wires cost setup slack and global route still ended with 231 tracks
# of overflow, against 166 at 0.70.
set hub_fill 0.7                 ;# cell density that the hub region is sized for

# PLACEMENT
# The setup repair of the grant loop adds its cells where the paths stand, in
# the scheduler's part of the hub, and left the first placement 44 ps short
# at SS with 235 tracks of overflow at global route. Placement runs again
# after that repair, with the same half-density boxes, and the repair once
# more: +16.2 ps placed and 166 tracks.
set spread_after_repair 1

# DETAILED ROUTE
# At 32 queues global route ends with 166 tracks of overflow (168 after the
# first pass), one or two tracks over on single gcell edges, most of them in
# the hub's north-west. Detailed routing from that global route ends with no
# router marker.
set overflow_limit 200
