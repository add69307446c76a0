Igloo-IFU integration notes
===========================

`igloo_ifu` is delivered as one hardened block with its nine SRAM macros
inside. It comes in two revisions with the same ports, pins and outline. The
base revision is for the first stepping, and the ECO revision, which is the
base layout after a timing ECO, is for the automotive-grade stepping. Port
behaviour is in the Igloo-IFU interface document and the block's design in
the Igloo-IFU plan.

Figures marked *full1* come from run full1, whose layout predates the frozen
RTL and outline; they show the kind and size of what the views contain. The
clock figures come from the final databases of both revisions.

Outline and pins
----------------

The outline was fixed at RTL freeze. The core is 2,293.92 by 1,432.62 um and
the block is 2,352.48 by 1,470.42 um (1.6:1), with the core 29.28 um inside
the east and west edges and 18.90 um inside the north and south edges. Run
full1 was built on an earlier outline of 2,323.20 by 1,462.86 um.

Each group of pins is held to a span of its edge. The spans below follow from
the frozen outline and the macro placement, and pins keep 20 um from every
corner. The LEF gives each pin's exact place.

========= ================================================ ============================ ==========
edge      ports                                            span (um)                    pin layer
========= ================================================ ============================ ==========
north     `axi_*`                                          x 1,718 to 2,352             Metal2
east      `dec_*`                                          y 765 to 1,470               Metal3
east      `clk`, `rst_n`                                   y 705 to 765                 Metal3
east      `ex_*`                                           y 0 to 705                   Metal3
west      `ring_clk`, `ring_rst_n`, `ring_*`               y 491 to 977 (central band)  Metal3
south     `scan_en`, `test_mode`, `scan_in`, `scan_out`    x 1,718 to 2,352             Metal2
========= ================================================ ============================ ==========

The data ways sit along the north and south edges from the west corner, which
is why the AXI and test pins are confined to the east strip. Inside the block
signals use Metal1 to Metal5 and the supply grid uses Metal5 and TopMetal1.
The LEF obstructs Metal1 to TopMetal1 over the whole outline, so the chip can
route over the block only on TopMetal2.

Power
-----

The supply pins are VDD and VSS on vertical TopMetal1 stripes, 4 um wide, with
a VSS and VDD pair every 75.6 um across the block (*full1*: 30 VDD and 31 VSS
stripes from y 18.3 to 1,444.6 um). The chip's grid on TopMetal2 connects to
them by vias where its straps cross, and the block draws nothing from
TopMetal2 itself. The SRAM array supply (`VDDARRAY!`) is tied to VDD inside
the block.

The specification allows 3% static IR drop per rail in total. The block keeps
2% (24 mV at 1.2 V) from its TopMetal1 pins to its cells and macros, and its
sign-off configuration holds it to that share. The chip has the remaining 1%
(12 mV) from its supply to the block's pins. Sign-off, feeding the TopMetal1
pins, measured 0.76 mV (0.063%) on the worse rail of each revision (runs
closure4 and eco4).

Standby and active power
~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are the block's power in wait-for-interrupt (WFI) and on
sequential cache hits, from each configuration's final database, as the
project's idle-ratio check measures them (`make project-checks`, and the
ECO's part of `make signoff`). The activity comes from the workload run on
the final netlist at 120 MHz: its sequential window is 2 us of straight-line
fetch on hits, and its WFI window 1,200 cycles (10 us) from 100 cycles after
`ex_wfi` rose, with no ring command, while `clk` and `ring_clk` keep
running. Each corner is analysed in a session of its
own with the kit's Liberty for the standard cells and the SRAMs, and with
the flow's SPEF of that corner: the final extraction with the kit's rules
(nominal RC) at typical, and its copies with every capacitance scaled by
1.12 at slow and 0.88 at fast, which the closure stage and the ECO write as
sign-off scales them; resistance is not scaled at either. The activity is
from a zero-delay simulation, which leaves glitch power out, so the dynamic
figures are estimates.

