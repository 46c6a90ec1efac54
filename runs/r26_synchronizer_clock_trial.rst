R26: synchronizer flops on one clock net, tree stage to global route (trial)
============================================================================

R26 tried, on R24's placed database, the change that R24 and R25 point to
for hold at ff: the worst hold path of R24 (+0.083 ns) runs from the first
to the second flop of pipe 0's return FIFO write synchronizer, whose net is
kept from buffering, and the second flop's clock arrived 0.236 ns after the
first's. The tree stage was run with the second flop of every synchronizer
moved onto its first flop's clock net, after the early-sink passes and
before legalization, then the tree-repair and global-route stages, at six
threads in a build folder of its own (23:15 to 23:26). The placement of the
clone, rebuilt from e322b1e, is R24's byte for byte. The change was made in
a working copy of ``flow/scripts/5_1_cts.tcl`` and is not committed; its
text, inserted ahead of the stage's legalization, was::

    set moved 0
    foreach first [[ord::get_db_block] getInsts] {
      if {![regexp {sync[^/]*/stage1\W} [$first getName]] || [$first findITerm Q] eq "NULL"} {
        continue
      }
      set seconds {}
      foreach iterm [[[$first findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend seconds [[$iterm getInst] getName] }
      }
      set seconds [lsort -unique $seconds]
      if {[llength $seconds] != 1} { error "trial: [$first getName] feeds $seconds" }
      set second [[ord::get_db_block] findInst [lindex $seconds 0]]
      set clock_net [[$first findITerm CLK] getNet]
      set pin [$second findITerm CLK]
      if {$clock_net ne "NULL" && [$pin getNet] ne $clock_net} {
        $pin disconnect
        $pin connect $clock_net
        incr moved
      }
    }

After scan insertion a first stage's output feeds its second stage's D and
SCD pins, so ``synchronizer_pairs`` of ``flow/scripts/setup.tcl`` stops on
it at this stage (a first attempt failed there); the trial counts distinct
cells instead. 16 second stages were on another net than their first and
were moved.

Worst slack of each clock at ff (hold, ns), as each stage reports it on its
own placement-based parasitics:

========================= ======= ======= ======= ======= =================
Stage                     pix     mem     cfg     cam     worst setup (ss)
========================= ======= ======= ======= ======= =================
R24, tree repair (5_2)    +0.084  +0.136  +0.180  +0.160
R26, tree repair (5_2)    +0.147  +0.136  +0.180  +0.160
R24, global route (6_1)   +0.089  +0.116  +0.200  +0.164  +0.211
R26, global route (6_1)   +0.136  +0.120  +0.198  +0.164  +0.217
========================= ======= ======= ======= ======= =================

At the global route, ``pix_clk`` sinks at ss span 3.026 to 3.346 ns from the
gate (0.320 ns, R24: 0.309 ns) and ``mem_clk`` sinks 2.703 to 3.022 ns
(0.319 ns, R24: 0.329 ns); the stage ended, which it does only without
overflow. The worst hold at ff moves from +0.089 ns to +0.120 ns
(``mem_clk``), above R17's sign-off +0.104 ns, with setup no worse. No
detailed route, repair stage or sign-off ran on it, so these are estimates
of the stage, not sign-off figures, and the change waits for a release run
with the whole flow.
