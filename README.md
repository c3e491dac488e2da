# Guanaco-ISOE

Guanaco-ISOE is an iSCSI initiator offload engine for one 100GbE port of a storage NIC. It sits
between the host DMA engine and the TCP offload engine: it turns SCSI commands from a 256-bit host
queue into SCSI Command and Data-Out PDUs on a 128-bit AXI4-Stream, parses Data-In, R2T, SCSI
Response and NOP-In PDUs from the TOE, places read data into host memory through scatter-gather
lists, checks CRC32C header and data digests at 16 bytes a cycle, and posts 128-bit completions.
It is one flat block, top module `isoe`, in ASAP7 at 1.06 GHz (0.943 ns), with 16 SRAM macros and
an APB register interface on its own clock.

![Routed isoe, run 26: macros in the north and south rows, signal routing on M1 to M7, the grey bands are the M7 tracks kept for chip buses; supply wires are left out](runs/final.png)

The block is **signed off**. Run 26 (runs/26-margin-and-skew-signoff.rst) took commit 699949f
through `make signoff` and gave `SIGNOFF PASS` in both modes (28 checks, the lock included), with
setup +48.7 ps and hold +2.1 ps, and every one of the project's own checks passed (11 of 11: scan
shift, the reset check, the floorplan targets, the stage margins, the clock skew, the views and the
damaged copies). Its build folder was empty when the run began with `make groute` on ec1fca6. The
clone then moved to 699949f, whose changes touch no input of the stages up to global route, before
`make signoff` went on from detailed route.

The RC fit stays open in `signoff/pending` after three attempts: 27.7% of arcs within 10% of
extraction against 90% (runs/11-rc-fit.rst). The requirements let a target that three
well-founded attempts have missed stand with its best figure, so it does not hold up the sign-off.

Release 1.1 (tag v1.1) is the commit that adds run 26's record to 699949f and changes nothing but
documents, runs/ and the pending list. Run 27 took the tagged commit from an empty build folder
through `make signoff` in one call and gave run 26's figures: `SIGNOFF PASS`, 11 of 11 own checks,
and the same `runs/signoff.csv`. Release 1.0 (tag v1.0) rests on run 18.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 0.943 ns at SS, 0.63 V, 100 C, 5% OCV | +48.7 ps at sign-off in `func` (run 24: +36.6 ps) | run 26, 699949f |
| Hold | at FF | +2.1 ps at sign-off, after the ECO's swaps of 1 cell and 9 clock buffers to SLVT (-0.3 ps before them; run 24: +0.29 ps) | run 26, 699949f |
| Transmit header rate | 16 cycles or less at one builder | 9.7 cycles | run 26, 699949f |
| Receive header rate | 8.0 cycles or less | 8.0 cycles | run 26, 699949f |
| One beat a cycle | each way | 1.000 receive and 1.000 transmit beats a cycle | run 26, 699949f |
| Size | about 50,000 cells, 16 macros | 141,831 standard cells and 16 macros at synthesis (141,847 instances in all) | run 26, 699949f |
| Outline | 1.6:1 at 52%, fixed at RTL freeze | die 175.392 x 278.640 um (48,871 um2), core aspect 1.604, 51.87% of the freeze's area; the final netlist fills 53.40% | runs 10, 19 |
| Pin edges | host, command, completion west; TOE east; APB, scan south | west 833, east 307, south 122, as the integration notes give them | run 19, b50e100 |
| M7 reservation | a third of the tracks | 896 of 2,673 tracks (33.5%) | run 26, 699949f |
| SLVT share | 35% or less | 13.5% of cells on the routed database (21,722 of 161,010) | run 26, 699949f |
| Static IR drop | 2.5% per rail | 2.06% on VDD, 1.93% on VSS (run 09: 8.78% and 8.42%) | run 26, 699949f; voltage maps `runs/ir-run13.png`, `runs/ir-run09.png` |
| Power | from the sustained workload | 161.5 mW at TT (161.51 mW), macros at the specification's figures on top of their placeholder Liberty power (estimate) | run 26, 699949f |
| Slew | at most 0.32 ns (sign-off limit) | no pin over the limit at any corner, worst 0.280 ns at SS | run 26, 699949f |
| Clock slew | at most 60 ps (sign-off limit) | 45.3 ps at TT, met at every corner | run 26, 699949f |
| Clock skew between `clk` registers | aim 60 ps at SS | 53.7 ps at extraction (428.7 to 482.4 ps; run 24: 65.4 ps) | run 26, 699949f |
| Hold buffers | as few as the tree allows | 13,381 at the tree and 1,948 at global route (1,942 and 6 in its two passes; run 24: 12,809 and 1,973) | run 26, 699949f |
| Scan | 16 chains in clk and one in pclk, balanced | chains of 2,014 to 2,015 flops in clk and 89 in pclk; all 17 shift in simulation of the final netlist, and both damaged copies fail | run 26, 699949f |
| Coverage | 90% of lines and branches | 98.86% of lines, 98.24% of branches | run 26, 699949f |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 18 of 20; survivors 103 and 106 are argued in runs/04-mutants.rst, not caught | run 26, 699949f |
| RC fit | placement delay within 10% of extraction on 90% of arcs above 20 ps | 27.7% after three attempts (kit figures 7.9%), listed as `rc_fit` | run 11 |
| Stage margins | cover each stage's loss to sign-off | 93, 84 and 27 ps needed at placement, tree and global route against the flow's 140, 90 and 60 ps (run 24: 162, 68 and 50 against 120, 90 and 60) | run 26, 699949f; placement's margin derived from the trial in runs/24-port-model-signoff.rst, the tree's and global route's from runs 16 to 20 |

