diodes1: the base with diodes at the macros, to GDS
===================================================

A trial of the macro diodes (`place_macro_diodes`, commit 868f7b2) on the
base revision: `make cts NUM_CORES=8`, then the flow's `do-route` on eight
threads and `do-finish do-gds` on two, from 06:05 to 06:57, and the
project's antenna check (`scripts/antenna_gds.py`) on the GDS, on one
thread, from 06:57 to 07:06. Its closure stage then ran by hand (`make
closure` on four threads, 07:16 to about 07:50); neither database was
signed off.
The diodes were then given fixed sites beside their spots (commit 00dd27a),
and release run full15 lays out the base again.

.. image:: diodes1.png

The flow's GDS database: cells green by density, macros grey, antenna
diodes yellow (the lines along the macros' pin edges, outside their halos).

Diodes and routing
------------------

From the global-route log (`5_1_grt.log`) and the detailed router's:

.. code-block:: text

   Macro diodes: 2370 spots, 2263 diodes added      (before the first global route)
   Total Placement Failures: 0                      (legalization, max displacement 92.5 um)
   Total  1847431  515857  27.92%  0 / 0 / 0        (global route: no overflow)
   Macro diodes: 2370 spots, 69 diodes added        (after the global route's repair)
   worst slack max -0.030 / min 0.099 / tns max -0.11   (after the global route)
   Found 12 antenna violations. Inserted 13 diodes.  (detailed route, the flow's repair)
   Number of violations = 0.                        (detailed route, last iteration)
   Found 0 net violations. Found 0 pin violations.  (check_antennas)

2,370 spots (1,970 macro inputs, the rest gates that a macro output drives)
took 2,332 diodes (12,694 um2), since a diode within 40 um serves two spots
on one net. On the GDS database the project's area count gives 50,556 cells
without fill and 920,563 um2 of them, 54.46% of the core with the macros.
On the global-route database, 1,687 of the macro inputs have their diode within 60 um of the pin (the
40 um halo and 2 um), 241 within 80 um, and 13 of tag way 1's data and mask
inputs lie between 100 and 167 um away, where the rows beside the pins were
full.

Antenna check
-------------

.. code-block:: text

   stands: gate (1741.64, 1365.38): ratio 202.7 against 200, from Metal4 up
   stands: gate (1741.64, 1367.35): ratio 202.7 against 200, from Metal4 up
   stands: gate (2249.01, 688.97): ratio 201.1 against 200, from Metal5 up
   stands: gate (2249.01, 690.94): ratio 201.1 against 200, from Metal5 up
   ANTENNA GDS PASS: 14 markers, 4 gates on .../base/6_final.gds: 0 over 220, 4 between 200 and 220

No SRAM input and no gate that an SRAM drives has a marker. The two nets over
200 are input ports: `axi_rdata[24]` and `ex_redirect_pc[11]`, each into a
hold delay cell (`hold30076`, `hold30095`), with no driver inside the block.

Closure stage
-------------

From the closure stage's report (`reports/.../closure/eco.rpt`), on
sign-off's extraction rules and scaling:

.. code-block:: text

   before    slow  setup  -0.338 ns (TNS -6.581)  hold 0.164 ns  slew and load violations 10
   repaired  slow  setup   0.150 ns (TNS  0.000)  hold 0.226 ns  slew and load violations 0
   after     slow  setup   0.067 ns (TNS  0.000)  hold 0.190 ns  slew and load violations 7
   after     fast  setup   2.333 ns (TNS  0.000)  hold 0.033 ns  slew and load violations 0
   macro diodes added: 68

The 7 misses after routing were tag way 1 inputs at 0.74 to 0.81 ns of slew
at slow against the SRAM's 0.595 ns: `A_DIN[19]`, `A_DIN[20]` (each driven
by a `sg13g2_nor2_1`) and `A_BM[24]` to `A_BM[28]` (one `sg13g2_buf_1`).
Along that pin edge the detailed placer had put 48 diodes 40 to 125 um from
their spots, where the rows beside the pins were full, so each stage counted
them as missing and added another, and the nets reached out to both. In the
change that followed, each diode takes the free site nearest its spot and is
FIRM, so that the other cells move instead.
