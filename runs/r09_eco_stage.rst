R09: repair stage as a scripted ECO on R06's routed database (fails)
====================================================================

In R06 the repair stage stopped on DRT-1231, left 983 violations after a full
reroute on the old guides, and then copied the unrepaired detailed route as
``6_3_eco.odb``, so the flow went on as if it had passed. The stage now has no
such fallback. It runs one ECO round on the routed database, and its database
becomes ``6_3_eco.odb`` only when the route is clean and both modes pass their
checks on a new extraction. Anything else exits non-zero and leaves no
``6_3_eco.odb``, so make stops there. R09 ran the new stage on R06's detailed
route at three threads, in a scratch build folder, and it failed in its
detailed route.

The stage
---------

``6_3_extract.tcl`` extracts the detailed route at both corners. The round in
``6_3_eco.tcl`` then reads both SPEF files, removes fillers, starts the
incremental global route and repairs with the scan ports, scan enable and test
mode lifted, so that shift paths and scan input nets are covered in the same
pass. It splits clock nets over the slew limit, runs ``repair_design`` at 20%
margins, ``repair_timing`` with 0.2 ns on setup and 0.1 ns on hold, and
legalizes with every unchanged cell locked. Nets whose pins changed or moved
lose their wires before the incremental global route ends. The detailed route
is retried with the nets named by DRT-1231 cleared, up to six times, and any
violation, a missing DRC report or an unrouted net stops the stage. Up to two
antenna rounds follow, each with its own route. ``6_3_check.tcl`` then runs once
in each mode. The functional session extracts the routed database and the
shift session reads that extraction. A session fails on any slew,
capacitance or fanout violation at either corner, or on negative setup or hold
slack.

A first trial stopped by hand after its repair showed why clock nets need
their own step, since ``repair_design`` leaves them alone:

::

  after repair, no case        slow  slew     0   4   180   24   13   221

``repair_design`` fixed every diode-loaded net in the timer's view, but 180
clock-tree pins stayed over the limit. They are the gated pix tree's last
branch (eight clkbuf_16 with 15 to 22 leaves, 0.51 to 0.63 ns) and the two
nets into the SRAM clock buffers (0.90 and 1.10 ns). The stage now gives such a
driver one or two twins on its own input, shares the loads out in bands along
the net's longer side, and places each driver at the centre of its band.

Violations
----------

Pins over their limit, counted by OpenROAD on its own extraction of R06's
detailed route (slew limit 0.5 ns). Each pin counts once, in the first
category that fits: clock-tree pin, SRAM pin, net with a port, net loaded by
a diode, other data net.

================================ ===== ===== ===== ===== ===== =====
Check                            Diode SRAM  Clock Port  Other Total
================================ ===== ===== ===== ===== ===== =====
Slew at ss, before               711   16    180   194   37    1,138
Slew at ff, before               0     0     4     165   0     169
Capacitance at ss, before        0     0     0     0     0     0
Slew at ss, after repair         0     4     10    24    13    51
Slew at ff, after repair         0     0     0     4     0     4
Capacitance at ss, after repair  0     0     0     1     0     1
================================ ===== ===== ===== ===== ===== =====

The before figures are the same in both modes, except for one capacitance
violation at a port in shift mode. No fanout limit is broken. The after figures
are the timer's view after the repair, without a route. It keeps the extracted
parasitics of the old wires and has none for the new nets (EST-0027, wire-load
models), so it is an estimate and was not checked on a routed database. The
port pins are the scan inputs, whose extraction still holds the whole old wire
from the south edge.

Slack on the same extraction (ns):

============================ ========== ========== ========== ==========
Database and mode            Setup ss   Hold ss    Setup ff   Hold ff
============================ ========== ========== ========== ==========
R06 detailed route, func     +0.146     +0.442     +3.711     +0.101
R06 detailed route, shift    +0.065     +0.060     +23.9      +0.020
R09 after repair, func       +0.223     +0.445     +3.711     +0.100
============================ ========== ========== ========== ==========

Shift figures are per clock, apart from the setup at ss, which is the worst
over all path groups and both corners. The shift mode was not timed after the
repair.

Route
-----

