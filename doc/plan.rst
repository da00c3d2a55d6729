Guwahati-SF specification
=========================

Guwahati-SF is the snoop filter slice of one DDR5 channel of the CXL
accelerator. The accelerator exposes its device memory to up to four hosts and
carries eight slices, one per channel. Every access to the channel passes
through the slice, from the hosts on the host request port and from the
accelerator fabric on the device request port. For each access the slice
decides whether a host may hold the line, recalls the line from the hosts
first when one might, and passes the request to the memory controller with
its decision.

The block is closed flat as one level, ``guwahati_sf``, in ASAP7 at 900 MHz.
It contains ten fakeram_256x64 macros and about 62,000 placed standard
cells. The ports, formats, registers and every outcome that you can see
at the ports are given in "Guwahati-SF interface".

Function
--------

Each of four bank pipelines holds an inclusive, sectored filter of 256 sets
of four ways. One 32-bit entry tracks a sector of four 64-byte lines with a
state per line (I, S or E) and a vector of the hosts that may hold a line of
the sector. A region summary, mirrored in two macros so that each request port
has its own read, tracks whole 4 KB regions with one entry per region index.
A host that streams a full region is merged into one region entry, which frees
16 bank entries. A conflicting request splits its sector back out into the
bank filter.

When a request needs a line that a host may hold, the slice parks it in a
recall queue entry, which sends a BISnp to each host concerned and retires on
their BIRsps. The request then replays through its bank. An in-flight tracker
holds the sectors under recall and the region indexes under merge or split, so
that requests racing those transitions wait or retry. Every accepted request
gives exactly one result, host requests on ``res0`` and device requests on
``res1``. Configuration and counters are reached over a register ring on its
own clock.

The filter keeps these invariants between operations:

1. A line is tracked by its sector's bank entry or by its region entry with
   the sector's bit set, never both.
2. A line in E belongs to a sector whose sharer vector holds one host, the
   owner.
3. Every host that may hold a line is in the sharer vector of the entry that
   tracks it, or is the owner of the region entry that tracks it.

Address map
-----------

Requests carry the channel-local address of a 64-byte line, A[51:6]. A slice
serves 32 GB, so A[51:35] must be zero, and a request with any of those bits
set gets an address error and leaves the filter unchanged.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Field
     - Bits
     - Use
   * - line
     - A[34:6]
     - state is kept per line
   * - sector (4 lines)
     - A[34:8]
     - one bank entry
   * - region (16 sectors, 4 KB)
     - A[34:12]
     - one region entry
   * - bank
     - A[9:8] xor A[19:18] xor A[27:26]
     - one of four bank pipelines
   * - set
     - A[17:10]
     - row of both macros of the bank
   * - bank tag
     - A[34:18]
     - 17 bits
   * - region index
     - A[19:12]
     - row of the region mirrors
   * - region tag
     - A[34:20]
     - 15 bits

The bank hash uses only tag bits beside A[9:8], so the address of a victim is
rebuilt from its bank, set and tag. Consecutive sectors of a region fall in
different banks, because A[9:8] runs through all four values.

Entry formats
~~~~~~~~~~~~~

.. list-table:: Bank entry, 32 bits
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [16:0]
     - bank tag
   * - [24:17]
     - line states, two bits per line with line 0 lowest (0 I, 1 S, 2 E)
   * - [28:25]
     - sharer vector
   * - [29]
     - NRU (set when the way was last written, see the victim rule in
       "Guwahati-SF interface", section "Untracked sector")
   * - [30]
     - even parity over the even bits of [28:0]
   * - [31]
     - even parity over the odd bits of [28:0]

An entry is valid when any line is not in I. ``u_ways_lo`` holds the word
{way 1, way 0} and ``u_ways_hi`` holds {way 3, way 2}.

.. list-table:: Region entry, 64 bits
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [0]
     - valid
   * - [15:1]
     - region tag
   * - [31:16]
     - sector bitmap
   * - [33:32]
     - owner host
   * - [34]
     - state of every line of the mapped sectors (0 S, 1 E)
   * - [36:35]
     - even parity over the even and the odd bits of [34:0]
   * - [63:37]
     - zero

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Instance
     - Module
     - Job
   * - ``u_host_in``, ``u_dev_in``, ``u_birsp_in``
     - gsf_port_in
     - port registers and queues (a request queue of 8 and a release queue
       of 4 for the host, a queue of 4 for the device)
   * - ``u_intake``
     - gsf_intake
     - decode, address check, hash, issue windows, bank and mirror
       arbitration, credits
   * - ``u_tracker``
     - gsf_tracker
     - sector holds, region locks, parked requests ahead
   * - ``u_region``
     - gsf_region
     - region mirrors, region compare, stream detector, merge and split
       sequencer
   * - ``u_bank0`` to ``u_bank3``
     - gsf_bank
     - macro pair, way compare, decision, write buffer
   * - ``u_recall``
     - gsf_recall
     - recall queue, BISnp issue, BIRsp retire, replay
   * - ``u_result``
     - gsf_result
     - result queues and output registers of ``res0`` and ``res1``
   * - ``u_ring``
     - gsf_ring
     - ring node on ``ring_clk``, register file on ``clk`` and the crossing
   * - ``u_reset``
     - gsf_reset
     - reset synchronizers and the core reset handshake

SRAMs and synchronizers sit behind the wrappers gsf_sram and gsf_sync (two
flops, no reset). The RTL holds no clock gate of its own. Synthesis puts an
integrated clock gate (ICG) in place of the hold multiplexers of every set of
8 or more register bits that share an enable, and the scan swap ties each
gate's test enable to ``scan_en``.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Instance
     - Contents
   * - ``u_bank0/u_ways_lo`` to ``u_bank3/u_ways_lo``
     - ways 0 and 1 of each set
   * - ``u_bank0/u_ways_hi`` to ``u_bank3/u_ways_hi``
     - ways 2 and 3 of each set
   * - ``u_region/u_mirror0``
     - region summary read by the host side
   * - ``u_region/u_mirror1``
     - region summary read by the device side

The macro is single ported (one read or write a cycle) with a 218 ps access
in its typical view and no write mask. A write therefore carries both ways of
its word, merged from the set as the pass saw it. A lookup reads both macros
of its bank, so a write to either takes the bank's read slot in that cycle.
A region update writes both mirrors in the same cycle, and neither port can
read the summary in that cycle. After a core reset an init sequencer writes
zero to all 256 rows of all ten macros in 256 cycles, and the request ports
stay not ready until it has finished. The build assembles the macro views from
the kit with fakeram_256x128 left out and fails on any instance of that shape.

