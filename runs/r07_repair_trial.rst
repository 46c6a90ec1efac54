R07: repair stage routed from a new global route (trial, not adopted)
=====================================================================

R07 tried on R06's detailed route what the repair stage lacked in R06: the
repaired design routed from a new global route, after all signal wires were
removed, and a buffer at each scan input. It ran in a scratch folder with a
variant of ``6_3_eco.tcl`` at six threads, and was not adopted.

What it did
-----------

* The 16 scan inputs got a buf_4 right inside their pins.
* Repair on the extracted parasitics found 235 slew violations (10% margin)
  and 16 setup endpoints under the 0.1 ns margin; it resized 111 cells and
  inserted 92 buffers.
* The new global route had no overflow (6.05 m of wire), and the detailed
  route reached zero violations in 32 minutes.
* That route broke the antenna rule on 396 nets. The diode round inserted
  1,986, 153 and 59 diodes, and its route again reached zero violations,
  with 20 antenna nets left.

Result
------

Timed on its own extraction with OpenROAD (not a sign-off run):

=========================== ============= =============
Figure                      R06 (6_2)     R07
=========================== ============= =============
Worst setup, ss             +0.143 ns     +0.124 ns
Worst hold, ff              +0.101 ns     +0.102 ns
Pins over 0.5 ns slew, ss   1,270         2,194
of them on diodes           about 840     1,760
worst slew                  3.0 ns        3.87 ns
Antenna nets                9             20
=========================== ============= =============

The repair mends the slew of the nets it finds, but the new route is longer
than the first one on the nets that cross the die, and the diodes of its own
antenna round load them again. R07 is worse than R06 on both open items, so
the flow keeps the R06 behaviour: the repair stage tries the short route of
the changed nets and then a full detailed route on the old guides, and
otherwise goes on with the unrepaired database.

What it shows for the next pass
-------------------------------

* Diodes are not the answer to the antenna rule on this die: about 8,700
  were inserted over the global route, the detailed route and the repair,
  and a dozen on one long net give it 3 to 4 ns of slew. The long nets need
  repeaters before routing, so that no segment collects that much metal.
* The scan inputs need their buffers in the scan stage, where they can be
  placed and repaired with the rest.
* The gated pix tree's last branch level drives up to 23 leaves per buffer,
  and one buffer drives the 16 SRAM clock copies across the die; the tree
  stage needs a smaller branch load there.

Build folder
------------

After R06 the build folder was renamed, and every stamp changed, because the
stamp of a stage hashed the previous stamp by its path. A ``make views``
then started the flow again from the floorplan and was stopped in placement;
the floorplan and power-grid databases were rebuilt and the placement
database was lost, the later ones and the final layout were kept. The stamps
now take the previous stamp by its content alone. The hand-off views of R06
were then built with make's ``-o`` on the final database and GDS.
