R05: route stages made whole
============================

R05 took the committed scripts from the floorplan to the detailed route, with
three changes that came out of the trial R04, and tried the new repair stage
after the detailed route. Its RTL was the one before the reset synchronizer
fix, so it is a flow run only; R06 repeats it with the fixed RTL.

SRAM top edges and the GCell grid
---------------------------------

R04 overflowed in GCells over the SRAM top faces, where the tool reported no
vertical capacity::

    violation type: Vertical congestion
        srcs: net:g_pipe\[0\].u_pipe/u_line_buffer/u_sram_even/net27237
        comment: capacity:0 usage:1 overflow:1
        bbox = (607.2000, 2111.4000) - (614.1000, 2118.3000) on Layer -

The top edges lay 0.8 um above a GCell line (2112.2 um against 2111.4 um).
The routed database of the clock-tree stage of R04 was global-routed three
times with the eight SRAMs moved as a group, four threads each, and the same
layer adjustments as the flow:

============================ ============================================
Top edge above a GCell line  Result
============================ ============================================
0.0 um (moved 0.8 um down)   no overflow, 50 s
1.8 um (moved 1.0 um up)     still overflowing after 25 extra iterations
5.9 um (moved 5.1 um up)     still overflowing after 25 extra iterations
============================ ============================================

The floorplan now puts every top edge on a multiple of 6.9 um, and the
floorplan check tests that: on the placed database of R04 it fails
("FAIL macro tops: every top edge within 0.800 um of a multiple of 6.9 um"),
and on R06's it passes. R05's global route had no overflow (GRT total
0 / 0 / 0, 5.91 m of wire).

Slew after antenna diodes
-------------------------

In R04 the worst setup path (-0.345 ns) ended at a return-FIFO clock-gate
enable driven by a nor2_1 at 1.68 ns of slew. Its net carried five antenna
diodes from the global-route stage, which ran no slew repair after them. The
global-route stage now runs ``repair_design`` before timing repair and again
after the diodes. In R05 the second pass found 192 slew violations and left
35 antenna nets for the detailed route.

Repair after the detailed route
-------------------------------

The new stage ``6_3_eco`` reads the extracted parasitics, repairs slew,
capacitance, setup and hold, legalizes only new and resized cells, removes the
wires of every net whose pins changed or moved, and routes again. Tried on the
detailed route of R04:

* Extraction in the same session rewrote the routed wires, and the router then
  stopped on non-orthogonal segments (DRT-1010). Extraction is now a session
  of its own (``6_3_extract``).
* A tie cell that could not move broke its placement padding (DPL-0011).
  Tie cells are no longer locked.
* With both fixed, repair found 587 slew violations (most on nets with
  diodes), resized 336 cells, inserted 241 buffers, brought the worst setup
  slack from -0.345 to +0.108 ns at ss, and the 1,485 changed nets routed to
  zero violations in 6 min 44 s; 10 antenna nets were left for its own diode
  round.

R05's detailed route reached zero violations, then found 126 antenna nets and
took a diode round, which left 6. Before repair, with extracted parasitics:

======== ========== ===========
Clock    Setup (ss) Hold (ff)
======== ========== ===========
pix_clk  +0.104 ns  +0.149 ns
mem_clk  +0.337 ns  +0.113 ns
cfg_clk  +2.087 ns  +0.170 ns
cam_clk  +2.872 ns  +0.152 ns
======== ========== ===========

The diodes of the detailed route's round left 264 slew violations, one net at
3.58 ns with a dozen diodes, which the repair stage took. Its route then
stopped on DRT-1231 (a reset pin of an untouched flop without an access
point). The stage now removes that pin's net's wires and routes again, up to
ten times; on R05's database it took more than one attempt, each stopping on
another reset pin.

R05 was stopped there: the reset synchronizer fix changed the RTL, and its
synthesis was removed when the flow started over.
