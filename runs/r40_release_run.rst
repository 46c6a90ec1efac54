R40: release run of 1.3 (ac8514c)
=================================

``make signoff JOBS=6 TEST_JOBS=4`` in a clean clone of ac8514c (the RTL
repair of the held pixel reset on top of 353a2f0's flow), with an empty
build folder, the locked limits beside the clone and an empty HOME. Started
15:53; no stage was restarted.

Stages
------

All figures are from the flow's logs of this run (setup at ss, hold at ff).

==================== ====== =========================================================
Stage                Ended  Figures
==================== ====== =========================================================
Placement            16:36  placement repair: setup +0.212 ns, hold +0.137 ns
Clock tree           16:50  3 of 3 late ``pix_clk`` leaves moved; ``pix_clk`` 4,278
                            sinks 4.496 (median) to 4.766 ns after the port on the
                            estimate, ``mem_clk`` 11,784 sinks 3.216 to 3.505 ns
Tree repair          16:56  setup +0.001 ns, hold +0.120 ns
Global route         17:06  no overflow; setup +0.160 ns, hold +0.072 ns
Detailed route       18:25  0 violations (47 min), then the antenna repair
Repair rounds 1 to 5 20:39  see below
Finish and GDS       20:44  setup +0.066 ns, hold +0.086 ns
==================== ====== =========================================================

The ``mem_clk`` tree came out about 0.2 ns later than in R39 on the tree
stage's estimate (median 3.216 against 3.033 ns), on a placement that the
new RTL's few flops changed throughout.

Repair stage
------------

A round's figures are measured at its start, before its repairs (ss,
derates off, from the port):

===== ================= ========= ============================= =======================
Round ``mem_clk`` sinks Buffers   Other changes                 Route
      (ns)              taken out
===== ================= ========= ============================= =======================
1     3.017 to 3.481    9         46 pins over the slew limit   incremental, 16.1 min;
                                  (21 diode, 10 SRAM, 15        antennas 14.8 min
                                  other), 82 cells, 163 nets
2     3.017 to 3.481    3         23 pins (22 diode, 1 SRAM):   incremental, 12.8 min
                                  a detour round pipe 3's even
                                  SRAM for ``din0[13]``; 7
                                  cells, 14 nets
3     3.017 to 3.481    0         25 pins (24 diode, 1 SRAM); 5 incremental, 14.6 min
                                  cells, 7 nets
4     3.017 to 3.481    0         24 diode pins; 2 cells, 3     incremental, 13.9 min
                                  nets
5     3.017 to 3.481    0         24 diode pins; 2 cells, 3     incremental, 13.7 min
                                  nets
===== ================= ========= ============================= =======================

``pix_clk`` measured 4.075 to 4.500 ns from the port in every round, within
its aim. Every round also rerouted the 154 nets on pins across a router
window edge; no route stopped on DRT-1231.

Sign-off
--------

``signoff run --record`` began at 20:44. It fails on ``electrical``::

    FAIL  electrical   17 of 19 items passed, 640 s
            fail slew/func/ss_100C_1v60: 23 pins over; worst ANTENNA_3858/DIODE 0.5906 ns (at most 0.5), ANTENNA_3855/DIODE 0.5906 ns (at most 0.5)
            fail slew/shift/ss_100C_1v60: 23 pins over; worst ANTENNA_3858/DIODE 0.5906 ns (at most 0.5), ANTENNA_3855/DIODE 0.5906 ns (at most 0.5)

so R40 ends SIGNOFF FAIL and 1.3 is not signed off. When this record was
written, at 21:15, the run had also passed lock, design, size, structure,
equiv, bench, crossings, coverage, placement, antenna, grid, parasitics,
slack (45 of 45), corners, power, macros, gatesim, ir, routing,
constrained, clocks, exceptions, sdc, rtl, mutants and lvs (10 of 10), and
was still running DRC, faults, goals and record; ``make signoff`` then runs
the own checks and the views, which had not run either.

Cause of the slew failure
-------------------------

A Tcl session on the final database (``6_final.odb``) shows the net
``net40162``: driven by ``load_slew40269`` (buf_6, at 240.6 / 508.6 um),
with 22 antenna diodes at 231 to 240 um / 62 to 82 um and no other load.
Its driver's input net also feeds ``eco_detour_round2_3``, the last repeater
of round 2's detour round pipe 3's even SRAM for ``din0[13]``. The detour's
``insert_buffer -load_pins`` moves only the SRAM pin onto the new repeater;
the diodes that the antenna repair had put beside that pin stay on the old
net, which then runs about 430 um to diodes alone. A later round's
``repair_design`` isolated them behind a buffer, and the repair stage's
diode-pin slew figures stayed at 24 in rounds 3 to 5, since
``repair_design`` counted only 2 of them. Electrical then finds 23 diode
pins at 0.59 ns against 0.5 ns in both modes at ss.

The next step is a repair stage that removes antenna diodes (and the
buffers) left on a net without a real load after a detour, or moves them
with the pin, and then one clean ``make signoff`` of that commit; about five
hours here, which did not fit the session.