The repair split 10 clock nets, resized 636 cells and inserted 329 buffers in
341 nets. After legalization 1,029 cells were new, resized or moved, and 2,873
nets lost their wires. The detailed route stopped twice on flops that the
repair had not touched:

::

  [ERROR DRT-1231] Pin u_fetch_sched/g_pipe\[1\].page_next_q\[20\]$_DFF_PN0_/RESET_B does not have access point
  eco: DRT-1231 on net24098, its wires are removed
  [ERROR DRT-1231] Pin u_layer_state/shadow_q\[260\]$_DFFE_PN0P_/RESET_B does not have access point
  eco: DRT-1231 on net24060, its wires are removed

The third attempt routed, but its count stopped falling at the fifth
iteration and stayed there until the 64th:

::

  [INFO DRT-0199]   Number of violations = 22840.
  [INFO DRT-0199]   Number of violations = 11642.
  [INFO DRT-0199]   Number of violations = 11122.
  [INFO DRT-0199]   Number of violations = 9707.
  [INFO DRT-0199]   Number of violations = 9569.
  [INFO DRT-0199]   Number of violations = 9560.
  Error: 6_3_eco.tcl, 291 eco: 9560 routing violations remain (see .../reports/6_3_route_drc.rpt)

The stage exited with status 1 and wrote no database. Of the 9,560
violations, 8,036 are shorts and 1,515 metal spacing (5,043 on met1, 1,801 on
met2, 2,419 on met3, 296 on met4). 7,398 of them lie more than 5 um from any
of the 1,029 changed cells, so they follow the rerouted paths and do not sit
at the new cells. The change spreads over the whole die, far more than the
patch the incremental router is meant for. A second session repeated the
round up to the route (again 1,029 cells and 2,873 nets) and sorted the
violations by their nets:

======================================================= =====
Sources of the violation                                Count
======================================================= =====
A rerouted net and a net that kept its wires            7,314
Two rerouted nets                                       1,060
A rerouted net and VDD or VSS                           519
A rerouted net alone, or with a cell                    572
A net that kept its wires and a cell                    95
======================================================= =====

So three quarters of them are rerouted nets laid over wires that the router
left in place, and the count stood still for 59 iterations because those
wires did not move. The incremental global route prints no line and wrote no
congestion report, but it does give new nets their guides: in a separate
session, a buffer inserted on one net got two new guides on its new net at
``global_route -end_incremental``. The antenna round, the post-route checks
and the after-route figures did not run.

Runtime at three threads (wall clock, 7.1 GB peak):

=================================================== =========
Part                                                Time
=================================================== =========
Extraction of the detailed route (own session)      1.7 min
Reading parasitics and first report                 0.7 min
Clock-net split, repair_design, repair_timing       0.8 min
Legalization and incremental global route           0.2 min
Detailed route, attempt 1 (pin access, DRT-1231)    7.8 min
Detailed route, attempt 2 (pin access, DRT-1231)    9.0 min
Detailed route, attempt 3 (pin access 5.5, route)   15.6 min
Check session on a bad input, per mode              1.5 to 2.5 min
=================================================== =========

Not run or not checked
----------------------

* The stage was run by hand with the recipe's commands. The make rule was
  read back with ``make -n`` and not run end to end.
* ``6_3_check.tcl`` was seen to fail on R06's detailed route as a stand-in
  for the routed database (1,307 violations in func mode, 1,308 in shift). It
  has not yet passed on any database.
* The antenna rounds and the DRT-1231 limit of six attempts have not been
  reached with a clean route.

Next
----

The next full run starts from the placement repair with the wire-length
limit of R08, which left about 400 slew pins instead of about 1,270, so the
ECO will touch far fewer nets. If its route still stalls, the nets that
the rerouted ones short against must lose their wires as well, as the
DRT-1231 nets do now.

Taken into the flow
-------------------

The stage went into the flow without ``6_3_check.tcl``: slew, capacitance
and slack are judged by sign-off, and the stage fails only when it cannot
route its changes. Its route now also removes the wires of the nets named
in the violations of a route that ends unclean, and routes again, up to
three times, before it fails. That retry was first exercised in the closure
run (R13).
