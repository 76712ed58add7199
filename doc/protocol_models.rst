Protocol models
===============

Two Murphi models check the ordering rules of the write path before the bank
RTL is relied on. The message model (``model/protocol/messages.m``) follows
one bank, the codec, the retire queue and metadata cache of the top, and
memory, one message at a time. The pipeline model
(``model/protocol/bank_pipeline.m``) runs one ``cwa_bank`` cycle by cycle,
with every table and register stage that the rules depend on, between the
steer register, eviction arbiter, fill broadcast and retire dispatch of the
top. Both models are checked by rumur at the smallest size at which requests
to one block, one entry and one metadata row collide.

The rules come from the specification (``doc/specification.rst``) and from
"Sinter-CWA architecture, Data flow". Each counterexample the models
produced is listed under `Findings`_ with the decision it calls for and a
test for the top-level testbench.


Running
-------

``bash model/protocol/run.sh`` generates each verifier with rumur (Debian
package ``rumur``), compiles it with ``cc -O2 -mcx16`` and runs it on two
threads. It prints the verdict and the states explored for each model,
closes with a ``N passed, N failed`` line, and exits non-zero when a model
reports an error, leaves a cover unreached, or runs past its limit. The
build goes to ``build/protocol`` unless ``PROTOCOL_BUILD`` names another
directory, and ``PROTOCOL_LIMIT`` changes the limit of 300 s a model. The
script does not run in CI. The times below are wall-clock times on two
threads.

.. list-table:: Results of the current models
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages.m``
     - 1,060,040
     - 4,127,809
     - 15 s
     - no error, every cover reached
   * - ``bank_pipeline.m``
     - 2,580,183
     - 3,772,771
     - 32 s
     - no error, every cover reached

Each model is also run with one rule broken on purpose (see `Broken
rules`_), to show that its checks can fail.


Message model
-------------

The message model holds one bank of three entries, two codec block buffers,
the update queue, the metadata controller with one cache set, and memory.
Two blocks X and Y share one metadata row (HOME). A second row (OTHER) maps
to the same cache set and is used only by other banks, so that HOME is
evicted, written back and fetched again while copies of X and Y are in
flight. A block has two lines of one bit each, and the cache controller may
write either value.

Every message is one rule, and its receiver asserts that its state expects
it. The messages are: write (merge or allocate), probe, eviction decision,
grant with the stream of the block, code lookup and its answer, fill, sector
write and its B response, metadata update, row read with its data or error,
row write-back and its B response, and retire.

.. list-table:: Size of the message model
   :header-rows: 1

   * - Item
     - Value
   * - Bank entries
     - 3
   * - Blocks
     - 2, in one metadata row
   * - Lines a block, bits a line
     - 2, 1
   * - Codec block buffers
     - 2 (4 in the design)
   * - Update queue entries
     - 2
   * - Writes, probes, other-bank metadata accesses in a run
     - 3, 1, 1
   * - Metadata read errors
     - on any row read

The model abstracts the following.

* The encoder chooses code 1 (zero) for an all-zero block and one packed
  code for any other block. Code 0 (raw) is the reset value of the
  metadata. Which of the codes 2 to 4 a block gets does not change the
  protocol.
* The four lines of a stream move in one step. The code answer, the sector
  read and the four fill lines also move in one step, and the sector read
  samples memory at the code answer, which is the stalest moment.
* A write to memory takes effect at its B response. A read returns memory as
  it is when the read is served, so reads and writes with different IDs pass
  each other freely. Sector writes complete in issue order.
* Any open entry that is not held may be evicted at any time, which covers
  the threshold, timeout, drain, probe and in_stop triggers. A write may
  allocate any free entry, and the arbiter may stream any queued entry.
* The metadata controller serves one operation at a time.

.. list-table:: Checks of the message model
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - A block has at most one open and one in-flight copy. An open copy is
       held on the in-flight copy of its block, and eviction asserts that no
       copy of the block is in flight.
   * - Data
     - At each retire, memory read through the visible code equals the
       retiring copy, and the copy holds every write that no newer copy has
       taken. When the design is idle, memory holds the last write to every
       line.
   * - Code order
     - The visible code of a block is the code of its last retired copy, or
       the code of its in-flight copy once that update is applied. The
       visible code is the cached row if HOME is installed, else a
       write-back of HOME on its way, else memory.
   * - Probe order
     - A probe is answered, hit or miss, only after every copy it found has
       retired and when memory holds every write accepted before it.
   * - Messages
     - A fill or retire for an entry that is not waiting, a code answer or
       row data that nothing asked for, a B response with no update waiting
       or one that marks another block, and a code lookup of a block whose
       update is not applied are errors.
   * - Deadlock
     - Every rule moves a copy or a transfer forward and the run is bounded,
       so every path ends. A final state that is not idle, with no rule
       enabled, is reported (rumur ``--deadlock-detection stuck``).

