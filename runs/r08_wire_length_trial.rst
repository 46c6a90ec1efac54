R08: repeaters on long wires before routing (global-route trial)
================================================================

R06 left antenna and slew misses that come from the diodes: the global-route
stage inserted 8,166 of them in five rounds and the detailed route about
1,000 more, and a dozen on one long net gave it 3 ns of slew. R08 tried, on
R06's scan database and in a scratch folder, the placement repair with a
wire-length limit, ``repair_design -slew_margin 20 -cap_margin 20
-max_wire_length 500``, and ran the committed tree, repair and global-route
stages after it at six threads. It was judged at global route and carried on
through the detailed route, and was not taken into the flow in this pass.

Placement repair
----------------

The limit found 1,072 long wires (RSZ-0037) and inserted 2,315 buffers
in 1,868 nets, against 1,256 buffers in 982 nets without it. Cell area rose
from 3,173,427 to 3,190,693 um2 (0.5%), and setup at ss with ideal clocks
stayed within 0.2 ns (pix +0.741 against +0.932, mem +0.281 in both).

Global route
------------

======================================== ============ ============
Figure                                   R06          R08
======================================== ============ ============
Overflow                                 0            0
Wire length                              5.88 m       5.93 m
Antenna violations found first           1,465        1,379
Diodes inserted (five rounds)            8,166        3,443
Antenna nets left after the rounds       28           1
Slew repairs after the diodes (RSZ-0034) 209          127
Antenna nets left after that repair      25           2
Worst setup at ss (global-route RC)      -0.129 (cfg) -0.041 (cfg)
======================================== ============ ============

The first count barely moves, because most violations sit at the SRAM
inputs, whose run-time LEF gives each pin a gate area of 0.06 um2, so a few
hundred microns of met4 already break the ratio. But the repeaters leave far
fewer long segments for the diodes to mend, and the rounds converge: less
than half the diodes and one net left, against 28. The cfg_clk path that
misses at global route is the AXI4-Lite read data through its wire buffers
(see R06), which repair after the detailed route met in R06.

Detailed route
--------------

The committed detailed-route stage on R08's global route, timed with
OpenROAD on its own extraction (R06 from the same stage, its slew count from
sign-off's report of the same database):

======================================== ============ ============
Figure                                   R06          R08
======================================== ============ ============
Router violations                        0            0
Antenna nets after the route             132          94
Diodes in the stage's round              1,018        443
Antenna nets left                        9            12
Pins over 0.5 ns slew at ss              about 1,270  398
of them on diodes                        about 840    162
SRAM address and mask pins among them    148          1 (0.51 ns)
Clock-tree pins among them               about 160    about 160
Worst setup at ss                        +0.146 ns    +0.165 ns
Worst hold at ff                         +0.101 ns    +0.102 ns
======================================== ============ ============

The limit takes all SRAM address pins but one, and most diode-loaded nets,
under the slew limit. What is left is the clock trees, the scan inputs, 162
diode pins and three more antenna nets.

The next pass takes the limit into ``4_3_resize.tcl``, the scan-input
buffers into the scan stage, and smaller branch loads into the tree stage,
and runs the flow from placement.
