# Igloo-IFU

Igloo-IFU is the way-predicted instruction fetch unit of a single-core RV32IMC
controller. It delivers one 8-byte packet per cycle to decode from a 16 KB
four-way instruction cache, predicts branches with a 256-entry BTB, a gshare
table and a return stack, and saves array energy with way pointers and a loop
filter with a 48-entry branch trace table. It is hardened as one flat block,
`igloo_ifu`, in IHP SG13G2 at 120 MHz, with nine SRAM macros, in two
revisions: the base, and an ECO revision for the automotive-grade stepping
with 60 ps of hold uncertainty and a 0.8 ns transition limit. A derivative,
`igloo_ifu_square`, lays out the same netlist in a square outline.

![base revision's final layout](runs/full5.png)

The base's final layout (2,352.48 by 1,470.42 um) from run full5's closure
database, which every release run since and the repeat full12 rebuilt
identical by MD5: data ways on the north and south edges, tag ways and the
BTB inside them, the next-fetch logic in the central band.

## Status

**Release 1.4** is commit 9a95e21, and it is **signed off** on all three
configurations. Its run, full11, was `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release` on a clean checkout of commit 23879d9 beside the
lock, in an empty build folder. In 2 hours 8 minutes it built every database
identical by MD5 to full9's, the global-route databases aside, ended SIGNOFF
PASS for the base (30 checks), the ECO revision (31) and the derivative (30),
and passed every project check, with the base's and the derivative's fault
runs, in the same invocation. Sign-off's checks span timing at three
corners in both modes, electrical limits, clocks, DRC, LVS, antennas, IR
drop, equivalence, gate-level simulation, crossings and mutants. Run full12
repeated the release run on a new machine, on commit 10a4ec2, with the same
databases, verdicts and figures except the mutant draws (26 of 30 against
27). Later commits change documents only; the runs index lists every
release and run.

## Targets and results

| target | specification | base | ECO revision | square derivative |
|---|---|---|---|---|
| core clock, setup | 8.333 ns at 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | +0.095 ns at slow (+1.63 typical, +2.35 fast) | +0.043 ns at slow (+1.64 typical, +2.36 fast) | +0.076 ns at slow (+1.56 typical, +2.30 fast) |
| hold | base 0.04 ns, ECO 0.06 ns uncertainty | +0.079 ns at fast | +0.056 ns at fast | +0.048 ns at fast |
| maximum transition | base 1.2 ns, ECO 0.8 ns | no pin over | no pin over | no pin over |
| clock slew | 150 ps at typical | 113.9 ps | 114.6 ps | 102.7 ps |
| clock insertion (`clk`, sign-off's mean) | none stated | 2.42 ns slow, 1.55 typical, 1.06 fast | as the base (tree frozen) | 2.48 ns slow, 1.60 typical, 1.11 fast; port skew 0.450 ns at slow (0.5 allowed) |
| ECO size | at most 3% of cells touched | | 0.59%: 134 added, 95 resized of which 56 moved; 8 antenna diodes not counted | |
| fetch behaviour | one packet per cycle on sequential hits; one bubble after a predicted-taken BTB hit; at most 5 cycles from a redirect to its first packet on a hit; one replayed fetch for a stale way pointer | 1000 packets per kcycle; 1 bubble; 4 cycles; 2 cycles at decode | same | same |
| cell count | about 31,000 | 31,845 logic cells (buffers and ties aside), 36,829 at synthesis; 47,990 placed | 48,132 placed | 47,922 placed |
| outline | 1.6:1 at 53% | die 2,352.48 by 1,470.42 um (1.600:1); 54.16% used | 54.23% used | die 1,860.00 by 1,859.76 um (1.0001:1); 54.14% used |
| static IR drop | 3% per rail, 2% kept by the block | 0.063% (0.76 mV) | 0.063% (0.76 mV) | 0.056% (0.67 mV) |
| DRC, LVS | no marker, every pin on its net | 0 markers (main and extra rules), LVS clean | 0 markers (main and extra rules), LVS clean | 0 markers (main and extra rules), LVS clean |
| power | none stated | 58.1 mW on the workload at typical (estimate) | 58.2 mW (estimate) | 60.0 mW (estimate) |
| idle power | at most 15% of full load, at the slow corner | 3.90% at slow (1.63 against 41.7 mW); 3.77% at typical | 3.89% at slow; 3.76% at typical | 3.64% at slow; 3.51% at typical |
| hold buffers | under 8% of cell area | 3,060, 5.49% | 3,061, 5.47% | 2,937, 5.26% |
| scan | full scan, one chain group per clock | 8 chains shift on the final netlist (7 on `clk`, 1 on `ring_clk`) | 8 chains shift | 8 chains shift |
| mutants | 26 of 30 (85%), 14 of 20 in control | 27 of 30 (26 in full12), 20 of 20 in control | the same | the same |
| coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | same | same |

Setup at slow, hold, the idle ratio and the mutant draws are full11's, as
are the recorded figures of runs/signoff.csv (cell area, synthesized cells,
power, the ECO's touched share, the bench's figures), which its record
check matched. Its full reports were not kept, so the other figures that
sign-off and the project checks print are read from full12's on the same
databases, and the placed cell counts were counted on them (standard cells
without fill, antenna diodes included). The ECO's added and resized cells
come from eco4, and the extra DRC rules from closure4, eco4 and the
derivative's closure stage run beside full8, each on a database equal by
MD5 to the release's. Power figures are estimates at the typical corner.
Bench figures come from the frozen RTL and hold on every configuration's
netlist.

### Square derivative

`igloo_ifu_square` is the base's netlist in a square die of 1,860.00 by
1,859.76 um (3,459,154 um2), with the memory port on the north edge, decode,
execute and the clock on the west, the ring on the east and test on the
south; its ports, clocks, modes and limits are the base's. It is signed off
in the same release run. Its closure stage added one clock repeater, 24
repair and setup buffers and 3 antenna diodes, touching 0.12% of the base's
cells (run full8). The plan's section "Changes after the first layout" and
the run records square1, full7, square3 and full8 give its four attempts.

## Using the repository

The project needs the machine's `signoff` command, which is the project's
sign-off tool, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and
the IHP SG13G2 kit in `$PDK_ROOT`. Nothing of the kit is copied into the
repository. The test command is `make test`, which CI runs.

| command | what it does |
|---|---|
| `make test` | signoff's lock, design, bench, coverage and mutant checks, the model's tests, the four-state reset check, and for the base and the derivative the flow through placement with the floorplan check, its planted faults and signoff's early constraint check |
| `make signoff` | the three layouts to GDS, then the three sign-offs one after another, each with the project's checks; `SIGNOFF_FLAGS=--release` applies the release bars beside the lock; figures are recorded by `signoff run CONFIG --record` in a run of its own |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `closure` | the base flow by stage, in `build/igloo_ifu`, with a database after each stage; `closure` repairs the routed base's last misses on sign-off's parasitics |
| `make eco`, `make eco-gds` | the ECO revision from the base's final (closure) database |
| `make square-TARGET` | any target for the derivative, in `build/igloo_ifu_square` |
| `make views`, `make views-check` | each revision's hand-off views (GDS, LEF, Liberty and SPEF at slow and fast, netlists, SDC per mode), and their read-back in fresh sessions |
| `make project-checks` | scan shift, the reset check, utilization and hold-buffer share, the idle ratio and the slew window, each also on a bad input, on the database that `FINAL_ODB` names (`make signoff` names the closure stage's, whose corner SPEF files the idle ratio needs); the reset check reads the RTL |
| `make signoff-extra-drc EXTRA_DRC_VARIANT=closure` (or `eco`) | the kit's extra DRC rules on a revision's final GDS |
| `make gds-compare GDS_B=FILE`, `make gds-compare-fault` | a GDS against the base's final one, shape by shape; the fault run must fail on the base against the ECO |
| `make address-reach`, `make clock-report` | address bits that the bench never toggles; insertion and skew by root gate, and hold buffers on macro inputs |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `igloo_ifu.sv` is the top |
| tb/ | the self-checking testbench |
| tests/cases/ | the bench's programs and the model's counters with their generator, and bad inputs for the project's checks |
| model/ | the Python reference model and its tests |
| doc/ | the specification (plan, interface), integration notes and design review |
| flow/ | synthesis, constraints by mode, floorplan, power grid, scan, clock, ECO and view scripts |
| signoff/ | the sign-off configurations and the locked limits |
| scripts/ | the project's own checks |
| runs/ | the tables of runs and releases, a record of each run that decided something, and the recorded figures |

## Open items

No sign-off item is open (signoff/pending is empty). What remains:

- The mutant bar is met with little margin: 27 of 30 against 26 in all six
  draws of full10 and full11, and 26 in the three of full12 and in CI on the
  present machine, where the proof of mutant 34 does not finish, so 34
  survives in place of 35 being drawn and caught.
- Sixteen of the 87 fetch address registers keep one or two of bits 4, 6 and
  8 untoggled in single BTT entries (the plan's section Address reach).
- The global-route databases differ by MD5 between release runs, while the
  routed databases made from them are equal. The base's guide file is equal, and
  the run record full9 traces the difference to the length of a stored list
  of object ids whose content was not identified.

## Known weaknesses

- Under the loop filter, return targets, targets predicted from BTB entries
  and replays read the BTB even when trained (the plan's section Loop filter).
- The bench checks counters exactly in two runs only and cannot provoke the
  ring's busy status or the configuration window's late edge, the scan shift
  check runs without delays, and up to four mutants survive, none changing
  specified port behaviour (the plan's section Limits of verification).
- The derivative's port skew leaves 50 ps, and one of its fetch tree nets
  routes round the data ways (the plan's section Changes after the first
  layout).
- Clock nets over the slew limit are split after routing by a threshold
  resting on two nets, and the ECO's wire estimate is not calibrated (the
  plan's sections Clock tree and ECO revision).
- The idle and standby power comes from zero-delay activity, resistance is
  not scaled per corner, and the fast corner pairs the SRAMs' -55 C view
  with the cells' -40 C one (the integration notes, sections Standby and
  active power and Hand-off views).
