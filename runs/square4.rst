square4: the square derivative's last round, on full13's closure database
========================================================================

The last round (flow/eco/round.tcl, commit 87bcf40) ran on the derivative's
closure database of release run full13 (MD5 aa173493...), out of make, on
four threads as the Makefile pins the ECO scripts, from 07:20 to 07:40. Its
base extraction was the one that full13's hold round had written from the
same database with the same script (`flow/eco/extract.tcl`). One setting
differed from the Makefile's: the session's `FILL_CELLS` was the platform's
default (`sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8`), where
the project's configuration gives `sg13g2_fill_1` to `sg13g2_fill_8`. Fill
comes after routing, so the routed wires and every timing figure are those
that the make rule gives, and 5,925 more fill instances (decap cells among
them) stand in the rows. Its GDS came from the flow's `do-gds` step with the
round as its variant.

.. image:: square4.png

The round's database: the macro column against the east edge, the decode
strip on the west, the BTB at the foot of the central band.

The round
---------

From its report (`reports/.../round/round.rpt`), each figure on the
closure database's extraction with sign-off's rules and scaling, the
changed nets estimated until the last line, which is the round's own
extraction after routing:

.. code-block:: text

   before   setup at slow   0.180 ns, hold at fast  -0.055 ns, hold at slow   0.136 ns
   clock branch clkgate_branch28738: removed clkbuf_1_0__f__29680__buffered28560;
     branch root now driven by clkbuf_0__29680__buffered28560, arrival at slow 2.296 ns, was 2.504 ns
   clock branch clkgate_branch28795: ... 2.290 ns, was 2.495 ns
   clock branch clkgate_branch28792: ... 2.502 ns, was 2.713 ns
   clock branch clkgate_branch28797: ... 2.313 ns, was 2.519 ns
   hold at u_core.g_way[1].u_data.u_macro/A_ADDR[2]: -0.055 ns at fast,
     sg13g2_dlygate4sd2_1 in front of it reads 0.047 ns (setup 2.805 ns at slow)
   edited   setup at slow   0.180 ns, hold at fast   0.039 ns, hold at slow   0.136 ns
   nets routed again: 6
   after    setup at slow   0.180 ns, hold at fast   0.039 ns, hold at slow   0.137 ns
   cells: removed 8 clock buffers, added 1 delay cells and 0 diodes
   run time: 19.7 min, of which routing 17.5 min

The arrivals are with the SDC's 5% derate. The smallest delay cell,
`sg13g2_dlygate4sd1_1`, left the address pin under the 0.03 ns margin, so
the round took the next. The detailed router ended with 0 violations after
three optimization passes (418, 3, 0) and no antenna.

Sign-off
--------

`signoff run signoff/igloo_ifu_square.toml --record` on this database, 7
threads, from 07:43 to 07:58:

.. code-block:: text

   SIGNOFF PASS igloo_ifu_square: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     slack hold/func/fast_1p32V_m40C: 0.039167 ns, u_core.u_refill.line_data[16]_reg/Q to
       u_core.g_way[1].u_data.u_macro/A_DIN[16]
     slack setup/func/slow_1p08V_125C: 0.18018 ns
     clocks port_skew/func/slow_1p08V_125C/clk: 0.32713 ns (at most 0.5),
       u_core.u_tag_compare.data_entry[12]_reg/CLK at 2.805, mean 2.477; 0 of 729 port registers over
     clocks port_skew typical 0.252 ns, fast 0.191 ns; clock slew 140.23 ps at typical
     mutants 26 of 30, control 20 of 20

It wrote the derivative's 21 recorded figures to runs/signoff.csv, among
them wire length 3.675 m (release 1.4's rows read 3.461 m), setup +0.180 ns
and hold +0.039 ns. The static drop read 0.100% on VDD (1.2 mV) where
full13's closure database read 0.053%; the power tool's grid had 656,080
resistors against 327,898 there. The cause was not traced; the fill cells
are the one known difference of this database from the make rule's.
