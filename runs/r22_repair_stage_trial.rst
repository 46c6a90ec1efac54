R22: the repair stage's route fallback, tried on R20's detailed route
=====================================================================

R22 ran the repair stage of commits ad62fed to a283ff2 on R20's
detailed-route database, in a build folder of its own (a copy of R20's),
six threads, with the stage's commands run one after another by a script
rather than by ``make``. R20's stages up to the detailed route are those of
a flow run of 584e6c1, and no commit after it changes what they do, so R22
saw the database that the release run would see at that point. It decided
three changes to the stage before the release run R23.

Round 1: the fallback
---------------------

The round made R20's repairs again (61 cells new, resized or moved, 145
nets to reroute). Its incremental route went as in R20: the router stopped
on DRT-1231 at two flops' reset pins (``net24170``, then ``net24062``), the
next attempt ended at 843 violations, one clearing round took the wires off
the 260 nets named in them, and the route came back at 843 again. The
clearing rounds now stop once the count no longer falls, so the round gave
up there, 27 minutes after its start, and wrote ``route_failed.txt``. The
first version of the script then stopped on a Tcl ``return`` outside a
procedure (fixed in 225c287).

The route session (``6_3_route.tcl``) loaded the repaired database, took
the wires off all 62,679 nets, and routed again: global route 0.5 min, then
a detailed route from 38,415 violations to 0 in 22.3 min. Its antenna
rounds put in 1,545 diodes in all (``repair_antennas`` counted 772
violations after the complete route) and took 18.3 min. They left one net
over the rule: ``u_cam_pass/stage_middle[45]``, into the D pin of
``cam_out[45]``'s flop, at a met1 side-area ratio of 677.91 against 400,
on a net that already had a diode (GRT-0243). Round 2 left it as it was.
The stage had a buffer for that case only at SRAM pins; from a2ea2d8 any
input pin left over the rule gets one beside its cell. Tried on round 1's
route in a session of its own (three threads), the buffer cleared that net:
1 antenna net before, 0 after its route (four detailed-route iterations,
11 violations to 0).

Rounds 2 and 3
--------------

The flow's own count (``report_violations``, ss, slew; no capacitance or
fanout violation and nothing at ff in any row):

================================ ===== ===== ===== ===== ===== =====
Slew over 0.5 ns at ss           diode sram  clock port  other all
================================ ===== ===== ===== ===== ===== =====
round 1, detailed route (R20)    3     2     0     0     24    29
round 2, round 1 routed          66    3     0     0     8     77
round 2, after its repair        0     0     0     0     2     2
round 3, round 2 routed          11    1     0     0     0     12
round 3, after its repair        0     0     0     0     0     0
sign-off, three-round layout     11    2     0     0     1     14
================================ ===== ===== ===== ===== ===== =====

Round 2 changed 35 cells and rerouted 104 nets; its incremental route
ended clean in 5.8 min, and its antenna rounds took 7.0 min. Round 3 ran
with a2ea2d8's routing procedures: its repair resized two cells and put in
two buffers (4 cells, 7 nets), its route ended clean in 5.8 min and one
diode cleared the cam-pass net. The finishing stage, the GDS and the whole
``signoff run`` of 225c287's configuration followed (four jobs, no
``--record``).

Sign-off of the three-round layout
----------------------------------

Every check that finished passed except ``electrical``: 14 pins over the
0.5 ns slew limit at ss in both modes, all on the nets of round 3's
changes. The SRAM pin ``din0[26]`` of pipe 3's even SRAM is at 0.733 ns,
behind the buffer ``wire37396`` (0.534 ns at its output) that round 3's
``repair_design`` put in, and ``din0[23]`` of the same macro at 0.504 ns;
eleven diodes of one net (``ANTENNA_3633`` to ``ANTENNA_3643``) are at
0.550 ns. Round 3's repair had judged those nets on placement estimates,
and no round came after it. ``lvs`` has no result: the run's output folder
was moved away while LVS ran. DRC, antenna, slack, clocks and every
function check passed.

Worst slack of each clock (``scripts/clock_slack.py`` on this run's tables,
ns):

