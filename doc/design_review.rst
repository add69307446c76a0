Igloo-IFU design review
=======================

Each row is a fault that a concrete case showed in the plan before design work
began. The plan and the interface document now carry every fix. Rows A1 to A3
came from a second reading of the plan, and rows S1 to S8 from a reading of
the square derivative's floorplan section before its first placement.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 35 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - Decode stalls with the queue nearly full. A predicted-taken call
       resolves in F2 while the credit rule holds F0, and the next cycle
       issues F1 PC + 8. Decode gets a wrong-path packet that execute never
       redirects.
     - serious
     - A next-address register keeps what F0 selected in a cycle in which it
       did not issue.
     - bench run stalls
   * - R2
     - The loop filter trains on the else arm of an if/else, so the jump that
       ends the if arm never reaches the BTT. A later pass down the if arm
       falls through with the BTB off and execute redirects.
     - serious
     - One trained bit per body packet. An untrained packet reads the BTB and
       adds its hit to the BTT.
     - bench run loops
   * - R3
     - A function called from two sites whose return lines sit in different
       ways flips the return's BTB pointer on every call, so every return is
       a stale replay.
     - serious
     - The return stack pushes the return line's way. Returns never write the
       BTB pointer.
     - bench run calls
   * - R4
     - In a loop that is never filtered the BTB is read every cycle and the
       tags are read in all four ways, so queued pointer writes never drain
       and the targets stay four-way.
     - moderate
     - Bubbles are not idle cycles, BTB pointer writes join the BTB write
       queue, and a write that has waited 16 fetches takes one fetch cycle.
     - bench run calls
   * - R5
     - A pointer write for a set and way is pending when a miss refills that
       way, and the new line inherits the old line's sequential pointer.
     - minor
     - A refill, the invalidate walk or an execute write to the same set and
       way, or to the same BTB index, drops the pending write.
     - bench run pointers
   * - R6
     - Ring events were toggles. After two configuration writes a ring reset
       alone leaves the core on the old word, a core reset reloads the word
       or not by parity, an odd count of invalidates makes a ring reset start
       a walk, and `rst_n` clears the snapshot under a ring read.
     - serious
     - Four-phase handshakes that either reset returns to idle. The word is
       sent again when either reset ends. The snapshot registers have no
       reset, and the status bit comes from a core-reset flag.
     - bench run resets
   * - R7
     - In WFI a ring counter read waits for an interrupt because the snapshot
       logic is behind the closed counters gate. Packets left in the queue
       keep `dec_valid` high over a frozen queue, and a `dec_ready` takes the
       head twice.
     - serious
     - Snapshot registers and the core side of the handshakes are always on,
       and WFI control opens the gate that a ring event needs. WFI entry
       flushes the queue and holds `dec_valid` low, and fetch resumes at a
       redirect.
     - bench run wfi, and the WFI window of workload
   * - R8
     - A jump to an address whose slave answers SLVERR. Nothing is allocated,
       the refill replay misses and issues the same burst again, and decode
       never gets the faulting packet, so the core hangs.
     - serious
     - Each beat keeps its response. A failed line stays in the line buffer
       and serves its fetches with `dec_fault` per beat until the next
       redirect.
     - bench run errors
   * - R9
     - `fence.i` raises `ex_invalidate` while a speculative refill of the
       modified line is open. The walk passes the set and the late beats then
       allocate old code.
     - serious
     - A burst that is open when a walk starts completes without allocating.
     - bench run invalidate
   * - R10
     - `ex_invalidate` and a redirect arrive together. The walk takes F0, the
       one-cycle redirect register is overwritten, and fetch resumes at the
       old PC. A refill replay that finishes after a redirect inserts a
       wrong-path packet.
     - moderate
     - The redirect register holds until F0 takes it. A redirect cancels
       pending refill and stale-pointer replays.
     - bench runs invalidate and resets
   * - R11
     - An ECO configuration that includes the base limits cannot set
       `max_slew_ns` to 0.8, since sign-off stops on a key set twice. The
       revision's 60 ps and 0.8 ns would have no place.
     - moderate
     - `igloo_ifu_eco` includes its own limits file, with the base limits,
       hold uncertainty [0.06, 0.25], `max_slew_ns` 0.8 and a goal of at most
       3% touched.
     - sign-off with `igloo_ifu_eco`; the configuration validates, and the
       ECO has no database to sign off yet (run eco1)
   * - R12
     - The loop budget left out `A_MEN` setup, clock-path OCV and the scan
       flop's setup, and used the best-case SRAM clock-to-out. The loop margin
       was about 1 ns smaller than stated, and an early macro clock was
       credited with a read-path gain that it does not give.
     - minor
     - Budget recomputed. Macro clocks start balanced, with an early macro
       clock only if hold buffers on macro inputs call for it. Macro input
       slew is held to 0.595 ns.
     - placed timing at slow (run full2, +0.04 ns), and the hold-buffer count
       on macro inputs after the first tree (run full1: 55 buffers on 664
       inputs, so macro clocks stay balanced)
   * - R13
     - A stale pointer is found by the F2 compare, so decode cannot see the
       packet only one cycle late as the requirement reads.
     - moderate
     - The requirement is read as one replayed fetch. The two-cycle penalty
       at decode is specified and printed by the bench.
     - bench run pointers (`stale_replay_cycles`)
   * - R14
     - The chip's TopMetal2 grid feeds the block's TopMetal1 pins, so their
       drops add, and a block at 3% leaves the rail over the limit.
     - moderate
     - The block takes 2% in its own configuration and the integration notes
       leave 1% to the chip.
     - sign-off's static IR check against the block's 2% goal (run full1:
       0.10% on VDD, 0.05% on VSS)
   * - A1
     - A BTB entry aliases the inside of a 32-bit instruction (PC[19:11]
       matches and the slot check passes). Execute redirects to the next
       halfword, the same entry hits again, and fetch loops forever.
     - serious
     - Execute sends a clear update (`ex_update_clear`) with the redirect when
       a predicted-taken slot ends no branch. A fetch whose index has a queued
       execute write uses the queued entry, so the removed entry cannot hit.
     - bench run alias
   * - A2
     - The plan did not say when a redirect withdraws older packets, so decode
       could take an old packet after a redirect, or while a walk holds it.
     - moderate
     - From the cycle after a redirect is presented `dec_valid` is low, and the
       queue and every older fetch are discarded, even while a walk holds the
       redirect. Decode discards a packet taken in the redirect's own cycle.
     - bench runs alias, resets and invalidate
   * - A3
     - A core reset shorter than a `ring_clk` period is missed by the ring
       domain, so the configuration word is not sent again and the two sides
       disagree.
     - moderate
     - A core-reset flag is set asynchronously by `rst_n` and cleared only
       after the ring side acknowledges it.
     - bench run resets
   * - S1
     - Square derivative. The loop budget's 2 ns of margin is not there once
       routed register and buffer delays count: in the routed base the worst
       macro input (a tag way's `A_ADDR` behind the redirect register) had
       0.11 ns of slack, so any wire that the square adds falls on that.
     - serious
     - The plan states the margin from the routed base and asks for placed
       setup slack at least as good as the base's before the tree.
     - run square1 (placement slack), sign-off of `igloo_ifu_square`
   * - S2
     - Square derivative. With the BTB centred in the central band, the
       centroid of the nine `A_MEN` pins (1,272, 922) lay inside the BTB, so
       the F0 mux could not stand there. The best legal point put the
       farthest pin at 1,157 um, 77 um more than the base.
     - moderate
     - The BTB stands at the foot of the band, facing north. The centroid
       (1,272, 907) is in open rows, and the farthest pin is 1,088 um away.
     - floorplan check (macro orientation), run square1
   * - S3
     - Square derivative. The tag capture flops stand 805 to 1,214 um from
       the centroid, not about 600, and the northern `A_DOUT` wires pass an
       80 um gap that is all halo, about 270 um without a buffer.
     - moderate
     - The plan gives the measured distances and the unbuffered gap, and
       spends the tag ways' 2.2 ns of read-path spare on them.
     - sign-off timing of `igloo_ifu_square`
   * - S4
     - Square derivative. The plan did not say which figure is held to 53%.
       The routed base's cells would fill 54.1% of the square core.
     - moderate
     - The figure held is the floorplan estimate, as for the base, and the
       plan gives the routed figure beside it.
     - utilization check on `igloo_ifu_square`
   * - S5
     - Square derivative. The locked limits' comment gives margins of 18.9 to
       29.3 um, which are the base die's. A square die within the area goal
       allows at most about 24 um a side.
     - minor
     - None in the limits, which are locked. The derivative's margins (22.68
       and 23.52 um) lie within both.
     - floorplan log of run square1
   * - S6
     - The base floorplan gave the address centroid as (708, 712) and the
       farthest pin as 1,065 um, planning figures that the floorplan
       database does not show (757, 766 and 1,080 um).
     - minor
     - The plan gives the measured figures.
     - none (documentation)
   * - S7
     - Square derivative. The plan gave no clock trunk length.
     - minor
     - The plan gives the trunk from the `clk` pin to the sink centroid.
     - clock tree of run square1
   * - S8
     - Square derivative. The plan did not say that the derivative's locked
       limits replace the requirements' 1.6:1 outline and edges, nor hold the
       0.5% squareness.
     - minor
     - The plan says so, and the floorplan check holds the core to 1:1 within
       0.5% and the die to within a site.
     - floorplan check on `igloo_ifu_square`

Two risks came without a failing case, and both have since been measured.
The ECO's 0.8 ns transition limit touches every base net between 0.8 and
1.2 ns. The first routed run (full1) counted 124 such nets (0.29%), and on
the final base database of release run full8 the slew window holds 8 of
48,038 nets (0.02%). The same run gives 3,060 hold buffers, 5.49% of the
cell area, against the bar of 8%. The idle ratio of the base, judged at the
slow corner with that corner's Liberty and parasitics, is 3.90% in release
run full11 (3.77% at typical and at fast, for information), against the
bar of 15%; full8 had measured 3.77% at typical only.
