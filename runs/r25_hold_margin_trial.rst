R25: a hold margin of 0.11 ns in the repair stage (stopped)
============================================================

R25 is ``make signoff JOBS=6`` in a fresh clone of commit 87fb2ca with an
empty build folder and the locked limits beside it, started at 18:39 on six
cores beside R24. 87fb2ca gave the repair stage up to seven rounds and a
hold margin of 0.11 ns in place of 0.03 ns, so that hold at ff could come
back to R17's +0.104 ns: on R23's final database with its fast parasitics,
with the scan ports' case lifted as the repair stage lifts it, one hold
endpoint was under 0.11 ns and 730 under 0.15 ns (an OpenSTA count, not a
flow stage).

Its placed database and global route are byte for byte R24's, and so is
round 1's repaired database (MD5 compared): ``repair_timing -hold`` found
the one endpoint under the margin, the second flop of pipe 0's return FIFO
write synchronizer (+0.086 ns in the round's own timing), and changed
nothing (RSZ-0064, unable to repair within the margin). The net between a
synchronizer's two flops is kept from buffering (``flow/scripts/4_1_place.tcl``),
so that path's hold rests on the skew between the two clock pins. Rounds 2
to 4 changed the same cells as R24's (26, 10 and 0), each reporting the
same endpoint; since the margin was not met, round 4 did not pass its
database on but ran an empty repair and route. The run was stopped by hand
at 21:15, in round 5, once R24's repair stage had ended; no sign-off ran on
it.

c907074 reverts 87fb2ca, so the head's flow is R24's again. Raising that
hold figure needs the two flops of each synchronizer on one clock leaf, a
change of the tree stage that no run has tried.