Pipeline
--------

A request is accepted in cycle 0, the cycle in which its valid and ready are
both high. Every operation, internal ones included, is a pass through the
same bank pipeline.

.. list-table::
   :header-rows: 1
   :widths: 8 12 20 60

   * - Cycle
     - Stage
     - Where
     - Work
   * - 1
     - intake (I)
     - west
     - window choice, decode, address check, hash, bank and mirror
       arbitration, with the chosen pass registered toward its bank and its
       mirror read request registered in the region unit
   * - 2
     - issue (X)
     - bank channel, region unit
     - the pass is held next to its bank, and the macro and mirror reads are
       launched at the end of the cycle
   * - 3
     - read (R)
     - bank channel, region unit
     - way compare and hit select on the macro word merged with the write
       buffer and with the pass two ahead, region compare and bitmap check
   * - 4
     - decide (D)
     - bank, spine
     - whole-set forwarding from the pass one ahead, tracker check, recall
       effect of a replay, decision, victim choice
   * - 5
     - update (U)
     - bank, spine
     - write buffer insert, recall queue allocation or credit return, result
       record, stream detector update, and the result written into the output
       register of its port when that port's result queue is empty
   * - 6
     - output
     - east edge
     - result valid

An uncontended request therefore has a latency of 6 cycles against the
specification's bound of 7. The issue stage X exists because the chosen pass
has to cross the spine from the intake to its bank. No transport stage is
needed, because a result whose queue is empty is written from U straight
into the output register. The seventh cycle is not used by any stage. It
absorbs the single-cycle delay of a forced write that the port-only latency
rule in "Guwahati-SF interface", section "Contention and latency", allows
for.

Forwarding
~~~~~~~~~~

Passes to one set issue back to back, with no stall, because every pass sees
the updates of the passes ahead of it:

* A pass three or more ahead has inserted its set into the write buffer by
  the time the later pass is in R, and R merges the buffer into the macro
  word.
* The pass two ahead is in U while the later pass is in R, and R takes its
  updated set directly.
* The pass one ahead is in U while the later pass is in D. It forwards its
  whole updated set, all four ways, whatever the sector, and D recomputes
  the hit on it.

Whole-set forwarding is needed because two ways share a macro word. If only
the same sector were forwarded, a hit on way 1 one cycle after an update of
way 0 would write back the old way 0 with its own word and lose that update.

The pass in U forwards its set as it will be written. A pass that parks,
gets a retry or starts a split writes nothing, and it forwards the set
unchanged. A way that it would have allocated must never reach the pass
behind it.

Write buffer
~~~~~~~~~~~~

Each bank has a write buffer of four entries, each a set number and its
128-bit word pair. Only a pass that changed its set inserts it, coalescing
with an entry of the same set. The buffer drains one entry in every cycle in
which the bank has no pass in X, because the macros are then free of a read.

The bank counts the buffer entries in use plus the passes in X, R, D and U
that will need an entry of their own. A pass coalesces, and is not counted,
when its set is already buffered or belongs to a pass ahead of it. While the
count, with the pass in X included, is four or more, the bank takes no new
pass, and this lost issue slot is the forced write. The next cycle has no
pass in X, so the buffer drains in it, and a bank with no pass in X is never
held. A waiting pass is therefore held for one cycle at most. The part of the
count that covers R, D and U is made a cycle early and registered, so that
the hold comes from a register and a few compares. NRU bits change only in
sets that are written anyway.

Issue and arbitration
~~~~~~~~~~~~~~~~~~~~~

The host port issues from the two oldest requests of its request queue and
the oldest release, the device port from the two oldest requests of its
queue. Within a window the oldest request that can go is taken. The second
may go ahead of the first only when its bank differs, so two requests for one
sector never change order within a queue. When a release and a non-release
request can both go, they take turns. Each port issues at most one pass a
cycle.

Each bank takes one pass a cycle, in this order of priority: a forced write,
a replay of a host request, a replay of a device request, a pass of the region
sequencer, then new requests. When both ports want one bank they take turns,
except that the host goes first when both requests are for the same sector.

Only two region lookups start in a cycle, one on each mirror. Host replays
and the sequencer's slot check read ``u_mirror0``, device replays read
``u_mirror1``, and a port whose mirror is taken issues nothing new in that
cycle. A mirror write blocks both ports for the cycle.

Credits
~~~~~~~

A non-release request takes a free recall queue entry at issue, and the
entry returns at U when it was not needed. The queue has RQ_DEPTH entries (a
parameter, 16). Entry 0 is kept for the region sequencer. Releases need no
entry.

A device request issues only with an entry, and devices may hold at most
RQ_DEPTH - 5 entries. The four entries that devices cannot take only keep
device requests from taking the last entries. They do not keep host requests
issuing, because host requests parked on one recall can take them all.

A host non-release request never waits for an entry. When none is free it
issues without one, and its decide stage gives it a retry result wherever it
would need an entry: to park, to start a recall, or to evict a valid victim.
Otherwise it is decided normally. Progress of the host port rests on this
rule, together with the retry rule below.

The second credit is room in the port's result queue of 8 entries, held from
issue until the result transfers. A parked request holds none and takes one
when it replays. BIRsp is never back-pressured outside core reset and init.

Protocol
--------

The decision for every opcode and filter state, the recall effects and the
result flags are tabled in "Guwahati-SF interface", section "Decisions". The
rules below explain what those tables rest on. The protocol models check
them, and what the models cover, found and leave out is given in "Protocol
models".

Recalls
~~~~~~~

A pass that needs a recall parks in its own recall queue entry. The entry
sends one BISnp to each snooped host and awaits one BIRsp from each. When the
last response is in, the request replays. Its decide stage applies the
snoop's own effect (not the response's opcode) and then decides normally,
which finds no conflict. The effect is applied only where it still lowers
the state. BISNP_DATA turns the line to S only if it is still E, because a
write back from the owner may have cleared it first.

The tracker holds the sector from the decide stage that starts the recall
until the replay has decided, not only until the last BIRsp. The victim
check of an allocation sees the same hold. A victim eviction writes the new
entry at once, turns the request's entry into the victim's recall, and sends
the result without waiting, while the tracker holds the victim sector until
every BIRsp is in. An allocation whose victim sector is held parks behind
that recall.

