=========================
Sinter-CWA specification
=========================

Sinter-CWA is the compressed-line write assembler of a system cache slice.
It takes 64-byte line writes from the cache controller, gathers them into
256-byte blocks, compresses every complete block and writes it to memory
through an AXI4 master port. A block that is evicted before all of its bytes
have been written is first completed from memory (a fill) and then
compressed. A 4-bit code per block, kept in a metadata table in memory and
cached on chip, records how each block is stored. The cache controller can
probe a block, and the answer tells it whether the block was buffered and,
for a hit, that its data has reached memory.

The block is built in ASAP7 at a core clock of 1.125 GHz (888 ps in the
constraints). It is hierarchical, with three levels.

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 12 18

   * - Level
     - Instances
     - Contents
     - Cells
     - SRAMs
   * - ``cwa_top``
     - 1
     - input stage and steering, eviction arbiter and stream path, fill
       broadcast, retire dispatch, probe return, retire queue, metadata
       cache, AXI4 master, AHB-Lite registers, reset and scan plumbing
     - 35,842 own
     - one 256x64 data, one 256x32 tag
   * - ``cwa_bank``
     - ``u_bank0`` to ``u_bank3``
     - 16 block entries, block match, allocation, eviction, in-flight hold,
       fill merge, probe lookup
     - 13,284 each
     - nine 64x64 two-port
   * - ``cwa_codec``
     - ``u_codec``
     - four block buffers, block encoder, sector packer, sector unpacker and
       decoder
     - 45,794
     - none

The cell counts are those of the first synthesis at the slow corner
(runs/001_first_synthesis.rst). The flat top synthesizes to 109,926 cells
with 38 SRAMs. ``cwa_bank`` and ``cwa_codec`` are hardened partitions, and
``cwa_top`` is signed off with their abstracts.

Every port, register and ordering rule seen from outside the block is given
in interface.rst, which is the reference for verification. This document
describes how the block is built.


Units
=====

The top level is written as a front end and a back end. The front end holds
the input stage, the two steer registers, the eviction arbiter and stream
multiplexers, the fill broadcast, the retire dispatch, the probe return, the
registered reset copies for the partitions and the assembly of ``cwa_top``.
The back end, ``cwa_backend``, holds the retire queue, the metadata cache,
the AXI4 master, the AHB-Lite registers, both clock-domain crossings and the
core-side configuration, status and event counters.

The four banks are grouped in two pairs, each a bank above the spine and
the bank mirrored below it. Pair 0 is ``u_bank0`` (above) and ``u_bank2``
(below) at the west end, and pair 1 is ``u_bank1`` and ``u_bank3`` at the
east end. The pair of a bank is bit 0 of its number (``cw_addr[8]``), and
its place in the pair is bit 1 (``cw_addr[9]``). Each pair has its own steer
register, its own 2:1 register on the eviction stream and its own 2:1
register on the probe return, all placed in the spine between the pair's two
banks. Inside the top, per-bank signals are indexed by slot (the pair, then
the place in the pair), which orders the banks 0, 2, 1 and 3.

Shared widths and the codec lane count are held in the package ``cwa_pkg``.
The lane count is ``CODEC_LANES`` (32-bit words examined per cycle). The
RTL supports 8 and 16, and changing the one line that sets it is the only
edit needed to change the lane count. Hardened blocks are instantiated
without parameter overrides, so the codec takes the value from the package.

``CODEC_LANES`` stays at 16. At 8 lanes the codec is not smaller, because
the 16-lane encoder checks each line in the codec's input register while 8
lanes need a slicer that reads the block buffers, and the 2:1 block rate
would halve (runs/001_first_synthesis.rst).

SRAMs are used only through wrappers (``cwa_rf64x64`` for
``fakeregfile_64x64``, ``cwa_ram256x64`` for ``fakeram_256x64`` and
``cwa_ram256x32`` for ``fakeram7_256x32``). Synchronizers are used only
through ``cwa_sync`` (two-flop data synchronizer) and ``cwa_reset_sync``
(asynchronous assertion, release after two clock edges). Clock gates are
inferred by synthesis, except where the RTL gates a clock itself through
``cwa_clock_gate``: each SRAM clock pin, and in the final revision the
forwarding port flops. ``cwa_clock_gate`` is a latch that is open while the
clock is low and an AND, written as an instance of the kit's integrated
clock gate so that synthesis keeps it as one cell. Its test enable is
``scan_en``.

The kit's behavioural SRAM models are not used. The fakeram models OR new
data into a row instead of replacing it, and the fakeregfile model does not
match its macro's pins. The project has its own models, with the kit's module
and pin names, for simulation only.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Model
     - Behaviour
   * - ``fakeregfile_64x64``
     - Write port (``wclk``, ``wen_in``, ``waddr_in[5:0]``,
       ``wdata_in[63:0]``, ``wmask_in[63:0]``) writes every bit whose mask
       bit is 1. Read port (``rclk``, ``ren_in``, ``raddr_in[5:0]``,
       ``rdata_out[63:0]``) registers the row at the ``rclk`` edge when
       ``ren_in`` is 1 and holds its output otherwise. A read and a write of
       one row in one cycle return the old data.
   * - ``fakeram_256x64``, ``fakeram7_256x32``
     - ``clk``, ``ce_in``, ``we_in``, ``addr_in[7:0]``, ``wd_in``,
       ``rd_out``. With ``ce_in`` = 1, ``we_in`` = 1 replaces the row with
       ``wd_in`` and ``we_in`` = 0 reads it into the registered ``rd_out``,
       which holds when the macro is not read.

Every top port is registered next to its pin. Every partition port is driven
by a flop or feeds a flop with no logic between the port and the flop, so
every path across a partition boundary is a clock-to-output or a setup plus
wire.


Write path
==========

Addresses are split as given in interface.rst (Addresses). A block is named
by ``addr[39:8]``, its bank by ``addr[9:8]`` and its line by ``addr[7:6]``.
Inside a bank the block tag is ``addr[39:10]`` (30 bits), and the top puts
the bank bits back when the block leaves the bank.

The input stage is a two-entry skid buffer (entries E0, the head, and E1)
for writes and one probe register. ``cw_ready`` comes from a flop and is high
when at least one skid entry will be free in the next cycle. The stage issues
at most one operation per cycle into the steer register of the target bank's
pair, choosing the oldest operation that can issue.

* A write can issue when its bank's ``in_stop`` is low and no fill line
  for its bank is in the first fill stage (see Eviction arbiter and stream
  path).
* E1 can issue ahead of E0 only when the two go to different banks, so order
  is kept per bank.
* The probe can issue when no skid entry holds an older write to the probe's
  bank. Writes accepted in an earlier cycle or in the same cycle as the probe
  count as older. A probe needs no entry, so ``in_stop`` does not hold it.
* A write to the bank of a waiting probe that is younger than the probe does
  not issue before it.

When ``CTRL.ENABLE`` is 0, ``cw_ready`` and ``cr_ready`` stay low and the
operations already accepted complete.

The steer register carries the operation to both banks of its pair with a
valid per bank. In each bank, match, allocation and the entry state update
close in one cycle, so a write to a block allocated in the previous cycle
merges into that entry through a bypass of the state update.

.. list-table:: Write path, one row per register stage
   :header-rows: 1
   :widths: 8 22 70

   * - Cycle
     - Place
     - Register that captures at the end of the cycle
   * - 0
     - top, west end of the spine
     - input register (skid entry), in the handshake cycle
   * - 1
     - spine, beside the pair
     - steer register
   * - 2
     - bank
     - bank input register
   * - 3
     - bank
     - match-stage registers (entry index, first-write flag, data, strobe)
       and the entry state
   * - 4
     - bank
     - SRAM write registers (row, data, strobe widened to a bit mask by
       wiring)
   * - 5
     - bank
     - line SRAMs and byte-valid SRAM capture the write

The requirement allows at most 7 cycles from the top's input register to the
byte-valid SRAM when nothing contends (Sinter-CWA requirements, Known risks).
The pipeline uses 5. The 2 spare cycles are kept for repeater stages that
layout may add in the spine. Two RTL assertions hold the bound. In
``cwa_bank`` every write captured by the bank input register writes its
byte-valid row exactly 3 cycles later. In the top a write leaves the input
register for the steer register in the next cycle when its bank is not
stopped.


Bank
====

Storage
-------

A bank holds 16 entries, each one a 256-byte block of four lines. The SRAM
row of a line is ``entry * 4 + line`` (6 bits). Eight line SRAMs hold the
data, SRAM k holding bytes 8k to 8k+7 of each line, written under the strobe
widened to a bit mask. A ninth SRAM holds the byte-valid bits, one per byte
of the line. All nine are ``cwa_rf64x64``.

Each entry also has flops for its state, its block tag (30 bits), a written
flag per line (4 bits), an idle counter (16 bits), a held flag with the index
of the in-flight entry it waits on (4 bits), a probe drain flag and its age
relative to the other entries.

The byte-valid SRAM powers up with arbitrary data and keeps old data when an
entry is reused, so the written flags decide whether a row means anything.
The first write to a line (written flag clear) writes the whole valid row
with data equal to the strobe and a mask of all ones. Later writes write ones
under the strobe. A valid row read while its written flag is clear is taken
as zero. The line SRAMs are always written under the strobe.

