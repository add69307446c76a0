full11: release run 1.4 for three configurations
================================================

`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean checkout of
commit 23879d9, in an empty build folder, with the lock beside the
checkout, started at 05:49. Against release 1.3 (run full9) the commit
changes no flow input. The idle-ratio check judges the 15% bar at the slow
corner (1.08 V, 125 C) and prints typical and fast beside it, each corner in
an OpenROAD session of its own with the kit's Liberty for the cells and the
SRAMs and the flow's SPEF of that corner (6_final_slow.spef,
6_final.spef, 6_final_fast.spef; the ECO's own set for the ECO). The recipe
builds the three layouts first and then runs the three sign-offs one after
another, each with its project checks, so that no sign-off shares the
machine (full10 gives the reason). Nothing else ran on the machine.

.. image:: full8.png

Every database of this run equals full8's by MD5, so the record shows the
picture drawn from full8's derivative closure database; none was drawn from
this run.

What the run gave
-----------------

The run ended at 07:57 with exit status 0, after 2 hours 8 minutes:

.. code-block:: text

   SIGNOFF PASS igloo_ifu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS igloo_ifu_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS igloo_ifu_square: 30 passed; not applicable: frozen, rebuilt, levels, faults
   record: 23 of 23, 24 of 24 and 23 of 23 items passed
   setup +0.094522, +0.043221, +0.076133 ns; hold +0.079046, +0.055629, +0.048484 ns

Every project check passed on each configuration in this one invocation:
for the base and the derivative scan shift, reset X, utilization, idle
ratio and slew window, each with its fault run failing on its bad input;
for the ECO utilization, idle ratio and scan shift. The idle ratio's fault
run (the WFI window replaced by a sequential one) failed as it must, on
100.00% at slow, on both configurations that run it. Before the run, on
full9's databases, the check was seen to fail on a missing Liberty file at
fast (in its version of commit 40c0447) and on missing slow and fast SPEF
files (in this commit's version).

Idle ratio
----------

Standard-cell power, WFI window against the sequential window, from the
check's output in this run:

================== ==================== ==================== ====================
corner             `igloo_ifu`          `igloo_ifu_eco`      `igloo_ifu_square`
================== ==================== ==================== ====================
slow, judged       3.90%                3.89%                3.64%
                   1.628 / 41.74 mW     1.624 / 41.76 mW     1.563 / 42.92 mW
typical            3.77%                3.76%                3.51%
                   1.945 / 51.64 mW     1.940 / 51.66 mW     1.868 / 53.23 mW
fast               3.77%                3.76%                3.51%
                   2.385 / 63.30 mW     2.380 / 63.33 mW     2.295 / 65.45 mW
================== ==================== ==================== ====================

Leakage of the standard cells is 0.064 mW in WFI at slow (0.062 mW in the
sequential window), 0.014 at typical and 0.030 at fast, on every
configuration. The integration notes give the macros and the totals.

Mutant draws
------------

Each draw caught 27 of 30 mutants and 20 of 20 control mutants. The proof of
mutant 34 finished in all three, so 35 was drawn and the loops run caught
it; the survivors were 11, 15 and 30 in each, and 10, 17, 19 and 34 were
proved equivalent. With full10 that makes six draws in a row at 27, all
with the sign-offs run alone on the machine.

Databases
---------

====================== ================================== ============
database               MD5                                against full9
====================== ================================== ============
synthesized netlist    88e6b70e48572a3b1600018457516a57   equal
base placed            f8d438082297fae6f88f18a506a1ff6d   equal
base tree              9f39b87023e1b43558f7026071da732c   equal
base routed            ee74c1bf32b44d7ad2e03897482ace12   equal
base 6_final.odb       ce3ed3e8675ed3576619ddcf7bc30acd   equal
base closure           0ac3690ce16986511012f656fc3868ee   equal
ECO 6_final.odb        82e3bfb89a97c259d5bf6aeefb878081   equal
square placed          9f3531771b4d03a2b9ca7fbd117ec68a   equal
square tree            18a5657de6fba0787057f1e2863e55c1   equal
square routed          662b4cfe31680f583610ac6715c3c9ea   equal
square 6_final.odb     a20a37141e2add23fb80845bdf7635e0   equal
square closure         2a13d3d19ced4d62d75b5690722c7add   equal
====================== ================================== ============

The global-route databases differ again (base efd5a18f, derivative
f43ad9af), while the base's route.guide equals full9's (e573703a). The
three GDS files differ by MD5, and a record-by-record comparison that skips
the time stamps of the library and of each structure finds them equal to
full9's.

Time
----

========================================== ========
step                                       end
========================================== ========
start                                      05:49
synthesis                                  05:49
base: placement, tree, global route        05:53, 05:55, 05:58
base: detailed route                       06:25
square: placement, tree, global route      05:53, 05:55, 06:05
square: detailed route                     06:42
base: closure database                     06:46
ECO to its GDS (4 threads)                 07:15
square: closure stage to its GDS           07:16
base: closure GDS                          07:16
base: sign-off                             07:24
ECO: sign-off                              07:38
square: sign-off                           07:51
end, after the derivative's checks         07:57
========================================== ========

CI (`.ci/run` from a clean clone with an empty HOME) passed, 6 of 6 steps,
in 519 s on commit 9a95e21, the record's first commit, with the machine
otherwise idle.
