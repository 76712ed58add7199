Reset terms and the configuration after a fabric reset
=======================================================

Two faults of the top's back end around its resets, in both revisions. The
RTL of release 1.1 (commit bc266bd, RTL as at dec196a) is the starting
point. The mend is in commits a4d2854 to a59a287, the checks in 7a2aeda and
456c54f, the bench parts in 5b24c32, 3f61255 and 0126822, and the flow fix
in b90837d. Both tops were laid out anew, and every level of both revisions
goes through sign-off in run 036.

Configuration after a fabric reset
----------------------------------

Each register write sent the whole configuration to the core, and a fabric
reset puts the ``hclk`` registers at their reset values. After a fabric
reset the first write therefore put the reset values of every register not
yet written again into the core. ``META_BASE`` spans two registers, so no
order of writes avoided a transfer with a base that software never
programmed. The bench part ``fabric_rewrite`` (``fabric_reset`` run)
programs the registers, retires twelve blocks of one metadata row, resets
the fabric side, writes CTRL, probes a block of that row and writes the
other registers again. On the RTL of dec196a it failed in both revisions::

  ERROR: cycle 24993: the core holds META_BASE 0000000000, THRESHOLD 8, TIMEOUT 1024, ENABLE 1, programmed 4012345000, 31, 5, 1
  metadata access after the fabric reset to 00091d09a0, expected only 401b5159a0, ...
  34 clk cycles in all with a configuration in the core other than the programmed one

A transfer now carries a mask of the registers written since the last one
(CTRL, THRESHOLD, TIMEOUT, META_BASE_LO, META_BASE_HI), and the core updates
only those. After a core reset, and when the core asks for a transfer
itself, the mask is full. The part passes in both revisions.

Reset terms
-----------

A synchronizer's output falls at any point of a cycle. Where it is a term of
a register that it does not clear, its fall near an edge reaches that
register's bits through paths of different delay. ``checks/reset_terms.py``
lists such registers on the synthesized netlist. On the top of dec196a:

=====================  ==========  ============================================
Synchronizer           Registers   Groups
=====================  ==========  ============================================
fabric (``hclk``)      67          held configuration words, ``request_q``,
                                   ``core_unconfigured``
core seen (``hclk``)   102         held configuration words, ``ahb_rdata``,
                                   ``ahb_readyout``, ``ahb_resp``,
                                   ``write_q``, ``write_config_q``,
                                   ``write_pending``
core (``clk``)         1,516       skid slots' data, strobes and addresses,
                                   probe fields, ``r_data_q``
=====================  ==========  ============================================

On ``hclk`` the registers came through ``launch``, which read both resets,
and through ``refuse``, which read the core reset. On ``clk`` the cache and R
handshakes include ``rst_n``, so that the ports fall with the reset, and the
fields loaded under them are not reset.

Each ``cwa_reset_sync`` now also gives ``rst_n_edge``, a flop behind its
output, and the ``hclk`` registers that a reset does not clear read that
copy. Launch reads the fabric reset's copy only, the configuration, the
carried mask and the pending flags clear on it, and ``refuse`` reads the core
reset's copy. Inside the core the handshakes are taken on the ready flops.
The check then lists no register on either revision's top:

=====================  =============  ==========
Synchronizer           Cleared by it  Not cleared
=====================  =============  ==========
fabric                 174            0
core seen              149            0
core, base / final     1,280 / 1,857  0
=====================  =============  ==========

The first copy sampled the synchronizer's first stage, so that it rose with
the output and the interface's edge counts stayed. Sign-off's crossing check
rejected it on both tops::

  fail reset/rst_n: hresetn to u_backend.u_fabric_reset_sync.first: stage 1 of 2 (...) must feed one flip-flop of its own clock and nothing else

The copy now samples the output. It falls at the first edge after the
reset asserts, and rises one edge after the output. Two edge counts of the
interface change: the core-domain registers answer ERROR from the second
``hclk`` edge after ``rst_n`` falls up to and including the third after it
rises (the first and the second before), and after a fabric reset that ends
last the configuration request comes one ``hclk`` edge later. Three checks
of the bench were changed for this, each in its commit: the read at the
first edge may get OKAY, the read at the third edge gets ERROR and one at
the fourth OKAY, and the power-up read moves to the fourth edge. In test
mode an access gets ERROR when ``rst_n`` was low at the previous ``hclk``
edge. The bench also holds the form of every ERROR response.

Port buffer on ``rst_n``
------------------------

The first layout of the new base top failed sign-off's electrical check::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The placement stage had restored the port's buffer, and the tree stage's
repair replaced it by a rebuffer that also drives logic. The tree and route
stages now note the buffered ports before their repairs and restore any
that lost its buffer. On the new base layouts they restored one (at the
top's tree stage) and none at the other 14 passes. Crossings, design and electrical
then passed on both tops (``--only`` runs).

Not checked
-----------

Zero-delay simulation cannot show a split register, so the faults of the
second kind are held by the structural check alone. The check judges the
synchronizer outputs, not their first stages or the reset ports. Its
propagation is three-valued, so it can fail a register that a finer
analysis would pass, and it cannot pass one that reads the output. CI sees
it fail on the top's netlist with one held bit fed through an OR with the
fabric synchronizer's output.