The figures come from the final databases of release run full13 (commit
2a677b0), as its idle-ratio checks printed them; the derivative's row is its
closure database, before the last round (whose idle ratio in run full14 was
3.54% at slow).
In milliwatts, standard cells and the nine macros as the power tool groups
them, each as leakage plus the rest:

========== ================ ===================== ============== ======= ====================== =============== ==========
revision   corner           WFI: cells            WFI: macros    WFI     sequential: cells      sequential:     sequential
                                                                 total                          macros          total
========== ================ ===================== ============== ======= ====================== =============== ==========
base       slow, 1.08 V,    0.064 + 1.678         0.014 + 0      1.756   0.062 + 41.60          0.014 + 13.47   55.14
           125 C
base       typical, 1.20 V, 0.014 + 2.076         0.002 + 0      2.092   0.014 + 51.51          0.002 + 16.14   67.67
           25 C
base       fast, 1.32 V,    0.030 + 2.537         0.005 + 0      2.572   0.030 + 63.11          0.005 + 20.81   83.95
           -40 C
ECO        slow             0.064 + 1.675         0.014 + 0      1.754   0.062 + 41.60          0.014 + 13.47   55.14
ECO        typical          0.014 + 2.073         0.002 + 0      2.089   0.014 + 51.52          0.002 + 16.14   67.67
ECO        fast             0.030 + 2.534         0.005 + 0      2.569   0.030 + 63.12          0.005 + 20.81   83.97
square     slow             0.065 + 1.467         0.014 + 0      1.545   0.063 + 43.28          0.014 + 13.47   56.82
square     typical          0.014 + 1.823         0.002 + 0      1.839   0.014 + 53.72          0.002 + 16.14   69.87
square     fast             0.030 + 2.237         0.005 + 0      2.272   0.030 + 66.03          0.005 + 20.81   86.87
========== ================ ===================== ============== ======= ====================== =============== ==========

In WFI the four root clock gates are closed and the macros' clocks do not
toggle, so the block draws the power of its always-on group (about 170
flops, the clock trunk up to the root gates and their loads) and leakage.
That is 1.8 mW at the slow corner, 2.1 mW at typical and 2.6 mW at fast,
nearly all of it clock and register power at 120 MHz. Leakage alone is
0.078 mW at slow (0.064 mW in the standard cells, 0.014 mW in the macros),
0.016 mW at typical and 0.035 mW at fast. A chip that also stops `clk` in
standby would draw about the leakage; that case was not simulated. The
standard-cell share of WFI against the sequential window is the
specification's idle ratio: 4.18% for the base and the ECO at slow and
3.53% for the square derivative (typical 4.06%, 4.05% and 3.42%; fast
4.07%, 4.06% and 3.43%).

What the SRAM models hold. The kit's Liberty views of the three SRAMs
(512x64, 256x32 and 256x48, each at slow 1.08 V 125 C, typical 1.20 V 25 C
and fast 1.32 V -55 C) were read for their power data:

- Leakage: one `cell_leakage_power` for each macro and corner, with no
  state dependence. At slow, typical and fast it is 2,613, 396 and 939 nW
  for the 512x64, 653, 99 and 235 nW for the 256x32, and 980, 149 and
  352 nW for the 256x48. The fast view's leakage is above the typical
  view's; the figures are quoted as the models give them.
- Internal power: scalar energies for each toggle (no tables over slew or
  load). The clock pin has one for each combination of the memory enable,
  write enable and read enable; a read costs 55.9, 68.9 and 87.0 pJ for the
  512x64 at slow, typical and fast. A clock edge with the memory disabled
  costs 0 pJ. Address, data, mask and enable pins have energies under the
  memory enable and its complement, the BIST port has its own, and `A_DLY`
  has 0.
- No power figure names a supply pin, so the models do not split power
  between `VDD` and `VDDARRAY`; since `VDDARRAY!` is tied to VDD inside the
  block, the figures above are all on VDD.
- The fast view is at -55 C, while the standard cells' fast view is at
  -40 C, so the fast rows mix the two temperatures.

Every macro figure above is covered by the models at every corner: leakage
is given, and in WFI the macros' dynamic power is zero because their clocks
and inputs do not toggle, not because a model entry is missing. The macros'
dynamic figures in the sequential window rest on the scalar energies above
and on the analysis tool's evaluation of their enable conditions from the
dumped activity.

