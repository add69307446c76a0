full8: release run 1.2 for three configurations
================================================

`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean checkout of
commit 4a0ce5c, in an empty build folder, with the lock beside the checkout,
started at 19:22. The commit carries the square derivative's fourth change
(its closure stage splits a clock net for register clock pins alone), the
derivative's recorded figures in runs/signoff.csv (commit 37d32b2, from run
square3) and an empty signoff/pending. The base ran on eight threads and the
derivative beside it on seven, as the recipe pins them; the closure stages
and the ECO on four.

.. image:: full8.png

The derivative's final layout from this run (its closure database): data
ways in one column against the east edge with their tag ways beside them,
the BTB at the foot of the central band, the decode strip on the west.

What the run gave
-----------------

========================= ======================================================== =================
configuration             sign-off with `--release`                                project checks
========================= ======================================================== =================
`igloo_ifu`               SIGNOFF PASS, 30 passed; setup +0.0945 ns, hold +0.0790   pass, with faults
`igloo_ifu_eco`           SIGNOFF PASS, 31 passed; setup +0.0432 ns, hold +0.0556   pass
`igloo_ifu_square`        SIGNOFF PASS, 30 passed; setup +0.0761 ns, hold +0.0485   pass, with faults
========================= ======================================================== =================

Not applicable in each: frozen (base and derivative), rebuilt, levels and
faults. The ECO revision's checks in the run are utilization with the
hold-buffer share (3,061 hold buffers, 5.47%), the idle ratio (3.76%) and
scan shift through eight chains; the base's and the derivative's are scan
shift, reset X, utilization, the idle ratio and the slew window, each with
its planted fault. Every record check matched runs/signoff.csv (23 of 23 items for the
base and the derivative). The mutant draws left survivors 11, 15, 30 and 34
on the base and 11, 15, 30 and 35 on the derivative (below).

Time
----

========================================== ======== ===============================
step                                       end      notes
========================================== ======== ===============================
start                                      19:22
synthesis                                  19:22    under a minute
base: placement                            19:31
base: tree                                 19:38
base: global route                         19:46
base: detailed route with antenna rounds   20:34    48 minutes, beside the derivative
base: closure stage to its GDS             21:06
base: sign-off                             21:20
base: project checks with faults           21:29
ECO to its GDS (4 threads)                 22:08    39 minutes
ECO: sign-off and checks                   22:20
square: placement                          19:30    seven threads
square: tree                               19:37
square: global route                       20:02
square: detailed route with antenna rounds 21:02    60 minutes
square: closure stage to its GDS           21:56    4 threads
square: sign-off                           22:08
square: project checks with faults         22:17
end of the run                             22:20    2 hours 58 minutes, exit status 0
========================================== ======== ===============================

A closure stage of the derivative on its own (below) ran at low priority
beside the run from 19:13 to 20:48 (it began before the run, from the same flow files), and its sign-off, views and extra DRC
after it, so the run's stages shared the cores with them.

Databases
---------

====================== ================================== ============================
database               MD5                                against
====================== ================================== ============================
base placed            f8d438082297fae6f88f18a506a1ff6d   full6: equal
base tree              9f39b87023e1b43558f7026071da732c   full6: equal
base routed            ee74c1bf32b44d7ad2e03897482ace12   full6: equal
base 6_final.odb       ce3ed3e8675ed3576619ddcf7bc30acd   full6: equal
base closure           0ac3690ce16986511012f656fc3868ee   full6: equal
ECO 6_final.odb        82e3bfb89a97c259d5bf6aeefb878081   full6: equal
square placed          9f3531771b4d03a2b9ca7fbd117ec68a   square1, full7: equal
square tree            18a5657de6fba0787057f1e2863e55c1   full7: equal
square routed          662b4cfe31680f583610ac6715c3c9ea   full7: equal
square 6_final.odb     a20a37141e2add23fb80845bdf7635e0   full7: equal
square closure         2a13d3d19ced4d62d75b5690722c7add   the stage on its own: equal
====================== ================================== ============================

The base's and the derivative's global-route databases (5_1_grt.odb) differ
by MD5 from full7's (base bf29a65d against ab6a9ba0, derivative e6ae9d06
against d2ab8bf0), while the routed databases made from them are equal. The
same held between full7 and the derivative's stage run on its own before it.
So the global-route file differs between checkouts by something that routing
does not read; what it is was not looked for.

The derivative
--------------

Its closure stage put one clock repeater (for `capture_ways[0]_reg`, the
register that read 210.6 ps of clock slew at typical before the stage), 19
repair and 5 setup buffers and 3 antenna diodes, resized 18 cells and
touched 0.12% of the base's cells. Its detailed route went 1,220, 736, 718,
10, 5, 5 and 0 violations, with antenna rounds ending at 0. From its
release sign-off:

.. code-block:: text

   setup +0.0761 ns at slow (+1.558 typical, +2.304 fast); hold +0.0485 ns at fast
   port_skew/func/slow_1p08V_125C/clk: 0.45013 ns (at most 0.5),
     u_core.u_tag_compare.data_entry[2]_reg/CLK at 2.935, mean 2.485; 0 of 730 port registers over
   slew/func/typ_1p20V_25C: 102.68 ps (at most 150); 0 of 7063 pins over
   electrical: 0 pins over; worst slew u_core.g_way[0].u_data.u_macro/A_ADDR[0] 0.5014 ns (at most 0.5952)
   ir 0.056% (0.67 mV); power 60.0 mW (typical, estimate); drc 0 with the kit's main rules; lvs clean
   SIGNOFF PASS igloo_ifu_square: 30 passed; not applicable: frozen, rebuilt, levels, faults

Project checks on its final database: scan shift through all eight chains,
the reset X check, utilization (54.14% used; 2,937 hold buffers, 5.26% of
the cell area), the idle ratio (3.51%) and the slew window (6 nets between
0.8 and 1.2 ns), each also failing on its bad
input.

The mutant draw of the derivative's sign-off held mutant 35 where the
base's held 34, and 35 survived: bit 27 of a loop filter entry's target
stuck at 0 where the entry is placed (`rtl/ifu_loop_filter.sv` line 347).
The bench's memory answers with DECERR from 2 MB up, so no branch target of
any bench program has address bit 27 set, and no test of it exists. It is
listed in the README.

The derivative's stage on its own
---------------------------------

Before the run reached it, the derivative's closure stage was run on its own
with the flow files of commit 4a0ce5c, on full7's routed derivative (the input by MD5 of full8's
stage), and gave the same database. On that database, before full8 ended:

- `signoff run signoff/igloo_ifu_square.toml` without `--release`: SIGNOFF
  PASS, 30 passed, the record 23 of 23 against the rows of commit 37d32b2;
- `make square-views` and `make square-views-check`: VIEWS CHECK PASS (417
  signal pins; 204 setup, 202 hold and 191 clock-to-output arcs at each
  corner; fast clock-to-output at a median of 0.44 times the slow one;
  setup +0.076 ns at slow and hold +0.050 ns at fast on the views);
- `make square-signoff-extra-drc EXTRA_DRC_VARIANT=closure
  EXTRA_DRC_JOBS=4`: drc passed, 0 markers with the kit's extra rules, in
  1,997 s;
- `make gds-compare` of its GDS against full8's: GDS COMPARE PASS, the
  layouts are equal.

The derivative's record rows, afterwards
----------------------------------------

After this run the derivative's rows in runs/signoff.csv were written again
from its final closure database (MD5 2a13d3d19ced4d62d75b5690722c7add) by
`signoff run signoff/igloo_ifu_square.toml --record` in a run of its own,
which ended SIGNOFF PASS (29 checks) with setup +0.0761 ns, where the third
attempt's rows had given +0.1010. It started at commit 001feb5, and the
loops and alias programs changed to those of 077f95f while it ran, which
moves none of the recorded figures (the bench's come from the workload,
calls and pointers runs). Until then the rows were the third attempt's
(commit 37d32b2), against which this run's record matched 23 of 23 items.
