R06: first whole sign-off run
=============================

R06 is the first build of the committed flow from synthesis to GDS, with the
reset synchronizer fix in the RTL (commit 1248cc0) and the route stages of
commit 9eb5b66, at six threads. The whole ``signoff run
signoff/blanes_lcs.toml`` was made on its GDS in both modes at every corner.

Build
-----

=========================== ========= ===============================================
Stage                       Time      Result
=========================== ========= ===============================================
Synthesis                   2         43,289 cells, the 8 SRAMs among them
Floorplan to placement      21        setup at ss with ideal clocks: mem +0.281, cfg +0.408, pix +0.932 ns
5_1 clock trees             9         one SRAM delay buffer taken out, 5 leaves split
5_2 repair after the tree   1.5       setup at ss repaired to the 0.2 ns margin but for 20 endpoints
6_1 global route            6         no overflow; 4,020 and 1,515 diodes; 209 slew repairs
6_2 detailed route          32        0 violations, 132 antenna nets, diode round, 0 violations, 9 antenna nets
6_3 repair                  34        repaired, but its route stopped (see below); 6_2 kept
6_4 fill and extraction     2         52% of the core used
=========================== ========= ===============================================

Times are minutes of wall clock.

The repair stage found 235 slew violations with 10% margin on the detailed
route's parasitics and mended them with 92 buffers and 111 resized cells.
Its route of the changed nets stopped on DRT-1231::

    [ERROR DRT-1231] Pin u_fetch_sched/g_pipe\[1\].page_next_q\[20\]$_DFF_PN0_/RESET_B does not have access point

and the full detailed route that followed, on the guides of the global-route
stage, stayed at 983 violations from its 15th iteration on (847 shorts and
134 spacing faults on met1 and met2, many at the mouths of the camera band).
Those guides predate the diodes of the detailed route's antenna round and the
repaired cells. The stage keeps the unrepaired database where its route does
not come out clean, and R06 goes on with it. A variant that routes the
repaired design from a new global route was tried as R07 and not adopted.

Sign-off
--------

``signoff run signoff/blanes_lcs.toml -j 6 --record --out build/signoff/full``
on the GDS of R06:

============ ======= ====================================================
Check        Verdict Detail
============ ======= ====================================================
lock         PASS
design       PASS
size         PASS
bench        PASS    17 of 17 items
gatesim      PASS    22 of 22 items (synthesized and final netlists)
coverage     PASS
mutants      PASS    survivors 23, 98, 102, 103 (see R02)
structure    PASS    listed constant outputs: 7
equiv        PASS    compared with scan_en and test_mode at 0
rtl          PASS    16 of 49,368 points on 20,000 random cycles
crossings    PASS
placement    PASS
macros       PASS
grid         PASS
routing      PASS
antenna      FAIL    9 nets
power        PASS
ir           PASS
lvs          PASS    SRAMs as black boxes
drc          PASS    236 KLayout rules, 0 markers; SRAMs as black boxes, density not checked
goals        PASS    5 of 5
corners      PASS
parasitics   PASS
slack        PASS    every mode and corner
clocks       PASS
electrical   FAIL    slew on diode-loaded nets and clock-tree pins, scan inputs
sdc          PASS
constrained  PASS
exceptions   PASS
============ ======= ====================================================

The run took 37 minutes at six jobs, DRC alone 27. Slack at sign-off, the
worst item of each mode:

===== ============================ ============================ ===================================
Mode  Setup (ss)                   Hold (ff)                    Worst path
===== ============================ ============================ ===================================
func  +0.143 ns                    +0.101 ns                    setup: u_desc_fetch state to the
                                                                AXI4-Lite read data (mem to cfg)
shift +0.131 ns (recovery)         +0.012 ns                    hold: scan_in[10] to its first flop
===== ============================ ============================ ===================================

Power on the workload run at tt is 196.7 mW (40.7 mW of it in the clock
trees), and the static drop 0.064% on VDD and 0.058% on VSS, fed over the
met5 pins. The figures are in runs/signoff.csv (written with ``--record``).

