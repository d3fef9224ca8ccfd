# ----------------------------------------------------------------------------
# views.mk : input slews of the tile's timing views
# ----------------------------------------------------------------------------

# The access inputs carry up to 0.34 pF of the tile's own wiring, which the
# top's buffers drove to 0.55 ns at best in the first builds (RSZ-0090 at
# 0.5 ns), so the views limit their inputs to 0.8 ns (max_transition).
# Run 058's top delivers 0.016 ns (elem_q, fast corner) to 0.39 ns
# (scan_in, slow corner) at the tile pins.
VIEWS_INPUT_SLEW := 0.8
# The slews at which each constraint of a view is timed, from an edge faster
# than any that a driver gives at a tile pin up to the limit; the top
# interpolates between them. In run 058's tile the reset input's setup
# constraint moves 0.28 ns over this range, by at most 0.11 ns between two
# neighbouring points and nearly in a straight line between them.
VIEWS_SLEWS := 0.01 0.1 0.2 0.4 0.8
# The slew at the tile's clock pin at which each corner's view is timed:
# run 059's top delivers 0.120 to 0.142 ns there at the slow corner and
# 0.047 to 0.060 ns at the fast corner (the typical corner between them).
# Written so, the views agreed with run 059's flat timing at every tile pin
# to 0.047 ns (scratch comparison), where with an ideal clock edge the
# reset input read 0.053 ns worse.
VIEWS_CLOCK_SLEW_slow := 0.14
VIEWS_CLOCK_SLEW_typ  := 0.09
VIEWS_CLOCK_SLEW_fast := 0.055
