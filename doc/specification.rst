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
     - 14,000 own
     - one 256x64 data, one 256x32 tag
   * - ``cwa_bank``
     - ``u_bank0`` to ``u_bank3``
     - 16 block entries, block match, allocation, eviction, in-flight hold,
       fill merge, probe lookup
     - 19,000 each
     - nine 64x64 two-port
   * - ``cwa_codec``
     - ``u_codec``
     - block encoder, sector packer, sector unpacker and decoder
     - 20,000
     - none

This gives about 110,000 cells and 38 SRAMs. ``cwa_bank`` and ``cwa_codec``
are hardened partitions, and ``cwa_top`` is signed off with their abstracts.
The cell counts are first estimates that the first synthesis replaces.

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

The four banks are grouped in two pairs, one above the other across the
spine. Pair 0 is ``u_bank0`` and ``u_bank2`` at the west end, pair 1 is
``u_bank1`` and ``u_bank3`` at the east end, so the pair of a bank is bit 0
of its number (``cw_addr[8]``). Each pair has its own
steer register, its own 2:1 register on the eviction stream and its own 2:1
register on the probe return, all placed in the spine between the pair's two
banks.

Shared widths and the codec lane count are held in the package ``cwa_pkg``.
The lane count is ``CODEC_LANES`` (32-bit words examined per cycle), 16 at
the first synthesis and allowed from 8 to 16. Changing the one line that sets
it is the only edit needed to change the lane count. Hardened blocks are
instantiated without parameter overrides, so the codec takes the value from
the package.

SRAMs are used only through wrappers (``cwa_rf64x64`` for
``fakeregfile_64x64``, ``cwa_ram256x64`` for ``fakeram_256x64`` and
``cwa_ram256x32`` for ``fakeram7_256x32``). Synchronizers are used only
through ``cwa_sync`` (two-flop data synchronizer) and ``cwa_reset_sync``
(asynchronous assertion, release after two clock edges). Clock gates are
inferred by synthesis, and the RTL contains no clock-gate cell.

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

* A write can issue when its bank's ``in_stop`` is low.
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
QUEUED or STREAM, the bank evicts its oldest eligible open entry, so a high
threshold cannot deadlock the bank. An RTL assertion checks that every write
finds a free entry.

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
     - oldest eligible entry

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

Probe
-----

A probe in the bank input register looks up every entry that is not FREE and
whose block tag matches. With no match the bank pulses ``fwd_valid`` with
``fwd_hit`` = 0 in the next cycle. With a match the probe register records
the set of matching entries (16 bits) and every matching OPEN entry gets its
drain flag. When every recorded entry has retired the bank pulses
``fwd_valid`` with ``fwd_hit`` = 1. An entry opened for the block after the
probe is not waited for. Only one probe is outstanding in the whole design.
``fwd_data`` and ``fwd_mask`` are tied low in the base revision.

``sts_busy`` is registered and is high while any entry is allocated or a
probe waits.


Eviction arbiter and stream path
================================

The arbiter grants round-robin among the banks that raise ``ev_req``, and
only when the codec has a free block buffer. Credits start at 2, the number
of codec block buffers. A grant takes one and each ``ln_free`` pulse returns
one. ``ev_grant`` comes from a flop. At most one grant is made every 4 cycles,
because the shared stream path carries one block in 4 cycles.

The stream runs from the bank's ``ev_`` flops to the 2:1 register of its
pair, then to a 2:1 register at the codec and into the codec's ``ln_`` input
flops. The top adds ``ln_bank`` and forms ``ln_block`` as
``{ev_block, bank}``, which is ``addr[39:8]``.

Decoded fill lines go from the codec to every bank through one register stage
in the spine, with ``fill_valid`` decoded per bank from ``fill_bank``. Retires
go from the back end's ``ret_`` flops to the bank named by ``ret_bank``
through a register. Probe answers return through the 2:1 register of the
pair, a 2:1 register at the west end and the top's output flops, and
``cr_ready`` rises again in the cycle after ``fwd_valid``.


Codec
=====

