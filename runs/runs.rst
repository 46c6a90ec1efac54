Runs
====

One row per run that decided something. Setup and hold are the worst slack
over all clocks at ss_100C_1v60 and ff_n40C_1v95; before the clock tree they
are with ideal clocks and placement-estimated wires. Overflow is global-route
overflow, DRC the router's violation count.

=== ================ ====================== ========= ========= ========= ========== ======= ==================
Run Commit           Stage reached          Setup WNS TNS       Hold WNS  Overflow   DRC     Core area
=== ================ ====================== ========= ========= ========= ========== ======= ==================
R01 530b892, ef813ec bench on RTL           n/a       n/a       n/a       n/a        n/a     n/a
R02 e1f6446, ecfc916 mutants on RTL         n/a       n/a       n/a       n/a        n/a     n/a
R03 dc21a98          placement (4_3_resize) +0.564 ns 0         +0.025 ns 23 (trial) not run 6.35 mm2, 50% used
R04 dc21a98, trial   GDS (6_final)          -0.345 ns -1.335 ns +0.087 ns 117        0       6.35 mm2
R05 9eb5b66 (flow)   repair stage (6_3)     +0.104 ns 0         +0.113 ns 0          0       6.35 mm2
R06 9eb5b66          whole signoff run      +0.131 ns 0         +0.012 ns 0          0       6.35 mm2, 52% used
R07 R06, trial       repair stage variant   +0.124 ns 0         +0.102 ns 0          0       6.35 mm2
R08 R06, trial       global route (6_1)     -0.041 ns -0.041 ns +0.078 ns 0          not run 6.35 mm2
R09 837d8de (flow)   repair stage (6_3)     +0.223 ns 0         +0.100 ns 0          9,560   6.35 mm2
R10 R06, trial       global route (trial)   +0.433 ns 0         +0.060 ns 0          not run 6.35 mm2
R11 29feac4, R06     hand-off timing        n/a       n/a       n/a       n/a        n/a     6.35 mm2
R12 b3e384d, trials  tree stage (5_1)       +0.614 ns 0         n/a       not run    not run 6.35 mm2
R13 bded078, 3955c86 whole signoff run      +0.135 ns 0         -0.014 ns 0          0       6.35 mm2, 52% used
R14 7558894, R13     signoff (stopped)      +0.134 ns 0         +0.092 ns 0          0       6.35 mm2
R15 a9f4ea3, R13     whole signoff run      +0.134 ns 0         +0.092 ns 0          0       6.35 mm2
R16 e74a307-c4a6583  whole signoff run      +0.121 ns 0         +0.104 ns 0          0       6.35 mm2
R17 74aa42e          whole signoff run      +0.125 ns 0         +0.104 ns 0          0       6.35 mm2, 52% used
R18 ed25ead, trials  tree stage (5_1)       n/a       n/a       n/a       not run    not run 6.35 mm2
R19 ed25ead, trial   detailed route (6_2)   +0.211 ns 0         +0.089 ns 0          0       6.35 mm2
R20 584e6c1          repair stage (stopped) +0.211 ns 0         +0.089 ns 0          843     6.35 mm2
R21 R20, diagnostic  whole signoff run      +0.245 ns 0         +0.084 ns 0          0       6.35 mm2
R22 ad62fed-a283ff2  whole signoff run      +0.237 ns 0         +0.084 ns 0          0       6.35 mm2
R23 a283ff2          whole signoff run      +0.237 ns 0         +0.084 ns 0          0       6.35 mm2, 53% used
R24 bea910d          whole signoff run      +0.251 ns 0         +0.083 ns 0          0       6.35 mm2, 53% used
R25 87fb2ca          repair stage (stopped) n/a       n/a       n/a       0          0       6.35 mm2
R26 e322b1e, trial   global route (6_1)     +0.217 ns 0         +0.120 ns 0          not run 6.35 mm2
R27 0171c8a, trial   global route (6_1)     +0.210 ns 0         +0.115 ns 0          not run 6.35 mm2
R28 0171c8a          repair stage (stopped) n/a       n/a       n/a       0          0       6.35 mm2
R29 0171c8a, probe   bench on RTL           n/a       n/a       n/a       n/a        n/a     n/a
R30 6191707, trial   formal, mutant 102     n/a       n/a       n/a       n/a        n/a     n/a
R31 ec173f6, trial   repair stage, round 3  +0.184 ns 0         +0.100 ns 0          0       6.35 mm2
R32 ec173f6-347f894  bench on RTL           n/a       n/a       n/a       n/a        n/a     n/a
R33 c3997ec-9f776cd  whole signoff run      +0.123 ns 0         +0.031 ns 0          0       6.35 mm2, 53% used
R34 8fabb8f, R33     whole signoff run      +0.124 ns 0         +0.042 ns 0          0       6.35 mm2, 53% used
R35 cf73db2          bench on RTL           n/a       n/a       n/a       n/a        n/a     n/a
R36 9447544          detailed route         -2.564 ns -2.564 ns +0.120 ns 0          n/a     6.35 mm2
                     (stopped)
