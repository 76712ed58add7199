====================
Sinter-CWA interface
====================

Sinter-CWA has five interfaces. The cache controller writes lines on the
write channel and probes blocks on the read probe, and it gets the probe
answers on the forwarding response. Compressed blocks and metadata go to
memory through an AXI4 master port. Software programs and observes the block
through AHB-Lite registers. Every port except the AHB-Lite port and the test
ports is synchronous to ``clk``. The AHB-Lite port is synchronous to
``hclk``, which is asynchronous to ``clk``. Every port is registered next to
its pin, and a transfer completes on a rising clock edge.

This document is the reference for verification. The structure behind it is
described in specification.rst.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 8 58

   * - Name
     - Width
     - Dir
     - Clock
     - Description
   * - ``clk``
     - 1
     - in
     -
     - core clock, 888 ps
   * - ``hclk``
     - 1
     - in
     -
     - fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``rst_n``
     - 1
     - in
     -
     - core reset, active low, asserted asynchronously
   * - ``hresetn``
     - 1
     - in
     -
     - fabric reset, active low, asserted asynchronously
   * - ``cw_valid``
     - 1
     - in
     - ``clk``
     - write valid
   * - ``cw_ready``
     - 1
     - out
     - ``clk``
     - write ready
   * - ``cw_addr``
     - 40
     - in
     - ``clk``
     - byte address of the line, bits [5:0] ignored
   * - ``cw_data``
     - 512
     - in
     - ``clk``
     - line data, byte i on bits [8i+7:8i]
   * - ``cw_strb``
     - 64
     - in
     - ``clk``
     - byte strobe, bit i enables byte i
   * - ``cr_valid``
     - 1
     - in
     - ``clk``
     - probe valid
   * - ``cr_ready``
     - 1
     - out
     - ``clk``
     - probe ready
   * - ``cr_addr``
     - 40
     - in
     - ``clk``
     - probe address, bits [39:8] name the block, bits [7:0] ignored in
       the base revision
   * - ``fwd_valid``
     - 1
     - out
     - ``clk``
     - probe answer, one-cycle pulse
   * - ``fwd_hit``
     - 1
     - out
     - ``clk``
     - 1 when the probed block was buffered
   * - ``fwd_data``
     - 512
     - out
     - ``clk``
     - forwarded line, 0 in the base revision
   * - ``fwd_mask``
     - 64
     - out
     - ``clk``
     - forwarded byte-valid mask, 0 in the base revision
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - 1, 1
     - out, in
     - ``clk``
     - write address handshake
   * - ``m_axi_awid``
     - 4
     - out
     - ``clk``
     - write ID, 0 or 1
   * - ``m_axi_awaddr``
     - 40
     - out
     - ``clk``
     - write address
   * - ``m_axi_awlen``
     - 8
     - out
     - ``clk``
     - beats - 1, 0 to 7
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - 1, 1
     - out, in
     - ``clk``
     - write data handshake
   * - ``m_axi_wdata``
     - 256
     - out
     - ``clk``
     - write data
   * - ``m_axi_wstrb``
     - 32
     - out
     - ``clk``
     - write byte strobe
   * - ``m_axi_wlast``
     - 1
     - out
     - ``clk``
     - last beat of a burst
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - 1, 1
     - in, out
     - ``clk``
     - write response handshake
   * - ``m_axi_bid``
     - 4
     - in
     - ``clk``
     - write response ID
   * - ``m_axi_bresp``
     - 2
     - in
     - ``clk``
     - write response
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - 1, 1
     - out, in
     - ``clk``
     - read address handshake
   * - ``m_axi_arid``
     - 4
     - out
     - ``clk``
     - read ID, 2 or 3
   * - ``m_axi_araddr``
     - 40
     - out
     - ``clk``
     - read address
   * - ``m_axi_arlen``
     - 8
     - out
     - ``clk``
     - beats - 1, 0 to 7
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - 1, 1
     - in, out
     - ``clk``
     - read data handshake
   * - ``m_axi_rid``
     - 4
     - in
     - ``clk``
     - read data ID
   * - ``m_axi_rdata``
     - 256
     - in
     - ``clk``
     - read data
   * - ``m_axi_rresp``
     - 2
     - in
     - ``clk``
     - read response
   * - ``m_axi_rlast``
     - 1
     - in
     - ``clk``
     - last beat of a burst
   * - ``ahb_sel``
     - 1
     - in
     - ``hclk``
     - slave select (HSEL)
   * - ``ahb_addr``
     - 32
     - in
     - ``hclk``
     - address (HADDR), bits [7:0] decoded
   * - ``ahb_trans``
     - 2
     - in
     - ``hclk``
     - transfer type (HTRANS)
   * - ``ahb_write``
     - 1
     - in
     - ``hclk``
     - 1 for a write (HWRITE)
   * - ``ahb_size``
     - 3
     - in
     - ``hclk``
     - transfer size (HSIZE), 2 for a word
   * - ``ahb_burst``
     - 3
     - in
     - ``hclk``
     - burst type (HBURST), not used
   * - ``ahb_prot``
     - 4
     - in
     - ``hclk``
     - protection (HPROT), not used
   * - ``ahb_wdata``
     - 32
     - in
     - ``hclk``
     - write data (HWDATA)
   * - ``ahb_ready``
     - 1
     - in
     - ``hclk``
     - bus ready (HREADY)
   * - ``ahb_readyout``
     - 1
     - out
     - ``hclk``
     - slave ready (HREADYOUT)
   * - ``ahb_rdata``
     - 32
     - out
     - ``hclk``
     - read data (HRDATA)
   * - ``ahb_resp``
     - 1
     - out
     - ``hclk``
     - response (HRESP), 0 OKAY, 1 ERROR
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - 1
     - in
     -
     - test mode, bypasses the reset synchronizers, 0 in ``func``
   * - ``scan_in``
     - 82
     - in
     -
     - scan chain inputs, bit 81 on the ``hclk`` chain
   * - ``scan_out``
     - 82
     - out
     -
     - scan chain outputs, meaningful in ``shift`` only, bit 81 on the
       ``hclk`` chain

