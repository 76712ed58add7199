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

Release 1.4 is commit 96f367c. It adds the bench at 8 codec lanes: each
revision's twelve runs on a copy of its sources with `CODEC_LANES` set to 8,
where the codec reads its block buffers through a slicer that the 16-lane
design does not hold. CI runs them and sees the final revision's runs fail
on a slicer that ends each block at its first slice, and `make signoff` runs
them among the tops' own checks (runs/038). The workload run's bound on the
2:1 streams now follows the lane count (64/L + 0.5, 4.5 at 16 lanes as
before). The RTL, constraints, flow and layouts are release 1.2's, so every
figure below is still run 037's.

Release 1.3 is commit a5831d6. It changes the interface and integration
documents alone: they now give the configuration transfer's timing around a
fabric reset as the reset synchronizers' edge copies set it, and the
Collisions table gives the core-domain registers' first OKAY edge after a
core reset as the Reset section does. The RTL, bench, constraints, flow and
layouts are release 1.2's, so every figure below is still run 037's.

Release 1.2 is commit 5983b78. After a fabric reset the core keeps its
configuration until each register is written again, because a configuration
transfer now carries only the registers written since the last one. The
outputs of the reset synchronizers are terms only of registers that they
also clear, held by a new own check on the top's synthesized netlist
(`checks/reset_terms.py`), and the interface documents seven more rules
that were open (runs/035). The route stage's leaf levelling times each
delay buffer in every size and keeps the nearest, which brings the final
top's register skew at SS from 60.2 ps to 36.3 ps (runs/037).

One `make signoff` of both revisions ran from a fresh clone of d619378
with an empty build folder in 2 h 30 min (run 037; 5983b78 adds its
figures and the pending list). Every level of both revisions ends SIGNOFF PASS.
The own checks fail only on the final bank's and codec's starting
utilization (51.31% and 49.80% against 54% and 51%), as in release 1.1;
each has its row in `signoff/pending`, so the design is not signed off in
full.
The release runs (`--release`) of releases 1.2 to 1.4 have not been run, and
the top picture above is run 036's layout, not renewed from run 037.

Release 1.3 (commit a5831d6), release 1.2 (commit 5983b78), release 1.1 (commit bc266bd) and release 1.0.1 (commit c2e54db) stay
buildable from their commits.

The final revision returns a probe hit's buffered line on the forwarding bus
instead of draining the block. It is the base RTL, bench and model with the
patches of `eco/final/`, laid out anew in the base revision's outlines.

## Targets and results

Every figure comes from run 037, the whole runs and own checks of one
`make signoff` of d619378, except the power, flat timing, IR, coverage and
mutant figures of the tops, which are run 036's and were not re-read for
run 037 (its top power is in runs/037). The partitions' layouts and figures
are those of release 1.1 (run 033), since their RTL and flow did not change.

