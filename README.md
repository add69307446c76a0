# Igloo-IFU

Igloo-IFU is the way-predicted instruction fetch unit of a single-core RV32IMC
controller. It delivers one 8-byte packet per cycle to decode from a 16 KB
four-way instruction cache, predicts branches with a 256-entry BTB, a gshare
table and a return stack, and saves array energy with way pointers and a loop
filter with a 48-entry branch trace table. It is hardened as one flat block,
`igloo_ifu`, in IHP SG13G2 at 120 MHz, with nine SRAM macros.

![routed layout of run full1](runs/full1.png)

The picture is the routed layout of run full1. Data ways sit on the north and
south edges, tag ways and the BTB in the rows inside them, and the next-fetch
logic in the central band.

## Status

The block is **not signed off**. The RTL is frozen at commit 0123e50, with the
outline fixed at 2,293.92 by 1,432.62 um. The first whole sign-off run (run
full1, commit 96f5515, the RTL before the last timing changes) reached GDS and
passed 22 checks, among them bench, gate-level simulation, coverage,
equivalence, crossings, routing, antennas, grid, IR drop, DRC (the kit's main
rules; the extra rules, which a release leaves out above 10,000 cells, were
not run) and LVS. Setup, hold, slew, load, clock slew and the mutant bar
fail. The rtl check fails only because the layout predates the frozen RTL.
Every open item stands in `signoff/pending` with its figure. The ECO revision
(`signoff/igloo_ifu_eco.toml`) has its script and configuration but no ECO
database yet, since the ECO run stops in detailed routing (run eco1).

## Targets and results

Layout figures come from run full1 (commit 96f5515) unless the row says
otherwise; bench figures come from the frozen RTL.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup | 8.333 ns at 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | WNS -1.59 ns, 428 endpoints (open); frozen RTL placed at +0.04 ns (estimate: placement parasitics) | full1 sign-off; full2 placement |
| hold | 0.04 ns uncertainty, slow and fast corners | WNS -0.093 ns at fast, 8 endpoints (open) | full1 sign-off |
| maximum transition | 1.2 ns | 179 pins over, worst 2.26 ns (open) | full1 sign-off |
| throughput on sequential hits | one packet per cycle | 1000 packets per kcycle | bench, workload and sequential |
| predicted-taken BTB hit | one bubble | 1 | bench, calls |
| redirect to first packet on a hit | at most 5 cycles | 4 | bench, all runs |
| stale way pointer | one replayed fetch | 2 cycles at decode | bench, pointers |
| cell count | about 31,000 | 28,324 logic cells at the first synthesis, 31,223 at freeze | synthesis |
| outline | 1.6:1 at 53% | frozen outline 2,293.92 by 1,432.62 um, derived for 53.05%; full1 routed at 53.76% | floorplan; utilization check on full1 |
| static IR drop | 3% per rail, 2% kept by the block | 0.10% on VDD, 0.05% on VSS | full1 sign-off |
| DRC, LVS | no marker, every pin on its net | 0 markers (main rules), LVS clean | full1 sign-off |
| power | none stated | 54.1 mW on the workload at typical | full1 sign-off |
| idle power | at most 15% of full load | 6.74% (3.17 mW in WFI against 47.06 mW on sequential hits, typical corner, final netlist with extracted parasitics) | idle-ratio check on full1 |
| hold buffers | under 8% of cell area | 874 buffers, 1.62% of cell area | utilization check on full1 |
| nets between 0.8 and 1.2 ns (ECO risk) | fit in the ECO's 3% | 124 nets, 0.29% | slew-window check on full1 |
| scan | full scan, one chain group per clock | 8 chains shift on the final netlist (7 on `clk`, 1 on `ring_clk`) | scan-shift check on full1 |
| mutants | 26 of 30, 14 of 20 in control | 23 of 30, 19 of 20 (open) | signoff mutants |
| coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | signoff coverage |

## Using the repository

The project needs the machine's `signoff` command, which is the project's
sign-off tool, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and
the IHP SG13G2 kit in `$PDK_ROOT`. Nothing of the kit is copied into the
repository.

The test command is `make test`, which CI runs.

| command | what it does |
|---|---|
| `make test` | signoff's lock, design, bench, coverage and mutant checks, the model's tests, the four-state reset check, and the flow through placement with the floorplan check and signoff's early constraint check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow by stage, in `build/igloo_ifu`, with a database after each stage |
| `make signoff` | the flow to GDS and the whole sign-off |
| `make project-checks` | scan shift through every chain, the reset check, utilization and hold-buffer share, the idle ratio and the slew window, each also on a bad input |
| `python3 model/ifu_model.py tests/cases/NAME` | the reference model on one of the bench's programs |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `igloo_ifu.sv` is the top |
| tb/ | the self-checking testbench |
| tests/cases/ | the bench's programs with their generator, and bad inputs for the project's own checks |
| model/ | the Python reference model and its tests |
| doc/ | the specification (plan.rst, interface.rst), integration notes and the design review |
| flow/ | synthesis, constraints by mode, floorplan, power grid, scan, clock and ECO scripts |
| signoff/ | the sign-off configurations, the locked limits and the open items |
| scripts/ | the project's own checks |
| runs/ | the table of runs and a record of each run that decided something |

## Open items

- Setup at the slow corner: the worst paths end at clock-gate enables of
  local gates, whose clock arrives early, and at the F1 trained bit. The
  frozen RTL shortens the second kind and meets timing at placement (run
  full2), but its clock-tree report falls to -2.43 ns on ring paths, which is
  not diagnosed yet, and full2 has no routed figure.
- Hold at the fast corner, slew and load: the flow now repairs with 30% slew
  and load margins and a 0.15 ns hold margin, not yet measured on a routed run.
- Clock slew at typical on four register clock pins.
- Mutants: 23 of 30. Six survivors change nothing at the ports, and the bench
  has no short test for the seventh.
- The ECO revision has not signed off, and the hand-off views other than GDS
  are not built by the Makefile yet.

## Known weaknesses

- In the filter state a fetch at a BTT target reads the BTT only when its own
  branch came from the BTT, so a chain of taken branches inside a loop keeps
  reading the BTB. Predictions are unaffected; the power saving is smaller
  than the specification's loop filter rule allows.
- The reference model and the RTL differ in two details that change no
  packet: the RTL forwards a queued BTB write to a fetch predicted from the
  BTT, and it writes back the sequential pointer of a call line through the
  return, so the model counts a few more four-way fetches on the calls
  program.
- The bench cannot provoke the ring's busy status, checks counters 3 to 7
  only by their rules (not by exact counts), and covers review finding R5
  functionally, since a pending pointer write cannot be forced from the ports.
- The scan shift simulation runs without delays, so it proves chain order,
  length and clocking, not shift timing.
- The kit's extra DRC rules have not been run on any layout.