``ahb_burst`` and ``ahb_prot`` are not read. A burst is served as a sequence
of single transfers, and every register is open to every protection level.

.. list-table:: Port budgets in mode ``func``
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Input delay
     - Output delay
     - Edge
   * - ``cw_``, ``cr_``
     - 400 ps
     - 400 ps
     - west
   * - ``fwd_``
     -
     - 355 ps
     - west
   * - ``m_axi_``
     - 445 ps
     - 445 ps
     - east
   * - ``ahb_``
     - 1.0 ns
     - 1.0 ns
     - north

Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.
Clocks, resets and test ports are on the north edge.


Addresses
=========

``cw_addr`` and ``cr_addr`` are byte addresses. A line is 64 bytes and a
block is four lines (256 bytes).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Bits
     - Use
   * - block address
     - [39:8]
     - names the block, 32 bits
   * - bank
     - [9:8]
     - bank that buffers the block
   * - line
     - [7:6]
     - line in the block
   * - byte in line
     - [5:0]
     - ignored, the strobe selects bytes

The byte address of a block in memory is the block address followed by eight
zero bits.


Write channel
=============

A write transfers when ``cw_valid`` and ``cw_ready`` are both high at a
rising edge of ``clk``. ``cw_valid`` can fall again before the handshake.
Byte i of ``cw_data`` is written to byte i of the
line when ``cw_strb[i]`` is 1. A write with a strobe of zeros is accepted,
counted in ``WRITES`` and can open an entry, but it changes no byte.
``cw_ready`` comes from a flop and is high when the input stage can take a
write in the next cycle. It is low while ``CTRL.ENABLE`` is 0, while the
core is in reset and after a core reset until the core has taken its
configuration (see Reset).

Writes to one bank take effect in the order they were accepted, so for every
byte the later write wins. Writes to different banks have no order between
them. A write accepted at a rising edge reaches its bank's byte-valid SRAM 5
cycles later when it leaves the input stage in the next cycle. The limit is 7
cycles. A write waits longer only when its bank has stopped taking writes, a
fill line for its bank is on its way to the bank, an older operation to its
bank is waiting, or the input stage issues another operation in that cycle.

When a block is written to memory, each byte holds the value of the latest
write to it that merged into the evicted entry. A byte that no merged write
covered keeps the value that memory held for it before, read back and decoded
through a fill.


Read probe and forwarding response
==================================

A probe transfers when ``cr_valid`` and ``cr_ready`` are both high at a
rising edge of ``clk``. ``cr_valid`` can fall again before the handshake.
``cr_addr[39:8]`` names the block. ``cr_ready`` is low
from the cycle after a probe is accepted up to and including the cycle in
which its answer is on ``fwd_valid``, so one probe is outstanding at a time.
``cr_ready`` is also low while ``CTRL.ENABLE`` is 0, while the core is in
reset and after a core reset until the core has taken its configuration.

A probe is ordered after every write accepted before it or in the same cycle
as it. ``fwd_hit`` is 1 when the block had at least one entry in its bank
when the probe looked it up, either open or in flight to memory. That is the
case exactly when a write to the block accepted no later than the probe has
not yet retired.

* On a miss, ``fwd_valid`` pulses with ``fwd_hit`` = 0 once the lookup is
  done.
* On a hit, the block's open entry is evicted (drained), and ``fwd_valid``
  pulses with ``fwd_hit`` = 1 when every entry of the block that existed at
  the lookup has retired. Its sectors, if it has any, have then been
  acknowledged on B.

In both cases the answer also waits until the block's code is in memory.
When the metadata cache holds the block's row dirty, the row is written back
(ID 1) and the answer waits for its B response, as it does for a write-back
of that row that is already outstanding. A metadata write-back therefore
follows nearly every probe hit. A miss whose row needs no write-back, with
the metadata cache idle and no older write ahead of the probe, has
``fwd_valid`` at 1 at the 11th ``clk`` edge after the edge that accepted the
probe. Any other answer comes later, by the time the metadata cache needs to
finish its current operation and to write the row back. The write-back waits
for the sector writes of every block whose new code the cache holds (see
Ordering).

