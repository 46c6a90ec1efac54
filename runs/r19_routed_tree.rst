R19: the kept tree through detailed routing, and an early-sink pass on the routed trees
=======================================================================================

R19 took the tree of R18 (commit ed25ead's tree stage, on R17's placed
database, six threads) through the tree repair, global route and detailed
route, to judge it on routed wires before the release run. The release run
R20 rebuilds the same placement from a clean checkout, and its tree stage
printed the same lines as R19's, split for split and buffer for buffer.

Global route
------------

The global-route stage began at -0.175 ns setup (``mem_clk``, on global-route
parasitics; R17 -0.245 ns) and ended at +0.248 ns for ``pix_clk`` and
+0.211 ns for ``mem_clk`` at ss, with hold at +0.532 ns or more at ss and no
overflow. R17 ended the same stage at +0.130 ns.

Routed trees
------------

``scripts/clock_tree_check.sh`` on the detailed-route database, with its own
extraction (before the repair stage):

========= ====== =========== ============================
Clock     Skew   Insertion   At ss, ns (R17 at sign-off)
========= ====== =========== ============================
pix_clk   0.425  3.253       (0.448, 3.235)
mem_clk   0.330  3.032       (0.453, 3.433)
cfg_clk   0.037  2.752       (0.037, 2.936)
cam_clk   0.102  1.701       (0.093, 1.707)
========= ====== =========== ============================

``mem_clk`` now keeps 0.27 ns on skew and 0.47 ns on insertion. ``pix_clk``
keeps 0.247 ns on insertion but only 0.175 ns on skew. The tree stage had
estimated 0.269 ns of ``pix_clk`` skew; ``scripts/tree_estimate.py`` on the
two databases gives routed minus estimate -0.019 ns on average for
``pix_clk``, but -0.146 to +0.093 ns for single sinks (correlation 0.78), and
those per-sink errors are what the routed skew is made of. The earliest
routed sinks (pipe 2's write data flops, 4.216 ns) were also the earliest in
the estimate, 0.12 ns later there; the latest (4.640 ns) were 0.06 ns later
than estimated.

Early-sink pass on the routed trees
-----------------------------------

To take the estimate's error out, the tree stage's early-sink pass was run
once more in a copy of the repair stage's first round, on the extracted
parasitics of this database with the same 0.3 ns window. It buffered 55
``pix_clk`` and 60 ``mem_clk`` clusters (176 cells new or changed, 374 nets to
route again, against 60 cells and 144 nets in R17's first round). The
incremental detailed route then stalled at 1,753 violations, most of them
met1 shorts, for 63 iterations, and again after the repair stage removed the
wires of the 586 nets in them:

::

    Viol/Layer        mcon   met1    via   met2   met3   via3   met4
    Metal Spacing        0    144      0    115     34      0      2
    Short                1    997      6    190    247      2     14

The trial was stopped and the pass left out of the repair stage. Each buffer
cuts a routed leaf net in two, so every buffered cluster reroutes two clock
nets that span their whole leaf, which is far more than a data repair moves.
A pass that resizes the leaf buffers of the early clusters in place, or runs
on global-route parasitics before the detailed route, was not tried. The
release run therefore keeps the ``pix_clk`` skew margin of about 0.17 ns.
