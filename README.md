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

![base revision's final layout](runs/full15.png)

The base's final layout (2,352.48 by 1,470.42 um) from run full15's closure
database: data ways on the north and south edges, tag ways and the BTB inside
them, the next-fetch logic in the central band, antenna diodes (yellow) along
the macros' pin edges.

## Status

**Release 1.7** is commit abef81d, whose documents first stated it,
and later commits change documents only. Its run, full15, was `make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean checkout of commit 00dd27a
beside the lock, in an empty build folder; the checkout was fast-forwarded
to commits that record the run's figures (`runs/signoff.csv`) before each
sign-off read them, and the ECO revision was signed off again on the same
databases after its share of touched cells was recorded (run record full15).
It lays out the RTL frozen at commit 2c3cf8c with an antenna diode beside
each SRAM input and each gate that an SRAM drives (the plan's section
Antenna diodes at the macros), and runs the project's antenna check, which
reads the SRAMs' own layouts in the GDS, on each final GDS.

- The **base** and the **ECO revision** are **signed off**: SIGNOFF PASS
  with 30 and 31 checks, every project check passing with its fault run,
  and the antenna check passing on both GDS files: no SRAM net has a
  marker, and three input port nets stand between 200 and 220 (below).
- The **square derivative** is **not signed off** in this release: with the
  diodes its global route stopped on congestion (GRT-0232), so it has no
  layout with the diodes. Its last signed-off layout is release 1.6's
  (run full14), which has no diodes at the macros and whose GDS has not
  been through the antenna check.

Every figure comes from run full15 (commit 00dd27a): its sign-off reports
(the ECO's from its second sign-off), its project checks and its closure
and ECO logs. Placed counts are sign-off's (standard cells without fill,
diodes included). The extra DRC rules were not run on these databases.
Power figures are estimates at the typical corner. Bench figures come from
the frozen RTL and hold on every configuration's netlist.

## Targets and results

| target | specification | base | ECO revision |
|---|---|---|---|
| core clock, setup | 8.333 ns at 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | +0.151 ns at slow (+1.61 typical, +2.36 fast) | +0.145 ns at slow (+1.60 typical, +2.35 fast) |
| hold | base 0.04 ns, ECO 0.06 ns uncertainty | +0.031 ns at fast | +0.052 ns at fast |
| maximum transition | base 1.2 ns, ECO 0.8 ns | no pin over (worst 0.442 ns, a macro input's 0.595 ns limit) | no pin over (worst 0.761 ns of 0.8) |
| clock slew | 150 ps at typical | 112.8 ps | 112.8 ps |
| clock insertion (`clk`, sign-off's mean) | none stated | 2.36 ns slow, 1.51 typical, 1.04 fast; port skew 0.153 ns at slow | 2.36 ns slow, 1.52 typical, 1.04 fast |
| ECO size | at most 3% of cells touched | | 0.64%: 162 added, 111 resized (54 of them moved); 18 antenna diodes not counted |
| fetch behaviour | one packet per cycle on sequential hits; one bubble after a predicted-taken BTB hit; at most 5 cycles from a redirect to its first packet on a hit; one replayed fetch for a stale way pointer | 1000 packets per kcycle; 1 bubble; 4 cycles, 5 in the three cases that the interface names; 2 cycles at decode | same |
| cell count | about 31,000 | 32,106 logic cells (buffers and ties aside), 37,115 at synthesis; 50,832 placed, 2,481 of them antenna diodes | 51,012 placed |
| outline | 1.6:1 at 53% | die 2,352.48 by 1,470.42 um (1.600:1); 54.60% used | 54.68% used |
| static IR drop | 3% per rail, 2% kept by the block | 0.070% (0.85 mV) | 0.070% (0.85 mV) |
| DRC, LVS | no marker, every pin on its net | 0 markers, LVS clean | 0 markers, LVS clean |
| antennas | the kit's rules | check_antennas clean; GDS with the SRAMs' layouts: no SRAM net over 200, three input port nets at 200.4 to 202.7 | the same |
| power | none stated | 58.1 mW on the workload at typical (estimate) | 58.1 mW (estimate) |
| idle power | at most 15% of full load, at the slow corner | 4.17% at slow (1.74 against 41.7 mW); 4.04% at typical | 4.16% at slow |
| hold buffers | under 8% of cell area | 2,927, 5.17% | 2,932, 5.16% |
| scan | full scan, one chain group per clock | 8 chains shift on the final netlist: 7 on `clk` of 1,000 to 1,005 flops, 1 on `ring_clk` of 54 | 8 chains shift |
| mutants | 26 of 30 (85%), 14 of 20 in control | 26 of 30, 20 of 20 in control | the same |
| coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | same |

The three antenna markers over 200 are on input ports (`axi_rdata[24]`,
`ex_redirect_pc[11]`, `ex_update_pc[9]`), each into a hold delay cell: the
block has no driver on them, so the check reads the pin and its wire alone,
and the chip's driver and diode join them there (integration notes,
section Hand-off views). They are listed, not repaired.

### Square derivative

`igloo_ifu_square` is the base's netlist in a square die of 1,860.00 by
1,859.76 um (3,459,154 um2), with the memory port on the north edge, decode,
execute and the clock on the west, the ring on the east and test on the
south; its ports, clocks, modes and limits are the base's. Release 1.6
signed it off without diodes at the macros (run full14: setup +0.180 ns,
hold +0.039 ns, port skew 0.327 ns; the plan's section "Changes after the
first layout" and the run records square1, full7, square3, full8, full13,
square4 and full14 give its attempts). With the diodes (run full15) its
global route stopped on congestion: its data ways 0 and 1 face each other
across a channel with 42 um of rows between their halos, each way's 284
inputs want a diode there, and legalization moved 704 cells over 20 um, up
to 211 um. It is open.

![square derivative's release 1.6 layout](runs/square4.png)

## Using the repository

The project needs the machine's `signoff` command, which is the project's
sign-off tool, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and
the IHP SG13G2 kit in `$PDK_ROOT`. Nothing of the kit is copied into the
repository. The test command is `make test`, which CI runs.

| command | what it does |
|---|---|
| `make test` | signoff's lock, design, bench, coverage and mutant checks, the model's tests, the four-state reset check and the antenna check's fault run, and for the base and the derivative the flow through placement with the floorplan check, its planted faults and signoff's early constraint check |
| `make signoff` | the three layouts to GDS, then the three sign-offs one after another, each with the project's checks, and the antenna check on each final GDS beside them; `SIGNOFF_FLAGS=--release` applies the release bars beside the lock; figures are recorded by `signoff run CONFIG --record` in a run of its own |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `closure` | the base flow by stage, in `build/igloo_ifu`, with a database after each stage; `closure` repairs the routed base's last misses on sign-off's parasitics |
| `make eco`, `make eco-gds` | the ECO revision from the base's final (closure) database |
| `make square-TARGET` | any target for the derivative, in `build/igloo_ifu_square`; `make square-final-layout` builds its final database, the last round after its closure stage |
| `make views`, `make views-check` | each revision's hand-off views (GDS, LEF, Liberty and SPEF at slow and fast, netlists, SDC per mode), and their read-back in fresh sessions |
| `make project-checks` | scan shift, the reset check, utilization and hold-buffer share, the idle ratio and the slew window, each also on a bad input, on the database that `FINAL_ODB` names (`make signoff` names the final database, the closure stage's or the derivative's last round's, whose corner SPEF files the idle ratio needs); the reset check reads the RTL |
| `make antenna-gds ANTENNA_GDS=FILE`, `make antenna-gds-fault` | the kit's antenna deck, made strict at run time, on a GDS with the SRAMs' own layouts: each metal level counts until a driver or diode joins the net; fails on a ratio over 220 (markers from 200 to 220 are listed as standing); the fault run must fail on an SRAM pin with 200 um of Metal2; `make signoff` runs it on each final GDS |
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

- The square derivative has no layout with the antenna diodes: its global
  route stopped on congestion in run full15 (above). Measured on its tree
  database, leaving the tied BIST inputs without diodes moved 199 cells
  over 20 um (up to 102 um) instead of 704; that was not routed. Its
  signed-off layout, release 1.6's, has no diodes at the macros and has not
  been through the antenna check. `make signoff` therefore fails on the
  derivative's layout.
- Three input port nets stand at antenna ratios of 200.4 to 202.7 against
  200 in the base's and the ECO's GDS (above).
- The mutant bar is met with little margin: 26 of 30 against 26 in every
  draw on this machine, where the proof of mutant 34 does not finish, so 34
  survives in place of 35 being drawn and caught.
- Sixteen of the 87 fetch address registers keep one or two of bits 4, 6 and
  8 untoggled in single BTT entries (the plan's section Address reach;
  `make address-reach` on this bench gives the same count).
- The kit's extra DRC rules were not run on full15's databases (112 minutes
  each on release 1.4's). The hand-off views were not built from full15's
  databases; the integration notes' views are release 1.6's.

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