An entry that a later write opens for the block is not waited for. Memory can
then hold that entry's sectors under the block's older code when
``fwd_valid`` is 1. A later write that merges into the drained entry before its eviction decision is
written with it. A probe hit on a partial block causes a fill. ``fwd_data``
and ``fwd_mask`` are 0 in the base revision.


Forwarding response, final revision
===================================

This section applies to the final revision only. It replaces the previous
section's rules for a hit. The handshake, the one outstanding probe, the
order after earlier writes, ``fwd_hit`` and the miss are as given there.

A probe names one line, the block ``cr_addr[39:8]`` and the line
``cr_addr[7:6]``, and ``cr_addr[5:0]`` is ignored. A hit no longer drains
the block. It leaves the block buffered and open, causes no eviction, fill or
code update, and returns the line on ``fwd_data`` and ``fwd_mask`` together
with ``fwd_valid`` and ``fwd_hit`` = 1.

Answer
------

``fwd_mask[i]`` = 1 says that byte i of the line is buffered and given in
``fwd_data[8i+7:8i]``. Every byte whose mask bit is 0 is 0 in ``fwd_data``,
and the cache controller takes it from memory. Memory holds the rest of the
block consistently when ``fwd_valid`` is 1 (see Eviction hold), so the line
is the buffered bytes laid over the line as memory holds it.

.. list-table:: Answer of a probe
   :header-rows: 1
   :widths: 34 66

   * - The block when the probe looks it up
     - Answer
   * - not buffered
     - ``fwd_hit`` = 0, ``fwd_data`` and ``fwd_mask`` 0
   * - buffered, nothing of it on its way to memory
     - at once, the buffered bytes of the line, by the rule below
   * - on its way to memory (evicted, streaming, being filled), with or
       without newer writes buffered
     - once that copy has retired, the line of the newer buffered copy if
       there is one, else ``fwd_mask`` = 0
   * - evicted by a threshold, timeout or drain decision in the cycle of the
       lookup
     - as for a block on its way to memory

Number the writes to the block in the order accepted, and let k be the
number accepted no later than the probe (in the same cycle included). The
line laid over memory as above equals the line after the first j writes, for
one j that is at least k and no more than the writes accepted before
``fwd_valid``. ``fwd_mask`` is exactly the union of the strobes of those of
the j writes to the line that memory does not yet hold. Bytes accepted after
the probe can therefore be in the answer. The answer is exact (j = k) when the
probe's bank streams no block from the probe's acceptance to its answer and
nothing of the block was on its way to memory. When nothing of the block was
on its way to memory, a line that no buffered write had reached at the lookup
gives ``fwd_mask`` = 0, even if a later write reaches it before the read. A
write with a strobe of zeros counts as reaching its line, so a later write
can show in the answer of a line that such a write alone had reached. The rule
does not hold when a write after the probe opened a new copy of the block
that the answer did not read (see Eviction hold), because memory can then
hold that copy partly written.

Latency
-------

Counting from the edge that accepted the probe, with no older write ahead of
it, the metadata cache idle and the block's metadata row clean:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - ``fwd_valid`` at 1
   * - miss
     - 11th edge, as in the base revision
   * - hit, nothing on its way to memory, no block streamed by the bank
     - 14th edge
   * - hit, a block of the bank streaming when the probe arrives
     - 15th to 18th edge
   * - hit on a block on its way to memory
     - after that copy has retired, 11 edges or more after the edge at which
       the bank frees its entry

Each write to the probed line that reaches the bank's SRAMs on the edge on
which the read would be taken moves the answer one edge later. A stream of
such writes in consecutive cycles, after a stream of the bank, can hold the
answer for as long as it lasts. A dirty metadata row adds its write-back
(ID 1) and its B response, as in the base revision.

Eviction hold
-------------

From the lookup until at least the 64th ``clk`` edge after the edge at which
``fwd_valid`` is 1, the buffered copy that the answer read is not evicted.
Writes merge into it as usual. No part of the block therefore reaches memory
in that window, and memory's sectors and code for the block stay those that
the answer completes. The hold does not cover a copy opened by a write after
the lookup, or the retire that ended the wait, found no buffered copy. Such a
copy can reach memory at any time, as in the base revision. Drain all (CTRL.DRAIN) and the timeout evict the copy
once the window has passed, so STATUS.BUSY can stay 1 up to 64 cycles longer
after a probe.

A hit whose metadata row is dirty in the metadata cache is still answered
only after the row has been written back, as in the base revision.

Outputs between answers
-----------------------

