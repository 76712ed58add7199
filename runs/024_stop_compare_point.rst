Compare point of the bank's entry reserve flag
==============================================

The bank's entry table raises ``in_stop`` when too few entries are left for
the writes already past the issue decision. The flag is one register,
``u_entries.in_stop_q``, and it drives the port ``in_stop`` and the victim
selection. The sign-off command's rtl check on ``cwa_bank`` passes, but
leaves this register's next state without a proof:

::

    PASS  rtl          7 of 7 items passed, 93 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 1 of 15243 compare points rest on 20000 random cycles (u_entries.in_stop_q)

The 15,243 points are the 1,194 outputs, the next state, clock and reset of
each of the 4,251 registers, and the 1,296 macro inputs. The check's
``registers`` item reads "4250 of 4251 registers' next states proved equal
to the RTL", and its ``random`` item "0 differences from the RTL in 64 random
runs of 20000 cycles". Its ``rtl/points.txt`` holds one line,
``undecided registers u_entries.in_stop_q``.

The run was ``signoff run signoff/cwa_bank.toml --only rtl --out
build/signoff/equiv-rtl -j 3`` on commit 9377990, with ``build/cwa_bank`` a
link to the base layouts of commit 4460bca. The bank's RTL, the synthesis
script and the synthesized netlist are the same in both commits (the netlist
was rebuilt here and compared byte for byte).

Register logic
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
     - Source
   * - ``request_write``
     - ``in_valid_q & ~in_probe_q``
     - ``rtl/bank/cwa_bank.sv`` 144
   * - ``same_block``, ``merge``, ``merging``, ``allocating``
     - tag of every entry against ``in_block_q``; a write allocates when it
       merges into no open entry
     - ``rtl/bank/cwa_bank_entries.sv`` 117-126
   * - ``retiring``
     - one-hot of ``retire_entry`` while ``retire_valid``
     - ``cwa_bank_entries.sv`` 130
   * - ``released``
     - ``free_q | retiring``
     - ``cwa_bank_entries.sv`` 260
   * - ``free_count``
     - ``count(released)``, a sum of 16 bits
     - ``cwa_bank_entries.sv`` 80-85, 282
   * - ``stop_kept``, ``stop_after_use``
     - ``free_count`` at most 4, at most 5
     - ``cwa_bank_entries.sv`` 283-284
   * - ``in_stop_q``
     - low in reset, else ``stop_after_use`` when allocating and
       ``stop_kept`` otherwise
     - ``cwa_bank_entries.sv`` 99, 286-294
   * - ``in_stop``
     - ``in_stop_q``, to the port and to ``u_victim``
     - ``cwa_bank_entries.sv`` 330, ``cwa_bank.sv`` 206, 214

The next state is a function of 549 register bits and ``rst_n``, all one
clock back:

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Source
   * - ``in_valid_q``, ``in_probe_q``
     - 2
     - ``cwa_bank.sv`` 59-75
   * - ``in_block_q``
     - 30
     - ``cwa_bank.sv`` 77-83
   * - ``ret_valid_q``, ``ret_entry_q``
     - 5
     - ``cwa_bank.sv`` 123-139
   * - ``u_entries.free_q``, ``u_entries.open_q``
     - 32
     - ``cwa_bank_entries.sv`` 149-163
   * - ``u_entries.tag_q``
     - 480
     - ``cwa_bank_entries.sv`` 167-173

Cause
-----

The point is a combinational equality that the check's prover leaves
undecided within its budget. It is not a matter of sequential depth, of a
moved, merged or copied register, or of an unreachable state.

Synthesis keeps the register one to one. Its register record lists
``u_entries/in_stop_q`` as kept under its own name, read at the QN pin of
its flop with the polarity inverted, like every one of the 4,251 kept
registers. The only registers dropped are the six ``reset_seen`` flags of
the assertions. The scan swap
turns the flop into an SDFH cell whose scan input is
``u_entries.next_free_q[4]``. The lines are in
``tools/excerpts/stop_compare_point.txt``.

The next-state cone was cut out of the final netlist
(``build/cwa_bank/6_final.v``) back to flop outputs and ports: 895 cells and
550 inputs, exactly the registers of the table above and ``rst_n``. The cone
of the synthesized netlist has 851 cells and the same inputs. In both, the
adder tree sums the held entries rather than the released ones (for entry 10
the term is ``~free_q[10] & ~retiring[10]``), so its sum is 16 less the
RTL's.

Each cone was compared with a transcription of the lines above as one
function of the same 550 inputs, every register free, reachable or not.
Yosys read the slow Liberty of the cells, the cone and the transcription,
built the XOR of the two next states and wrote an AIG. ABC ran
``&fraig -x -C 3000`` and then ``&sat -a -z -C 3000`` on each miter, with
the check's conflict limits:

