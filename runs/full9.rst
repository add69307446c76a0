full9: release run 1.3 for three configurations
================================================

`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean checkout of
commit 57b0f87, in an empty build folder, with the lock beside the checkout,
started at 23:37. The commit carries the extended bench (the high address
window, its programs and the address reach measurement), the derivative's
record rows from its final closure database and an empty signoff/pending.
The flow's inputs are those of full8, so every database should equal
full8's. The base ran on eight threads and the derivative beside it on
seven, the closure stages and the ECO on four, and nothing else ran on the
machine.

.. image:: full8.png

The picture drawn from this run's derivative closure database is
byte-identical to full8's (MD5 563d5bbb), so the record shows that file.

What the run gave
-----------------

================== ======================================================= ==================================================
configuration      sign-off with `--release`                               project checks
================== ======================================================= ==================================================
`igloo_ifu`        SIGNOFF PASS, 30 passed; setup +0.0945 ns, hold +0.0790 pass, with faults
`igloo_ifu_eco`    SIGNOFF PASS, 31 passed; setup +0.0432 ns, hold +0.0556 pass
`igloo_ifu_square` SIGNOFF PASS, 30 passed; setup +0.0761 ns, hold +0.0485 idle ratio and its fault run failed, the rest pass
================== ======================================================= ==================================================

Every record check matched runs/signoff.csv (23 of 23 items for the base and
the derivative, 24 of 24 for the ECO). Timing, power and the derivative's
clocks read as in full8:

.. code-block:: text

   igloo_ifu        setup +0.094522 ns at slow, hold +0.079046 ns; power 58.1 mW (typical, estimate)
   igloo_ifu_eco    setup +0.043221 ns at slow, hold +0.055629 ns; power 58.2 mW
   igloo_ifu_square setup +0.076133 ns at slow, hold +0.048484 ns; power 60.0 mW
   port_skew/func/slow_1p08V_125C/clk: 0.45013 ns (at most 0.5); 0 of 730 port registers over
   slew/func/typ_1p20V_25C: 102.68 ps (at most 150); 0 of 7063 pins over
   drop/VDD 0.055667 % (at most 3)

The run ended with exit status 2 at 02:10, because the derivative's
idle-ratio check and its fault run failed with "the power analysis stopped".
Every other project check passed on each configuration (the base's scan
shift, reset X, utilization, idle ratio 3.77% and slew window 8 nets, each
with its fault; the ECO's utilization 54.23% with 3,061 hold buffers at
5.47%, idle ratio 3.76% and scan shift through eight chains; the
derivative's scan shift, reset X, utilization and slew window, each with its
fault).

The idle-ratio failure
----------------------

The power analysis stopped in `read_vcd` with the message `stoll`. Reading
truncated copies of the sequential window's dump found the line that stops
it: `r8.333 #")`, the value of the bench's `period_ns`, a real variable
whose identifier begins with '#'. OpenSTA's VCD reader takes such a token
for a time stamp. Verilator gives identifiers in declaration order, and the
extended bench's new variables moved `period_ns` onto that identifier in
the derivative's netlist dump and not in the base's. The bench's real
variables lie outside the design, so the check now drops them from each
dump before the power analysis reads it (commit c3d1141). On this run's
databases the filtered check reads 3.77% for the base and 3.51% for the
derivative, as in full8.

Second invocation
-----------------

After the fix, `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` ran again
in the same checkout at commit c3d1141 from 02:19. It rebuilt nothing,
since the fix touches no flow input, and ran the three release sign-offs
and every project check again.

It ended at 02:41 with exit status 0:

.. code-block:: text

   SIGNOFF PASS igloo_ifu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS igloo_ifu_square: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS igloo_ifu_eco: 31 passed; not applicable: rebuilt, levels, faults
   base:   idle ratio 3.77%, slew window 8 nets, hold buffers 5.49%, each check with its fault
   square: idle ratio 3.51%, slew window 6 nets, hold buffers 5.26%, each check with its fault
   ECO:    idle ratio 3.76%, hold buffers 3,061 (5.47%), scan shift through eight chains

Slack, record and the derivative's clock figures were those of the first
invocation. So every configuration passed its release sign-off in one
`make signoff` from a clean checkout, and its project checks in the same
checkout after a fix to one of them. A single clean run with the fixed
check has not been made.

Mutant draws
------------

========================= ============ ============ ==========================================
configuration             invocation   caught       survivors
========================= ============ ============ ==========================================
`igloo_ifu`               first        26 of 30     11, 15, 30 and 34 (35 not drawn)
`igloo_ifu_eco`           first        27 of 30     11, 15 and 30 (34 proved, 35 caught by loops)
`igloo_ifu_square`        first        27 of 30     11, 15 and 30 (34 proved, 35 caught by loops)
`igloo_ifu`               second       27 of 30     11, 15 and 30 (34 proved, 35 caught by loops)
`igloo_ifu_eco`           second       26 of 30     11, 15, 30 and 34 (35 not drawn)
`igloo_ifu_square`        second       27 of 30     11, 15 and 30 (34 proved, 35 caught by loops)
========================= ============ ============ ==========================================

Each draw caught 20 of 20 control mutants. Mutant 10 was proved equivalent
in every draw. Whether 34 is proved decides whether 35 is drawn, and the
proof finished in some draws and not in others. Where 35 was drawn the
loops run caught it on its exact redirect count.

Time
----

========================================== ======== ===============================
step                                       end      notes
========================================== ======== ===============================
start                                      23:37
synthesis                                  23:37    under a minute
base: placement                            23:44
base: tree                                 23:48
base: global route                         23:53
base: detailed route with antenna rounds   00:49    beside the derivative
base: closure stage to its GDS             01:16
base: sign-off                             01:26
ECO to its GDS (4 threads)                 01:58
ECO: sign-off and checks                   02:10
square: placement                          23:43    seven threads
square: tree                               23:48
square: global route                       00:04
square: detailed route with antenna rounds 01:14
square: closure stage to its GDS           01:49    4 threads
square: sign-off                           01:57
end of the run                             02:10    2 hours 34 minutes, exit status 2
========================================== ======== ===============================

CI (`.ci/run` from a clean clone with an empty HOME) took 535 s on commit
57b0f87, before the run, and 351 s on commit 1783ce9, the record's first
commit, with the machine otherwise idle, against its aim of about 20
minutes. Both passed (6 of 6 steps).

Databases
---------

====================== ================================== ============================
database               MD5                                against full8
====================== ================================== ============================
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
====================== ================================== ============================

The global-route databases (5_1_grt.odb) differ again, base 9cd3d549
against full8's bf29a65d and derivative e5a0dd70 against e6ae9d06, while
the guide file that detailed routing reads (route.guide, e573703a for the
base) is equal to full8's. Between full7's and full8's base databases
every net's guides are equal in content and order (dumped from both with
OpenROAD), as are the instances and the global router's marker counts. The
files of full7 and full8 differ in the length of one stored list of object
ids (1,318 against 1,317 entries), and those of full8 and this run in
another (3,829 against 3,830). What the lists hold was not identified.
