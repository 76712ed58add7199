Final bench: FM4's exemption, probes behind writes, cases timed by the ports
=============================================================================

The release record listed four weaknesses of the final revision's bench
(``eco/final/tb.patch``). This run changes the bench patch for each of them
(commit ddba2dd) and records the faults it was tried on. Only the bench
changed: the RTL, model, constraints and layout scripts are those of release
1.0, and the base ``tb/`` is untouched. The runs in the simulator are those of
``make final-bench`` (the simulator on two threads, seed 1), made also without
``tb/cwa_top_taps.sv`` in the file list where noted, which is what the
sign-off command's runs see. Each fault was made by hand in a scratch copy of
``build/final/rtl`` outside the repository and never committed. "The
release's bench" is the patch of commit 9377990.

Memory at a hit
---------------

The release's scoreboard stopped checking a probed block's memory and the
answer once any copy holding a write made after the probe had reached memory
(``history.confirmed > probe_index``), and checked the eviction hold only
after answers with a mask other than 0. Only the forwarding model's finding
FM4 needs an exemption: the probe waited for a copy on its way to memory that
held every write up to the probe, the retire found no open copy, and the
answer read none, so it has mask 0 and nothing is held. The scoreboard now
keeps, for every sector write, the least and most counts of the block's
writes that fit it, and for the open probe whether one copy sent to memory
holds exactly the writes up to the probe and whether a sector write that can
(or must) hold a later write has started. Only a hit with mask 0 and data 0
whose writes up to the probe are one copy in memory may meet a newer copy:
its memory check is skipped when such a sector write has started, and it is
not put under the hold. Every other hit keeps the memory check, fails when a
copy that must hold a later write went to memory before it, and is held
whatever its mask. The forwarded-line check runs on every answer. At the
ports FM4 cannot be told from an answer that read a copy whose writes all
came after the probe with mask 0, so that one is exempt too.

``fwd_newer_copy`` now sweeps its write (see below), so it holds rounds in
which the write reaches the bank before the retire and its copy is taken and
held, and ``fwd_held_copy`` is new: a write of line 1 before the probe opens a
copy held on the one in flight, more lines follow the probe, and the answer
reads that copy, once with mask 0 (probe of line 0) and once with the copy
full (probe of line 1). Neither is FM4's answer.

The fault that shows the narrowed check takes the forward hold off the copy
that a retire hands to a waiting probe::

    --- rtl/bank/cwa_bank_probe.sv
    +++ rtl/bank/cwa_bank_probe.sv
    -      forward_hold_q <= (hold_expired ? hold_kept : forward_hold_q) | (taken & {ENTRIES{capture}});
    +      forward_hold_q <= (hold_expired ? hold_kept : forward_hold_q) | (taken & {ENTRIES{capture_lookup}});

With the release's bench, 5 of the 12 runs failed, each on the eviction hold
after an answer (``sector write of block 00a00018 at edge 630, within the hold
that ends at edge 641``), and no answer of any run met a copy with a later
write in memory, so the exemption never came into play. On the new bench with
the release's rule put back into ``on_answer`` (a scratch copy of the bench),
11 answers were skipped because a newer copy had gone to memory first (8 in
mixed, 2 in backpressure, 1 in probe, ``fwd_held_copy`` with the full copy),
and ``fwd_newer_copy``'s rounds at 0 and 1 edges after the response passed
with the taken copy's sector write open at the answer, under the exemption
that the case arms for its next answer as the release's case did. With the
narrowed rule 13 answers fail there (8 in mixed, 2 in backpressure, 3 in
probe)::

    ERROR: cycle 28378: probe hit on block 00403002 answered with mask ffffffffffffffff after a copy holding a write accepted after the probe went to memory; only an answer that read no buffered copy (FM4) may meet one
    ERROR: cycle 4292: probe hit on block 00600050 answered with mask ffffffffffffffff after a copy holding a write accepted after the probe went to memory; ...

Seven runs failed under either rule, on the eviction hold as well. The second
fault sets the hold only when the probed line has a write, which the old rule
never checked because such answers have mask 0::

    -      forward_hold_q <= (hold_expired ? hold_kept : forward_hold_q) | (taken & {ENTRIES{capture}});
    +      forward_hold_q <= (hold_expired ? hold_kept : forward_hold_q) | (taken & {ENTRIES{capture & line_written}});