Blocks whose update was dropped, or whose fill used a wrong code, after a
metadata read error are exempt from the data and code checks (see finding
F7 and F8). The other block of the row is not.

The model leaves out the cycle timing of the bank (the pipeline model covers
it), byte strobes, codec throughput, the W buffer credits, the sector write,
fill read and metadata write error responses, registers and reset. A run
with four writes explored 11,538,570 states in 287 s without an error, too
close to the limit for the script.


Pipeline model
--------------

The pipeline model is one rule a clock cycle. Every register is computed
from the values held at the start of the cycle, and each port of the bank
feeds a flop, as in the RTL. The write path follows the cycle numbering of
the specification.

.. list-table:: Timing in the pipeline model
   :header-rows: 1

   * - Cycle
     - Register that captures at its end
   * - 1
     - steer register in the top (the issue decision)
   * - 2
     - bank input register
   * - 3
     - match stage (entry state, written flags, match-stage registers)
   * - 4
     - SRAM write registers
   * - 5
     - line and byte-valid SRAMs
   * - d
     - eviction decision (entry goes QUEUED)
   * - d+1
     - ``ev_req`` (victim queued and no stream running, from the registers
       of cycle d+1)
   * - d+2
     - ``ev_grant`` flop in the top
   * - d+3
     - grant flop in the bank
   * - d+4, d+5
     - stream reads of lines 0 and 1
   * - f
     - fill line in the spine stage beside the banks (the top issues no
       write to the bank in cycle f)
   * - f+1
     - bank fill port flop
   * - f+2
     - match stage, in the slot the top left empty

A retire leaves the top in cycle r, reaches the bank's retire flop in r+1 and
frees the entry in r+2. The design has one more register on the retire path,
which shifts these cycles but not the cases the model reaches, because the
model retires at any cycle. A probe goes the way of a write and is looked up
in cycle 3.

The bank has four entries and a reserve of 2. The reserve equals the writes
that can be between the issue decision and the match stage when ``in_stop``
takes effect, which without spine repeaters are the steer and input
registers. The RTL keeps 16 entries and a reserve of 4, two more for the
repeater stages that layout may add. Three blocks are needed for the reserve to
matter, because with two blocks the ownership rule alone limits a bank to
four copies. Each block has two lines of one bit, and each write flips the
value of its line, so that a lost write always shows in memory.

The codec fills a partial block or retires a full one at any time after its
stream, and sends the fill lines of a block on consecutive cycles. The
arbiter grants as soon as ``ev_req`` and its spacing of 4 cycles allow,
because no other bank competes. The model runs four configurations, each
with the largest budget that keeps the run short.

.. list-table:: Configurations of the pipeline model
   :header-rows: 1

   * - Configuration
     - ``cfg_threshold``
     - ``cfg_timeout``
     - ``cfg_drain``
     - Writes
     - Probes
   * - threshold
     - 2
     - 0
     - 0
     - 5
     - 0
   * - in_stop
     - 4 (never reached)
     - 0
     - 0
     - 4
     - 1
   * - timeout
     - 4
     - 2
     - 0
     - 5
     - 0
   * - drain
     - 4
     - 0
     - 1
     - 5
     - 0

In the in_stop configuration a block leaves the bank only through the
``in_stop`` eviction or through the drain flag of the probe.

