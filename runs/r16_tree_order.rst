R16: the tree stage's order, and the repair stage's last slew and antenna misses
================================================================================

R13 and R15 missed the ``pix_clk`` skew and insertion targets at ss (0.757
and 3.552 ns from the root gate's output, against 0.6 and 3.5 ns). R16 ran
the flow's own build folder from the tree stage on (the placement of R13 and
R15, whose stages had the same content), at eight threads, to find the
cause and test the fixes. It is not a clean-checkout run; the run that
carries its fixes from a clean checkout is R17.

Cause of the ``pix_clk`` spread
-------------------------------

The routed clock arrivals of R15 were read sink by sink at ss, with its
extracted parasitics and no derate (a scratch script that walks the tree
from ``u_pix_gate``). The gated sinks spread from 2.795 to 3.552 ns after
the gate's output, and the 104 sinks from 3.5 ns up all sat behind
``clkbuf_skew_*`` buffers: the tree stage's early-sink pass had given their
leaf nets, which arrived at 3.26 to 3.30 ns, one more buffer (0.28 ns). The
tree stage's own estimate at the end of the stage agreed with the routed
figures within 0.03 to 0.07 ns (2.782 to 3.558 ns), so the miss was made in
the stage, not by routing. Its log showed why: the pass measured its window
from a latest sink at 5.138 ns from the port (3.76 ns from the gate), and
buffered 211 clusters as early.

Tree-stage trials (estimated parasitics, at the end of the stage)
------------------------------------------------------------------

Each trial ran the tree stage alone on the same placed database, and the
late sinks that set the window were printed in the stage log.

===== ================================================ ============================ =====================================
Trial Change                                           Latest pix_clk sink, window  Result
===== ================================================ ============================ =====================================
a     early-sink passes after the branch splits,       5.094 ns from the port, on a 306 clusters buffered; stopped at
      window 0.4 ns                                    branch of the gated tree     global route
b     leaf splits before the passes as well            5.094 ns: leaf 144, whose    gated sinks 2.812 to 3.471 ns after
                                                       branch drove 23 leaf buffers the gate
                                                       and one load inverter at
                                                       0.70 ns (no split looked at
                                                       branches with an inverter)
c     branches with load inverters split, from two     5.705 ns; worst branch       worse: splitting a net of two
      buffers up                                       input 0.467 ns               buffers near the root put the copy
                                                                                    at its loads and lengthened the
                                                                                    parent (0.46 ns under the root)
d     as c, from four buffers up                       4.880 ns: the 26 ungated     gated sinks 2.766 to 3.187 ns
                                                       flops behind the builder's
                                                       delay chain of 13 clkbuf_16
                                                       (3.50 ns after the gate)
e     as d, and the delay chain trimmed while the      4.834 ns (3.45 ns after the  65 and 4 clusters buffered; gated
      ungated mean arrival is above the gated mean     gate, derated)               sinks 2.766 to 3.187 ns, no derate
===== ================================================ ============================ =====================================

Trial e is the stage as committed (commit e74a307, comments updated in the
same commit): branch splits, leaf splits, branch splits again, the delay
chain trim (two buffers came off), the early-sink passes with a 0.4 ns
window, and a last leaf and branch check.

Routed clock trees
------------------

``scripts/clock_tree_check.sh`` on R16's final layout passes at every corner
and in both modes. At ss (ns, insertion from the port, ``pix_clk`` from its
gate):

========= ====== ===========
Clock     Skew   Insertion
========= ====== ===========
pix_clk   0.449  3.236
mem_clk   0.453  3.434
cfg_clk   0.037  2.936
cam_clk   0.093  1.707
========= ====== ===========

R13 had 0.757 and 3.552 ns on ``pix_clk`` and 0.583 and 3.407 ns on
``mem_clk``. The ``mem_clk`` insertion delay keeps only 0.066 ns of margin.

Repair stage
------------

The repair stage of R16 was run three times:

* The first round stopped with a Tcl error at its end ("invalid command name
  mes."), after its route: the stage script had been edited while the round
  ran, and OpenROAD reads its script as it goes. Nothing of it was kept.
* The second attempt ran the stage of commit c4a6583 (driver upsizing,
  halfway repeaters, the SRAM antenna buffer) for both rounds. In round 1,
  after ``repair_design``, the flow's own count of slew pins at ss went from
  32 to 14, and the upsizing took it to 1: the buffer ``u_axi_rd/_1469_`` (a
  ``clkbuf_1`` of synthesis, swapped to ``buf_1``) became a ``buf_4``. Its
  route left one antenna net after two diode rounds: an SRAM ``addr0[5]`` net
  that already had diodes, to which ``repair_antennas`` adds none
  (GRT-0243), 9,121 against 7,851 on met3. The ``buf_4`` at the pin's macro
  face took the count to 0. Round 2 changed 7 cells and routed clean.
* Sign-off of that layout (below) found two SRAM ``din0`` nets and one repeater
  of the second round over the slew limit, which led to commit 74aa42e.

Sign-off of R16
---------------

``signoff run`` of R16's layout (``--out build/signoff/r16``, without
``--record``) ends::

    SIGNOFF FAIL blanes_lcs (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

The record check compares the run's figures with ``runs/signoff.csv``,
which holds R15's, and fails on one figure (15,200 excepted endpoints
against 15,206); a run with ``--record`` writes its own. Antenna, DRC, LVS,
slack and every other check pass. Electrical fails on 6 pins at ss, 4 at tt
and 4 at ff, the same in both modes:

* ``place29500/A`` and three more pins of one net (1.25 ns at ss): a
  ``buf_1`` repeater that the second round put on a 370 um wire in the
  camera band; a round times its own new nets without parasitics, and no
  round came after it;
* two ``din0`` pins of pipe 3's even SRAM (0.75 ns): the wrapper's write data
  comes from the channel north of the row 3 macro, whose ``din0`` pins face
  south, and the wire goes round the macro, about 1,080 um. The halfway
  repeater of both rounds was placed on the straight line, on the macro, and
  legalized back north of it.

Every slack check passes. Worst slack of each clock (ns,
``scripts/clock_slack.py``):

====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Mode   Corner         pix     pix     mem     mem     cfg     cfg     cam     cam     other   other
                      setup   hold    setup   hold    setup   hold    setup   hold    setup   hold
====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
func   ss_100C_1v60   +0.267  +0.467  +0.457  +0.537  +2.227  +0.681  +1.351  +0.687  +0.121  +0.718
func   ff_n40C_1v95   +4.097  +0.119  +3.677  +0.104  +7.254  +0.180  +5.239  +0.161  +6.666  +0.248
shift  ss_100C_1v60   +0.411  +0.467  +2.366  +0.537  +14.634 +0.681  +7.863  +0.687  +4.018  +0.718
shift  ff_n40C_1v95   +7.325  +0.119  +7.189  +0.104  +17.992 +0.180  +11.375 +0.161  +8.634  +0.248
====== ============== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

Fixes taken into R17 (commit 74aa42e)
-------------------------------------

* Repeaters in front of an SRAM pin stand outside the macro where the wire
  turns: at the corners on the shorter way round and just outside the face at
  the pin.
* Repair in the repair stage inserts no buffer under drive 4.
* A third round reads the second round's wires.

A trial round with these changes on R16's second-round database (scratch
folder, four threads) found the same 6 pins at ss as sign-off in the flow's
own count, buffered the two ``din0`` nets round the macro (three repeaters
each: at the west or east corners and at the face), upsized or buffered the
rest, left 0 in its own count, and routed its 11 nets clean with no antenna
net.
