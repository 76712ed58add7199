Flat top timing before layout
=============================

The flat top (109,926 cells, commit 745e81f) was timed at SS with ideal
clocks and no wires in the functional mode. The worst setup slack was
-61.6 ps over 292 endpoints, 287 of them W-channel port flops enabled by
``m_axi_wready``::

    m_axi_wready -> u_backend.u_axi_master.w_data_q[71]   -61.6 ps
    m_axi_wready -> w_data_q[66]                            -60.8 ps
    u_bank*.u_stream.read_entry_q -> data_written_q        -20.7 ps
    u_codec.ln_line_q -> u_encoder.check_fit8/16           -11.2 ps

The ready input fanned out straight to the load enable of about 290 flops
after its 445 ps budget, which also broke the rule that every top port is
registered next to its pin. The AXI master's output channels got a W skid
register and a second AW entry (commit 04b78a3): at the same synthesis the
ready paths went from -73 ps (wready), -36 ps (awready) and -97 ps (arready)
to +11, +330 and +331 ps, and the flat top's worst slack from -96.9 ps to
-18.4 ps (``u_meta_cache.valid_q``), with total negative slack -31.6 ps.
wready still selects the load of the W port register, one gate deep, since
the port must send a beat every cycle from flops. The bank and codec paths met timing once
placed (runs 003 and 004).
