eco1: first ECO attempts on full1
=================================

The ECO script (flow/eco/eco.tcl) ran twice on the routed base database of
run full1 with four threads. Neither run wrote an ECO database, so the ECO
revision has no sign-off figure yet.

Before the ECO, the base held to the revision's limits with signoff's sdc,
slack and electrical checks on the ECO configuration:

====== ==================================== ========================= ==================
corner setup                                hold                      pins over 0.8 ns
====== ==================================== ========================= ==================
slow   -1.592 ns, 428 endpoints, -112.7 ns  -0.093 ns, 1 endpoint     1009
typ    met                                  -0.080 ns, 4 endpoints    76
fast   met                                  -0.113 ns, 18 endpoints   0
====== ==================================== ========================= ==================

The repair steps themselves ran. repair_design found 302 slew, 4 fanout and
13 load misses, resized 233 cells and inserted 121 buffers. Hold repair
inserted 49 buffers for 50 endpoints. Legalization moved no locked cell. That
touches at least 403 of 42,960 cells (0.94%), not counting resized cells that
legalization moved.

The first run stopped in detailed routing on wires that the router read back
from the database::

    [ERROR DRT-1010] Unsupported non-orthogonal wire

on 64 nets, each with a wire ending in an extension point at an off-grid macro
pin or a port. The second run destroyed the wires of all 2,646 nets with such
points as well. The router then reassigned tracks over the whole design and
reported 121,669 violations at a third of its first pass, and we stopped it
after 21 minutes.

Open: a way to keep the base wiring and route only the touched nets (fresh
guides for the affected nets, or routing from the DEF with the held nets made
special), then the ECO database, its GDS and its sign-off. The count of pins
between 0.8 and 1.2 ns on the routed base (1009) is far above the 73 nets that
the clock-tree database showed, so the base run's slew margin has to come
down before the ECO can stay within 3% of the cells.
