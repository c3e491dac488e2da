# Guanaco-ISOE

Guanaco-ISOE is an iSCSI initiator offload engine for one 100GbE port of a storage NIC. It sits
between the host DMA engine and the TCP offload engine: it turns SCSI commands from a 256-bit host
queue into SCSI Command and Data-Out PDUs on a 128-bit AXI4-Stream, parses Data-In, R2T, SCSI
Response and NOP-In PDUs from the TOE, places read data into host memory through scatter-gather
lists, checks CRC32C header and data digests at 16 bytes a cycle, and posts 128-bit completions.
It is one flat block, top module `isoe`, in ASAP7 at 1.06 GHz (0.943 ns), with 16 SRAM macros and
an APB register interface on its own clock.

![Routed isoe, run 33: macros in the north and south rows, signal routing on M1 to M7, the grey bands are the M7 tracks kept for chip buses; supply wires are left out](runs/final.png)

The signoff command gives `SIGNOFF PASS` for this commit's design, but the block is **not signed
off in full**: the RC fit target stays missed, and placement's setup margin does not cover its
loss to sign-off in the latest layout. Run 33 (runs/33-open-packet-sweep-signoff.rst) laid out the
RTL of 5e4c236, in which a sweep waits for every receive packet that is open, a packet that begins
while its connection is disabled is dropped with code 12, and no row read is skipped behind such a
packet. It also takes a tree setup margin of 130 ps. `make signoff` gave
`SIGNOFF PASS isoe: 28 passed`, with setup +63.7 ps and hold +2.0 ps, and 15 of its 16 steps
passed. `signoff/pending` keeps the RC fit (27.7% of arcs within 10% of extraction against 90%
after three attempts, runs/11-rc-fit.rst) and the stage margins (placement's 140 ps against 186 ps
needed at the `cmd_` port registers, run 33). The hand-off goes on from run 33's routed database.

