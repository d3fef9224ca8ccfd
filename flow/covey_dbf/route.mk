# ----------------------------------------------------------------------------
# route.mk : settings of the top's detailed-routing stage
# ----------------------------------------------------------------------------

# The router's own antenna round after detailed routing is left to the ECO
# round on the routed top, which repairs antennas and timing before a single
# detailed route. In run 038 that round inserted 96 diodes for 60
# violations after the 2 h 59 min route and ripped up 4,382 routes, and
# after nine more passes (about 45 minutes) 45 violations were still open
# in the spine beside tile 0's pins.
TOP_ROUTE_SETTINGS := SKIP_ANTENNA_REPAIR_POST_DRT=1

# Detailed routing is most of a build of the top (3 h 07 min at eight
# threads in run 040), so it takes twelve threads, pinned here. Its first
# pass found the same 20,893 violations at six threads (run 042) as at
# eight (run 040).
TOP_ROUTE_SETTINGS += NUM_CORES=12
