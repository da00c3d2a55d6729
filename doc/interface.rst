Guwahati-SF interface
=====================

The slice sits between the requesters of one DDR5 channel and its memory
controller. Host requests (CXL.mem M2S) and device requests from the
accelerator fabric enter on the west edge. Every request leaves on the east
edge as exactly one result, host requests on ``res0`` and device requests on
``res1``, carrying the slice's decision. When a host may hold a line that a
request needs, the slice first recalls it with back-invalidate snoops (BISnp)
and waits for the responses (BIRsp). Registers are reached over a daisy-chained
ring on its own clock.

This document gives what you can see at the ports and registers, and it is
the reference for the testbench. The internal structure is described in the
specification, "Guwahati-SF specification".

Ports
-----

Every port is registered inside the slice, and no path runs from an input to
an output. All ports except the clocks and resets are sampled and launched on
the rising edge of the clock named in the table.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 6 10 52

   * - Port
     - Dir
     - Width
     - Side
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - west
     - \
     - Core clock, 900 MHz (1.111 ns)
   * - ``rst_n``
     - in
     - 1
     - west
     - async
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - west
     - \
     - Ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - async
     - Ring reset, active low
   * - ``hreq_valid``
     - in
     - 1
     - west
     - clk
     - A host request is offered
   * - ``hreq_ready``
     - out
     - 1
     - west
     - clk
     - The slice can take a host request
   * - ``hreq_data``
     - in
     - 88
     - west
     - clk
     - Host request
   * - ``dreq_valid``
     - in
     - 1
     - west
     - clk
     - A device request is offered
   * - ``dreq_ready``
     - out
     - 1
     - west
     - clk
     - The slice can take a device request
   * - ``dreq_data``
     - in
     - 72
     - west
     - clk
     - Device request
   * - ``birsp_valid``
     - in
     - 1
     - west
     - clk
     - A BIRsp is offered
   * - ``birsp_ready``
     - out
     - 1
     - west
     - clk
     - The slice can take a BIRsp (high outside core reset and init)
   * - ``birsp_data``
     - in
     - 24
     - west
     - clk
     - BIRsp
   * - ``bisnp_valid``
     - out
     - 1
     - west
     - clk
     - A BISnp is offered
   * - ``bisnp_ready``
     - in
     - 1
     - west
     - clk
     - The hosts' link can take a BISnp
   * - ``bisnp_data``
     - out
     - 72
     - west
     - clk
     - BISnp
   * - ``res0_valid``
     - out
     - 1
     - east
     - clk
     - A host request result is offered
   * - ``res0_ready``
     - in
     - 1
     - east
     - clk
     - The memory controller can take a host result
   * - ``res0_data``
     - out
     - 96
     - east
     - clk
     - Result of a host request
   * - ``res1_valid``
     - out
     - 1
     - east
     - clk
     - A device request result is offered
   * - ``res1_ready``
     - in
     - 1
     - east
     - clk
     - The memory controller can take a device result
   * - ``res1_data``
     - out
     - 96
     - east
     - clk
     - Result of a device request
   * - ``ring_in_valid``
     - in
     - 1
     - west
     - ring_clk
     - A ring beat is offered by the previous node
   * - ``ring_in_ready``
     - out
     - 1
     - west
     - ring_clk
     - This node can take a ring beat (low during ring reset)
   * - ``ring_in_data``
     - in
     - 16
     - west
     - ring_clk
     - Ring beat
   * - ``ring_out_valid``
     - out
     - 1
     - east
     - ring_clk
     - A ring beat is offered to the next node
   * - ``ring_out_ready``
     - in
     - 1
     - east
     - ring_clk
     - The next node can take a ring beat
   * - ``ring_out_data``
     - out
     - 16
     - east
     - ring_clk
     - Ring beat
   * - ``scan_en``
     - in
     - 1
     - west
     - both
     - Scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 16
     - west
     - clk
     - Scan chain inputs of the core
   * - ``scan_out``
     - out
     - 16
     - east
     - clk
     - Scan chain outputs of the core (low until the chains are stitched)
   * - ``ring_scan_in``
     - in
     - 1
     - west
     - ring_clk
     - Scan chain input of the ring node
   * - ``ring_scan_out``
     - out
     - 1
     - east
     - ring_clk
     - Scan chain output of the ring node (low until stitched)

Handshakes
~~~~~~~~~~

A transfer takes place at a rising edge at which valid and ready are both
high. The source must hold valid high and the data stable until the transfer.
The slice does the same on ``bisnp``, ``res0``, ``res1`` and ``ring_out``,
except that a reset of the logic behind the port withdraws an offer that has
not transferred (see Resets). Every ready output of the slice comes from a
register, so it never depends on the valid of the same cycle. You may drive
``bisnp_ready``, ``res0_ready``, ``res1_ready`` and ``ring_out_ready`` high or
low in any cycle, subject to the contracts below.

Formats
-------

Fields are listed from the least significant bit. ``ADDR`` is the line
address A[51:6] (46 bits). The slice serves 32 GB, so A[51:35] must be zero.