Parking and replay
~~~~~~~~~~~~~~~~~~

A request that meets a held sector or a locked region index parks behind
exactly one entry: the youngest older entry or recall on its sector. It
replays when that entry has replayed or left, even if that entry then holds
the sector again. The replay is decided like a new request. It gets a retry
when a new recall snoops its host, and otherwise it parks again behind the
new entry. Parked requests on one sector therefore replay in the order in
which they parked.

Waiting for the hold itself to end is not enough. A parked host request
behind a replay that starts a new recall of its own host would wait for that
recall, while the host waits for the request before it answers
(counterexample P1 below).

Order
~~~~~

Requests for one sector take effect in the order in which their last passes
issue to the bank. Between the ports, and between the two host queues, that
order is free until issue, except that the host goes first when both ports
offer the same sector in one cycle.

Results for one sector leave in the same order across both ports. A result
that enters its queue while an older result for the same sector waits in the
other port's queue waits until that one has transferred. Without this rule a
device write whose result waits behind a stalled ``res1`` could be performed
after a later host read of the same line that left on ``res0``, and the host
would own stale data. The memory controller performs accesses to one line in
the order in which their results transfer.

Releases
~~~~~~~~

A host with a dirty line writes it back (WR_WB) and may wait for that write to
complete before it answers a BISnp. WR_WB and EVICT must therefore progress
whatever else waits. They need no recall queue entry, never wait on a recall
or a lock, never split a region, and wait only on bounded causes (a bank slot
or a result credit). A release on a region sector changes nothing, which only
over-approximates what the host holds. Releases have their own queue of four
in ``u_host_in``, so they reach issue even when the request queue is blocked
on banks or result credits. A release overtakes the requests parked on its
sector.

Host port contract
~~~~~~~~~~~~~~~~~~

The host port source keeps at most 8 non-release requests outstanding, all
hosts together, and at most one outstanding request per host and line. On a
BISnp a host first waits for the data of every read it has outstanding to the
sector (each ends with data or a retry result), then writes back its dirty
lines in the sector with WR_WB and waits for their results, and then answers.
With these rules the request queue of 8 always has room for every
outstanding non-release request, and a release never waits behind them. The
host port keeps issuing because a host request never waits for a recall
queue entry (see Credits). Without that rule a host request that the host must
see end before it answers a BISnp could wait for an entry that only the
BIRsp frees. The full contract is in "Guwahati-SF interface", section
"Contracts".

Retry rule
~~~~~~~~~~

A host non-release request that meets a sector held by a recall whose BISnps
go to its own host gets a retry result at once, with no state change. The
rule looks at the hosts that the recall snooped, not at the hosts whose BIRsp
is still missing, until the recall's request has replayed. A
recall can reach a host before the data of a read that the filter has already
granted to it. Without the rule that host could not tell whether to answer
before or after its read data arrives, and one order loses coherence while the
other deadlocks. With the retry rule and the host contract, the host waits
for its outstanding reads, each of which ends with data or a retry, and then
answers. Other requests that meet a held sector park as described in
Parking and replay.

Merge and split
~~~~~~~~~~~~~~~

A sector is complete for host h when all four lines are in one state X (S or
E) and the sharer vector is h alone. The stream detector keeps one candidate
region with its host, state and bitmap of complete sectors. A U-stage update
that leaves a sector of the candidate complete sets its bit, and one that
leaves it incomplete clears it. A completed sector of another region, host or
state restarts the candidate.

When the bitmap is full and CONTROL.merge_enable is set, the sequencer merges:

1. Lock the region index A[19:12] in the tracker.
2. Wait until every pass issued before the lock has left U.
3. Read ``u_mirror0`` and abandon the merge if the slot is valid.
4. Issue one take pass per sector. Each invalidates the sector's bank entry if
   it is still complete for the same host and state.
5. Wait until the take passes have left U.
6. Write both mirrors with the bitmap of the sectors taken (skipped if none).
7. Release the lock two cycles after the write.

A request that needs another owner or another state in a region sector parks,
and the sequencer splits the sector out. It locks the index, drains as above,
issues a fill pass that allocates a bank entry with all four lines in X and
V = {owner} (a victim recall goes to the sequencer's entry 0), writes both
mirrors with the sector's bit cleared (and valid cleared when the bitmap
becomes empty), releases the lock, and the request replays. A fill pass whose
victim sector is held by a recall changes nothing, and the sequencer issues
it again.

Locking and the one-operation-in-flight rule are per region index, not per
region. Two regions that share an index would otherwise merge at the same
time, and the later region write would erase the earlier one with the 16
sectors that it tracked. The slot is checked again after locking for the same
reason. Non-release passes that meet a locked index park, and replay after
the lock is released. A merge takes at most 64 cycles plus one cycle for each
replay that takes a bank ahead of one of its take passes.

Parity
~~~~~~

A parity error in an entry is uncorrectable, because a flipped tag names the
wrong sector and no recall can find the right one. The pass that finds one
gives the uncorrectable error result, and the error is logged and counted.
Where the pass has a recall queue entry, it also invalidates the way and
sends BISNP_INV_BLK for the sector as read to every enabled host. The cases
are given in "Guwahati-SF interface", section Parity. The invariants no
longer hold for that sector, and the system must treat an uncorrectable error
as fatal for it.

Stale BIRsp and the epoch
~~~~~~~~~~~~~~~~~~~~~~~~~

The BI tag carries the entry number, a five-bit generation that counts the
entry's allocations, and a two-bit epoch. A BIRsp for a free entry, for
another generation or epoch, or from a host that the entry does not await is
dropped and counted. The generations restart at a core reset, so the epoch
tells a late response from before the reset from one for a new recall. The
epoch is CORE_RESETS[1:0], counted by the ring node. It changes only while the
core is held in reset, and it survives a ring reset alone. A late BIRsp is
therefore dropped as long as it arrives before two more core resets have
passed. Both resets together restart the count, so at such a reset the system
must discard the BIRsps in flight.

A core reset clears the filter while hosts may still hold lines of the
channel. It is therefore part of the system's reset of this channel's
coherence, in which the hosts drop those lines.

