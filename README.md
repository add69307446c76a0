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

![base revision's final layout](runs/full13.png)

The base's final layout (2,352.48 by 1,470.42 um) from run full13's closure
database: data ways on the north and south edges, tag ways and the BTB inside
them, the next-fetch logic in the central band.

## Status

**Release 1.6** is commit 2f9abea, whose documents first stated it, and
later commits change documents only. Its run,
full14, was `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean
checkout of commit 8d70592 beside the lock, in an empty build folder. It
lays out the RTL frozen at commit 2c3cf8c, which repairs four faults of
release 1.4: a ring invalidate that stopped fetch, an errored line served
from the line buffer after a redirect in WFI, a replaced way pointer write
that never came due in a short loop, and a configuration word that a ring
reset could change while the core loaded it. The bench checks each repair
directly.

- The **base**, the **ECO revision** and the **square derivative** are
  **signed off**: SIGNOFF PASS with 30, 31 and 30 checks in that one
  invocation, and every project check passed with its fault run.
- The derivative's final database is a last round after its closure stage:
  it removes the tree's two redundant levels in front of each far-side clock
  branch (port skew 0.516 ns before, 0.327 ns after, 0.5 allowed) and puts a
  delay cell on the routed layout's one hold miss (-0.055 ns before, +0.039
  ns after at fast). Its recorded figures come from run square4, the same
  round on full13's closure database, routed identically.

Every flow script runs on the new layout; no ECO patch or metal change of an
earlier layout is left to apply. The runs index lists every release and run.

## Targets and results

| target | specification | base | ECO revision | square derivative |
|---|---|---|---|---|
| core clock, setup | 8.333 ns at 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | +0.169 ns at slow (+1.56 typical, +2.33 fast) | +0.044 ns at slow (+1.56 typical, +2.33 fast) | +0.180 ns at slow (+1.67 typical, +2.37 fast) |
| hold | base 0.04 ns, ECO 0.06 ns uncertainty | +0.028 ns at fast | +0.050 ns at fast | +0.039 ns at fast |
| maximum transition | base 1.2 ns, ECO 0.8 ns | no pin over (worst 0.480 ns, a macro input's 0.595 ns limit) | no pin over (worst 0.711 ns of 0.8) | no pin over |
| clock slew | 150 ps at typical | 113.8 ps | 111.1 ps | 140.2 ps |
| clock insertion (`clk`, sign-off's mean) | none stated | 2.34 ns slow, 1.50 typical, 1.03 fast; port skew 0.156 ns at slow | 2.34 ns slow, 1.50 typical, 1.03 fast | 2.48 ns slow, 1.59 typical, 1.10 fast; port skew 0.327 ns at slow |
| ECO size | at most 3% of cells touched | | 0.59%: 155 added, 54 resized, 38 resized and moved; 1 antenna diode not counted | |
| fetch behaviour | one packet per cycle on sequential hits; one bubble after a predicted-taken BTB hit; at most 5 cycles from a redirect to its first packet on a hit; one replayed fetch for a stale way pointer | 1000 packets per kcycle; 1 bubble; 4 cycles, 5 in the three cases that the interface names; 2 cycles at decode | same | same |
| cell count | about 31,000 | 32,106 logic cells (buffers and ties aside), 37,115 at synthesis; 48,488 placed | 48,644 placed | 48,955 placed |
| outline | 1.6:1 at 53% | die 2,352.48 by 1,470.42 um (1.600:1); 54.21% used | 54.28% used | die 1,860.00 by 1,859.76 um (1.0001:1); 54.29% used |
| static IR drop | 3% per rail, 2% kept by the block | 0.071% (0.85 mV) | 0.071% (0.85 mV) | 0.062% (0.74 mV) |
| DRC, LVS | no marker, every pin on its net | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |
| power | none stated | 58.0 mW on the workload at typical (estimate) | 58.0 mW (estimate) | 60.7 mW (estimate) |
| idle power | at most 15% of full load, at the slow corner | 4.18% at slow (1.74 against 41.7 mW); 4.06% at typical | 4.18% at slow | 3.54% at slow |
| hold buffers | under 8% of cell area | 2,971, 5.32% | 2,976, 5.31% | 2,877, 5.12% |
| scan | full scan, one chain group per clock | 8 chains shift on the final netlist: 7 on `clk` of 1,000 to 1,005 flops, 1 on `ring_clk` of 54 | 8 chains shift | 8 chains shift (1,000 to 1,006 flops on `clk`) |
| mutants | 26 of 30 (85%), 14 of 20 in control | 26 of 30, 20 of 20 in control | the same | the same |
| coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | same | same |

Every figure comes from run full14 (commit 8d70592): its sign-off reports,
its project checks, and for the ECO's touched cells the ECO log of full13,
whose databases full14 rebuilt identical by MD5. Placed counts are sign-off's
(standard cells without fill). The extra DRC rules were not run on these
databases. Power figures are estimates at the typical corner. Bench figures
come from the frozen RTL and hold on every configuration's netlist.

### Square derivative

`igloo_ifu_square` is the base's netlist in a square die of 1,860.00 by
1,859.76 um (3,459,154 um2), with the memory port on the north edge, decode,
execute and the clock on the west, the ring on the east and test on the
south; its ports, clocks, modes and limits are the base's. Its closure stage
added 55 cells and 1 antenna diode, and its last round (`flow/eco/round.tcl`)
removed 8 clock buffers and added 1 delay cell, routing 6 nets again (runs
full13, square4 and full14). The plan's section "Changes after the first
layout" gives its changes, and the run records square1, full7, square3,
full8, full13, square4 and full14 its attempts.

![square derivative's final layout](runs/square4.png)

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
| `make square-TARGET` | any target for the derivative, in `build/igloo_ifu_square`; `make square-final-layout` builds its final database, the last round after its closure stage |
| `make views`, `make views-check` | each revision's hand-off views (GDS, LEF, Liberty and SPEF at slow and fast, netlists, SDC per mode), and their read-back in fresh sessions |
| `make project-checks` | scan shift, the reset check, utilization and hold-buffer share, the idle ratio and the slew window, each also on a bad input, on the database that `FINAL_ODB` names (`make signoff` names the final database, the closure stage's or the derivative's last round's, whose corner SPEF files the idle ratio needs); the reset check reads the RTL |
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

- The mutant bar is met with little margin: 26 of 30 against 26 in every
  draw on this machine, where the proof of mutant 34 does not finish, so 34
  survives in place of 35 being drawn and caught.
- Sixteen of the 87 fetch address registers keep one or two of bits 4, 6 and
  8 untoggled in single BTT entries (the plan's section Address reach;
  `make address-reach` on this bench gives the same count).
- The kit's extra DRC rules were not run on full14's databases (112 minutes
  each on release 1.4's). The views of all three configurations were built
  and read back (integration notes, section Hand-off views).

## Known weaknesses

- Under the loop filter, return targets, targets predicted from BTB entries
  and replays read the BTB even when trained (the plan's section Loop filter).
- The bench checks counters exactly in two runs only and cannot provoke the
  ring's busy status or the configuration window's late edge, the scan shift
  check runs without delays, and up to four mutants survive, none changing
  specified port behaviour (the plan's section Limits of verification).
- One of the derivative's fetch tree nets routes round the data ways (the
  plan's section Changes after the first layout).
- The closure stage repairs hold on estimated parasitics for the nets that it
  changes, so a miss that only its routing makes stays. The derivative's
  last round puts delay cells in front of such misses on the routed
  extraction; the base's closure stage has no such round and ended with its
  hold met.
- The derivative's tree is still built with two single-load levels in front
  of each far-side branch buffer, which its last round removes after routing
  (the plan's section Changes after the first layout); a new layout of the
  derivative carries them through placement, tree and routing.
- A ring walk that meets a burst's last beat or a line write still due is
  reached only by the ring run's sweep of command timings (once and five
  times on this bench), not forced.
- Clock nets over the slew limit are split after routing by a threshold
  resting on two nets, and the ECO's wire estimate is not calibrated (the
  plan's sections Clock tree and ECO revision).
- The idle and standby power comes from zero-delay activity, resistance is
  not scaled per corner, and the fast corner pairs the SRAMs' -55 C view
  with the cells' -40 C one (the integration notes, sections Standby and
  active power and Hand-off views).
