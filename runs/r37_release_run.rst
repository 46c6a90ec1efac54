R37: release run of 1.3, not ended
==================================

R37 is ``make signoff JOBS=6`` in a clean clone of e37d3b6, the release
commit of 1.3 (the RTL repairs of R35, the corrected interface page and the
flow's dont-use of ``a222oi_1`` that R36 called for), with an empty build
folder and the locked limits beside the clone, started at 05:11 and left to
run without any restart or change. This record gives the run as far as it
had come when it was written (08:12); the run had not reached
sign-off, so no sign-off figure of release 1.3 exists.

Up to the repair stage
----------------------

Synthesis ended at 05:12 (no ``a222oi`` cell in the netlist), the global
placement at 05:33, the placement repair at 05:38, the tree stage at 05:48
and its repair at 05:51, the global route at 06:00, and the detailed route
with its antenna loop at 07:08, beside the CI run of the same commit at the
lowest priority (passed in 33 min 7 s). Worst setup at ss on each stage's own
estimate:

=================================== ========= ========= ========= =========
Stage                               pix_clk   mem_clk   cfg_clk   cam_clk
=================================== ========= ========= ========= =========
Placement repair (ideal clocks)     +0.717    +1.438    +3.952    +2.994
Tree repair                         +0.203    +0.003    +3.669    +2.898
Global route, after its repair      +0.221    +0.217    +3.517    +2.318
=================================== ========= ========= ========= =========

Hold at ff after the global route's repair is +0.103 ns (``mem_clk``), and
the global route has no overflow. The ``cfg_clk`` path of R36 is gone.

The tree stage's own estimate at ss puts the gated ``pix_clk`` tree at 3.282
to 3.787 ns from ``u_pix_gate`` (spread 0.505 ns), over the 3.5 ns insertion
target before any route; R33's tree stage gave 3.097 to 3.415 ns on the
layout of 1.2's RTL. The other trees are within their targets on the
estimate (``mem_clk`` 2.953 to 3.304 ns, ``cfg_clk`` 3.061 to 3.092 ns,
``cam_clk`` 1.721 to 1.804 ns). Why the tree stage came out so much wider on
this placement was not analysed.

``doc/images/r37_detailed_route.png`` shows met3 and met4 of the detailed
route (``6_2_detailed_route.odb``), drawn by ``scripts/layout_picture.py``.

Repair stage
------------

Round 1 measured the sinks on the detailed route at ss without derates::

    eco: pix_clk sinks 4.546 to 5.050 ns at ss without derates, aim 4.776 ns: 315 late balancing buffers to take out, 338 kept
    eco: mem_clk sinks 2.804 to 3.324 ns at ss without derates, aim 3.304 ns: 0 late balancing buffers to take out, 0 kept

The latest ``pix_clk`` sink is 3.674 ns after the root gate's output, over
the target, and the round took out 315 balancing buffers. It also delayed
the 20 scan inputs for shift hold and repaired 84 cells. Its incremental
route took 12.7 min, stopped on DRT-1231 on one net, whose wires the stage
took off, and left 58 routing violations; the stage took the wires off the
50 nets in them and routed again.
The second route left the 58 violations, so the stage gave the repaired
database to its complete route session (the wires of 61,888 nets taken
off), which was under way at 08:12::

    eco: incremental route failed (eco: 58 routing violations remain (see .../reports/6_3_round1_route_drc.rpt)); the repaired database goes to the route session
    eco: wires of 61888 nets removed for the complete route

End
---

R37 did not end: it stopped at 08:16 in the complete route of round 1,
with the session that ran it, and gives no sign-off figure. Its databases
served R38 (``runs/r38_tree_trials.rst``), which found why the gated
``pix_clk`` tree came out wide: one late leaf on a long branch set the aim
of the tree stage's balancing passes, and the repair stage could not take
out the 21 balancing buffers in front of SRAM clock pins, one of which held
a pin 3.594 ns after the gate, 0.094 ns over the 3.5 ns insertion target.
