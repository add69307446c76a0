square1: the square derivative's first layout
=============================================

The square derivative `igloo_ifu_square` from the base's netlist on seven
threads (`make square-place`, `square-cts`, global route and
`square-closure`), in its own build folder. Its floorplan is the plan's
section for the derivative. Placement and the tree were run from commit
0999375, and routing from 0414e1e after the first routed attempt below.

.. image:: square1.png

Floorplans judged at placement
------------------------------

Three floorplans reached placement. The first put the tag ways flush with the
core's east edge, and `place_macro` moved each macro 0.42 um east to put its
pins on the tracks, so the tag ways stood 0.42 um outside the core. The
floorplan check failed on it, and the field now ends a site short of the
edge. The second centred the BTB in the central band. The design review
(row S2) found that the centroid of the nine `A_MEN` pins then lay inside the
BTB, and placement repair stopped at -0.256 ns on the next-packet
incrementer (`f1_next_packet[30]`) after 750 iterations. It was stopped, and
the BTB moved to the foot of the band, facing north. The third is the
layout below.

Stages
------

Slack is the flow's own figure from its stage hooks at the slow corner.
Cell area counts standard cells without the macros, and utilization counts
cells and macros over the core (3,289,435 um2).

============================= ========= ========= ========== ======== =============== ===========
stage                         WNS (ns)  TNS (ns)  worst hold overflow cell area (um2) utilization
============================= ========= ========= ========== ======== =============== ===========
placement, BTB centred        -0.256    -12.9     not run    not run  not finished    not run
placement                     +0.031    0.00      -0.214     not run  759,480         49.5%
clock tree                    +0.003    0.00      +0.150     not run  894,170         53.6%
global route, first           -0.263    -3.65     +0.030     0        905,788         54.0%
global route, second          -0.134    -0.66     -0.063     0        907,074         54.0%
============================= ========= ========= ========== ======== =============== ===========

The base (run full6) read +0.002 ns after placement, -0.000 ns after the
tree and -0.185 ns after global route. The clock root's trunk was three
`sg13g2_buf_16` over 709 um from the `clk` pin to the sink centroid at
(688, 939) um.

First routed attempt
--------------------

Detailed routing ended with 0 violations after 51 minutes, and the closure
stage read the routed layout on sign-off's parasitics:

::

  before    slow  setup  -0.132 ns (TNS   -0.328)  hold   0.130 ns  slew and load violations 7
  before    fast  setup   2.401 ns (TNS    0.000)  hold   0.048 ns  slew and load violations 1

against -1.422 ns (TNS -119.0) for the routed base. Its clock slew repair
then stopped on `RSZ-0211 sg13g2_slgcp_1 is not a buffer`. The clock gate of
tag compare way 2 (`_59215_`) stands under data way D1, and drives 64 data
capture flops in the northern channel and 24 tag capture flops that the
placer had pulled into the band. Its buffer stood beside it after the tree,
but the global-route step that moves a clock buffer across a macro to its
loads (added for GRT-0183 in the base) took it 420 um into the channel. The
size-1 gate then drove the wire across D1 with 1.23 ns of slew. With the
stage changed to repeat the driver's master for any driver, a `sg13g2_buf_16`
repeater behind the gate read 1.97 ns and setup fell to -1.023 ns, and the
run was stopped.

Commit 0414e1e keeps a clock gate's buffer beside its gate at global route,
and makes the closure stage report a slow clock net behind a gate instead of
repeating it. In the base no moved buffer follows a gate and no slow clock
net has a gate as its driver, so the base runs the same commands. Routing was
run again from the tree's database.

Second routed attempt
---------------------

Global route now read -0.134 ns, 51 ps better than the base, with no
overflow. Detailed routing ended with 0 violations after 48 minutes, and the
closure stage took 57 minutes, four rounds of detailed routing for antennas
among them:

::

  before    slow  setup  -0.154 ns (TNS   -0.629)  hold   0.229 ns  slew and load violations 17
  before    fast  setup   2.321 ns (TNS    0.000)  hold   0.033 ns  slew and load violations 0
  clock slew: 16 repeaters; worst clock pin after the split 1.230 ns at slow (clkrepeater31089/A)
  after     slow  setup  -0.315 ns (TNS   -0.564)  hold   0.272 ns  slew and load violations 3
  after     fast  setup   2.316 ns (TNS    0.000)  hold   0.063 ns  slew and load violations 1
  nets rerouted: 649, clock nets among them: 32