| Target (specification) | Limit | Base revision | Final revision |
|---|---|---|---|
| workload power at TT, design (own check, estimate) | at most 215 / 219 mW | 210.1 mW (212.5 in 1.1) | 211.7 mW (211.6 in 1.1) |
| workload power at TT, each bank (own check, estimate) | at most 41.5 mW | 41.44 mW (86.66) | 40.65 mW (86.71) |
| skew over the top's registers at SS (own check) | at most 60 ps | 37.6 ps (35.1 in run 036) | 36.3 ps (60.2 in run 036) |
| core clock 888 ps at SS, 5% OCV, 3% setup uncertainty | setup slack >= 0 | bank +36.5 ps, codec +24.3 ps, top +19.5 ps | bank +17.4 ps, codec +24.3 ps, top +25.5 ps |
| hold at SS and FF, both modes | hold slack >= 0 | bank +10.8 ps, codec +5.6 ps, top +8.9 ps (FF) | bank +9.4 ps, codec +5.6 ps, top +4.5 ps (FF) |
| flat timing over the hierarchy (own check) | slack >= 0 | setup +12.3 ps at SS, hold +6.2 ps at FF | setup +8.3 ps at SS, hold +6.2 ps at FF |
| SRAM clock pins behind their own gate (own check) | 18 a bank, 2 at the top | 18 and 2 | 18 and 2 |
| reset synchronizer outputs as terms of registers they do not clear (own check) | none | none (1,685 in 1.1) | none |
| forwarding response out | 355 ps output budget | tied low | met in the top's whole run |
| block cycles at 2:1, 16 lanes / raw / beyond 1 MB on dirty rows | 4.0 / 8.0 / 4 x 65/64 | 4.000 / 8.000 / 4.062 | 4.000 / 8.000 / 4.062 |
| write to byte-valid SRAM | at most 7 cycles | 5 cycles, RTL assertions in every run | 5 cycles |
| die area, every level | 7,092 / 16,643 / 83,286 um2 | met (goals) | met (goals), outlines and pins frozen against the base |
| starting utilization, bank / codec (own check) | base 50% / 50%, final 54% / 51% | 50.25% / 49.80% | 51.31% / 49.80%, **missed**, in `signoff/pending` |
| channels between partitions (own check) | at most 12 um | 12.000 um at most | the same |
| SLVT share (own check) | at most 35% of cells | 3.92% flat | 3.96% flat |
| static IR drop, VDD / VSS | top 2%, partitions 1% | bank 0.30% / 0.34%, codec 0.45% / 0.37%, top 0.63% / 0.76% | bank 0.26% / 0.32%, codec as base, top 0.62% / 0.74% |
| coverage, lines / branches | 90% / 90% | bank 100 / 100, codec 98.7 / 98.5, top 99.6 / 98.9 | bank 100 / 100, codec as base, top 99.6 / 99.1 |
| mutants caught, all / control | 85% / 70% | bank 27/30, 17/20; codec 28/30, 18/20; top 26/30, 19/20 | bank 28/30, 19/20; codec as base; top 26/30, 19/20 |
| DRC, LVS | no error beyond a stock block's | PASS at every level | PASS at every level |
| whole sign-off run | SIGNOFF PASS | PASS at every level | PASS at every level |
| own checks of `make signoff` | every one passes | PASS | fail only on the rows of `signoff/pending` (utilization) |

## Status

Closed in release 1.4:

- both revisions' bench runs at 8 codec lanes (`make lanes8-bench`, `make final-lanes8-bench`): 12 of 12 pass on each, with the 2:1 stream at 8.000 cycles a block, and CI sees the final revision's runs fail, all twelve on their watchdogs, on a copy whose slicer writes its last slice's index as `SLICES - 0` (runs/038)
- the workload run's bound on both 2:1 streams is 64/L + 0.5 cycles a block instead of a fixed 4.5, which the 8-lane runs would miss at the specification's rate of 64/L
- CI: a dry run of commit 96f367c on a clean clone with an empty HOME passed 22 of 22 checks (23 min); later commits change records and documents only

Closed in release 1.3:

- interface.rst (Reset, Fabric reset alone): a configuration transfer that has started by the first `hclk` edge after `hresetn` falls (the second when `hresetn` falls within a setup time of the first) completes with the values being sent, and one still pending then is dropped; the sentence had said that a transfer not started when `hresetn` asserts is dropped
- interface.rst (Reset, Core reset alone) and integration.rst (Reset and power-up): a core reset that ends after `hresetn` rises but before the next `hclk` edge, as at power-up, also waits for the fabric reset; the request then rises one `hclk` edge later than the third after `rst_n` rises
- interface.rst (Collisions): core-domain registers answer OKAY from the fourth `hclk` edge after `rst_n` rises, and core ports accept from the `clk` edge after the core has taken its configuration; the row had said the third `hclk` edge and the fourth `clk` edge
- CI: a dry run of commit a5831d6 on a clean clone with an empty HOME passed 20 of 20 checks (37 min); later commits change this README only

Closed in release 1.2:

