full7: release run for three configurations, and the square derivative's second attempt
========================================================================================

`make signoff NUM_CORES=8 SIGNOFF_FLAGS="--release --record"` on a clean
checkout of commit d3fccfc, in an empty build folder, with the lock beside
the checkout, started at 13:49. The commit carries the square derivative's
second attempt (commit 102bedf: write data split by capture channel, branch
buffers for clock gates whose registers lie across a macro row, and macro
clock branches kept out of the closure stage's clock slew split) and an
empty signoff/pending, so that every configuration met the release bars.

.. image:: square2.png

The picture is the derivative's routed layout of this run, before its
closure stage (the base flow's final database). Data ways D0 to D3 stand in
one column against the east edge with their tag ways east of them, and the
BTB at the foot of the central band.

What the run gave
-----------------

- Every database of the base and the ECO revision came out identical by MD5
  to run full6's (table below). The shared-script changes for the derivative
  take no base path, as the README had said by reading.
- The base's and the ECO's sign-offs in the run stopped at once with
  `SIGNOFF ERROR: CI and releases compare figures with the record; write it
  in a run of your own`.
  `--record` cannot go with `--release`, so the flag was wrong, and the run
  gave no sign-off verdict. The base's sign-off commands were then run again
  with `--release` alone in the same checkout, on the same databases (below).
- The project's checks on the base and on the ECO revision ran in the run and
  passed, each also failing on its planted fault (base: scan shift through
  eight chains, reset X, utilization, idle ratio, slew window; ECO:
  utilization, idle ratio, scan shift through eight chains).
- The derivative routed with 0 violations, and read -0.163 ns at slow on
  sign-off's parasitics before its closure stage. The closure stage's routing
  did not converge (24 Metal5 shorts on one clock repeater's net for 64
  iterations, then 69 violations in its antenna round), and the run was
  stopped at 17:00. The derivative has no closure database and no sign-off
  from this run.

Time
----

========================================== ======== ===============================
step                                       end      notes
========================================== ======== ===============================
start                                      13:49
synthesis                                  13:49    1 minute
base: floorplan, placement, tree           13:59
base: global route                         14:04
base: detailed route with antenna rounds   15:10    66 minutes, beside the derivative
base: closure stage to its GDS             15:42
base: sign-off                             15:42    error at once (`--record`)
base: project checks with faults           15:49
ECO to its GDS (4 threads)                 16:46
ECO: sign-off and checks                   16:51    sign-off error at once
square: placement, tree                    13:59    seven threads
square: global route                       14:17
square: detailed route with antenna rounds 15:38    81 minutes
square: closure stage                      17:00    stopped, not converging
========================================== ======== ===============================

Base and ECO databases against full6
------------------------------------

====================== ================================== ========
database               MD5                                full6
====================== ================================== ========
placed (3_place.odb)   f8d438082297fae6f88f18a506a1ff6d   equal
tree (4_cts.odb)       9f39b87023e1b43558f7026071da732c   equal
routed (5_route.odb)   ee74c1bf32b44d7ad2e03897482ace12   equal
base 6_final.odb       ce3ed3e8675ed3576619ddcf7bc30acd   equal
closure 6_final.odb    0ac3690ce16986511012f656fc3868ee   equal
ECO 6_final.odb        82e3bfb89a97c259d5bf6aeefb878081   equal
====================== ================================== ========

Sign-off of the base and ECO revisions
--------------------------------------

The two sign-off commands of `make signoff`'s recipe, with `--release`
alone, in the same checkout on the run's databases, side by side (8 and 7
cores), from 17:00:

.. code-block:: text

   signoff run signoff/igloo_ifu.toml --release -D build=build/igloo_ifu --out build/signoff-full -j 8
   SIGNOFF PASS igloo_ifu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   (17:00:57 to 17:15:36; setup +0.0945 ns, hold +0.0790 ns, record 23 of 23 items)

   signoff run signoff/igloo_ifu_eco.toml --release -D build=build/igloo_ifu --out build/signoff-eco -j 7
   SIGNOFF PASS igloo_ifu_eco: 31 passed; not applicable: rebuilt, levels, faults
   (17:00:57 to 17:16:21; setup +0.0432 ns, hold +0.0556 ns, touched 0.594%, record 24 of 24 items)

Both matched the recorded figures of runs/signoff.csv (the record check), so
nothing was recorded again. The mutant draw left survivors 11, 15, 30 and 34
on both, the four that the README describes. These verdicts come from the
recipe's commands run by hand, not from one `make signoff`; the ECO's
sign-off ran with 7 cores instead of the recipe's 8, beside the base's.

The derivative's second attempt
-------------------------------

Stages, from the flow's own figures at slow (the derivative's flow on seven
threads). The placement is square1's (3_place MD5
9f3531771b4d03a2b9ca7fbd117ec68a); the tree and global route were also run
on their own from the same commit's scripts before the release run, and gave
the same tree database (18a5657de6fba0787057f1e2863e55c1). Their
global-route databases differ by MD5 (d2ab8bf0c65cfa0ab7f4df2a7ebb6949 in
this run, 9564bc20d3ae7a94e89bd6a8c59bc88c on its own), although the two logs
are equal line for line but for paths and run times, with the same slacks,
cell counts and congestion. The cause was not looked for; the base's
global-route stage is not kept among full6's sums, so it cannot be compared
there.