Host request (``hreq_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [2:0]
     - opcode
     - 0 RD_S, 1 RD_E, 2 RD_NC, 3 WR_WB, 4 WR_NC, 5 EVICT (6 and 7 give an opcode error)
   * - [4:3]
     - host
     - Requesting host, 0 to 3
   * - [20:5]
     - tag
     - Returned in the result
   * - [66:21]
     - ADDR
     - A[51:6]
   * - [87:67]
     - meta
     - Returned unchanged in the result

WR_WB (write back and drop) and EVICT (clean drop) are the releases. The
other host opcodes are called non-release requests below.

Device request (``dreq_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - opcode
     - 0 DRD, 1 DWR (2 and 3 give an opcode error)
   * - [17:2]
     - tag
     - Returned in the result
   * - [63:18]
     - ADDR
     - A[51:6]
   * - [71:64]
     - meta
     - Returned unchanged in the result

Result (``res0_data``, ``res1_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [2:0]
     - opcode
     - As received (the device opcode zero-extended)
   * - [4:3]
     - host
     - As received on ``res0``, zero on ``res1``
   * - [20:5]
     - tag
     - As received
   * - [66:21]
     - ADDR
     - As received
   * - [87:67]
     - meta
     - As received (``res1``: meta in [74:67], [87:75] zero)
   * - [89:88]
     - grant
     - 0 none, 1 S, 2 E (3 is never sent)
   * - [90]
     - address error
     - A[51:35] was not zero
   * - [91]
     - uncorrectable error
     - A parity error was found while serving the request
   * - [92]
     - opcode error
     - The opcode was reserved
   * - [93]
     - recalled
     - The slice sent at least one BISnp on behalf of this request, for its
       own line or sector, for a victim it evicted, or after a parity error
       (not for the victim of a split that it caused)
   * - [94]
     - parked
     - The request waited in the recall queue at least once
   * - [95]
     - retry
     - The host request was not performed, for one of the causes in Result
       flags

Only RD_S and RD_E receive a grant of S or E. A result with an error flag or
the retry flag always has grant 0. A request with an address or opcode error
leaves the filter unchanged, sends no BISnp and has no other flag set. A
request with a reserved opcode reports only the opcode error, whatever its
address.

BISnp (``bisnp_data``)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - opcode
     - 0 BISNP_DATA (downgrade the line to S, write back if dirty),
       1 BISNP_INV (invalidate the line), 2 BISNP_INV_BLK (invalidate the
       sector of four lines)
   * - [3:2]
     - host
     - Snooped host
   * - [15:4]
     - BI tag
     - [15:14] epoch, [13:9] generation, [8:4] recall queue entry
   * - [61:16]
     - ADDR
     - Line address, for BISNP_INV_BLK the first line of the sector (A[7:6] = 0)
   * - [71:62]
     - zero
     -

BIRsp (``birsp_data``)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - opcode
     - 0 BIRSP_I, 1 BIRSP_S, 2 BIRSP_I_BLK, 3 reserved (dropped and counted)
   * - [3:2]
     - host
     - Responding host
   * - [15:4]
     - BI tag
     - As received in the BISnp
   * - [23:16]
     - ignored
     -

A BIRsp is accepted when its entry is waiting, its epoch and generation equal
the entry's, and its host is one that the entry still awaits. Any other BIRsp
is dropped and counted in DROP_COUNT, including a second response from one
host. The response opcode does not change the filter. The slice applies the
effect of its own snoop instead (see Recall effects), which is safe because it
can only over-approximate what a host holds.

Ring frame
~~~~~~~~~~

A frame is exactly three beats: the header, then data[31:16], then
data[15:0].

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - address
     - Register address
   * - [9:8]
     - status
     - Responses only: 0 ok, 1 error (core in reset or init, or access cut off
       by a reset), 2 bad register address or write to a read-only register
   * - [13:10]
     - hop count
     - 0 addresses this node
   * - [15:14]
     - kind
     - 0 read request, 1 write request, 2 response, 3 reserved

A request with hop count 0 is taken by this node, performed on the register
file, and replaced in the chain by a response frame with kind 2, hop count 0
and the same address. A successful read returns the register. A write, and
every error response, returns the data of the request frame. A request with
hop count n > 0 is forwarded with n - 1. Responses and kind 3 are forwarded
unchanged. Frames leave in the order in which they arrived, whole, and never
interleaved.

Addresses and entries
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Bits
   * - line in sector
     - A[7:6]
   * - sector
     - A[34:8]
   * - bank
     - A[9:8] xor A[19:18] xor A[27:26]
   * - set
     - A[17:10]
   * - bank tag
     - A[34:18]
   * - region (4 KB, 16 sectors)
     - A[34:12]
   * - region index
     - A[19:12]
   * - region tag
     - A[34:20]
   * - sector in region
     - A[11:8]

Each bank holds 256 sets of four ways. A way holds one sector's entry: its
tag, a state for each line (I, S or E), the sharer vector V of hosts that may
hold a line of the sector, a not-recently-used bit (NRU) and parity. The
region summary holds one entry per region index: valid, region tag, a bitmap
of the sectors it tracks, the owner host and one state (S or E) for all their
lines. The bit layouts are in the specification, "Guwahati-SF specification",
section "Entry formats".

A sector is tracked by the region entry when that entry is valid, its tag
matches and the sector's bit is set. Otherwise it is tracked by the bank
entry whose tag matches and which has a line not in I. Otherwise it is
untracked. A host is the owner of a bank entry when V holds that host alone.

Decisions
---------

Each request takes effect at one point, the last pass through its bank. The
checks run in this order:

1. An address or opcode error gives its flag and nothing else. The request
   still takes a slot in the bank that its address hashes to.
2. A request from a host whose bit in CONTROL.host_enable is clear gets grant
   0 and the retry flag, and it changes nothing. It sends no BISnp and writes
   no bank entry. The memory controller makes no access for a retry (see
   Contracts), so such an access is never performed without the recall that
   coherence needs. A request parked before its host was disabled follows this
   check at its replay. Its result keeps recalled and parked as they are, and
   the effect of its recall is not written.
3. A parity error in the region entry or in any of the four ways of the set
   gives the uncorrectable error result (see Parity).
4. The tracker check: a held sector, a locked region index or a request
   parked ahead for the same sector (see Waiting, retry and release).
5. The decision tables below.
6. For a host request that issued without a recall queue entry, a retry
   result wherever the tables would park it, start a recall or evict a
   valid victim (see Recall queue credit in Order where requests meet).

Every BISnp goes only to hosts whose enable bit is set when its recall is
decided. A disabled host in a sharer vector is removed as if it had answered.
When every host that a row names is disabled, the request still parks and
replays at once, with parked set and recalled clear. A recall still sends its
BISnps to a host disabled after the recall was decided, and it waits for that
host's BIRsp. Clear a host's enable bit only when that host holds no line of
the channel.

Sector tracked by a bank entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requester is host h (or the device) and L is the requested line. When a
row names a BISnp, the request parks, and the outcome is reached when it
replays after the last BIRsp.

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 24 12

   * - Request
     - Condition
     - BISnp
     - Outcome
     - Grant
   * - RD_S
     - L is the only line in E, owned by g other than h
     - BISNP_DATA(L) to g
     - L in S, V gains h
     - S
   * - RD_S
     - another line is in E, owned by g other than h
     - BISNP_INV_BLK to g
     - g leaves V, its E lines go to I, L in S, V gains h
     - S
   * - RD_S
     - no line in E by another host, L in E by h
     - none
     - no change
     - E
   * - RD_S
     - no line in E by another host, otherwise
     - none
     - L in S, V gains h
     - S
   * - RD_E
     - V holds no host but h
     - none
     - L in E, V = {h}
     - E
   * - RD_E
     - V holds other hosts
     - BISNP_INV_BLK to each other host
     - lines that were E go to I, L in E, V = {h}
     - E
   * - RD_NC
     - L in E, owned by g other than h
     - BISNP_DATA(L) to g
     - L in S
     - none
   * - RD_NC
     - otherwise
     - none
     - no change
     - none
   * - WR_WB, EVICT
     - L in E owned by h, or L in S with V = {h}
     - none
     - L in I
     - none
   * - WR_WB, EVICT
     - otherwise
     - none
     - no change
     - none
   * - WR_NC
     - L not in I and V holds other hosts
     - BISNP_INV(L) to each other host
     - L in I
     - none
   * - WR_NC
     - otherwise
     - none
     - L in I
     - none
   * - DRD
     - L in E, owned by g
     - BISNP_DATA(L) to g
     - L in S
     - none
   * - DRD
     - otherwise
     - none
     - no change
     - none
   * - DWR
     - L not in I
     - BISNP_INV(L) to each host of V
     - L in I
     - none
   * - DWR
     - L in I
     - none
     - no change
     - none

When all four lines of an entry reach I, the entry is freed and its sharer
vector cleared. The host contract forbids a host to write with WR_NC a line
that it holds.

Untracked sector
~~~~~~~~~~~~~~~~

RD_S and RD_E allocate a way and write the entry with L in S (RD_S) or E
(RD_E), the other lines in I and V = {h}, and are granted S or E. Every other
request on an untracked sector changes nothing and gets grant 0.

The way is the lowest-numbered invalid way of the set, else the
lowest-numbered way whose NRU bit is 0, else way 0. A pass that writes its
set sets the NRU bit of the way it changed, and when that leaves all four NRU
bits set, clears the other three. A pass that writes nothing leaves NRU as it
is, and so does the invalidation after a parity error.

If the chosen way is valid, its sector (rebuilt from bank, set and tag) is
evicted. The new entry is written at once, BISNP_INV_BLK goes to each enabled
host of the victim's V, the result is sent without waiting, with recalled set
when a BISnp was sent, and the victim sector is held until every BIRsp is
in. If the victim's sector is held by a recall, the request parks behind that
recall's entry and replays as described in Waiting, retry and release.

Sector tracked by a region entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The region has owner o and state X.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request
     - Outcome
   * - RD_S from o
     - grant X, no change
   * - RD_NC from o
     - grant 0, no change
   * - RD_E from o when X is E
     - grant E, no change
   * - DRD when X is S
     - no change
   * - WR_WB or EVICT from any host
     - no change
   * - any other request
     - the sector is split out of the region into a bank entry with all four
       lines in X and V = {o}, and the request replays and is decided by the
       bank table with parked set in its result

A release on a region sector leaves the region entry as it is. After a merge
the filter can therefore report a host as a holder after it has dropped the
line, and a later request from another host can recall a line that no host
holds.

Recall effects
~~~~~~~~~~~~~~

When every BIRsp of a recall is in, the parked request replays. The decide
stage first applies the snoop's effect, only where it still lowers the state,
and then decides normally, which finds no conflict. When the effect leaves
every line in I, the entry is freed, and a replay that then allocates the
sector writes it back into the way it held. A replay that finds a
parity error, in its set or in its region entry, applies no effect. The
entry then keeps hosts that may have dropped the line, which only
over-approximates. The replay of a request whose host is disabled applies no
effect either (check 2 of Decisions).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Snoop
     - Effect
   * - BISNP_DATA(L) to g
     - L goes from E to S if it is still in E, and g stays in V
   * - BISNP_INV(L)
     - L goes to I
   * - BISNP_INV_BLK to g
     - g leaves V, and lines in E owned by g go to I (lines in S stay in S)

Parity
~~~~~~

A parity error is uncorrectable, and the invariants of the filter no longer
hold for the sector concerned. The system must treat it as fatal for that
sector. A non-release pass that finds a parity error in a way of its set
invalidates that way and sends BISNP_INV_BLK for the sector rebuilt from the
way as read to every enabled host, from the pass's own recall queue entry. A
way whose four lines are in I holds a zero tag and sharer vector, so its
sector is rebuilt with bank tag 0. A release has no entry, so it leaves the
way as it is and only reports the error. So does a host request that issued
without a recall queue entry. A parity error in the region entry is checked
first and changes nothing, also for a replay (see Recall effects). In every
case the result has the uncorrectable error flag and grant 0, nothing else
changes, UE_COUNT is incremented and UE_LOG records the first error since the
core reset. When several ways are bad, the lowest-numbered is handled and the
others are found by later passes.

A request reads the region entry of its region index, and the parity check
covers the whole entry, valid or not, before the tag and bitmap are compared.
A region entry with a parity error is therefore found by every request with
that index that passes checks 1 and 2 of Decisions, on either port, whatever
its region tag and sector, releases and replays included. That index covers
one 256th of the channel. The pass that finds the error sends no BISnp, so
recalled and parked show only what the request met before that pass. The
entry stays until the next core reset. No request with that index can start a
split. A merge at that index finds the error when it checks the slot and is
abandoned with no change, as when the slot is valid. It is not counted in
UE_COUNT or UE_LOG and is not tried again, so nothing rewrites the entry. The
bank entries of sectors with that index keep their contents. They can still
be evicted as victims of allocations for other region indices, and a bank
parity error in their sets is found only by requests with another region
index.

Writing 1 to CONTROL.inject_parity makes the next bank entry write store way
0 of its set with both parity bits inverted. A bank entry write is a pass
that changes an entry of its set: an allocation, a decision or recall effect
that changes a line state or a sharer vector, the invalidation of a bad way,
the take-out of a sector by a merge and the fill of a split. A pass that
changes no entry writes nothing, and init writes are not bank entry writes.
When passes in several banks write in the same cycle, the lowest-numbered
bank takes the error. The next pass that reads that set, from the macro or
from a forwarded update, finds the error.

Writing 1 to CONTROL.inject_region_parity makes the next region entry write
store the entry with both parity bits inverted. Outside init, which never
takes the error, region entries are written only at the end of a merge or a
split, and one write puts the same word into both mirrors, so requests on
both ports find the error. Each region entry write adds one to
MERGE_COUNT or SPLIT_COUNT. A merge or split that is abandoned, and a merge
that takes no sector, write no entry and leave the error armed. A split that
clears the last bit of the bitmap writes an invalid entry, which takes the
error like any other. Region entries are never forwarded. Every pass reads
its entry from the mirror of its port, and neither port reads in the cycle of
a mirror write, so every pass issued after the write finds the error. That
includes the replay of the request that caused the split and of the requests
parked behind the lock, which get the error result with parked set.

A field is armed in the cycle in which its CONTROL write takes effect (see
Registers). Writing 0 leaves a field as it is, so a read-modify-write of
CONTROL, which reads both fields as 0, disarms neither. The two fields are
independent of each other. The table gives the outcome for
inject_region_parity and region entry writes, and inject_parity behaves in
the same way toward bank entry writes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - The field takes effect
     - Outcome
   * - in a cycle without a region entry write, for example while a merge
       or split is in flight before the cycle of its entry write
     - The first region entry write in a later cycle takes the error.
   * - in the cycle of a region entry write, the field not armed before
     - That write has good parity, and the next region entry write takes
       the error.
   * - in the cycle of a region entry write, the field armed before
     - That write takes the earlier error, and the next region entry write
       takes a second one.
   * - in a cycle without a region entry write, the field armed before
     - No second error. The next region entry write takes the one error.
   * - in the same CONTROL write as inject_parity
     - Both are armed. The next bank entry write takes the bank error and the
       next region entry write takes the region error, in whichever order
       they come.

The ports do not show the cycle in which a CONTROL write takes effect, only
that it lies after the arrival of its request frame and before the departure
of its response frame. A region entry write in that interval may or may not
take the error of that CONTROL write, and may or may not leave the field
armed for the next write. A region entry write after the interval takes the
error if the field is still armed. Once a ring read shows the count of the
write that took the error, a request with its index that is accepted after
the response of that read finds the error. One accepted before that response
may get its normal result or the error result.

To know which region entry write takes the error, arm the field while no
merge or split can be in flight. Clear merge_enable in an earlier CONTROL
write. Once its response frame has left and every request has its result,
accept no request for at least 64 ``clk`` cycles, then send the arming write,
and accept no request until its response frame has left. A merge in flight
when merge_enable was cleared has written its entry by then, because a merge
lasts at most 64 cycles when no request replays (see Contention and latency,
condition 4). No merge starts while merge_enable is clear, and a split runs
only while the request that caused it is outstanding. The first merge or
split that you then cause takes the error. A later CONTROL write that sets
merge_enable again leaves the field armed.

Result flags
------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Outcome
     - grant
     - recalled
     - parked
     - retry
     - error
   * - Served at once
     - per table
     - 0
     - 0
     - 0
     - 0
   * - Allocation that evicted a valid victim
     - S or E
     - 1 (0 when no sharer of the victim is enabled)
     - 0
     - 0
     - 0
   * - Waited for its own recall
     - per table
     - 1 (0 when every host that its row names is disabled)
     - 1
     - 0
     - 0
   * - Waited behind a hold, a lock or a split
     - per table
     - 0 or 1
     - 1
     - 0
     - 0
   * - Host request on a sector held by a recall of its own host, or
       without a recall queue entry where it needs one
     - 0
     - 0
     - 0 or 1
     - 1
     - 0
   * - Request from a disabled host (check 2 of Decisions)
     - 0
     - 0, or 1 on a replay whose own recall sent a BISnp
     - 0, or 1 on a replay
     - 1
     - 0
   * - Parity error
     - 0
     - 0 or 1
     - 0 or 1
     - 0
     - UE
   * - Address or opcode error
     - 0
     - 0
     - 0
     - 0
     - flag

Waiting, retry and release
--------------------------

A sector is held from the decide stage of a pass that starts a recall for it
(its own, a victim's or a parity recall) until the last BIRsp of that recall
is accepted and, for a parked request, until its replay has decided. The
victim check of an allocation sees the same hold, and a split fill whose
victim is held is issued again. A request that has parked on a sector also
holds it until its replay. A region index is locked from the start of a merge
or split until two cycles after its last mirror write.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request meets
     - Outcome
   * - a sector held by a recall that snoops its own host (host non-release
       request)
     - retry result at once, no change, counted in RETRY_COUNT
   * - a held sector otherwise (host non-release request, any device request)
     - parks behind one entry and replays when that entry has replayed or
       left
   * - a locked region index (non-release request)
     - parks and replays after the lock is released
   * - a need to park, recall or evict a valid victim, with no recall queue
       entry (host non-release request)
     - retry result at once, no change, counted in RETRY_COUNT
   * - any of these (WR_WB, EVICT)
     - never waits and never retries for these, and is decided at once,
       with no change on a region sector (a disabled host's release retries
       by check 2 of Decisions)

A recall snoops a host when it sends that host a BISnp. The retry rule
counts every host that the recall snooped, whether or not its BIRsp is in,
until the recall's request has replayed.

A parked request waits behind exactly one entry, the youngest older entry or
recall on its sector. When that entry has replayed or left, the request
replays, even if that entry now holds the sector again, and it is decided
like a new request. A host request gets a retry when a new recall snoops its
host. Otherwise the request parks again behind the new entry. Requests parked
on one sector therefore replay in the order in which they parked.

Order where requests meet
-------------------------

The order in which requests for one sector take effect is the order of their
last passes through the bank. You can see it at the result ports, because
results for one sector transfer in that order across both ports, and never
two in one cycle. Use this order to step a reference model sector by sector.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two requests for one sector from the same queue (host request queue,
       host release queue or device queue)
     - They take effect in acceptance order, unless the first parks, in which
       case the second parks behind it. Releases, retries and requests that
       find a parity error are the exceptions below.
   * - Requests for one sector from different queues
     - The order is free until issue.
   * - A host and a device request for one sector accepted in the same cycle,
       both queues otherwise empty and no internal work pending
     - The host request takes effect first.
   * - A release for a sector on which other requests are parked
     - The release takes effect at once, ahead of them.
   * - A new request that finds a parity error in its set or its region entry
       while requests for its sector are parked
     - It takes effect at once with the uncorrectable error result, ahead of
       them, because the parity check comes before the tracker check (see
       Decisions).
   * - A host request that gets a retry while requests for its sector are
       parked
     - It takes effect at once with its retry result, ahead of them, and
       changes nothing. Every request of a disabled host is such a request,
       because check 2 comes before the tracker check (see Decisions).
   * - A host or device result for one sector waiting while an older result
       for that sector waits on the other result port
     - It waits until the older one has transferred.
   * - Results of one port for different sectors
     - Free. Results are not in acceptance order, so pair them by tag (keep
       the tags of outstanding requests distinct in the testbench).
   * - Requests for different sectors of one set
     - Their relative order is not shown at the ports. Where a victim choice
       depends on it, either order is correct.
   * - Requests for the sectors of a region during its merge or split
     - Non-release requests park and replay after the lock is released.
       Releases go ahead.
   * - Two regions with the same index
     - Locking and the one-operation-in-flight rule are per index. A merge
       whose slot is valid when it has locked is abandoned with no change.
   * - Two requests for one bank in one cycle, different sectors
     - One issues and the other waits at least a cycle. The ports take turns.
   * - A release and a non-release host request both able to issue
     - They take turns, since the host port issues one pass a cycle.
   * - A replay on the host side or device side in some cycle
     - That port issues no new request in that cycle.
   * - Merges and splits that could start in the same cycle (requests in
       different banks that each need a split, or a split and a merge)
     - The slice runs one merge or split at a time, so region entry writes
       never share a cycle. A split starts ahead of a merge, and of two
       splits the one of the lower-numbered bank. The other request parks,
       replays after that split, and splits then if it still needs to.
   * - A mirror write (end of a merge or split)
     - Neither port issues a new request in that cycle.
   * - BIRsp that is stale (entry free, other generation, other epoch, host
       not awaited, opcode 3)
     - Dropped and counted in DROP_COUNT, no other effect.
   * - BISnps of one recall
     - They transfer in ascending host order.
   * - BISnps of different recalls
     - Their order is free. A victim's BISnps may transfer before or after
       the result of the request that evicted it.
   * - Recall queue credit
     - Entry 0 belongs to the region sequencer. A device request issues only
       while the device holds fewer than RQ_DEPTH - 5 entries and at least two
       entries other than entry 0 are free. A host non-release request takes
       a free entry other than entry 0 if there is one, and issues without one
       otherwise, with the outcome given in Decisions. Releases need no entry.
       How long requests and results can wait for entries is given in Waits
       for recall queue entries below.
   * - Result credit
     - A request issues only with room in its port's result queue (8 entries),
       counted from issue until the result transfers. A parked request holds
       no room and takes it when it replays.

Waits for recall queue entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry is released when its request is decided without a recall, and a
recall's entry when its last BIRsp is in and its request has replayed. Late
BIRsps can therefore hold every entry. At a depth of 16, for example, four
host requests that wait for their own recalls, four host requests parked
behind them and six device requests parked on the same sectors leave one
free entry, which is too few for a device request, while the hosts have the
8 non-release requests that their contract allows. No request can then be
decided, and ``dreq_ready`` stays low and no result is offered until a BIRsp
arrives. A device request that waits for credit has no bound of its own,
because host requests can take the entries as they are released.

What is bounded is the pause, a stretch of cycles in which at least one
request is open and no result transfers on either port. A cycle of a pause is
quiet when no BISnp is offered and none awaits its BIRsp. While
``res0_ready``, ``res1_ready`` and ``bisnp_ready`` are high and no merge or
split is in progress:

* A pause contains at most 2 x RQ_DEPTH + 32 quiet cycles.
* A pause lasts at most 2 x D + 10 x RQ_DEPTH + 32 cycles, where D is the
  hosts' BIRsp delay (see Contracts). At the depth of 14 this is 2 x D + 172.

The bounds follow from the order of the recall queue. When no recall waits,
the parked requests replay one a cycle from the lowest entry, and the first
replay transfers its result within RQ_DEPTH + 16 cycles unless it starts a
recall. A recall of a request's own sector ends within D cycles of its last
BISnp, and the replay of that request ends the pause. Victim and parity
recalls begin with a result of their own, so only those open at the start of
a pause can end without a result. A request parked behind one of them can
then start a recall of its own, so a pause waits for at most two recalls in
turn, with quiet cycles before each. The BISnps of those recalls leave one a
cycle, at most four for each entry and each of the two, which adds
8 x RQ_DEPTH cycles.

Merges
~~~~~~

With CONTROL.merge_enable set, the slice merges a region when all 16 of its
sectors are complete for one host h and one state X (all four lines in X and
V = {h}) and the region slot is free. From then on the region table applies
to its sectors. Because the moment of a merge depends on internal timing,
results in a region that may have merged follow either the bank table or the
region table. Where that merge may have taken an armed region error, they may
also be the uncorrectable error result (see Parity). Clear merge_enable when a
test needs exact outcomes. Splits of existing regions still happen.

Registers
---------

Registers are 32 bits wide and addressed by the frame's address field. They
sit in the core domain, except STATUS[1] and CORE_RESETS, which the ring node
keeps.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 62

   * - Addr
     - Name
     - Access
     - Content
   * - 0x00
     - ID
     - RO
     - 0x4753_4601
   * - 0x01
     - CONTROL
     - RW
     - [3:0] host_enable (reset 0xF), [4] merge_enable (reset 1),
       [5] inject_parity (write 1 to arm, reads as 0),
       [6] inject_region_parity (write 1 to arm, reads as 0)
   * - 0x02
     - STATUS
     - RO
     - [0] init_done, [1] core reset seen since STATUS was last read (cleared
       by the read), [3:2] epoch
   * - 0x03
     - UE_COUNT
     - RO, saturating
     - Passes that found a parity error in a bank entry or a region entry,
       on either port (one for each result with the uncorrectable error
       flag). Both passes count when one from each port finds an error in
       the same cycle, and the count still stops at 0xFFFF_FFFF.
   * - 0x04
     - UE_LOG
     - RO
     - First parity error since the core reset: [31] valid, [12] found in a
       region entry, [11:10] way, [9:8] bank, [7:0] set (region index when
       [12] is set, with bank and way zero). Of errors found in the same
       cycle, the one in the lowest-numbered bank is recorded.
   * - 0x05
     - DROP_COUNT
     - RO, saturating
     - Dropped BIRsps
   * - 0x06
     - RECALL_COUNT
     - RO, wrapping
     - Recalls that sent at least one BISnp. A replay's parity recall from
       its own entry counts as a recall of its own.
   * - 0x07
     - MERGE_COUNT
     - RO, wrapping
     - Region entries written by a merge
   * - 0x08
     - SPLIT_COUNT
     - RO, wrapping
     - Sectors split out of a region
   * - 0x09
     - RETRY_COUNT
     - RO, wrapping
     - Results with the retry flag, whatever their cause
   * - 0x0A
     - CORE_RESETS
     - RO, wrapping
     - [7:0] core resets seen by the ring node

Bits that the table does not name read as 0. A saturating counter stops at
0xFFFF_FFFF, and a wrapping one goes on from 0. A write to a read-only register or an access to an unknown address gets
status 2 and has no effect. Every access while the core is in reset or init
gets status 1 and has no effect. A write to CONTROL takes effect in one
``clk`` cycle, after its request frame has arrived and before its response
frame leaves. This holds for every field, as it does in releases up to 1.1.
Those releases ignore CONTROL[6], which reads as 0 there and has no effect.
The epoch is CORE_RESETS[1:0]. It changes only while the core is in reset or
init, and it survives a ring reset alone.

Two passes find their errors in the same cycle when their requests were
accepted in the same cycle and both have a latency of exactly 6 (see
Contention and latency).

Contracts
---------

Hosts
~~~~~

The host port is shared by up to four hosts. Its source must keep to these
rules, on which the slice's progress depends.

* At most 8 non-release requests are outstanding (accepted, result not yet
  transferred) on the host port, all hosts together. Releases do not count.
* A host has at most one outstanding request per line.
* On a BISnp for sector s, the host first waits for the result and data of
  every read it has outstanding to s (each ends with data or a retry), then
  writes back the dirty lines it holds in s with WR_WB and waits for their
  results, then drops or downgrades the line or sector as asked and sends one
  BIRsp with the BI tag and its host.
* ``bisnp_ready`` never waits for a result, a request port or a BIRsp.
* A read with grant 0 is served uncached. After a retry the host may send the
  request again once it has answered the BISnps of that sector that it has
  received. A retry for want of a recall queue entry comes with no BISnp.
  Every request of a disabled host gets a retry (see Decisions, check 2).
* A host does not hold a line that it writes with WR_NC.
* Every BISnp is answered within D cycles, counted from the transfer of the
  BISnp to the transfer of its BIRsp. The system gives D for its hosts, and
  it includes the waits above for the host's own reads and write backs. The
  pauses that late BIRsps can cause are bounded in D (see Waits for recall
  queue entries).

Device fabric
~~~~~~~~~~~~~

The device fabric needs no rule beyond the handshake. ``dreq_ready`` can stay
low while device requests wait for recall queue entries, which are released
as the hosts answer BISnps, and the slice may then offer no result at all.
Such a pause is bounded in Waits for recall queue entries, under Order where
requests meet.

Memory controller
~~~~~~~~~~~~~~~~~

* It performs the accesses of results for one line in the order in which the
  results transfer, across both result ports.
* It performs no access for a result with retry, address error or opcode
  error set.
* ``res0_ready`` never waits for a transfer on ``res1``, nor the other way
  round, because the slice may hold one port's result until the other port's
  older result has transferred.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Each passes through
its own two-flop synchronizer and then resets its domain synchronously, so
both clocks must run during a reset. A reset takes effect 2 to 3 cycles of its
clock after the pin falls. The ring reset ends 2 to 3 ``ring_clk`` cycles after
its pin rises, and the core reset ends once the ring node has acknowledged it
(see below). No port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Reset
     - Minimum low time
     - Clocks that must run
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - ``clk`` and ``ring_clk``
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - ``ring_clk`` and ``clk``
   * - both together
     - 4 ``ring_clk`` cycles
     - both

Four cycles cover the two synchronizer stages, one cycle of synchronous reset
and one of margin. A core reset of four ``clk`` cycles is shorter than one
``ring_clk`` cycle, so the core stays in reset until the ring node has
acknowledged it by a request and acknowledge between the domains. The ring
node therefore sees and counts every core reset, and it changes the epoch
only while the core is held.

Two resets act apart when ``rst_n`` falls at least 1 ``ring_clk`` cycle after
``ring_rst_n`` has risen, or when ``ring_rst_n`` falls at least 3 ``ring_clk``
cycles after ``rst_n`` has risen. Resets closer than that, or overlapping, may
act as both together.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Port
     - Core reset and init
     - Ring reset alone
   * - ``hreq_ready``, ``dreq_ready``, ``birsp_ready``
     - low
     - unaffected
   * - ``res0_valid``, ``res1_valid``, ``bisnp_valid``
     - low, and an offer that has not transferred is withdrawn
     - unaffected
   * - ``ring_in_ready``, ``ring_out_valid``
     - unaffected, but accesses to this node get status 1
     - low, and a frame being sent is cut off

The scan outputs have no function outside shift mode.

Core reset
~~~~~~~~~~

A core reset alone clears the filter and the region summary, drops every
request in flight without a result, and forgets every recall. The init
sequence then writes zero to all 256 rows of all ten memories in 256 cycles.
``hreq_ready``, ``dreq_ready`` and ``birsp_ready`` rise together when it ends,
no earlier than 258 ``clk`` cycles after ``rst_n`` rises and no later than 262
``clk`` cycles plus 10 ``ring_clk`` cycles after it, and the first request can
be accepted in that cycle. CONTROL returns to its reset value with both
injection fields disarmed, UE_COUNT, UE_LOG and the counters in the core
clear, CORE_RESETS is incremented, STATUS[1] is set and the epoch advances.
A ``rst_n`` pulse that falls before a core reset has ended joins it, and
CORE_RESETS counts the two once or twice.

A core reset is part of the system's reset of this channel's coherence. The
hosts must drop every line of the channel, because the filter no longer knows
them. A BIRsp for a recall made before the reset carries the old epoch and is
dropped, as long as the host answers before two more core resets have
passed. Both resets together restart the epoch from zero, so at such a reset
the system must also discard every BIRsp in flight.

Ring reset
~~~~~~~~~~

A ring reset alone makes the ring node idle. An access in flight to the core
is abandoned, and a write may or may not have taken effect. A frame cut off in
either direction is lost, so reset every node of a chain and the ring master
together. Core traffic continues, and the core registers, an armed
injection field, CORE_RESETS and the epoch keep their values. STATUS[1] is
cleared. ``ring_in_ready`` rises within 4 ``ring_clk`` cycles after
``ring_rst_n`` rises. A CONTROL write cut off in this way may or may not have
armed the injection fields that it set. Write CONTROL again with those
fields set before the next write of their kind can take place, and each is
then armed once (see Parity).

Both resets
~~~~~~~~~~~

Both resets together clear everything, including CORE_RESETS and the epoch,
and the ports behave as in a core reset. They may be released in either
order. At power-up, assert both.

Contention and latency
----------------------

Latency is counted from the cycle in which a request transfers (t) to the
cycle in which its result transfers (r). A request that meets no contention
has a latency of exactly 6, and the specification's bound is 7.

A request is contended when, between acceptance and result, any of these
delayed it: a bank or set taken by another operation (including an older
request of its own port), a hold by the tracker, a recall, a split or merge,
a forced write, a missing recall queue or result credit, or a result port
that was not ready.

The testbench cannot see most of these. It classifies a request X as
uncontended only when all the conditions below hold, judged from the ports,
its reference model and the results of other requests, after the run. In
the conditions, "port" means the request port of X, bank and sector are
those of X's address, and Y, Z and W are other requests.

X is known to have issued by cycle c when r(X) <= c + 5, or when X is on time
and t(X) + 2 <= c. X is on time (issued in cycle t(X) + 1, or in t(X) + 2
after a forced write) when:

1. Every request Y accepted on the same port before t(X) is known to have
   issued by t(X). Both host queues count as one port. For a host request, no
   request of the other host queue (release against non-release) was accepted
   in cycle t(X) + 1.
2. Every request Z for the same bank accepted on the other port up to
   t(X) + 1 has t(Z) < t(X) and is known to have issued by t(X).
3. No request W with the parked flag, on either port, has t(W) <= t(X)
   and r(W) >= t(X) + 6. This excludes replays, split passes and mirror
   writes.
4. Neither cycle t(X) + 1 nor t(X) + 2 lies in a merge interval. With
   merge_enable clear there is none. Otherwise, each request C whose result
   leaves, in the reference model, all 16 sectors of C's region complete for
   one host and state opens the interval from t(C) + 4 to r(C) + 128. A
   sector that left that state at a result no more than 16 cycles before r(C)
   still counts as complete, because results of different sectors can
   transfer in another order than their updates. A merge lasts at most 64
   cycles plus one cycle for each replay that takes a bank before one of its
   take passes, and the second 64 cycles cover those replays.
5. For a non-release request, the recall queue entries that can be busy
   number at most RQ_DEPTH - 6 (device) or RQ_DEPTH - 2 (host), where
   RQ_DEPTH is the depth given in the specification. Count them as the
   entries named in BISnps transferred by t(X) + 1 whose BIRsps were not all
   accepted by t(X) - 4, plus the non-release requests of both ports accepted
   before t(X) without a result by t(X) + 1, plus one.

X is uncontended when it is on time and:

6. Its result has recalled, parked and retry clear.
7. Its result port showed valid low in some cycle e with
   t(X) - 8 <= e <= t(X), and both result ports were ready in every cycle from
   e to r(X).
8. No other result transferred on its result port in cycles t(X) + 6 to
   r(X) - 1, and no result for its sector transferred on the other result
   port in cycles t(X) + 1 to r(X) - 1.

Forced writes are the one cause that the ports do not show. A bank takes no
new pass in a cycle in which its write buffer and the passes in flight that
need a buffer entry of their own fill all four entries. It is never held in
a cycle that follows such a cycle, because no pass entered and the buffer
drains. Conditions 1 to 8 also rule out every other claim on the bank in
the cycle after, so a forced write delays X by one cycle at most, which the
bound's seventh cycle absorbs. The ports do not show whether an on-time
request was held in this way, so a later request counts it as issued only
from t + 2. Otherwise the requests behind a run of forced writes on one bank
would each be taken as on time. The testbench checks every uncontended
request against 7, and reports how many it classified.
