full12: release run 1.4 repeated on a new machine
=================================================

`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean checkout of
commit 10a4ec2, in an empty build folder, with the lock beside the
checkout, started at 14:38. The commit changes no flow input against
release 1.4's run full11 (commit 23879d9); the commits between them change
documents only. The machine was new: the build folders of full11 and of
every earlier run were gone, and its operating system was Debian 13. CI
(`.ci/run` from a clean clone with an empty HOME) ran beside the run's
first 13 minutes and passed, 6 of 6 steps, in 762 s.

.. image:: full5.png

The layout picture script wrote files byte-identical to full5.png and
full8.png from this run's base and derivative closure databases, so the
record shows full5's.

What the run gave
-----------------

The run ended at 17:49 with exit status 0, after 3 hours 10 minutes:

.. code-block:: text

   SIGNOFF PASS igloo_ifu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS igloo_ifu_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS igloo_ifu_square: 30 passed; not applicable: frozen, rebuilt, levels, faults
   record: 23 of 23, 24 of 24 and 23 of 23 items passed

Every project check passed on each configuration in this one invocation,
with the same figures as full11: for the base and the derivative scan shift
(8 chains), reset X, utilization, idle ratio and slew window, each with its
fault run failing on its bad input; for the ECO utilization, idle ratio
and scan shift.

From the three sign-off reports:

================================ ==================== ==================== ====================
figure                           `igloo_ifu`          `igloo_ifu_eco`      `igloo_ifu_square`
================================ ==================== ==================== ====================
setup, slow / typical / fast     +0.0945 / +1.635 /   +0.0432 / +1.637 /   +0.0761 / +1.558 /
                                 +2.355 ns            +2.356 ns            +2.304 ns
hold at fast                     +0.0791 ns           +0.0556 ns           +0.0485 ns
worst transition at slow         0.509 ns (0.595)     0.739 ns (0.8)       0.501 ns (0.595)
clock slew at typical            113.93 ps            114.64 ps            102.68 ps
`clk` mean, slow / typ / fast    2.418 / 1.550 /      2.416 / 1.549 /      2.485 / 1.601 /
                                 1.062 ns             1.061 ns             1.106 ns
port skew at slow                0.216 ns             0.217 ns             0.450 ns
static IR drop, worse rail       0.063% (0.76 mV)     0.063% (0.76 mV)     0.056% (0.67 mV)
DRC (590 rules), LVS             0 markers, clean     0 markers, clean     0 markers, clean
power at typical (estimate)      58.14 mW             58.15 mW             60.01 mW
cells, buffers and ties aside    31,845               31,845               31,845
coverage, lines / branches       99.58% / 99.22%      99.58% / 99.22%      99.58% / 99.22%
mutants, all / control           26 of 30 / 20 of 20  26 of 30 / 20 of 20  26 of 30 / 20 of 20
================================ ==================== ==================== ====================

The transition limits in brackets are the worst pin's own (a macro input's
0.595 ns, or the ECO's 0.8 ns). From the project checks: utilization
54.16%, 54.23% and 54.14%; hold buffers 3,060 (5.49%), 3,061 (5.47%) and
2,937 (5.26%); slew window 8 nets for the base and 6 for the derivative;
idle ratio at slow 3.90%, 3.89% and 3.64% (typical and fast 3.77%, 3.76%
and 3.51%), with the same microwatt figures as full11.

After the run, the final databases were read in OpenROAD and their
instances counted, leaving out the fill cells and the nine macros: 47,990
standard cells for the base, 48,132 for the ECO and 47,922 for the
derivative, antenna diodes included (124, 132 and 95). These equal the
placed counts that the README had carried since closure4, eco4 and full8.

Mutant draws
------------

Each draw caught 26 of 30 mutants, which meets the bar of 85% with no
margin, and 20 of 20 control mutants. Mutants 10, 17 and 19 were proved
equivalent, and the proof of mutant 34 did not finish in any of the three,
so 34 was drawn and survived beside 11, 15 and 30, and 35 was not drawn.
In full10 and full11, on the earlier machine, 34 was proved in all six
draws and each gave 27. CI's draw on this machine gave 26 with the same
survivors. The mutant step took 633, 829 and 779 s in the three sign-offs.

Databases
---------

====================== ================================== ============
database               MD5                                against full11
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

The global-route databases differ again (base 25b513f2, derivative
e05b3ee2). The GDS files were not compared with full11's, whose files
were gone with the earlier machine; they are streamed from databases equal
to full11's.

Time
----

========================================== ========
step                                       end
========================================== ========
start                                      14:38
synthesis                                  14:39
base: placement, tree, global route        14:49, 14:53, 14:58
base: detailed route                       15:36
square: placement, tree, global route      14:48, 14:53, 15:12
square: detailed route                     15:59
base: closure database                     16:01
ECO database and GDS                       16:36, 16:37
square: closure database and GDS           16:39, 16:40
base: closure GDS                          16:40
base: sign-off                             16:52
ECO: sign-off                              17:19
end, after the derivative's checks         17:49
========================================== ========

Every step took longer than in full11 (2 h 8 min in all). CI shared the
machine for the first 13 minutes, and the rest of the difference was not
traced.

CI (`.ci/run` from a clean clone with an empty HOME) passed, 6 of 6 steps,
in 377 s on commit 8c31e51, with the machine otherwise idle.
