R41: repair-stage diode trials on R40's databases
=================================================

R40 (``runs/r40_release_run.rst``) failed sign-off's electrical check on 22
antenna diodes that round 2's detour round pipe 3's even SRAM had left on a
net with no other load. Commit c9a211f adds two procedures to the repair
stage (``flow/scripts/6_3_eco.tcl``): ``move_pin_diodes``, which moves each
diode of the old net that lies nearer the detoured SRAM pin than any other
pin of that net onto the pin's new net, and ``drop_lone_diodes``, which after
the last repair of each round takes out the diodes of a net that has no
other load, and a buffer left driving nothing. R41 ran both on copies of
R40's databases in a scratch build folder before R42, the clean run of
c9a211f. The logs stayed on the machine that ran them, which was later
replaced; the figures below are those the logs printed.

Trials
------

========================= ============================================= =================================
Trial                     Input                                         Result
========================= ============================================= =================================
``drop_lone_diodes``      R40's final database (``6_final.odb``)        one net found, ``net40162``: its
alone                                                                   22 diodes and their buffer
                                                                        ``load_slew40269`` taken out
Round 2 of the repair     R40's round 1 output with R40's round-2       "22 antenna diodes moved with"
stage again, mended       SPEF, eight threads (R40: six)                pipe 3's ``u_sram_even/u_macro/
script                                                                  din0[13]`` onto the detour's first
                                                                        repeater net; ``repair_design``
                                                                        1 buffer (R40's round 2: 2 in 4
                                                                        nets); 6 cells and 13 nets
                                                                        changed (R40: 7 and 14); detailed
                                                                        route 11.9 min, 0 antenna nets
                                                                        after it (antenna repair 12.0
                                                                        min); no net with diodes alone
                                                                        in the routed output
========================= ============================================= =================================

The rerun of round 2 measured the same clock figures as R40's round 2
(``mem_clk`` sinks 3.017 to 3.481 ns at ss from the port, 3 late balancing
buffers taken out). Its thread count differs from the release runs', so its
later figures are not R40's to the cell. ``load_slew40269`` is not in R40's
own round-2 output; a later round's ``repair_design`` made it, as R40's
record says.

A third round on the rerun's output was started and stopped with its
machine; it gave no figures. The trials show the mend on the one net of R40;
whether a clean run leaves any other net with diodes alone is for R42's
sign-off to show.
