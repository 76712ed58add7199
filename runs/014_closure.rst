Closure of the first full pass
==============================

Run 012 left the bank OPEN on IR drop (1.19%) and DRC (rule V1.S.3), and
the top FAIL on setup (-15.7 ps), IR drop (7.29%) and crossings. This record
holds the partial sign-off runs (``signoff run ... --only``, each in a
folder of its own) that found the causes, the change each one called for,
and the whole runs that followed. Runs whose checks name the partitions'
power used a configuration of their own, outside the repository, that
includes ``signoff/cwa_top.toml`` and adds ``macro_mw.cwa_bank = 86.7`` and
``macro_mw.cwa_codec = 14.3`` (the figures of the partitions' runs of run
012), because the partitions had no whole run on this machine yet; a whole
run takes each partition's power from its own run instead.

Bank: IR drop
-------------

The bank rebuilt from commit 53a2a79 read 1.186% on VDD and 1.076% on VSS,
as in run 012, at ``clkbuf_file_1`` (15.66, 56.97) and ``clkbuf_file_3``.
The drop files showed the driver's 48 uA running 2.3 um along the M1 rail
(70 ohm/um) to the nearest via stack: the M5 strap at the row's end lies
partly in the register file's halo and takes no vias there. With M2 rails
over the M1 rails (commit 5ea131a), a run of power, drop, routing and DRC
alone read 0.589% and 0.583%, at the register files, and DRC found no
V1.S.3 marker in its windows nor in those of seeds 1 and 2.

Top: setup
----------

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS, sign-off
     - Worst path
   * - run 012 (commit 78cac50)
     - -15.7 ps, 30 endpoints
     - ``u_codec/wsec_valid`` into the W buffer slots' enables
   * - W buffer slots load whenever free (commit c7de4c4)
     - -31.0 ps, 103 endpoints
     - ``m_axi_wready`` into ``w_data_q[117]``
   * - SDC read again after parasitics (commit 2126c12)
     - 42 of 42 items pass
     -
   * - M2 rails at the top (commit 474ff97)
     - +7.7 ps
     - ``cw_valid`` into ``slot_block[1][10]``
   * - M8 at 3.24 um (uncommitted at the time)
     - -15.7 ps, 186 endpoints
     - ``u_codec/fill_valid`` into ``u_fill_path.near_data[8]``

The -31.0 ps came from the flow, not the design: the port budgets count from
the registers' mean clock arrival, which the SDC takes when it is read, and
the flow read it before any parasitics. Its reference stood 38 ps early
(469.6 ps against sign-off's 507.9 ps), so it read +5.0 ps on that path and
placed hold buffers that the ports did not need: the clock tree stage added
4,388 at FF before the change and 2,158 after it. The last miss is the W
buffer's case again, a partition's valid into a wide enable: the near stage
of the fill path now loads in every cycle (commit 97708d3). Since a change
of the mesh alone moved the worst paths by 24 ps either way, the top now
repairs setup to 20 ps above zero (commit ff1248b).

Top: IR drop
------------

Sign-off feeds the top over its M9 pin shapes and draws each partition's
current from its M6 supply pins at the partition's centre line, so the
current of a bank (124 mA) runs along the bank's pins to the M7 straps
nearest that line.

.. list-table::
   :header-rows: 1

   * - Grid above M6
     - VDD
     - VSS
   * - run 012: M7 0.544 um at 10.8 um, M8 and M9 1.6 um at 21.6 um
     - 7.03%
     - 7.29%
   * - M7 at 5.4 um, M8 and M9 at 10.8 um
     - 2.82%, at ``u_bank1`` (191.493, 181.71)
     - 2.95%, at ``u_bank2`` (61.317, 22.41)
   * - M7 pairs of 0.544 um astride each bank's centre line (pitch 5.424 um),
       two more straps of each net beside them, M9 pairs likewise, M8 1.2 um
       at 5.4 um (commit 90e3207)
     - pass
     - 2.19%, at ``u_bank0`` (61.317, 181.71)
   * - narrow pair of 0.288 um 0.208 um off the line, M8 0.6 um at 2.7 um,
       M1 and M2 rails (commits ed454b1, 474ff97)
     - 1.29%, at ``u_bank0``
     - 1.49%, at ``u_bank2``
   * - M8 0.6 um at 3.24 um (commit ff1248b)
     - pass
     - pass

In the 2.19% case a third of the drop lay along the bank's M6 pins, 0.336
um from the centre line to the straps, and most of the rest along M7 to the
M8 crossings; the narrow pair and the denser M8 took both down. The top's
own cells alone, without the partitions' power, read 1.59% at the north
edge of the memory column, fed by thin M5 straps from the last M6 strap 7 um
below; that figure is within the limit and was left as it is.

Top: DRC
--------

A run of the decks on the top of commit 90e3207 found 84 markers of rule
V1.S.3 in 173 windows, every one at an M5 strap's via stack: with M1 rails
alone the stacks' V1 cuts had no M2 end-cap, and signal vias on the next M2
track stood 27 nm from them. With M2 rails (commit 474ff97) the decks found
no marker of a judged rule. They still found 407 markers of M8.S.8 (1 um
between M8 shapes with an edge of 1 um or more) where M8 ran at 2.7 um,
which stock blocks break too and sign-off does not judge; M8 now runs at
3.24 um, which leaves 1.02 um, and the next run found none.

Top: crossings
--------------

Written as one selection, the reset synchronizers' test bypass was built as
a glitch-free multiplexer (AOI222) whose third term, ``rst_n`` AND the
second stage, let ``rst_n`` reach the registers behind the synchronizer with
``test_mode`` held at 0. Keeping the whole net (commit c7de4c4) did not
change that; keeping each AND term as a net of its own (commit bd1729b) did,
and the crossings check then passed.