Entry states
------------

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - State
     - Meaning
     - Next state
   * - FREE
     - not allocated
     - OPEN when a write allocates it
   * - OPEN
     - collects writes to its block
     - QUEUED on an eviction decision
   * - QUEUED
     - chosen as a victim, waiting for its stream
     - STREAM when the bank's grant starts its stream
   * - STREAM
     - four lines being read out
     - WAIT after line 3
   * - WAIT
     - streamed, the codec decides. A full block is encoded. A partial block
       is filled.
     - QUEUED after fill line 3, FREE on retire

QUEUED, STREAM and WAIT are the in-flight states, those after the eviction
decision. An entry stays allocated until its block retires.

Match and allocation
--------------------

A write matches the OPEN entry with its block tag, of which there is at most
one, and merges into it. With no match the write allocates the lowest-numbered
FREE entry. If an in-flight entry holds the same block, the new entry is held
on it and records its index. A held entry collects writes like any open entry
but cannot be evicted until the entry it waits on retires. One block
therefore has at most one open and one in-flight entry. Writes never stall in
the bank, because ``in_stop`` guarantees a free entry.

Stop and entry reserve
----------------------

``in_stop`` is registered and is high while the free entries left after the
current cycle's allocation number 4 or fewer (``RESERVE`` = 4). The reserve
is derived in Sizes and margins. While ``in_stop`` is high and no entry is
QUEUED or STREAM, the bank evicts its oldest eligible open entry unless that
entry is the one allocated last. The entry allocated last is the one that
every other entry is older than in the age matrix, whatever its state. It
usually holds the block whose later lines wait in the input stage behind
``in_stop``, and evicting it would split the block into two partial copies,
each filled from memory. An RTL assertion checks that every write finds a
free entry.

The bank cannot deadlock under a high threshold. ``in_stop`` is high only
while 12 or more entries are allocated. When none of them is in flight,
all of them are open and none is held, because an entry is held only on an
in-flight copy of its block. At least 11 open entries are then older than
the entry allocated last, and the oldest of them is evicted. When an entry
is in flight, it leaves the bank without any further write to the bank: a
QUEUED entry is streamed, and a WAIT entry is either encoded and retires or
is filled, streamed again and retires. Each retire frees an entry and
releases the entry held on it. The stop trigger therefore never takes the
entry allocated last. The threshold, timeout, probe and drain triggers can
still take it.

Eviction
--------

A victim must be OPEN and not held. The entry allocated in the current cycle
is never chosen, because it was FREE at the start of the cycle. The triggers
are checked every cycle, and at most one eviction decision is made per cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - No.
     - Trigger
     - Victim
   * - 1
     - open entries (in-flight ones not counted) at or above
       ``cfg_threshold``
     - oldest eligible entry
   * - 2
     - an entry's idle counter reaches ``cfg_timeout`` (not 0)
     - that entry
   * - 3
     - a probe hit an open entry (drain flag set)
     - that entry, once it is not held
   * - 4
     - ``cfg_drain`` is 1
     - oldest eligible entry, one per cycle
   * - 5
     - ``in_stop`` is high and nothing is QUEUED or STREAM
     - oldest eligible entry, unless it is the entry allocated last

Age is kept as an allocation-order matrix. When several entries qualify under
trigger 2 or 3, the lowest index goes first. Trigger 1 evicts one block per
crossing, because the decision lowers the open count by one. The idle counter
counts up while the entry is OPEN and is cleared by every write to it. A
write merged in the same cycle as its entry's eviction decision belongs to
the evicted block, because the stream reads the SRAMs at least 3 cycles
later.

Eviction stream
---------------

``ev_req`` is high when an entry is QUEUED and no stream is running. Queued
entries stream in the order of their eviction decisions, kept in a FIFO of
entry indices (depth 16). On ``ev_grant``, which the bank registers, the bank
reads the four rows of the entry on four consecutive cycles through all nine
read ports. The lines leave on ``ev_valid`` on four consecutive cycles, line
0 first, through the path SRAM output, mask with the written flag, ``ev_``
flops and port. ``ev_mask`` is 0 for a line that was never written. The delay
from ``ev_grant`` to the first ``ev_valid`` is the same for every grant.

Fill
----

``fill_valid`` writes line ``fill_line`` of entry ``fill_entry``. The line
SRAMs take ``fill_data`` under ``fill_mask`` widened to a bit mask, and the
byte-valid row is written to all ones with a mask of all ones. The line's
written flag is set. Fill lines arrive in order 0 to 3, at most one per
cycle. After line 3 the entry, now fully valid, goes from WAIT to QUEUED and
is streamed again.

Retire
------

``ret_valid`` with ``ret_entry`` frees the entry. Entries held on it are
released and can be evicted from the next decision on. A waiting probe
removes the entry from its wait set.

A retire takes effect in the cycle it reaches the bank, for every other
request of that cycle. A probe looked up in that cycle leaves the retiring
entry out of its wait set, and a write that allocates in that cycle is not
held on it. The bank pipeline model found both cases: a probe that recorded
the retiring entry was never answered, and a write held on it was never
released (doc/protocol_models.rst, F1 and F2).

Probe
-----

A probe in the bank input register looks up every entry that is not FREE and
whose block tag matches. With no match the bank pulses ``fwd_valid`` with
``fwd_hit`` = 0 in the next cycle. With a match the probe register records
the set of matching entries (16 bits) and every matching OPEN entry gets its
drain flag. When every recorded entry has retired the bank pulses
``fwd_valid`` with ``fwd_hit`` = 1. An entry opened for the block after the
probe is not waited for. Only one probe is outstanding in the whole design.
``fwd_data`` and ``fwd_mask`` are tied low in the base revision. The top
passes the bank's answer on only once the block's metadata row is clean in
memory (Metadata cache).

``sts_busy`` is registered and is high while any entry is allocated, a
probe waits or an operation is in the bank input register.


Eviction arbiter and stream path
================================

The arbiter grants round-robin among the banks that raise ``ev_req``, in
slot order (banks 0, 2, 1 and 3) starting after the bank granted last, so
bank 0 is first after reset. It grants only when the codec has a free block
buffer. Credits start at 4, the number of codec block buffers. A grant takes
one and each ``ln_free`` pulse returns one, and a credit can be granted in
the cycle its pulse arrives. ``ev_grant`` comes from a flop. At most one
grant is made every 4 cycles, because the shared stream path carries one
block in 4 cycles.

The stream runs from the bank's ``ev_`` flops to the 2:1 register of its
pair, then to a 2:1 register at the codec and into the codec's ``ln_`` input
flops. The pair's register records the bank's place in the pair and the
register at the codec records the pair, and from these the top forms
``ln_bank`` and ``ln_block`` as ``{ev_block, bank}``, which is
``addr[39:8]``.

Decoded fill lines pass two register stages in the spine. The first, beside
the codec, decodes ``fill_bank`` into a valid per bank. The second, beside
the banks, drives the ``fill_`` ports of every bank, and the bank registers
the fill at its input. A fill line takes the bank's write slot (its
match-stage registers), and a write issued while the line is in the first
stage would reach the match stage in the same cycle as the line. The input
stage therefore issues no write to a bank while a fill line for that bank is
in the first stage.

Retires go from the back end's ``ret_`` flops to the bank named by
``ret_bank`` through one register. Probe answers return through the 2:1
register of the pair and a 2:1 register between the pairs. The probe return
takes the probed block address from the steer register that carries the
probe. The register between the pairs sends it to the metadata controller as
``clean_req`` with ``clean_block``, and the answer waits in a flop until
``clean_done`` returns. It then goes to the top's output flops, and
``cr_ready`` rises again in the cycle after ``fwd_valid``.


Codec
=====

The codec encodes full blocks and fills partial ones. Its ``ln_`` ports are
registered at the input, and the four lines of a block are written into one
of four block buffers, the lowest free one when line 0 arrives. A buffer
holds the lines, their byte-valid masks and the block's bank, entry and
address.

Encoding
--------

A block is 64 words of 32 bits. Word i is bytes 4i to 4i+3 of the block,
little endian. Line j holds words 16j to 16j+15, and word w of a line is
``ln_data[32*w +: 32]``. The encoded block is a bit stream S of 256 bits per
sector, sector s being ``S[256*s +: 256]`` and going to memory as one AXI
beat at byte offset 32s of the block. Stream bits above the last field are
zero.

For codes 3 and 4 the delta of word i is
d\ :sub:`i` = (word\ :sub:`i` - word\ :sub:`0`) modulo 2\ :sup:`32`, read as a
signed 32-bit number, for i = 1 to 63.

.. list-table::
   :header-rows: 1
   :widths: 7 18 10 30 35

   * - Code
     - Encoding
     - Sectors
     - Condition
     - Stream layout
   * - 0
     - raw
     - 8
     - any block
     - ``S[32*i +: 32]`` = word i, so sector s holds words 8s to 8s+7
   * - 1
     - zero
     - 0
     - every word is 0
     - no sectors
   * - 2
     - constant
     - 1
     - every word equals word 0
     - ``S[31:0]`` = word 0, ``S[255:32]`` = 0
   * - 3
     - 8-bit deltas
     - 3
     - every d\ :sub:`i` in [-128, 127]
     - ``S[31:0]`` = word 0, ``S[32+8*(i-1) +: 8]`` = d\ :sub:`i`, bits 536 to
       767 zero
   * - 4
     - 16-bit deltas
     - 5
     - every d\ :sub:`i` in [-32768, 32767]
     - ``S[31:0]`` = word 0, ``S[32+16*(i-1) +: 16]`` = d\ :sub:`i`, bits
       1040 to 1279 zero

