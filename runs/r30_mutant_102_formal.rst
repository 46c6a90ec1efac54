R30: formal run of mutant 102 under the take-gap contract (undecided)
=====================================================================

R29 showed that no legal case kills mutant 102 while the original passes:
where the mutant shows, the original departs from the interface page as
well. R30 tried the other way out, a formal run of the mutated unit against
the original, in the form of the mutant 98 proof. It ran in a clone of its
own and nothing of it is in ``formal/run_proofs.sh``.

The miter held one ``lcs_desc_fetch``, the real writer of the shadow, and
two copies of ``lcs_layer_state``, the original and the mutant
(``formal/make_mutant.py 102``), at ``NUM_PIPES`` = 4, on the same free
inputs: both clocks and resets, ``mem_flush``, ``mem_run``, ``frame_busy``,
``vblank_rise``, ``pix_run``, ``pix_start``, the configuration and the list
read channel. The desc fetch took ``shadow_ready`` and ``frame_start`` from
the original copy, and every output of the two copies was asserted equal.
The assumptions were the resets at the start, a clock rule (at most two
rising edges of either clock between two of the other; ``mem_clk`` is 100
MHz and ``pix_clk`` 88.8 MHz, asynchronous) and the take-gap contract of the
new bound assertion of R29, assumed on the original copy.

============================== ========== ======== ================================
Task                           Engine     Time     Result
============================== ========== ======== ================================
proof, 4 pipes                 abc pdr    602 s    TIMEOUT
without the contract, 4 pipes  abc pdr    601 s    TIMEOUT
proof, 1 pipe                  abc pdr    901 s    TIMEOUT
without the contract, 1 pipe   abc pdr    901 s    TIMEOUT (665 s to a failure at
                                                   step 49 in an earlier, equal run)
cover of both copy loads       smtbmc     15 s     PASS (pixel copy step 24, mem
                                                   copy step 25)
============================== ========== ======== ================================

No proof was reached. A 46-step trace written by hand and replayed with
``yosys-smtbmc`` on the proof model keeps every assumption and fails the
equality at step 46, so the proof cannot pass with the contract as it is
written: the contract holds only in cycles in which ``mem_run`` is high and
a toggle arrives, and a take always comes at least one cycle after the
arrival. In the trace a toggle arrives four cycles after the take before,
with ``mem_run`` low in that cycle and high in the next, so that edge is
taken at once; the next
frame edge reads a stale ``shadow_ready`` and the pixel copy loads a shadow
that the next list read has begun to change. In the design ``mem_run`` comes
from a flop of ``lcs_clock_stop`` and does not behave so, but excluding it
needs a rule on ``mem_run`` that is neither in the interface page nor in the
contract.

Two attempts were discarded: ``read_slang`` does not accept
``$global_clock``, and a wire marked as the global clock was left undriven,
so a clock rule written that way dropped out silently and gave a false
counterexample. The kept model counts each clock's edges in its own domain.

Mutant 102 therefore stays listed without a proof.
