full14: release run 1.6, the derivative's last round
====================================================

`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean checkout of
commit 8d70592, in an empty build folder, with the lock beside the
checkout, from 08:03 to 11:12. The commit adds the square derivative's last
round (flow/eco/round.tcl, commit 87bcf40) after its closure stage, and the
derivative's figures that run square4 recorded. The RTL is that of commit
2c3cf8c, as in full13. CI (`.ci/run` from a clean clone with an empty HOME)
passed, 6 of 6 steps, on commit e62c8d0 beside the run's layouts.

Two other jobs shared the machine during the layouts, not during the
sign-offs: the make rule's round on a copy of full13's closure database
(four threads, 08:04 to 08:30), and the derivative's views from it (four
threads, 08:48 to 08:56, after a first start that began rebuilding the
derivative's flow in its own folder and was stopped after 10 minutes).

The run
-------

Every database up to the closure stages equals full13's by MD5 (base
closure 7374e65e, square closure aa173493), and the derivative's round
database (942bb108) equals the one that the make rule built on full13's
closure database, from which the derivative's views were written. The
round removed the same 8 clock buffers and added the same delay cell as in
square4, with setup +0.180 ns at slow and hold +0.039 ns at fast after its
own routing.

.. code-block:: text

   SIGNOFF PASS igloo_ifu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS igloo_ifu_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS igloo_ifu_square: 30 passed; not applicable: frozen, rebuilt, levels, faults
   rc=0

Every project check passed, each with its fault run failing on its bad
input: for the base and the derivative scan shift, reset X, utilization,
idle ratio and slew window, for the ECO revision utilization, idle ratio and
scan shift. The mutants were 26 of 30 and 20 of 20 in each sign-off.

Figures
-------

================================ ==================== ==================== ====================
figure                           `igloo_ifu`          `igloo_ifu_eco`      `igloo_ifu_square`
================================ ==================== ==================== ====================
setup, slow / typical / fast     +0.169 / +1.564 /    +0.044 / +1.557 /    +0.180 / +1.666 /
                                 +2.335 ns            +2.331 ns            +2.372 ns
hold at fast                     +0.028 ns            +0.050 ns            +0.039 ns
worst transition at slow         0.480 ns (0.595)     0.711 ns (0.8)       0.482 ns (0.595)
clock slew at typical            113.83 ps            111.09 ps            140.23 ps
`clk` mean at slow               2.344 ns             2.339 ns             2.477 ns
port skew at slow                0.156 ns             0.157 ns             0.327 ns
static IR drop, worse rail       0.071% (0.85 mV)     0.071% (0.85 mV)     0.062% (0.74 mV)
power at typical (estimate)      58.04 mW             58.05 mW             60.67 mW
placed standard cells            48,488               48,644               48,955
utilization (project check)      54.21%               54.28%               54.29%
hold buffers                     2,971 (5.32%)        2,976 (5.31%)        2,877 (5.12%)
idle ratio at slow               4.18%                4.18%                3.54%
================================ ==================== ==================== ====================

The derivative's scan chains on `clk` hold 1,000 to 1,006 flops, and chain
7 on `ring_clk` 54. Its static drop equals full13's closure database's,
where square4, with decap cells among its fill, had read 0.100%.

Time
----

========================================== ========
step                                       end
========================================== ========
base and square closure databases          09:32, 09:33
square: last round and GDS                 09:52, 09:53
ECO database and GDS                       10:10
base: sign-off report                      10:21
ECO: sign-off report                       10:43
square: sign-off report                    11:02
end, after the derivative's checks         11:12, exit status 0
========================================== ========