The release's bench passed all twelve runs with it, with and without the
taps. The new bench fails merge and probe, with and without the taps, for
example ``sector write of block 0010001b at edge 1327, within the hold that
ends at edge 1354`` and, in ``fwd_held_copy`` with mask 0, the held copy
written 44 edges after ``fwd_valid`` instead of 127. A copy that needs a fill
cannot reach memory before an answer that waits for its metadata row, so this
fault shows only after the answer.

Probes behind writes in random traffic
--------------------------------------

``random_traffic`` now follows each operation's write, with the chance of its
probe percentage, with a probe of the line just written, presented 1 to 3
edges after that write's handshake, and half of them with a write of the
block 1 to 3 edges after the probe's. The port holds the write until the probe is first in line
and the probe port is free, so the three always meet the ports together.
These draw from a generator of their own, so the rest of each run's traffic is
as before. Hot blocks are often on their way to memory when written again, so
many of these probes wait for a copy while the write ahead sits in a copy held
on it. Per run (probes, answered after a sector write of the block was
acknowledged, with the write ahead in the answer): merge 117, 15, 116;
backpressure 64, 28, 60; mixed 157, 80, 130; core_reset 24, 6, 23;
fabric_reset 15, 4, 14; probe 99, 19, 94. A stale copy, one without the write
ahead, fails the forwarded-line check.

The fault lets a probe pass an older write of its bank that waits in the
input stage, so that its lookup comes before the write and the answer is
stale::

    --- rtl/top/cwa_input_stage.sv
    +++ rtl/top/cwa_input_stage.sv
    -  assign probe_ok = probe_pending & ~|(slot_before_probe & slot_valid);
    +  assign probe_ok = probe_pending;

Without the taps, the release's bench failed only the workload run and the
probe run (its random part, ``probe of block 00400020 missed while 1 of its
writes were still buffered``); the merge, backpressure, fabric_reset and
mixed runs passed. The new bench without the taps fails the random merge run
at a probe right behind a write::

    ERROR: cycle 10480: answer for line 3 of block 0010001c (mask 0000000000000000) is the line after no count of its writes from 23 on; after 23 the mask is ffffffffffffffff

and the workload run. The probe run passed this time, its random part having
moved with the new cases. In Verilator, with the sign-off command's build
command pointed at the scratch RTL, the new bench's merge run failed too::

    ERROR: cycle 7162: probe of block 0010001d missed while 1 of its writes were still buffered
    ERROR: cycle 10485: answer for line 3 of block 0010001c (mask 0000000000000000) is the line after no count of its writes from 23 on; after 23 the mask is ffffffffffffffff

while the release's bench passed merge, mixed, backpressure and fabric_reset
there and failed only probe. With the taps, the issue-order check fails 7
runs (6 with the release's bench). The fault needs the write's bank to be
stopped when the probe arrives, which the random traffic meets seldom, so the
ports catch it at few answers.

The weakness named "a newer copy being forwarded" is a retire that also takes
the copy a write opens in its cycle. At the ports that answer is legal: the
write came after the probe, and an answer may hold such writes, so random
traffic cannot tell it from a write held one cycle earlier. Only a case that
puts the write on the retire can, and ``fwd_newer_copy`` does.

Directed cases timed by the ports
---------------------------------

The cases now present a probe a set number of edges after the handshake of
the write it follows, and a write behind a probe a set number after the
probe's, and check at the ports that the handshakes came that far apart.
``fwd_write_behind_*``, ``fwd_write_ahead_1``, ``fwd_stream_slot*``,
``fwd_empty_strobe``, ``fwd_hold_slow_meta`` and ``fwd_hold_every_entry`` use
this. The conditions are confirmed from the ports, with the taps' checks kept
on top where the taps are bound:

- ``fwd_stream_slot*`` and ``fwd_empty_strobe``: a stream on the read slot
  shows as an answer later than the probe run's first idle hit (4 of 8
  offsets); the later write may be in an answer only at such an offset, and
  must be at one.
- ``fwd_hold_slow_meta``: the probe waited for the block's copy (sector write
  before ``fwd_valid``) at offsets -1 and 0 and found it held at 1 to 4; the
  sweep must show both.