The codec encodes full blocks and fills partial ones. It has two block
buffers.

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

Full and partial blocks
-----------------------

A full block (all 256 mask bits set) is encoded and packed. The codec sends
its sectors on ``wsec_`` and one code update on ``meta_upd_``. A zero-coded
block sends only the code update, with ``meta_upd_write`` = 0.

A partial block is filled. The codec asks for the block's code on
``meta_req``. For a code with sectors it reads them with ``rsec_req``
(length sectors - 1) and decodes them. For code 1 the block is zero. It then
sends the four lines on ``fill_`` with ``fill_mask`` equal to the inverted
``ln_mask`` of each line, releases the buffer with ``ln_free`` and encodes
nothing. The bank streams the completed block again and the codec encodes it
then.

Each block's code update is sent no earlier than its first sector beat (the
same cycle is allowed), and updates leave in the order of their sector
bursts.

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

An update reads the set from both SRAMs and compares the tag. On a hit it
writes the modified row and sets the dirty bit. On a miss with a valid and
dirty set, the victim row is written back first (AXI ID 1, one beat). The new
row is then read (AXI ID 3, one beat), unless a write-back of that same row
is still outstanding, in which case the read waits for its B response. The
row is installed and the update applied. One write-back is outstanding at a
time.

A lookup for a fill takes the same path without changing the dirty bit, and
a miss installs the row clean. Only lookups read codes. A reserved code read
by a lookup is returned as code 0 and sets ``RESERVED_CODE``.

A metadata read that returns an error is never installed and its set stays
invalid. A waiting update is dropped, ``META_READ`` is set and the block
counts as code-done, so it retires. A waiting lookup returns code 0 and sets
``META_READ``. Lookups and updates never concern the same block at once,
because of the in-flight hold, so their order is free.


AXI4 master and registers
=========================

The AXI4 master has a 256-bit data bus, a 40-bit address and a 4-bit ID. Its
IDs, transfers, ordering and error handling are given in interface.rst
(AXI4 master). Sector bursts come from the codec through an 8-beat W buffer,
and the codec gets one ``wsec_credit`` per beat freed (credits start at 8).

The AHB-Lite registers live on ``hclk``. They hold the control bits, the
eviction threshold and timeout, ``META_BASE``, the status and error bits and
four event counters, all listed in interface.rst (Registers). The
configuration crosses to ``clk`` as a held snapshot with a four-phase request
and acknowledge, captured by the core only on the rising edge of its
synchronized request. The snapshot is ENABLE, DRAIN, THRESHOLD, TIMEOUT,
META_BASE and the error-clear mask. A register write marks a transfer
pending, and the next transfer sends the current values. Status crosses the
other way as a held snapshot of BUSY, the error bits and the four counters,
sent repeatedly with its own four-phase channel. Only request and acknowledge
bits pass through ``cwa_sync``, and the held data is captured under the
synchronized request, so no other signal crosses between the clocks.