.. list-table:: Checks of the pipeline model
   :header-rows: 1

   * - Property
     - Check
   * - Entry reserve
     - A write in the match stage always finds its open entry or a free one.
   * - Ownership
     - As in the message model, and a held entry is held on the in-flight
       copy of its own block.
   * - No lost write
     - Each line read by the stream equals the last write merged into that
       entry, including a write merged in the cycle of the eviction decision.
       SRAM rows of a freed entry read as undefined, so a read that comes
       before its write is caught. When idle, memory holds the last writes.
   * - SRAM ports
     - No row is read and written in one cycle, and a fill line never shares
       the match stage with a write.
   * - Messages
     - A grant with no victim queued or during a stream, and a fill or
       retire for an entry that is not waiting, are errors.
   * - Probe
     - A miss or hit is answered only when memory holds every write accepted
       before the probe, and the probe register waits only on allocated
       entries.
   * - Deadlock
     - Once the cache controller has issued its last operation, the codec
       answers at once and the bank runs on its own. A state that then
       repeats itself before ``in_stop`` is low, the probe is answered and
       (under a timeout or drain) every entry is free is reported (rumur
       ``--deadlock-detection stuttering``). Before that point, a state in
       which no operation can change anything is reported the same way.

The model leaves out the skid buffer and issue order of the top, other
banks, byte strobes and the first-write rule of the byte-valid SRAM (a line
is one byte), lines 2 and 3 (the stream takes 2 cycles, the grant spacing
stays 4), the forwarding read of the final revision, the codec's internal
timing, configuration changes during a run, and reset. A livelock whose
states repeat with a period longer than one cycle would not be reported. The
codec answering at once after the last operation hides late retires from
that point on.


Findings
--------

.. list-table:: Counterexamples, decisions and tests
   :header-rows: 1

   * - ID
     - Counterexample
     - Decision for the specification
     - Test for the testbench
   * - F1
     - Pipeline. Block X has a copy in flight (entry 0) and an open copy
       held on it (entry 2). The retire of entry 0 leaves the top in cycle
       11, and a probe of X enters the steer register in the same cycle. In
       cycle 13 the bank frees entry 0 while the probe lookup records
       entries 0 and 2. Entry 0 never retires again, so ``fwd_valid`` never
       comes and ``cr_ready`` stays low.
     - The probe lookup leaves out the entry whose retire the bank takes in
       the same cycle.
     - Probe block X with its only copy in flight, once for each cycle
       offset between the probe and the retire of X at the bank (sweep the
       B latency of the memory model by one cycle per run). Expect
       ``fwd_valid`` in every run, ``fwd_hit`` = 1 when the copy was found.
   * - F2
     - Pipeline. Block X is evicted and streamed. Its retire leaves the top
       in cycle 12, together with a new write of X. In cycle 14 entry 0 is
       freed and the write allocates entry 2 held on entry 0. The hold is
       never released, so entry 2 is never evicted, its writes never reach
       memory and a later probe of X is never answered.
     - A write that allocates in the cycle its block's in-flight copy
       retires is not held.
     - Rewrite block X once for each cycle offset between the write and the
       retire of X's copy at the bank (sweep as in F1), with a timeout set.
       Expect the second copy to be encoded and its data in memory, and
       STATUS.BUSY to fall.
   * - F3
     - Pipeline, with the fill port flop driving the SRAM write port. Block
       X is evicted by the timeout and streamed partial in cycles 6 to 11,
       while rewrites of X open entry 1. The first fill line of X leaves the
       top in cycle 12 and writes the SRAMs at the end of cycle 14, the same
       edge as the rewrite issued in cycle 10. Both need the single write
       port of the line and byte-valid SRAMs, and neither can stall.
     - The rule of the specification (Eviction arbiter and stream path),
       which the model checks. A fill line takes the bank's match-stage
       slot, so fill and write paths have the same length, and the input
       stage issues no write to a bank while a fill line for that bank is
       in the first fill stage. A write can then wait up to 4 cycles in the
       skid buffer during a fill, which the 7-cycle bound allows only
       because a fill is contention.
     - Fill a partial block X of bank k while writes to bank k (a rewrite
       of X and other blocks) arrive on every cycle. Expect every write in
       memory, the fill bytes of X merged under its valid mask, and no write
       delayed by more than 4 cycles.
   * - F4
     - Pipeline, reserve 1. Writes to X, Y, Z, X, Y leave the steer register
       on five consecutive cycles. ``in_stop`` rises at the end of cycle 5
       with two more writes already past the issue decision, and the last
       one finds no free entry in cycle 7.
     - Confirms the reserve. It must equal the writes between the issue
       decision and the match stage, which is 2 plus one for each spine
       repeater stage (4 in the RTL).
     - With the memory model holding every B response, write distinct
       blocks of one bank back to back until ``cw_ready`` falls. Expect no
       write lost and the bank's entry assertion quiet, then release B.
   * - F5
     - Pipeline, grant spacing 3. A block is evicted alone and granted in
       cycle 8. ``ev_req`` was computed before the stream started and stays
       high to the end of cycle 10, so a second grant in cycle 11 reaches the
       bank in cycle 13 with no victim queued.
     - Confirms that the 4-cycle spacing of the arbiter is needed for
       correctness, not only for the return path. ``ev_req`` is stale for
       three cycles after a grant, and the specification states the two
       rules together.
     - Evict single blocks from one bank with the codec always ready, and
       two blocks in consecutive cycles. Expect one ``ev_valid`` burst for
       each evicted block, and a bank assertion that a grant always finds a
       victim queued.
   * - F6
     - Pipeline, two more registers on the SRAM write path. A write merged
       in the cycle of its eviction decision lands after the first stream
       read.
     - Confirms the margin. The write lands at the end of cycle d+2 and the
       stream reads from cycle d+4, so the write path can take one more
       register (checked) but not two.
     - Set a timeout and write block X so that the write reaches the match
       stage in the cycle the timeout fires (sweep by one cycle). Expect the
       merged bytes in the encoded block.
   * - F7
     - Message model. A metadata read for the code lookup of a partial copy
       of X fails. The lookup answers code 0, so the fill takes the raw
       sectors, which are stale because X's code was zero. The encoded block
       then differs from the writes.
     - After META_READ_ERR on a lookup, the bytes of the filled block that
       the bank did not hold are undefined (stale or still compressed),
       and the sticky bit is the only sign.
     - Memory model returns SLVERR on the metadata read of a fill lookup
       whose stored code is zero. Expect ERROR.META_READ set and every other
       block intact.
   * - F8
     - Message model. The update of a zero-coded copy of X is dropped after
       a metadata read error. X retires and memory keeps the old code, so X
       reads back as its earlier contents.
     - After META_READ_ERR on an update, the block in memory is undefined
       until it is written again. The other codes of the row stay intact
       (checked).
     - The test of "Sinter-CWA design review" finding R3, with SLVERR on
       the metadata read of an update. Expect ERROR.META_READ set, no write-back of that row, and
       the other blocks of the row unchanged.