``fwd_data`` and ``fwd_mask`` are 0 in every cycle in which ``fwd_valid`` is
0, and also when ``fwd_hit`` is 0. They are 0 from the first ``clk`` edge of
a core reset, and a probe outstanding at the reset is never answered.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - a write and a probe of the same line accepted in the same cycle
     - The write is ordered first and is in the answer.
   * - a write to the probed line accepted one or two cycles after the probe
     - Not in the answer when the answer is exact (see Answer). When
       nothing of the block was on its way to memory, a line written only
       by such writes gives ``fwd_mask`` = 0.
   * - writes to the probed line while the answer waits for a copy on its
       way to memory
     - Those merged into the newer copy before the retire are in the
       answer, and later ones can be.
   * - a stream of another block of the probed bank at the moment of the
       read
     - The read follows the stream, 4 cycles at most. Writes to the line
       that land meanwhile are in the answer only if a write had reached
       the line at the lookup.
   * - an eviction decision for the probed copy after the lookup
     - Never made. Another copy is evicted instead.
   * - an eviction decision for the probed copy in the lookup cycle
     - The copy counts as on its way to memory, and the probe waits for it.
   * - the retire of the block's copy in the cycle of the lookup
     - The probe does not wait for it and reads the newer copy at once.
   * - the retire of the block's copy and a write that opens a new copy of
       the block in one cycle
     - The new copy is not read, and the answer has ``fwd_mask`` = 0.
   * - a fill of the block's copy
     - The probe waits for the filled copy to retire. Fill bytes are never
       in ``fwd_data``.
   * - a read and a write of one SRAM row in one cycle
     - Never issued. The read is taken one edge later.
   * - a second probe of the same block within the hold window
     - Answered like the first. Its close restarts the window.


AXI4 master
===========

The port is an AXI4 master with a 256-bit data bus, a 40-bit address and a
4-bit ID. Every transfer is 32 bytes and every burst is INCR. AxSIZE,
AxBURST and the other optional AXI4 signals are not on the port and take
their AXI4 default values, a size of the full bus width (32 bytes) and INCR.
No burst crosses a 256-byte block. The block issues no exclusive access.

.. list-table:: Transactions
   :header-rows: 1
   :widths: 16 6 24 14 40

   * - Transaction
     - ID
     - Address
     - Length
     - Data and strobe
   * - sector write
     - 0
     - block address << 8
     - sectors - 1
     - sector s on beat s, ``wstrb`` all ones
   * - metadata write
     - 1
     - metadata beat address
     - 0
     - row on bytes [8k+7:8k] of the beat, ``wstrb`` = 0xFF << 8k
   * - fill read
     - 2
     - block address << 8
     - sectors - 1
     - sector s on beat s
   * - metadata read
     - 3
     - metadata beat address
     - 0
     - row taken from bytes [8k+7:8k] of the beat

The sector layout of every code is given in specification.rst (Encoding).
Sector s occupies bytes 32s to 32s+31 of the block, with byte b of the
sector on ``wdata[8b+7:8b]``. A zero-coded block (code 1) has no sector write
and is never read for a fill. Lengths are 0, 2, 4 and 7 for codes 2, 3, 4 and
0.

Metadata transfers
------------------

The metadata table in memory holds one 4-bit code per block, 16 codes in an
8-byte row, and starts at ``META_BASE``. The code of block b is in bits
``[4*(b%16) +: 4]`` of its row, the row being read as a little-endian 64-bit
value. Codes 0 to 4 are listed in specification.rst (Encoding) and 5 to 15
are reserved. A table of zeros describes uncompressed memory (code 0, raw).

* Row address = ``META_BASE`` + (block address / 16) x 8, modulo
  2\ :sup:`40`.
* Beat address = row address with bits [4:0] cleared.
* k = row address bits [4:3], the 8-byte lane of the row in the beat.

As an example, take ``META_BASE`` = 0 and the block at byte address
0x00_0123_5500 (block address 0x12355). Its row address is 0x1235 x 8 =
0x91A8, the beat address is 0x91A0 and k = 1. The row travels on
``wdata[127:64]`` with ``wstrb`` = 0x0000_FF00, and the block's code is in
row bits [23:20], which is ``wdata[87:84]``.

Ordering
--------

W bursts follow the order of their AW requests, without interleaving, and a
burst's W beats can be sent before its AW request. Responses can return in
any order between IDs. Within one ID they must return in issue order, as
AXI4 requires, and the block relies on it for ID 0. At most one metadata
write, one metadata read and one fill read are outstanding at a time, and a
metadata read of a row is not issued while a write of that row is
outstanding. A metadata write that carries a block's new code is issued only
after the B response of the block's sector write with that code, so memory
never holds a code ahead of the sectors it describes. After each AW or AR
handshake, ``m_axi_awvalid`` or
``m_axi_arvalid`` stays low for at least one cycle before the next request.
Responses with an ID other than 0 to 3 are accepted and ignored.

Back-pressure
-------------

The block keeps every valid and its payload stable until the handshake, as
AXI4 requires, except in reset. ``m_axi_bready`` and ``m_axi_rready`` are
high except in reset (see Reset), so the block never holds back a response.
When the slave holds back AW, W or AR, the block slows down in order. The
8-beat W buffer fills, the codec waits for W buffer credits and then for its
four block buffers, the arbiter stops granting, the banks keep their evicted
blocks, allocate new entries until their reserves are reached, and finally
``cw_ready`` goes low. No data is lost.

Responses
---------

An error response is SLVERR or DECERR. EXOKAY cannot occur, because the
block issues no exclusive access, and the memory side must not return it.

