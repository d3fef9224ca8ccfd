# ----------------------------------------------------------------------------
# views.mk : input slews of the tile's timing views
# ----------------------------------------------------------------------------

# The access inputs carry up to 0.34 pF of the tile's own wiring, which the
# top's buffers drive to 0.55 ns at best (RSZ-0090 at 0.5 ns), so the views
# time setup at, and limit their inputs to, 0.8 ns
VIEWS_INPUT_SLEW := 0.8
# Hold is timed at the fastest edge that a driver gives at a tile pin, since
# no constraint can hold the top to a smallest slew. On run 055's top the
# element inputs see 0.02 to 0.12 ns; written at 0.02 ns, the views agree
# with flat timing there to 0.016 ns (func, slow) where the 0.8 ns views
# differed by 0.28 ns (scratch boundary comparison on run 055's data)
VIEWS_INPUT_SLEW_MIN := 0.02