What the protocol models found
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The traces are given in "Protocol models", section "Counterexamples". Each
one produced a rule of this specification:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Case
     - Failure
     - Rule
   * - M1
     - Host requests parked on one recall take the last recall queue
       entries. A host read to the held sector then waits for an entry while
       the host waits for that read before it answers, and the slice
       deadlocks.
     - A host request issues without an entry and gets a retry where it
       would need one (Credits). The reserved entries no longer carry the
       host port.
   * - P1
     - A DWR parks behind a split and a host RD_E parks behind the DWR. The
       DWR replays and recalls the host, which waits for its RD_E, which
       waits for the hold to end.
     - A parked request replays when the one entry it waits behind has
       replayed or left (Parking and replay).
   * - P2
     - A victim is chosen from a sector whose recall has had its BIRsps but
       not its replay, and a second BISnp for it goes to a host.
     - A recall holds its sector until its replay has decided, also for the
       victim check, and a split fill with a held victim is issued again
       (Recalls, Merge and split).
   * - P3 (second review, case 5)
     - Forwarding of the same sector only loses an update of the other way
       in the macro word.
     - Whole-set forwarding, with the set forwarded as it will be written
       (Forwarding).
   * - P4 (second review, case 3)
     - Two regions on one index merge at once and the later region write
       erases the earlier one.
     - Lock and one operation in flight per region index (Merge and split).

The models also fixed the retry rule to the hosts that a recall snooped and
the recall effect of a replay to changes that still lower the state. Each
case is a directed test of the testbench, listed in "Design review".

The RTL implements the credit-free host issue from the commit that lands it.
Until then it is an open item. The intake of the current RTL still issues a
host non-release request only with a free recall queue entry, and its retry
check still uses the hosts whose BIRsp is outstanding rather than every host
that the recall snooped.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.111 ns (900 MHz)
     - everything except the ring node
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - ring node, asynchronous to ``clk``

The registers that control the core, and the counters, live in the core
domain, so no control value crosses while it is in use. These signals cross:

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Signal
     - Direction
     - Method
   * - register request with address, data and write flag
     - ring to core
     - four-phase handshake, request through gsf_sync, data held while the
       request is high
   * - acknowledge with status and read data
     - core to ring
     - acknowledge through gsf_sync, data held while the acknowledge is high
   * - core reset request
     - core to ring
     - gsf_sync, acknowledged back through gsf_sync
   * - ring reset
     - ring to core
     - gsf_sync
   * - epoch, CORE_RESETS, STATUS[1]
     - ring to core
     - none needed, because the epoch changes only while the core is in
       reset and the others are read only through the handshake

The idle state of the handshake is its reset state. Each domain's reset is
synchronized into the other, where it holds that side of the crossing idle,
and an access cut off by a reset is answered with status 1. Every crossing
keeps a bound in the constraints, a maximum delay of one ``clk`` period
without clock latency, so that held data settles before the synchronized
request or acknowledge is seen. Each reset input is bound in the same way to
one period of its own clock.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Each passes
through its own gsf_sync and then resets its domain synchronously, because
ASAP7 has no scan flop with an asynchronous reset. Both clocks must therefore
run during a reset.

A core reset alone clears the filter, the region summary, the recall queue
and every request in flight, which is dropped without a result. The init
sequencer then clears the macros, and the request ports and ``birsp_ready``
stay low until it is done. The ring node keeps running, answers accesses with
status 1, counts the reset and sets STATUS[1]. A core reset of a few ``clk``
cycles is shorter than one ``ring_clk`` cycle, so ``u_reset`` raises a request
to the ring domain and holds the core in reset until the ring has acknowledged
it and the handshake is idle again. The ring node thus sees every core reset,
and the epoch changes only while the core is held.

A ring reset alone makes the ring node idle with ``ring_in_ready`` and
``ring_out_valid`` low. An access in flight to the core is abandoned when the
core side sees the request fall, and core traffic continues. CORE_RESETS and
the epoch are cleared only when both resets are active together.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Reset
     - Minimum
     - Reason
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - two synchronizer stages, one cycle of synchronous reset and one of
       margin, while the handshake stretches the reset for the ring domain
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - the same count on ``ring_clk``, and the core sees it through gsf_sync
       well within that time
   * - both together
     - 4 ``ring_clk`` cycles
     - covers the slower clock, and lets the two resets overlap in the ring
       domain so that CORE_RESETS is cleared

The ring node clears CORE_RESETS instead of counting when it sees its own
synchronized reset and the synchronized core reset request high in the same
``ring_clk`` cycle, so two resets act as both together when those two
overlap. Each gsf_sync shows its input from the second ``ring_clk`` edge after
the input arrives (the third when its first stage resolves late), so inputs
that arrive in one order are shown in that order. The spacing that the
interface gives for two resets to act apart therefore covers what happens
ahead of the synchronizers, with the bounds of one period on each reset input
and on each crossing (Clocks and crossings):

* Core reset first. ``u_reset`` raises the request at most 3 ``clk`` cycles
  after ``rst_n`` arrives, and the request reaches the ring node's gsf_sync
  within one more ``clk`` period. With the input bound and the minimum pulse
  of 4 ``clk`` cycles, that is at most 1 ``clk`` cycle after ``rst_n`` rises.
  The acknowledge returns and the request falls within 5 ``clk`` cycles
  (5.6 ns) of the node showing it, which is inside one ``ring_clk`` period,
  so the node shows the request for exactly 2 ``ring_clk`` cycles. The ring
  reset overlaps it only when it arrives at most 2 ``ring_clk`` cycles after
  the request, which is at most 2 ``ring_clk`` plus 1 ``clk`` cycles
  (21.1 ns) after ``rst_n`` rises. A longer pulse ends its handshake sooner
  after the rise. The interface asks for 3 ``ring_clk`` cycles (30 ns), which
  leaves 8.9 ns.
* Ring reset first. The node shows the ring reset until the second edge after
  the rise of ``ring_rst_n`` arrives, and that input may arrive a whole
  ``ring_clk`` period late. The request arrives no sooner than 2 ``clk``
  cycles after ``rst_n`` falls, so the two cannot overlap when ``rst_n`` falls
  at least 1 ``ring_clk`` less 2 ``clk`` cycles (7.8 ns) after ``ring_rst_n``
  rises. The interface asks for 1 ``ring_clk`` cycle, which leaves 2.2 ns.

What every port shows during and after each reset is tabled in
"Guwahati-SF interface", section "Resets".

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 35

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
   * - func
     - 1.111 ns
     - 10 ns
     - low
   * - shift
     - 10 ns
     - 10 ns
     - high