.. list-table::
   :header-rows: 1
   :widths: 14 6 80

   * - Channel
     - ID
     - Effect of an error response
   * - B
     - 0
     - ``ERROR.SECTOR_WRITE`` is set. The block retires as if the write had
       succeeded.
   * - B
     - 1
     - ``ERROR.META_WRITE`` is set. The metadata cache goes on as if the
       write-back had succeeded.
   * - R
     - 2
     - ``ERROR.FILL_READ`` is set. The data is decoded as returned and used
       for the fill.
   * - R
     - 3
     - ``ERROR.META_READ`` is set. The row is not installed and its set stays
       invalid. A waiting code update is dropped and its block retires. A
       waiting lookup gets code 0 (raw).

A lookup that reads a reserved code (5 to 15) gets code 0 and sets
``ERROR.RESERVED_CODE``. Codes are read only by lookups, so an update to a
row that holds reserved codes for other blocks leaves them as they are.

When a block retires, its sectors are in memory and its code is in the
metadata cache. The code reaches the metadata table in memory only when its
row is written back, which happens when another row needs its set.


Registers
=========

The registers are 32 bits wide and reached over AHB-Lite on ``hclk``.
``ahb_addr[7:0]`` is the byte offset, and the upper address bits are
ignored. A transfer is taken when ``ahb_sel`` is 1, ``ahb_trans`` is NONSEQ
or SEQ and ``ahb_ready`` is 1. IDLE and BUSY transfers get OKAY with no wait
state.

Every transfer completes with no wait state and an OKAY response, except as
listed below. Read data is on ``ahb_rdata`` in the data phase. A write takes
its data from ``ahb_wdata`` in the data phase.

.. list-table:: ERROR responses
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Effect
   * - offset not in the map (for example 0x1C or 0x01)
     - no effect
   * - ``ahb_size`` not 2 (word)
     - no effect
   * - core-domain register while the fabric side sees the core in reset
     - no effect (see Reset)

An ERROR response takes two cycles. In the first, ``ahb_readyout`` is 0 and
``ahb_resp`` is 1. In the second, ``ahb_readyout`` is 1 and ``ahb_resp`` is
1. ``ahb_readyout`` is 1 at every other time.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 20 14 14 42

   * - Offset
     - Name
     - Access
     - Reset
     - Domain
   * - 0x00
     - CTRL
     - RW
     - 0x0000_0001
     - configuration, held on ``hclk``
   * - 0x04
     - THRESHOLD
     - RW
     - 0x0000_0008
     - configuration, held on ``hclk``
   * - 0x08
     - TIMEOUT
     - RW
     - 0x0000_0400
     - configuration, held on ``hclk``
   * - 0x0C
     - META_BASE_LO
     - RW
     - 0x0000_0000
     - configuration, held on ``hclk``
   * - 0x10
     - META_BASE_HI
     - RW
     - 0x0000_0000
     - configuration, held on ``hclk``
   * - 0x14
     - STATUS
     - RO
     - 0x0000_0000
     - core
   * - 0x18
     - ERROR
     - W1C
     - 0x0000_0000
     - core
   * - 0x20
     - WRITES
     - RO
     - 0x0000_0000
     - core
   * - 0x24
     - BLOCKS
     - RO
     - 0x0000_0000
     - core
   * - 0x28
     - FILLS
     - RO
     - 0x0000_0000
     - core
   * - 0x2C
     - PROBES
     - RO
     - 0x0000_0000
     - core

Bits not listed in a register read as 0 and ignore writes. A write to a
read-only register has no effect and completes with OKAY.

CTRL (0x00)
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [0]
     - ENABLE
     - RW
     - 1
     - 1 lets ``cw_ready`` and ``cr_ready`` rise. With 0 no new write or
       probe is accepted, and everything already accepted completes.
   * - [1]
     - DRAIN
     - RW
     - 0
     - While 1, every bank evicts its open entries, one per cycle, as soon
       as they are not held, and the metadata cache writes back every dirty
       row. Writes are still accepted, and their entries are evicted too.
       Once STATUS.BUSY reads 0 with DRAIN at 1, the code of every retired
       block is in memory.

THRESHOLD (0x04)
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [4:0]
     - THRESHOLD
     - RW
     - 8
     - A bank evicts its oldest open entry, one per cycle, while its open
       entries (in-flight ones not counted) number THRESHOLD or more. With
       0 or 1 nearly every block is evicted partial and filled. Values 17 to
       31 never cause an eviction, because a bank has 16 entries. From 12
       up, the number of open entries that a stopped bank leaves is not
       fixed, and it evicts the oldest first.

TIMEOUT (0x08)
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [15:0]
     - TIMEOUT
     - RW
     - 1024
     - An open entry that has had no write for TIMEOUT ``clk`` cycles is
       evicted, as soon as it is not held. 0 turns the timeout off.

META_BASE_LO (0x0C) and META_BASE_HI (0x10)
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 10 44

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - LO [31:3]
     - META_BASE[31:3]
     - RW
     - 0
     - byte address of the metadata table, 8-byte aligned
   * - LO [2:0]
     - META_BASE[2:0]
     - RO
     - 0
     - always 0
   * - HI [7:0]
     - META_BASE[39:32]
     - RW
     - 0
     - upper address bits