The message model found no counterexample to the rules as written besides
F7 and F8, which are the stated consequences of an error. It shows that the
rule against reading a row while a write-back of that row is outstanding is
needed. Without it, an other-bank access evicts HOME with Y's new code, a
lookup of X reads HOME before the write-back lands, and Y's code falls back
to its old value.


Decisions taken in the models
-----------------------------

The models fix the following points, which the specification leaves open
or states less exactly. The RTL must follow them.

* Eviction triggers are taken in the order probe drain, ``in_stop``,
  timeout, then threshold or drain. The probe and timeout triggers take the
  lowest-numbered entry, the others the oldest. An entry is eligible when it
  is open and not held at the start of the cycle.
* The ``in_stop`` trigger passes over the entry allocated last, so that a
  block whose later lines are still on their way is not split. The model
  marks that entry with a flag set at allocation and cleared when the entry
  is freed.
* The idle counter stops at ``cfg_timeout`` and the trigger fires while the
  counter is at the timeout, so a held entry past its timeout is evicted as
  soon as it is released.
* ``in_stop`` counts the entries free after this cycle's allocation and
  retire.
* ``ev_req`` is a flop of the victim queue and the stream state at the start
  of the cycle.
* The registered grant reads line 0 of the oldest victim in its own cycle and
  one line a cycle after it.
* A fill line for bytes the bank already holds writes nothing but still
  counts. After the last fill line the entry goes to the tail of the victim
  queue.
* A probe miss is answered in the cycle after the lookup, a hit in the cycle
  after the last recorded entry retires.
* The metadata controller drops the set when it takes a miss (a dirty victim
  at its write-back, a clean one at the row read), so a failed read leaves
  the set invalid.
* The code of a block as seen by a reader is the cached row, else a
  write-back of the row on its way, else memory.
* A code lookup and an update never concern the same block at once (checked),
  so their order in the metadata controller is free.


Broken rules
------------

Each model was run once with one rule broken in a scratch copy, with its
covers removed so that the broken property itself is reported.

