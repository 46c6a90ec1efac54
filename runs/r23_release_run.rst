R23: release run of a283ff2
===========================

R23 is ``make signoff JOBS=6`` in a fresh clone of commit a283ff2 with an
empty build folder, in a folder that also holds a link named ``shared`` to
the locked limits, started at 14:35 and left to run without any change to
the checkout. Two earlier starts of the same kind were stopped by hand
before their repair stage, once a run of that stage on R20's database (R22)
had shown a fault in the committed stage: ad62fed (a Tcl ``return`` outside
a procedure) and 1fac18a (one antenna net left, and three rounds too few).

Up to the repair stage
----------------------

Synthesis to the detailed route took 57 minutes (14:35 to 15:32). The
placed database (``4_3_resize.odb``) and the detailed route
(``6_2_detailed_route.odb``) are byte for byte R20's (MD5 compared), so
R22, which started from R20's detailed route, saw this run's database.

Repair stage
------------

Round 1 repaired 61 cells and 145 nets, as in R20 and R22. Its incremental
route stalled as there (DRT-1231 on ``net24170`` and ``net24062``, then 843
violations twice), and the round handed its repaired database to the route
session at 16:00. That session routed the whole design clean in 20.4 min,
and its antenna rounds, with one buffer beside the D pin of ``cam_out[45]``'s
flop, ended with no net over the rule (26.1 min). Round 2 found 77 pins over
the slew limit at ss (66 on diode nets, 3 SRAM pins, 8 others), changed 35
cells and routed them clean in 6.8 min. Round 3 found 13 (12 on diode nets,
1 SRAM pin).
Round 4 found 14 (12 on diode nets, 2 SRAM pins), gave ``din0[23]`` of
pipe 3's even SRAM the three repeaters round the macro and changed 5 cells;
round 5 found one SRAM pin over, ``din0[26]`` of the same macro, and
changed 2 cells (``repair_design`` resized one and put in one buffer). Every
count and change of rounds 2 to 5 is R22's. The repair stage ended at 17:21
and the GDS was written at 17:24.

Sign-off
--------

``lock`` passes (2 of 2 items), and ``electrical`` fails: one pin over the
0.5 ns slew limit at ss in both modes, ``din0[26]`` of pipe 3's even SRAM at
0.6299 ns, the same pin and figure as R22's five-round layout.