Every flop is a scan flop. There are 16 chains on ``clk`` (``scan_in[15:0]``
to ``scan_out[15:0]``) and one on ``ring_clk`` (``ring_scan_in`` to
``ring_scan_out``), so no chain crosses between the clocks. The chains are
stitched by location after global placement and balanced in length. A chain
never ends on the first stage of a synchronizer, because that flop would
then drive a scan output straight from an asynchronous input. The clock gates
open on ``scan_en``, so every flop of a chain shifts on the same clock. The
scan ports stand in the RTL with the outputs tied low until stitching. ASAP7's
scan flop has only an inverted output, so the chains invert, and the scan
shift simulation accounts for it.

Floorplan
---------

The core is a rectangle 1.25 times as wide as it is tall, long from west to
east. Requests enter on the west edge and results leave on the east edge, so
the logic forms a spine from west to east between two rows of macros.

Macros
~~~~~~

The macros (16.72 um wide, 42.0 um tall, pins on one edge on M4) stand in two
rows against the north and south core edges. The north row holds
``u_region/u_mirror0``, then bank 0 and bank 1. The south row holds
``u_region/u_mirror1``, then bank 2 and bank 3. The two macros of a bank face
each other across a channel of 16 um. ``u_ways_lo`` is mirrored (MY) with its
pins facing east, and ``u_ways_hi`` is unmirrored (R0) with its pins facing
west. The way compare and the macro registers sit in that channel, which keeps
the 128 read bits within about 45 um of the compare. The mirrors are
unmirrored, with their pins facing west toward the intake. Each row is placed
with equal gaps between its three groups and the west and east core edges.

Every macro has a keep-out of 1 um. A gap narrower than 14 um beside a macro
gets a placement blockage, because its rows would be too short for taps. At
the first-guess outline the gaps are about 15.3 um, so none is blocked.

.. list-table:: Spine from west to east
   :header-rows: 1
   :widths: 30 70

   * - Zone
     - Contents
   * - west end
     - port registers and queues, intake, tracker, recall queue
   * - channel mouths
     - bank decision logic and write buffers
   * - east end
     - result queues and output registers

Pins
~~~~

Pins use the horizontal layers M4 and M6, alternately. The clock enters at the
middle of the west edge.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - From north to south
   * - west
     - ``hreq_*`` and ``birsp_*`` in the north part, then ``ring_in_*``,
       ``ring_rst_n``, ``ring_clk``, ``clk``, ``rst_n``, ``scan_en``,
       ``ring_scan_in`` and ``scan_in`` in the middle 22% of the edge, then
       ``bisnp_*`` and ``dreq_*`` in the south part
   * - east
     - ``res0_*`` in the north part, then ``ring_out_*``,
       ``ring_scan_out`` and ``scan_out`` in the middle, then ``res1_*`` in
       the south part

Buses run from their highest bit in the north to bit 0 in the south. The
order of every pin is written by the pin script as the pin order file that is
handed over with the block.

Routing and power
~~~~~~~~~~~~~~~~~

Signals route on M1 to M7, where the router starts on M2 because M1 is used
inside the cells. The clock routes on M4 to M7. M8 and M9 carry only power.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 15 30 55

   * - Layer
     - Shape
     - Purpose
   * - M1, M2
     - followpin rails on every row
     - standard cell supply
   * - M5
     - straps 0.12 um wide, 10.8 um pitch
     - reach the macros' M4 supply pins
   * - M6
     - straps 0.288 um wide, 5.4 um pitch
     - spread current across the rows
   * - M7
     - straps 0.544 um wide, 21.6 um pitch
     - connect M6 to M8
   * - M8, M9
     - mesh 1.6 um wide, 10 um pitch
     - block supply, with the M9 straps as the block's supply pins

Each M5 strap reaches the rails through a via stack on every row, and the
stacks' pads take M3 and M4 tracks along the strap. The cell density in a
band from 0.27 um west to 0.27 um east of each strap pair is therefore held
to 40% in placement. The global route overflowed by single tracks in
gcells under the straps at a pitch of 5.4 um, and detailed placement refused
the taps under bands of that pitch, so the pitch is 10.8 um. The rails carry
little current, so the longer span between straps adds little drop.

The rows between two macros of a row are fed only by the straps inside their
channel. Where the nearest regular strap stands more than half a pitch from a
channel's edge, the power grid script adds a strap pair 0.8 um inside that
edge, so that the rails of the channel are fed from both sides. On the frozen
floorplan this adds four pairs, at the west edge of the channels of banks 0
and 2 (x 75.3 um), at both edges of the middle channel between the banks
(x 108.0 and 123.1 um) and at the east edge of the channels of banks 1 and 3
(x 155.8 um). Run S4 failed IR drop in the mouths of the bank channels, 8.7
to 8.9 um from the only strap.

The M6 to M8 vias use a cut pitch of 78 nm and the M8 to M9 vias 114 nm,
because the default via arrays break the kit's V6 and V8 spacing rules. The
static IR drop is judged against 2% per rail, with the current fed at the bump
sites named in the sign-off configuration and 3 mW for each macro. The chip's
package and top-level grid add their own drop on top of the block's.

Clock
~~~~~

The ``clk`` trunk runs from the middle of the west edge along the spine to the
east edge, with taps into each bank channel and to the west and east ends.
Port registers are clocked within 30 ps of the mean clock arrival. The macros'
clock pins hang on the register tree with a designed early arrival of 41 ps
at the fast corner (at least 37 ps and at most 60 ps after routing), chosen
from the hold and read budgets below. The same tree gives about 1.6 times
that lead at the slow corner.
``ring_clk`` has its own tree, which reaches the ring node's input registers
at the west end and its output registers at the east end. Flops and clock
buffers are LVT, logic is LVT with SLVT on critical paths (at most 32% of
instances), and RVT may be used off the critical paths.

Budgets
-------

Figures that rest on the macro's typical-only view (its access, setup and hold
times) are estimates until the kit gives slow and fast views. Every figure
below that includes the macro is such an estimate.

Outline
~~~~~~~