.. list-table:: Runs with a broken rule
   :header-rows: 1

   * - Model
     - Broken rule
     - Reported
   * - message
     - Open copy evicted while its block is in flight
     - invariant "one open and one in-flight copy per block" (231 states)
   * - message
     - Row read while a write-back of the row is outstanding
     - invariant "metadata code is the last retired or applied code"
       (100,137 states)
   * - message
     - Probe waits only on open copies
     - "probe answered before a copy it had to wait for retired" (139
       states)
   * - message
     - Row installed after a read error
     - invariant "metadata code is the last retired or applied code" (46,820
       states)
   * - message
     - Lookup error not exempt from the data check (F7)
     - "a write is missing from the retiring copy" (860,417 states)
   * - message
     - Dropped update not exempt from the code check (F8)
     - "code in the metadata differs from the retiring copy" (7,397 states)
   * - pipeline
     - Open copy evicted while its block is in flight
     - invariant "one open and one in-flight copy per block" (23,512 states)
   * - pipeline
     - Reserve 1 (F4)
     - "write finds no free entry" (42,248 states)
   * - pipeline
     - Grant spacing 3 (F5)
     - "grant with no victim queued" (76,507 states)
   * - pipeline
     - No ``in_stop`` eviction
     - deadlock, two open blocks and ``in_stop`` high (35,803 states)
   * - pipeline
     - ``in_stop`` eviction passes over the oldest entry as well as the
       entry allocated last
     - deadlock, two open blocks and ``in_stop`` high (32,245 states)
   * - pipeline
     - Probe lookup includes the retiring entry (F1)
     - invariant "probe waits only on allocated entries" (133,098 states)
   * - pipeline
     - Hold on the retiring entry (F2)
     - invariant "held only on the in-flight copy of the block" (89,352
       states)
   * - pipeline
     - Match stage without the bypass of the previous allocation
     - invariant "one open and one in-flight copy per block" (212 states)
   * - pipeline
     - Two more SRAM write registers (F6)
     - "stream reads a line that differs from its writes" (81,393 states)
   * - pipeline
     - One more SRAM write register (F6)
     - no error
   * - pipeline
     - Fill line written straight from the fill port (F3)
     - "SRAM write port taken by a write and a fill line in one cycle"


Forwarding model
----------------

The forwarding model (``eco/final/forwarding.m``) checks the forwarding read
of the final revision (specification, Final RTL drop) cycle by cycle, in the
manner of the pipeline model. It belongs to the final revision and stands
beside its patches. ``make model`` runs it through the target
``final-model`` of ``mk/final.mk`` before the two models above, with the
same rumur options, ``--deadlock-detection stuttering``, two threads and a
limit of 300 s, and builds it in ``build/final/protocol``.

One bank runs with the registers that read the entry state and later write
it: the bank input register, the match stage with the lookup and the capture
of the written flag, the SRAM write register, the SRAMs, the read slot, the
eviction decision, the stream and the retire. The top has its steer
register, the arbiter with its grant spacing of 4 cycles, the passage of the
answer to the ports and the probe close. Every write carries its own value,
its number in the order accepted, so every byte shows which write it came
from. The SRAM rows start fully valid with a value that no write has, which
stands for power-up contents and for a row left behind by another block.

.. list-table:: Size of the forwarding model
   :header-rows: 1

   * - Item
     - Value
   * - Bank entries
     - 3 (16 in the design)
   * - Blocks
     - 2, as a scalarset
   * - Lines a block, bytes a line
     - 2, 1
   * - Writes and probes in a run
     - 3 and 1; one write of a run may have a strobe of zeros
   * - Stream
     - 4 read cycles taking the 2 lines in turn, grants 4 cycles apart
   * - Hold window after the close
     - 2 cycles (64 in the design)
   * - Top's answer after the bank's
     - 0 or 1 cycle, which stands for the clean wait

Two configurations run in one check. In THRESHOLD_TWO the threshold is 2,
the timeout is off and the threshold is the only trigger, as in the third
finding of the design review (doc/design_review.rst, Final revision, F3).
In ANY_EVICTION any open entry that is neither held nor under a forward
hold can be evicted in any cycle, which covers the threshold, timeout,
drain and ``in_stop`` triggers at every timing.

