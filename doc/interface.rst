Igloo-IFU interface
===================

Igloo-IFU fetches 8-byte packets for the decode stage of an RV32IMC pipeline.
It sees four interfaces besides the test pins: decode and execute on the east
edge, the AXI4 read master on the north edge and the configuration and counter
ring on the west edge. Everything below is seen at the ports of `igloo_ifu`.
Cycles are `clk` cycles unless the ring is named.

Clocks and resets
-----------------

=============== ===== ===========================================================
port            dir   description
=============== ===== ===========================================================
clk             in    core clock, 8.333 ns (120 MHz)
rst_n           in    core reset, active low, asserted asynchronously, released
                      through a two-flop synchronizer
ring_clk        in    ring clock, 50 ns, asynchronous to `clk`
ring_rst_n      in    ring reset, active low, same scheme on `ring_clk`
=============== ===== ===========================================================

All ports except the ring ports and `ring_rst_n` belong to `clk`. Inputs are
sampled and outputs change at the rising edge.

Decode
------

===================== ===== ======= =====================================================
port                  dir   width   description
===================== ===== ======= =====================================================
dec_valid             out   1       a packet is offered
dec_ready             in    1       decode takes the packet in this cycle
dec_pc                out   31      [31:1], address of the first valid halfword
dec_data              out   64      the aligned 8 bytes at {dec_pc[31:3], 3'b000}
dec_fault             out   1       the bus answered SLVERR or DECERR for this beat
dec_pred_taken        out   1       a taken branch ends in this packet
dec_pred_slot         out   2       halfword index of that branch's last halfword
dec_pred_target       out   31      [31:1], predicted target
dec_pred_gshare_index out   9       gshare index used for this packet
dec_pred_ras_ptr      out   3       return stack pointer before this packet's prediction
===================== ===== ======= =====================================================

A packet is transferred in every cycle in which `dec_valid` and `dec_ready` are
both high. The payload holds while `dec_valid` is high and `dec_ready` is low,
except that a redirect withdraws it (see Execute). Halfwords below `dec_pc[2:1]`
are not part of the packet. When `dec_pred_taken` is high, halfwords above
`dec_pred_slot` are not part of the packet either, and the next packet starts at
`dec_pred_target`. Otherwise the next packet starts at `{dec_pc[31:3] + 1, 2'b00}`.
`dec_pred_slot` is never below `dec_pc[2:1]`. The prediction fields are zero when
`dec_pred_taken` is low, except the gshare index and stack pointer, which decode
returns with the branch's update.

A packet with `dec_fault` high carries no usable data. Decode raises the
instruction access fault when it executes from it.

Throughput is one packet per cycle on sequential hits with `dec_ready` high. A
predicted-taken hit whose target line needs no replay costs one bubble, so the
target packet reaches decode two cycles after the branch packet. A stale way
pointer costs two cycles at decode (see Way pointers).

The packet queue holds four packets. `dec_ready` reaches only the queue, so a
stall of any length loses and repeats nothing.

Execute
-------

====================== ===== ======= ==================================================
port                   dir   width   description
====================== ===== ======= ==================================================
ex_redirect_valid      in    1       fetch restarts at `ex_redirect_pc`
ex_redirect_pc         in    31      [31:1], restart address
ex_update_valid        in    1       a branch resolved, or a predicted slot held none
ex_update_pc           in    29      [31:3], address of the packet that holds the branch's last halfword
ex_update_slot         in    2       halfword index of the branch's last halfword
ex_update_type         in    2       0 conditional, 1 jump, 2 call, 3 return
ex_update_taken        in    1       the branch was taken
ex_update_clear        in    1       no branch ends at this slot: remove the BTB entry
ex_update_target       in    31      [31:1], resolved target
ex_update_gshare_index in    9       `dec_pred_gshare_index` of the packet
ex_update_ras_ptr      in    3       `dec_pred_ras_ptr` of the packet
ex_invalidate          in    1       one-cycle request to invalidate the cache and the BTB
ex_wfi                 in    1       level, the core waits for an interrupt
====================== ===== ======= ==================================================

Every input is registered at the port, so its effect starts one cycle after it
is presented.

Redirect
~~~~~~~~

A redirect presented in cycle t withdraws everything older at once. From cycle
t+1 `dec_valid` is low until the first packet of the new path, and at the end of
t+1 the queue and every fetch in flight are discarded. A packet taken in cycle t
itself (with `dec_valid` and `dec_ready` high) is older than the redirect, and
decode discards it. The new path's first packet is at decode in cycle t+4 when it
hits in the cache, so the redirect-to-packet latency is four cycles. It is five
in three cases, never more on a hit:

- the redirect targets the second packet of any line in the set of a refill
  that has written only its first packet, and waits for the second write;
- the redirect brings a BTB write while the write queue holds two execute
  writes, and waits one cycle for it to drain;
- the redirect is presented while `ex_wfi` is high, or in the first cycle f in
  which it is low, and reaches decode in f+5, because the root clock gates
  open a cycle after the fall. From f+1 on it takes four cycles.

A redirect takes the arrays ahead of a line write. A redirect to a line whose
refill has not yet written its first packet misses and is fetched again once
the line is written.

The redirect is held until fetch takes it. During the reset walk and the
invalidate walk it waits for the walk to end, with `dec_valid` low. A later
redirect replaces a held one. A redirect cancels a pending refill replay and a
pending stale-pointer replay. It does not stop a burst on AXI: the burst
completes and its line is allocated as usual.

A redirect in the same cycle as an update is taken after the update, and
restores the global history and the return stack pointer from it:

- the global history becomes `ex_update_gshare_index ^ ex_update_pc[11:3]`,
  shifted left by one with `ex_update_taken` entering bit 0 when the branch is
  conditional;
- the stack pointer becomes `ex_update_ras_ptr`, plus one for a call (whose
  return address is written again at that position) and minus one for a return.

A redirect without an update keeps the history and the stack pointer. A clear
update restores the history without a shift and the stack pointer to
`ex_update_ras_ptr`, without a call's or a return's step, whatever its type,
and trains no gshare counter.

Update
~~~~~~

An update with `ex_update_clear` low is a resolved branch:

- a conditional branch moves its gshare counter at `ex_update_gshare_index` one
  step towards its outcome, saturating;
- a taken branch presented together with a redirect writes its BTB entry at
  index `ex_update_pc[10:3]`: valid, partial tag `ex_update_pc[19:11]`, slot,
  type, target `ex_update_target` and an invalid way pointer;
- other updates leave the BTB alone.

An update with `ex_update_clear` high writes an invalid entry at index
`ex_update_pc[10:3]`. Execute must send it, with the redirect to the next
halfword, whenever a predicted-taken slot does not end a branch instruction, for
example when the partial tag aliases the inside of a 32-bit instruction.
Otherwise the same false hit repeats after the redirect and the core never
executes that instruction. `ex_update_clear` is valid only together with
`ex_redirect_valid`.

BTB writes go through a two-entry write queue, written in cycles in which fetch
does not read the BTB. A full queue, or an entry that has waited 16 fetches,
takes one fetch cycle. A fetch of an index that has an execute write still in
the queue uses the queued entry in place of the one that it read, so a
prediction never lags an execute write and a removed entry never hits again.
Queued pointer writes are not forwarded.

Invalidate
~~~~~~~~~~

`ex_invalidate` starts a walk of 256 cycles that clears the valid bit of every
tag entry in all four ways and of every BTB entry. Fetch stops at once: the
queue and the fetches in flight are discarded and `dec_valid` stays low until
the walk has ended and a redirect has been taken. Execute sends the redirect for
the instruction after the fence, which is held until the walk ends. Fetch stays
stopped 257 cycles for each walk, one to start it and 256 to clear the sets:
after `ex_invalidate` with a redirect in cycle t, the redirect's fetch issues in
t+258, so a miss puts its address on AXI in t+261, and with a second request
during the walk the fetch issues in t+515. A burst that is open when the walk
starts, or that ends as it starts, completes on AXI and allocates nothing, so
no line fetched before the request survives it. Any number of requests during
a walk, from either source, start one more walk after it. Predictors other
than the BTB are kept. BTB writes that are queued when the walk starts, or that
arrive during it, are dropped, since the walk clears every entry.

A ring invalidate (command 3) starts the same walk without discarding the
stream, since execute is not told of it. Fetch stops issuing, the fetches in
flight go on to the queue, or miss and wait for their refill, and the walk
starts once none is left in flight, a few cycles after the request. Decode
goes on taking the queue during the walk and after it, so packets fetched
before the walk, at most four, still reach decode. After the walk fetch goes
on without a redirect, with the packet that follows the last one queued on the
predicted path, and fetches its line again. Predictions follow the usual rules
from the cleared BTB. So decode gets the stream in order, with nothing lost or
repeated, and sees a stall of about 260 cycles and the misses after it. During
WFI the stream is already discarded, so fetch waits for the wake redirect as
usual.

WFI
~~~

When `ex_wfi` rises, fetch stops issuing, an open burst completes, the queue
and pipeline are flushed and `dec_valid` stays low. The root clock gates then
close. Fetch resumes at the first redirect, which is held until `ex_wfi` has
fallen. Ring commands are served during WFI: the gate that a command needs
opens for it and closes again.

AXI4 read master
----------------

============ ===== ======= ===============================================
port         dir   width   description
============ ===== ======= ===============================================
axi_arvalid  out   1       read address valid
axi_arready  in    1       read address ready
axi_araddr   out   32      address of the missing packet (8-byte aligned)
axi_arlen    out   8       always 1, two beats
axi_arsize   out   3       always 3, eight bytes a beat
axi_arburst  out   2       always 2, WRAP
axi_rvalid   in    1       read data valid
axi_rready   out   1       high whenever the core is out of reset
axi_rdata    in    64      read data
axi_rresp    in    2       0 OKAY; 2 SLVERR and 3 DECERR are errors
axi_rlast    in    1       last beat
============ ===== ======= ===============================================

A miss issues one WRAP burst for its 16-byte line, critical packet first. At
most one burst is outstanding. `axi_arvalid` holds with a stable address until
`axi_arready`. IDs are not used: the interconnect gives the block one ID.

The refill unit keeps each beat with its response. A line with an error on
either beat is not allocated. It stays in the line buffer, which serves fetches
to that line without a lookup or a new burst until the next redirect, and each
packet's `dec_fault` follows the response of its own beat. The redirect ends
the service when fetch takes it, so also when it arrives during WFI, and a walk
ends it too. Whether a burst that ends after a redirect serves fetches after
that redirect from the line buffer is free. A line without an
error is written to the way that pseudo-LRU picks and fetched again from the
array (the refill replay).

Caches and predictors
---------------------

The instruction cache holds 256 sets of four 16-byte lines. The set index is
PC[11:4] and the tag PC[31:12]. A tag entry holds valid, the tag and the
sequential-line way pointer (valid and way). The BTB holds 256 entries indexed
by PC[10:3], one branch per packet. An entry holds valid, a partial tag
PC[19:11], the slot, the type, the target PC[31:1] and the target-line way
pointer.

A fetch hits the BTB when the entry is valid, the partial tag matches and the
slot is not below the fetch's start halfword. Jumps, calls and returns are then
predicted taken, and conditional branches follow their gshare counter. The
gshare index is PC[11:3] XOR the 9-bit global history, which shifts in the
predicted direction of every conditional hit. Calls push the address of the
halfword after the slot with the way of that line, and returns pop it. The
return stack has eight entries and wraps.

Gshare counters reset to weakly not-taken (01). The global history and stack
pointer reset to zero.

Way pointers
~~~~~~~~~~~~

When a way pointer is valid, only that tag way and data way are enabled. The
second packet of a line uses the first packet's way. The first packet of the
next line uses the sequential pointer read with the first packet of the previous
line. A predicted-taken target uses the BTB pointer, and a predicted return uses
the way that the return stack pushed. A fetch without a valid pointer enables
all four ways.

A mismatch in the single-way tag compare is a stale pointer. The fetch is
replayed once with all four ways, and decode sees the packet two cycles later
than with a correct pointer. After a four-way fetch resolves its way, the
pointer that should have named it is written (a masked write):

- a tag pointer write waits for a cycle in which its way is not read;
- a BTB pointer write joins the BTB write queue;
- a write that has waited 16 fetches takes one fetch cycle, and a tag pointer
  write that replaces a pending one for the same way keeps its wait;
- a refill, the invalidate walk or an execute write to the same set and way, or
  to the same BTB index, drops a pending pointer write.

Returns never write the BTB pointer, so returns to alternating call sites keep
their pointers.

Loop filter
~~~~~~~~~~~

A predicted-taken backward branch whose target lies within 64 packets starts a
loop. The next iteration trains: every BTB hit in the body goes to the branch
trace table (BTT, `BTT_DEPTH` entries) with its offset from the loop start, and
each body packet fetched sets its trained bit. From the next taken loop branch
the filter runs. The BTB is then not read for trained packets inside the body,
and their predictions come from the BTT. An untrained packet reads the BTB and
adds its hit to the BTT. Any redirect or walk, a BTB write to an address in the
body, a taken branch out of the body, a fall-through past the loop end or a full
BTT ends filtering.

A trained packet still reads the BTB when it is fetched as one of these:

- the target of a predicted return,
- the target of any other taken prediction whose entry came from the BTB or the
  write queue rather than from the BTT,
- a stale-pointer replay of a fetch whose entry came from the BTB or the write
  queue,
- a refill replay.

The trained bit is looked up when the fetch before the packet issues, or, for
the target of a BTT prediction, when the packet with the branch is in F1.

Predictions with the filter on equal those with it off, so the packet stream at
decode is the same either way.

Configuration and counter ring
------------------------------

============== ===== ======= =============================================
port           dir   width   description
============== ===== ======= =============================================
ring_in_valid  in    1       a ring byte is on `ring_in_data`
ring_in_data   in    8       ring byte
ring_out_valid out   1       a ring byte is on `ring_out_data`
ring_out_data  out   8       ring byte
ring_node_id   in    4       this node's address, a static strap
============== ===== ======= =============================================

The ring carries frames of seven bytes, one byte in each `ring_clk` cycle with
`ring_in_valid` high. Gaps between bytes are allowed. Every byte leaves on
`ring_out` one `ring_clk` cycle after it arrived. A frame whose node field is
`ring_node_id` is answered in place: the node replaces its status and data
bytes. Other frames pass unchanged.

===== ============================================================
byte  content
===== ============================================================
0     command [7:4], node [3:0]
1     argument
2     status, written by the addressed node
3-6   data, least significant byte first, written by the addressed node
===== ============================================================

========= ================== ==============================================
command   name               action and answer
========= ================== ==============================================
1         write config       store argument bits 3 to 0 as the configuration
                             word and send it to the core; data 0
2         read config        data is the ring side's configuration word
3         invalidate         start an invalidate walk in the core; data 0
4         counter clear      clear all eight counters; data 0
5         snapshot           copy all eight counters to the snapshot
                             registers; data 0
6         read snapshot      argument bits 2 to 0 are the counter index; data
                             is its snapshot
========= ================== ==============================================

Status bits: 0 done, 1 busy, 2 core in reset. Argument bits that a command does
not use are ignored.

=============== ================================================ ====== ========
command         condition                                        status data
=============== ================================================ ====== ========
1, 2            always                                           0x01   as above
3, 4, 5         core-reset flag seen (see below)                 0x04   0
3, 4, 5         previous event of this kind not yet acknowledged 0x02   0
3, 4, 5         otherwise, the event is started                  0x01   0
6               core-reset flag seen                             0x04   0
6               the last snapshot has been acknowledged          0x01   snapshot
6               a snapshot is in progress                        0x02   0
6               no snapshot since the ring reset, or the last    0x00   0
                one was dropped by a core reset
0, 7 to 15      always                                           0x00   0
=============== ================================================ ====== ========

Rows are taken in order, and a command answered busy or core in reset is
dropped. Done means that the event has been started. The walk or the clear
completes in the core afterwards.

A write config is always taken, also during a core reset. The node sends the
word once the previous configuration transfer has been acknowledged and the core
is out of reset, so after several quick writes the core ends with the last one.
Read config returns the last word written.

The configuration word is eight bits. Bits 7 to 4 read as zero.

===== ==================== ======= =================================
bit   name                 default effect when low
===== ==================== ======= =================================
0     predict enable       1       every packet is predicted not taken, and the
                                   global history and the return stack change
                                   only by restores
1     way pointer enable   1       every fetch enables all four ways
2     loop filter enable   1       the BTB is read for every fetch
3     counters enable      1       the counters hold
===== ==================== ======= =================================

Ring-to-core events are four-phase request and acknowledge handshakes through
two-flop synchronizers, one for each event: configuration word, invalidate,
counter clear and snapshot. Either reset returns them to idle, so no outcome
depends on earlier requests. The ring node sends the configuration word again
whenever either reset ends. It sees the end of a core reset through a core-reset
flag that `rst_n` sets asynchronously and that clears only after the ring side
has acknowledged it, so a reset shorter than a `ring_clk` period is seen too.

While the node sees the flag it withdraws every open request, so an event that
a core reset catches is dropped and is not taken after the reset. The node sees
the flag at most three `ring_clk` cycles after `rst_n` falls, and sees it cleared
at most eight `ring_clk` cycles after `rst_n` rises. A command whose status byte
passes inside either window may get either answer.

Counters
~~~~~~~~

===== ==============================================================
index event counted, one per `clk` cycle at most
===== ==============================================================
0     packet transferred to decode
1     redirect taken by fetch
2     burst issued (cache miss)
3     stale-pointer replay
4     fetch with all four ways enabled
5     fetch that read the BTB
6     fetch served from the BTT, so without a BTB read
7     predicted-taken packet
===== ==============================================================

Events 4 to 6 are counted when F0 issues the fetch, including fetches that are
squashed later. Event 3 is counted when F2 detects the stale pointer, event 2
at the address handshake and event 7 when the packet is transferred. Event 1 is
counted when fetch takes the redirect, so a redirect that waits for a walk, a
line write or the write queue is counted once, in the cycle it is taken.

These rules of the fetch pipeline decide the counts of events 2, 4, 5 and 6:

- In the cycle in which F2 detects a miss, F0 still issues the next fetch (the
  predicted target of the missing packet, or the next packet). F1 drops it, and
  it is counted as events 4 to 6. The address handshake, and so event 2, comes
  one cycle after the miss at the earliest.
- A miss while a burst is open, or while its line is being written, issues no
  burst. Once that line is written, the missing packet is fetched again with all
  four ways, and when it misses again its burst is issued. The refetch and the
  fetch issued beside it are counted as events 4 to 6.
- A write that is due (a full write queue, or a pointer or BTB write that has
  waited) holds every fetch but a redirect for that cycle, including a replay or
  a predicted target. A write that has waited is due in the cycle after the
  sixteenth fetch, counting from the cycle in which it reached its queue.
- One tag pointer write is pending for each tag way. A newer write for the same
  way replaces the pending one and keeps its wait, so the sixteen fetches count
  from the first of them, unless the pending one was written in that cycle.
- A BTB write whose index (PC[10:3]) lies in the index range of the loop body
  ends training or filtering when it enters the write queue. This holds for the
  pointer write of a four-way target fetch too, so a loop whose branch target
  had no valid pointer trains again on its next pass.

Event 6 counts a fetch that the loop filter serves from the BTT, which does not
read the BTB. If an execute write of the same BTB index is still in the write
queue, the fetch takes the queued entry as a BTB read would (see Update). It
predicts from that entry and adds it to the BTT, and it is still counted as
event 6, not as event 5.

A predicted return never writes the BTB pointer. When the return address opens
the line after the call's line, the return stack takes the way from the call
line's sequential pointer. If that pointer is invalid or stale, the return's
target fetch enables all four ways (event 4), and once it resolves it writes the
call line's sequential pointer. Later returns to that line, and the squashed
sequential fetch after the call, then enable one way.

Counters are 32 bits wide and wrap. They count only while the counters enable
bit is set and reset to zero with `rst_n`. A clear in the same cycle as an event
wins. A snapshot copies all eight counters in one `clk` cycle. Snapshot
registers have no reset, so after a core reset a read snapshot still returns
the last snapshot taken before it.

Test
----

=========== ===== ======= ============================================
port        dir   width   description
=========== ===== ======= ============================================
scan_en     in    1       scan shift
test_mode   in    1       test mode: resets come from the pins, clock gates follow `scan_en`
scan_in     in    8       chain inputs; chains 0 to 6 on `clk`, chain 7 on `ring_clk`
scan_out    out   8       chain outputs
=========== ===== ======= ============================================

Reset
-----

A core reset alone (`rst_n` low with `ring_rst_n` high) keeps `dec_valid`,
`axi_arvalid` and `axi_rready` low and ignores the execute inputs. The
predictors (gshare counters, global history, stack pointer) and the counters
are reset while `rst_n` is low. Execute inputs sampled at the first two rising
edges of `clk` after `rst_n` rises are ignored. After its release the core walks
all 256 sets to invalidate the tags and the BTB, and takes the configuration
word that the ring node sends again. Until that word arrives the core uses the
defaults. A redirect presented during the walk is held and taken when it ends,
and its fetch issues 259 cycles after the first rising `clk` edge that samples
`rst_n` high. An update during the walk trains gshare as usual, and the walk
drops its BTB write. The ring keeps running, and a counter read during the
reset answers core in reset.

A ring reset alone keeps `ring_out_valid` low and restores the configuration
defaults. The core keeps fetching on its current word. A word that the node
sent before the reset and that the core has not yet taken still arrives
unchanged, because the node's transfer register takes no reset. The node takes its first
byte at the third rising edge of `ring_clk` after `ring_rst_n` rises, and that
byte is byte 0 of a frame. It sends the default word on the fifth rising edge,
and the core takes it on the third rising edge of `clk` after that one, or on
the fourth when the first synchronizer stage resolves late. So the defaults
take effect 2 to 4 `clk` periods after the fifth `ring_clk` edge.

A core reset alone ends with the word that the ring side holds. The node sends
it on the second rising edge of `ring_clk` after it sees the core-reset flag
cleared, or on the first when a write is waiting, which is at most ten
`ring_clk` cycles after `rst_n` rises. The core takes it 2 to 4 `clk` periods
after that edge, as above. The reset walk lasts longer, so the first packet
after a core reset is already fetched with the word.

A new word acts in the cycle after the edge that takes it. No packet that
crosses decode on that edge or earlier shows the new predict enable bit, and
packets that were queued before it keep their predictions. A counters enable
bit that rises starts the count with the events of the second `clk` edge after
the one that takes the word, because the counters' clock gate takes its enable
from a register, or with those of the first edge while a counter clear is
under way. One that falls stops the count from the first edge.

A frame that is on the ring when its node is reset is lost. The ring master
retries after a time-out. Because the node counts frame bytes from the end of
its reset, `ring_rst_n` must reset the ring master and every node together.