============================= ========= ========= ========== ======== ===============
stage                         WNS (ns)  TNS (ns)  worst hold overflow cell area (um2)
============================= ========= ========= ========== ======== ===============
placement                     +0.031    0.00      -0.214     not run  759,480
clock tree                    +0.004    0.00      +0.150     not run  900,359
global route                  -0.189    -0.63     +0.038     0        910,997
============================= ========= ========= ========== ======== ===============

(Cell area is the flow's design area less the nine macros' 869,214 um2.)

Write data. The split found all 64 write-data bits with one driver for the
four ways, took out 261 placement buffers and put in 128 channel buffers, two
per bit. After the tree, the worst write-data path to data way D2 read
+2.21 ns at slow on placement parasitics (run square1's failing path class).
Hold repair still put one delay cell at the write-data mux, ahead of the
split, on the bit shown in that report.

Tag compare clocks. Six gate branches were split off (four tag compare gates,
64 or 24 registers each, and one gate with 2 of its 79 registers across a
row). After the tree the branch registers were the latest clock pins of the
block, 3.12 ns at slow against a register mean of about 2.70 ns (placement
parasitics), so the branch buffer adds latency that sign-off's port skew
limit (0.5 ns with macros) leaves little room for.

Detailed routing. 17,713 violations at the first iteration, 0 after the
main route, then three antenna rounds, ending with 0 violations.

Closure stage. On sign-off's parasitics before the stage:

::

  before    slow  setup  -0.163 ns (TNS   -0.278)  hold   0.267 ns  slew and load violations 0
  before    fast  setup   2.302 ns (TNS    0.000)  hold   0.052 ns  slew and load violations 0
  clock slew: 6 repeaters; worst clock pin after the split 1.122 ns at slow (clkmacro_delay27749/A)
  repaired  slow  setup   0.165 ns (TNS    0.000)  hold   0.267 ns  slew and load violations 0
  repaired  fast  setup   2.302 ns (TNS    0.000)  hold   0.013 ns  slew and load violations 0

Its detailed routing then held 24 shorts from 64 iterations on, all on one
net, `clknet_2_0_0_clk_fetch_buffered27512_repeated31121`, against VDD and
VSS on Metal5 over data way D1 (x 868 to 1,025 um, y 1,334 to 1,479 um):

::

  violation type: Short
        srcs: net:VSS net:clknet_2_0_0_clk_fetch_buffered27512_repeated31121
        bbox = (867.7600, 1333.5600) - (867.9600, 1335.5600) on Layer Metal5

Cause, read from the database before that routing (the closure script run to
that point on its own, with a write of the database added): the fetch tree's
net `clknet_2_0_0_clk_fetch_buffered27512` is driven from (957, 779) um in
the central band and reaches the delay buffers in front of data ways D2 and
D3's clocks in the southern channel (942, 257 um) and tag compare gate
`_59216_` in the northern channel (1,076, 1,595 um), across two data rows.
The gate's clock pin read 0.534 ns at slow, so the stage put a repeater at
the midpoint, (1,021, 1,187) um in the band, for the gate alone. The new
net from the band to the northern channel crosses data way D1, where
Metal2 to Metal4 are blocked and Metal5 runs east-west between the macro
grid's straps; its guides crossed the macro, and the router's wrong-way
Metal5 jogs there shorted the straps. In the flow's own routing of the
derivative the same tree net reached the gate and the southern channel around
the data ways' west end, on Metal4 at x 540 to 554 um (its DEF wires,
y 328 to 655 um past D2 and y 1,303 to 1,541 um past D1), so the detour
exists, and only the closure stage's global route for the new net took the
way over the macro. Why the global route saw room for a north-south crossing
over D1 was not found.

What is next
------------

The third attempt, which has not been run:

- place a closure repeater on its loads' side of a macro row, where the
  straight way from the midpoint crosses a macro (the rule that the
  global-route hook already applies to clock buffers), and take the
  north-south routing resources over the macros out of the global route
  (region adjustments on the vertical layers), so that no guide crosses a
  data way;
- give the fetch tree's macro delay buffers in the southern channel and the
  northern tag compare gate separate branches, so that no tree net spans
  both channels (the split by macro row, now applied to the synthesized
  gates' loads, applied to the root gates' macro loads as well);
- start the tag compare branches earlier, or give them no extra buffer
  level, so that their registers stand nearer the mean.