``STATUS.BUSY`` is the OR of ``front_busy`` (every bank's ``sts_busy`` and
the front end's own occupancy) and the back end's activity (queue not empty,
AXI transactions outstanding).


Partition interfaces
====================

Every partition also has ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
``scan_in[7:0]`` and ``scan_out[7:0]``. The scan outputs are tied low in the
RTL, and the flow stitches the chains.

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

Boundary budgets
----------------

Because every partition port is a flop output or a flop input, each
partition path across the boundary is split at the pin. An input is budgeted
to arrive at about 25 to 35% of the period (top flop clock-to-output plus the
spine wire). An output must leave the partition with about 60 to 70% of the
period left for the top's wire and setup. The exact values are in each
partition's constraints and sign-off configuration.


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
the second ``clk`` rising edge after ``rst_n`` rises. Every flop of the top
uses synchronous reset on ``core_rst_n``, because scan flops have no
asynchronous reset. The synchronizer's own flops are the only exception.
Each partition gets its own registered copy of ``core_rst_n`` (one flop in
the top beside the partition) on its ``rst_n`` port and uses synchronous
reset on it. ``hresetn`` passes through its own ``cwa_reset_sync`` on
``hclk`` to give the fabric reset. A third ``cwa_reset_sync`` on ``hclk``
gives the fabric side its view of the core reset. In ``test_mode`` every
reset synchronizer passes its input straight through, so the tester controls
reset directly.

``cw_ready``, ``cr_ready`` and every AXI valid are ANDed with
``core_rst_n`` after their port flops, so they fall as soon as ``rst_n``
asserts and not one edge later. What a reset of one domain alone does at the
ports is given in interface.rst (Reset).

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

The top's spine runs west to east through the middle of the die and is the
top's own placement region. Each bank pair shares one segment of the spine,
so that its steer register and its 2:1 registers stand between its two banks.
Pair 0 is at the west end and pair 1 at the east end. ``u_bank0`` and
``u_bank1`` sit above the spine (R0), ``u_bank2`` and ``u_bank3`` below it,
mirrored (MX). The codec sits at the spine's east end, east of ``u_bank1``
and ``u_bank3``.

.. list-table:: Outlines, first estimates
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Outline
     - Note
   * - ``cwa_bank``
     - 136 x 68 um
     - about 2:1, corrected from the first synthesis
   * - ``cwa_codec``
     - 80 x 80 um
     - corrected from the first synthesis
   * - ``cwa_top``
     - 390 x 216 um
     - first cut, follows the partition outlines

Every outline is derived from the first synthesis (cells after scan
replacement) at the starting utilization, with room at the SRAM pins for hold
buffers. Utilization is the standard-cell area, taps included and fill
excluded, divided by the core area less the SRAMs.

.. list-table:: Starting utilization
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Base revision
     - Final revision
   * - ``cwa_bank``
     - 50%
     - 54%
   * - ``cwa_codec``
     - 50%
     - 51%

A bank's signal pins are on the long edge that faces the spine, on M3 and M5,
with its clock pin at the middle of that edge. Its nine SRAMs stand in one
row along the far edge, mirrored in pairs so that two share a pin channel.
Its logic fills the strip between the SRAM row and the spine. The codec's
line and fill pins are on its west edge and its sector and metadata pins on
its east edge, on M4 and M6.

Channels between partitions, bank to bank and bank to codec, are at most
12 um. The spine is about 80 um tall, set by the buses it carries (write
broadcast, fill broadcast, eviction stream, probe return). The eviction
stream and the probe return are both reduced 2:1 within each pair, so only
one of each crosses between the pairs. The spine is sized for the final
revision's buses, because synthesis removes the base revision's tied-low
return and global routing then cannot show its demand. The metadata SRAMs,
the metadata controller and the AXI4 master fill the column east of the banks
around the codec. The input stage and the probe return's output stage sit at
the spine's west end.

.. list-table:: Top pin sides
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Ports
   * - west
     - ``cw_``, ``cr_``, ``fwd_``
   * - east
     - ``m_axi_``
   * - north
     - ``ahb_``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``

Partitions route on M1 to M6. A third of each bank's M6 tracks, as a band
along its spine edge, carries none of the bank's own signals and is left to
the top's buses. The top routes signals on M1 to M7, and M8 and M9 carry
power only.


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
8 down to 8 lanes. Two block buffers let the encoder take one block while the
packer sends the previous one.

Bank pins
---------

Counting the bank port list gives 2,435 pins: 611 on ``in_``, 615 on
``ev_``, 583 on ``fill_``, 578 on ``fwd_``, 5 on ``ret_``, 23 on ``cfg_``
and ``sts_``, and 20 for clock, reset and scan. Placed on every second track
of M3 (36 nm pitch) and M5 (48 nm pitch), they need a long edge of at least
2,435 / (1/0.072 + 1/0.096) = 100 um. The 136 um edge gives about 3,300
sites, so about a quarter of them stay free. The codec's west edge carries
1,203 pins (``ln_`` and ``fill_``) and needs at least 66 um on M4 and M6 by
the same rule, which the 80 um edge meets.

Spine and M6 band
-----------------

In the final revision about 2,400 nets cross between the pairs: the write
broadcast (about 611), the fill broadcast (about 585), one eviction stream
(about 614), one probe return (578) and a few control nets. An 80 um spine
has 1,666 M4 and 1,250 M6 tracks, of which about three quarters are routable
after power straps, pin access and the spine's own logic, about 2,200. The
reserved band of a 68 um bank is a third of its 1,062 M6 tracks, 354 tracks
in about 23 um. The bands of the banks above and below the spine add about
700, which gives about 2,900 tracks for 2,400 nets. Without the 2:1 return
per pair, a second return would cross and the demand would be about 3,000.

Bank outline
------------

A 136 x 68 um bank has 9,248 um² of core, of which its nine SRAMs
(8.36 x 28 um each) take 2,107 um². At 50% the remaining 7,141 um² takes
about 3,570 um² of cells, about 0.19 um² per cell for 19,000 cells. The SRAM
row is 75 um long, leaving about 60 um of the far edge for the five pin
channels, and the logic strip is about 40 um tall. Each SRAM has 142 signal
inputs, and at about five hold buffers an input at every corner the row needs
up to about 6,400 buffers (about 370 um² of ``HB1xp67`` cells), which the
outline keeps room for near the pins. The 8% more logic of the final revision
raises 50% to 54%.

Die
---

The die is 2 x 68 um of banks plus the 80 um spine, 216 um tall. Its width is
two 136 um bank columns, two 12 um channels, the 80 um codec and about 14 um
east of the codec for the AXI4 port, 390 um in all. Both are first cut
values that follow the partition outlines.


Power
=====

Each partition has M1 rails and M5 and M6 straps, with its supply pins on
M6. M5 straps cross the SRAMs' M4 supply pins and M6 straps cross the SRAM
row. The top adds M7 straps and an M8 and M9 mesh, fed from bump sites on
M9 that sign-off uses as the power sources.

Static IR drop is limited to 3% per rail. The drops of the two levels add,
so the limit is split as 2% for the top (bumps to partition supply pins) and
1% inside each partition (supply pins to cells).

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


Clock tree
==========

``clk`` enters on the north edge over the channel between the two bank
columns, drops to the spine and runs as a trunk along it to each partition's
clock pin. SRAM clock pins are taken off the macro tree and hung on the
register tree, so that they are balanced with the registers that drive and
sample them. Clock gates are inferred by synthesis, with their test enable on
``scan_en``. ``hclk`` drives only the AHB-Lite registers and the fabric side
of the two crossings, which are placed near its north pin.


Scan
====

Every flop has a scan equivalent. Chains hold about 500 flops each, are
stitched by location inside each level, never mix clocks, and never end on a
synchronizer's first stage, so that the scan output's wire does not load a
node that can be metastable.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Level
     - Chains
     - Top ``scan_in`` and ``scan_out`` bits
   * - ``u_bank0`` to ``u_bank3``
     - 8 each
     - bank k on bits 8k+7 to 8k
   * - ``u_codec``
     - 8
     - [39:32]
   * - ``cwa_top`` own
     - 16 (15 on ``clk``, 1 on ``hclk``)
     - [55:40]


Cell mix
========

SLVT cells are limited to 35% of the cells at every level, and LVT cells are
not limited.


Final RTL drop
==============

The final revision stops draining a block when a probe hits it. It returns
the buffered line and its byte-valid mask on ``fwd_data`` and ``fwd_mask``
instead, read through the bank's SRAM read port and brought to the west edge
through the same 2:1 registers as the probe answer. This 576-bit bus is
already in the pin lists of the top and the bank, tied low, so pins and
outlines do not change. The drop adds about 8% logic, mostly in the banks and
the return path, which the final utilization targets allow for. The
forwarding read is the one read that can meet a write to the same
row in one cycle, and its outcome is defined with that drop. The drop is
built from the frozen base database with its RTL change applied as a patch.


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

The ordering rules above are model-checked in Murphi before the RTL is
written. What the models check, what they leave out and what they found are
in protocol_models.rst.