Open items stand in `signoff/pending` with their figures, and the run records in `runs/` give the
causes. Known weaknesses: hold at FF is met by 2.1 ps, the tree's margin covers its loss by 6 ps,
the ECO's buffering stays off while its route stops with DRT-1231, mutants 103 and 106 survive, and
about 20 register bits are never read.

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
flow through legalized global placement, then the constraint, shift-mode `scan_en` and floorplan
checks (each also on a damaged copy, where it must fail) and `signoff run --early` on the placed database, and prints
each step's time (906 s on this machine, run 14). Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan, scan swap, power grid and placement in `build/flow/` |
| `make cts`, `make groute`, `make droute`, `make eco` | clock tree with its leaf repair, the scan restitch and clock-gate balance, global route, detailed route with fill, and the post-route ECO, which extracts the routed database and swaps cells between LVT and SLVT in place for setup, hold (data cells, and the clock buffer above a capture register), clock skew (the clock buffer above the latest `clk` registers) and slew; its buffering tier is off while its route stops with DRT-1231 |
| `make final` | extraction, final timing, netlist, DEF and GDS, and a picture of the routed block |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/isoe.toml` in both modes and, beside it, the project's own checks on the final database (scan shift through every chain, the four-state reset simulation, floorplan, pin, M7 and SLVT targets, `scan_en` timed to every SE pin in `shift`, stage margins, clock skew, hand-off views, the LEF's M7 bands, and the Data-Out rate at one to three builders); `RECORD=1` also renews `runs/signoff.csv` |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty for SS and FF, netlist, SPEF, SDC |
| `make rc-fit`, `make margins`, `make clock-skew` | the RC fit against extraction, the setup margin of each stage, and the clock skew between `clk` registers by clock-gate group |
| `make gate-latency` | the insertion delay below each clock gate on the final database (or `GATE_STAGE=cts`), fitted against its register count, and what the tree adds to the core port paths, written into `flow/gate_latency_fit.tcl`, which placement uses |
| `make unit` | every unit testbench |
| `make bench-builders` | the top-level testbench built at one, two and three builders, each running 60 queued one-PDU R2Ts and failing when Data-Out headers come slower than 16/`BUILDERS` cycles |
| `make check-scan-enable`, `make check-lef` | the `shift` constraints on a database, which must time every SE pin from `scan_en`, and the hand-off LEF, which must leave the eight M7 bands free and cover the rest of M7; each has a `-damaged` form that must fail |
| `make model` | the three Murphi models (DAU pipeline, iSCSI exchange, task end), about five minutes |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs
changes.