Release 1.2 (tag v1.2) rests on runs 29 and 30. Its aborted reads can report the bytes of dropped
PDUs, and a sweep can end while the TOE pauses inside a packet of the swept connection. Run 31
(runs/31-release-rebuild.rst) rebuilt it from an empty build folder and gave run 29's final netlist
byte for byte. Release 1.1 (tag v1.1) rests on runs 26 and 27, release 1.0 (tag v1.0) on run 18. No
ECO script or patch belongs to the repairs since release 1.1, which all went through new layouts.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 0.943 ns at SS, 0.63 V, 100 C, 5% OCV | +63.7 ps at sign-off (0.063652 ns) and on the extracted final database (run 32: +38.5 ps) | run 33 (5e4c236) |
| Hold | at FF | +2.0 ps at sign-off (0.002015 ns) and on the extracted final database, after the ECO's swaps of 5 clock buffers (run 32: +2.1 ps) | run 33 (5e4c236) |
| Transmit header rate | 16 cycles or less at one builder; 16/`BUILDERS` at two and three; each PDU's data in one SG entry | 9.71 cycles in the workload; with 60 queued one-PDU R2Ts 13.00, 6.51 and 4.98 cycles at one, two and three builders (`make bench-builders`) | run 33 (5e4c236, bc234c2) |
| Receive header rate | 8.0 cycles or less | 8.0 cycles (8.00 in the workload) | run 33 (5e4c236, bc234c2) |
| One beat a cycle | each way | 1.000 receive and 1.000 transmit beats a cycle | runs 28 and 29 (f6baa6b, d97de1d) |
| Size | about 50,000 cells, 16 macros | 142,536 standard cells and 16 macros at synthesis | run 33 (5e4c236) |
| Outline | 1.6:1 at 52%, fixed at RTL freeze | die 175.392 x 278.640 um (48,871 um2), core aspect 1.604, 51.87% of the freeze's area; the final netlist fills 53.40% | runs 10, 19 |
| Pin edges | host, command, completion west; TOE east; APB, scan south | west 833, east 307, south 122, as the integration notes give them | run 19, b50e100 |
| M7 reservation | a third of the tracks, free to chip buses | 896 of 2,673 tracks (33.5%); the LEF leaves the eight bands free on M7 and obstructs the rest (`make check-lef`) | runs 28 and 29 (f6baa6b, d97de1d) |
| SLVT share | 35% or less | 14.8% of cells on the routed database (23,781 of 161,120) | run 33 (5e4c236) |
| Static IR drop | 2.5% per rail | 2.06% at worst (14.4 mV; run 09: 8.78% and 8.42%) | runs 28 and 29 (f6baa6b, d97de1d); voltage maps `runs/ir-run13.png`, `runs/ir-run09.png` |
| Power | from the sustained workload | 161.6 mW at TT (161.61 mW), macros at the specification's figures on top of their placeholder Liberty power (estimate) | run 33 (5e4c236) |
| Slew | at most 0.32 ns (sign-off limit) | 0.289 ns at worst (SS), 0.262 ns at FF, in both modes, after the ECO moved 20 loads of one 65-load net to a new buffer (run 28: 0.3376 ns at FF) | run 29, d97de1d |
| Clock slew | at most 60 ps (sign-off limit) | 41.8 ps, met at every corner | runs 28 and 29 (f6baa6b, d97de1d) |
| Clock skew between `clk` registers | aim 60 ps at SS | 51.6 ps at extraction (run 32: 52.3 ps) | run 33 (5e4c236) |
| Hold buffers | as few as the tree allows | 13,582 at the tree and 1,295 at global route (1,283 and 12 in its two passes; run 32: 14,258 and 2,363) | run 33 (5e4c236) |
| Scan | 16 chains in clk and one in pclk, balanced | chains of 2,015 to 2,016 flops in clk and 89 in pclk; all 17 shift in simulation of the final netlist, and both damaged copies fail | runs 28 and 29 (f6baa6b, d97de1d) |
| Coverage | 90% of lines and branches | 98.86% of lines, 98.30% of branches | runs 28 and 29 (f6baa6b, d97de1d) |
| Mutants | 85% of 30, 70% of 20 | passed; survivors 1 (taken to be equivalent, not proved, run 32) and 106 (argued in runs/04-mutants.rst), not caught | run 33 (5e4c236, bc234c2) |
| RC fit | placement delay within 10% of extraction on 90% of arcs above 20 ps | 27.7% after three attempts (kit figures 7.9%), listed as `rc_fit` | run 11 |
| Stage margins | cover each stage's loss to sign-off | 186, 45 and 20 ps needed at placement, tree and global route against the flow's 140, 130 and 60 ps, so placement's margin is short at the `cmd_` port registers and listed as `stage_margins` (run 32: 106, 106 and 41 against 140, 90 and 60) | run 33 (5e4c236); placement's margin derived from the trial in runs/24-port-model-signoff.rst, the tree's from run 32, global route's from runs 16 to 20 |
| `scan_en` in `shift` | 4 ns input delay at the 10 ns shift clock | every one of 32,520 SE pins has a setup and a hold check, worst setup slack +1,823.6 ps and worst hold slack +17.5 ps over both corners (`make check-scan-enable`) | run 33 (5e4c236) |

Rows that still name runs 28 and 29 give figures that were not read out again for run 33, whose
sign-off passed the same limits. Open items stand in `signoff/pending` with their figures, and the run records in `runs/` give the
causes. Known weaknesses: hold at FF is met by 2.0 ps, `scan_en` reaches its latest SE pin through a
serial chain of buffers (4,475 ps after launch in run 33, cause not found), the ECO's
rerun of a route that stops with DRT-1231 has never run, mutants 1 and 106 survive (run 33), about 20
register bits are never read, and at three builders the R2T hand-out meets its 5.33 cycles by
0.35 cycles. Two faults found by the design reviews are open and need a new layout
(doc/design_review.rst). A receive packet shorter than 48 bytes can load its tag or connection into
the row read that the PDU before it still waits to issue, so that PDU is judged against another
task's row (I1, serious, older than the present RTL, shown by a scratch stress of the parser's unit
bench). The give-way between a write's transmit exception and its SCSI Response completion turns on
whether the parser's descriptor port has a request ungranted (G2, minor, not simulated).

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
| `make cts`, `make groute`, `make droute`, `make eco` | clock tree with its leaf repair, the scan restitch and clock-gate balance, global route, detailed route with fill, and the post-route ECO, which extracts the routed database and swaps cells between LVT and SLVT in place for setup, hold (data cells, and the clock buffer above a capture register), clock skew (the clock buffer above the latest `clk` registers) and slew, then moves loads over the slew limit to a new buffer and routes the changed nets again |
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
