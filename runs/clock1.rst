clock1: clock tree trials on full2's placement
==============================================

Run full2's clock tree gave 3.4 to 3.9 ns of insertion at the slow corner and
its report fell to -2.43 ns after the tree. We built the tree again from
full2's placed database (frozen RTL, commit 0123e50) with different settings,
each without the repair that follows the tree, and read insertion and skew
by group with `make clock-report` (placement parasitics, slow corner). Each
trial took one to six minutes at two threads.

The tree builder's log shows what full2's tree did::

    [INFO CTS-0102]  Path depth 9 - 9          (net clk, to the root gates)
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 163 delay buffers

The root gates sat nine levels down a tree that also served the always-on
registers on both edges of the core. Below them, every local gate is a
size-1 cell driving a long wire to its tree's first buffer (0.74 ns of slew,
0.62 ns of delay in the worst case), so the deepest branches were long, and
the builder padded every other branch with chains of up to 20 delay buffers
to match them. The -2.43 ns of full2's report was an output port path
(`invalidate_port` to `dec_valid`) launched behind one of those chains, read
before the constraints were sourced again with the tree built.

===== ===================================================== ============ =========== ============
trial settings                                              insertion    worst group padding
                                                            (ns)         skew (ns)   buffers
===== ===================================================== ============ =========== ============
A     flow settings, `-delay_buffer_derate 0`               3.40 - 4.04  0.51        163
B     no balancing (`-no_insertion_delay`)                  1.69 - 4.62  1.37        0
C     trunk and root cluster, 300 um spacing, no balancing  0.73 - 3.45  1.91        0
D     as C, with balancing                                  2.98 - 4.01  0.96        203
E     as D, with a buffer after every clock gate            2.30 - 2.90  0.60        39
===== ===================================================== ============ =========== ============

Trial E is the structure that the plan now describes (Clock tree), and the
flow builds it with `flow/scripts/clock_root.tcl`. Its groups:

============ ======= ========== ========== ========== ==========
group        sinks   min (ns)   mean (ns)  max (ns)   skew (ns)
============ ======= ========== ========== ========== ==========
fetch        1291    2.295      2.581      2.897      0.601
predict      4015    2.407      2.591      2.755      0.347
refill       1019    2.368      2.580      2.687      0.319
counters     256     2.543      2.567      2.589      0.047
always-on    428     2.401      2.476      2.628      0.227
macros       9       1.508      1.566      1.611      0.103
ring_clk     54      0.854      0.876      0.946      0.092
============ ======= ========== ========== ========== ==========

The macros' clock pins came out 1 ns ahead of the registers. With the
constraints read again, the memory enables then missed setup by 0.65 ns
(`A_MEN` of tag way 3), while the read paths kept 1.34 ns. Buffers in front
of each macro clock pin until it arrives with the registers' mean (about
eight `sg13g2_buf_16` a macro) took the enables to -0.06 ns and left the read
paths 0.49 ns, which the repair after the tree can close. The flow now does
this in `flow/scripts/clock.tcl`.

Not checked here: hold, extracted parasitics, and the fast corner. The first
full run with this tree (full3) gives those.