====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Mode   Corner         pix     pix     mem     mem     cfg     cfg     cam     cam     other   other
                      setup   hold    setup   hold    setup   hold    setup   hold    setup   hold
====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
func   ss_100C_1v60   +0.240  +0.475  +0.450  +0.544  +2.340  +0.691  +2.334  +0.691  +0.237  +0.728
func   ff_n40C_1v95   +4.075  +0.084  +3.737  +0.113  +7.298  +0.180  +5.500  +0.161  +6.683  +0.251
shift  ss_100C_1v60   +0.346  +0.478  +2.712  +0.544  +14.788 +0.691  +7.811  +0.691  +3.214  +0.728
shift  ff_n40C_1v95   +7.293  +0.084  +7.311  +0.113  +18.052 +0.180  +11.359 +0.161  +8.361  +0.251
====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

``scripts/clock_tree_check.sh`` on the same final database passes at every
corner and mode. At ss (both modes alike; ns):

========= ====== =========== ============== ================
Clock     Skew   Insertion   Skew margin    Insertion margin
========= ====== =========== ============== ================
pix_clk   0.372  3.294       0.228          0.206
mem_clk   0.370  3.084       0.230          0.416
cfg_clk   0.043  2.749       0.557          0.751
cam_clk   0.106  1.701       0.494          1.799
========= ====== =========== ============== ================

Rounds 4 and 5
--------------

From a283ff2 the stage runs up to five rounds, and a round whose extracted
layout has no pin over a limit in either mode, and setup and hold slack
over the repair's margins (0.05 and 0.03 ns), copies its input database
through without repair or route. On R17's third-round database, which has
nothing to repair, that round printed ``nothing to repair (setup +0.125
ns, hold +0.104 ns)`` and passed the file on byte for byte.

Rounds 4 and 5 of a283ff2 then ran on the three-round database:

================================ ===== ===== ===== ===== ===== =====
Slew over 0.5 ns at ss           diode sram  clock port  other all
================================ ===== ===== ===== ===== ===== =====
round 4, round 3 routed          12    2     0     0     0     14
round 4, after its repair        0     0     0     0     0     0
round 5, round 4 routed          0     1     0     0     0     1
round 5, after its repair        0     0     0     0     0     0
sign-off, five-round layout      0     1     0     0     0     1
================================ ===== ===== ===== ===== ===== =====

Round 4 changed 5 cells (``repair_design`` resized one and put in one
buffer, and ``din0[23]``, whose driver was already the strongest, got the
three repeaters round the macro); round 5 changed 2 (one resized, one
buffer by ``repair_design``, on the ``din0[26]`` net). Each routed clean in
under 6 minutes. The finishing stage, the GDS and the whole ``signoff run``
(four jobs, no ``--record``) on the five-round layout end::

    SIGNOFF FAIL blanes_lcs (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

``electrical`` has one pin over: ``din0[26]`` of pipe 3's even SRAM at
0.630 ns at ss in both modes, behind round 5's buffer. ``record`` compares
with R17's record (this run did not write one): the count of endpoints
under a timing exception is 15,216 against 15,200. DRC, LVS, antenna and
every other check pass. The worst slack of each clock is the same as in
the three-round layout to the last digit (the table above), since rounds 4
and 5 touched only the nets named here; ``scripts/clock_tree_check.sh``
passes with the same tree figures.

SRAM pins behind their macro
----------------------------

Every buffer that ``repair_design`` put on the ``din0[26]`` net (rounds 3
and 5) sits on the straight line from the driver, while the wire goes round
the macro to the pin on its south face. The three repeaters round the
macro went only to nets whose driver could not be sized up after
``repair_design``. A version of the stage in which an SRAM pin over the
slew limit, whose driver is beyond its macro, gets those repeaters before
``repair_design`` runs, was tried as rounds 6 and 7 on the five-round
database (the stage of 3cf4efd, from a working-tree copy): round
6 put two repeaters on ``din0[26]`` (at the face, 311.8 / 79.2 um, and at
the macro's east corner, 736.2 / 79.2 um) and routed clean, and round 7
found nothing to repair (setup +0.237 ns, hold +0.084 ns). No sign-off ran
on that layout.
