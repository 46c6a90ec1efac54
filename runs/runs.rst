Runs
====

One row per run that decided something. Setup and hold are the worst slack
over all clocks at ss_100C_1v60 and ff_n40C_1v95; before the clock tree they
are with ideal clocks and placement-estimated wires. Overflow is global-route
overflow, DRC the router's violation count.

=== ================ ====================== ========= ========= ========= ========== ======= ==================
Run Commit           Stage reached          Setup WNS TNS       Hold WNS  Overflow   DRC     Core area
=== ================ ====================== ========= ========= ========= ========== ======= ==================
R01 530b892, ef813ec bench on RTL           n/a       n/a       n/a       n/a        n/a     n/a
R02 e1f6446, ecfc916 mutants on RTL         n/a       n/a       n/a       n/a        n/a     n/a
R03 dc21a98          placement (4_3_resize) +0.564 ns 0         +0.025 ns 23 (trial) not run 6.35 mm2, 50% used
R04 dc21a98, trial   GDS (6_final)          -0.345 ns -1.335 ns +0.087 ns 117        0       6.35 mm2
R05 9eb5b66 (flow)   repair stage (6_3)     +0.104 ns 0         +0.113 ns 0          0       6.35 mm2
R06 9eb5b66          whole signoff run      +0.131 ns 0         +0.012 ns 0          0       6.35 mm2, 52% used
R07 R06, trial       repair stage variant   +0.124 ns 0         +0.102 ns 0          0       6.35 mm2
R08 R06, trial       global route (6_1)     -0.041 ns -0.041 ns +0.078 ns 0          not run 6.35 mm2
R10 R06, trial       global route (trial)   +0.433 ns 0         +0.060 ns 0          not run 6.35 mm2
=== ================ ====================== ========= ========= ========= ========== ======= ==================

The overflow of R03 is from a trial global route of the placed database, not
from a flow stage. R04 used scratch variants of the clock-tree and
global-route stages (see its record), with extracted parasitics for its
slack figures. R05 ran the flow on the RTL before the reset synchronizer fix
and was stopped in its repair stage; its figures are before that repair. The
slack of R06 is sign-off's, over both modes and all corners; its DRC count
is sign-off's DRC deck. R10's slack is at placement, with ideal clocks, for
its variant D (see its record).
