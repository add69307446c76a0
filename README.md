# Igloo-IFU

Igloo-IFU is the way-predicted instruction fetch unit of a single-core RV32IMC
controller. It delivers one 8-byte packet per cycle to decode from a 16 KB
four-way instruction cache, predicts branches with a 256-entry BTB, a gshare
table and a return stack, and saves array energy with way pointers and a loop
filter with a 48-entry branch trace table. It is hardened as one flat block,
`igloo_ifu`, in IHP SG13G2 at 120 MHz, with nine SRAM macros, in two
revisions: the base, and an ECO revision for the automotive-grade stepping
with 60 ps of hold uncertainty and a 0.8 ns transition limit. A derivative,
`igloo_ifu_square`, lays out the same netlist in a square outline for chips
with a square slot.

![base revision's final layout, runs full5 and full6](runs/full5.png)

The picture is the base revision's final layout from run full5, whose
database run full6 rebuilt bit for bit (2,352.48 by 1,470.42 um). Data ways
sit on the north and south edges, tag ways and the BTB in the rows inside
them, and the next-fetch logic in the central band.

## Status

**Release 1.4** is the commit whose README first carries this paragraph. It
is **signed off** on all three configurations in one invocation. Run full11
(runs/full11.rst) was `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on
a clean checkout of commit 23879d9, beside the lock, in an empty build
folder. In 2 hours 8 minutes it built every database identical by MD5 to
full9's, ended SIGNOFF PASS for the base (30 checks passed), the ECO
revision (31) and the square derivative (30), and passed every project
check with its fault run in the same invocation. The idle-ratio check now
judges the bar at the slow corner with that corner's Liberty and SPEF:
3.90% for the base, 3.89% for the ECO and 3.64% for the derivative (3.77%,
3.76% and 3.51% at typical). The three sign-offs now run one after another,
and each mutant draw caught 27 of 30. Later commits change documents only.

**Release 1.3** is the commit whose README first carries this paragraph. It
is **signed off** on all three configurations. Run full9 (runs/full9.rst)
was `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean checkout
of commit 57b0f87, beside the lock, in an empty build folder. In 2 hours 34
minutes it built every database identical by MD5 to full8's and ended
SIGNOFF PASS for the base (30 checks passed), the ECO revision (31) and the
square derivative (30). Every project check passed except the derivative's
idle ratio and its fault run, which stopped in the power tool's VCD reader
on a bench variable (a real whose identifier begins with '#'). The check
now drops the bench's reals from its dumps (commit c3d1141), and a second
`make signoff` in the same checkout rebuilt nothing and passed all three
release sign-offs and every project check (base idle ratio 3.77%,
derivative 3.51%, both at the typical corner, at which the check then
judged the bar, as in full8). Since release 1.2 the bench has a high
address window, which the programs use to fetch, branch, call, loop and
compare tags with address bits 21 to 31 set, so mutant 35 is now caught.
Later commits change documents only.

**Release 1.2** was the commit whose README first carried the next
paragraph. It is **signed off** on all three configurations by one command: run full8
(runs/full8.rst) was `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on a
clean checkout of commit 4a0ce5c, beside the lock, in an empty build folder,
and it ended SIGNOFF PASS for the base (30 checks passed), the ECO revision
(31) and the square derivative (30), with every project check passing on
each. The base's and the ECO's databases in it are identical by MD5 to
full6's (release 1.1), so their layouts are unchanged. Later commits change
comments and documents only.

**Release 1.1** is the commit whose README first carried this section with
that number. It is **signed off** on both revisions: `signoff run --release`
ends SIGNOFF PASS for the base (30 checks passed) and for the ECO revision
(31 passed), and every project check passes on both. The RTL is frozen at
commit 0123e50, and the flow's inputs are those of release 1.0 (commit
ed3f53f), which had the same layout and was not signed off, for the mutant
bar alone.

The figures come from run full6 (runs/full6.rst). It began as `make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean checkout of commit 2959f73,
beside the lock, in an empty build folder. That one command built every
database in 3 hours 12 minutes, identical by MD5 to those of full5 (routed
base `ee74c1bf32b44d7ad2e03897482ace12`, closure
`0ac3690ce16986511012f656fc3868ee`, ECO
`82e3bfb89a97c259d5bf6aeefb878081`), and both release sign-offs in it ended
SIGNOFF PASS. Its idle-ratio check failed on both revisions, with its fault
run, because the new bench traced real values that change every cycle and
the power tool's VCD reader stopped on them. After the bench fix (commit
7f901b5) a second `make signoff` in the same checkout rebuilt nothing and ran
both revisions' release sign-offs and every project check again, and
everything passed. Release 1.2's run was the first one command to end with
SIGNOFF PASS on every configuration.

