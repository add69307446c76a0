Runs
====

Each run of the block flow that reached placement or beyond is listed here,
failed ones too. Slack is the flow's own figure in ns, worst over the slow and
fast corners. Cell area counts standard cells without macros (869,214 um2 for
the nine SRAMs), and utilization counts cells and macros over the core. DRC is
the detailed router's count after its last iteration. The full1 row gives each
stage of that run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - worst hold
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - real1
     - before 7b16d21, uncommitted
     - placement, then a clock tree trial
     - -0.58
     - -43.74
     - -0.30
     - not run
     - not run
     - 665,932
     - 52.1%
   * - real3
     - f55d125 with uncommitted changes
     - placement
     - -0.07
     - -1.49
     - -0.38
     - not run
     - not run
     - 671,161
     - 49.8%
   * - full1
     - 96f5515
     - placement
     - -0.075
     - -0.29
     - -0.29
     - not run
     - not run
     - 744,822
     - 49.6%
   * - full1
     - 96f5515
     - clock tree
     - -0.481
     - -28.4
     - +0.050
     - not run
     - not run
     - 863,154
     - 53.2%
   * - full1
     - 96f5515
     - global route
     - -0.151
     - -0.27
     - +0.049
     - 0
     - not run
     - 880,229
     - 53.8%
   * - full1
     - 96f5515
     - GDS
     - -1.04
     - -20.8
     - -0.14
     - 0
     - 0
     - 880,381
     - 53.8%
   * - full2
     - 0123e50 (frozen RTL)
     - placement
     - +0.04
     - 0.00
     - not read
     - not run
     - not run
     - 745,937
     - 49%
   * - full2
     - 0123e50 (frozen RTL)
     - clock tree
     - -2.43
     - -73.9
     - not read
     - not run
     - not run
     - 860,303
     - 53%
   * - full3, first start
     - 08ab309 with the counters ungated
     - placement repair, stopped
     - -1.68
     - -230.5
     - not read
     - not run
     - not run
     - not read
     - not read
   * - full3
     - 08ab309
     - placement
     - +0.002
     - 0.00
     - -0.345
     - not run
     - not run
     - 761,899
     - 50%
   * - full3
     - 08ab309
     - clock tree
     - -0.000
     - -0.00
     - +0.150
     - not run
     - not run
     - 903,375
     - 54%
   * - full3
     - 08ab309
     - global route
     - -0.176
     - -0.18
     - +0.098
     - 0
     - not run
     - 907,205
     - 54%
   * - full3
     - 08ab309
     - GDS (sign-off)
     - -1.490
     - -7.65
     - met
     - 0
     - 0
     - 907,330
     - 54%
   * - eco2
     - 988bd84 on full1's database
     - ECO database and GDS
     - -1.597
     - -503.7
     - +0.010
     - not run
     - 0
     - not read
     - not read
   * - closure, first round
     - 17023e7, setup margin 0 (build/closure3)
     - closure database and GDS
     - -0.004
     - -0.004
     - +0.052
     - not run
     - 0
     - 907,951
     - 54%
   * - closure
     - bb076a0 on full3's database
     - closure database and GDS
     - +0.012
     - 0.00
     - +0.051
     - not run
     - 0
     - 907,975
     - 54%
   * - eco3
     - bb076a0 on full3's database, setup margin 0
     - ECO database and GDS
     - +0.008
     - 0.00
     - +0.022
     - not run
     - 0
     - not read
     - 54%
   * - full4
     - 85811c6, clean checkout
     - placement
     - +0.002
     - 0.00
     - -0.345
     - not run
     - not run
     - 761,899
     - 50%
   * - full4
     - 85811c6, clean checkout
     - clock tree
     - -0.000
     - -0.00
     - +0.150
     - not run
     - not run
     - 903,660
     - 54%
   * - full4
     - 85811c6, clean checkout
     - global route
     - -0.185
     - -0.35
     - +0.100
     - 0
     - not run
     - 907,646
     - 54%
   * - full4
     - 85811c6, clean checkout
     - routed (sign-off's parasitics)
     - -1.422
     - -119.0
     - +0.064
     - 0
     - 0
     - 907,755
     - 54%
   * - closure
     - 85811c6 on full4's database
     - closure database and GDS
     - -0.090
     - -0.196
     - +0.063
     - not run
     - 0
     - 908,292
     - 54%
   * - closure4
     - fd5c458 on full4's database
     - closure database and GDS
     - +0.095
     - 0.00
     - +0.079
     - not run
     - 0
     - 910,598
     - 54%
   * - eco4
     - 9865cf4 on closure4's database
     - ECO database and GDS
     - +0.043
     - 0.00
     - +0.056
     - not run
     - 0
     - 912,877
     - 54%
   * - full5
     - 8d3e4a4, clean checkout
     - base, closure and ECO databases and GDS, both sign-offs
     - +0.095 (base), +0.043 (ECO)
     - 0.00
     - +0.079 (base), +0.056 (ECO)
     - 0
     - 0
     - 910,598 (base), 912,877 (ECO)
     - 54%
   * - full6
     - 2959f73 and 7f901b5, clean checkout, release bars
     - base, closure and ECO databases and GDS, both release sign-offs
     - +0.095 (base), +0.043 (ECO)
     - 0.00
     - +0.079 (base), +0.056 (ECO)
     - 0
     - 0
     - 910,598 (base), 912,877 (ECO)
     - 54%
   * - square1
     - 0999375
     - square derivative, placement
     - +0.031
     - 0.00
     - -0.214
     - not run
     - not run
     - 759,480
     - 49.5%
   * - square1
     - 0999375
     - square derivative, clock tree
     - +0.003
     - 0.00
     - +0.150
     - not run
     - not run
     - 894,170
     - 53.6%
   * - square1
     - 0414e1e
     - square derivative, global route
     - -0.134
     - -0.66
     - -0.063
     - 0
     - not run
     - 907,074
     - 54.0%
   * - square1
     - 0414e1e
     - square derivative, closure database and GDS
     - -0.315
     - -0.56
     - +0.063
     - 0
     - 0
     - 911,927
     - 54%
   * - full7
     - d3fccfc, clean checkout, release bars
     - base, closure and ECO databases and GDS (equal to full6's by MD5), base and ECO release sign-offs run again by hand
     - +0.095 (base), +0.043 (ECO)
     - 0.00
     - +0.079 (base), +0.056 (ECO)
     - 0
     - 0
     - 910,598 (base), 912,877 (ECO)
     - 54%
   * - full7 (square2)
     - d3fccfc
     - square derivative, clock tree
     - +0.004
     - 0.00
     - +0.150
     - not run
     - not run
     - 900,359
     - 54%
   * - full7 (square2)
     - d3fccfc
     - square derivative, global route
     - -0.189
     - -0.63
     - +0.038
     - 0
     - not run
     - 910,997
     - 54%
   * - full7 (square2)
     - d3fccfc
     - square derivative, routed; closure stage stopped
     - -0.163
     - -0.28
     - +0.052
     - 0
     - 0 routed; closure 24 shorts
     - not read
     - 54%
   * - square3
     - f076fea
     - square derivative, closure database and GDS (on full7's routed database)
     - +0.101
     - 0.00
     - +0.048
     - 0
     - 0
     - 913,079
     - 54.18%
   * - full8
     - 4a0ce5c
     - release run: base and ECO to sign-off (databases as full6)
     - +0.095 / +0.043
     - 0.00
     - +0.079 / +0.056
     - 0
     - 0
     - 910,598 (base)
     - 54.16%
   * - full8
     - 4a0ce5c
     - square derivative, closure database, GDS and release sign-off
     - +0.076
     - 0.00
     - +0.048
     - 0
     - 0
     - 911,598
     - 54.14%
   * - full9
     - 57b0f87, c3d1141
     - release run: base and ECO to sign-off (databases as full8)
     - +0.095 / +0.043
     - 0.00
     - +0.079 / +0.056
     - 0
     - 0
     - 910,598 (base)
     - 54.16%
   * - full9
     - 57b0f87, c3d1141
     - square derivative to release sign-off (databases as full8)
     - +0.076
     - 0.00
     - +0.048
     - 0
     - 0
     - 911,598
     - 54.14%
   * - full10
     - 40c0447
     - release run: base and ECO to sign-off (databases as full9)
     - +0.095 / +0.043
     - 0.00
     - +0.079 / +0.056
     - 0
     - 0
     - 910,598 (base)
     - 54.16%
   * - full10
     - 40c0447
     - square derivative to release sign-off (databases as full9)
     - +0.076
     - 0.00
     - +0.048
     - 0
     - 0
     - 911,598
     - 54.14%
   * - full11
     - 23879d9
     - release run: base and ECO to sign-off (databases as full9)
     - +0.095 / +0.043
     - 0.00
     - +0.079 / +0.056
     - 0
     - 0
     - 910,598 (base)
     - 54.16%
   * - full11
     - 23879d9
     - square derivative to release sign-off (databases as full9)
     - +0.076
     - 0.00
     - +0.048
     - 0
     - 0
     - 911,598
     - 54.14%
   * - full12
     - 10a4ec2
     - release run repeated on a new machine: base and ECO to sign-off (databases as full11)
     - +0.095 / +0.043
     - 0.00
     - +0.079 / +0.056
     - 0
     - 0
     - 910,598 (base)
     - 54.16%
   * - full12
     - 10a4ec2
     - square derivative to release sign-off (databases as full11)
     - +0.076
     - 0.00
     - +0.048
     - 0
     - 0
     - 911,598
     - 54.14%
   * - full13
     - 2a677b0 (RTL of 2c3cf8c)
     - release run: base and ECO to sign-off
     - +0.169 / +0.044
     - 0.00
     - +0.028 / +0.050
     - 0
     - 0
     - 912,342 (base)
     - 54.21%
   * - full13
     - 2a677b0 (RTL of 2c3cf8c)
     - square derivative to release sign-off, failed on hold, port skew and record
     - +0.180
     - 0.00
     - -0.055
     - 0
     - 0
     - 917,081
     - 54.30%
   * - square4
     - 87bcf40
     - square derivative, last round and GDS (on full13's closure database)
     - +0.180
     - 0.00
     - +0.039
     - 0
     - 0
     - 916,733
     - 54.29%
   * - full14
     - 8d70592 (RTL of 2c3cf8c)
     - release run: base and ECO to sign-off (databases as full13)
     - +0.169 / +0.044
     - 0.00
     - +0.028 / +0.050
     - 0
     - 0
     - 912,342 (base)
     - 54.21%
   * - full14
     - 8d70592 (RTL of 2c3cf8c)
     - square derivative, last round, to release sign-off
     - +0.180
     - 0.00
     - +0.039
     - 0
     - 0
     - 916,733
     - 54.29%
   * - diodes1
     - 868f7b2 (RTL of 2c3cf8c)
     - base with macro diodes, global route
     - -0.030
     - -0.11
     - +0.099
     - 0
     - not run
     - not counted
     - not counted
   * - diodes1
     - 868f7b2 (RTL of 2c3cf8c)
     - base with macro diodes, GDS (no closure stage)
     - not run
     - not run
     - not run
     - 0
     - 0
     - 920,563
     - 54.46%
   * - diodes1
     - 868f7b2 (RTL of 2c3cf8c)
     - base with macro diodes, closure stage
     - +0.067
     - 0.00
     - +0.033
     - 0
     - 0
     - not counted
     - not counted
   * - full15
     - 00dd27a (RTL of 2c3cf8c)
     - release run: base and ECO, with macro diodes on fixed sites, to sign-off
     - +0.151 / +0.145
     - 0.00
     - +0.031 / +0.052
     - 0
     - 0
     - 925,117 (base)
     - 54.60%
   * - full15
     - 00dd27a (RTL of 2c3cf8c)
     - square derivative, global route stopped (GRT-0232)
     - not reached
     - not reached
     - not reached
     - congestion
     - not run
     - not run
     - not run

The real1 and real3 figures are the placement reports of those runs, and the
real1 WNS is before setup repair. The full1 clock tree row is the flow's
report after the tree, with area and utilization before the repair that follows
it, and its slack after that repair. The full1 GDS row is the flow's final
report on extracted parasitics with the flow's own constraints, which leave
`scan_en` and `test_mode` free. The sign-off figures for that layout are in the
record. The full3 rows to global route are the flow's stage hooks with
sign-off's capacitance scaling, and its GDS row is sign-off's. The eco2 row is
sign-off's slack on the ECO configuration, on full1's database. The closure
and eco3 rows are the ECO script's own figures after routing, on sign-off's
parasitics; for the closure and eco3 sign-off read the same (the records
give its verdicts). Hold for eco3 includes the revision's 60 ps. The full4 rows
to global route are the flow's stage hooks, its routed row the closure
script's reading before any repair, and the closure, closure4 and eco4 rows
the script's figures after routing, which sign-off matched on closure and
closure4. The full5 and full6 rows are sign-off's, on databases identical to
closure4's and eco4's. The square1 rows to global route are the flow's stage
hooks, and its last row is the closure script's figures after routing, which
sign-off matched in setup. The full7 base and ECO row is sign-off's with the
release bars on databases identical to full6's. The full7 square2 rows are
the flow's stage hooks, and the routed row the closure script's reading
before its repairs, on sign-off's parasitics; its placement is square1's. The
square3 row is sign-off's, in a run that failed only its port skew. The
full8 to full14 rows are their release sign-offs' figures. The square4 row
is sign-off's, in a run that recorded the derivative's figures. The diodes1
global-route row is the flow's stage hook, its GDS row the project's area
count, and its closure row the closure script's figures after routing, with
7 slew misses; none was signed off. The full15 base and ECO row is sign-off's
(the ECO's from its second sign-off), with the project check's
utilization.

Releases
--------

Each release is the commit whose README first states that release's
sign-off result. Every release run was `make signoff NUM_CORES=8` on a
clean checkout, in an empty build folder, from 1.1 on with
`SIGNOFF_FLAGS=--release` beside the lock. From full5 on, every release run
rebuilt the base's and the ECO's databases identical by MD5 to full4's,
closure4's and eco4's, and from full8 on the derivative's to full8's, except
the global-route databases, which differ between runs while the routed ones
are equal (the run records give each comparison), until release 1.5, whose
RTL change gives new databases; full14 rebuilt full13's up to the closure
stages identical by MD5.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - run
     - what changed
     - sign-off
   * - 1.0
     - ed3f53f
     - full5, on 8d3e4a4
     - the frozen RTL (commit 0123e50) through the base flow, the closure
       stage, the ECO and both sign-offs with the project checks in one
       command (3 h 24 min); views built and read back
     - not signed off: SIGNOFF OPEN in the run, on the mutant bar alone;
       with the release bars, applied afterwards from the project's
       checkout, SIGNOFF FAIL on the mutant bar alone (25 of 30 against 26),
       the base's other 29 checks and the ECO's other 30 passing
   * - 1.1
     - fc345e3
     - full6, on 2959f73, then 7f901b5
     - the resets run checks the configuration word's window after a ring
       reset alone, which catches a flag synchronizer without reset on its
       first stage; `SIGNOFF_FLAGS`; `make gds-compare`; a bench without
       per-cycle real variables (7f901b5)
     - SIGNOFF PASS: base 30, ECO 31 (mutants 26 of 30). The idle-ratio
       checks failed in the first invocation, on real variables in the
       activity dumps, and every project check passed in a second one after
       the bench fix, which rebuilt nothing
   * - 1.2
     - b66341a
     - full8, on 4a0ce5c
     - the square derivative, with its fourth change (its closure stage
       splits clock nets for register pins alone), in `make signoff`
     - SIGNOFF PASS: base 30, ECO 31, derivative 30, every project check
       passing in one invocation; mutant 35 survived the derivative's draw,
       since no bench program reached above 2 MB
   * - 1.3
     - 1783ce9
     - full9, on 57b0f87, then c3d1141
     - the bench's high address window (address bits 21 to 31), which
       catches mutant 35, and `make address-reach`
     - SIGNOFF PASS: base 30, ECO 31, derivative 30. The derivative's idle
       ratio and its fault run stopped in the power tool's VCD reader on a
       bench real; they passed in a second invocation after c3d1141, which
       drops the reals from the dumps
   * - 1.4
     - 9a95e21
     - full11, on 23879d9
     - the idle ratio judged at the slow corner with each corner's Liberty
       and SPEF; the three sign-offs run one after another
     - SIGNOFF PASS: base 30, ECO 31, derivative 30, every project check
       passing in one invocation (2 h 8 min); 27 of 30 mutants in each draw
   * - 1.5
     - 425c293
     - full13, on 2a677b0
     - the RTL of 2c3cf8c, which repairs four faults (ring invalidate,
       line buffer after WFI, replaced pointer write's wait, configuration
       word at a ring reset), with the bench's directed checks; the whole
       block laid out again with release 1.4's outline, pins and flow
     - base and ECO: SIGNOFF FAIL in the run on the record item alone (the
       excepted endpoints moved), then SIGNOFF PASS, 30 and 31, in
       sign-offs run again with the release bars on the same databases after
       c72c1bc recorded the new count; every project check passing.
       Derivative: SIGNOFF FAIL on hold (-0.055 ns), port skew (0.516 ns)
       and record, so not signed off on this RTL
   * - 1.6
     - 2f9abea
     - full14, on 8d70592
     - the square derivative's last round after its closure stage (the
       tree's redundant levels before its far-side clock branches removed,
       a delay cell on the routed layout's one hold miss); the derivative's
       figures recorded from run square4
     - SIGNOFF PASS: base 30, ECO 31, derivative 30, every project check
       passing in one invocation (3 h 9 min); 26 of 30 mutants in each draw
   * - 1.7
     - abef81d
     - full15, on 00dd27a, with the record commits 78db7b5, 2113818 and
       83f9b69
     - an antenna diode on a fixed site beside each SRAM input and each
       gate that an SRAM drives; the project's antenna check on each final
       GDS with the SRAMs' layouts
     - base: SIGNOFF PASS 30. ECO: SIGNOFF FAIL in the run on the record
       item alone (touched cells 0.643% against 0.588% recorded), then
       SIGNOFF PASS 31 in a sign-off run again with the release bars on the
       same databases after 83f9b69 recorded it. Every project check of
       both passing, the antenna check with three input port nets standing
       at 200.4 to 202.7. Derivative: global route stopped on congestion,
       so not laid out with the diodes and not signed off in this release

Run full12 repeated release 1.4's run on a new machine, on commit 10a4ec2
(documents changed only), and rebuilt every database equal to full11's by
MD5, again with SIGNOFF PASS on all three configurations and every project
check passing; its mutant draws gave 26 of 30, since the proof of mutant 34
did not finish there.

Records
-------

.. toctree::
   :maxdepth: 1

   full1
   full2
   eco1
   clock1
   full3
   eco2
   closure
   eco3
   full4
   closure4
   eco4
   full5
   full6
   square1
   full7
   square3
   full8
   full9
   full10
   full11
   full12
   full13
   square4
   full14
   diodes1
   full15
