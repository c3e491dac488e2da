# Guanaco-ISOE

Guanaco-ISOE is an iSCSI initiator offload engine for one 100GbE port of a storage NIC. It sits
between the host DMA engine and the TCP offload engine: it turns SCSI commands from a 256-bit host
queue into SCSI Command and Data-Out PDUs on a 128-bit AXI4-Stream, parses Data-In, R2T, SCSI
Response and NOP-In PDUs from the TOE, places read data into host memory through scatter-gather
lists, checks CRC32C header and data digests at 16 bytes a cycle, and posts 128-bit completions.
It is one flat block, top module `isoe`, in ASAP7 at 1.06 GHz (0.943 ns), with 16 SRAM macros and
an APB register interface on its own clock.

![Routed isoe, run 24: macros in the north and south rows, signal routing on M1 to M7, the grey bands are the M7 tracks kept for chip buses; supply wires are left out](runs/final.png)

The signoff command passes: run 24 (runs/24-port-model-signoff.rst) took commit c6a4e54 from an
empty build folder through `make signoff` and gave `SIGNOFF PASS` in both modes (28 checks, the
lock included), with setup +36.6 ps and hold +0.29 ps. The block is still **not signed off**,
because two of the project's own checks fail. Placement's stage margin needs 162 ps against the
120 ps that the flow applies: placement's clock-gate and port models took the need down from run
21's 274 ps, and what is left is at clock-gate enables, since the tree builder moves every gate to
the centre of its registers after placement has timed the enable net. Placement now moves the
gates there itself, and a trial of that change through the final stage took the need to 127 ps,
still 7 ps short, with no sign-off run yet. The clock skew between
`clk` registers is 65.4 ps against the 60 ps aim (run 21: 54.3 ps), and 59.0 ps in that trial. The RC fit (three attempts)
also stays open. All three stand in `signoff/pending`. Figures in the table below that name run 19
are the last that a run record gives: later runs passed those checks too, but their records kept
no figures for them.

Release 1.0 (tag v1.0) rests on run 18 (runs/18-leaf-repair-signoff.rst), commit c392ec9, whose
`make signoff` gave `SIGNOFF FAIL` only on two stale pending rows, which the release commit
removes. A full sign-off of the release commit itself has not been run.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 0.943 ns at SS, 0.63 V, 100 C, 5% OCV | +36.6 ps at sign-off in `func` (run 21: +50.6 ps) | run 24, c6a4e54 |
| Hold | at FF | +0.29 ps at sign-off, with nothing for the ECO to repair (run 21: +2.1 ps after 16 clock-buffer swaps) | run 24, c6a4e54 |
| Transmit header rate | 16 cycles or less at one builder | 9.7 cycles | run 19, b50e100 |
| Receive header rate | 8.0 cycles or less | 8.0 cycles | run 19, b50e100 |
| One beat a cycle | each way | 1.000 receive and 1.000 transmit beats a cycle | run 19, b50e100 |
| Size | about 50,000 cells, 16 macros | 141,831 standard cells and 16 macros at synthesis (141,847 instances in all) | run 24, c6a4e54 |
| Outline | 1.6:1 at 52%, fixed at RTL freeze | die 175.392 x 278.640 um (48,871 um2), core aspect 1.604, 51.87% of the freeze's area; the final netlist fills 53.40% | runs 10, 19 |
| Pin edges | host, command, completion west; TOE east; APB, scan south | west 833, east 307, south 122, as the integration notes give them | run 19, b50e100 |
| M7 reservation | a third of the tracks | 896 of 2,673 tracks (33.5%) | run 24, c6a4e54 |
| SLVT share | 35% or less | 13.4% of cells on the routed database (21,474 of 160,443) | run 24, c6a4e54 |
| Static IR drop | 2.5% per rail | 2.06% on VDD, 1.93% on VSS (run 09: 8.78% and 8.42%) | run 19, b50e100; voltage maps `runs/ir-run13.png`, `runs/ir-run09.png` |
| Power | from the sustained workload | 161.5 mW at TT (161.47 mW), macros at the specification's figures on top of their placeholder Liberty power (estimate) | run 24, c6a4e54 |
| Slew | at most 0.32 ns (sign-off limit) | no pin over the limit at any corner, worst 0.305 ns at SS (run 18: 0.288 ns) | run 19, b50e100 |
| Clock slew | at most 60 ps (sign-off limit) | 44.8 ps at TT, met at every corner | run 19, b50e100 |
| Clock skew between `clk` registers | aim 60 ps at SS | 65.4 ps at extraction, over the aim and listed as `clock_skew` (run 21: 54.3 ps) | run 24, c6a4e54 |
| Hold buffers | as few as the tree allows | 12,809 at the tree and 1,973 at global route (1,963 and 10 in its two passes; run 21: 14,326 and 1,577) | run 24, c6a4e54 |
| Scan | 16 chains in clk and one in pclk, balanced | 14 chains of 2,015 and 2 of 2,014 flops in clk, 89 in pclk; all 17 shift in simulation of the final netlist, and both damaged copies fail | run 19, b50e100 |
| Coverage | 90% of lines and branches | 98.8% of lines, 98.05% of branches | run 19, b50e100 |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | run 24, c6a4e54 |
| RC fit | placement delay within 10% of extraction on 90% of arcs above 20 ps | 27.7% after three attempts (kit figures 7.9%), listed as `rc_fit` | run 11 |
| Stage margins | cover each stage's loss to sign-off | run 24 needs 162, 68 and 50 ps at placement, tree and global route against the flow's 120, 90 and 60 ps, so placement falls short; listed as `stage_margins` (run 21, without placement's models: 274, 83 and 56 ps) | run 24, c6a4e54; tree and global-route margins set from runs 16 to 20 |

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
| `make cts`, `make groute`, `make droute`, `make eco` | clock tree with its leaf repair, the scan restitch and clock-gate balance, global route, detailed route with fill, and the post-route ECO, which extracts the routed database and swaps cells between LVT and SLVT in place for setup, hold (data cells, and the clock buffer above a capture register) and slew; its buffering tier is off while its route stops with DRT-1231 |
| `make final` | extraction, final timing, netlist, DEF and GDS, and a picture of the routed block |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/isoe.toml` in both modes and, beside it, the project's own checks on the final database (scan shift through every chain, the four-state reset simulation, floorplan, pin, M7 and SLVT targets, stage margins, hand-off views); `RECORD=1` also renews `runs/signoff.csv` |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty for SS and FF, netlist, SPEF, SDC |
| `make rc-fit`, `make margins`, `make clock-skew` | the RC fit against extraction, the setup margin of each stage, and the clock skew between `clk` registers by clock-gate group |
| `make gate-latency` | the insertion delay below each clock gate on the final database (or `GATE_STAGE=cts`), fitted against its register count, and what the tree adds to the core port paths, written into `flow/gate_latency_fit.tcl`, which placement uses |
| `make unit` | every unit testbench |
| `make model` | the three Murphi models (DAU pipeline, iSCSI exchange, task end), about five minutes |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs
changes.
