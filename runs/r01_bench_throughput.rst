R01: first testbench run on the whole RTL
==========================================

The first ``signoff run signoff/blanes_lcs.toml --only design,bench`` on the
complete RTL (commit 530b892) passed the design check and 4 of the 10 runs
(stops, reset_cam, reset_min, registers). The other six failed:

=========== ====================================================================
Run         Seen
=========== ====================================================================
workload    pipes 0 and 1 sent 1,536 of 1,920 transfers in frame 1 line 0,
            46,662 underrun cycles, ERROR 0x000f0f00 against 0
reset_pix   first pixel of frame 7 line 7 after 11 cycles (limit 8)
reset_mem   first pixel of frame 1 line 7 after 49 cycles
reset_cfg   first pixel of frame 1 line 7 after 21 cycles
random      pipe 2 sent 454 of 600 transfers in frame 4 line 2
stall       pipe 1 sent no transfer in frame 1 line 1
=========== ====================================================================

The bench's ``+trace`` output showed each pipe's next read address only after
its previous burst had arrived and drained. The scheduler issued a burst only
when the pipe's 16-entry return FIFO had room for the whole burst, so a pipe
had one 16-beat burst in flight. At 2 us of latency that is about 107 MB/s,
against the 341 MB/s that a full-width ARGB8888 layer needs (7,680 bytes per
22.5 us line). The workload passed at 20 to 40 mem_clk cycles of latency and
failed from 20 to 60 up, which agrees. The plan's throughput section had
assumed the rule away.

Fix (commit ef813ec): bursts are issued against ring slots and the 16-entry
tag FIFO. The return FIFO exports its room, and the R skid buffer holds a beat
whose FIFO is full, so ``m_axi_rready`` falls for a few cycles at a time. The
bench's rule that ``m_axi_rready`` never falls became a bound of 16 cycles per
wait, and that check was seen to fail with a bound of 1.

========================= ========== =========
Figure                    Before     After
========================= ========== =========
runs passed               4 of 10    10 of 10
underrun_cycles           46,662     0
first_pixel_cycles        1,226      7
stop_frame_pct            82.7       82.7
pix_reset_release_cycles  10         10
========================= ========== =========

Not checked by this run: the bound assertions, which the sign-off bench build
leaves off. They are run by ``scripts/run_assertions.sh`` (10 of 10 passed
after the fix).