R37 e37d3b6          repair stage, round 1  +0.217 ns 0         +0.103 ns 0          0       6.35 mm2
                     (stopped)
R38 353a2f0, trial   global route (6_1)     +0.240 ns 0         +0.125 ns 0          not run 6.35 mm2
R39 353a2f0          sign-off (stopped)     +0.215 ns 0         +0.109 ns 0          0       6.35 mm2
R40 ac8514c          whole signoff run      +0.066 ns 0         +0.086 ns 0          0       6.35 mm2
                     (electrical FAIL)
R41 c9a211f, trial   repair stage, round 2  n/a       n/a       n/a       n/a        n/a     6.35 mm2
R42 c9a211f          whole signoff run      +0.259 ns 0         +0.086 ns 0          0       6.35 mm2, 53% used
R43 c9a211f          whole signoff run      +0.259 ns 0         +0.086 ns 0          0       6.35 mm2, 53% used
R44 93d638e          whole signoff run      +0.259 ns 0         +0.086 ns 0          0       6.35 mm2, 53% used
=== ================ ====================== ========= ========= ========= ========== ======= ==================

The overflow of R03 is from a trial global route of the placed database, not
from a flow stage. R04 used scratch variants of the clock-tree and
global-route stages (see its record), with extracted parasitics for its
slack figures. R05 ran the flow on the RTL before the reset synchronizer fix
and was stopped in its repair stage; its figures are before that repair. The
slack of R06 is sign-off's, over both modes and all corners; its DRC count
is sign-off's DRC deck. R10's slack is at placement, with ideal clocks, for
its variant D (see its record). R09's slack is the timer's estimate after its
repair and before any route, and its DRC count the router's, in a stage that
failed. R11 timed R06's hand-off views against sign-off (36 of 36 groups
within 10 ps). R12's setup is at placement with ideal clocks. R13 is the
closure run from a clean checkout; its slack and DRC count are sign-off's.
R14 and R15 add a second repair round on R13's route in the flow's own build
folder (not clean checkouts); their slack is sign-off's. R16 ran the tree
stage and every later stage again in the flow's own build folder, on R13's
placement, at eight threads (``runs/r16_tree_order.rst``); its slack and DRC
count are sign-off's. R17 is the release run, ``make signoff`` from a clean
checkout of 74aa42e (``runs/r17_release_run.rst``); its slack and DRC count
are sign-off's. R18 rebuilt only the tree stage on R17's placement, six
threads, and judged each tree on its placement estimate
(``runs/r18_tree_trials.rst``). R19 took the kept tree through detailed
routing on the same placement; its setup is the global-route stage's at ss
and its hold the same stage's at ff, on global-route parasitics
(``runs/r19_routed_tree.rst``). R20 is the release run of 584e6c1 from a
clean clone with the locked limits beside it; it stopped in the repair
stage, whose route stayed at 843 violations (``runs/r20_release_attempt.rst``).
Its slack is the global-route stage's, as for R19. R21 routed R20's first
repair round again from the global route in a build folder of its own and
ran the whole ``signoff run`` on it (``runs/r21_complete_route.rst``); its
slack and DRC count are sign-off's. R22 ran the repair stage of ad62fed to
a283ff2 on R20's detailed route in a build folder of its own: the stalled
incremental route of round 1 handed over to a complete route in a session
of its own, and three rounds, the finishing stage and the whole ``signoff
run`` followed, then rounds 4 and 5 and the same checks again
(``runs/r22_repair_stage_trial.rst``); its slack and DRC count are
sign-off's, the same on the three-round and the five-round layout. R23 is
``make signoff`` from a clean clone of a283ff2 with the locked limits beside
it (``runs/r23_release_run.rst``); its slack and DRC count are sign-off's,
and it failed ``electrical`` on one SRAM pin. R24 is the release run of
1.1, ``make signoff`` from a clean clone of bea910d with the locked limits
beside it (``runs/r24_release_run.rst``); its slack and DRC count are
sign-off's, and it ends SIGNOFF PASS. R25 ran beside it from a clean clone
of 87fb2ca (a hold margin of 0.11 ns in the repair stage) and was stopped in
its fifth repair round (``runs/r25_hold_margin_trial.rst``); its routes were
clean, and no sign-off ran on it. R26 ran the tree stage with each
synchronizer's second flop on its first flop's clock net, from R24's
placement to the global route (``runs/r26_synchronizer_clock_trial.rst``);
its slack is the global-route stage's, as for R19. R27 ran the same three
stages of 0171c8a, where that change is in the tree stage and the tree
repair works on the shift reset path, on R24's placement
(``runs/r27_tree_repair_trial.rst``); its slack is the global-route stage's.
R28 is ``make signoff`` from a clean clone of 0171c8a with the locked limits
beside it (``runs/r28_release_run.rst``), stopped in round 4 of its repair
stage; its DRC count is the detailed route's.
R29 ran the bench on the RTL and on mutant 102 with frames of 0.95 to 27.6
us and reads up to 2 us (``runs/r29_short_frame_probe.rst``).
R30 was a formal run of mutant 102 under the take-gap contract, which did
not decide (``runs/r30_mutant_102_formal.rst``).
R31 ran the head's flow to the detailed route and then repair rounds 1 to 3
by hand, with the wires of nets on pins across a router window edge taken
off before each round's route (``runs/r31_repair_route_trial.rst``); its
slack is round 3's on round 2's extracted layout (func), where the round
found nothing to repair, and its DRC count the router's at the end of
round 2.
R32 ran the directed bench runs of seven RTL faults on the RTL before and
after their repairs (``runs/r32_fault_runs.rst``).
R33 is ``make signoff`` from a clean clone of c3997ec with the locked
limits beside it, whose repair stage was started again on 85ce540, fee603a
and 9f776cd (``runs/r33_release_run.rst``); its ``mem_clk`` tree failed the
clock-tree check. R34 is ``make signoff`` in R33's clone moved to 8fabb8f,
which ran the repair stage again from its first round on R33's detailed
route with late balancing buffers taken out, and kept every earlier stage
(``runs/r34_release_run.rst``); it is the release run of 1.2.
R35 ran the directed bench runs of the clock-stop and list-address faults on
release 1.2's RTL, on the repaired RTL and on the planted faults
(``runs/r35_fault_runs.rst``).
R36 is ``make signoff`` from a clean clone of 9447544 with the locked limits
beside it, stopped after the detailed route because one ``cfg_clk`` path
missed setup from the placement repair on (``runs/r36_first_layout.rst``);
its slack is the global route's estimate after its repair.
R37 is ``make signoff`` from a clean clone of e37d3b6 with the locked limits
beside it (``runs/r37_release_run.rst``). It stopped with its session in
round 1 of its repair stage; its slack is the global route's estimate after
its repair, and its DRC count the detailed route's.
R38 ran the tree stage on R37's placed database with the changes of 353a2f0,
and the third trial on through the global route, in a scratch build folder
(``runs/r38_tree_trials.rst``); its slack is that global route's.
R39 is ``make signoff`` from a clean clone of 353a2f0 with the locked limits
beside it (``runs/r39_release_run.rst``). It reached the GDS and stopped
with its session in sign-off after 28 groups had passed; its slack is the
flow's at the finish stage, and its DRC count the detailed route's.
R40 is ``make signoff`` from a clean clone of ac8514c with the locked limits
beside it, the release run of 1.3 (``runs/r40_release_run.rst``). Sign-off
fails on electrical: 23 antenna diode pins at 0.59 ns of slew at ss, on a
net that a repair-stage detour left with diodes alone. Its slack is the
flow's at the finish stage, and its DRC count the detailed route's.
R41 ran the repair stage's diode procedures of c9a211f on copies of R40's
databases (``runs/r41_diode_repair_trials.rst``).
R42 is ``make signoff`` from a clean clone of c9a211f with the locked limits
copied into the clone but none beside it (``runs/r42_release_run.rst``):
SIGNOFF PASS with the ``lock`` group not applicable, every own check, the
views and hand-off timing passing. Its slack, DRC count and use are
sign-off's.
R43 is the same ``make signoff`` with the locked limits beside the clone,
the release run of 1.3 (``runs/r43_release_run.rst``): SIGNOFF PASS with
``lock`` compared, every own check, the views and hand-off timing passing,
on a layout whose DEF and netlist are R42's byte for byte. Its slack, DRC
count and use are sign-off's, and its per-clock slack is R42's.
R44 is the same ``make signoff`` of 93d638e, which adds the directed run
stop_reset_mem and its planted fault to c9a211f's RTL and flow
(``runs/r44_release_run.rst``): SIGNOFF PASS with ``lock`` compared, every
own check, the views and hand-off timing passing. Its sign-off record,
per-clock slack and worst paths are R43's to the digit.