Every timing, electrical, layout and verification check of sign-off passes on
the base: setup and hold at all three corners in both modes, slew, load,
clock slew, fanout, DRC with the kit's main rules, LVS, antennas, routing,
equivalence with the frozen RTL, gate-level simulation, crossings, IR drop,
power, the outline goal, the lock, the record and the mutant bar (26 of 30,
20 of 20 in control logic). The ECO revision passes the same checks, and its
frozen items (logic, clock tree, pins, pin order, outline) show no change
against the base revision's final database. No item of either revision is left pending.

The mutant bar is met because the resets run now checks when the default
configuration word takes effect after a ring reset alone, a window that the
interface document now gives (the fifth `ring_clk` edge after the release,
then the third or fourth `clk` edge), at three phases of `ring_clk` against
`clk`. That catches the ring side's core-reset synchronizer without a reset on
its first stage, which sends the word one `ring_clk` period early.

The kit's extra DRC rules (`make signoff-extra-drc`), 862 rules with the
main ones, gave 0 markers on the base's final GDS (closure4, 112 minutes on
one core), on full4's routed GDS (110 minutes) and on the ECO revision's GDS
(eco4, 34 minutes with `EXTRA_DRC_JOBS=4`). `make gds-compare` found the base
and ECO GDS of full5 and full6 equal to closure4's and eco4's shape by shape,
so those results hold for them.

On the base's final database the project's checks pass: scan shift through
all eight chains, the reset X check, utilization with the hold-buffer share,
the idle ratio and the slew window (8 nets between 0.8 and 1.2 ns), each also
seen to fail on its bad input. On the ECO database utilization with the
hold-buffer share, the idle ratio and scan shift through all eight chains
pass. The reset X check reads the RTL, which the ECO leaves unchanged, and
the slew window is a base figure.

`make views` built both revisions' views from full5's databases, and
`make views-check` read them back in fresh sessions: LEF pins, Liberty arcs
at both corners (fast clock-to-output at a median of 0.43 times the slow
one), both netlists, and timing on the netlist with the views' SPEF and SDC,
which gives the sign-off slacks of each revision (doc/integration.rst). The
views were not built again from full6, whose databases equal full5's.

### Square derivative

`igloo_ifu_square` has its floorplan (doc/plan.rst, section Square
derivative, with review rows S1 to S8), its sign-off configuration, its
floorplan check and its place in `make signoff` and `make test`. It is
**signed off** in release 1.2 (above), after three attempts and a fourth
change, each read from the layout before the next (the plan's section
"Changes after the first layout"):

- square1 (runs/square1.rst, commits 0999375 and 0414e1e) routed clean but
  failed setup (-0.315 ns, write data to data way D2), the macro pins'
  transition, clock slew, port skew by 0.7 ps and one antenna.
- The second attempt (commit 102bedf, run full7) split the write data by
  capture channel and the tag compare gates' registers by macro row, and
  read -0.163 ns before its closure stage, whose routing then did not
  converge: a clock repeater's net crossed data way D1.
- The third attempt (commit f076fea, run square3, runs/square3.rst) gave the
  closure stage's global route no vertical room over the macros and put
  such repeaters on their loads' side. Its routing converged, and sign-off
  failed only the port skew at slow (0.675 ns on six tag compare registers),
  through two repeaters that the stage had put at clock buffer inputs.
- The fourth change (commit 4a0ce5c) splits a clock net in the closure
  stage for its register clock pins alone, as sign-off judges clock slew.
  It ran in release run full8.

