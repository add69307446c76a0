full10: release run with the idle-ratio check at three corners, nominal RC
==========================================================================

`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean checkout of
commit 40c0447, in an empty build folder, with the lock beside the
checkout, started at 03:25. The commit carries two changes against release
1.3's inputs, neither of them a flow input:

- the idle-ratio check judges the 15% bar at the slow corner and prints
  typical and fast beside it, each corner in an OpenROAD session of its own
  with the kit's Liberty for the cells and the SRAMs; at this commit every
  corner read the nominal SPEF;
- `make signoff` builds the three layouts first (the base to its closure
  stage and the ECO on four threads, beside the derivative's flow on seven)
  and then runs the three sign-offs one after another, each with its
  project checks, so that no sign-off shares the machine with the other
  chain's work.

Beside it ran only the idle-ratio check on full9's databases: two runs of
two threads side by side at 03:26 and 03:27, during synthesis and
placement, and four runs of two threads one after another from 05:20 to
05:24, during the ECO's sign-off.

.. image:: full8.png

Every database of this run equals full8's by MD5, so the record shows the
picture drawn from full8's derivative closure database; none was drawn from
this run.

What the run gave
-----------------

The run ended at 05:43 with exit status 0, after 2 hours 18 minutes:

.. code-block:: text

   SIGNOFF PASS igloo_ifu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS igloo_ifu_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS igloo_ifu_square: 30 passed; not applicable: frozen, rebuilt, levels, faults
   record: 23 of 23, 24 of 24 and 23 of 23 items passed
   setup +0.094522, +0.043221, +0.076133 ns; hold +0.079046, +0.055629, +0.048484 ns

Every project check passed on each configuration in this one invocation,
and each fault run failed on its bad input as it must (base and derivative:
scan shift, reset X, utilization, idle ratio and slew window; the ECO runs
utilization, idle ratio and scan shift without faults).

Every database equals full9's by MD5 (synthesized netlist 88e6b70e, base
placed f8d43808, tree 9f39b870, routed ee74c1bf, 6_final ce3ed3e8, closure
0ac3690c, ECO 82e3bfb8; derivative placed 9f353177, tree 18a5657d, routed
662b4cfe, 6_final a20a3714, closure 2a13d3d1). The global-route databases
differ again (base 864a495a, derivative 5ad8db21) while their route.guide
files equal full9's. The three GDS files differ from full9's by MD5, and a
record-by-record comparison that skips the time stamps of the library and
of each structure finds them equal.

Each draw caught 27 of 30 mutants and 20 of 20 control mutants. The proof of
mutant 34 finished in all three draws, so 35 was drawn and the loops run
caught it; the survivors were 11, 15 and 30 in each.

The idle ratio with nominal RC
------------------------------

============ =================== =================== ===================
corner       `igloo_ifu`         `igloo_ifu_eco`     `igloo_ifu_square`
============ =================== =================== ===================
slow, judged 3.86%               3.85%               3.61%
typical      3.77%               3.76%               3.51%
fast         3.81%               3.79%               3.54%
============ =================== =================== ===================

These figures read the nominal SPEF at every corner (the ECO's check
extracted its routed wires at nominal RC). The flow writes slow and fast
copies of each final SPEF with the capacitance scaled as sign-off scales it
(6_final_slow.spef and 6_final_fast.spef, from the closure stage and the
ECO), so the check was changed after this run to read those at their
corners (commit c35e693), and release 1.4 was run again with it (run
full11). On full9's databases the corrected check reads 3.90% for the base
at slow, so the corner's capacitance adds 0.04 points.

Time
----

========================================== ========
step                                       end
========================================== ========
start                                      03:25
synthesis                                  03:26
base: placement, tree, global route        03:30, 03:32, 03:37
base: detailed route                       04:13
square: placement, tree, global route      03:29, 03:32, 03:51
square: detailed route                     04:35
base: closure database                     04:36
ECO to its GDS (4 threads)                 05:04
square: closure stage to its GDS           05:06
base: closure GDS                          05:07
base: sign-off                             05:13
base: project checks with faults           05:17
ECO: sign-off                              05:24
ECO: project checks                        05:27
square: sign-off                           05:37
square: project checks with faults         05:43
========================================== ========

The base's closure GDS was streamed only when the base's sign-off step
asked for it, after the other layouts, since the ECO needs the closure
database and not its GDS; that cost about a minute.