The core area is the standard-cell area plus the macro area, divided by the
starting utilization of 0.52. The ten macros cover 10 x 16.72 x 42.0 =
7,022 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - First guess
     - Frozen (commit efa0933)
   * - standard-cell area
     - 6,000 um2
     - 8,210 um2 (55,206 cells)
   * - core area, (cells + 7,022) / 0.52
     - 25,043 um2
     - 29,293 um2, 29,349 um2 after snapping (51.9%)
   * - core width, sqrt(1.25 x area)
     - 176.9 um
     - 191.35 um, snapped up to 191.376 um (3,544 sites of 0.054 um)
   * - core height, width / 1.25
     - 141.5 um
     - 153.10 um, snapped up to 153.36 um (568 rows of 0.27 um)
   * - die, core plus 2.16 um on each side
     - 181.2 x 145.8 um
     - 195.696 x 157.68 um (30,857.35 um2)

The outline was computed in this way from the netlist synthesized at commit
efa0933 and is fixed since RTL freeze. The flow settings hold the core and
die sizes, and the floorplan takes them from there, so a later netlist
changes only the utilization. The floorplan check fails when the placed die
or the rows' span differs from the settings. At the frozen outline the two
macro rows take 84 um of the height, which leaves a spine 69.4 um tall.
Each row needs 16.72 + 2 x (2 x 16.72 + 16) = 115.6 um of the width, which
leaves (191.4 - 115.6) / 4 = 18.9 um for each of its four gaps.

Read cycle
~~~~~~~~~~

The read stage starts at the macro clock, which arrives about 70 ps before
the register clock at the slow corner, and ends at the capture flops of the
way compare.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item at SS, 0.63 V, 100 C
     - ps
   * - macro access, 218 x 1.40
     - 305 (estimate)
   * - wire from the macro pins to the compare, at most 45 um
     - 15
   * - tag compare and hit select, six to eight gates
     - 280
   * - capture flop setup
     - 25
   * - late derate of 5% on the cells and wires outside the macro
     - 16
   * - total
     - 641
   * - available: 1,111 - 35 uncertainty + 70 early macro clock
     - 1,146
   * - margin
     - 505

The margin leaves room for the region compare and the forwarding muxes, which
share the stage.

The intake stage loses the early arrival on the macro side. Its path from the
port queues through decode, hash and arbitration to the macro's address and
write data pins has 1,111 - 35 - 70 - 70 (macro setup, 50 x 1.40) = 936 ps,
less the 5% derate on the path.

Macro clock early arrival
~~~~~~~~~~~~~~~~~~~~~~~~~

At the fast corner the macro's inputs need a hold time of 50 ps, which the
constraints raise by 10% to 55 ps. Data leaves a flop on the register clock
with a clock to output delay of at least 28 ps (SDFHx1 and DFFHQNx1, LVT, FF),
or 26.6 ps after the 5% early derate. The hold check at the macro is met when
E + 26.6 - 55 - 8 >= 0, with 8 ps of hold uncertainty, that is for an early
arrival E of at least 37 ps. More early arrival would cost the intake stage
its time and make the macro inputs harder to close, so 60 ps at the fast
corner is the upper limit. Routed, the ten macros' leads have come out from
3 ps under the tree's estimate to 17 ps over it (runs S14 and S15), so the
tree is built for 41 ps, low in the window, and hold repair covers the rest
where wires are short. The clock report of
the final layout fails when a macro leads by less than 37 ps at either corner
or by more than 60 ps at the fast corner.

Macro derate
~~~~~~~~~~~~

The macro has a typical view only (0.7 V, 25 C). The kit's LVT cells slow by
1.32 to 1.40 from TT to SS, so the constraints scale the macro's delay and
check arcs by 1.40 at the slow corner. At the fast corner its early delays are
scaled by 0.75, the lowest FF to TT ratio of the kit's LVT cells (0.76 to 0.79
for INVx1 and NAND2xp5), and its checks by 1.10, so that hold at the macro is
judged pessimistically. Both factors are well above the 10% that sign-off
requires for a typical-only instance.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, because the
chip's clock is balanced to it. Insertion delay therefore cancels, and only
the skew of a port register from the mean counts, which must be within 30 ps.
Each budget is the period less the external delay and the 35 ps setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - External delay
     - Period
     - Budget inside
   * - west inputs (requests, BIRsp, ``bisnp_ready``)
     - 450 ps
     - 1,111 ps
     - 626 ps
   * - west outputs (readies, BISnp)
     - 500 ps
     - 1,111 ps
     - 576 ps
   * - east outputs (results)
     - 600 ps
     - 1,111 ps
     - 476 ps
   * - east inputs (result readies)
     - 600 ps
     - 1,111 ps
     - 476 ps
   * - ring ports
     - 4 ns
     - 10 ns
     - 5,965 ps
   * - every port in shift mode
     - 4 ns
     - 10 ns
     - 5,965 ps

Every port is registered at the boundary, so the tightest budget, 476 ps,
carries one clock to output delay (about 95 ps at SS), an output buffer and a
few micrometres of wire. The minimum external delay is zero, so an input path
must be longer than the 30 ps of allowed register skew plus 8 ps of hold
uncertainty and the flop's hold time. Hold repair adds delay on any input that
is faster.

Sustained throughput
~~~~~~~~~~~~~~~~~~~~

The two request ports can issue at most 2 lookups per cycle. Each event of the
sustained workload costs its rate times the lookups that it takes away. A
replay, a take pass or a fill pass takes one bank slot and its port side's
issue slot, so it is counted as one lookup. A mirror write or the merge's slot
check stops both ports or the host port for a cycle. The workload rates below
are the ones that the sustained run of the testbench (``+test=workload``)
is built to. It must cause recalls, victim recalls, merges and splits at
about these rates and exceed none of them by much. It prints the rates that
it measured, and the budget is recomputed from them when they differ.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Event
     - Rate
     - Lookups lost per event
     - Lookups lost per cycle
   * - both ports' chosen requests in one bank
     - 25% of cycles
     - 0.3 (the window rescues 70%)
     - 0.075
   * - forced write
     - 1 per 100 cycles
     - at most 1
     - 0.010
   * - parked request (2.5% own recall, 0.5% behind a hold or lock)
     - 3% of lookups, 0.054 per cycle
     - 1 (its replay)
     - 0.054
   * - victim recall
     - 2% of lookups
     - 0 (no extra pass)
     - 0
   * - merge
     - 1 per 400 cycles
     - 16 take passes, 1 slot check, 2 for the mirror write
     - 0.048
   * - split
     - 1 per 400 cycles
     - 1 fill pass, 1 slot check, 2 for the mirror write
     - 0.010
   * - retry
     - at most 0.5% of lookups
     - 0 (a retry is an accepted lookup)
     - 0
   * - device request without an entry, host retry for a full queue
     - none at depth 14 (see below)
     - \
     - 0
   * - result port not ready
     - none (ready held high)
     - \
     - 0
   * - total
     - \
     - \
     - 0.197