Sign-off (`signoff run signoff/igloo_ifu_square.toml`, without the release
bars, on this database) failed four checks:

::

  FAIL  antenna   _10759_ on Metal3 at _48412_/A1 (ratio 208.23, at most 200.00)
  FAIL  electrical slew/func/slow: 3 pins over; worst g_way[2].u_data A_DIN[39] 0.6909 ns (at most 0.5952)
  FAIL  slack     setup/func/slow: -0.31452 ns, u_core.u_refill.write_phase_reg/Q to
                  u_core.g_way[2].u_data.u_macro/A_DIN[40]; 4 of 14876 endpoints miss, by 0.5644 ns in all
  FAIL  clocks    port_skew/func/slow/clk: 0.50066 ns (at most 0.5), u_core.u_tag_compare.data_entry[28]_reg/CLK
                  slew/func/typ: 169.29 ps (at most 150), u_core.u_tag_compare.data_entry[93]_reg/CLK; 6 of 7063 pins over

Causes
------

Refill write data. One register's select fans out through a chain of six
`sg13g2_buf_1` to the write-data muxes, and each bit then passes two hold
delay cells (1.59 ns together) before a chain of wire buffers that drives
the same `A_DIN` bit of the four data ways. In the square the four ways stand
one above the other in one column, so each write-data net spans both
channels, about 1.4 mm, and the southern inner way (D2) ends it with
0.61 ns of transition against its limit of 0.595 ns. Its macro clock also
arrives through the repeater that the closure stage put on the fetch tree's
branch to D2 (`clkrepeater31084`), which moved the capture edge.

Tag compare clocks. Each way's tag compare gate drives its 64 data capture
flops in a channel and its 24 tag capture flops, which the placer pulled
into the central band as the plan expected. Every such tree crosses a data
row, and its branches into the southern channel run around the data ways.
The closure stage split 16 such nets. The six clock pins over 150 ps at
typical and the one port register 0.7 ps over the skew limit are capture
flops in the southern channel. Sign-off's clock skew figure is 0.89 ns and
its port skew 0.50 ns, against 0.48 and 0.22 ns for the base (run full6).

Antenna. One net kept a ratio of 208 after four repair rounds.

What is next
------------

Three changes follow from the causes and have not been run:

- give each data way's write data its own buffer in the channel, so that no
  net spans both channels (a fanout split by location in the closure stage
  or at global route),
- give each tag compare gate's channel flops and band flops separate
  branches from the gate's buffer, or split the gate's loads by side before
  the tree,
- leave the fetch tree's macro branches out of the clock slew split, whose
  repeater moved a data way's clock edge.

The closure database holds 48,277 standard cells (911,927 um2, 54.15% of the
core with the macros). The project's checks on it: scan shift passes through
all eight chains (chain 7, 54 flops on `ring_clk`, 0 of 200 bits wrong), the
reset X check passes, and utilization passes with the outline holding the
floorplan estimate at 53.36% and 3,153 hold buffers, 5.66% of the cell area.
The idle ratio is 3.51% (1.85 mW in WFI at typical, extracted parasitics),
and 12 nets lie between 0.8 and 1.2 ns of transition at slow. Each check also
failed on its bad input. In the sign-off, LVS, DRC with the kit's main rules,
IR drop, power, gate-level simulation, equivalence, crossings and routing
passed, and the mutant bar was met at 26 of 30 (20 of 20 in control logic).
Sign-off read 59.8 mW on the workload at typical (estimate), 0.97 mV of IR
drop, a mean `clk` arrival of 2.40 ns at slow and a worst hold slack of
+0.063 ns at fast. Its record check failed too, since runs/signoff.csv has no
row for the derivative.

`make square-views` built the views from this closure database, and
`make square-views-check` read them back and passed, with a worst setup slack
of -0.315 ns at slow and hold of +0.063 ns at fast on the netlist with the
views' SPEF and SDC.

The derivative is not signed off. The kit's extra DRC rules and a recorded
sign-off were not run on it.