Change META_BASE only while STATUS.BUSY reads 0 with DRAIN at 1, and only to
a table that holds the same codes, because the metadata cache keeps its rows.

STATUS (0x14)
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [0]
     - BUSY
     - RO
     - 0
     - 1 while a write, probe or block is anywhere in the design or an AXI
       transaction is outstanding. While DRAIN is 1 it also stays 1 as long
       as the metadata cache holds a dirty row. It reads 0 once every
       accepted write has retired and nothing is outstanding.

ERROR (0x18)
------------

Every bit is sticky, set by the core and cleared by writing 1 to it. A bit
set by an event in the same cycle as its clear arrives in the core stays set.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 10 50

   * - Bits
     - Field
     - Access
     - Reset
     - Set by
   * - [0]
     - SECTOR_WRITE
     - W1C
     - 0
     - error response on B with ID 0
   * - [1]
     - FILL_READ
     - W1C
     - 0
     - error response on R with ID 2
   * - [2]
     - META_READ
     - W1C
     - 0
     - error response on R with ID 3
   * - [3]
     - META_WRITE
     - W1C
     - 0
     - error response on B with ID 1
   * - [4]
     - RESERVED_CODE
     - W1C
     - 0
     - a lookup read a reserved code

Counters (0x20 to 0x2C)
-----------------------

Each counter is 32 bits, read-only, reset to 0 with the core, and wraps to 0
after 2\ :sup:`32` - 1.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Register
     - Offset
     - Counts
   * - WRITES
     - 0x20
     - writes accepted on ``cw_``
   * - BLOCKS
     - 0x24
     - blocks encoded, one per code update, zero-coded blocks included
   * - FILLS
     - 0x28
     - partial blocks filled, counted at the last fill line
   * - PROBES
     - 0x2C
     - probes answered on ``fwd_valid``

When values take effect
-----------------------

CTRL, THRESHOLD, TIMEOUT and the two META_BASE registers are held on
``hclk`` and read back from there. A write to any of them, or to ERROR,
starts a transfer to the core through a four-phase handshake. The transfer
carries every configuration register written since the last transfer,
together with the bits to clear in ERROR, and the core updates only the
registers that it carries. The core takes a written value within 12 ``hclk``
cycles of the end of the write's data phase. A read straight after a write
returns the written value, and the value in effect in the core can lag it by
up to that time. After every core reset a transfer carries every
configuration register (see Reset).

STATUS, ERROR and the counters are copies on ``hclk`` of a snapshot that the
core sends repeatedly. A value read is at most 16 ``hclk`` cycles older than
the ``hclk`` edge that samples the read's address phase. A write of 1 to an
ERROR bit clears it in the core when the core takes the configuration
transfer, within 12 ``hclk`` cycles, and reads can show the bit set for up to
16 ``hclk`` cycles after that.

The bounds in ``hclk`` cycles hold with both clocks at their nominal periods,
in any phase.


Reset
=====

The core side (every ``clk`` port and the core-domain registers) is reset by
``rst_n``, and the AHB-Lite port and the configuration registers by
``hresetn``. Either can be asserted alone at any time, also in the middle of
traffic, and ``clk`` and ``hclk`` keep running during a reset. At power-up
both are asserted, and they can be released in either order. Outstanding
AXI transactions are abandoned by a core reset, and the memory side of the
port is reset with ``rst_n``, so it presents no response while ``rst_n`` is
low.

Edges are counted as rising edges of the named clock after the edge of the
reset. No port accepts a transfer while the logic behind it is in reset.

Pulse width
-----------

Each reset reaches its logic through a ``cwa_reset_sync`` on its clock. In
mode ``func`` the synchronizer output falls with the reset and rises at the
second rising edge after the reset rises, so the synchronous resets behind it
act at two edges at least, however short the pulse. In ``test_mode`` the
synchronizer passes the reset straight through, and the logic behind it is
reset only at the edges inside the pulse. The logic is built for the two
edges that mode ``func`` gives it. Behind ``rst_n`` the second edge is
needed, because each partition takes its reset from a flop of the top one
cycle later, and the top must still be in reset at the edge at which a
partition's last output from before the reset arrives. A pulse of one
``clk`` cycle in ``test_mode`` was seen to let a bank's stream from before
the reset into the reset top. A reset pulse must therefore span two rising
edges of its clock in either mode.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Reset
     - Clock
     - Minimum low time
     - At the nominal clock
   * - ``rst_n``
     - ``clk``
     - 2 cycles
     - 1.776 ns
   * - ``hresetn``
     - ``hclk``
     - 2 cycles
     - 5.0 ns

The fabric side's view of the core reset is sampled on ``hclk``, so in
``test_mode`` an ``rst_n`` pulse of the minimum width can pass between two
``hclk`` edges unseen. The core then asks for its configuration itself, and
the configuration is sent as after any core reset (specification.rst, AXI4
master and registers).

