R11: hand-off views of R06 timed against sign-off
=================================================

The hand-off SDC of R06 was a copy of the committed constraints, and those
count the port budgets from the clock trees through the sign-off tool's
port-budget procedure, which the integrator does not have. R11 rebuilt the
views of R06 with ``make views`` after the change that writes those arrivals
into the SDC as numbers, and timed them in OpenSTA against sign-off's whole
run of R06. The final database is R06's, so the constraints are those of
commit 29feac4 (16 scan chains), given to the views through ``SDC_DIR``; the
hand-off files that 7_views.tcl writes (GDS, LEF, netlists, typical SPEF) were
kept from R06's own ``make views``, since R06's build folder holds only the
final database and not the stage chain that make would otherwise rebuild::

    make -C flow views -j2 NUM_CORES=1 BUILD_DIR=... SDC_DIR=(constraints of 29feac4) \
      -o final/6_final.odb -o final/6_final.gds -o handoff/blanes_lcs.{lef,v} ...
    make -C flow handoff-timing NUM_CORES=2 BUILD_DIR=... SIGNOFF_DIR=(sign-off's whole run of R06)

Everything ran at two threads.

Stand-alone SDC
---------------

``flow/scripts/7_clock_arrival.tcl`` reads the committed SDC of a mode on the
final database, with the hand-off SPEF of one corner, and writes for every
clock the register that the procedure picks and its early and late arrival of
the rising edge. ``scripts/handoff_sdc.py`` turns those six tables into one
SDC per mode: the arrivals of the three corners stand in a table at the top,
``blanes_lcs_corner`` selects one, and each port delay becomes its budget plus
(input) or minus (output) that arrival. The clocks are propagated outright,
since the views are of a built tree.

``scripts/handoff_timing.py`` reads each SDC with ``blanes_lcs.v`` and the
SPEF of its corner in a fresh ``sta`` session per mode and corner, takes the
worst path of every endpoint (79,426 in func and 74,172 in shift, as in
sign-off), and compares the worst slack with sign-off's ``sta.tsv`` of the
same database (the script checks the database's hash in ``report.json``).
Besides setup and hold over all paths it compares the paths that start at an
input port and those that end at an output port, since the budgets live there
and the worst path of a mode rarely does.

Two forms failed before this one. In the first, each clock got an ideal twin
(``pix_clk_io``) with the register's arrival as its latency and the budgets
unchanged. Inputs then matched, but every output was off by the register's
late minus early arrival (0.455 ns on pix_clk at ss, 0.178 on cam_clk),
because the procedure's reference pin takes the late arrival for the setup
capture and the early one for hold, where an ideal clock's capture takes the
opposite. The recovery paths from the reset ports were off by the whole
latency (4.6 ns optimistic in shift at ss), since ``set_max_delay
-ignore_clock_latency`` drops an ideal latency but not a reference pin's
arrival. The first session also left the clocks ideal, because the committed
SDC propagates them only under the flow's ``::clock_tree_built``.

=============================== ========= ============= ============= =========
Worst slack, ns                 Sign-off  Ideal twins   Numbers       Tolerance
=============================== ========= ============= ============= =========
func ss, hold                   +0.443    +0.390        +0.442        0.010
func ss, output setup           +2.541    +2.363        +2.542        0.010
func ss, output hold            +0.711    +0.390        +0.711        0.010
shift ss, setup (recovery)      +0.131    +4.734        +0.135        0.010
shift ff, hold                  +0.012    +0.012        +0.012        0.010
Groups over the tolerance       n/a       21 of 36      0 of 36
=============================== ========= ============= ============= =========

The final form, every group of ``make -C flow handoff-timing``:

===== ============ ======== ======== ============ ============ ============= ============= ========
Mode  Corner       Setup    Hold     Input setup  Input hold   Output setup  Output hold   Largest
                                                                                           diff.
===== ============ ======== ======== ============ ============ ============= ============= ========
func  ss_100C_1v60 +0.146   +0.442   +0.355       +0.677       +2.542        +0.711        +2 ps
func  tt_025C_1v80 +3.075   +0.211   +3.075       +0.301       +4.455        +0.344        +1 ps
func  ff_n40C_1v95 +3.702   +0.101   +3.702       +0.163       +4.727        +0.204        +1 ps
shift ss_100C_1v60 +0.135   +0.143   +0.135       +0.143       +35.941       +0.711        +4 ps
shift tt_025C_1v80 +5.121   +0.061   +5.121       +0.061       +37.633       +0.344        +3 ps
shift ff_n40C_1v95 +7.158   +0.012   +7.158       +0.012       +38.280       +0.204        +2 ps
===== ============ ======== ======== ============ ============ ============= ============= ========

The hand-off figures lie within 4 ps of sign-off's, mostly a little above,
the most on the shift recovery path from ``pix_rst_n`` to the pixel layer
copy. Sign-off extracts its own
parasitics with its own via resistances, while the views carry the flow's
extraction. The tolerance is 10 ps: more than twice that difference, and
below sign-off's smallest slack (12 ps, hold in shift at ff), so that no miss
can hide inside it.

Liberty models
--------------

The models are meant to carry no derate, because the integrator applies its
own OCV at the top and a derate inside the model would count twice. The ss
model of this run, written with the derates set to 1, is byte for byte the
model of R06's own ``make views``, which read the 5% of the committed SDC.
A trial with a late derate of 2.0 and an early one of 0.5 gave the same file
again: ``write_timing_model`` ignores derates, so the models never carried
one. 7_liberty.tcl now sets them to 1 all the same, so that the decision
holds if the tool changes. The SRAM's 10% would reach no arc of the model,
since every port is registered.

Stop log on the netlist
-----------------------

``make views`` now also runs the testbench's stop run on ``blanes_lcs.v``. Yosys
replaces every kit cell by its Liberty function and flattens the block; the
clock gate (Liberty gives it no function) and the SRAM take the models in
tb/models, and the testbench is used as it stands. The netlist run builds in
about two minutes and runs in 5 s. Both runs pass with the same 20 lines:

========================================= ========= ========== ==========
Figure                                    Limit     RTL        R06 netlist
========================================= ========= ========== ==========
Stops with the first frame matching       20        20         20
Worst stop time                           100%      82.8%      82.8%
Worst pix reset release                   16        10         10
Bursts outstanding at a request, most     n/a       5          5
========================================= ========= ========== ==========

The RTL run is of the current RTL (20 scan chains), the netlist that of R06.

Checks seen to fail
-------------------

* ``handoff_timing.py`` failed on the two earlier SDC forms above (36 and 21
  groups over the tolerance).
* ``handoff_sdc.py`` stops on an SDC without the procedure's ``source`` line.
* ``handoff_stops.py`` marks stop 1 as not matched and fails on a testbench
  log with a mismatch in frame 5.
* The netlist run of a copy of ``blanes_lcs.v`` with the buffer of
  ``blend_pixel[0]`` tied high ended with ``BENCH FAIL stops: 102 errors``
  (coverage-0 pixels of 1 in the uncovered frames), and the stop log failed.
  The 20 first frames after the restarts still matched, since that bit is
  set in every covered pixel of pipe 0 in this case.

Unchecked
---------

* The hand-off SDC was timed only in OpenSTA; the integrator's timer was not
  tried.
* The Liberty models were not compared with flat timing at the top.