- ``fwd_hold_drain``: drain all filled the two partial blocks beside it 36
  edges after ``fwd_valid``, inside the hold, and the probed block left at 96.
- ``fwd_newer_copy``: the write is swept from 0 to 7 edges after the held
  response's handshake. The first write left out of the answer is the one
  that met the retire; there the new copy's sector write is open at the answer
  and the bench takes the answer as FM4's. Both outcomes must occur. With the
  taps that write must reach the match stage in the retire cycle.
- ``fwd_retire_reuse``: its write goes from 2 edges before to 2 after the
  write that met the retire in ``fwd_newer_copy``.
- ``fwd_hold_every_entry``: all blocks ahead are unacknowledged at the probed
  block's first line, and its sector write comes 87 edges after ``fwd_valid``,
  after the hold and before a whole timeout more.

A pipeline one edge longer on the retire path (a scratch register in
``cwa_retire_path``, not a fault) showed the difference. The release's bench
failed the probe run::

    ERROR: cycle 28278: fwd_retire_reuse, offset -2: the write reached the match stage at edge 28257 and the retire the bank at 28260
    ERROR: cycle 31559: fwd_newer_copy: answer hit 1 mask ffffffffffffffff, expected a hit with mask 0

The new bench passed all twelve runs, with and without the taps, its sweep
finding the first write left out of the answer at 3 edges after the response
instead of 2 and ``fwd_retire_reuse`` sweeping 1 to 5. A case still catches
its fault: with the written flag set only by a write with a nonzero strobe
(``cwa_bank_entries``, ``&& request_bytes``), ``fwd_empty_strobe`` failed at
offsets 2 to 5 with the taps (``the write behind the probe reached the row at
edge 13950 and the read came at 13953, but the answer does not hold it``) and
without them (``no offset let the write behind the probe reach the row before
the read``), where the release's bench passed all twelve runs without the
taps.

Taps
----

The conditions are confirmed from the ports, and the taps stay in the
simulator's file list only. ``signoff help function`` rules that the bench
does not reach into ``dut``, and the sign-off command runs the same bench on
the synthesised and final netlists, whose internal names are gone, so a bind
into ``cwa_top`` could not elaborate there. The probe close, the write bound,
the issue order and the exact edges of lookup, read slot, retire, eviction
decision and entry remain white-box checks of the simulator, and a run
without them says which are off.

Runs
----

On commit ddba2dd, the final patch:

- ``make final-bench``: 12 passed, 0 failed. The probe run took 54,092
  cycles (43,504 before) with 273 probes and 69 directed cases, 6 answers
  taken as FM4's, all in ``fwd_newer_copy``; the workload figures are
  unchanged (4.000, 8.000, 4.062, 16 lanes).
- ``signoff run signoff/final/cwa_top.toml --only lock,design,bench --out
  build/signoff/fwd-bench -j 4``: lock 2 of 2, design 14 of 14, bench 16 of
  16, 52 s with the build and 15.6 s of simulation; the longest run is
  evict at 3.7 s, the probe run 2.2 s, against the design's 9 s a run.
  ``SIGNOFF PARTIAL`` as ``--only`` leaves the rest out.
- ``signoff run signoff/final/cwa_top.toml --only mutants --out
  build/signoff/fwd-mutants -j 4``: 27 of 30 caught over all modules and 19
  of 20 in control logic (1 and 2 more proved equivalent), 575 s, as
  release 1.0 recorded, with the same survivors #4, #14, #26 and #97
  (runs/021_release.rst).

The bench patch's hunks near the test dispatch of ``tb/cwa_top_tb.sv`` are
the release's: the watchdog line ``"probe": watchdog_cycles = 60000;`` and
the totals kept over ``restart``. This run adds none there; the probe run
starts its watchdog again before its random part instead.

Retire that takes the newer copy
--------------------------------

