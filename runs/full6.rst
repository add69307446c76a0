full6: release run with the release bars
========================================

`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean checkout of
commit 2959f73, in an empty build folder, with the lock beside the checkout,
so that both revisions' sign-offs applied the release bars and compared the
lock. The commit carries the bench that checks the configuration window after
a ring reset. The RTL and the flow's inputs are those of full5. Release 1.1
comes from this run.

.. image:: full5.png

The picture is full5's. The same script on this run's closure database wrote
a byte-identical file, so it is not kept twice.

Time
----

========================================== ======== ==========
step                                       end      minutes
========================================== ======== ==========
start                                      02:00
synthesis and floorplan                    02:02    2
placement                                  02:09    7
clock tree                                 02:14    5
global route                               02:20    6
detailed route with antenna rounds         03:09    49
fill, final report, GDS                    03:12    3
closure stage to its GDS                   03:41    29
base release sign-off (8 cores)            03:56    15
project checks on the base, with faults    04:04    8
ECO to its GDS (4 threads)                 04:48    44
ECO release sign-off and checks            05:13    25
========================================== ======== ==========

Same layout as full5
--------------------

Every database came out identical by MD5 to full5's, and so to full4's,
closure4's and eco4's where full5 equalled those:

====================== ==================================
database               MD5
====================== ==================================
placed (3_place.odb)   f8d438082297fae6f88f18a506a1ff6d
tree (4_cts.odb)       9f39b87023e1b43558f7026071da732c
routed (5_route.odb)   ee74c1bf32b44d7ad2e03897482ace12
base 6_final.odb       ce3ed3e8675ed3576619ddcf7bc30acd
closure 6_final.odb    0ac3690ce16986511012f656fc3868ee
ECO 6_final.odb        82e3bfb89a97c259d5bf6aeefb878081
====================== ==================================

The GDS files differ from earlier ones in their header dates only.
`make gds-compare` (commit 8abfeb2) found the closure and ECO GDS equal to
closure4's and eco4's shape by shape, and its fault run, the base against the
ECO, failed as it must. The kit's extra DRC rules gave 0 markers on those
files, so they were not run again.

Sign-off in the first invocation
--------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 31 s
   PASS  gatesim      24 of 24 items passed, 494 s
   PASS  mutants      2 of 2 items passed, 884 s
           note: survivor 10 (all): rtl/ifu_btb.sv:141: u_core.u_btb.slot_index is never reset
           note: survivor 11 (all): ... test_enable inverted at pin SCE of u_gate_fetch.u_cell
           note: survivor 15 (all): rtl/ifu_power_control.sv:25: u_power.wfi_level is never reset
           note: survivor 30 (all): rtl/ifu_loop_filter.sv:316: u_core.u_loop_filter.entry_valid is never reset
   PASS  record       23 of 23 items passed, 0 s
   figures: ... power_mw=58.136 ... setup_slack_ns=0.094522 hold_slack_ns=0.079046 ...
   SIGNOFF PASS igloo_ifu: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 328 s
   PASS  mutants      2 of 2 items passed, 827 s
           note: survivor 34 (all): rtl/ifu_core.sv:755: '!f2_valid' stuck at 1, in the logic of u_core.quiescent
   PASS  record       24 of 24 items passed, 0 s
   figures: ... power_mw=58.152 ... setup_slack_ns=0.043221 hold_slack_ns=0.055629 ... touched_cells_pct=0.59377
   SIGNOFF PASS igloo_ifu_eco: 31 passed; not applicable: rebuilt, levels, faults

The mutant draws differed between the two revisions, as in full5. In the
base's, the proof of mutant 10 did not finish, so 10 survived and 34 was not
drawn. In the ECO's, 10 was proved equivalent and 34 survived. Both caught 26
of 30, and 20 of 20 in control logic. Mutant 20, the core-reset
synchronizer's first stage without reset, was caught by the resets run in
both.

Both record items matched runs/signoff.csv, so the record was not written
again.

Project checks in the first invocation
--------------------------------------

Scan shift (8 chains, 0 of 200 bits wrong in each), the reset X check,
utilization (54.16%, 3,060 hold buffers, 5.49%; ECO 54.23%, 3,061, 5.47%) and
the slew window (8 nets between 0.8 and 1.2 ns) passed, each fault run
failing as it must. The idle-ratio check failed on both revisions, and its
fault run on the base, with:

.. code-block:: text

   6_final.odb, extracted parasitics from 6_final.spef
   Error: idle_power.tcl, 54 stoll

The new bench kept the time of the last `clk` edge and the measured period in
module-level reals, written on every edge. Verilator traces them into the
activity dumps, and the power tool's VCD reader stops on changing real
values. The design and its netlist had nothing to do with it. Commit 7f901b5
keeps those times inside the checking task and the `ring_clk` stretch as an
integer in ps, with the same three windows and verdicts.

Second invocation
-----------------

The checkout was fast-forwarded to 7f901b5, which changes only the bench, the
plan, and the project's layout comparison, none of them an input of the flow,
and `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` was run again in it at
05:43. It rebuilt nothing and ran both release sign-offs and every project
check on the same databases.

It ended at 06:28 with exit status 0 (45 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 763 s
           note: survivor 10 (all): rtl/ifu_btb.sv:141: u_core.u_btb.slot_index is never reset
           note: survivor 11 (all): ... test_enable inverted at pin SCE of u_gate_fetch.u_cell
           note: survivor 15 (all): rtl/ifu_power_control.sv:25: u_power.wfi_level is never reset
           note: survivor 30 (all): rtl/ifu_loop_filter.sv:316: u_core.u_loop_filter.entry_valid is never reset
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS igloo_ifu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   checks: 6 passed, 0 failed
   SIGNOFF PASS igloo_ifu_eco: 31 passed; not applicable: rebuilt, levels, faults

The project checks passed on the base (scan shift, reset X, utilization, idle
ratio, slew window, and each fault run) and on the ECO (utilization 54.23%
with 3,061 hold buffers at 5.47%, idle ratio, scan shift through all eight
chains). The idle ratios equal full5's:

========= ========================= ========================= =========
revision  standard cells in WFI     sequential window         ratio
========= ========================= ========================= =========
base      1.945 mW                  51.640 mW                 3.77%
ECO       1.940 mW                  51.663 mW                 3.76%
========= ========================= ========================= =========

In this invocation both revisions' mutant draws left 10, 11, 15 and 30 alive,
26 of 30 caught.

Not done
--------

- No single command from a clean checkout has run with the fixed bench.
- The views were not built again, since the databases equal full5's, whose
  views passed the read-back.
