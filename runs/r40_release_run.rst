R40: release run of 1.3 (ac8514c)
=================================

``make signoff JOBS=6 TEST_JOBS=4`` in a clean clone of ac8514c (the RTL
repair of the held pixel reset on top of 353a2f0's flow), with an empty
build folder, the locked limits beside the clone and an empty HOME. Started
15:53; no stage is restarted.

State
-----

The run was under way when this record was written; it gives no figure yet.
