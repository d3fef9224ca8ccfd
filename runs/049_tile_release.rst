Run 049: The Tile's Release Run on This Session's Build
=======================================================

``signoff run --release -j 4 signoff/dbf_tile.toml --out
build/signoff/dbf_tile_release`` ran on the tile's database of this
session's build (commit 7d9a798 checked out; the tile's final database has
the same SHA-256 as run 045's, ``1fea5574...``, and its GDS was written
again by the flow), beside the top's ECO round, in 74 min 31 s. It ended in
SIGNOFF PASS with the release bars:

.. code-block:: text

   SIGNOFF PASS dbf_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_beam_samples_per_cycle=1 bench_element_latency_cycles=17 bench_cascade_latency_cycles=9 bench_restart_cycles=301 synth_cells=18038 die_area_um2=8.3735e+05 core_area_um2=8.0374e+05 cell_area_um2=2.7242e+05 wire_length_um=7.0076e+05 power_mw=30.337 period_ns=7.407 setup_slack_ns=0.37686 hold_slack_ns=0.091963 timed_endpoints=8184 exceptions=2 excepted_endpoints=0

Its notes say what it left out: the kit's extra DRC rules (not run for a
release of over 10,000 cells), density, the insides of the kit's SRAMs (black
boxes), one of 4,794 compare points of the RTL comparison resting on 20,000
random cycles (``u_fir.filtered_i[24]``), and mutants 5, 23, 34 and 97 set
aside by rule. Control mutant 109 survives (``u_delay.write_pointer``
never reset), as in run 045. The tile's whole run with the extra rules is
run 045's, on the same database.

The run wrote to a folder of its own, so the top's checks of the tile
(``lvs`` inside the tile, ``levels``), which read the tile's whole run under
``build/signoff/dbf_tile``, still see run 045's, whose GDS was written
before this build's.