.. list-table:: Checks of the forwarding model
   :header-rows: 1

   * - Property
     - Check
   * - Data
     - At the bank's answer, the answer laid over memory equals the line
       after the first j writes, for some j from the writes accepted before
       the probe to the writes accepted so far. Bytes outside the mask are 0.
   * - Exact answer
     - With no wait and no stream between the probe and its answer, j is
       the number of writes accepted before the probe.
   * - Written flag
     - With no wait, a line that no write had reached in the open entry at
       the lookup answers with mask 0.
   * - Order
     - A miss is answered only when memory holds every write accepted before
       the probe. A hit that passed an in-flight copy fails the data check,
       because memory does not yet hold that copy.
   * - Hold
     - No eviction decision takes an entry under its forward hold, and after
       a read of an open entry no copy of the probed block reaches memory
       until the window after the close has passed.
   * - Read slot
     - Only an open entry under its hold is read, and the read comes no
       later than 2 + 4 cycles after the capture, plus one cycle for each
       cycle skipped for a write of the probed row.
   * - SRAM ports
     - No row is read and written in one cycle, and a stream reads what its
       writes put into the row.
   * - Ownership
     - A block has at most one open and one in-flight copy, a forward hold
       is only on an open entry, and the probe waits only on an in-flight
       entry.
   * - Deadlock
     - As in the pipeline model, once the last operation has been issued the
       codec retires at once and the top answers at once. A state that then
       only repeats itself before the probe is answered, the hold has ended
       and nothing is in flight is reported.

.. list-table:: Result of the forwarding model
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``forwarding.m``
     - 4,804,608
     - 8,349,250
     - 109 s
     - no error, every cover reached

The figures are those of one run of ``make model`` on two threads, with other
jobs on the machine. Runs of the same model took 108 to 147 s.

The covers include a read delayed by a stream, a read that skips a write of
its row, a stale valid row under a clear flag, a wait with an open entry
held on the in-flight one, a wait that ends with no open entry, the victim
of the lookup cycle, the retire of the block's copy in the lookup cycle,
another block taking the entry that the probe waited on before the read, an
answer that holds a write accepted after the probe, and an entry held past
the answer.

The model leaves out fills (a streamed entry retires at any time with its
bytes laid over memory, which is what a fill and the encoding give), the
codec, the metadata cache's clean step beyond one cycle of lag, sectors and
codes apart (memory changes at once at a retire, so the hold is checked on
the copy that reaches memory), other banks, the skid buffer (a write is
issued only when a free entry is sure to be left for it, in place of
``in_stop``), byte strobes wider than one byte, configuration changes, reset
and the idle counters. The run of ``make model`` has one probe, so the
window restarted by a second close and the hold kept for a probe still open
are not in it. A scratch run with two probes and two writes ended without an
error (528,088 states) but did not reach a read that skips a write of its
row. With two blocks no two victims can be queued around a read, so back-to-
back streams never meet a pending read, and lowering ``ev_req`` for a
pending read is not shown to be needed (see the broken rules). A run with 4
lines a block did not end within 300 s.

Findings of the forwarding model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Counterexamples, decisions and tests
   :header-rows: 1

   * - ID
     - Counterexample
     - Decision
     - Test for the final revision's bench
   * - FM1
     - A write with a strobe of zeros opens an entry for block X through
       line 0. A probe of X line 0 follows, a stream of another entry takes
       the read slot, and a write of X line 0 accepted after the probe lands
       before the read. The zero-strobe write had set the written flag, so
       the answer carries the later byte, where the interface as first
       written promised mask 0 for a line with no buffered byte.
     - The interface states the rule by writes and not by bytes. A line
       that no buffered write had reached at the lookup answers with mask 0,
       and a write with a strobe of zeros counts (interface, Forwarding
       response, final revision, Answer).
     - fwd_empty_strobe in run probe: a zero-strobe write to line 1 of an
       open block, a probe of line 1 and a write of line 1 one cycle behind
       it, once with the bank idle (mask 0) and once with a stream on the
       read slot (mask 0 or the later write, as the rule allows).
   * - FM2
     - With the answer required to hold exactly the writes accepted before
       the probe, a probe of X line 0 is accepted while Y's entry is queued.
       Y's grant was on its way, its stream holds the read port for 4
       cycles, and a write of X line 0 accepted one cycle after the probe
       lands before the read. The answer holds that write.
     - An answer is the line at one moment between the probe and its read.
       It is exact only when no stream and no wait come between
       (interface, Forwarding response, final revision, Answer).
     - fwd_stream_slot_written in run probe (doc/design_review.rst, Final
       revision, F1)
   * - FM3
     - None. With the row skip kept, a read two edges after the bank input
       register, one edge earlier than the rule, passes every check
       (4,715,640 states). Without the skip it fails at once.
     - The specification keeps three edges. Two edges would need the skip
       whenever the write just ahead of the probe goes to the probed row,
       while three edges need it only behind a stream, and the two rules
       together are what the plan states.
     - fwd_write_ahead_1 in run probe (doc/design_review.rst, Final
       revision, F1)
   * - FM4
     - With the hold check also applied to an answer that read no entry,
       the wait for X's in-flight copy ends with no open entry. A write
       opens a new copy of X, which is evicted and retired before the
       window after the close has passed.
     - The hold covers only the entry that the answer read. The interface
       states that a copy opened after a lookup that found none can reach
       memory at any time, as in the base revision (interface, Forwarding
       response, final revision, Eviction hold).
     - fwd_newer_copy in run probe: X only in flight, a write of X in the
       cycle of its retire at the bank and the timeout at 1; the answer has
       mask 0, and the bench exempts X from the memory check at that answer.