The codec picks the code with the fewest sectors whose condition holds, so a
block of zeros is code 1 and never code 2. Codes 5 to 15 are reserved. Code
0 is raw so that a metadata table of zeros describes uncompressed memory.
Decoding adds each sign-extended delta to word 0 modulo 2\ :sup:`32`. As an
example, a block whose word i is 0x1000 + i is code 3, and its first sector
starts with the bytes 00 10 00 00 01 02 03.

Encoder
-------

At 16 lanes the encoder checks each line while it stands in the input
register. For every word it finds whether the word is zero, equals word 0,
and fits an 8-bit and a 16-bit delta from word 0, and it registers the
results. The results of the four lines are combined, and the code is chosen
in the cycle after line 3 stands in the input register. At 8 lanes a slicer
reads each block from its buffer 8 words a cycle as its lines arrive, so the
same checks take 8 cycles a block, and it passes over a partial block at
once.

Full blocks
-----------

A block is full when all 256 mask bits are set. Full blocks wait for the
packer in arrival order. The packer copies a block from its buffer into its
own block register when the last beat of the previous block leaves, or at
once when it is idle. The copy releases the buffer with ``ln_free``, also
when the encoder has not yet chosen the block's code, and the code joins the
copy when it is chosen. At 8 lanes a block is copied only after the slicer
has read it.

The packer forms the sector stream of the code from its copy and sends one
sector per beat on ``wsec_`` while it holds a W buffer credit. The block's
code update leaves on ``meta_upd_`` with its first beat and takes an update
credit, so updates leave in the order of the sector bursts. A zero-coded
block sends only the code update, with ``meta_upd_write`` = 0.

``ln_free`` pulses once for each released buffer. Buffers released in the
same cycle give pulses in consecutive cycles.

Partial blocks
--------------

A partial block is filled. Partial blocks wait for the fill path in arrival
order and are filled one at a time. The fill path asks for the block's code
on ``meta_req``. For a code with sectors it reads them with one ``rsec_req``
(length sectors - 1), and the returned sectors shift through a two-sector
window. Each line is decoded as soon as the sectors holding it are in the
window, at most one line per cycle, and sent on ``fill_`` with ``fill_mask``
equal to the inverted ``ln_mask`` of the line. For code 1 the lines are zero
and no sector is read. After line 3, and once the encoder has passed the
block, the buffer is released with ``ln_free``. A partial block sends no
code update. The bank streams the completed block again and the codec
encodes it then.

Throughput
----------

At L lanes the encoder examines L words per cycle, so it takes 64/L cycles a
block. The packer sends one sector per cycle. The derivation of the block
rate is in Sizes and margins.


Retire queue
============

Every code update enters a 16-entry queue with its bank, entry, block, code
and write flag. The metadata controller applies the updates in queue order.
B responses of sector writes (ID 0) return in issue order, and each one marks
the oldest write-bearing entry not yet marked. The head retires when its code
is in the metadata cache, or was dropped after a metadata read error, and its
B response has returned or it has no sector write. A retire sends
``ret_valid`` with the entry to its bank and one ``meta_upd_credit`` pulse to
the codec, whose update credits start at 16.


Metadata cache
==============

The cache holds codes for 4,096 blocks (1 MiB of data) in 256 direct-mapped
sets. A row of the data SRAM (``cwa_ram256x64``) holds the 4-bit codes of 16
consecutive blocks, the code of block b in bits ``[4*(b%16) +: 4]``. The tag
SRAM (``cwa_ram256x32``) holds the tag ``addr[39:20]`` in its low 20 bits.
The set is ``addr[19:12]``. The 256 valid and 256 dirty bits are flops reset
by ``rst_n``, because both SRAMs hold arbitrary data after reset. The address
of a row in memory is given in interface.rst (Metadata transfers).

The controller keeps the row it used last (set, tag and codes) in flops.
An update of a valid set that is not this open row first reads the set from
both SRAMs into it, and then compares the tag. On a hit the update writes
the modified row to the data SRAM and sets the dirty bit. On a miss with a
valid and dirty set, the victim row is written back first (AXI ID 1, one
beat). The new row is then read (AXI ID 3, one beat), unless a write-back of
that same row is still outstanding, in which case the read waits for its B
response. The row is installed in both SRAMs and the update applied. One
write-back is outstanding at a time.

An update is applied before its block's sector write is answered, so the
cache can hold a code whose sectors are still in the W buffer, on W or
unanswered. A write-back of any kind therefore starts only once every applied
update has retired, and memory never takes a code ahead of its sectors. The
wait holds back the next update but not the sector bursts, which retire the
applied updates. The retire queue gives the controller this condition as a
flop (``applied_open``) one cycle late, which is safe because a write-back
never starts in the cycle after an apply.

A lookup for a fill takes the same path without changing the dirty bit, and
a miss installs the row clean. A waiting lookup goes ahead of the next
update, because a fill waits for it. Only lookups read codes. A reserved
code read by a lookup is returned as code 0 and sets ``RESERVED_CODE``.

Two more operations write a dirty row back without a miss and leave it valid
and clean in the cache. Without them the code of a retired block could stay
in the cache alone, and memory or any other reader of the table would see the
block's old code. A core reset drops the cache, so its rows reach memory
across a core reset only through a drain that completes before it
(interface.rst, Core reset alone).

* A probe answer is held in the top until the probed block's row is clean in
  memory. When the bank answers, hit or miss, the top passes the block
  address to the controller. If the set is valid and dirty and holds the
  block's tag, the row is written back and its dirty bit cleared, and the
  controller reports the row clean on that write-back's B response. If a
  write-back of the row is already outstanding, it reports on that B
  response. Otherwise it reports at once.
* While ``cfg_drain`` is 1, the controller steps through the sets in order,
  one per idle cycle, and writes back every dirty row it finds, one at a
  time. The dirty bit is cleared when the write-back is issued.

The controller serves a waiting lookup first, then a probe, then the next
update, and a drain write-back last. A probe goes ahead of updates so that a
stream of updates cannot hold its answer back.

A metadata read that returns an error is never installed and its set stays
invalid. A waiting update is dropped, ``META_READ`` is set and the block
counts as code-done, so it retires. A waiting lookup returns code 0 and sets
``META_READ``. Lookups and updates never concern the same block at once,
because of the in-flight hold, so their order is free. A write-back that
returns an error counts as done, like any other, so a waiting probe is still
answered and drain all still ends, with ``META_WRITE`` set.


AXI4 master and registers
=========================

The AXI4 master has a 256-bit data bus, a 40-bit address and a 4-bit ID. Its
IDs, transfers, ordering and error handling are given in interface.rst
(AXI4 master). Sector bursts come from the codec through an 8-beat W buffer,
and the codec gets one ``wsec_credit`` per beat freed (credits start at 8).
A metadata write-back goes ahead of the next sector burst, and a metadata
read ahead of a waiting fill read.

The AHB-Lite registers live on ``hclk``. They hold the control bits, the
eviction threshold and timeout, ``META_BASE``, the status and error bits and
four event counters, all listed in interface.rst (Registers). The
configuration crosses to ``clk`` as a held snapshot with a four-phase request
and acknowledge, captured by the core only on the rising edge of its
synchronized request. The snapshot is ENABLE, DRAIN, THRESHOLD, TIMEOUT,
META_BASE, the error-clear mask and a mask of the registers that it carries.
The holds load only at a launch, which needs both the request and the
synchronized acknowledge low, and they have no reset. A write to a
configuration register or to ERROR marks a transfer pending. A write to a
configuration register also sets that register's bit in the carried mask,
which the launch clears, and the core updates only the registers whose bits
are set (CTRL, THRESHOLD, TIMEOUT, META_BASE_LO and META_BASE_HI, one bit
each). A transfer after a core reset, and one that the core asks for itself,
carries every register.

A second flag on ``hclk`` asks for a transfer after every core reset. It is
set while the fabric side sees the core in reset, cleared by the launch and
left alone by ``hresetn``. A core reset that ends during a fabric reset, as
at power-up, is therefore followed by a transfer as soon as the fabric reset
ends. A fabric reset alone sends nothing. The request flop and the
acknowledge synchronizer are reset by the fabric side's view of the core
reset and not by ``hresetn``. A fabric reset then lets a started transfer
complete, and the acknowledge that the next launch waits for is the core's
and not a reset value. The core's copy of ENABLE resets to 0, which keeps
``cw_ready`` and ``cr_ready`` low after a core reset until the first transfer
has been captured (interface.rst, Reset).

The output of a ``cwa_reset_sync`` falls at any point of a cycle, so it is a
term only of registers that it also clears. Each synchronizer also gives
``rst_n_edge``, a flop behind its output. It falls at the first edge after
the reset asserts and rises one edge after the output (the first stage may
feed only the second, so the copy cannot be taken beside the output). On
``hclk`` the registers that a reset does not clear read these copies. Launch
takes the fabric reset's copy, so the held words never load in a cycle that
starts at an edge near the fabric reset's fall. The configuration registers,
the carried mask and the pending flags clear on that copy, at the edge at
which launch falls. The core reset needs no term in launch, because it
clears the request flop. The ERROR answer of the core-domain registers takes
the core reset's copy, so the AHB-Lite response registers, which the core
reset does not clear, always give a whole response. On ``clk`` the cache and
R port handshakes are taken on the ready flops inside the core, and the
ports alone fall with the reset. The own check ``reset_terms`` holds this on
the synthesized netlist (own_checks.rst).