The items that passed under a pending row (structure, equiv, crossings, rtl,
slack, clocks, routing, power, ir) were removed from signoff/pending, and a
second whole run on the same GDS with the new list ended::

    SIGNOFF OPEN blanes_lcs (not signed off): 27 passed; open: antenna, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Misses
------

* antenna: 9 nets after the diode round, worst ``scan_in[14]`` on met4
  (ratio 20,422 against 17,901) and ``pix_layers[203]`` on met1 (1,323
  against 400).
* electrical, data nets: 1,138 pins over the 0.5 ns slew limit at ss, most on
  nets with many diodes (up to 3.0 ns), and 148 SRAM address and mask pins up
  to 0.65 ns. These are what the repair stage mends.
* electrical, scan inputs: the 16 scan inputs reach their first flop without
  a port buffer, ``scan_in[14]`` with 690 fF in shift. The repair stage now
  buffers them.
* electrical, clock trees: 142 leaf-buffer inputs of the gated pix tree and
  the 16 SRAM clock copies see more than 0.5 ns at ss (up to 1.1 ns at the
  copies, which one clkbuf_16 drives across the die). The repair stage does
  not touch clock nets. A trial that split the overloaded nets on the final
  database, with the copy at the centroid of half the loads, raised the pix
  spread from 0.44 to 0.96 ns with placement parasitics, and was dropped; the
  tree stage needs smaller branch loads.

Own checks on the final netlist and layout:

=========================== ======================================================
Check                       Result
=========================== ======================================================
Scan shift                  PASS, 16 chains of 125 to 1,186 flops, 101 s
Four-state run              PASS, no control output unknown after reset, 34 s
Clock trees                 PASS at ss, tt and ff in both modes (table below)
Utilization                 PASS, cells and SRAMs 52.0% of the core (limit 68%)
=========================== ======================================================

Clock trees at ss (``scripts/clock_tree_check.sh``, extracted parasitics, no
derate; the shift mode gives the same figures):

======== ====== ========= =========
Clock    Sinks  Skew      Insertion
======== ====== ========= =========
pix_clk  4,238  0.447 ns  3.256 ns from u_pix_gate
mem_clk  11,764 0.499 ns  3.422 ns
cfg_clk  125    0.013 ns  3.058 ns
cam_clk  434    0.149 ns  1.878 ns
======== ====== ========= =========

Worst setup path
----------------

From sign-off's ``timing/func/ss_100C_1v60/setup.rpt``, shortened (the
clock trees and 18 of the 21 wire buffers are left out)::

    Startpoint: u_desc_fetch/state_q[2]$_DFFE_PN0P_ (clocked by mem_clk)
    Endpoint: u_cfg_regs/s_axil_rdata[1]$_DFFE_PN0P_ (clocked by cfg_clk)
        Delay     Time   Description
                 13.1111 ^ u_desc_fetch/state_q[2]$_DFFE_PN0P_/CLK (sdfrtp_1)
       0.8467   13.9578 v u_desc_fetch/state_q[2]$_DFFE_PN0P_/Q (sdfrtp_1)
       0.3501   15.0469 ^ u_desc_fetch/_5316_/Y (nor3_4)
       1.1934   17.3667 v u_cfg_regs/_554_/X (mux4_2)
       0.4220   17.7887 ^ u_cfg_regs/_555_/Y (a222oi_1)
       0.2761   18.0647 ^ u_cfg_regs/wire30774/X (clkbuf_1)
       ...      (wire30773 to wire30756, clkbuf_1, about 0.17 ns each)
       0.1820   21.2752 ^ u_cfg_regs/wire30755/X (clkbuf_1)
       0.1279   21.5824 v u_cfg_regs/_557_/Y (o21ai_0)
                 21.5825   data arrival time
                 22.8990 ^ u_cfg_regs/s_axil_rdata[1]$_DFFE_PN0P_/CLK
      -0.5000   22.3990   clock uncertainty
      -0.6730   21.7259   library setup time
                  0.1434   slack (MET)

The half-cycle path from the descriptor fetch's state to the AXI4-Lite read
data crosses the die through 21 clkbuf_1 wire buffers from the placement
repair, about 3.6 ns of the 8.5 ns. It meets timing, but a wire this long
belongs on stronger repeaters.
