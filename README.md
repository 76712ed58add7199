# Sinter-CWA

Sinter-CWA is the compressed-line write assembler of a mobile SoC's system
cache. It gathers 64-byte cache-line writes into 256-byte blocks in four bank
partitions, compresses each full block (zero, constant, 8-bit or 16-bit deltas
from its first word, or raw) in a codec partition, and writes the sectors and
a 4-bit code per block to memory over an AXI4 port. Partial blocks are filled
from memory first. It is built in ASAP7 at a 1.125 GHz core clock (888 ps),
with AHB-Lite registers on a 400 MHz fabric clock, as one hierarchical block:
`cwa_top` with four `cwa_bank` and one `cwa_codec`.

![cwa_top routed, banks and codec as macros](doc/images/cwa_top_routed.png)

The design is not signed off; of its levels the codec is. This revision is
the first full pass of the base revision: every level is routed to GDS and has a whole run of the
sign-off command on record (runs/012_signoff_runs.rst), and the project's own
checks run in `make signoff`. The misses that closure must burn down are listed
below and in `signoff/pending`.

## Targets and results

Sign-off figures come from the whole runs of run 012
(`runs/012_signoff_runs.rst`, which names the commit of each run, with the
figures in `runs/signoff.csv`). Own-check and flow figures name their run. The
CI dry run of commit 78cac50 passed; later commits change only the sign-off
configuration, the GDS merge and its make dependencies, the pending list and
the documents.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| core clock 888 ps, SS, 5% OCV, 3% setup uncertainty | setup slack >= 0 | bank +33.4 ps, codec +24.3 ps, top -15.7 ps | sign-off, run 012 |
| hold at SS and FF, both modes | hold slack >= 0 | bank +9.1 ps, codec +5.6 ps, top +9.4 ps | sign-off, run 012 |
| flat timing over the hierarchy, SS and FF | slack >= 0 | setup -28.1 ps at SS (register to register -24.2 ps, the top's own miss), hold +23.0 ps at SS and +6.2 ps at FF | own check, run 012 |
| block cycles at 2:1, 16 lanes | 4.0 | 4.000 | bench, run 012 |
| block cycles, raw | 8.0 | 8.000 | bench, run 012 |
| block cycles at 2:1 beyond 1 MB | stated | 4.002 on clean rows (4.06 by derivation on dirty ones) | bench, run 012 |
| write to byte-valid SRAM | at most 7 cycles | 5, RTL assertions in every run | specification, Write bound |
| planned cells | about 110,000 | 109,926 flat at synthesis | run 001 |
| starting utilization, bank and codec | 50% | 49.90% and 49.80% | own check, run 010 |
| channels between partitions | at most 12 um | 11.862 um and 12.000 um | own check, run 012 |
| SLVT share | at most 35% of cells | 3.88% flat (bank 3.83%, codec 5.99%, top 2.25%) | own check, run 012 |
| free third of partition M6 | a third of the tracks free | bank 320 of 937 tracks, codec 689 of 2,017 | own check, run 012 |
| routing layers | partitions M1 to M6, top M1 to M7 | met at every level | own check, run 012 |
| static IR drop | top 2%, partitions 1% | bank 1.19%, codec 0.47%, top 7.03% and 7.29% once the partitions' power counts | sign-off, run 012 |
| global route of the top | no overflow | 0, also with the final revision's spine demand modelled | runs 011, 013 |
| coverage, lines / branches | 90% / 90% | bank 100% / 100%, codec 98.6% / 98.4%, top 99.6% / 98.7% | sign-off, run 012 |
| mutants caught, all / control | 85% / 70% | bank 26 of 30 / 17 of 20; codec 27 of 30 / 18 of 20 (24 of 30 before two new checks, run 008); top 27 of 30 / 19 of 20 | sign-off, runs 008 and 012 |
| DRC | none beyond a stock block's | codec 0; bank 3 and top 65 V1.S.3 markers; the top's 3,105 M4 markers came from the GDS merge, which is fixed, and its LVS passes on the new GDS | sign-off, run 012 |
| whole sign-off run | SIGNOFF PASS | codec PASS (its second run, commit c560154), bank OPEN, top FAIL | run 012 |

## Status

Closed in this revision:

- every level routed to GDS with its abstract and timing views (runs 010, 011), and a whole sign-off run of each level on record (run 012)
- the second review's five cases (doc/design_review.rst, Second review): the metadata flush before a probe answer and in drain all, and the configuration resend after a core reset, are in the RTL; the other three were already handled, and every case has its check in a bench run
- the 7-cycle write bound, asserted in the RTL of the bank and the top in every bench run
- the project's own checks (doc/own_checks.rst, doc/simulation_checks.rst): utilization, SLVT share, channels, the free M6 band, routing layers, clock latency and skew, flat timing, the scan shift through every chain and the four-state simulation, each seen to fail once; `make signoff` runs them after the three sign-off runs
- coverage at every level above 98%; mutants at their bars at the top (27 of 30, 19 of 20) and in the bank (26 of 30, 17 of 20), and in the codec's own draw once its new checks landed (27 of 30, run 008)
- R5 (shift hold at FF), R9 (spine with the final revision's demand modelled, run 013) and R10 (starting utilization) have their runs

Open, each in `signoff/pending` with its figure:

- the top misses setup by 15.7 ps at SS: the codec's `wsec_valid` into the enables of the 256-bit W buffer slots (30 endpoints); flat timing reads -28.1 ps on the same path
- the top's static drop is 7.03% on VDD and 7.29% on VSS once the partitions' own power counts, against 2%, worst at the banks' supply pins under M7 straps of 0.544 um at 10.8 um; the bank's own drop is 1.19% and 1.08% against 1% (R11)
- DRC rule V1.S.3 (V1 corner spacing, not in the router's rules): 3 markers in the bank and 65 in the top's checked windows
- the top's crossings: synthesis merged the reset synchronizers' test bypass into the logic behind them, so `rst_n` reaches more than the synchronizer chains in `func`
- the top's `levels` check waits for a passing run of the bank
- the long 2:1 stream now starts on rows that drain all has cleaned, so its 4.002 no longer shows the dirty-start cost (4.06 by derivation)
- one codec mutant (#27, a buffer flag's clear) and one top mutant (a counter bit above 2^16) survive without a test; a few white-box checks of the bench run only in the simulator, since the sign-off bench may not reach inside the design
- the final revision (forwarding bus, 8% more logic) is not started, and R9 rests on a modelled demand (run 013)

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `cwa_pkg.sv`, `top/`, `bank/`, `codec/`, `common/` (SRAM, synchronizer and reset wrappers), `macros/` (behavioural models of the three SRAM macros, simulation only) |
| `tb/` | self-checking top-level testbench, the scan shift bench and chain tracer (`tb/scan/`) and the four-state bench (`tb/four_state/`) |
| `model/` | reference model; `protocol/` holds the Murphi models |
| `constraints/` | SDC of each level, one file serving the flow and the `func` and `shift` sign-off modes |
| `flow/` | floorplan, pins, macros, power grid, taps, scan, placement, clock tree, routing, final stage, GDS merge, pictures and layout checks |
| `checks/` | the project's own layout checks (utilization, SLVT share, channels, M6 band, routing layers) |
| `mk/` | make includes of each stage group, CI and `make signoff` |
| `tools/` | the synthesis script, the tools' command lines and their versions (`tools/README.rst`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions of each level for the sign-off command |
| `doc/` | specification, interface, design review, protocol models, own checks, pictures |
| `runs/` | table of runs, a record of each run that decided something, and `signoff.csv` |

## Required tools

The sign-off command `signoff` (1.6d) judges the design; nothing in this
repository repeats its checks. Synthesis, layout, simulation and equivalence
use the tools named in `tools/README.rst`. OpenROAD, KLayout's Python module,
Verilator, Python 3, GNU make and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`) are needed too, and rumur for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command (`mk/ci.sh`, which ends on a line `ci: N passed, N failed`): sign-off lock, design and bench at every level with mutants at the top; the bank and the codec through detailed placement with their constraint and floorplan checks, their equivalence with the RTL and their early sign-off; the floorplan check shown to reject a flipped register file; both partitions routed to their abstracts, with their own checks and scan shift simulations; the four-state simulation; the top's placement with its check and early sign-off |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run of each level (partitions first, figures into `runs/signoff.csv`), then the own checks, the flat timing, the four-state simulation and the scan shift of every level; fails at the end if any of them failed |
| `make bank-gds`, `make codec-gds`, `make top-gds` | one level from RTL to its filled, routed layout and GDS (the top builds the partitions and their views first) |
| `make own-checks` | the own layout checks and flat timing on the final layouts |
| `make top-congestion` | global routes of the placed top, with and without the final revision's spine demand |
| `make model` | the two Murphi protocol models (outside CI) |

Each level's synthesis and layout run at a pinned thread count (bank 4,
codec 8, top 8), since their results repeat exactly only at the same count.
