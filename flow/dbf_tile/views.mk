# ----------------------------------------------------------------------------
# views.mk : input slews of the tile's timing views
# ----------------------------------------------------------------------------

# The access inputs carry up to 0.34 pF of the tile's own wiring, which the
# top's buffers drove to 0.55 ns at best in the first builds (RSZ-0090 at
# 0.5 ns), so the views time setup at, and limit their inputs to, 0.8 ns.
# Run 055's top delivers 0.39 ns at most (scan_in, slow corner).
VIEWS_INPUT_SLEW := 0.8
# Hold is timed at an edge faster than any that a driver gives at a tile
# pin, since no constraint can hold the top to a smallest slew: run 055's
# top delivers 0.016 ns at the fastest (elem_q, fast corner). Written at
# 0.02 ns, the views agreed with flat timing of run 055 at the element
# inputs to 0.016 ns (func, slow), where the 0.8 ns views differed by
# 0.28 ns (scratch boundary comparison on run 055's data)
VIEWS_INPUT_SLEW_MIN := 0.01
