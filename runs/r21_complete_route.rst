R21: the first repair round of R20 routed again from the global route
=====================================================================

R21 asked whether R20's layout can be finished at all once the repair
stage's route is taken out of the way. It is a diagnostic in a build folder
of its own, not a flow run: on R20's detailed-route database, a copy of the
repair stage made the first round's repairs (the same 61 cells and 145 nets
as R20), then took every signal wire off and routed again with the global
route of the routing stage (30 congestion iterations, the same layer
adjustments) and a complete detailed route, eight threads. Two antenna
rounds followed (``repair_antennas`` and the detailed route, 22 diodes and
then a few more), and then the finishing stage, the GDS, the whole ``signoff
run`` (no ``--record``) and ``scripts/clock_tree_check.sh`` on the final
database. Rounds 2 and 3 of the repair stage did not run.

::

    Number of violations = 38415 -> 10671 -> ... -> 1 -> 0     (complete route)
    ANT routed=1 antennas=5                                      (first antenna round)
    ANT routed=1 antennas=0                                      (second antenna round)

Sign-off
--------

Every check of the ``signoff run`` that finished passed except
``electrical``: 107 pins over the 0.5 ns slew limit at ss in both modes,
worst 0.654 ns on antenna diodes of the new route. Those are the nets that
the repair stage's second and third rounds exist for (a driver left weak
once diodes load its net), and they did not run here. DRC passes (0 markers)
and LVS passes. The run ends::

    SIGNOFF FAIL blanes_lcs (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

``record`` compares the run's figures with R17's record in runs/signoff.csv
(the run was made without ``--record``, so that file keeps R17's): 20 of
21 agree, and the count of endpoints under a timing exception is 15,216
against 15,200 recorded, over its 0.02 tolerance.

Worst slack of each clock (``scripts/clock_slack.py`` on this run's tables,
ns):

====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Mode   Corner         pix     pix     mem     mem     cfg     cfg     cam     cam     other   other
                      setup   hold    setup   hold    setup   hold    setup   hold    setup   hold
====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
func   ss_100C_1v60   +0.245  +0.477  +0.456  +0.553  +2.329  +0.693  +2.399  +0.700  +0.253  +0.728
func   ff_n40C_1v95   +4.074  +0.084  +3.738  +0.109  +7.297  +0.181  +5.514  +0.165  +6.683  +0.251
shift  ss_100C_1v60   +0.331  +0.479  +2.694  +0.553  +14.799 +0.693  +7.910  +0.700  +3.208  +0.728
shift  ff_n40C_1v95   +7.292  +0.084  +7.312  +0.109  +18.055 +0.181  +11.390 +0.165  +8.359  +0.251
====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

Setup at ss is better than R17's in the functional mode (+0.245 against
+0.125 ns) and lower in the shift mode (+0.331 against +0.434 ns), where the
50 ns shift clock leaves it far from binding. The clock-gating checks
("other") have +0.253 ns against R17's +0.125 ns. Hold at ff is +0.084 ns
on ``pix_clk`` in both modes, 0.020 ns under R17's worst (+0.104 ns); the
hold repair of rounds 2 and 3 did not run either. So this layout is not yet
"no worse than R17" in hold or in shift setup.

Clock trees
-----------

``scripts/clock_tree_check.sh`` on the final database with its SPEF, at ss
(both modes alike):

========= ====== =========== ============== ==============
Clock     Skew   Insertion   Skew margin    Insertion margin
========= ====== =========== ============== ==============
pix_clk   0.377  3.297       0.223          0.203
mem_clk   0.361  3.079       0.239          0.421
cfg_clk   0.044  2.748       0.556          0.752
cam_clk   0.087  1.664       0.513          1.836
========= ====== =========== ============== ==============

At tt and ff every figure is lower. With the route done again, every clock
keeps about 0.2 ns or more on skew and insertion; ``pix_clk`` insertion is
the closest, at 0.203 ns. These are the figures the release is after, but
they come from a layout that the flow does not make.

A fallback in the repair stage
------------------------------

A copy of the repair stage that, once its incremental route stalls, takes
every signal wire off and routes again from the global route in the same
session was then run on R20's database (six threads). Its incremental
attempts stopped at 843 violations as in R20, and the complete route that
followed went 39,005, 11,914, 10,213, 2,059, 1,107, 966, 861 and then stayed
at 843 to 844 violations, where R21's complete route, the first detailed
route of its session, had reached 0. The state that the failed incremental
attempts leave in the session carries over, so the fallback was not taken
into the flow. A complete route in a session of its own, after the round's
repairs are written to the database, is the next thing to try.
