Design review
=============

The Guwahati-SF plan was reviewed before any design work by reviewers who had
no part in it and were given only the requirements and the plan. They worked
concrete cases through it and reported the faults that they could show, each
with its failing case. Every fix below is part of "Guwahati-SF
specification" and "Guwahati-SF interface". No requirement was eased.

A finding is critical when it loses coherence or deadlocks in normal
operation, major when it breaks a corner case, a mode change or a target, and
minor when it only makes a margin optimistic. Testbench runs are named by
their ``+test`` argument, and a directed case within a run by the step that
the run prints. "Planned" marks a test or check that does not exist yet. The
protocol models are described in "Protocol models", and a fault switch
there is a setting of ``GSF_MODEL_FAULT`` under which the model must fail.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A merge takes a sector out of its bank while a host read of that
       sector, issued one cycle earlier, has not yet reached the write
       buffer. The take pass reads the old set, and the host's new copy ends
       up tracked nowhere. A split's word write loses a neighbouring way's
       update the same way.
     - critical
     - Every operation, internal ones included, is a pass through the bank
       pipeline with forwarding between passes to one set. A lock waits until
       every older pass to its region has left the update stage.
     - * Pipeline model, from the start state with a merge about to lock
       * test=region, requests racing a merge (one to four cycles behind
         the stream) and requests racing a split
       * test=collide, two ways in one word
   * - R2
     - A device read parks behind a recall of a dirty line. Host requests held
       behind it fill the host port, so the owner's WR_WB cannot enter and its
       BIRsp never comes. Credits held by parked requests block the port the
       same way.
     - critical
     - Waiting requests leave the port and park in recall queue entries.
       Releases need no entry, never wait on a recall or lock, and never
       split. Part of the queue is kept for host requests, parked requests
       hold no result credit, and the host contract limits outstanding
       requests.
     - * Message and pipeline models, progress with the full recall queue
         reached as a cover point
       * test=recall, recall queue full of dirty victims, with the data and
         order checks of every run
   * - R3
     - A host request waits in its port queue while a later device request
       for the same sector issues first. Alternation could also let the
       device win a same-sector tie.
     - major
     - Order is defined at issue to the bank, free between ports until then,
       and the host wins a same-sector tie. The interface states every such
       case with its outcome.
     - * test=collide, same-sector ties
       * Order check of every run except serial
   * - R4
     - A replay wins one bank while both port heads win two others, so three
       region lookups need two mirrors.
     - major
     - A replay or internal pass takes its side's mirror, and that port
       issues nothing new in the cycle.
     - * RTL assertion of one read per mirror per cycle
       * test=recall and test=workload, replays under full-rate traffic
   * - R5
     - At a recall queue depth of 8, credits leave room for a recall rate of
       only 1.7 to 3.4%, yet the size rule could still pick 8.
     - major
     - The depth has a floor of 6.4 + 1.6 r (D + 9) plus the reserved entries
       (13.7 at the sustained workload) and is chosen from the placed count
       only above it.
     - * Derivation in the specification, section "Recall queue depth",
         checked against the rates that test=workload prints
       * test=workload at the chosen depth of 14
   * - R6
     - With toggle handshakes, a reset of one domain alone leaves the toggles
       unequal, and the core executes a phantom register access or repeats
       the last one.
     - major
     - Four-phase handshake whose idle state is its reset state, each reset
       synchronized into the other domain, and an access cut off by a reset
       answered with an error. The register file starts an access once per
       request and never while either reset holds its side. No reset clears
       its acknowledge, which falls only after the request, so the response
       stays as written from the acknowledge until the request falls.
     - * test=reset_core, test=reset_ring and test=reset_both at minimum
         length, each in every one of 16 ring cycles of a register write
       * test=reset_ring and test=reset_core: a ring reset and a core reset
         at each of 63 clk cycles of a CONTROL write that arms inject_parity
         under a stream of allocations, at most one injected error each. A
         response rewritten under the acknowledge cannot be seen in
         simulation, so the core reset sweep of an ID read checks only the
         frame words
   * - R7
     - A flipped tag bit sends the recall to the wrong sector, and a second
       host is later granted E while the first still holds it.
     - major
     - A parity error is uncorrectable and fatal for its sector. The way is
       invalidated after a best-effort recall, the result is flagged, and the
       error is logged and counted.
     - * test=parity through CONTROL.inject_parity
       * test=parity, region entry parity step, through
         CONTROL.inject_region_parity (CONTROL[6], from release 1.2), which
         reaches the region summary's parity check from the ports (run F7)
       * Release 1.1 could not inject region entries from the ports, so their
         parity lines stayed uncovered, with no exclusion, inside the 99.4%
         line coverage of run S3; with the step they are covered (99.7% of
         lines in run S10)
   * - R8
     - A core reset clears the filter while a host still holds a line in E,
       and a late BIRsp retires a new recall that reused its entry.
     - major
     - A core reset is part of the system's reset of the channel's coherence,
       in which hosts drop their lines. The BI tag carries a generation and
       an epoch, and a stale BIRsp is dropped and counted.
     - test=reset_core with BISnps outstanding, late BIRsps and a request in
       the first ready cycle, and the message model with one core reset and
       fault switch noepoch
   * - R9
     - Without a ring ready, a beat meant for a later slice is lost during a
       ring reset, and an access during core reset or init is left open.
     - major
     - ``ring_in_ready`` and ``ring_out_valid`` are low through a ring reset,
       and register accesses during core reset or init get status 1.
     - * test=reset_ring, ring resets under traffic and the first frame after
         each
       * test=ring, accesses during core init
       * test=reset_core, a core reset in each ring cycle of a register
         write
   * - R10
     - A host streaming a region sends four lines of one sector to one set.
       Holding each until the one ahead reaches the write buffer gives 0.4
       lines a cycle on that port and 1.4 in all.
     - major
     - Passes to one set issue back to back with forwarding, each port
       issues from a window of two, and the sustained budget is derived from
       2 lookups per cycle less each event's cost (1.80 at the stated rates).
     - * test=workload, FIGURE lookups_per_cycle with streams in it (1.709
         in the release run S8, 1.681 on the RTL of commit 04dbb0a, below 1.6
         on earlier RTL, see the specification, section "Sustained
         throughput")
       * test=collide, same-set and same-sector streams
   * - R11
     - The east output budget of 476 ps was read as counted from the clock
       pin, where a tree insertion of 345 to 400 ps would not fit.
     - major
     - No change to the budgets. They count from the mean clock arrival, so
       insertion cancels, and port registers are clocked within 30 ps of the
       mean.
     - * The clock report of the flow, port registers' distance from the
         register mean at each corner
       * Sign-off port skew and constraint checks (runs S1 to S3)
   * - R12
     - The macro has a typical view only, and a 10% derate times it 50 to
       65 ps too fast at SS.
     - minor
     - The constraints derate the macro's arcs by 1.40 at the slow corner and
       by the FF to TT ratio at the fast corner. Figures on macro paths are
       marked as estimates.
     - * The constraints of every mode, read by each placement run
       * Sign-off runs with that derate (runs S1 to S3)

Second review of the plan
-------------------------

A second review of the plan, after its microarchitecture had been refined,
brought five more cases. Each is settled in the specification as shown. The
rules are in "Guwahati-SF specification", section "Protocol", and the
outcomes in "Guwahati-SF interface".

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Status and fix
     - Covered by
   * - 1
     - A host is granted E on an untracked line, and a device write recalls
       the line before the read data reaches the host. Answering at once
       leaves the host with stale data in E, while waiting for the data can
       deadlock, and the host cannot tell the two apart.
     - critical
     - Fixed by the retry rule and the host contract. A host read that meets
       a recall of its own host gets a retry at once, and a host answers a
       BISnp only after each of its reads to the sector has ended in data or
       a retry. No new link message is needed.
     - * Message model with delayed read data, fault switch earlyanswer
       * test=recall, recall behind an undelivered read grant, and retry
         and park behind a recall
   * - 2
     - Host reads that each evict a dirty victim keep every recall queue
       entry busy until the victims' BIRsps return. Two more reads without
       credit fill the issue window, the victims' WR_WBs queue behind them,
       and the hosts never answer.
     - critical
     - Fixed by the separate release queue of four beside the request queue
       of eight, with the host contract of at most eight outstanding
       non-release requests. Releases always reach issue without an entry.
     - * Message and pipeline models, progress with the full recall queue
         reached as a cover point
       * test=recall, recall queue full of dirty victims
   * - 3
     - Two regions with the same index merge at once while the slot is free.
       The later region write erases the earlier one and its 16 sectors.
     - critical
     - Fixed by locking and the one-in-flight rule per region index, and by
       checking the slot again after locking.
     - * Reference model case region_slot, also run by test=serial
       * Pipeline model, fault switch indexlock (counterexample P4)
       * test=region, two regions on one index
   * - 4
     - A device write's result waits on a stalled ``res1`` while a later host
       read of the same line leaves on ``res0``. The memory controller reads
       the old data for the host.
     - critical
     - Fixed by the cross-port result order rule (a result for a sector
       waits for an older one on the other port) and the memory controller
       contract of performing one line's accesses in transfer order.
     - * test=recall, device write held at its result port
       * test=backpressure, one result port held while the other moves
   * - 5
     - Sectors in ways 0 and 1 share a word. A hit on way 1 one cycle after
       an update of way 0 writes the old way 0 back, and the update is lost.
     - critical
     - Fixed by whole-set forwarding: the pass one ahead in the same set
       forwards all four ways, whatever the sector.
     - * Pipeline model, fault switch nofwd (counterexample P3)
       * test=collide, two ways in one word

Found by the protocol models
----------------------------

The protocol models found three more faults in the specification, with the
traces in "Protocol models", section "Counterexamples". The rules that fixed
them are in "Guwahati-SF specification", section "What the protocol models
found".

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Host requests parked on one recall take the last recall queue
       entries. A third host request to the held sector waits for an entry,
       and its host waits for that request before it answers the BISnp that
       would free one.
     - critical
     - A host non-release request never waits for an entry. Without one it
       issues, and it gets a retry wherever it would park, start a recall or
       evict a valid victim. The four entries that devices cannot take now
       only keep devices off the last entries. In the RTL from commit
       e09f418.
     - * Message model, fault switch creditwait
       * test=recall, last step: every entry waits on one host's BIRsp and
         that host reads the held sector, which must get a retry while the
         recall completes
   * - P1
     - A DWR parks behind a split of a merged region, and the owner's RD_E
       parks behind the DWR. The DWR replays and recalls the owner, which
       waits for its RD_E, which waits for the hold to end.
     - critical
     - A parked request waits behind one entry and replays when that entry
       has replayed or left. It is then decided like a new request, so the
       RD_E gets a retry.
     - * Pipeline model (no fault switch)
       * test=region, a DWR that splits a merged sector with the owner's
         RD_E behind it at four delays, which must retry or be granted after
         the DWR
   * - P2
     - A victim is chosen from a sector whose recall has all its BIRsps but
       has not replayed, and a second BISnp for that sector goes to a host
       whose first is still open.
     - major
     - A recall holds its sector until its replay has decided, also for the
       victim check, and a split fill whose victim is held is issued again.
     - * Pipeline model (no fault switch)
       * BISnps check of every run (no second recall of a sector while the
         first is open)
       * test=recall, an allocation tried at 16 offsets around the BIRsp
         of a recalled way, which must never snoop that sector again

Found in the RTL
----------------

Cases found in the RTL after the reviews, by its tests or by reading it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Requests W, P and Q park on one sector in that order, and W replays
       and parks again behind a new recall. P's replay finds a parity error,
       which is decided before the tracker check, so its result may leave
       ahead of W. P's recall queue entry then becomes the parity recall of
       the sector rebuilt from the bad way and is not freed, and it drops its
       own entry ahead. Q still waits behind P's entry, whose hold is now for
       the other sector, so Q's replay no longer sees W and takes effect
       before it.
     - major
     - Fixed in the recall queue (commit 9695a4c). When the entry ahead of a
       request keeps its entry for a victim or parity recall, the request
       takes over that entry's own entry ahead at once, as it does when the
       entry is freed, and such an entry keeps its entry ahead until it is
       freed.
     - * test=parity, parity behind a request parked again (offsets 0 to
         24), which failed at offsets 12 to 17 on every seed before the fix
       * test=parity, parity in a park chain (error in the chain's own
         sector and in another sector, six offsets)
       * Run F5, every run on seeds 1 to 8 from zero and random start values
   * - V2
     - The reset_ring run with the RTL built at a recall queue depth of 16
       requires a result during each ring reset and gets none in its first.
       Host 1 and host 2 answer two recalls 329 and 277 cycles after their
       BISnps. Four host requests wait for their own recalls, the other four
       that the host contract allows are parked behind them, six device
       requests are parked on the same sectors, and one entry is free, too
       few for a device request. No result transfers for 194 cycles. Depth 14
       reaches the same state in the same run.
     - minor
     - No RTL change, since the pause follows from the recall queue credit
       and the late BIRsps. The interface gains the hosts' BIRsp delay D in
       the host contract and bounds every pause in results to 2 x RQ_DEPTH +
       32 cycles without an open BISnp and 2 x D + 10 x RQ_DEPTH + 32 in all.
       The check of a result in each ring reset, which was tighter than the
       interface, is replaced by those bounds.
     - * test=reset_ring, pause check on seeds 1 to 8 from zero and random
         start values
       * Run F6, reset_ring at depths 14 and 16 and the check failing on a
         replay fault and on a bound taken with D = 0

Review of the region entry parity injection
-------------------------------------------

An outside review, given only the requirements and the change to the
interface that adds CONTROL.inject_region_parity, worked cases through that
change and found none that loses coherence or deadlocks, and the twelve
faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A request parks on its own recall, and a split at its region index
       stores an injected error before it replays. One paragraph applied the
       recall's effect to its bank entry, another kept those entries as they
       were, and a victim recall or a bank error in the way was left open.
     - major
     - A replay that finds a parity error, in its set or its region entry,
       applies no effect, and a region entry error changes nothing. A
       replay always follows a recall of its own sector, never a victim
       recall. The RTL of releases up to 1.1 writes the effect on such a
       replay, against the rule of release 1.1 that a region entry error
       changes nothing. From commit 962aff7 it writes nothing there.
     - * Model test test_replay_that_finds_a_region_error_applies_no_effect
       * Planned: test=parity, region parity injection step
   * - G2
     - The arming rows depend on a cycle that the ports do not show.
       Requests at the index between the arming write and the ring read of
       the new count had no stated result, and the recipe's 128 cycles were
       not derived and did not require merge_enable to be clear beforehand.
     - major
     - The interface gives the interval from the request frame to the
       response frame, in which a region entry write may or may not take the
       error. Requests accepted after a ring read that shows the count find
       the error, and earlier ones may get either result, also in Merges.
       The recipe clears merge_enable in an earlier write and waits 64 quiet
       cycles, from the bound on a merge without replays.
     - * Model tests test_region_injection_armed_during_a_merge_goes_to_its_write
         and test_region_injection_armed_with_the_write_goes_to_the_next
       * Planned: test=parity, region parity injection step, following the
         recipe
   * - G3
     - Requests in two banks need splits in the same cycle with the field
       armed. Which entry write comes first, and whether two can share a
       cycle, was not stated.
     - major
     - The slice runs one merge or split at a time, so region entry writes
       never share a cycle. A split starts ahead of a merge and the lower
       bank's split ahead of the other, whose request parks and replays
       after it. The RTL already does this.
     - Planned
   * - G4
     - A second 1 that takes effect in the cycle of the write that takes the
       first error, a read-modify-write that writes the field as 0, and a
       ring reset that cuts off the arming write left the armed state open.
     - major
     - A 1 in the cycle of a region entry write arms the next write, so a
       second error follows when one was armed. Writing 0 leaves a field as
       it is. After a cut-off CONTROL write, you write the field again
       before the next write of its kind, and it is then armed once. The
       register file performs a CONTROL write at most once, whatever reset
       comes, so a cut-off write never arms a field twice.
     - * Model tests
         test_region_injection_rearmed_by_the_consuming_write_gives_a_second_error,
         test_writing_zero_leaves_both_injections_armed and
         test_second_arming_adds_no_second_region_error
       * test=reset_ring and test=reset_core: a CONTROL write that arms
         inject_parity gives at most one error at every offset of a ring or
         core reset, because the register file performs the write once
       * Planned: test=parity, region parity injection step, for the ring
         reset
   * - G5
     - The first two errors since a core reset are found in the same cycle,
       one on each port in different banks, and UE_LOG named no winner.
     - major
     - Of errors found in the same cycle, UE_LOG records the one in the
       lowest-numbered bank, as the RTL does. Two requests accepted in one
       cycle that both take 6 cycles find their errors in the same cycle.
       Reading the RTL for this case showed that it logged the bank of the
       pass and the lowest bad way for a region entry error, where the
       interface gives zero. From commit 5c04766 both are zero.
     - Planned: test=parity, region parity injection step
   * - G6
     - A split writes the bad entry, and its own request or one parked behind
       its lock replays. A forwarded copy with good parity would give a
       normal result.
     - major
     - Region entries are never forwarded. Every pass reads the mirror of
       its port, and neither port reads in the cycle of a mirror write, so
       every later pass finds the error. The RTL already does this.
     - * Model test test_region_injection_goes_to_a_split_and_its_request_finds_it
       * Planned: test=parity, region parity injection step
   * - G7
     - With both fields armed, it was not stated which passes count as a
       bank entry write (a merge's take-out, a split's fill, a recall effect,
       a victim overwrite).
     - major
     - A bank entry write is a pass that changes an entry of its set, and
       the interface lists them. A pass that changes nothing writes nothing,
       and of banks writing in one cycle the lowest-numbered takes the
       error, as in the RTL.
     - Model tests
       test_bank_injection_skips_a_pass_that_changes_nothing_and_takes_a_merge_take_out
       and test_both_injections_in_one_write_go_to_their_own_writes
   * - G8
     - A merge checks a slot with a parity error. Whether it counts, logs or
       is tried again was not stated.
     - minor
     - It is abandoned as when the slot is valid, is not counted in UE_COUNT
       or UE_LOG, and is not tried again.
     - Model tests test_merge_abandoned_on_a_bad_slot_counts_nowhere and
       test_bad_region_entry_is_not_rewritten_by_a_merge_or_split
   * - G9
     - "Every request with that index" included requests from a disabled
       host and requests with an address or opcode error.
     - minor
     - Only requests that pass checks 1 and 2 of Decisions find the error.
     - Model test test_bad_region_entry_fails_every_request_with_its_index
   * - G10
     - Init writes all 256 rows of both mirrors, which contradicted "written
       only at the end of a merge or a split".
     - minor
     - The rule now says "outside init", and init never takes the error. A
       core reset disarms the field, and the RTL inverts the word before the
       init data is selected.
     - Model tests test_core_reset_disarms_region_injection and
       test_core_reset_clears_a_bad_region_entry
   * - G11
     - Three rows of the injection table repeated Core reset, Registers and
       Ring reset, and the new timing of a CONTROL write bound every field
       without saying whether that was a change.
     - minor
     - The rows are removed, so each rule is stated once. The timing holds
       for every field and is how releases up to 1.1 behave, and an access
       with status 1 has no effect.
     - * Model tests test_core_reset_disarms_region_injection and
         test_ring_reset_leaves_region_injection_armed
       * test=ring, accesses during core init
   * - G12
     - One bad region index gives an error for every request to 1/256 of
       the channel on both ports, and UE_COUNT had no stated width or
       saturation for two passes in one cycle.
     - minor
     - UE_COUNT is 32 bits, counts both passes of a cycle and stops at
       0xFFFF_FFFF. The RTL of releases up to 1.1 counts through a two-bit
       backlog that wraps, so errors found twice a cycle for more than three
       cycles are lost. From commit 5f04222 it adds both passes directly.
     - * Model test test_ue_count_saturates_and_recall_count_wraps (one
         pass at a time)
       * Planned: test=parity, region parity injection step, with the bad
         index hit from both ports for more than three cycles
       * Saturation itself needs 2\ :sup:`32` errors and is not simulated
