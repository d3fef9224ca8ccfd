Run 057: Near-Limit Antenna Diodes and the Views' Hold Slew, First Try
=====================================================================

1 Changes
=========

Two changes on top of the balanced clock trunks of runs 055 and 056:

- Commit 75ccd8a adds ``flow/scripts/antenna_near.tcl`` to the top's ECO
  rounds (``ECO_ANTENNA_NEAR=0.9``): after the round's detailed route,
  every gate pin whose partial or cumulative antenna ratio on a layer
  without diffusion credit reaches 0.9 of the rule, by OpenROAD's
  ``check_antennas -verbose``, gets an ``sg13g2_antennanp`` beside it, and
  those nets are routed again ahead of the round's antenna repair. The
  cause is design review L5: the strict deck read the ``D`` input of
  ``u_sum.p23_i[2]`` at 200.86 against 200 in run 055, where the checker
  read 199.91, so the flow's repair, which acts on the checker's
  violations only, gave the net no diode. Clock nets are left out.
- Commits 75ccd8a and 758a3b0 write the tile's views with hold timed at an
  input slew of 0.01 ns and setup at 0.8 ns (``VIEWS_INPUT_SLEW_MIN``),
  where both were timed at 0.8 ns (design review L3).

2 Scratch runs before the build
===============================

On run 055's data, in scratch sessions at up to four threads:

- The near-limit step on run 055's final database (before the step was in
  the ECO rounds) found 11 pins at 0.9 of the rule or above, the
  ``u_sum.p23_i[2]`` input at 0.9995 among them, placed 10 diodes (the
  clock pin ``clk_sync_tile3_13455/A`` at 0.911 left out) and routed them
  in 227 s, with no antenna violation and the database routed.
- Views written at 0.02 ns for hold, with run 055's top and tile sign-off
  data, brought ``scripts/boundary_timing.sh`` from 0.463 ns on 1,251
  pins to 0.269 ns on 505; the element inputs in func mode agree to
  0.016 ns (slow) and 0.003 ns (fast). Run 055's top delivers 0.016 to
  0.146 ns at the element inputs and at most 0.387 ns at any tile input
  (``scan_in``, slow corner), read at the tile pins in the hierarchical
  form, so the hold slew was set to 0.01 ns.

3 Build
=======

A clean clone at commit 61bb194, with ``build/`` linked to an empty
folder, ran the steps of run 054 from 08:18 (``runs/dev/057/start.sh``).
The tile's database repeated ``1fea5574...``. The top's clock tree stage
inserted 341 hold cells (run 056: 311), for the stricter hold at the tile
inputs. The first func ECO round stopped at 08:52 in the near-limit step
(``FLW-0961``, unparsed line): after the round's route the checker's
report marks the pins over the rule ``(VIOLATED)``, which the reader did
not take. The build was stopped; it has no sign-off result.

The fix (commit a1d3891) takes the mark. A scratch repeat of the top's GDS
stage in the same build folder at four threads then found 35 pins at 0.9
of the rule or above after the first round's route, 23 of them over it,
and placed 34 diodes (the clock pin left out; at the end of the round 1
pin at 0.9 or above, that clock pin), and the second round stopped at 09:38 on a
diode name that the first round had given (``dbInst_create`` returned
NULL), fixed by commit de2b9cc. Run 058 is the build of those fixes.
