full5: release run from a clean checkout
========================================

`make signoff NUM_CORES=8` on a clean checkout of commit 8d3e4a4, in an
empty build folder. The one command took the frozen RTL through synthesis,
the base flow, the closure stage and the base's whole sign-off with the
project's checks, then the ECO revision to its GDS, its whole sign-off and
its checks. It is the release run, and the README's figures come from it.

.. image:: full5.png

The picture is the base revision's final (closure) database of this run.

Time
----

========================================== ======== ==========
step                                       end      minutes
========================================== ======== ==========
start                                      16:20
synthesis                                  16:27    7
floorplan and placement                    16:35    7
clock tree                                 16:40    5
global route                               16:45    5
detailed route with antenna rounds         17:37    53
fill, final report, GDS                    17:40    3
closure stage to its GDS                   18:07    27
base sign-off (8 cores)                    18:23    16
project checks on the base, with faults    18:36    13
ECO to its GDS (4 threads)                 19:18    42
ECO sign-off and checks                    19:44    25
========================================== ======== ==========

Same layout as full4, closure4 and eco4
---------------------------------------

The flow's inputs of 8d3e4a4 equal those of full4 (85811c6), and its ECO
script, which the closure stage runs too, is eco4's (9865cf4). closure4 ran
the script of fd5c458, whose later changes add the ECO revision's placement
estimates and rerouting of resized cells. At a pinned eight threads for the
flow and four for the closure and the ECO, the databases came out identical,
compared by MD5 against the earlier runs' files:

=================================== =========================================
database                            against
=================================== =========================================
placed, after the tree              full4: identical
global route                        full4: differs in the file, the same
                                    slacks (-0.185 ns setup, +0.100 ns hold,
                                    -0.35 ns TNS)
routed (5_route.odb)                full4: identical
closure 6_final.odb                 closure4: identical
ECO 6_final.odb                     eco4: identical
=================================== =========================================

The global-route database differs in its bytes and not in what follows from
it. Every figure of closure4 and eco4 (the extra DRC rules, the views, the
idle ratios) therefore holds for this run's files as well.

Sign-off
--------

The base's whole sign-off inside `make signoff` (build/signoff-full):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 144 s
   PASS  gatesim      24 of 24 items passed, 487 s
   PASS  rtl          6 of 6 items passed, 906 s
   PASS  lvs          12 of 12 items passed, 929 s
   PASS  drc          3 of 3 items passed, 959 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN igloo_ifu (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

The lock item is not applicable there because the clean checkout stood in a
folder with no lock beside it. The release bars were then applied to the
same database from the project's checkout, where the lock is compared:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   FAIL  mutants      1 of 2 items passed, 1325 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 2 set aside)
   figures: ... setup_slack_ns=0.094522 hold_slack_ns=0.079046 ... power_mw=58.136 ...
   SIGNOFF FAIL igloo_ifu (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   SIGNOFF OPEN igloo_ifu_eco (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults

and with the release bars, from the project's checkout:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   FAIL  mutants      1 of 2 items passed, 1463 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 2 set aside)
   figures: ... setup_slack_ns=0.043221 hold_slack_ns=0.055629 ... touched_cells_pct=0.59377
   SIGNOFF FAIL igloo_ifu_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The ECO configuration's limits are the project's own file, since the lock
holds only the base's, and the lock item says so. Both record items matched
runs/signoff.csv, written from the closure4 and eco4 sign-offs, so the
record was not written again.

Project checks
--------------

On the base's final database, inside `make signoff`: scan shift through all
eight chains, the reset X check, utilization, the idle ratio and the slew
window passed, and each failed on its bad input (FAULT FOUND for each).
On the ECO database: utilization 54.23% with 3,061 hold buffers (5.47% of
cell area), the idle ratio 3.76% (standard cells, 1.94 mW in WFI against
51.7 mW in the sequential window, where the macros add 16.1 mW), and scan shift through
all eight chains (1,005, 1,000, 1,001, 1,000, 1,001, 1,001 and 1,001 flops
on `clk`, 54 on `ring_clk`, 0 of 200 bits wrong in each).

The views of both revisions were built from this run's databases with
`make views` and read back with `make views-check` (commit 9c40158, which
adds the read-back). Both revisions passed, with the same lines as the
views of closure4 and eco4 (doc/integration.rst), and the Liberty, LEF and
SDC views are byte for byte those files.

Not done
--------

- The kit's extra DRC rules were not run again on this run's GDS. The
  databases equal closure4's and eco4's, on whose GDS they gave 0 markers.
- The release is not signed off: the mutant bar stays open on both
  revisions (25 of 30 against 26).
