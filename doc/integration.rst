Igloo-IFU integration notes
===========================

`igloo_ifu` is delivered as one hardened block with nine SRAM macros inside.
The planned core is 2,200 by 1,380 um. It is recomputed from the first placed
netlist and fixed at RTL freeze, which has not been declared yet, so the chip
floorplan should keep some room around it. Port behaviour is in the Igloo-IFU
interface document and the block's design in the Igloo-IFU plan.

Edges and pins
--------------

========= ================================================ ============================== ==================
edge      ports                                            span                           pin layer
========= ================================================ ============================== ==================
east      `clk`, `rst_n`, `dec_*`, `ex_*`                  full height                    Metal3
north     `axi_*`                                          east strip, x 1,689 to 2,200   Metal2, Metal4
west      `ring_clk`, `ring_rst_n`, `ring_*`               central band                   Metal3
south     `scan_en`, `test_mode`, `scan_in`, `scan_out`    east strip                     Metal2, Metal4
========= ================================================ ============================== ==================

The data ways sit along the north and south edges from the west corner, which
is why the AXI and test pins are confined to the east strip. Inside the block
signals use Metal1 to Metal5 and the supply grid uses Metal5 and TopMetal1, so
the chip can route over the block only on TopMetal2.

Clocks
------

============ ========== ======= =============================================
clock        period     edge    notes
============ ========== ======= =============================================
`clk`        8.333 ns   east    functional mode, 120 MHz
`clk`        50 ns      east    scan shift
`ring_clk`   50 ns      west    asynchronous to `clk` in every mode
============ ========== ======= =============================================

`clk` feeds four root clock gates just inside the pin, and the tree below them
reaches the registers and the macros. The gates add to the insertion delay.
We plan for about 2 ns at the slow corner, which is not measured yet. The
block's Liberty views will carry the real latency, and the chip's tree should
balance its own registers on the decode, execute and AXI paths against it.

The block has no port on a divided clock. The AXI port is timed on `clk`, so an
interconnect running on the 60 MHz SDRAM clock must meet it on a phase of
`clk` or cross outside the block. The ring ports are timed on `ring_clk` alone,
and every crossing between the two clocks is inside the block.

Resets
------

`rst_n` and `ring_rst_n` are active low. Each is asserted asynchronously and
released through a two-flop synchronizer on its own clock inside the block, so
the chip needs no synchronizer of its own. Either reset may be applied alone
at any time. The AXI port shares `rst_n` with the interconnect, and while
`rst_n` is low the block drives `axi_arvalid` and `axi_rready` low. In test
mode both resets come straight from the pins.

Port budgets
------------

The block assumes that the outside part of each path takes at most the delay
below, counted from the mean clock arrival at the block's registers, and that
inputs may change right at the clock edge (minimum delay 0). Every input is
driven as if by an `sg13g2_buf_4`, and every output is loaded with at most
20 fF. A chip that drives more weakly or loads more must buffer at the pin.

=============== =========== ==================== ===================
ports           clock       outside, both ways   mode
=============== =========== ==================== ===================
`dec_*`         `clk`       3.3 ns               functional
`ex_*`          `clk`       4.2 ns               functional
`axi_*`         `clk`       4.5 ns               functional
`ring_*`        `ring_clk`  20 ns                every mode
all             both        10 ns                scan shift
=============== =========== ==================== ===================

The block is hardened flat. Timing between its registers and the chip's is
seen only in flat timing of the chip with the block's netlist and parasitics,
which is the chip's task.

Power
-----

The block's supply pins are VDD and VSS on vertical TopMetal1 stripes. The
chip's grid on TopMetal2 connects to them by vias where the stripes cross, and
the block draws nothing from TopMetal2 itself. The SRAM array supply
(`VDDARRAY!`) is tied to VDD inside the block.

The specification allows 3% static IR drop per rail in total. The block takes
2% (24 mV at 1.2 V) from its TopMetal1 pins to its cells and macros. The chip
has the remaining 1% (12 mV) from its supply to the block's pins.

Scan
----

There are eight chains. Chains 0 to 6 are on `clk` and chain 7 is on
`ring_clk`. With `test_mode` high the resets come from the pins and the clock
gates follow `scan_en`, so shift runs with both clocks at 50 ns. The `clk`
chains hold about 860 flops each. The real lengths are known only after scan
insertion. The scan ports are in the RTL (outputs tied low there), so the
block's LEF and RTL have the same ports.

Hand-off views
--------------

================= =======================================================
view              content
================= =======================================================
GDS               full layout, macros included
LEF               abstract with pins, obstructions and TopMetal1 supply
Liberty           slow, typical and fast, each written with one corner loaded
netlist           final netlist with scan
SPEF              extracted parasitics at each corner
SDC               the block's constraints by mode
================= =======================================================

The block's Makefile builds every view. Each Liberty view is written with only
its own corner loaded, because a run with several corners loaded can give the
fast view the slow clock-to-output. The kit's fast SRAM view is characterized at -55 C while
the standard cells' is at -40 C, and the block's fast view inherits that mix.

The LEF abstract carries no antenna values, so a net that crosses the block's
edge can break the antenna rule in the chip's GDS while the router sees
nothing. The chip should place an antenna diode (`sg13g2_antennanp`) at each
block input and at each gate that a block output drives.

None of these views has been built yet, and no figure in these notes has been
measured.