.. list-table::
   :header-rows: 1

   * - Miter
     - Inputs
     - AND nodes
     - After the sweep
   * - final netlist cone against the RTL
     - 550
     - 3,990
     - 0 (proved)
   * - synthesized netlist cone against the RTL
     - 550
     - 4,007
     - 0 (proved)
   * - final cone, RTL sums grouped by ``alumacc``
     - 550
     - 3,864
     - 0 (proved)
   * - final cone against the RTL with ``stop_kept`` at 3
     - 550
     - 3,992
     - counterexample after 44 conflicts

The miter with the changed bound shows that the comparison can fail (63
conflicts with ``alumacc``). A first miter, made by Yosys's
``miter -equiv -ignore_gold_x`` and then optimized, passed with the wrong
bound as well, because the x constants of that comparison were folded into
a constant trigger. It was replaced by a plain XOR of the two next states
before the results above.

The check's own files show the same point open. Its prover runs
``&fraig -x -C 3000; &sat -a -z -C 3000`` on ``rtl/abc.aig`` (6,057 inputs,
4,241 outputs, 3,837 AND nodes) and wrote no counterexample
(``abc.cases`` holds ``# DONE``). In ``rtl/abc.rest.aig`` one output is left,
with 2,290 AND nodes, and it sits at the position of ``u_entries/in_stop_q``
in the synthesis register record (1,606, counted from 0). Its inputs are the same 549
registers and ``rst_n``, with ``u_entries.next_free_q[4]``, the flop's scan
input, in addition. That input enters a single AND node whose result
cancels (``~n & ~(n & x)`` is ``~n``), so the function does not depend on
it. The check does not name its AIG inputs. The positions were read off the
register record, whose order puts ``in_stop_q`` and its scan input where the
support shows them.

The check builds its RTL side with its own front end
(``rtl/read_slang-written/read.ys``). On that rendering of the sums, the
sweep and the SAT call stop at 3,000 conflicts without an answer, and the
point falls back to random cycles. The same function, with the RTL side as
Yosys maps it by default or after ``alumacc``, is decided by the sweep
alone. The open point therefore comes from the prover's budget on the
check's own form of the arithmetic, and not from the design.

Outcome of the project's own run
--------------------------------

``make bank-synth THREADS=4`` and ``make bank-equiv THREADS=3`` ran in this
working tree's build folder, held to three cores, with synthesis and layout at
the bank's pinned four threads. The equivalence run compares the
placed netlist ``3_3_place.v`` with the RTL and ends equivalent (exit 0) in
6.9 s. It leaves registers free and compares 2,490 points: the 1,194 outputs
and the 1,296 macro input pins. ``u_entries.in_stop_q`` is not a compare
point of that run and is not named in its log. The output ``in_stop``,
which is ``in_stop_q`` alone in the RTL and ``in_stop_q`` through one
inverter in the netlist, is among the proved outputs. The verdict line and
the counts are in ``tools/excerpts/stop_compare_point.txt``.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - ``in_stop_q``
   * - sign-off rtl check
     - final (``6_final.def``)
     - undecided, 0 differences in 64 runs of 20,000 random cycles
   * - ``make bank-equiv``
     - placed (``3_3_place.v``)
     - no register point; output ``in_stop`` proved
   * - same job, fill, decap and tap cells ignored
     - final (``6_final.v``)
     - no register point; output ``in_stop`` proved
   * - same job, registers paired one to one
     - final (``6_final.v``)
     - no answer (exit 2): inferred clock gates have no RTL partner
   * - cone miter with the RTL transcription
     - final and synthesized
     - next state proved for every register value

The last three rows are scratch runs outside the repository. Their job files
and scripts are not committed.

Changes that follow
-------------------

Nothing was changed. ``u_entries.in_stop_q`` should not be listed under
``[[retimed]]`` in ``signoff/cwa_bank.toml``. Nothing was moved, and the
listing would leave the victim logic that reads ``in_stop`` to random runs as
well. The synthesis script needs no change either, because the register is
kept one to one. The check passes with the note, so ``signoff/pending``
needs no row for it.

The project's equivalence target compares the placed netlist, while the
sign-off check reads the final one. The same job passes on ``6_final.v``
once fill, decap and tap cells are ignored, so ``mk/equiv.mk`` could prove
the final netlist too. That would cover the repairs after placement.

Not checked
-----------

The final revision's bank, the codec and the top were not examined. The
mapping from the check's AIG inputs to registers is inferred from the
register record and not stated by the check. The transcription of the RTL
was written by hand from the lines in the first table, and it is trusted to
the extent that the changed bound fails against it.