This leaves 2 - 0.197 = 1.80 lookups per cycle against the specification's
1.6. The collision figure assumes uniform banks. The two ports' first
choices meet in one bank a quarter of the time, and the losing port then
issues its second request if that lies in another bank. That holds for three
quarters of random requests but only a quarter of streamed ones, whose four
lines of a sector share a bank. With a fifth of the host requests streamed
the window rescues about 70% of collisions.

The host port's limit of 8 outstanding requests does bind. At the
uncontended latency, with a parked request taking about D + 15 cycles longer,
it would allow 8 / (6 + 0.03 x 35) = 1.13 host lookups per cycle at D = 20.
Under the sustained load, however, the mean latency is set by bank and
result queue contention. The workload run on the RTL of commit 04dbb0a
measured a mean latency of 10.8 cycles over all requests, which allows about
8 / 10.8 = 0.74 host lookups per cycle, and it held the host source back by
its contract in 15% of cycles. The device port must then carry at least 0.86
lookups per cycle for the total to reach 1.6. The same run measured 1.681
lookups per cycle in all, and an uncontended latency of 6. Two workload runs
on earlier RTL measured 1.472 and 1.585 lookups per cycle and failed. On the
released RTL the workload run of the release run S8 measured 1.709, and runs
on seeds 1 to 8 measured 1.684 to 1.715 (run W1), so the margin over the
specification's 1.6 is thin and rests on the device port.

The sustained run therefore consists of:

* Both request ports offer a request in every cycle, except that the host
  source keeps to its contract of 8 outstanding non-release requests.
* ``res0_ready``, ``res1_ready`` and ``bisnp_ready`` are held high, and every
  BISnp is answered D = 20 cycles after it transfers, later only where the
  host contract makes the host wait for its own reads or write backs.
* A fifth of the host requests stream whole regions with RD_E, one host to a
  region, so that they merge. The rest, and all device requests, go to a
  working set that mostly hits tracked sectors. Device accesses and host
  reads of lines that another host holds give the recalls, a small cold part
  of the working set gives the victim recalls, and device accesses to merged
  regions give the splits.
* merge_enable is set, and the recall queue depth is the one that the block
  is built with.

``FIGURE lookups_per_cycle`` is measured over a window of 10,000 cycles that
begins 1,500 cycles after the traffic. The run then goes on for 4,000 cycles
of recall-free traffic before it drains. In this stretch no host reads a
sector that another host may hold, opens a cold sector or streams a region,
the device reaches only its own lines, and each port offers a request in
about half of the cycles. The stretch gives the latency histogram its
uncontended requests. Under full offer a port issues at most one pass a
cycle, so every issue slot that it loses leaves a request waiting in its
queue, and only about 2.5% of the requests meet no contention. The stretch
lies outside the window, so it leaves the measured rate and the event rates
above unchanged.

Recall queue depth
~~~~~~~~~~~~~~~~~~

Credits hold about 1.6 x 4 = 6.4 entries at the sustained rate, one from
issue to U for each lookup in flight. A lookup that recalls holds its entry
for about D + 9 further cycles (sending the BISnps, the response delay, and
taking the BIRsp in and replaying). The depth must therefore be at least
6.4 + 1.6 r (D + 9), plus the 4 entries that devices cannot take and the
sequencer's entry.

With r = 5% (own recalls 2.5%, victim recalls 2%, requests parked behind a
hold or lock 0.5%) and D = 20:

6.4 + 1.6 x 0.05 x (20 + 9) + 4 + 1 = 6.4 + 2.32 + 5 = 13.7 entries.

The workload run on the RTL of commit 04dbb0a measured own recalls of
2.75% and victim recalls of 2.46%, and 2.77% of its results were parked, so
only 0.02% waited behind a hold or lock. That gives r = 5.2% and a floor of
6.4 + 1.6 x 0.052 x 29 + 5 = 13.8 entries. The two earlier runs named above
measured lower rates. The floor therefore stays below 14, and the range
below is unchanged.

A host request never waits for an entry, so a shortfall of entries shows up
as host retries and device requests held at their port, not as a deadlock.
The floor keeps both near zero at the sustained workload. The workload run
counted 4 retries in 19,986 results at depth 16 and 5 in 20,247 at depth 14.

The plan's depth of 16 would be 2.3 entries above the floor of 13.7 at the
assumed rates, and 16 entries carry r (D + 9) up to (16 - 11.4) / 1.6 = 2.9,
for example a recall rate of 9.9% at D = 20. The chosen depth of 14 carries
r (D + 9) up to (14 - 11.4) / 1.6 = 1.6, for example 5.6% at D = 20, so a
workload with more recalls or slower BIRsps than the sustained one shows host
retries and held device requests sooner. Within the range of 8 to 24 and
above the floor, so from 14 to 24, the depth was to be set after the first
synthesis to come nearest 50,000 placed standard cells. Every depth above the
floor gives more than 50,000 cells, so the depth is 14. At that depth the
workload run measured 1.697 lookups per cycle (testbench at commit 931fce3
with the depth set to 14).

The planned size is therefore corrected to the count measured at depth 14,
about 62,000 placed standard cells. The count is taken after detailed
placement, with taps, fill and decap left out. It includes the buffers that
placement adds in timing repair, but not the clock tree and hold buffers,
which come later. ``scripts/count_cells.py`` holds the placement to 62,000
within 10% (55,800 to 68,200) and fails outside that range.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - depth floor at the sustained workload
     - 13.7 entries
   * - planned depth
     - 16
   * - depth chosen from the trial placement
     - 14, the smallest depth above the floor
   * - placed standard cells at depth 14, first trial (run P4, commit 931fce3)
     - 76,149, before synthesis put clock gates in place of the hold
       multiplexers
   * - placed standard cells at depth 14, with clock gates (run R4, commit
       efa0933)
     - 61,954
   * - standard cells of the final layout (run R4, commit efa0933)
     - 69,205, with the clock tree, hold buffers and repair after placement
   * - placed standard cells at depth 14 (run S5, commit 9695a4c)
     - 62,851
   * - standard cells of the final layout (run S5, commit 9695a4c)
     - 71,321, with the clock tree, hold buffers and repair after placement
   * - placed standard cells at depth 14 (run S6, commit 27493cd, RTL of
       9695a4c)
     - 63,152
   * - standard cells of the final layout (run S6, commit 27493cd)
     - 70,296, with the clock tree, hold buffers and repair after placement
   * - planned size
     - about 62,000 placed standard cells, within 10%

