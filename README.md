# Guanaco-ISOE

Guanaco-ISOE is an iSCSI initiator offload engine for one 100GbE port of a storage NIC. It sits
between the host DMA engine and the TCP offload engine: it turns SCSI commands from a 256-bit host
queue into SCSI Command and Data-Out PDUs on a 128-bit AXI4-Stream, parses Data-In, R2T, SCSI
Response and NOP-In PDUs from the TOE, places read data into host memory through scatter-gather
lists, checks CRC32C header and data digests at 16 bytes a cycle, and posts 128-bit completions.
It is one flat block, top module `isoe`, in ASAP7 at 1.06 GHz (0.943 ns), with 16 SRAM macros and
an APB register interface on its own clock.

![Routed isoe, run 13: macros in the north and south rows, signal routing on M1 to M7, the grey bands are the M7 tracks kept for chip buses; supply wires are left out](runs/final.png)

The block is **not signed off**. The latest complete run, run 13 (runs/13-final-rtl.rst), took the
RTL with the third review's fixes from an empty build folder through `make signoff`, at commit
a801619 with the later clock-tree, picture and floorplan-check scripts: `SIGNOFF FAIL`, 21 checks
passed. It failed on setup by 8.6 ps (25 endpoints) and hold by 1.6 ps (one scan input), on the
reset crossings' names, and on the slew of 59 pins; the `rtl` check still differed in 12 outputs
and 385 registers. The `ir`, `clocks` and `record` checks failed only on pending rows that no
longer fail. The crossing entries now name the synchronizers as synthesis names them, and
synthesis keeps every flop for the `rtl` check. The post-route ECO stage now extracts the routed
database and repairs slew, setup and hold on it, but on run 13 its detailed route stopped
three times with DRT-1231 on an untouched scan-enable pin, so those misses stand. The
RTL itself changed once more after run 13, for a late receive exception that the task-end model
found (*Guanaco-ISOE design review*, row T8), so no run of the final RTL has reached route yet.
Open items stand in `signoff/pending` with their figures.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 0.943 ns at SS, 0.63 V, 100 C, 5% OCV | run 13: -8.6 ps at sign-off, 25 endpoints behind the core reset's write enables of the APB window words; the post-route ECO repaired it in estimation (+5.9 ps) but could not route | run 13, a801619 |
| Hold | at FF | run 13: -1.6 ps at sign-off on `scan_in[0]`; the ECO's hold repair (16 buffers) did not reach a routed database either | run 13, a801619 |
| Transmit header rate | 16 cycles or less at one builder | 9.7 cycles | run 13; commit 8799022 |
| Receive header rate | 8.0 cycles or less | 8.0 cycles | run 13; commit 8799022 |
| One beat a cycle | each way | 1.000 receive and 1.000 transmit beats a cycle | run 13; commit 8799022 |
| Size | about 50,000 cells, 16 macros | 140,277 cells at synthesis (run 13); 141,847 with the T8 fix (run 15, placement only), 16 macros | run 13, run 15 |
| Outline | 1.6:1 at 52%, fixed at RTL freeze | die 175.392 x 278.640 um (48,871 um2), core aspect 1.604, 51.87% of the freeze's area; the current netlist fills 53.40% | runs 10, 13, 15 |
| Pin edges | host, command, completion west; TOE east; APB, scan south | west 833, east 307, south 122, as the integration notes give them | run 13 |
| M7 reservation | a third of the tracks | 896 of 2,673 tracks (33.5%) | run 13 |
| SLVT share | 35% or less | 13.4% of cells on the routed database | run 13 |
| Static IR drop | 2.5% per rail | 2.06% on VDD, 1.93% on VSS at 160.8 mW (run 09: 8.78% and 8.42%) | run 13; voltage maps `runs/ir-run13.png`, `runs/ir-run09.png` |
| Power | from the sustained workload | 160.8 mW at TT, macros at the specification's figures on top of their placeholder Liberty power (estimate) | run 13 |
| Clock skew between `clk` registers | aim 60 ps at SS | 70.7 ps at sign-off extraction (424.0 to 494.7 ps), from 87.6 ps in run 09; 88 clock buffers in front of early clock gates; the aim is missed and listed as `clock_skew` | run 13 |
| Hold buffers | as few as the tree allows | 13,656 (run 09: 15,633) | run 13 |
| Scan | 16 chains in clk and one in pclk, balanced | 16 chains of 1,995 or 1,996 flops in clk and 89 in pclk; all 17 shift in simulation of the final netlist | run 13 |
| Coverage | 90% of lines and branches | 98.8% of lines, 98.05% of branches | commit 8799022, `signoff run --only design,bench,coverage,mutants` |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | commit 8799022, `signoff run --only design,bench,coverage,mutants` |
| RC fit | placement delay within 10% of extraction on 90% of arcs above 20 ps | 27.7% after three attempts (kit figures 7.9%), listed as `rc_fit` | run 11 |
| Stage margins | cover each stage's loss to sign-off | needed 310, 69 and 39 ps at placement, tree and global route; the tree and global-route margins are set to 69 and 39 from the next run, placement has none; listed as `stage_margins` | run 13 |

Open items stand in `signoff/pending` with their figures, and the run records in `runs/` give the
causes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `isoe.sv` is the top |
| `macros/` | simulation models of the regfile and SRAM macros |
| `tb/` | top-level testbench and the transaction-level reference model |
| `tests/unit/` | unit testbenches; `tests/reset/`, `tests/scan/` the reset and scan checks |
| `model/` | Murphi models of the DAU pipeline, the iSCSI exchange and the task-end rules |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | technology set-up, ORFS synthesis and the project's Tcl stages |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` is
signed off. It also uses OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout for the GDS and, outside CI, Rumur for
`make model` (Debian package `rumur`, which the machine image may lack).

## Building

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/isoe.toml --only lock,design,bench,coverage,mutants` beside the
flow through legalized global placement, then the constraint and floorplan checks (each also on a
damaged copy, where it must fail) and `signoff run --early` on the placed database, and prints
each step's time (906 s on this machine, run 14). Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan, scan swap, power grid and placement in `build/flow/` |
| `make cts`, `make groute`, `make droute`, `make eco` | clock tree with the scan restitch and clock-gate balance, global route, detailed route with fill, and the post-route ECO, which extracts the routed database and repairs slew, setup and hold on it |
| `make final` | extraction, final timing, netlist, DEF and GDS, and a picture of the routed block |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/isoe.toml` in both modes and the project's own checks on the final database (scan shift through every chain, the four-state reset simulation, floorplan, pin, M7 and SLVT targets, stage margins, hand-off views); `RECORD=1` also renews `runs/signoff.csv` |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty for SS and FF, netlist, SPEF, SDC |
| `make rc-fit`, `make margins`, `make clock-skew` | the RC fit against extraction, the setup margin of each stage, and the clock skew between `clk` registers by clock-gate group |
| `make unit` | every unit testbench |
| `make model` | the three Murphi models (DAU pipeline, iSCSI exchange, task end), about five minutes |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs
changes.