The derivative's die is 1,860.00 by 1,859.76 um (3,459,154 um2, 1.0001:1).
CI runs its placement with the floorplan check, the planted faults and
signoff's early check.

In full8 the derivative's closure stage added 25 cells (19 repair and 5
setup buffers and one clock repeater) and 3 antenna diodes, touching 0.12%
of the base's cells, and its sign-off read
setup +0.076 ns at slow (+1.56 typical, +2.30 fast), hold +0.048 ns at fast,
clock slew 102.7 ps at typical, and port skew 0.450 ns at slow (0.5 ns
allowed), with LVS, DRC with the kit's main rules, antennas, IR drop
(0.056%), power (60.0 mW at typical, estimate), gate-level simulation,
equivalence, the mutant bar (26 of 30) and the record (23 of 23 figures
against runs/signoff.csv) passing. The derivative's record rows have since
been written again from that final closure database (MD5
2a13d3d19ced4d62d75b5690722c7add), by `signoff run
signoff/igloo_ifu_square.toml --record` in a run of its own, which ended
SIGNOFF PASS (29 checks). It started at commit 001feb5, and the loops and
alias programs changed to 077f95f's while it ran, which moves none of the
recorded figures (the bench's come from the workload, calls and pointers
runs). On the final database the project's checks pass: scan shift
through all eight chains, the reset X check, utilization with the
hold-buffer share, the idle ratio and the slew window, each also failing on
its bad input.

The same closure stage, run on its own on full7's routed derivative before
full8 ended (commit 4a0ce5c), gave a database identical by MD5 to full8's
(2a13d3d19ced4d62d75b5690722c7add). From that database `make square-views`
built the derivative's views and `make square-views-check` read them back
(VIEWS CHECK PASS: setup +0.076 ns at slow, hold +0.050 ns at fast, fast
clock-to-output at a median of 0.44 times the slow one), and the kit's extra
DRC rules (`make square-signoff-extra-drc EXTRA_DRC_VARIANT=closure
EXTRA_DRC_JOBS=4`) gave 0 markers on its GDS in 33 minutes. `make
gds-compare` found that GDS equal to full8's shape by shape, so both
results hold for the release.

## Targets and results

The base and ECO columns come from run full6 (commits 2959f73 and 7f901b5)
and its release sign-offs; runs full7 (commit d3fccfc), full8 (commit
4a0ce5c) and full9 (commits 57b0f87 and c3d1141) rebuilt the same databases
by MD5, and the release sign-offs of full8 and full9 gave the same
figures. Those databases equal runs full5's, closure4's
(base) and eco4's (ECO), whose records give the figures that sign-off does
not print, such as the clock insertion and the ECO's touched cells. The
square derivative's column comes from release run full8 (commit 4a0ce5c),
its release sign-off and its project checks, and full9 gave the same
figures on the same databases. runs/signoff.csv holds the recorded figures,
which every sign-off of full9 matched. The idle power row comes from
release run full11 (commit 23879d9), whose check judges the bar at the slow
corner with that corner's Liberty and SPEF and prints typical and fast
beside it (the integration notes give every corner and the macros). Bench figures come
from the frozen RTL (commit 0123e50) and hold on every configuration's
netlist.