The core also keeps a flag of its own that its reset clears and a captured
transfer sets. The flag crosses to ``hclk`` through ``cwa_sync``, reset by
the fabric side's view of the core reset, and while it reads 0 a transfer is
launched as for a register write. In ``test_mode`` the bypass passes
``rst_n`` straight to the core, and a pulse of two ``clk`` cycles that falls
between two ``hclk`` edges resets the core but never reaches the fabric
side's view. The core's flag still gets the core its configuration. The
flag ignores ``hresetn``, so a fabric reset alone still sends nothing.

Status crosses the other way as a held snapshot of BUSY, the error bits and
the four counters, sent repeatedly with its own four-phase channel. The
``hclk`` copies are cleared while the fabric side sees the core in reset.
Only request and acknowledge bits pass through ``cwa_sync``, and the held
data is captured under the synchronized request, so no other signal crosses
between the clocks.

``STATUS.BUSY`` is the OR of ``front_busy`` (every bank's ``sts_busy`` and
the front end's own occupancy) and the back end's activity (update queue not
empty, metadata controller busy or its write-back unanswered, requests or W
beats waiting in the AXI4 master). While ``cfg_drain`` is 1 the back end also
counts as active as long as any dirty bit is set, so BUSY falls only once
every dirty row has been written back and answered.


Partition interfaces
====================

Every partition also has ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out``, 8 bits wide on the bank and 28 on the codec.
The scan outputs are tied low in the RTL, and the flow stitches the chains.

Bank ports
----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Width
     - Dir
     - Description
   * - ``in_valid``
     - 1
     - in
     - operation from the steer register
   * - ``in_probe``
     - 1
     - in
     - 1 for a probe, 0 for a write
   * - ``in_block``
     - 30
     - in
     - block tag, ``addr[39:10]``
   * - ``in_line``
     - 2
     - in
     - line in the block, ``addr[7:6]``
   * - ``in_data``
     - 512
     - in
     - line data
   * - ``in_strb``
     - 64
     - in
     - byte strobe
   * - ``in_stop``
     - 1
     - out
     - registered, free entries at or below the reserve
   * - ``ev_req``
     - 1
     - out
     - registered, a victim is queued and no stream runs
   * - ``ev_grant``
     - 1
     - in
     - one-cycle grant from the top's arbiter
   * - ``ev_valid``
     - 1
     - out
     - four consecutive cycles per grant, lines 0 to 3
   * - ``ev_entry``
     - 4
     - out
     - entry being streamed
   * - ``ev_line``
     - 2
     - out
     - line being streamed
   * - ``ev_block``
     - 30
     - out
     - block tag
   * - ``ev_data``
     - 512
     - out
     - line data
   * - ``ev_mask``
     - 64
     - out
     - byte-valid bits of the line, 0 for a line never written
   * - ``fill_valid``
     - 1
     - in
     - fill write of one line
   * - ``fill_entry``
     - 4
     - in
     - entry to fill
   * - ``fill_line``
     - 2
     - in
     - line to fill
   * - ``fill_data``
     - 512
     - in
     - decoded line data
   * - ``fill_mask``
     - 64
     - in
     - bytes to write, the inverted valid mask of the line
   * - ``ret_valid``
     - 1
     - in
     - retire of an entry
   * - ``ret_entry``
     - 4
     - in
     - entry to free
   * - ``fwd_valid``
     - 1
     - out
     - probe answer, one-cycle pulse
   * - ``fwd_hit``
     - 1
     - out
     - probe hit
   * - ``fwd_data``
     - 512
     - out
     - forwarded line, tied low in the base revision
   * - ``fwd_mask``
     - 64
     - out
     - forwarded byte-valid mask, tied low in the base revision
   * - ``cfg_threshold``
     - 5
     - in
     - open-entry threshold
   * - ``cfg_timeout``
     - 16
     - in
     - idle cycles before eviction, 0 for never
   * - ``cfg_drain``
     - 1
     - in
     - level, evict every open entry
   * - ``sts_busy``
     - 1
     - out
     - registered, an entry allocated or a probe waiting

Codec ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Width
     - Dir
     - Description
   * - ``ln_valid``
     - 1
     - in
     - block line, four consecutive cycles per block, line 0 first
   * - ``ln_bank``
     - 2
     - in
     - bank of the block
   * - ``ln_entry``
     - 4
     - in
     - bank entry of the block
   * - ``ln_line``
     - 2
     - in
     - line number
   * - ``ln_block``
     - 32
     - in
     - block address, ``addr[39:8]``
   * - ``ln_data``
     - 512
     - in
     - line data
   * - ``ln_mask``
     - 64
     - in
     - byte-valid bits of the line
   * - ``ln_free``
     - 1
     - out
     - pulse, one block buffer released
   * - ``fill_valid``
     - 1
     - out
     - decoded line for a bank, lines 0 to 3 in order
   * - ``fill_bank``, ``fill_entry``, ``fill_line``
     - 2, 4, 2
     - out
     - destination of the line
   * - ``fill_data``
     - 512
     - out
     - decoded line data
   * - ``fill_mask``
     - 64
     - out
     - inverted byte-valid mask of the line as streamed
   * - ``wsec_valid``
     - 1
     - out
     - sector beat, one 32-byte sector each
   * - ``wsec_first``, ``wsec_last``
     - 1, 1
     - out
     - first beat of a block (header fields valid), last beat
   * - ``wsec_block``
     - 32
     - out
     - block address
   * - ``wsec_len``
     - 3
     - out
     - sectors - 1
   * - ``wsec_data``
     - 256
     - out
     - sector data
   * - ``wsec_credit``
     - 1
     - in
     - pulse, one W buffer beat freed, 8 credits at reset
   * - ``rsec_req``
     - 1
     - out
     - pulse, fill read request, one outstanding
   * - ``rsec_block``, ``rsec_len``
     - 32, 3
     - out
     - block address and sectors - 1 of the fill read
   * - ``rsec_valid``, ``rsec_last``
     - 1, 1
     - in
     - fill read beat in order, last beat
   * - ``rsec_data``
     - 256
     - in
     - sector data
   * - ``meta_req``
     - 1
     - out
     - pulse, code lookup for a fill, one outstanding
   * - ``meta_req_block``
     - 32
     - out
     - block address of the lookup
   * - ``meta_rsp_valid``, ``meta_rsp_code``
     - 1, 3
     - in
     - lookup answer, code 0 to 4 only
   * - ``meta_upd_valid``
     - 1
     - out
     - code update, one per encoded block, in encode order
   * - ``meta_upd_block``, ``meta_upd_code``
     - 32, 3
     - out
     - block address and new code
   * - ``meta_upd_bank``, ``meta_upd_entry``
     - 2, 4
     - out
     - bank entry to retire
   * - ``meta_upd_write``
     - 1
     - out
     - the block has a sector write (code not 1)
   * - ``meta_upd_credit``
     - 1
     - in
     - pulse, one update queue entry freed, 16 credits at reset

The back end maps reserved codes and metadata read errors to code 0 before
they reach ``meta_rsp_code``.

Back-end ports
--------------

``cwa_backend`` is part of the top level and not hardened. Its codec-side
ports connect straight to the codec ports of the same name.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Description
   * - ``clk``, ``hclk``
     - in
     - core and fabric clocks
   * - ``core_rst_n``
     - in
     - ``rst_n`` after ``cwa_reset_sync`` on ``clk``
   * - ``rst_n``
     - in
     - raw, synchronized again on ``hclk`` for the fabric side's view of the
       core reset
   * - ``hresetn``
     - in
     - raw, synchronized on ``hclk``
   * - ``test_mode``
     - in
     - bypasses both ``hclk`` reset synchronizers
   * - ``wsec_*``, ``rsec_*``, ``meta_*``
     - in, out
     - codec ports, directions opposite to the codec's
   * - ``ret_valid``, ``ret_bank[1:0]``, ``ret_entry[3:0]``
     - out
     - retire, from flops, to the front end's retire dispatch
   * - ``m_axi_*``, ``ahb_*``
     - in, out
     - the top's AXI4 and AHB-Lite ports with their port flops
   * - ``cfg_enable``, ``cfg_drain``, ``cfg_threshold[4:0]``,
       ``cfg_timeout[15:0]``
     - out
     - core configuration from flops on ``clk``
   * - ``evt_write``, ``evt_fill``, ``evt_probe``
     - in
     - one-cycle pulses, a write accepted, a fill finished (codec
       ``fill_valid`` with ``fill_line`` = 3), a probe answered
   * - ``front_busy``
     - in
     - OR of the banks' ``sts_busy`` and the front end's occupancy
   * - ``clean_req``, ``clean_block[31:0]``
     - in
     - pulse from a flop when a bank has answered the probe, and the
       probed block address, held until ``clean_done``
   * - ``clean_done``
     - out
     - pulse from a flop, the probed block's metadata row is clean in
       memory

Boundary budgets
----------------

Because every partition port is a flop output or a flop input, each
partition path across the boundary is split at the pin. Every input and
every output of both partitions has the same budget, set in
``constraints/cwa_bank.sdc``, ``constraints/cwa_codec.sdc`` and the
partitions' sign-off configurations.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Maximum
     - Minimum
     - Share of 888 ps
   * - inputs, delay outside
     - 266 ps
     - 44 ps
     - 30%
   * - outputs, delay outside
     - 577 ps
     - 0 ps
     - 65%

An input arrives after the top flop's clock-to-output (about 65 ps), the
spine wire (about 150 ps) and 30 ps of skew, about 245 ps, which is budgeted
as 30% of the period. An output leaves 577 ps to the path outside, so the
partition's flop must bring it to the pin within 311 ps.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Name
     - Kind
     - Value
   * - ``clk``
     - core clock
     - 888 ps (1.126 GHz), every partition and most of the top
   * - ``hclk``
     - fabric clock
     - 2.5 ns (400 MHz), AHB-Lite registers only, asynchronous to ``clk``
   * - ``rst_n``
     - core reset
     - active low, asserted asynchronously
   * - ``hresetn``
     - fabric reset
     - active low, asserted asynchronously
   * - ``func``
     - mode
     - both clocks at speed, ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - mode
     - ``clk`` and ``hclk`` at 10 ns (100 MHz), ``scan_en`` = 1,
       ``test_mode`` = 1

``rst_n`` passes through ``cwa_reset_sync`` on ``clk`` to give
``core_rst_n``, which asserts as soon as ``rst_n`` falls and is released on
the second ``clk`` rising edge after ``rst_n`` rises. The top's control
flops use synchronous reset on ``core_rst_n``, because scan flops have no
asynchronous reset. The reset synchronizers' own flops are the only ones
with an asynchronous reset. Each partition gets its own registered copy of
``core_rst_n`` (one flop in the top beside the partition) on its ``rst_n``
port and uses synchronous reset on it. ``hresetn`` passes through its own
``cwa_reset_sync`` on ``hclk`` to give the fabric reset. A third
``cwa_reset_sync`` on ``hclk`` gives the fabric side its view of the core
reset. In ``test_mode`` every reset synchronizer passes its input straight
through, so the tester controls reset directly.

In the top and in the bank, payload registers that load only together with
their valid bit have no reset, so synthesis can gate their clocks. In the
top these are the skid slots, the steer, stream and fill payloads, the queue
and W buffer slots, the metadata operands and the crossing holds. The
registers seen over AHB-Lite and the AXI4 port flops keep their reset.

``cw_ready``, ``cr_ready``, every AXI valid, ``m_axi_bready`` and
``m_axi_rready`` are ANDed with ``core_rst_n`` after their port flops, so
they fall as soon as ``rst_n`` asserts and not one edge later. What a reset
of one domain alone does at the ports is given in interface.rst (Reset).

Clock uncertainty is 3% of the period for setup (27 ps on ``clk``, 75 ps on
``hclk``, 300 ps in ``shift``) and 8 ps for hold in every mode. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip
variation. The SRAMs have a typical view only and get a 10% derate, so every
figure for a path through an SRAM is an estimate. Ports are driven by
``BUFx4_ASAP7_75t_R`` and loaded with 4 fF in every mode.

The flow's constraints leave ``scan_en`` and ``test_mode`` free, so the timer
sees clocks through the clock gates and repairs hold on shift paths. The
sign-off modes set them by case analysis.


Floorplan
=========

The top's spine runs west to east through the middle of the die, from the
west edge of the core to the codec, and is the top's own placement region.
Each bank pair shares one segment of the spine, so that its steer register
and its 2:1 registers stand between its two banks. Pair 0 is at the west end
and pair 1 at the east end. ``u_bank0`` and ``u_bank1`` sit above the spine
(R0), ``u_bank2`` and ``u_bank3`` below it, mirrored (MX), so that every
bank's pin edge faces the spine. The codec sits at the spine's east end, east
of ``u_bank1`` and ``u_bank3``, and the two metadata SRAMs stand above it.

.. list-table:: Outlines
   :header-rows: 1
   :widths: 20 26 54

   * - Level
     - Outline
     - Note
   * - ``cwa_bank``
     - 118.314 x 59.94 um
     - core about 6,900 um², from the first synthesis at 50%
   * - ``cwa_codec``
     - 128.952 x 129.06 um
     - from the first synthesis at 50%
   * - ``cwa_top``
     - 408.024 x 204.12 um
     - follows the partition outlines

Every outline is derived from the first synthesis (cells after scan
replacement) at the starting utilization, with room at the SRAM pins for hold
buffers. Utilization is the standard-cell area, taps included and fill
excluded, divided by the core area less the SRAMs.

.. list-table:: Starting utilization
   :header-rows: 1
   :widths: 22 22 22 34

   * - Level
     - Base revision
     - Final revision, target
     - Final revision, measured netlist
   * - ``cwa_bank``
     - 50%
     - 54%
     - 51.31% (51.24% before the SRAM clock gates)
   * - ``cwa_codec``
     - 50%
     - 51%
     - 49.80%

The final targets come from the estimate that the drop adds about 8% of
logic. The measured final netlist is the planned size corrected from that
estimate. It adds 2.3% of cell area to the bank, because the forwarding bus
is driven from the bank's ``ev_`` output flops, and nothing to the codec,
whose RTL the drop leaves as it is. The targets stay as they are, and the
outlines too. No logic is added to reach them, so the final revision's
utilization check fails and stands in ``signoff/pending``.

.. list-table:: Placement in the top, die coordinates
   :header-rows: 1
   :widths: 46 14 40

   * - Instance
     - Orientation
     - Lower left corner (um)
   * - ``u_bank0``
     - R0
     - 2.16, 142.02
   * - ``u_bank1``
     - R0
     - 132.48, 142.02
   * - ``u_bank2``
     - MX
     - 2.16, 2.16
   * - ``u_bank3``
     - MX
     - 132.48, 2.16
   * - ``u_codec``
     - R0
     - 262.788, 29.952
   * - ``u_backend.u_meta_cache.u_tag_ram.u_macro`` (``fakeram7_256x32``)
     - MY
     - 262.788, 159.792
   * - ``u_backend.u_meta_cache.u_data_ram.u_macro`` (``fakeram_256x64``)
     - MY
     - 279.548, 159.792

The spine runs from y = 62.10 um to 142.02 um (79.92 um, 296 rows). The codec
is centred on the spine as far as the metadata SRAMs above it allow. The
SRAMs stand flush with the north edge of the core, mirrored so that their M4
pins face east, with an 8.4 um channel for the tag SRAM's pins between them.

A bank's signal pins are on the long edge that faces the spine, on M3 and M5,
with its clock pin at the middle of that edge. Its nine SRAMs stand in one
row along the far edge, mirrored in pairs so that two share an 8.4 um pin
channel. Its logic fills the strip between the SRAM row and the spine. The
codec's line and fill pins are on its west edge, each line bit beside its
fill bit, and its sector and metadata pins on its east edge, on M4 and M6.
The codec's M6 pins stay outside its M6 band.

Channels between partitions, bank to bank and bank to codec, are 12 um. The
spine is 79.92 um tall, set by the buses it carries (write broadcast, fill
broadcast, eviction stream, probe return). The eviction
stream and the probe return are both reduced 2:1 within each pair, so only
one of each crosses between the pairs. The spine is sized for the final
revision's buses, because synthesis removes the base revision's tied-low
return and global routing then cannot show its demand. The metadata SRAMs,
the metadata controller and the AXI4 master fill the column east of the banks
around the codec. The input stage and the probe return's output stage sit at
the spine's west end.

.. list-table:: Top pin sides
   :header-rows: 1
   :widths: 12 48 16 24

   * - Edge
     - Ports
     - Layers
     - Span
   * - west
     - ``cw_``, ``cr_``, ``fwd_``
     - M4, M6
     - the spine's height
   * - east
     - ``m_axi_``
     - M4, M6
     - from the codec's south edge to the north edge of the core
   * - north
     - ``ahb_``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - M5, M7 (M7 over a partition)
     - the whole edge

On the west edge the byte lanes of ``cw_data`` and ``fwd_data`` run from
south to north, followed by the addresses and handshakes. The outputs ANDed
with ``core_rst_n`` (``cw_ready``, ``cr_ready``, the AXI valids,
``m_axi_bready`` and ``m_axi_rready``) stand at the north end of their edge,
nearest the ``rst_n`` pin. On the north edge ``clk``, ``scan_en`` and
``test_mode`` come in over the channel between the bank columns and
``rst_n`` over the channel east of the banks. A partition's scan pins stand
above the partition pins they join, the top's own chains are spread over the
width, and the AHB-Lite ports, ``hclk``, ``hresetn`` and the ``hclk`` chain
are above the column east of the metadata SRAMs.

Partitions route on M1 to M6. A third of each bank's M6 tracks, as a band
along its spine edge, carries none of the bank's own signals and is left to
the top's buses. The codec's band runs through its middle, at the spine's
height, where the top's buses cross it. A band along its west edge would cut
every horizontal M6 strap off the codec's west third. The partition
abstracts close M1 to M6 over each partition except the band. The top routes
signals on M1 to M7, and M8 and M9 carry power only.


Sizes and margins
=================

Entry reserve
-------------

``in_stop`` captured at the end of cycle c is seen by the top's issue logic
in cycle c+1, which then issues no write to that bank. Two writes can still
arrive after the allocation of cycle c, the one in the bank input register
and the one in the steer register. Each repeater stage that layout adds on
the write path holds one more write, and up to two such stages are allowed by
the write bound. The reserve is therefore 2 + 2 = 4 entries. Without repeater
stages a bank stops at 12 allocated entries and at most 14 are ever in use.

Write bound
-----------

The write path captures in the byte-valid SRAM 5 cycles after the top's input
register (cycles 1 to 5 of the write path table). The limit is 7, leaving 2
cycles for repeater stages in the spine. An added stage also adds one entry
of reserve, as above.

Assertions in the RTL check the bound in every simulation. In ``cwa_bank``,
``write_reaches_valid_row`` requires a write taken by the bank input register
to write its line's byte-valid row exactly 3 edges later,
``write_apart_from_fill`` requires that no fill takes that edge, and
``valid_row_only_from_write`` requires every byte-valid write that is not a
fill to come from such a write. In ``cwa_top``, ``write_within_top_share``
requires the bank input register to take a write at most 4 edges after the
top's input register took it. A cycle in a skid entry is not counted while the
write's bank is stopped by ``in_stop`` or by a fill line in the first fill
stage, or while an older operation takes the one issue slot, because the bound
is stated for a write that nothing contends with. Every cycle after issue
counts, so a repeater stage is charged in full. ``write_arrives_after_issue``
keeps the count in step: no write reaches a bank without having issued. A
repeater stage added to the write broadcast alone moves writes into the cycle
of fill lines, which ``write_apart_from_fill`` reports, so the fill broadcast
needs the same stage.

Block rate
----------

A block leaves the codec no faster than the slowest of three stages.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Cycles a block
     - At 16 lanes
   * - eviction stream (4 lines, one grant per 4 cycles)
     - 4
     - 4
   * - encoder (L words a cycle)
     - 64/L
     - 4
   * - packer and W channel (one sector a cycle)
     - sectors
     - 4 at 2:1, 8 raw

A 2:1 stream alternates 3- and 5-sector blocks, 4 sectors a block on average.
At 16 lanes a block therefore retires every 4 cycles at 2:1 and every 8 when
raw. At L lanes the 2:1 rate is 64/L cycles a block and the raw rate stays at
8 down to 8 lanes.

Beyond the 1 MiB that the metadata cache covers, each dirty row that a new
row replaces costs one W beat, which brings the 2:1 stream to 4 x 65/64 =
4.0625 cycles a block at 16 lanes (interface.rst, Throughput). The long
stream of the workload run (4,232 blocks) starts with a dirty row in every
set. In the sign-off bench check at commit 91f19c1 it wrote back 265 rows
and measured ``block_cycles_2to1_long`` = 4.062 (4.0622 unrounded), within
the stated cost.

The arbiter grants a bank only against a free codec block buffer. The credit
loop runs from a buffer's release (``ln_free``) through the arbiter's grant
register, the bank's grant register, the SRAM read and ``ev_`` flops and the
two stream registers to the codec's input register, six cycles before the
next block's first line arrives and nine before its last. With two buffers a
block every 4 cycles cannot be reached at 2:1 (6.0 cycles in the codec's own
measurement), and four reach 4.0 (runs/002_codec_buffers.rst). The codec
therefore has four block buffers and the arbiter starts with four credits.

Bank pins
---------

Counting the bank port list gives 2,435 pins: 611 on ``in_``, 615 on
``ev_``, 583 on ``fill_``, 578 on ``fwd_``, 5 on ``ret_``, 23 on ``cfg_``
and ``sts_``, and 20 for clock, reset and scan. Placed on every second track
of M3 (36 nm pitch) and M5 (48 nm pitch), they need a long edge of at least
2,435 / (1/0.072 + 1/0.096) = 100 um. The 118 um edge gives about 2,870
sites, so about 15% of them stay free. The codec's west edge carries 1,203
pins (``ln_`` and ``fill_``) and needs at least 66 um on M4 (48 nm pitch)
and M6 (64 nm pitch) by the same rule. Its 129 um edge meets this although
the M6 band closes a third of it to M6 pins.

Spine and M6 band
-----------------

In the final revision about 2,400 nets cross between the pairs: the write
broadcast (about 611), the fill broadcast (about 585), one eviction stream
(about 614), one probe return (578) and a few control nets. The 79.92 um
spine has 1,665 M4 and 1,248 M6 tracks, of which about three quarters are
routable after power straps, pin access and the spine's own logic, about
2,200. The band of a 59.94 um bank is 20.4 um wide, 318 of its 936 M6
tracks. The bands of the banks above and below the spine add
about 640, which gives about 2,800 tracks for 2,400 nets. Without the 2:1
return per pair, a second return would cross and the demand would be about
3,000.

Bank outline
------------

The bank's first synthesis gives 2,356 um² of cells after scan replacement
and about 50 um² of taps. At 50% they need about 4,800 um², and the nine
SRAMs (8.36 x 28 um each) add 2,107 um², so the core is about 6,900 um². At
about 2:1 that is a core of 117.234 x 58.86 um and, with a 0.54 um margin,
an outline of 118.314 x 59.94 um. The nine SRAMs and their five 8.4 um pin
channels fill the far edge, and the logic strip below them is about 30 um
tall. Each SRAM has 142 signal inputs, and at about five hold buffers an
input at every corner the row needs up to about 6,400 buffers (about
370 um² of ``HB1xp67`` cells), which the strip keeps room for near the pins.
The 8% more logic of the final revision raises 50% to 54%. The placed bank is
recorded in runs/003_bank_placement.rst.

Codec outline
-------------

The codec's first synthesis gives 7,054 um² of cells, 1,027 um² more once
the flops have their scan equivalents, and 62 um² of taps. At 50% they need
about 16,300 um², a square core of 128 um, and with a 0.54 um margin the
outline is 128.952 x 129.06 um. The placed codec is recorded in
runs/004_codec_placement.rst.

Die
---

The core height is two bank rows of 59.94 um and the 79.92 um spine,
199.8 um in all. The core width is two bank columns of 118.314 um, two 12 um
channels, the 128.952 um codec and a 14 um column east of the codec for the
AXI4 port, each rounded up to whole sites, 403.704 um in all. The margin of
2.16 um is a whole number of rows, sites and M3 and M5 pitches, so that the
banks' pins land on tracks. The die is therefore 408.024 x 204.12 um. The
placed top is recorded in runs/005_top_placement.rst.


Power
=====

Each partition has M1 rails and M5 and M6 straps, with its supply pins on
M6. M5 straps cross the SRAMs' M4 supply pins and M6 straps cross the SRAM
row. The M6 straps run along the rows above and below a partition's M6 band
at full length, and the M5 straps pass under the band. The codec's band
crosses its middle, so its M5 straps are wider than the bank's. The bank's
M5 straps were widened from 0.12 um after its first routed drop of 1.24%
(runs/012_signoff_runs.rst), and it got M2 rails over its M1 rails after
1.19%: the register files' clock drivers stand at the ends of the rows
between the files, where the nearest M5 strap lies in the files' halo and
takes no vias (runs/014_closure.rst). The top has M1 and M2 rails, M5 and
M6 straps over its own rows, M7 straps that cross everything and join the
partitions' M6 supply pins, and an M8 and M9 mesh whose M9 straps are its
supply pins.

Sign-off draws a partition's current from its supply pins at the
partition's centre line. Each partition therefore has an M7 grid of its own
in the top: a pair of 0.288 um straps astride the centre line (VDD west,
VSS east, 0.208 um off the line) repeated at the core's M7 pitch, and two
0.544 um straps of each net beside the pair (M7 is at most 0.544 um wide).
The core's M7 and M9 pitches are the distance between the two bank
columns' centres divided by 24 and by 12, so that the core's pairs straddle
the centre of every bank too, and M8 crosses every 1.62 um.

.. list-table:: Power straps, width at pitch
   :header-rows: 1
   :widths: 16 22 22 40

   * - Level
     - M5
     - M6
     - Above
   * - ``cwa_bank``
     - 0.312 um at 2.7 um
     - 0.288 um at 5.4 um
     -
   * - ``cwa_codec``
     - 0.408 um at 2.7 um
     - 0.288 um at 5.4 um
     -
   * - ``cwa_top``
     - 0.12 um at 5.4 um, and 0.408 um at 1.62 um over the metadata memories
     - 0.288 um at 10.8 um
     - M7 pairs of 0.544 um at 5.424 um, 0.128 um apart, over the top's
       rows; over each partition pairs of 0.288 um at 5.424 um and two
       0.544 um straps of each net beside the centre pair; M8 0.6 um at
       3.24 um; M9 pairs of 1.6 um at 10.848 um, 1.0 um apart

Static IR drop is limited to 3% per rail. The drops of the two levels add,
so the limit is split as 2% for the top (its M9 supply pins to the
partitions' supply pins) and 1% inside each partition (supply pins to
cells).

.. list-table:: SRAM power for IR analysis
   :header-rows: 1
   :widths: 30 20 20 30

   * - Macro
     - Power
     - Count
     - Total
   * - ``fakeregfile_64x64``
     - 3 mW
     - 9 per bank
     - 27 mW per bank
   * - ``fakeram_256x64``
     - 5 mW
     - 1 in the top
     - 5 mW
   * - ``fakeram7_256x32``
     - 4 mW
     - 1 in the top
     - 4 mW

The power on the workload (bench run ``test=workload``, mode ``func`` at
TT) is budgeted as below. The design's figure is the top's own cells with
four banks and the codec, each counted at its own sign-off run. Every SRAM
figure rests on the macros' abstract Liberty, so these are estimates.

.. list-table:: Power budget on the workload at TT
   :header-rows: 1

   * - Figure
     - Base revision
     - Final revision
   * - design
     - at most 215 mW
     - at most 219 mW
   * - each bank
     - at most 41.5 mW
     - at most 41.5 mW

Before the SRAM clock gates the design took 397.9 mW in the base revision,
of which 183.8 mW fell at the banks' SRAM clock pins on edges whose port was
neither read nor written (runs/025_power_breakdown.rst).


Clock tree
==========

``clk`` enters on the north edge over the channel between the two bank
columns. The tree builder builds the top's register tree from there, and
each partition's clock pin is then fed from the point of that tree whose
arrival, plus the partition's own insertion delay, comes closest to the
top's mean register arrival. SRAM clock pins are taken off the macro tree
and hung on the register tree in the same way, so that they are balanced
with the registers that drive and sample them.

The top's insertion delay follows from the codec. The codec's registers sit
356 ps behind its clock pin at SS, and the shortest feed from the north pin
to that pin, one buffer over about 200 um, takes 170 ps. The top's registers
are balanced to the codec's, so their insertion delay at SS is at least
526 ps. The banks' registers sit 219 ps behind their pins.

.. list-table::
   :header-rows: 1

   * - Clock tree figure, SS
     - Target
     - Derivation
   * - top register insertion delay
     - 526 ps or more, mean
     - codec insertion delay 356 ps plus the shortest feed to its pin,
       170 ps
   * - skew over the top's registers
     - at most 60 ps
     - 30 ps for the tree builder's own tree, the rest for routing and for
       the trees below the clock gates
   * - partition registers against the top's mean
     - within the same 60 ps
     - partition pin fed from the tree at the arrival closest to the mean
       less the partition's insertion delay

A trunk drawn from the floorplan was built and measured, and the tree
builder's tree was kept, because the trunk's regions drifted apart between
the slow and the fast corner (runs/017_top_clock_tree.rst).

Clock gates are inferred by synthesis, with their test enable on
``scan_en``. ``hclk`` drives only the AHB-Lite registers and the fabric side
of the two crossings, which are placed near its north pin.

After routing, the top's tree is levelled on the extracted wires. Every leaf
of ``clk`` whose registers lead the registers' mean by more than 10 ps gets
at most four delay buffers in front of its driver, one at a time, each timed in every
size from ``BUFx2`` to ``BUFx12`` and kept in the size that brings the leaf
nearest the mean, or taken out where every size would leave it further off;
the clock gates and these buffers are kept from later resizing.
The tree builder's own wire model placed whole leaves 40 ps and more ahead
of the rest once routed, and setup repair resized the clock gates after the
tree was balanced (runs/029_top_clock_skew.rst).

SRAM clock gates
----------------

Each SRAM clock pin is gated by its own port's enable, because the macros
draw their clock-pin energy on every edge whatever their enables
(1.345 pJ at ``rclk`` and at ``wclk`` of ``fakeregfile_64x64``), while a
bank reads and writes its files in about 16% of cycles. The macros' own
enables stay wired, so an edge that the test enable lets through does
nothing.

.. list-table::
   :header-rows: 1
   :widths: 24 22 30 24

   * - Gate
     - Clock pin
     - Enable
     - Count
   * - ``cwa_rf64x64.u_read_gate``
     - ``rclk``
     - ``read_enable``: ``ev_grant_q | read_busy_q``, and in the final
       revision also the forwarding read
     - 9 a bank
   * - ``cwa_rf64x64.u_write_gate``
     - ``wclk``
     - ``write_enable``, the write stage's register
     - 9 a bank
   * - ``cwa_ram256x64.u_gate``
     - ``clk``
     - ``data_enable_q``
     - 1 at the top
   * - ``cwa_ram256x32.u_gate``
     - ``clk``
     - ``tag_enable_q``
     - 1 at the top

Every enable is a register or an OR of registers, so it meets the gate's
setup with hundreds of picoseconds to spare (P6 of doc/design_review.rst).
A macro clock pin loads 25 fF, which the x1 gate drives with over 300 ps of
slew at SS. The tree stage therefore swaps these gates to
``ICGx8DC_ASAP7_75t_R`` and stands each beside its pin, so no buffer follows
the gate.

The tree is balanced at the macro pin, not at the gate's input. Before the
tree is built, the gates' clock pins leave the clock net, and the net from
each gate to its pin stays as it is. Once the tree stands, each file gets a
driver at its pins that clocks its two gates, and the drivers of a level
hang on one trunk buffer. The trunk's feed is the level of the tree whose
arrival at the macro pins comes closest to the registers' mean less the
level's lead: 35 ps in the bank and none at the top. The bank leads because
a file's 50 ps of hold and 8 ps of uncertainty exceed a write path's clock to
output and one gate, while the writes into the files have over 200 ps of
setup to spare at SS. At the top the SRAM pins' gates are levelled after
routing with the other leaves.

In ``shift`` mode ``scan_en`` opens every gate. The flow's constraints
leave ``scan_en`` free, so shift timing reaches the macros through the same
tree as in ``func``.


Scan
====

Every flop has a scan equivalent. Chains hold about 500 flops each, are
stitched by location inside each level, never mix clocks, and never end on a
synchronizer's first stage, so that the scan output's wire does not load a
node that can be metastable. The top has 82 scan inputs and 82 scan
outputs.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Level
     - Chains
     - Top ``scan_in`` and ``scan_out`` bits
   * - ``u_bank0`` to ``u_bank3``
     - 8 each
     - bank k on bits 8k+7 to 8k
   * - ``u_codec``
     - 28
     - [59:32]
   * - ``cwa_top`` own
     - 22 (21 on ``clk``, 1 on ``hclk``)
     - [81:60], bit 81 the ``hclk`` chain

The codec's chains run across it in stripes, out and back, so that both ends
of every chain lie on its east edge.


Cell mix
========

SLVT cells are limited to 35% of the cells at every level, and LVT cells are
not limited.


Final RTL drop
==============

The final revision stops draining a block when a probe hits it. It returns
the buffered line and its byte-valid mask on ``fwd_data`` and ``fwd_mask``
instead, read through the bank's SRAM read port and brought to the west edge
through the probe return. This 576-bit bus is already in the pin lists of the
top and the bank, tied low, so pins and outlines do not change. The drop was
estimated at about 8% more logic, mostly in the banks and the return path,
which the final utilization targets of 54% (bank) and 51% (codec) allow for.
The measured netlist needs less: 2.3% more cell area in the bank and none in
the codec, which start at 51.31% and 49.80% (Floorplan, with the SRAM
clock gates of release 1.1). The drop is built from the frozen base
database with its RTL change applied as a patch (``eco/final/``), and
``make final-sources`` assembles the patched sources in ``build/final/``.
The patch leaves the codec's RTL as it is, so the final revision's codec is
the base revision's, and its rebuilt layout is the same byte for byte.

Everything in this section applies to the final revision only. Elsewhere
this document describes the base revision, whose Probe and Eviction sections
stay as they are. What the ports show in the final revision is given in
interface.rst (Forwarding response, final revision).

Forwarding read
---------------

A probe names one line, the block ``cr_addr[39:8]`` and the line
``cr_addr[7:6]`` in it. The bank looks the block up as in the base revision,
but a hit sets no drain flag, and the block's open entry stays open and goes
on merging writes. The answer of a hit carries the probed line of the
block's open entry, read through the nine SRAM read ports and masked in the
same way as a stream line. ``fwd_mask`` is the line's byte-valid row when the
line's captured written flag is set and 0 otherwise, and every byte of
``fwd_data`` whose mask bit is 0 is 0.

.. list-table:: Answer by the state of the block at the lookup
   :header-rows: 1
   :widths: 34 22 44

   * - Entries of the block
     - Wait
     - ``fwd_hit``, ``fwd_data`` and ``fwd_mask``
   * - none
     - no
     - 0, with data and mask 0 (miss)
   * - open entry only
     - no
     - 1, the line of the open entry
   * - in-flight entry only (QUEUED, STREAM or WAIT, a fill included)
     - until it retires
     - 1, the line of the open entry that the retire finds (one opened
       after the probe), or mask 0 when there is none
   * - in-flight entry and an open entry held on it
     - until the in-flight entry retires
     - 1, the line of the open entry at the retire
   * - open entry that is the eviction victim of the lookup cycle
     - until it retires
     - as for an in-flight entry only

A fill writes only an in-flight entry, so fill bytes never reach
``fwd_data``. The probe waits for the filled copy to retire, and memory then
holds those bytes. A hit causes no eviction, no fill and no code update.

Lookup and wait
---------------

The lookup takes place in the match stage, in the cycle after the bank input
register took the probe. It records only the block's in-flight entries for
the wait: the entries that are QUEUED, STREAM or WAIT at the start of the
cycle and the victim of that cycle's eviction decision, less the entry whose
retire takes effect in that cycle. A block has at most one in-flight entry,
so the wait is for one entry at most.

With nothing recorded, the lookup takes the block's open entry for the read
at once. With an entry recorded, the bank waits, and in the cycle in which
that entry's retire takes effect it takes the block's open entry instead.
That is the entry held on the retiring one, because an entry opened while a
copy of its block is in flight is held on that copy. An entry that a write
allocates in the cycle of the retire is not held (Retire) and is not taken.
When no open entry is taken, the answer is a hit with ``fwd_mask`` = 0. The
bank therefore never reads an entry that has retired, and only an open entry
under its forward hold (see Eviction hold) is read.

The cycle of the lookup, or of the retire that ends the wait, is the capture
cycle. In it the bank captures the written flag of the probed line in the
entry taken, from the entry state at the start of the cycle, and the flag
masks the read. A write that merges into the entry in the capture cycle is
not counted in the flag. Capturing the flag later would let a flag set by a
write accepted after the probe unmask a valid row that the write has not
written yet. A row of a reused entry still holds the old block's bits, so
the answer would carry them (doc/design_review.rst, Final revision, F1).

Read slot
---------

Let edge c be the edge that ends the capture cycle. The read is taken on the
first edge from c+2 on at which the read port is not taken by a stream and
the SRAM write register does not hold the probed row. For the lookup, c+2 is
three edges after the bank input register took the probe. Every write
matched before the capture cycle is in the SRAMs by edge c+1. A write that
merges in the capture cycle is captured by the SRAMs at c+2 at the earliest,
and the read skips that edge when it writes the probed row, because a read
and a write of one row in one cycle are never issued.

``ev_req`` loads 0 while a probe is in the bank input register, and from the
capture cycle of a hit until its read. A grant that was on its way earlier
still streams, and its four reads end by edge c+5. Without a write to the
probed row on the candidate edges, the read is therefore taken between c+2
and c+6. Every write to the probed row whose SRAM write falls on a candidate
edge moves the read one edge later.

A write accepted after the probe that reaches the SRAMs before the read is
part of the answer when the captured flag is set, because the read returns
the row as it stands then. The answer is therefore the line at one moment
between the probe and its read, and it holds every write accepted before the
probe. With no stream and no wait, the read is at c+2, before any later write
lands, and the answer holds exactly the writes accepted before the probe.

Eviction hold
-------------

Each entry has a forward hold flag. The capture cycle sets it on the entry
taken for the read, and a held entry is not eligible as a victim under any
trigger, so the eviction picks another victim. The timeout's idle counter
goes on counting, and an entry whose timeout passed during the hold is
evicted as soon as the hold ends.

The hold lasts while the probe is outstanding and for 64 cycles after its
answer has left the top. The input stage notes the answer when ``fwd_valid``
is 1 and, in the next cycle, issues a probe close to the probed bank ahead of
every other operation. A close is an operation with ``in_probe`` = 1 and
``in_strb[0]`` = 1, and a probe itself carries ``in_strb[0]`` = 0. The next
probe can be accepted at that cycle's end at the earliest, so the close
always reaches the bank first. The close needs no entry and is not held by
``in_stop`` or a fill line. A close taken by the bank input register starts a
64-cycle counter, and when it expires every forward hold flag of the bank is
cleared, except the one set by a probe whose close has not yet arrived. A later close
restarts the counter. A probe answered with a miss or with ``fwd_mask`` = 0
holds no entry, and its close only restarts the counter.

A bank on its own cannot see the top's answer, which waits for the probed
block's metadata row to be clean in memory for as long as a metadata
write-back takes. A counter started by the bank's own answer would end the
hold before a slow write-back had finished (doc/design_review.rst, Final
revision, F2).

Answer path
-----------

The bank drives ``fwd_data`` and ``fwd_mask`` from its ``ev_data`` and
``ev_mask`` flops, so the bank needs no flops of its own for the line. The
read slot's data stage loads those two sets of flops one cycle after the read
and sets ``fwd_valid`` and ``fwd_hit`` with them. ``ev_valid``, ``ev_entry``,
``ev_line`` and ``ev_block`` are not loaded. A stream and a forwarding read
never use the read port in the same cycle, so they never load these flops in
the same cycle. When no open entry was taken, the hit still takes a read slot
with its captured flag clear, which loads zeros. A miss is answered in the
cycle after the lookup, as in the base revision, without a read, and the
bank's ``fwd_data`` and ``fwd_mask`` then mean nothing.

In the top, each pair's 2:1 register on the probe return also takes the
576-bit line when a bank of the pair answers a hit, and loads zero for a
miss. It keeps the line until the pair's next answer, because only one probe
is outstanding. ``fwd_valid`` and ``fwd_hit`` go on through the register
between the pairs and the wait for ``clean_done`` as in the base revision.
The line's last 2:1 stands at the spine's west end and feeds the port flops
directly, so only one 576-bit return crosses between the pairs. The port
flops of ``fwd_data`` and ``fwd_mask`` load the selected line in the cycle in
which ``fwd_valid``'s flop loads 1 and ``fwd_hit``'s loads 1, and load zero
in the next cycle. Their synchronous reset on ``core_rst_n`` clears them at
the first edge of a core reset. They are clocked through a
``cwa_clock_gate`` that is open in reset, in the answer's cycle and while
``fwd_valid`` is 1, so they hold zero in every other cycle without loading
it. An enable on the answer alone would keep the line while ``fwd_valid`` is
0. The pair registers' enable is the banks' ``fwd_valid``, pins of
partitions that synthesis reads as black boxes without timing, so synthesis
keeps their load multiplexers and they have no gate
(runs/030_return_gating.rst). The bank's ``ev_`` flops keep their
contents after a reset, so the top must never pass the bank's line on
outside an answer (doc/design_review.rst, Final revision, F5).

.. list-table:: Timing of a hit with no wait, a free read port and a clean metadata row
   :header-rows: 1
   :widths: 10 16 74

   * - Edge
     - Place
     - Register that captures at the edge
   * - 0
     - top, west
     - input register takes the probe
   * - 1
     - spine
     - steer register
   * - 2
     - bank
     - bank input register
   * - 3 (c)
     - bank
     - lookup: forward hold, captured written flag, entry to read, ``ev_req``
       at 0 (a miss loads ``fwd_valid`` here)
   * - 5 (c+2)
     - bank
     - SRAM read of the line, at the earliest
   * - 6
     - bank
     - ``ev_data``, ``ev_mask``, ``fwd_valid`` and ``fwd_hit``
   * - 7
     - spine
     - the pair's return register
   * - 8
     - spine
     - register between the pairs, clean request to the metadata cache
   * - 13
     - top, west
     - port flops, ``fwd_valid`` at 1 at edge 14

A hit thus answers 3 edges after a miss under the same conditions. A stream
in the read slot adds up to 4 edges, and a wait adds the time to the retire.
The metadata cache's clean step adds the same time as in the base revision.

Bank ports in the final revision
--------------------------------

The bank keeps its pins. Only these ports change their meaning.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Width
     - Dir
     - Description in the final revision
   * - ``in_strb``
     - 64
     - in
     - byte strobe of a write; for a probe, bit 0 is 1 on a probe close
   * - ``ev_data``, ``ev_mask``
     - 512, 64
     - out
     - also loaded by a forwarding read, with ``ev_valid`` at 0
   * - ``fwd_valid``
     - 1
     - out
     - probe answer, one-cycle pulse, with a hit's line on ``fwd_data``
       and ``fwd_mask`` in the same cycle
   * - ``fwd_data``
     - 512
     - out
     - forwarded line, the ``ev_data`` flops, meaningful only with
       ``fwd_valid`` and ``fwd_hit`` both 1
   * - ``fwd_mask``
     - 64
     - out
     - forwarded byte-valid mask, the ``ev_mask`` flops, meaningful only
       with ``fwd_valid`` and ``fwd_hit`` both 1
   * - ``sts_busy``
     - 1
     - out
     - registered, an entry allocated, a probe waiting or a forwarding read
       not yet taken

.. list-table:: Bank state added in the final revision
   :header-rows: 1
   :widths: 30 12 58

   * - Register
     - Bits
     - Contents
   * - forward hold flags
     - 16
     - one per entry, set in the capture cycle on the entry taken
   * - hold counter
     - 7
     - cycles left of the 64 after the latest probe close
   * - probe register
     - 16 + 1
     - recorded in-flight entry (one-hot) and the waiting flag, as in the
       base revision but with in-flight entries only
   * - read request
     - 1 + 4 + 2 + 1
     - read pending, entry, line and captured written flag
   * - drain flags
     - 0
     - removed, no trigger 3

The protocol model of the forwarding read checks these rules cycle by cycle
(doc/protocol_models.rst, Forwarding model).


Source layout
=============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Directory
     - Contents
   * - ``rtl/``
     - ``cwa_pkg.sv`` with the shared widths and ``CODEC_LANES``
   * - ``rtl/bank/``, ``rtl/codec/``
     - ``cwa_bank`` and ``cwa_codec`` with their submodules
   * - ``rtl/top/``
     - ``cwa_top``, the front-end modules and ``cwa_backend`` with its
       submodules
   * - ``rtl/common/``
     - SRAM, synchronizer and reset synchronizer wrappers
   * - ``rtl/macros/``
     - behavioural SRAM models, for simulation only
   * - ``tb/``, ``model/``
     - top-level testbench and reference model
   * - ``model/protocol/``
     - Murphi protocol models
   * - ``constraints/``, ``flow/``
     - constraints by mode and the layout scripts
   * - ``tools/``
     - everything that is specific to one tool
   * - ``runs/``, ``signoff/``, ``designs/``
     - run records, sign-off configurations, design descriptions


Protocol models
===============

The ordering rules above are also model-checked in Murphi. The models are
in ``model/protocol/`` and are run by ``model/protocol/run.sh``. The final
revision's forwarding read has a model of its own, ``eco/final/forwarding.m``,
which ``make model`` runs as well (doc/protocol_models.rst, Forwarding
model).