- after a fabric reset, a write changes in the core only the register written, because a configuration transfer carries a mask of the registers written since the last one (every register after a core reset); the bench part `fabric_rewrite` programs the registers, retires a metadata row's blocks, resets the fabric side and writes the registers again around a probe, and fails on release 1.1's RTL in both revisions (the core on META_BASE 0 for 34 cycles) and passes now (runs/035)
- the reset synchronizers' outputs reach no register that they do not clear: the `hclk` side reads an edge copy of each reset (`rst_n_edge` of `cwa_reset_sync`) where a register is not cleared, launch no longer reads the core reset, and the cache and R handshakes inside the core are taken on the ready flops; the own check `reset_terms` lists such registers on the top's synthesized netlist (1,685 on release 1.1's, none now in either revision), and CI sees it fail on a held bit fed through an OR with a synchronizer output; the reason of the reset crossing entry in both top configurations now says what the check holds
- the core-domain registers' ERROR window starts at the second `hclk` edge after `rst_n` falls and ends at the third after it rises; the bench holds the form of every ERROR response on the AHB-Lite port
- the interface now says what a core reset does to memory, that `cw_valid` and `cr_valid` can fall before the handshake, what memory holds at a base probe answer when a later write opened an entry, that the bounds in `hclk` cycles hold at the nominal periods in any phase, from which edge a read value's age counts, that from THRESHOLD 12 up the number of open entries left is not fixed, and when META_BASE can change
- the tree and route stages put back a port buffer that their repairs took out (the top's `rst_n` lost its own at the tree stage)
- `make bench` runs the base revision's bench, with a pattern to pick runs
- the final top's register skew at SS, 60.2 ps in run 036, is 36.3 ps: the route stage's levelling times each delay buffer in BUFx2 to BUFx12 and keeps the size nearest the mean (runs/037)
- one `make signoff` from a fresh clone in 2 h 30 min beside a CI run (run 037); a repeat of run 036 on 8b8f748 reproduced its `runs/signoff.csv` exactly
- CI: a dry run of commit d619378 on a clean clone with an empty HOME passed 20 of 20 checks; later commits change records and documents only

Release 1.1 closed the SRAM clock gates, the top's register skew, the power budget check and the hold buffer classes (runs/028 to runs/034).

Open:

- the two rows of `signoff/pending`: the final revision's starting utilization in the bank and the codec
- the release runs (`--release`) of releases 1.2, 1.3 and 1.4 were not run, nor a whole `make signoff` since run 037; the new own check `lanes8` was run alone on both revisions
- the sign-off command's bench, coverage and mutant checks build the design at 16 lanes, so the slicer has no coverage or mutant figure, and the 8-lane build has no synthesis or layout
- the reset-term check judges the synchronizers' outputs, not their first stages or the reset ports, and zero-delay simulation cannot show a split register, so that fault class rests on the check alone
- every simulator log of the top bench carries a warning on the input stage's issue loop (`cwa_input_stage.sv`, the `issue_valid` loop) that values may differ from run to run; it was there before this release and is not followed up
- the top's hold buffers grew from 8,684 to 13,138 (base) and from 9,411 to 10,955 (final); the largest class is now the scan shift paths within the top, whose chains are stitched before the tree and cross leaves that the levelling moved apart; ordering the chains by clock arrival is the fix the cause points to and is not done (runs/031); the shallower codec tree was tried and not taken
- the base bank's tree came out one level deeper than the final bank's (162 clock buffers against 122), which leaves the base bank 0.06 mW under its budget
- top mutants #28 (base) and #29 (final), the SRAM read gate's test enable stuck at 1, survive: the gate then opens every cycle, which no port shows; no test of the gates' clock edges exists
- the Clock tree section's last target, the partitions' registers within 60 ps of the top's mean, has no own check
- top mutant #25 still counts as a survivor in the command's mutant check, which runs only the design's bench list; the other survivors are argued in runs/015_mutant_tests.rst and runs/021_release.rst
- the final bench: a retire that also takes the entry a later write opens is caught only by the simulator's check of the retire edge through the taps (runs/022_final_bench.rst)
- WRITES, BLOCKS and FILLS are not taken past 65,535 by any run
- the project's own equivalence run proves the placed bank netlist with its registers free
- the long 2:1 stream on dirty rows measures 4.0622 against a bound of 4.0625
- the top's drop counts each partition's current at the partition's centre line

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `cwa_pkg.sv`, `top/`, `bank/`, `codec/`, `common/` (SRAM, synchronizer and reset wrappers), `macros/` (behavioural models of the three SRAM macros, simulation only) |
| `tb/` | self-checking top-level testbench, the scan shift bench and chain tracer (`tb/scan/`), the four-state bench (`tb/four_state/`) and the entry table's property check (`tb/formal/`) |
| `model/` | reference model; `protocol/` holds the Murphi models |
| `eco/` | the final revision's patches to `rtl/`, `tb/` and `model/`, and its forwarding model (`eco/final/`) |
| `constraints/` | SDC of each level, one file serving the flow and the `func` and `shift` sign-off modes |
| `flow/` | floorplan, pins, macros, power grid, taps, scan, placement, clock tree, routing, final stage, GDS merge, pictures and layout checks |
| `checks/` | the project's own layout checks (utilization, SLVT share, channels, M6 band, routing layers, the gated SRAM clock pins, the reset terms on the top's netlist, the top's register skew, the power budget, the unchanged final codec), the comparison of failed own checks with `signoff/pending`, the power breakdown's readers and the analysis scripts of the hold buffers and the SRAM gates' timing |
| `mk/` | make includes of each stage group, CI and `make signoff` |
| `tools/` | the synthesis script, the tools' command lines and their versions (`tools/README.rst`) |
| `signoff/` | sign-off configurations of the base revision, of the final revision (`signoff/final/`), the locked limits and the pending list |
| `designs/` | design descriptions of each level for the sign-off command |
| `doc/` | specification, interface, integration notes, design review, protocol models, own checks, pictures |
| `runs/` | table of runs, a record of each run that decided something, and `signoff.csv` |

## Required tools

The sign-off command `signoff` (1.6d) judges the design; nothing in this
repository repeats its checks. Synthesis, layout, simulation and equivalence
use the tools named in `tools/README.rst`. OpenROAD, KLayout's Python module,
Verilator, Python 3, GNU make and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`) are needed too, rumur for `make model`, and SymbiYosys with Yosys's slang reader for `tb/formal/`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command (`mk/ci.sh`, which ends on a line `ci: N passed, N failed`): sign-off lock, design and bench at every level with mutants at the top; the bank and the codec through detailed placement with their constraint and floorplan checks, their equivalence with the RTL and their early sign-off; the floorplan check shown to reject a flipped register file; both partitions routed to their abstracts, with their own checks and scan shift simulations; the reset-term check shown to reject a held bit fed through a synchronizer output; the four-state simulation; the final revision's twelve bench runs on its patched sources; the probe count on both revisions' sources; both revisions' bench runs at 8 codec lanes, and the final one shown to fail on a slicer that ends each block at its first slice; the top's placement with its check and early sign-off |
| `make signoff` | every level of both revisions from a clean checkout to GDS, then the whole sign-off runs (figures into `runs/signoff.csv`) with the partitions of both revisions side by side and then the two tops, each run followed by its level's own checks (layout checks, the gated SRAM pins, the top's reset terms, clock reports and the top's skew, the top's power budget, scan shift, at the top the flat checks, the four-state simulation, the probe count and the bench at 8 codec lanes, and for the final codec its identity with the base codec); ends with one verdict line a revision and level (`build/signoff/verdicts.txt`) that names the failed own checks, compares them with `signoff/pending`, and fails if any run or check failed |
| `make bank-gds`, `make codec-gds`, `make top-gds` | one level from RTL to its filled, routed layout and GDS (the top builds the partitions and their views first) |
| `make own-checks` | the own layout checks, the top's skew check and flat timing on the final layouts |
| `make probe-count-sim`, `make final-probe-count-sim` | the run that takes PROBES past both carries of its upper half, on either revision's sources |
| `make power-breakdown` | each level's workload power by group of cells, the bank's SRAM accesses with its reads and writes in the same cycle, and every level's clock gate enables and gated and ungated registers, from whole or `--only power` sign-off runs made beforehand (run 025) |
| `make handoff` | the hand-off views of every level of both revisions: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and the SDC of each mode, in `build/handoff/REVISION/LEVEL/` with a `manifest.tsv` of each file's view, corner, mode, maker, commit and SHA-256 (`doc/integration.rst`); `handoff-base` and `handoff-final` make one revision |
| `make top-congestion` | global routes of the placed top, with and without the final revision's spine demand |
| `make model` | the three Murphi protocol models, the final revision's forwarding model first (outside CI) |
| `make bench` | the base revision's bench runs of `designs/cwa_top.json` (`BENCH_TESTS` picks runs by a pattern) |
| `make final-sources` | the final revision's sources in `build/final/`: a copy of `rtl/`, `tb/` and `model/` with the patches of `eco/final/` applied |
| `make final-bench` | the final revision's twelve bench runs on its patched sources |
| `make lanes8-bench`, `make final-lanes8-bench` | either revision's twelve bench runs on a copy of its sources with `CODEC_LANES` set to 8 (`doc/simulation_checks.rst`, Bench at 8 codec lanes) |
| `make final-codec-unchanged` | the final codec's synthesised netlist, DEF, netlist and parasitics compared with the base codec's |
| `make final-layouts`, `make final-own-checks` | every level of the final revision laid out in `build/final/` with the base flow and outlines, and its own checks against the final targets |

Each level's synthesis and layout run at a pinned thread count (bank 4,
codec 8, top 8), since their results repeat exactly only at the same count.