The model confirms two findings of the design review. With the written flag
taken at the read instead of the capture, a zero-strobe write opens entry 0
for X through line 0, a probe of X line 1 follows and a write of X line 1
one cycle behind it sets the flag before the read, which then forwards the
power-up row (F1). With the base revision's wait, which also records the
open entry held on the in-flight one, THRESHOLD_TWO ends in a deadlock with
the probe unanswered and one open entry alone under the threshold (F3).

Broken rules of the forwarding model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each rule was broken once in a scratch copy with its covers removed, and
where another check stood in front of the one to be shown, that check was
removed too (noted in the table).

.. list-table:: Runs of the forwarding model with a broken rule
   :header-rows: 1

   * - Broken rule
     - Reported
   * - Written flag taken at the read instead of the capture (F1)
     - "answer is not the block after the writes up to the probe or later"
       (100,397 states)
   * - Read two edges after the bank input register, row skip kept (FM3)
     - no error (4,715,640 states)
   * - Read two edges after the bank input register, no row skip
     - "SRAM row read and written in one cycle" (11,176 states), and with that
       check removed "answer is not the block after the writes up to the probe
       or later" (40,769 states)
   * - Read three edges after the bank input register, no row skip
     - "SRAM row read and written in one cycle" (456,925 states)
   * - Read one cycle later than the rule
     - "answer with no wait and no stream is not exact" (201,613 states)
   * - Read waits for a cycle with no write of any row
     - "forwarding read later than the stated slot" (478,116 states)
   * - ``ev_req`` not held low for a pending read
     - no error (4,849,000 states), see the limits above
   * - Wait also records the open entry held on the in-flight one (F3)
     - invariant "probe waits only on an in-flight entry" (67,760 states), and
       with it removed a deadlock in THRESHOLD_TWO (655,553 states)
   * - Recorded entry read after its retire (F3)
     - "answer is not the block after the writes up to the probe or later"
       (593,134 states)
   * - No wait at all, the victim of the lookup cycle read at once
     - invariant "forward hold only on an open entry" (1,912 states)
   * - No wait for in-flight copies, the victim of the lookup cycle still
       waited for
     - "probe miss while a write before it is not in memory" (68,038 states)
   * - No forward hold
     - "forwarding read of an entry that is not open and held" (43,529 states),
       and with the hold left out of that check "forwarding read of an entry
       that is not open" (74,279 states)
   * - Victim choice ignores the forward hold
     - "probed entry evicted within its hold" (15,089 states)
   * - Hold ends with the bank's answer, top's answer up to 3 cycles later (F2)
     - "probed block changed in memory within the hold" (720,874 states)
   * - Hold check also applied to an answer that read no entry (FM4)
     - "probed block changed in memory within the hold" (2,204,935 states)
   * - Every answer required to be exact (FM2)
     - "answer with no wait and no stream is not exact" (534,637 states)
   * - Written flag rule stated by bytes (FM1)
     - "line with no write before the lookup is forwarded" (485,910 states)
   * - First write of a line sets valid bits only under its strobe
     - "answer is not the block after the writes up to the probe or later"
       (99,272 states)
   * - Bytes outside the mask not cleared
     - "byte outside the mask is not 0" (101,722 states)

The checks that the forwarding model takes over from the pipeline model, a
stream that reads what its writes put there and one open and one in-flight
copy a block, were seen to fail there and not again here. The message checks
(a grant, retire or answer that nothing expects, a second probe, a write
with no free entry, a read never taken) were not broken on their own.