| target | specification | base | ECO revision | square derivative |
|---|---|---|---|---|
| core clock, setup | 8.333 ns at 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | +0.095 ns at slow (+1.63 typical, +2.35 fast) | +0.043 ns at slow (+1.64 typical, +2.36 fast) | +0.076 ns at slow (+1.56 typical, +2.30 fast) |
| hold | base 0.04 ns, ECO 0.06 ns uncertainty | met, worst +0.079 ns at fast | met, worst +0.056 ns at fast | met, worst +0.048 ns at fast |
| maximum transition | base 1.2 ns, ECO 0.8 ns | no pin over | no pin over | no pin over (worst data way D0 `A_ADDR[0]`, 0.50 ns against its 0.595 ns at slow) |
| clock slew | 150 ps at typical | 113.9 ps worst register clock pin | 114.6 ps worst register clock pin | 102.7 ps worst register clock pin |
| clock insertion (`clk`, mean) | none stated | 2.42 ns slow, 1.55 typical, 1.06 fast; skew 0.48 ns | 2.42 ns slow, 1.55 typical, 1.06 fast; skew 0.48 ns (tree frozen) | 2.48 ns slow, 1.60 typical, 1.11 fast; skew 0.93 ns; port skew 0.450 ns at slow (0.5 allowed) |
| ECO size | at most 3% of cells touched | | 0.59%: 134 added (133 repair buffers, 1 hold buffer), 95 resized of which 56 moved; 8 antenna diodes not counted |  |
| throughput on sequential hits | one packet per cycle | 1000 packets per kcycle | the same netlist behaviour (gate-level runs pass) | the same netlist (gate-level runs pass) |
| predicted-taken BTB hit | one bubble | 1 | 1 | 1 |
| redirect to first packet on a hit | at most 5 cycles | 4 | 4 | 4 |
| stale way pointer | one replayed fetch | 2 cycles at decode | 2 | 2 |
| cell count | about 31,000 | 31,845 logic cells, 36,829 with buffers and ties at synthesis; 47,990 placed with tree, hold and repair | 48,132 placed | 47,922 placed |
| outline | 1.6:1 at 53% | die 2,352.48 by 1,470.42 um (1.600:1), core 2,293.92 by 1,432.62 um; 54.16% used | 54.23% used | die 1,860.00 by 1,859.76 um (1.0001:1, 3,459,154 um2), core 1,812.96 by 1,814.40 um; 54.14% used |
| static IR drop | 3% per rail, 2% kept by the block | 0.063% (0.76 mV) | 0.063% (0.76 mV) | 0.056% (0.67 mV) |
| DRC, LVS | no marker, every pin on its net | 0 markers (main rules), LVS clean | 0 markers (main rules), LVS clean | 0 markers (main and extra rules), LVS clean |
| power | none stated | 58.1 mW on the workload at typical (estimate: typical corner, zero-delay activity) | 58.2 mW (estimate, as for the base) | 60.0 mW (estimate, as for the base) |
| idle power | at most 15% of full load, at the slow corner | 3.90% at slow (1.63 mW in WFI, 0.064 mW of it leakage, against 41.7 mW on sequential hits); 3.77% at typical | 3.89% at slow (1.62 mW against 41.8 mW); 3.76% at typical | 3.64% at slow (1.56 mW against 42.9 mW); 3.51% at typical |
| hold buffers | under 8% of cell area | 3,060, 5.49% | 3,061, 5.47% | 2,937, 5.26% |
| scan | full scan, one chain group per clock | 8 chains shift on the final netlist (7 on `clk`, 1 on `ring_clk`) | 8 chains shift on the ECO netlist | 8 chains shift on the final netlist |
| mutants | 26 of 30 (85%), 14 of 20 in control | 26 and 27 of 30 in full9's two invocations, 20 of 20 in control | 27 and 26 of 30, 20 of 20 | 27 of 30 in both, 20 of 20 |
| coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | the same | the same |

## Using the repository

The project needs the machine's `signoff` command, which is the project's
sign-off tool, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and
the IHP SG13G2 kit in `$PDK_ROOT`. Nothing of the kit is copied into the
repository.

The test command is `make test`, which CI runs.