Worst slack of each clock
-------------------------

One worst number over all clocks hides the rest, so the closure runs list
each clock at ss and ff in both modes (ns, from ``scripts/clock_slack.py`` on
the run's sign-off tables; "other" is every endpoint that is not a register,
such as clock-gate enables and SRAM inputs; the SRAM figures are estimates).

=== ====== ====== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
Run Mode   Corner pix     pix     mem     mem     cfg     cfg     cam     cam     other   other
                  setup   hold    setup   hold    setup   hold    setup   hold    setup   hold
=== ====== ====== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
R06 func   ss     +0.354  +0.479  +0.439  +0.525  +0.143  +0.592  +2.541  +0.493  +0.313  +0.443
R06 func   ff     +4.132  +0.130  +3.701  +0.101  +6.557  +0.163  +5.614  +0.171  +6.727  +0.182
R06 shift  ss     +0.131  +0.159  +2.263  +0.141  +14.427 +0.676  +7.522  +0.770  +2.907  +0.443
R06 shift  ff     +7.221  +0.012  +7.156  +0.027  +17.924 +0.163  +11.283 +0.192  +8.275  +0.182
R13 func   ss     +0.260  +0.506  +0.454  +0.522  +2.201  +0.668  +2.262  +0.667  +0.135  +0.767
R13 func   ff     +4.091  +0.105  +3.618  +0.092  +7.270  +0.170  +5.485  +0.136  +6.655  +0.224
R13 shift  ss     +0.290  +0.148  +2.424  +0.308  +14.592 +0.668  +7.883  +0.667  +3.564  +0.767
R13 shift  ff     +7.272  -0.014  +7.204  +0.073  +17.980 +0.170  +11.382 +0.136  +8.476  +0.224
R15 func   ss     +0.312  +0.506  +0.454  +0.522  +2.201  +0.668  +2.262  +0.667  +0.134  +0.767
R15 func   ff     +4.117  +0.105  +3.618  +0.092  +7.270  +0.170  +5.485  +0.136  +6.654  +0.224
R15 shift  ss     +0.351  +0.516  +2.424  +0.522  +14.592 +0.668  +7.883  +0.667  +3.639  +0.767
R15 shift  ff     +7.292  +0.105  +7.204  +0.092  +17.980 +0.170  +11.382 +0.136  +8.497  +0.224
R16 func   ss     +0.267  +0.467  +0.457  +0.537  +2.227  +0.681  +1.351  +0.687  +0.121  +0.718
R16 func   ff     +4.097  +0.119  +3.677  +0.104  +7.254  +0.180  +5.239  +0.161  +6.666  +0.248
R16 shift  ss     +0.411  +0.467  +2.366  +0.537  +14.634 +0.681  +7.863  +0.687  +4.018  +0.718
R16 shift  ff     +7.325  +0.119  +7.189  +0.104  +17.992 +0.180  +11.375 +0.161  +8.634  +0.248
R17 func   ss     +0.266  +0.467  +0.457  +0.537  +2.227  +0.681  +2.346  +0.687  +0.125  +0.718
R17 func   ff     +4.097  +0.119  +3.677  +0.104  +7.254  +0.180  +5.504  +0.161  +6.668  +0.248
R17 shift  ss     +0.434  +0.467  +2.367  +0.537  +14.634 +0.681  +7.863  +0.687  +4.041  +0.718
R17 shift  ff     +7.333  +0.119  +7.189  +0.104  +17.992 +0.180  +11.375 +0.161  +8.633  +0.248
R21 func   ss     +0.245  +0.477  +0.456  +0.553  +2.329  +0.693  +2.399  +0.700  +0.253  +0.728
R21 func   ff     +4.074  +0.084  +3.738  +0.109  +7.297  +0.181  +5.514  +0.165  +6.683  +0.251
R21 shift  ss     +0.331  +0.479  +2.694  +0.553  +14.799 +0.693  +7.910  +0.700  +3.208  +0.728
R21 shift  ff     +7.292  +0.084  +7.312  +0.109  +18.055 +0.181  +11.390 +0.165  +8.359  +0.251
R22 func   ss     +0.240  +0.475  +0.450  +0.544  +2.340  +0.691  +2.334  +0.691  +0.237  +0.728
R22 func   ff     +4.075  +0.084  +3.737  +0.113  +7.298  +0.180  +5.500  +0.161  +6.683  +0.251
R22 shift  ss     +0.346  +0.478  +2.712  +0.544  +14.788 +0.691  +7.811  +0.691  +3.214  +0.728
R22 shift  ff     +7.293  +0.084  +7.311  +0.113  +18.052 +0.180  +11.359 +0.161  +8.361  +0.251
R23 func   ss     +0.240  +0.475  +0.450  +0.544  +2.340  +0.691  +2.334  +0.691  +0.237  +0.728
R23 func   ff     +4.075  +0.084  +3.737  +0.113  +7.298  +0.180  +5.500  +0.161  +6.683  +0.251
R23 shift  ss     +0.346  +0.478  +2.712  +0.544  +14.788 +0.691  +7.823  +0.691  +3.214  +0.728
R23 shift  ff     +7.293  +0.084  +7.311  +0.113  +18.052 +0.180  +11.363 +0.161  +8.361  +0.251
R24 func   ss     +0.273  +0.476  +0.481  +0.535  +2.369  +0.692  +2.343  +0.687  +0.251  +0.734
R24 func   ff     +4.088  +0.083  +3.729  +0.119  +7.308  +0.176  +5.506  +0.160  +6.665  +0.251
R24 shift  ss     +0.394  +0.476  +2.713  +0.535  +14.810 +0.692  +7.809  +0.687  +3.290  +0.734
R24 shift  ff     +7.312  +0.083  +7.308  +0.119  +18.060 +0.176  +11.358 +0.160  +8.384  +0.251
R33 func   ss     +0.123  +0.491  +0.388  +0.256  +2.416  +0.438  +1.269  +0.529  +0.221  +0.695
R33 func   ff     +3.985  +0.099  +3.468  +0.031  +7.220  +0.146  +5.188  +0.176  +6.630  +0.216
R33 shift  ss     +0.459  +0.491  +2.410  +0.256  +14.797 +0.715  +7.886  +0.752  +1.250  +0.695
R33 shift  ff     +7.328  +0.099  +7.237  +0.031  +18.063 +0.153  +11.354 +0.184  +7.694  +0.216
R34 func   ss     +0.124  +0.494  +0.388  +0.335  +2.417  +0.438  +1.283  +0.527  +0.226  +0.695
R34 func   ff     +3.985  +0.100  +3.472  +0.042  +7.220  +0.146  +5.192  +0.175  +6.630  +0.216
R34 shift  ss     +0.459  +0.494  +2.422  +0.335  +14.797 +0.715  +7.887  +0.752  +1.252  +0.695
R34 shift  ff     +7.327  +0.100  +7.242  +0.042  +18.063 +0.153  +11.355 +0.184  +7.693  +0.216
R42 func   ss     +0.259  +0.452  +0.389  +0.455  +3.778  +0.529  +1.501  +0.552  +0.388  +0.665
R42 func   ff     +4.035  +0.119  +3.437  +0.086  +7.745  +0.167  +5.272  +0.139  +6.746  +0.200
R42 shift  ss     +0.661  +0.591  +2.499  +0.455  +14.638 +0.641  +6.883  +0.621  +1.611  +0.665
R42 shift  ff     +7.375  +0.119  +7.275  +0.086  +18.001 +0.167  +10.985 +0.139  +7.570  +0.200
=== ====== ====== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