Cells by unit
~~~~~~~~~~~~~

The table shows where the cells go, in the synthesized netlist and in the
final layout of the same run. Synthesis flattens the design, so only registers
keep the names of their units. Every other cell is counted with the unit
whose registers or macros it feeds most directly, found by a search back
from their inputs. A cell that two units reach at the same depth is counted
as shared. The intake therefore shows little logic of its own, because its
decode, hash and arbitration feed the issue registers of the banks and are
counted there, and the tracker's compares are counted with the recall queue
and the banks wherever they feed their registers. Clock gates are counted with
the registers that they gate.

The final column keeps each synthesized cell in its unit, counts logic that
timing repair rebuilt with the unit that it feeds, and lists the cells that
the flow adds by kind (run S6). Taps and fill cells are left out, and
the layout holds no decap cell. ``make doc-tables`` runs
``scripts/unit_cells.py``, which writes the table from the two netlists.

.. include:: tables/unit_cells.rst

The recall queue is the largest unit, because each of its 14 entries holds a
whole parked request (1,498 of its 2,679 registers). The hold buffers are
about a twelfth of the final count, and most of them sit in the scan chains.
In run R4, 3,383 of the 4,180 strings of hold buffers end at a flop's scan
input, where a flop drives its neighbour in the chain with no logic between,
and 690 end at a data input.

Verification
------------

A Python reference model of the slice at transaction level and two protocol
models (described in "Protocol models") come before the RTL. The testbench is
written from "Guwahati-SF interface" without reading the RTL. Its runs are
named by their ``+test`` argument:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Covers
   * - basic
     - every opcode on both ports, every decision row, errors
   * - serial
     - one request at a time against the reference model's cases, victim
       choice
   * - collide
     - same-sector requests on both ports in one cycle, bank collisions,
       same-set and same-sector streams, cross-port result order
   * - recall
     - conflicts, recalls with BISnp back-pressure, late and stale BIRsp,
       retries, the recall queue full with dirty write backs
   * - region
     - merges, splits, two regions on one index, requests during a merge or
       split
   * - backpressure
     - result ports not ready, result credits, cross-port result order
   * - reset_core
     - core reset alone at minimum length in mid-traffic with BISnps
       outstanding, late BIRsps, a request in the first ready cycle
   * - reset_ring
     - ring reset alone at minimum length mid-frame and in each cycle of a
       register access
   * - reset_both
     - both resets at minimum length from a random start state
   * - ring
     - every register, status codes, forwarding, accesses during core reset
       and init
   * - parity
     - parity injection, UE result, log and count
   * - workload
     - the sustained workload, ``FIGURE lookups_per_cycle`` (at least 1.6),
       ``FIGURE uncontended_latency`` (at most 7) and the latency histogram

What each run has shown, and which review findings it covers, is kept in
"Design review".

Functional ECO
--------------

A change after a release is made as a functional ECO on that release's routed
database when it fits the ECO's limits: no frozen cell moved, removed or
resized, at most 200 added cells and at most 400 nets routed again. A larger
change is laid out again by the flow from synthesis. The ECO's patches and
scripts stand in ``eco/``, outside the build, and run at commit bcd4a6f
(release 1.2.1), where ``rtl/`` holds the frozen design that they start from
and the scripts stand in ``flow/``, ``scripts/`` and ``signoff/``. There,
``make eco-all`` takes these steps from a clean checkout:

1. The flow builds the frozen design to its final database, DEF and GDS in
   ``build/flow``, as ``make gds`` does.
2. ``make eco-sources`` copies ``rtl/`` and ``tb/`` to ``build/eco/src``,
   applies both patches and writes ``build/eco/design.json``, which names the
   copies for sign-off.
3. ``make eco-synth`` synthesizes the patched RTL, guided by the choices of
   the frozen synthesis, so that logic that the change leaves alone comes out
   in the same cells.
4. ``make eco-diff`` writes ``build/eco/eco.patch``: each added cell with its
   connections and each frozen pin that connects elsewhere. Synthesis still
   redraws most gates after a small change, so the endpoints (flop data and
   clock pins, macro inputs, output ports) are compared by function, not
   structure. Random patterns separate the changed endpoints, every other
   endpoint is proved unchanged, and each frozen signal that a new cone
   reuses is proved equal before the patch may take it. Where many changed
   endpoints lie behind one frozen net, such as the write enable of a bank,
   it looks for a cut point: a net whose loads, moved to one signal of the
   changed synthesis or to one new AND or OR gate, make every endpoint behind
   it right, confirmed by a proof. Each layout net that the patch reads,
   moves or gates is proved to carry the frozen synthesis's signal, since the
   layout's restructuring can keep a cell's name and function while its
   inputs change meaning. It stops when a patch would add more than
   ``ECO_CELL_LIMIT`` cells (400).
5. ``make eco-layout`` adds the cells beside what they connect to, with every
   frozen cell locked, hangs new flops on the nearest clock leaf and scan_en
   net, and splices them into a scan chain. It times the design with the
   frozen design's extracted parasitics on every net that the patch leaves
   alone, repairs only the paths through the patch, adds buffers only on new
   or touched nets and changes no frozen cell, and routes only the touched
   nets. It fails if a frozen cell moved or a touched path misses after
   routing.
6. ``make eco-final`` fills the rows and writes the final database, DEF,
   netlist and GDS in ``build/eco/flow`` with the flow's own final stage.

The ECO's sign-off configuration (``eco/signoff/guwahati_sf_eco.toml``)
judges it with the same limits. Its frozen table starts from the frozen design's final DEF and keeps placement,
pins, pin order, outline and ports, and its goals allow no frozen cell to
move, go or change size, at most 200 added cells and at most 400 nets routed
again. ``make eco-equivalence`` proves the ECO netlist equal to the patched
RTL with the project's two equivalence steps. The second pairs registers one
to one, so it reads a copy of the ECO netlist without the frozen registers
that the change drops, which stay in the layout with no reader. ``make
eco-equivalence-bad`` shows that the proof refuses an added flop with an open
or miswired data pin.