| command | what it does |
|---|---|
| `make test` | signoff's lock, design, bench, coverage and mutant checks, the model's tests, the four-state reset check, and for the base and the square derivative the flow through placement with the floorplan check, its planted faults and signoff's early constraint check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow by stage, in `build/igloo_ifu`, with a database after each stage |
| `make closure` | the routed base's last misses repaired on sign-off's parasitics by the ECO script with the base's constraints, and clock nets over the slew limit split by a repeater; the base revision's final database and GDS |
| `make eco`, `make eco-gds` | the ECO revision from the base's final (closure) database |
| `make signoff` | both revisions and the square derivative to GDS, the derivative beside the base on `SQUARE_CORES` (7) threads and the ECO beside the derivative's closure stage, then the three sign-offs one after another, each with the project's checks, so that no sign-off shares the machine; `SIGNOFF_FLAGS=--release` applies the release bars, which needs the lock beside the checkout; figures are recorded by `signoff run CONFIG --record` in a run of its own, since `--record` stops a release run with SIGNOFF ERROR |
| `make square-TARGET` | any target for the square derivative `igloo_ifu_square` (for example `square-place`, `square-closure`, `square-check-floorplan`, `square-views`), in `build/igloo_ifu_square` from the base's netlist; `make square-signoff-level` is its part of `make signoff` |
| `make views` | for each revision (`make square-views` for the derivative): GDS, abstract LEF, Liberty at slow and fast, netlists with and without supply pins, SPEF at slow and fast, SDC per mode, in `build/igloo_ifu/views` |
| `make views-check` | each revision's views read back in fresh sessions: LEF pins against the netlist, both Liberty views' arcs with the fast clock-to-output below the slow one, both netlists linked, and the netlist with each SPEF and SDC; `make views-check-fault` must fail on a fast view that holds the slow delays |
| `make signoff-extra-drc` | the kit's extra DRC rules on a revision's GDS (`EXTRA_DRC_VARIANT=closure` or `eco`) |
| `make gds-compare GDS_B=FILE` | a GDS against the base's final one (or `GDS_A`), shape by shape; `make gds-compare-fault` must fail on the base against the ECO |
| `make project-checks` | scan shift through every chain, the reset check, utilization and hold-buffer share, the idle ratio (judged at slow, typical and fast printed) and the slew window, each also on a bad input |
| `make address-reach` | the bench with toggle coverage over all twelve runs, and for each fetch address register the bits of 1 to 31 that never rose and fell (outside CI, about a minute) |
| `make clock-report` | insertion delay and skew by clock group, and hold buffers on macro inputs |
| `python3 model/ifu_model.py tests/cases/NAME` | the reference model on one of the bench's programs |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `igloo_ifu.sv` is the top |
| tb/ | the self-checking testbench |
| tests/cases/ | the bench's programs and the model's counters with their generator, and bad inputs for the project's own checks |
| model/ | the Python reference model and its tests |
| doc/ | the specification (plan.rst, interface.rst), integration notes and the design review |
| flow/ | synthesis, constraints by mode, floorplan, power grid, scan, clock, ECO and view scripts |
| signoff/ | the sign-off configurations and the locked limits |
| scripts/ | the project's own checks |
| runs/ | the table of runs, a record of each run that decided something, and runs/signoff.csv |

## Open items

No sign-off item is open: signoff/pending is empty. What remains:

- The mutant bar is met with little or no margin: 26 or 27 of 30 against
  26. Which mutants are drawn depends on the equivalence proofs, which
  decide mutants 10 and 34 in some runs and not in others. With the extended
  bench each draw left survivors 11, 15 and 30, and also 34 when its proof
  did not finish (26 of 30); where 34 was proved, 35 was drawn in its place
  and caught (27 of 30). Full9 gave 26 and 27 for the base, 27 and 26 for
  the ECO and 27 twice for the derivative; full10 and full11, with the
  sign-offs run one after another, gave 27 in all six draws.
- Sixteen of the 87 fetch address registers that the address reach
  measurement lists keep one or two of bits 4, 6 and 8 untoggled, each in
  single BTT entries (the plan's address reach table gives them and the
  reason). Every other register toggles every address bit it holds, bits 21
  to 31 included.

## Known weaknesses

- While the loop filter runs, the target of a taken branch predicted from a
  BTB entry reads the BTB even when it is trained, as do return targets and
  replays (the exceptions are listed in the interface specification's loop
  filter section). Predictions are unaffected. The reference model was run
  on the twelve bench programs with and without the first exception: reading
  the BTT at such trained targets would save 8 of 219,187 BTB reads (1 in
  loops, 6 in resets, 1 in wfi, none in the other nine).
- The bench compares all eight counters exactly with the model only in the
  calls and loops runs. The other runs inject stalls, resets, redirects or
  WFI windows that the model does not follow, and check counters by their
  rules.
