R35: directed runs for the clock-stop and list-address faults, before and after the repairs
=============================================================================================

Two faults of release 1.2's RTL were reported with their inputs and expected
outcomes: a pixel reset just before the end of a stop's drain lets the stop
take the reset value of the gate report as the closed gate, and a list read
that starts just after ``cfg_rst_n`` asserts sends the address that the
reset is clearing. Two directed bench runs were written for them from the
interface page, in the sign-off configuration's extra bench, and
``scripts/run_assertions.sh`` runs them with the bound assertions. The first
of them found a third fault beside the first, with the same cause.

Each run was built with Verilator and ``--assert`` as in
``scripts/run_assertions.sh``, on the RTL of release 1.2 (8fabb8f, unchanged
up to df0e4f9), on the repaired RTL of cf73db2 and on cf73db2 with each of
the three planted faults of ``tests/cases/faults/``, all with the testbench
of cf73db2.

The runs
--------

stop_pix_reset (64 x 8 raster, 96-cycle line blank, 4 blank lines, STOP_CUTOFF
1, three layers, line and list reads of 200 ``mem_clk`` cycles): a stop in
blank line 0, 30 cycles after the edge, while the next frame's reads are
outstanding, so the drain lasts about 3.1 us; ``pix_rst_n`` for 4 cycles at
98 to 120 cycles into blank line 1, across the drain's end; the restart in
the next frame's last blank line. The sweep of 23 stops runs four times, so
that the phase of ``mem_clk`` to ``pix_clk`` moves between them (1.1 ns a
frame). Single-stop probes on the planted fault ``gate_answer_ignored`` with
nine phases and offsets 96 to 124 failed at one or two offsets of each
phase and seed, between 101 and 117, which is why the run sweeps every
offset four times.

reset_cfg_list_start (64 x 8 raster, four layers, LIST_BASE 0x10000, reads of
5 to 20 cycles): ``cfg_rst_n`` for 4 ``cfg_clk`` cycles, 1 to 16 pixel
cycles after each of 16 frame edges, around the start of the list read after
that edge; the testbench writes the registers again after each reset. The
testbench fails a list read at any address other than LIST_BASE.

Results
-------

============================== ========================================= =======================
RTL                            stop_pix_reset, seeds 21 to 81 (step 10)  reset_cfg_list_start,
                                                                         seeds 22 to 82 (step 10)
============================== ========================================= =======================
release 1.2                    fails on every seed: ``gate_closes_in_    fails on every seed:
                               reset`` on 5, ``ack_when_stopped`` on 2   ``list read at
                               (first failure at 377 to 1,934 us)        0000000000, LIST_BASE
                                                                         is 0000010000``
cf73db2                        passes on every seed (and on 91 to 151)   passes on every seed
cf73db2 + gate_answer_ignored  ``ack_when_stopped`` on every seed        not run
                               (247 to 2,972 us)
cf73db2 + hold_low_one_cycle   ``gate_closes_in_reset`` on every seed    not run
                               (377 to 3,361 us)
cf73db2 + list_address_unheld  not run                                   fails on every seed, as
                                                                         on release 1.2
============================== ========================================= =======================

``ack_when_stopped`` is the failure that the report gave: STOPPED entered on
the closed value that the pixel reset left in ``gate_closed``, and the gate
open again a few cycles later. ``gate_closes_in_reset`` is the third fault:
``hold_low`` reset to 1, so after the reset value of ``u_stop_sync`` let
``pix_hold_n`` rise for a cycle, the gate closed on the next edge with
``pix_hold_n`` low for one cycle only. On release 1.2's RTL the second
stopped most seeds first.

Seed 31 of stop_pix_reset on cf73db2's RTL with the testbench of df0e4f9
stopped on ``AXI4-Lite access to 04 not answered``: the STATUS read that the
testbench makes after a pixel reset started exactly on a ``cfg_clk`` edge,
and the driver's check for that case added 0.5 ps before a cast that already
rounds, so it did not wait and changed ``s_axil_arvalid`` on the edge. The
testbench of cf73db2 drops the 0.5 ps; with it seed 31 passes.

Sign-off's function checks
--------------------------

On the working tree of cf73db2 (the later RTL commit changes two comments):
``scripts/run_assertions.sh`` passes 23 of 23 (22 runs and the short-frame
run that must fail); ``signoff run --only lock,design,bench,coverage,mutants``
passes, with coverage of 98.8% of lines and 96.9% of branches by the
design's own bench (every line and branch of ``lcs_desc_fetch`` and of
``lcs_clock_stop`` but the two case defaults with the extra bench), mutants
28 of 30 and 18 of 20; ``signoff run --only faults`` passes 10 of 10 (550
s); ``formal/run_proofs.sh`` passes 4 of 4. The model's tests pass (45) and
every committed case regenerates unchanged. Survivors of the mutant draw:
11 and 29 (all), 98 and 102 (control); 29, a lost reset of pipe 3's
``layer_left`` in ``lcs_pixel_out``, is new to the draw.
