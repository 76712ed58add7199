# Sinter-CWA

Sinter-CWA is the compressed-line write assembler of a mobile SoC's system
cache. It gathers 64-byte cache-line writes into 256-byte blocks in four bank
partitions, compresses each full block (zero, constant, 8-bit or 16-bit deltas
from its first word, or raw) in a codec partition, and writes the sectors and
a 4-bit code per block to memory over an AXI4 port. Partial blocks are filled
from memory first. It is built in ASAP7 at a 1.125 GHz core clock (888 ps),
with AHB-Lite registers on a 400 MHz fabric clock, as one hierarchical block:
`cwa_top` with four `cwa_bank` and one `cwa_codec`.

![cwa_top placed, banks and codec as macros](doc/images/cwa_top_placed.png)

The design is not signed off. This revision is the trial netlist: the full
RTL at full size, its testbench and models, constraints, and the
partitions and the top taken through detailed placement on their designed
floorplans, and the bank routed. The figures below come from the commits that each source names.

## Targets and results

Figures come from the runs recorded in `runs/` (commit named in each) and
from the sign-off command's checks named in the last column. Slack figures
are the flow's own, at placement with ideal clocks or, for the routed bank,
on its extracted routes; none is a sign-off result.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| core clock, SS, 5% OCV, 3% setup uncertainty | 888 ps, WNS >= 0 | bank +26.3 ps, codec +41.3 ps, top +44.1 ps at placement | runs 003, 004, 005 |
| placed timing of the trial netlist | WNS >= -44 ps | met at every level | runs 003, 004, 005 |
| block cycles at 2:1, 16 lanes | 4.0 | 4.000 | bench check, commit fed3f48 (run 007) |
| block cycles, raw | 8.0 | 8.000 | bench check, commit fed3f48 (run 007) |
| block cycles at 2:1 beyond 1 MB | stated | 4.062 | bench check, commit fed3f48 (run 007) |
| write to byte-valid SRAM | at most 7 cycles | 5 by construction, RTL assertions | specification, pipeline |
| planned cells | about 110,000 | 109,926 flat | run 001 |
| starting utilization, bank and codec | 50% | 51.0% and 50.9% | runs 003, 004 |
| channels between partitions | at most 12 um | 12.0 um | run 005 |
| SLVT share | at most 35% | bank 3.1%, codec 4.9% | runs 003, 004 |
| static IR drop, partition share | 1% | bank 1.03% VDD, 1.34% VSS; codec 0.97%, 0.81% (placement estimates) | run 004 |
| global route of the top | no overflow | 0 (base revision's buses only) | run 005 |
| mutants caught, all / control | 85% / 70% | 86.7% / 90% | sign-off mutants check, commit f280c4c (run 008) |
| bank routed, SS setup / FF hold | no violation | +78.6 ps / +6.7 ps, 0 DRC, 0 overflow (flow's extraction) | run 009 |
| whole sign-off run | SIGNOFF PASS | not run | |

## Status

Closed in this revision:

- specification, interface and design-review table (`doc/`)
- reference model, full RTL at full size (four banks of nine register files, codec at 16 lanes, metadata cache with both SRAMs) and the self-checking testbench, whose twelve runs pass in the sign-off command's bench check
- constraints of every level for the flow and both sign-off modes, and early sign-off of each level on its placed DEF
- each partition and the top floorplanned from the first synthesis and placed, with scan flops swapped and stitched by location, the placed partitions proved equal to their RTL
- the two Murphi protocol models (`make model`, outside CI), whose findings are in `doc/protocol_models.rst`

Open, each listed in `signoff/pending` with its figure where sign-off
judges it:

- six surviving mutants still want better tests, although the bars are met
  (26 of 30 and 18 of 20 caught, commit f280c4c, run 008): the bank's age
  matrix and idle-counter resets, the written-flag update, a stream-mux valid,
  a term of the BUSY status and bit 31 of the WRITES counter
- clock trees and routing of the codec and the top, GDS at every level and
  every check that needs them; gate simulation, coverage and the whole
  sign-off run of each level (the bank alone is routed, run 009)
- design-review findings R5, R9 (with the final revision's buses) and R11,
  which belong to routing; the bank's placement-stage drop estimate is just
  over its 1% share
- the per-level cell counts (134,772 placed apart) exceed the specification's split,
  though the flat count meets 110,000 (run 001)

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `cwa_pkg.sv`, `top/`, `bank/`, `codec/`, `common/` (SRAM, synchronizer and reset wrappers), `macros/` (behavioural models of the three SRAM macros, simulation only) |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model; `protocol/` holds the Murphi models |
| `constraints/` | SDC of each level, one file serving the flow and the `func` and `shift` sign-off modes |
| `flow/` | floorplan, pins, macros, power grid, taps, scan, placement and checks |
| `tools/` | the synthesis script, the tools' command lines and their versions (`tools/README.rst`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions of each level for the sign-off command |
| `doc/` | specification, interface, design-review table, protocol models |
| `runs/` | table of runs and a record of each run that decided something |

## Required tools

The sign-off command `signoff` (1.6d) judges the design; nothing in this
repository repeats its checks. Synthesis, layout, simulation and equivalence
use the tools named in `tools/README.rst`. OpenROAD, Verilator, Python 3,
GNU make and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) are
needed too, and rumur for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command (`mk/ci.sh`, which ends on a line `ci: N passed, N failed`): sign-off lock, design and bench at every level with mutants at the top; the bank and the codec through detailed placement with their constraint and floorplan checks, their equivalence with the RTL and their early sign-off; the floorplan check shown to reject a flipped register file; the top's placement with its check and early sign-off |
| `make bank-place`, `make codec-place`, `make top-place` | one level from RTL through detailed placement (the top builds the partitions and their abstracts first) |
| `make bank-cts bank-route bank-detail-route` | the bank's clock tree, global route and detailed route with hold repair at FF |
| `make model` | the two Murphi protocol models (outside CI) |