- The bench cannot provoke the ring's busy status, and covers review finding
  R5 functionally, since a pending pointer write cannot be forced from the
  ports.
- The square derivative's port skew is 0.450 ns at slow against the 0.5 ns
  limit: the tag compare branch buffers added for it put six port
  registers in the southern channel about 0.45 ns after the registers'
  mean, and any closure change in their clock path takes the margin (two
  repeaters at buffer inputs took it to 0.675 ns in run square3). The
  closure stage therefore splits clock nets only for register pins, and
  leaves buffer and gate inputs up to the transition limit (the worst, a
  repeater input, read 0.72 ns at slow in its own view).
- In the square derivative, one fetch tree net still reaches from the
  southern capture channel to the northern one, routed round the data ways'
  west end. The root gates' macro loads were not split by row, so a later
  change on that net must keep its route off the macros (the closure stage
  gives the global route no vertical room over them).
- The idle ratio and the power figures take each corner's parasitics from
  one extraction with the kit's calibrated rules, with the capacitance
  scaled by 1.12 at slow and 0.88 at fast as sign-off scales it; resistance
  is not scaled. The kit's other rule files (minimum, nominal and maximum,
  generated with open-source tools and left commented out in the kit's own
  flow configuration) gave 2.5, 2.8 and 3.1 times the calibrated file's
  total capacitance on the base's routed layout (1,506, 1,690 and 1,881 pF
  against 602 pF), so they are not used. The activity comes from a
  zero-delay simulation, which leaves glitch power out, and the fast corner
  pairs the SRAMs' -55 C view with the cells' -40 C one, since the kit has
  no other.
- The scan shift simulation runs without delays, so it proves chain order,
  length and clocking, not shift timing.
- The tree step itself still builds clock nets over the slew limit (two in
  full4). The closure stage finds them by their slew on sign-off's parasitics
  and splits them, so the fix comes after routing and costs a round of hold
  repair (82 buffers in closure4).
- The closure's clock repair judges slew at slow in its own session, where a
  pin that meets 150 ps at typical reads up to 198 ps. Its threshold of
  0.21 ns rests on full4's two nets, and a net between the two readings
  would pass the repair and fail sign-off.
- The ECO estimates the nets that it changes from placement, with the
  capacitance raised by half, because guides kept in the closure database
  stopped the resizer's global-route estimates. In eco4 setup at slow read
  +0.032 ns before routing and +0.043 ns after, so the estimate was
  pessimistic there; it is not calibrated further.
- Up to four mutants survive the bench, and each changes no port behaviour
  that the specification fixes: an inverted test enable of the fetch clock
  gate (11), which keeps the fetch clock running in WFI and costs only
  power; lost resets of `wfi_level` (15), which the invalidate request that
  every core reset leaves overrides, and of the BTT valid bits (30), which
  the first clock edge inside reset clears while the gate is forced on; and
  `!f2_valid` ignored in `quiescent` (34), since a valid F2 in WFI always
  has F1 or the held address valid as well. Mutants 10 (the BTB's slot index
  without reset) and 34 are proved equivalent in some runs and survive in
  others when the proof does not finish. Mutant 35 (bit 27 of BTT entry 34's
  target stuck at 0 where the entry is placed) is caught by the loops run,
  whose redirect count reads 264 against the model's 261 at the end of its
  first pass.
- The bench's memory answers in the lowest and the highest 2 MB and in
  eleven 4 KB pages of tags one upper bit away from the high window (the
  plan's verification section gives the map). The address reach figures come
  from Verilator's toggle coverage, which miscounts signals wider than 64
  bits and sums a module's instances, so the measurement reads narrower
  wires and per-way arrays, and refuses a wider signal.
- The configuration window after a ring reset is resolved to one edge only
  because the bench holds decode until the sending edge and lags execute by
  eight cycles, so that a packet crosses decode in every cycle around it.
  Simulation has no metastability, so the window's late edge is allowed but
  never seen. The window after a core reset lies inside the reset walk and
  is checked only by its result (no packet after the reset runs on the
  defaults), and a falling counters enable bit is not checked to the cycle.