Core reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Port or register
     - While ``rst_n`` is low
     - After ``rst_n`` rises
   * - ``cw_ready``, ``cr_ready``
     - 0 from the ``rst_n`` falling edge, without waiting for a clock edge
     - 0 until the core has taken the configuration sent after the reset
       (see below). From the next ``clk`` edge on they follow ENABLE and the
       input stage, and the first write or probe is handled like any other.
   * - ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``
     - 0 from the ``rst_n`` falling edge, without waiting for a clock edge
     - 0 until there is traffic
   * - ``m_axi_bready``, ``m_axi_rready``
     - 0 from the ``rst_n`` falling edge, without waiting for a clock edge
     - 1 from the third ``clk`` edge on
   * - ``fwd_valid``, ``fwd_hit``
     - 0 from the first ``clk`` edge. A probe outstanding at the reset is
       never answered.
     - 0 until a new probe is answered
   * - ``m_axi_arid``
     - 2 from the first ``clk`` edge
     - as traffic drives it
   * - other ``clk`` outputs
     - 0 from the first ``clk`` edge
     - as traffic drives them
   * - CTRL, THRESHOLD, TIMEOUT, META_BASE
     - keep their values and can be read and written with OKAY
     - sent again to the core (see below)
   * - STATUS, ERROR, counters
     - every access gets ERROR from the second ``hclk`` edge
     - ERROR up to and including the third ``hclk`` edge, then OKAY. The
       core values start at their reset values (0).

A core reset drops every open and in-flight block and the metadata cache. A
block written since the last completed drain (STATUS.BUSY read 0 with DRAIN
at 1) can then read from memory as neither its old nor its new content,
because its new sectors can be in memory under its old code. Drain before a
core reset to keep memory consistent.

An access to a core-domain register gets ERROR when its address phase is
sampled at an ``hclk`` rising edge from the second one after ``rst_n`` falls
(the third when ``rst_n`` falls within a setup time of the first) up to and
including the third one after ``rst_n`` rises. Such an access, a write of
ERROR included, has no effect. An access whose address phase is sampled
before that completes with OKAY, and one sampled at the first edge after
``rst_n`` falls reads the value from before the reset. A write of ERROR
sampled at that edge has no effect. The first access sampled at the fourth
``hclk`` edge after ``rst_n`` rises gets OKAY and reads 0 or a value the core
has reached since. In ``test_mode`` an access gets ERROR when ``rst_n`` was
low at the previous ``hclk`` edge.

The core's copy of the configuration is reset to ENABLE = 0, DRAIN = 0,
THRESHOLD = 8, TIMEOUT = 1024 and META_BASE = 0, and every ERROR bit and
counter to 0. After every core reset the fabric side sends the current values
of all configuration registers, and a register written during the core reset
is sent in the same transfer. The request rises at the third ``hclk`` edge
after ``rst_n`` rises. The core takes the configuration at the third ``clk``
edge after that, or at the fourth when its synchronizer resolves late, and
``cw_ready`` and ``cr_ready`` can rise at the next ``clk`` edge. At the
nominal clocks this is at most 3 x 2.5 ns + 5 x 0.888 ns, about 12 ns after
``rst_n`` rises, which is within 5 ``hclk`` or 14 ``clk`` cycles. No write or probe
is accepted before the configuration has arrived, and from then on the
configuration in effect equals the read-back values. With ENABLE programmed
to 0 the ready ports stay low.

When the core reset ends while ``hresetn`` is low, or after ``hresetn`` rises
but before the next ``hclk`` edge, as it can at power-up, the transfer waits
for the fabric reset. It then carries the registers' reset
values, and the timing above counts from the first ``hclk`` edge after
``hresetn`` rises instead.

Fabric reset alone
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Port or register
     - While ``hresetn`` is low
     - After ``hresetn`` rises
   * - ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata``
     - 1, 0 (OKAY) and 0 from the first ``hclk`` edge. Transfers are
       ignored.
     - transfers are ignored up to and including the second ``hclk`` edge.
       A transfer whose address phase is sampled at the third ``hclk`` edge
       or later is served normally.
   * - CTRL, THRESHOLD, TIMEOUT, META_BASE
     - reset to their reset values
     - read their reset values
   * - configuration in the core
     - unchanged
     - each register unchanged until it is written, or until the next core
       reset
   * - STATUS, ERROR, counters
     - ``hclk`` copies cleared. The core's values are kept.
     - read 0 until the core's next snapshot arrives, at most 16 ``hclk``
       cycles after the third edge, and then the core's values
   * - every ``clk`` port
     - unaffected
     - unaffected

The AHB-Lite master is reset by the same ``hresetn`` and must issue only IDLE
transfers until the third ``hclk`` edge after ``hresetn`` rises. Because the
core keeps its configuration, the values in effect can differ from the
read-back values after a fabric reset. A write changes in the core only the
register written, so the core keeps its values from before the fabric reset
until software writes each register again. The read-back values are those in
effect once every configuration register, both halves of ``META_BASE``
included, has been written again. A configuration transfer that has started
by the first ``hclk`` edge after ``hresetn`` falls (the second when
``hresetn`` falls within a setup time of the first) completes with the values
being sent, and one still pending then is dropped. The core takes neither a partial
configuration nor the reset values from a fabric reset alone.