The retire fault that ``fwd_newer_copy`` was first seen to fail on was made
again after the closing runs, on the final sources of commit d7894ac, whose
final RTL and bench are those of commit ddba2dd. In a scratch copy of
``build/final``, the retire that ends a probe's wait also takes the entry that
a write of the same block allocates in that cycle, and the captured written
flag counts that write, so the answer carries the newer copy::

    --- rtl/bank/cwa_bank.sv
    +++ rtl/bank/cwa_bank.sv
       logic probe_waiting;
    +  logic [ENTRIES-1:0] newer;
    +
    +  assign newer = allocate & {ENTRIES{|(u_entries.same_block & retiring)}};
    ...
    -    .releasing(releasing),
    +    .releasing(releasing | newer),
    ...
    -    .line_written(line_written),
    +    .line_written(line_written | (|newer & (in_line_q == capture_line))),

The change sits between the entry table and the probe logic. Made inside
``cwa_bank_entries`` instead (the allocated entry added to ``releasing``), the
same fault trips the entry table's assertion that only open entries are
released (``(releasing & ~open_q) == '0``), at the round of ``fwd_newer_copy`` and once more in the run, with
and without the taps. The simulator then exits 1 although the bench prints
``BENCH PASS``.

The probe run (``+test=probe +seed=4``, seed 1, two threads of the
simulator) was made on a clean copy and on the fault, with the file list of
``make final-bench`` and with ``tb/cwa_top_taps.sv`` left out of it.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Sources
     - Taps
     - Result
   * - clean
     - bound
     - pass, 54,092 cycles, 6 answers taken as FM4's, as in the closing run
   * - clean
     - not bound
     - pass, the same figures
   * - fault
     - bound
     - fail, 6 errors: the retire edge of ``fwd_newer_copy`` and of
       ``fwd_retire_reuse`` at each of its five offsets
   * - fault
     - not bound
     - pass, 54,191 cycles, 5 answers taken as FM4's

.. list-table:: ``fwd_newer_copy``, edges from the held response to the write
   :header-rows: 1
   :widths: 40 30 30

   * - Sources
     - write in the answer
     - first with mask 0
   * - clean
     - 0 and 1
     - 2
   * - fault
     - 0 to 2
     - 3

With the taps, the case finds that the first write left out of the answer
reached the match stage one edge after the retire, and ``fwd_retire_reuse``,
whose sweep is centred on that write, finds each of its writes one edge later
against the retire than its offset::

    ERROR: cycle 30585: fwd_newer_copy: the first write left out of the answer reached the match stage at edge 30472 and the retire the bank at 30471
    ERROR: cycle 36351: fwd_retire_reuse, offset -2: the write reached the match stage at edge 36335 and the retire the bank at 36336
    ERROR: cycle 38843: fwd_retire_reuse, offset 2: the write reached the match stage at edge 38831 and the retire the bank at 38828

Without the taps every port check passes. The round at 2 edges is answered
with the write (mask all ones, no sector write of the new copy open at the
answer, as the forward hold keeps it back), the round at 3 edges is taken as
FM4's with the new copy's sector write open, and ``fwd_retire_reuse`` sweeps
1 to 5 edges after the response instead of 0 to 4. At the ports this is a
retire one edge later, as the table of faults in the simulation checks
said, and only the taps' checks of the retire edge catch the fault. The
sign-off command's bench runs cannot bind the taps, so they are expected to
miss it as well, which was not run.

A display added to a third copy showed the fault taking effect exactly once in
the probe run, in bank 2 at that round of ``fwd_newer_copy``. The other eleven
runs passed with the fault, with and without the taps, and the fault took
effect in none of them. With these seeds, random traffic never put a write of
a block on the retire that a probe waited for.

With the flag left clear (the ``line_written`` line unchanged), the round at 2
edges answers mask 0 with the taken copy under the hold, and the case fails
at the ports, with and without the taps::

    ERROR: cycle 29807: fwd_newer_copy, write 2 edges after the response: the new copy was not part way into memory at the answer: 1 of its 5 writes confirmed, 0 sector writes open, memory decodes it to its last copy

Not run
-------

The whole sign-off of ``cwa_top-final`` and its gate-level runs on netlists
were not run: the netlists are not built in this working tree. The faults were
run in the simulator; only the input-stage fault was also run in Verilator,
through the sign-off command's build command by hand. The retire fault that
``fwd_newer_copy`` was first seen to fail on was not made again in the
closing runs, only later in the simulator (see above), and not in Verilator.
Each run used its one seed. No answer of the random traffic was FM4's, so
that exemption is exercised by ``fwd_newer_copy`` alone.
