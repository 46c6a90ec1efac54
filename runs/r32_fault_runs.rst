R32: directed runs for seven faults of the RTL, before and after the repairs
============================================================================

Seven faults of the RTL at ec173f6 were reported with their inputs and
expected outcomes: a commit race on a paused ``pix_clk``, frame edges lost
after a long read stall or on short frames, a phantom frame after a
``mem_clk`` reset with ``pix_clk`` paused or slow, LATE_LIST after a pixel
reset with a list ready, a failed list read read again in the same frame,
STATUS.PIX_RUNNING high through a ``mem_clk`` reset, and the ``cfg_rst_n``
clear of the settings reaching ``mem_clk`` flops without a synchronizer. One
directed bench run was written for each of the first six (two for the second),
from the interface page and not from the RTL, and the project's own check
``scripts/reset_crossing.py`` (``make check-reset-crossing``) for the
seventh. The runs are the extra bench of the sign-off configuration, since
``design.json`` holds twelve runs at most, and ``scripts/run_assertions.sh``
runs them with the bound assertions.

Before the repairs
------------------

Each run was built on the RTL of ec173f6 with the new testbench, with the
bound assertions and, where an assertion stopped the run first, again
without them (``+verilator+noassert``).

================ ======================================================================
Run              First failure on ec173f6
================ ======================================================================
pause_commit     ``pipe 1 frame 3 line 0 x 7: pixel 000000000, expected 100adb210
                 (content 1)``; only the pause one edge after the sampling edge fails
arready_stall    ``take gap: frame edge arrived 31 cycles after the last take, pending
                 1``; without assertions ``register 1c read 00000008, expected
                 0000000a`` and no transfers in line 0 of frames 5 to 9
tiny_frames      take gap; without assertions ``register 1c read 00000026, expected
                 0000003c`` (22 of 60 edges lost, 2.7 us frames)
reset_mem_paused ``ERROR read 02000000 with LATE_LIST after the reset of mem_clk, before
                 the next rising edge of disp_vblank``, at all six resets
reset_pix_edge   ``ERROR 02000000 under mask 070f0f0f, expected 00000000``; resets 28 to
                 51 ns after the sampling edge set LATE_LIST
list_retry       ``list read at 00000d0000 issued 40.0 ns after a list read failed,
                 before the next rising edge of disp_vblank``
reset_mem_status ``STATUS read 00000008 during the reset of mem_clk, PIX_RUNNING must be
                 0``, at all three resets
================ ======================================================================

``make check-reset-crossing`` on the netlist of ec173f6 failed with 100
unlisted paths: ``cfg_enable`` into ``desc_ar_addr``, ``desc_ar_valid``,
``pending_q`` and ``state_q`` of the list fetch, and LIST_BASE and
DISP_SIZE with no synchronizer of ``cfg_rst_n`` to qualify them.

The repairs and what they met
-----------------------------

The frame commit and launch of ``lcs_layer_state`` were reworked (640316c):
the toggle flips on the edge that loads the pixel copy, the commit bit has no
reset, every toggle is taken at once, and the frame's line reads are
launched once the scheduler has drained, with the pipes discarding every
window from the frame edge to a launch that covers it. With that RTL every
run passed except list_retry, whose repair in the list fetch (start before
frame_start for ``pending_q``) was made beside it. After the two were
merged, list_retry still failed the same way: the list read now started
when the launch cleared the commit, a cycle before ``frame_start``, which
then made a read pending again. From 347f894 no list read starts between a
take and its frame start, and all runs pass.

After the repairs
-----------------

At 347f894 ``scripts/run_assertions.sh`` gives ``assertions: 20 passed, 0
failed``: the twelve runs of ``design.json``, the seven directed runs and
the must-fail run, in which the take-gap assertion stops the ``short_frame``
case (8-cycle frames, under the interface's minimum of 32). The sign-off
bench (``signoff run --only design,bench``) passes with R24's figures
(underrun 0, 1,049 MB/s, first pixel 7 cycles, stop 82.8% of a frame, pixel
reset release 10 cycles, 20 restarts). ``make check-reset-crossing`` passes
with 94 listed paths (LIST_BASE and DISP_SIZE qualified by the list fetch's
synchronizer of ``cfg_rst_n``, and the ERROR clear).

Planted faults
--------------

Each repair is undone at its cause by a patch in ``tests/cases/faults``, and
the sign-off configuration lists the seven as [[fault]] entries, so that
``signoff run`` plants each in a copy of the project and requires the own
test to fail with the stated text. ``signoff run --only faults`` (three jobs)
at 11fd282 gave::

    PASS  faults       7 of 7 items passed, 344 s

============================ ============================= ==========================
Patch                        Command                       Fails with
============================ ============================= ==========================
frame_toggle_early           ``run_assertions.sh``         run pause_commit failed
take_waits_for_drain         ``run_assertions.sh``         run tiny_frames failed
                                                           (and arready_stall)
flush_count_early            ``run_assertions.sh``         run reset_mem_paused failed
commit_bit_pix_reset         ``run_assertions.sh``         run reset_pix_edge failed
pending_frame_start_first    ``run_assertions.sh``         run list_retry failed
pix_running_synchronized     ``run_assertions.sh``         run reset_mem_status failed
enable_unsynchronized        ``make check-reset-crossing`` 36 unlisted paths from
                                                           ``cfg_enable``
============================ ============================= ==========================

Not checked here: the netlist simulations (they run in the sign-off run of
the release).
