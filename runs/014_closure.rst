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

Whole runs
----------

Each level was run whole by ``make signoff-bank``, ``signoff-codec`` and
``signoff-top`` (``signoff run signoff/LEVEL.toml -j 4 --record``), one at
a time, partitions first, on the layouts that commit ff1248b builds (the
later commits change only records and documents). The first bank run of
this revision (commit ed454b1) passed every check but failed on its two
pending rows, which no longer failed; the rows went, and the bank and codec
were run again once the top's RTL had its last change, since their benches
run the whole design.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cwa_bank``
     - ``cwa_codec``
     - ``cwa_top``
   * - verdict
     - PASS, 27 checks
     - PASS, 26 checks
     - PASS, 29 checks
   * - worst setup slack, SS
     - +29.8 ps
     - +24.3 ps
     - +16.1 ps
   * - worst hold slack, FF, both modes
     - +9.6 ps
     - +5.6 ps
     - +6.7 ps
   * - static IR drop, worst rail
     - 0.59%
     - 0.46%
     - 1.58% (VSS; VDD 1.32%)
   * - power, workload at TT
     - 86.5 mW
     - 14.0 mW
     - 397.4 mW
   * - DRC markers beyond a stock block's
     - 0
     - 0
     - 0
   * - coverage, lines and branches
     - 100%, 100%
     - 98.7%, 98.5%
     - 99.6%, 98.9%
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 27 of 30, 18 of 20
     - 26 of 30, 19 of 20

Own checks on the same layouts (``make own-checks``, ``four-state-sim`` and
``scan-shift-sim``), all passing:

.. list-table::
   :header-rows: 1

   * - Check
     - ``cwa_bank``
     - ``cwa_codec``
     - ``cwa_top``
   * - starting and final utilization
     - 49.90%, 57.02%
     - 49.80%, 55.09%
     - 17.68%, 26.39% (no target)
   * - SLVT share of cells
     - 4.10%
     - 5.99%
     - 3.22%, 4.35% flat
   * - free M6 band
     - 320 of 937 tracks
     - 689 of 2,017 tracks
     -
   * - channels
     -
     -
     - 11.862 um and 12.000 um
   * - routing layers
     - met
     - met
     - met
   * - register clock latency and skew, SS
     - 193.1 to 240.9 ps, 47.8 ps
     - 337.8 to 373.1 ps, 35.4 ps
     - 505.4 to 564.1 ps, 58.7 ps
   * - scan shift through every chain
     - 8 chains, pass
     - 28 chains, pass
     - 82 chains, pass
   * - four-state run, unknown control outputs
     -
     -
     - 0

Flat timing of the top with every partition's netlist and parasitics
(``make flat-checks``) reads setup +12.4 ps at SS in ``func`` and +131.6 ps
in ``shift``, and hold +21.3 ps at SS and +6.2 ps at FF in both modes.

The spine's global route (``make top-congestion``, review finding R9) on the
final placement leaves no overflow as it is (2,010 nets across the cut; M4
917 and M6 565 guides across, of 1,665 and 1,248 tracks). With 16% of the
spine's M4 and M6 taken off for the final revision's modelled demand (M4
940, M6 542 guides) it leaves one track of overflow, on one M4 gcell edge at
(67.8, 66.7) um, near the south banks' pin edge, where run 013's placement
had none. A placement of the top with M1 and M2 rails of commit 474ff97 had
none either way.

Surviving mutants
-----------------

The draws of the whole runs left these mutants alive (``mutants.csv`` of
each run). Run 008 argues for some earlier survivors that they are
equivalent; the ones below that it does not cover still need a better test.

- ``cwa_top``: #4, ``cwa_meta_cache.sv:227``, a state bit inverted in the
  flush condition; #14, ``cwa_stream_mux.sv:25``, ``second_valid`` stuck at
  1 in the codec's output payload; #25, a probes counter bit above 2^16
  (``cwa_event_counter.sv:12``), which no short run reaches; #27,
  ``cwa_reset_sync.sv:30``, ``test_mode`` stuck at 0 in the bypass's test
  term, since no bench run asserts a reset with ``test_mode`` high; control
  #95, ``cwa_bank_entries.sv:203``, a written flag's condition inverted.
- ``cwa_bank``: #0 (``cwa_bank_entries.sv:75``), #2
  (``cwa_bank_write_path.sv:79``), #9 (``cwa_bank_entries.sv:228``), #18
  (``cwa_bank_victim.sv:47``); control #91 (``cwa_bank_stream.sv:190``),
  #99 (``cwa_bank_write_path.sv:95``), #108 (``cwa_bank_entries.sv:169``).
- ``cwa_codec``: #5 (``cwa_codec_encoder.sv:102``), #13
  (``cwa_codec_packer.sv:208``), #27 (a bit of ``encoded_q``); control #109
  and #110 (``cwa_codec_encoder.sv:74`` and ``77``).

Excerpts of the whole runs' reports
-----------------------------------

The last lines of each run, as printed by the sign-off command:

::

    SIGNOFF PASS cwa_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cwa_codec: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cwa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    cwa_bank slack setup/func/SS: 0.029756 ns (at least 0), u_entries.idle_q[10][3]$_SDFF_PP0_/QN to u_entries.expired_q[10]$_SDFF_PP0_/D
    cwa_bank slack hold/func/FF: 0.009614 ns (at least 0), u_entries.tag_q[7][0]$_DFFE_PP_/QN to u_entries.tag_q[13][6]$_DFFE_PP_/SI
    cwa_bank ir drop/VDD: 0.58943 % (at most 1), 4.13 mV at u_storage.g_line[4].u_line.u_macro (71.716, 45.312)
    cwa_bank ir drop/VSS: 0.58343 % (at most 1), 4.08 mV at u_storage.g_line[6].u_line.u_macro (96.835, 45.312)
    cwa_codec slack setup/func/SS: 0.024263 ns (at least 0), u_fill.window_q[152]$_SDFFE_PP0P_/QN to u_fill.fill_data[31]$_SDFFE_PP0P_/D
    cwa_codec slack hold/func/FF: 0.005555 ns (at least 0), g_buffer[0].u_buffer.data[1192]$_SDFFE_PP0P_/QN to g_buffer[0].u_buffer.data[680]$_SDFFE_PP0P_/SI
    cwa_codec ir drop/VDD: 0.46029 % (at most 1), 3.22 mV at clkbuf_leaf_7_clk (80.028, 58.05)
    cwa_codec ir drop/VSS: 0.37743 % (at most 1), 2.64 mV at clkbuf_leaf_7_clk (80.028, 58.32)
    cwa_top slack setup/func/SS: 0.016098 ns (at least 0), cw_valid to u_input_stage.slot_data[1][416]$_DFFE_PP_/D
    cwa_top slack hold/func/FF: 0.006686 ns (at least 0), g_pair[1].u_stream_mux.out_payload[31]$_DFFE_PP_/QN to u_codec_stream_mux.out_payload[13]$_DFFE_PP_/SI
    cwa_top ir drop/VDD: 1.3189 % (at most 2), 9.23 mV at u_bank2 (61.317, 22.41)
    cwa_top ir drop/VSS: 1.5829 % (at most 2), 11.1 mV at u_bank2 (61.317, 22.41)
