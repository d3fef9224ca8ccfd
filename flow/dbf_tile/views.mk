# ----------------------------------------------------------------------------
# views.mk : input slew of the tile's timing views
# ----------------------------------------------------------------------------

# The access inputs carry up to 0.34 pF of the tile's own wiring, which the
# top's buffers drive to 0.55 ns at best (RSZ-0090 at 0.5 ns), so the views
# are timed at, and limit their inputs to, 0.8 ns
VIEWS_INPUT_SLEW := 0.8