Clocks
------

============ ========== ======= =============================================
clock        period     edge    notes
============ ========== ======= =============================================
`clk`        8.333 ns   east    functional mode, 120 MHz
`clk`        50 ns      east    scan shift
`ring_clk`   50 ns      west    asynchronous to `clk` in every mode
============ ========== ======= =============================================

`clk` feeds four root clock gates inside the block, and the tree below them
reaches the registers and the macros. The chip's tree must balance its own
registers on the decode, execute and AXI paths against the block's insertion
delay below, and its ring registers against that of `ring_clk`.

The mean is taken over the registers' clock pins from a sharp edge at the
block's pin, with the corner's extracted parasitics, as `make views` reports
it. The last column is sign-off's mean, with an `sg13g2_buf_4` driving the
pin as the block's sign-off assumes.

=========== ======== ===================== ===================== =====================
clock       corner   base, sharp (ns)      ECO, sharp (ns)       base, buf_4 (ns)
=========== ======== ===================== ===================== =====================
`clk`       slow     2.29                  2.29                  2.42
`clk`       fast     1.02                  1.02                  1.06
`ring_clk`  slow     0.67                  0.67                  0.80
`ring_clk`  fast     0.30                  0.30                  0.35
=========== ======== ===================== ===================== =====================

The base figures come from the closure stage's database on run full4 (run
closure4, commit fd5c458) and the ECO figures from run eco4. The ECO keeps the
clock tree, so the two agree. The closure stage added two clock repeaters,
which left the means unchanged to the figures' precision. In run full1, before the clock tree was redesigned,
`clk` arrived at 3.04 ns at slow. The `clk` pin presents about 0.06 pF to its
driver, since a trunk of three buffers carries the clock from the pin to the
middle of the block. The chip should still drive the pin from a strong clock
buffer placed next to it.

The block has no port on a divided clock. The AXI port is timed on `clk`, so an
interconnect running on the 60 MHz SDRAM clock must meet it on a phase of
`clk` or cross outside the block. The ring ports are timed on `ring_clk` alone,
and every crossing between the two clocks is inside the block.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer on its own clock inside the block,
so the chip needs no synchronizer of its own. Either reset may be applied
alone at any time, and the other domain keeps running. In test mode both
resets come straight from the pins.

- `rst_n` resets the core (`clk`). While it is low the block holds `dec_valid`,
  `axi_arvalid` and `axi_rready` low and ignores the execute inputs, also
  those sampled at the first two `clk` edges after it rises. After the
  release the core walks all 256 sets for 256 cycles, and a redirect presented
  during the walk is held until it ends. The AXI port shares `rst_n` with the
  interconnect. The ring side's configuration word reaches the core at most
  ten `ring_clk` cycles and four `clk` cycles after `rst_n` rises, inside the
  walk, so fetch never runs on the defaults after a core reset alone.
- `ring_rst_n` resets the ring node (`ring_clk`). While it is low
  `ring_out_valid` stays low and the configuration returns to its defaults.
  A word already on its way to the core arrives unchanged, since the node's
  transfer register takes no reset. The core keeps fetching on its previous
  word and takes the defaults 2 to 4
  `clk` periods after the fifth rising `ring_clk` edge after the release, which
  at the nominal clocks is 217 to 283 ns after `ring_rst_n` rises. The node
  counts frame bytes from the end of its reset, so `ring_rst_n` must reset the
  ring master and every node together.
- The ring side sees a core reset even when it is shorter than a `ring_clk`
  period.

Port budgets
------------

The block assumes that the outside part of each path takes at most the delay
below, counted from the mean clock arrival at the block's registers, and that
inputs may change right at the clock edge (minimum delay 0). Every input is
driven as if by an `sg13g2_buf_4`, and every output is loaded with at most
20 fF. A chip that drives more weakly or loads more must buffer at the pin.

