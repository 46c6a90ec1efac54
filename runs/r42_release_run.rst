R42: release run of 1.3 (c9a211f)
=================================

``make signoff JOBS=6 TEST_JOBS=4`` in a clean clone of c9a211f (R40's
commit with the repair stage's diode procedures of R41), with an empty build
folder, the locked limits beside the clone (``git status`` of the clone
showed no change after the copy) and an empty HOME. Started 23:01 on a
machine of the same kind as R40's; a first start of the same run on the
machine before it stopped with that machine during the flow and gave no
figures. No stage was restarted.

Stages
------

All figures are from the flow's logs of this run (setup at ss, hold at ff).
The stages up to the repair stage have the same inputs as R40's, at the
same thread count.

==================== ====== =========================================================
Stage                Ended  Figures
==================== ====== =========================================================
Placement            23:16  placement repair as R40's
Clock tree           23:23  3 of 3 late ``pix_clk`` leaves moved (as R40);
                            ``mem_clk`` latest sink 3.505 ns after the port on the
                            estimate (as R40)
==================== ====== =========================================================

The run had not ended when this record was written.
