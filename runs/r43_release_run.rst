R43: release run of 1.3 (c9a211f)
=================================

``make signoff JOBS=6 TEST_JOBS=4`` in a clean clone of c9a211f, with an
empty build folder, the locked limits copied into the clone (``git status``
of the clone showed no change after the copy) and a copy of the lock beside
the clone, where ``signoff run`` compares them, and an empty HOME. Before
the run, ``signoff lock`` in the clone printed "LOCK PASS". Started 01:19,
beside the last hour of R42's own checks and views; the same commit and
thread count as R42.

The run had not ended when this record was written.