Ordering and collisions
=======================

The rows on probes describe the base revision. The final revision's are
under Forwarding response, final revision (Collisions).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - a write and a probe accepted in the same cycle, to the same line or
       block
     - The write is ordered first. The probe hits and is answered once the
       block holding the write has retired.
   * - two writes to one block in consecutive cycles
     - The second merges into the entry the first allocated.
   * - two writes to one byte
     - The later accepted write wins.
   * - writes to different banks
     - Their order is free. A write to a bank that is not stopped can pass a
       write to a stopped bank or to a bank that a fill line is on its way
       to.
   * - a write to a block that is in flight
     - It opens a second entry for the block, held until the in-flight copy
       retires, and later writes to the block merge into it. The held entry
       is then evicted under the normal rules and, when partial, filled from
       memory that already holds the first copy. A block has at most one
       open and one in-flight entry.
   * - a probe to a block with an in-flight copy and a held open entry
     - The probe waits for both. The open entry is drained as soon as the
       in-flight copy retires.
   * - a write and the eviction decision of its entry in the same cycle
     - The write is part of the evicted block.
   * - a write and an eviction decision in the cycle the write allocates its
       entry
     - The new entry is never the victim in that cycle.
   * - a fill and a write to one entry or row
     - Cannot happen. Fills write only in-flight entries and writes never
       reach an in-flight entry, because a write to an in-flight block opens
       a new entry.
   * - an SRAM read and write of one row in one cycle
     - Never issued. Assertions in the bank check it.
   * - a code lookup and a code update for one block
     - Cannot happen while the block is in flight, because of the hold, so
       their order is free.
   * - a metadata write-back and a read of the same row
     - The read waits for the write-back's B response and then returns the
       written data.
   * - a metadata write-back of a row whose new code for a block has not
       yet reached memory with the block's sectors
     - The write-back waits for the B response of that sector write, also
       when a probe answer or drain all waits for the write-back.
   * - an AXI error response
     - See Responses. Every block still retires.
   * - a reserved code in a metadata row
     - A lookup of it returns code 0 and sets ``RESERVED_CODE``. Other
       accesses leave it as it is.
   * - a new error event and a clear of the same ERROR bit
     - The bit stays set.
   * - a register write and traffic on ``clk``
     - The new value applies from when the core takes it (see When values
       take effect). Operations before that use the old value.
   * - an access in the first cycle after each reset
     - See Reset. Core ports accept from the ``clk`` edge after the core
       has taken the configuration sent after ``rst_n`` rises. AHB-Lite
       transfers are served from the third ``hclk`` edge after ``hresetn``
       rises, and core-domain registers answer OKAY from the fourth ``hclk``
       edge after ``rst_n`` rises.


Throughput
==========

The workload run of the top testbench measures the block rate and prints one
line per figure.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Figure
     - Stream
     - Limit at 16 lanes
   * - ``block_cycles_2to1``
     - alternating 8-bit and 16-bit delta blocks (3 and 5 sectors)
     - 4
   * - ``block_cycles_raw``
     - incompressible blocks (8 sectors)
     - 8
   * - ``block_cycles_2to1_long``
     - the 2:1 stream over 4,200 blocks (more than 1 MiB), with a dirty row
       in every metadata set beforehand
     - 4 x 65/64
   * - ``codec_lanes``
     - the value of ``CODEC_LANES``
     -

A block-cycle figure is the number of ``clk`` cycles between the last W
handshake of block 64 and that of block N-1, divided by N-65, for a stream of
N full blocks (N = 257, and 4,200 for the long stream) at sequential
addresses with the memory side always ready. With N = 257 the window holds
192 blocks, as many 3-sector as 5-sector ones. The run sends 32 more blocks
after each measured stream, so that the eviction threshold also takes the
last measured blocks. At L lanes the 2:1 limit is 64/L, so the figure times
L/16 must not exceed 4. The raw limit is 8 at every lane count from 8 to 16.

A full-block stream causes no fill while THRESHOLD is 2 or more and no
drain, probe or timeout meets a block whose later lines are still to
arrive. A bank that stops between the lines of a block keeps that block
open, and evicts an older block or waits for a block in flight to retire
(the specification, Stop and entry reserve). With THRESHOLD above 12 a bank
evicts only from its entry reserve, and the streams run slower than the
limits above.

The metadata cache covers 1 MiB, so a stream that stays within it and finds
its sets clean causes no metadata write-back. Beyond it, every 16 blocks
need a new row, and the dirty row that it replaces takes one W beat. At 2:1
the sectors already fill the W channel, so 16 blocks take 65 beats instead of
64 and the stream runs at 4 x 65/64 = 4.06 cycles a block when every row it
replaces is dirty. Before the long stream the workload run writes a zero
block into every set and lets those blocks leave by threshold and timeout,
not by drain all, which would write their rows back. The run fails when the
long stream writes back fewer than one row for every 16 of its blocks.