===================================== =========== ==================== ===================
ports                                 clock       outside, both ways   mode
===================================== =========== ==================== ===================
`dec_*`                               `clk`       3.3 ns               functional
`ex_*`                                `clk`       4.2 ns               functional
`axi_*`                               `clk`       4.5 ns               functional
`scan_en`, `test_mode`, chains 0-6    `clk`       1.67 ns              functional
`scan_in[7]`, `scan_out[7]`           `ring_clk`  10 ns                functional
`ring_*`                              `ring_clk`  20 ns                every mode
`scan_in[7]`, `scan_out[7]`           `ring_clk`  10 ns                scan shift
all others                            `clk`       10 ns                scan shift
===================================== =========== ==================== ===================

In functional mode the test ports get a fifth of their clock's period, as in
shift. The resets have no budget. Their route to the synchronizers is bounded
inside the block at one `clk` period of the mode.

The block is hardened flat. Timing between its registers and the chip's is
seen only in flat timing of the chip with the block's netlist and parasitics,
or with its Liberty views, which is the chip's task.

Scan
----

There are eight chains, and each stays on one clock. In the delivered
netlists (run full13's scan shift, 7,064 flops in all) chains 0 to 6 are on
`clk` and hold 1,000 to 1,005 flops each in the base and the ECO revision and
1,000 to 1,006 in the square derivative, and chain 7 is on `ring_clk` and
holds 54. With `test_mode` high the
resets come from the pins and the clock gates follow `scan_en`, so shift runs
with both clocks at 50 ns. The scan ports are in the RTL (outputs tied low
there), so the block's LEF and RTL have the same ports.

Revisions
---------

The ECO revision keeps the RTL, the clock tree, the macro placement, the pins
and the outline of the base revision, and adds, resizes or moves at most 3% of
its standard cells. Its constraints are the base revision's with two limits
tightened.

=========================== ======================= =========================
item                        base                    ECO
=========================== ======================= =========================
hold uncertainty            40 ps                   60 ps
maximum transition          1.2 ns                  0.8 ns
constraints                 flow/constraints        flow/constraints/eco
views                       views/base              views/eco
=========================== ======================= =========================

Pins and outline are frozen, so the ECO revision's LEF is expected to equal
the base revision's. Every other view differs and must be taken from its own
revision. The Liberty views carry neither clock uncertainty nor a transition
limit, so with the ECO revision the chip must itself time the block's ports
with 60 ps of hold uncertainty and hold their transitions to 0.8 ns.

The ECO's part of `make signoff` runs utilization with the hold-buffer share,
the idle ratio and scan shift on the ECO database. The reset X check reads
the RTL, which the ECO leaves unchanged, and the slew window is a base
figure (the nets that the ECO must fix), so neither runs again.

Square derivative
-----------------

`igloo_ifu_square` is the base revision's netlist in a square block for chips
with a square slot. Its ports, clocks, resets, modes and port budgets are the
base's. Only the outline and the pin edges differ. The figures below come
from its layout on the repaired RTL of commit 2c3cf8c: the last round
(run square4) on release run full13's closure database, which release run
full14 rebuilt identical by MD5.

The core is 1,812.96 by 1,814.40 um and the block 1,860.00 by 1,859.76 um
(1.0001:1), with the core 23.52 um inside the east and west edges and
22.68 um inside the north and south edges.

========= ================================================ ============================== ==========
edge      ports                                            span (um)                      pin layer
========= ================================================ ============================== ==========
north     `axi_*`                                          x 0 to 515                     Metal2
west      `dec_*`                                          y 960 to 1,860                 Metal3
west      `clk`, `rst_n`                                   y 900 to 960                   Metal3
west      `ex_*`                                           y 0 to 900                     Metal3
east      `ring_clk`, `ring_rst_n`, `ring_*`               y 568 to 1,291 (central band)  Metal3
south     `scan_en`, `test_mode`, `scan_in`, `scan_out`    x 0 to 515                     Metal2
========= ================================================ ============================== ==========

The macros fill the east part of the block in one column of data and tag
ways, so the AXI and test pins are confined to the west strip. The supply
pins are the base's TopMetal1 stripes, a VSS and VDD pair every 75.6 um
across the full width, and the block keeps the same 2% share of the static
drop. Sign-off in full14, feeding the TopMetal1 pins, read 0.74 mV (0.062%)
on the worse rail.

`clk` enters at the middle of the west edge and a trunk of three buffers over
709 um carries it to the root gates. Sign-off's mean clock arrival at the
registers, with an `sg13g2_buf_4` driving the pin, was 2.48 ns at slow,
1.59 ns at typical and 1.10 ns at fast for `clk` (base 2.34, 1.50 and 1.03),
and 0.83, 0.53 and 0.36 ns for `ring_clk`. Its clock skew figure was 0.68 ns,
and the worst port register, a tag compare register in the southern
channel, stood 0.327 ns after the mean at slow (0.252 ns at typical,
0.191 ns at fast), against the 0.5 ns port skew limit. A chip that takes the
derivative must balance its tree to these means in the same way as for the
base. `make square-views` writes the derivative's views to
`build/igloo_ifu_square/views/base`, from its last round's database.
Built from the make rule's last round on full13's closure database (the
database that run square4's sign-off read, with the configuration's fill
cells) and read back by `make square-views-check` (VIEWS CHECK PASS), they
gave setup +0.180 ns at slow and hold +0.039 ns at fast on the netlist with
the views' SPEF and SDC, 417 signal pins, 24 VDD and 24 VSS shapes on
TopMetal1, 204 setup, 202 hold and 191 clock-to-output arcs in each model
(fast to slow median 0.44, highest 0.45) and 48,964 instances in both
netlists.

Hand-off views
--------------

`make views` builds the views of both revisions, and `make views-base` and
`make views-eco` build one. Each reads its revision's final database and GDS
(`make final` for the base, `make eco` and `make eco-gds` for the ECO) and
never rebuilds them, so a missing database stops the build with its path.
The folders are `build/igloo_ifu/views/base` and `build/igloo_ifu/views/eco`.

============================================= ==============================================================
file                                          content
============================================= ==============================================================
`igloo_ifu.gds`                               the final layout with the SRAMs, as streamed by the flow
`igloo_ifu.lef`                               abstract with the signal pins, VDD and VSS on TopMetal1, and
                                              Metal1 to TopMetal1 obstructed over the outline
`igloo_ifu_slow_1p08V_125C.lib`               timing model at the slow corner, functional mode
`igloo_ifu_fast_1p32V_m40C.lib`               timing model at the fast corner, functional mode
`igloo_ifu.v`                                 final netlist without supply pins
`igloo_ifu_pg.v`                              final netlist with the supply pins of every cell and macro
`igloo_ifu_slow_1p08V_125C.spef`              parasitics at the slow corner
`igloo_ifu_fast_1p32V_m40C.spef`              parasitics at the fast corner
`igloo_ifu_func.sdc`, `igloo_ifu_shift.sdc`   the block's constraints for each mode
`logs/clock_CORNER.rpt`                       mean insertion delay of both clocks at that corner
============================================= ==============================================================

Neither netlist lists the fill cells, and both keep the antenna diodes.

The parasitics are extracted with the kit's reference rules and the via
resistances of the technology LEF, as sign-off extracts them. Those rules are
nominal. The kit also ships separate min, nominal and max rule sets, but
sign-off scales the reference rules' capacitance by 1.12 at the slow corner
and 0.88 at the fast one (the spread of those sets), and the views do the
same so that the chip times the block on sign-off's parasitics. Resistance is
not scaled. The scaling is carried in the SPEF's capacitance unit
(`*C_UNIT 1.12 PF`).

The kit's min, nominal and max rule sets, generated with open-source tools
and left commented out in the kit's own flow configuration, gave 2.5, 2.8
and 3.1 times the reference rules' total capacitance on the base's routed
layout (1,506, 1,690 and 1,881 pF against 602 pF; the layout of runs full5
to full11, equal by MD5), so neither sign-off nor the views use them.

Each Liberty view is written in a session with only its own corner loaded,
because with several corners loaded the fast view gets the slow
clock-to-output and hides hold misses at the top. The views are written from
the functional constraints without their driving cells, because the model
generator adds the clock port's driving cell to every arc and the chip's own
clock buffer stands there. Note these properties of the models:

- the arcs include the block's clock insertion delay, and the `clk` and
  `ring_clk` pins carry it as min and max clock tree paths as well;
- the arcs are not derated, so the chip applies its own 5% OCV to them;
- the models carry no clock uncertainty and no transition limit, so the
  revision's values come from the chip's own constraints;
- `scan_en`, `test_mode`, `axi_rlast` and `axi_rresp[0]` have no arcs (held by
  case analysis, or unread), nor do the constant AXI fields;
- VDD and VSS appear as plain input pins without timing;
- shift mode has no model, and is timed flat with the netlist, the
  parasitics and the shift constraints.

The kit's fast SRAM view is characterized at -55 C while the standard cells'
is at -40 C, and the block's fast view inherits that mix.

The SDC views are written flat from the block's constraints read with both
corners loaded. Each port budget names, as its reference pin, the register
clock pin nearest the mean clock arrival at both corners.

The LEF abstract carries no antenna values, so a net that crosses the block's
edge can break the antenna rule in the chip's GDS while the router sees
nothing. The chip should place an antenna diode (`sg13g2_antennanp`) at each
block input and at each gate that a block output drives. Inside the block,
each SRAM input and each gate that an SRAM drives has a diode beside it, and
the block's GDS is checked with the gates inside the SRAMs (the plan's
section Antenna diodes at the macros); its input ports' nets are read there
without the chip's driver.

