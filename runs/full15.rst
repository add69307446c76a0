full15: release run 1.7, antenna diodes at the macros
=====================================================

`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean checkout of
commit 00dd27a, in an empty build folder, with the lock beside the
checkout, from 07:49 to 10:03. The commit puts an antenna diode on a fixed
site beside each macro input and beside each gate that a macro drives
(`place_macro_diodes`), and runs the project's antenna check on each final
GDS. The RTL is that of commit 2c3cf8c, as in full13 and full14.

Its figures were recorded from its own databases while it ran, in runs of
their own on the main checkout (`signoff run CONFIG --record --only ...`,
two threads), and the release checkout was fast-forwarded to each record
commit before that configuration's sign-off read the record: 78db7b5 for
the base (before its sign-off began) and 2113818 for the ECO revision
(during its sign-off, before its record item). Those commits change
`runs/signoff.csv` and documents only. The ECO's share of touched cells
comes from its goals, which that record left out, so the ECO sign-off
failed on the record item alone (0.64307 against 0.58776); commit 83f9b69
recorded it, and the ECO sign-off ran again with the release bars on the
same databases from the checkout at 83f9b69, from 10:04 to 10:17.

.. image:: full15.png

The base's closure database: cells green by density, macros grey, antenna
diodes yellow along the macros' pin edges outside their halos.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS igloo_ifu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL igloo_ifu_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
     fail touched_cells_pct: 0.64307, recorded as 0.58776 (within 0.0118)
   ERROR GRT-0232 Routing congestion too high   (square derivative, global route)
   rc=2
   again, after 83f9b69:
   SIGNOFF PASS igloo_ifu_eco: 31 passed; not applicable: rebuilt, levels, faults

Every project check of the base and the ECO revision passed, each with its
fault run failing on its bad input (scan shift, reset X, utilization, idle
ratio, slew window, antenna check). Mutants were 26 of 30 and 20 of 20 in
each sign-off.

The square derivative did not reach a routed database. Its global-route
step placed 2,134 diodes, and after the step's repair and legalization
(cells moved up to 238 um) the incremental global route stopped with
GRT-0232 at 08:08. The make rule's later attempt to rebuild it, ahead of
its sign-off, was stopped; its antenna check failed on the missing GDS.
The derivative's data ways 0 and 1 face each other across a channel with
42 um of rows between their halos, where each way's 284 inputs want a
diode: legalizing the derivative's tree database with the diodes moved 704
cells over 20 um, tie cells of those inputs up to 211 um (a measurement in
its own session, one thread). With the tied BIST inputs left without
diodes the same measurement moved 199 cells over 20 um, up to 102 um; that
variant was not routed.

Antenna check
-------------

Base closure and ECO GDS, each on one thread beside the layouts that
followed:

.. code-block:: text

   stands: gate (1741.64, 1365.38): ratio 202.7 against 200, from Metal4 up
   stands: gate (1741.64, 1367.35): ratio 202.7 against 200, from Metal4 up
   stands: gate (2249.01, 688.97): ratio 200.4 against 200, from Metal5 up
   stands: gate (2249.01, 690.94): ratio 200.4 against 200, from Metal5 up
   stands: gate (2256.20, 636.06): ratio 201.1 against 200, from Metal5 up
   stands: gate (2256.20, 638.02): ratio 201.1 against 200, from Metal5 up
   ANTENNA GDS PASS: 20 markers, 6 gates on .../closure/6_final.gds: 0 over 220, 6 between 200 and 220
   ANTENNA GDS PASS: 20 markers, 6 gates on .../eco/6_final.gds: 0 over 220, 6 between 200 and 220

No SRAM input and no gate that an SRAM drives has a marker. The three nets
over 200 are input ports, each into a hold delay cell with no driver inside
the block: `axi_rdata[24]` (202.7), `ex_redirect_pc[11]` (200.4) and
`ex_update_pc[9]` (201.1).

Diodes
------

From the flow's and the closure script's logs: 2,263 diodes before the
first global route, 40 after its repair and 23 in the closure stage, 2,326
in the base's final database (12,661 um2, 1.37% of its standard cell area),
beside 155 from the router's own antenna repair. Every macro input has its
diode within 80 um of the pin (the 40 um halo included), and none is
missing on the final database. The ECO stage added 10.

Figures
-------

================================ ==================== ====================
figure                           `igloo_ifu`          `igloo_ifu_eco`
================================ ==================== ====================
setup, slow / typical / fast     +0.151 / +1.607 /    +0.145 / +1.605 /
                                 +2.356 ns            +2.355 ns
hold at fast                     +0.031 ns            +0.052 ns
worst transition at slow         0.442 ns (0.595)     0.761 ns (0.8)
clock slew at typical            112.80 ps            112.78 ps
`clk` mean at slow               2.360 ns             2.364 ns
port skew at slow                0.153 ns             0.152 ns
static IR drop, worse rail       0.070% (0.85 mV)     0.070% (0.85 mV)
power at typical (estimate)      58.07 mW             58.08 mW
placed standard cells            50,832               51,012
cell area                        925,117 um2          927,835 um2
utilization (project check)      54.60%               54.68%
hold buffers                     2,927 (5.17%)        2,932 (5.16%)
idle ratio at slow               4.17%                4.16%
touched cells (ECO)                                   0.643%: 162 added,
                                                      111 resized, 54 of
                                                      them moved
================================ ==================== ====================

The base's scan chains on `clk` hold 1,000 to 1,005 flops, and chain 7 on
`ring_clk` 54.

Closure stages
--------------

.. code-block:: text

   base closure  before    slow setup -0.218 ns, hold 0.162; fast hold 0.017; slew and load violations 0
                 after     slow setup  0.151 ns, hold 0.187; fast hold 0.031; slew and load violations 0
                 added 324 (37 repair, 247 hold, 39 setup buffers, 1 clock repeater), 31 diodes (23 at the macros)
   ECO           after     slow setup  0.145 ns; fast hold 0.052 ns; slew and load violations 0
                 added 162 (157 repair, 5 hold buffers), 18 diodes (10 at the macros), touched 0.64%

Time
----

========================================== ========
step                                       end
========================================== ========
square global route stops (GRT-0232)       08:08
base closure database and GDS              09:04
base antenna check                         09:14
base figures recorded (78db7b5)            09:15
ECO database and GDS                       09:23
base: sign-off report                      09:34
ECO antenna check                          09:34
ECO figures recorded (2113818)             09:48
ECO: sign-off report (record failed)       09:57
end of the make rule, exit status 2        10:03
ECO: sign-off again                        10:17
========================================== ========
