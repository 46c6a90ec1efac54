R04: first clock trees, route and GDS (trial)
==============================================

The placed database of R03 was taken through the stages of ``flow/route.mk``
in a build folder of its own, to find what stands between placement and
sign-off. Two scratch variants were used, so this run is a trial and not a
result of the committed scripts: the clock-tree stage before its SRAM
clock-pin buffers were added, and a global route that continued through its
overflow instead of stopping.

========================= ======== ===========================================================
Stage                     Time     Result
========================= ======== ===========================================================
5_1 clock trees           2:36     spread below 0.6 ns in every domain at ss
5_2 repair after the tree 1:09     2,980 hold buffers; setup +0.049 ns at ss, hold +0.095 at ff
6_1 global route          5:43     overflow 117 (GRT: 4 / 5 / 117), 5.89 m of wire, 30 antenna nets
6_2 detailed route        29:50    violations 37,259, 9,660, 8,440, 1,042, 173, 71, then 0
6_3 fill and extraction   2:40     18 antenna nets left (check_antennas)
GDS                       0:16     every LEF cell matched in KLayout
========================= ======== ===========================================================

With parasitics extracted by the kit's calibre rules:

========================= ================== ================ ========= =========
Clock                     Insertion at ss    Spread ss / ff   Setup ss  Hold ff
========================= ================== ================ ========= =========
pix_clk, from u_pix_gate  2.962 to 3.448 ns  0.487 / 0.178 ns +0.139    +0.139
pix_clk, 26 ungated flops 4.82 ns from port
mem_clk                   3.050 to 3.595 ns  0.545 / 0.177 ns -0.345    +0.087
cfg_clk                   3.19 to 3.21 ns                     +2.755    +0.147
cam_clk                   1.81 to 1.97 ns                     +2.609    +0.136
========================= ================== ================ ========= =========

Diagnosis of the misses:

* The global-route overflow sits in GCells of capacity 0 or 1 along two SRAM
  faces (the top face of row 0 at y = 2111.4 um and of row 3 at y = 503.7 um).
  The SRAM top edges lie 0.8 um above a 6.9 um GCell line, and the 1.06 um
  pins straddle it. Options in the global-route stage did not move the GCell
  grid; the offset in ``2_floorplan.tcl`` is the place to fix it.
* mem_clk misses setup by 0.345 ns (TNS -1.335 ns, 7 endpoints) at the enables
  of the return FIFOs' entry clock gates, whose clock pins sit about 1 ns
  earlier than the registers that drive them. Its latest sink (3.595 ns) is
  over the 3.5 ns limit with the 5% late derate.
* The 26 flops on the ungated pix_clk (clock stop and reset synchronizer)
  have 4.82 ns of insertion from the port, over 3.5 ns.
* Clock-pin slew at typical was 0.445 ns at the SRAM clock pins before
  routing, with 189 pins over the 150 ps limit. The committed clock-tree
  stage now buffers each SRAM clock pin (0.207 ns at ss, not yet routed).
* The cam_in and cam_out pins stand 0.5 um outside the die (GRT-0036), because
  the floorplan centres 1.0 um pins on the die edge.

A whole ``signoff run signoff/blanes_lcs.toml --out build/signoff/full`` was
started on this GDS. Before the session ended it had given PASS for lock,
design, size, bench, coverage and placement, FAIL for antenna (18 nets), and
ERROR for rtl, structure, equiv, crossings, power and ir: Yosys could not read
the final netlist, because the scan stage gave each scan-enable buffer the
name of its output net. The scan stage now names the buffer
``<net>_buffer``, and Yosys reads the netlist of the placed database written
with that stage; the route has not been repeated with it. The remaining
checks had not finished and are not reported.