Read-back
---------

`make views-check` reads each revision's views back as the chip reads them,
each part in a fresh session, and fails on a missing view, a read or link
error, or a view that disagrees with the others:

- the LEF, after the technology LEF alone, must have one signal pin for each
  port of the netlist, by name, VDD and VSS on TopMetal1 only, and
  obstructions;
- both Liberty views must have `clk` and `ring_clk` as clock pins and equal
  counts of setup, hold and clock-to-output arcs, and every fast
  clock-to-output must lie below its slow one with a median ratio of at most
  0.8 (a fast view written with the slow corner loaded fails here);
- both netlists must link with the same instance count;
- the netlist with each corner's SPEF and the functional SDC, and with the
  slow SPEF and the shift SDC, must read without messages, with parasitics on
  every driver that has a load. The worst slacks are printed and not judged.

`make views-check-fault` runs the same check on the base views with the slow
model copied over the fast one, and must fail on the fast clock-to-output.

The views of run full13's closure and ECO databases were built and read
back by `make views views-check` (and `make views-check-fault` failed on its
fast clock-to-output, as it must), from the checkout of commit 87bcf40:

================================== ========================== ==========================
read-back                          base (full13 closure)      ECO (full13)
================================== ========================== ==========================
signal pins, against netlist ports 417 of 417                 417 of 417
VDD, VSS shapes on TopMetal1       31, 31                     31, 31
setup, hold, clock-to-output arcs  204, 202, 191 in each view 204, 202, 191 in each view
fast to slow clock-to-output       median 0.43, highest 0.44  median 0.43, highest 0.44
instances in both netlists         48,497                     48,653
setup, hold at slow (func)         +0.169, +0.197 ns          +0.044, +0.264 ns
setup, hold at fast (func)         +2.336, +0.028 ns          +2.330, +0.050 ns
setup, hold at slow (shift)        +27.676, +0.197 ns         +27.670, +0.264 ns
================================== ========================== ==========================

The slacks on the views equal full13's sign-off figures within 1 ps. In
every session 521 drivers have no wire and so no parasitics. They were not
listed one by one on these views; on release 1.4's, where there were 530,
each connected to nothing: 496 dummy loads of the clock tree, the unread
inputs `axi_rlast` and `axi_rresp[0]`, and the unused outputs `A_DOUT[24]`
to `A_DOUT[31]` of the four tag SRAMs. The netlist with supply pins draws a warning at each supply
connection, since neither the standard-cell Liberty nor OpenSTA's reading of
the SRAM Liberty has supply pins. The GDS view is the flow's own file and is
not read back.
