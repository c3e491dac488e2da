Top-level testbench on the integrated RTL
=========================================

The testbench in ``tb/`` was written from the specification while the units were written, and
first met the integrated RTL through ``signoff run signoff/isoe.toml --only design,bench``. The
first run passed one run of twelve::

  FAIL  bench        5 of 16 items passed, 75 s
        fail run/test=workload: BENCH FAIL completion 0000...0001 for task host_id 1 (tag 0, conn 0),
        expected one of: 00000240000000000000000000000001/...

The failures had five causes, all in the RTL:

* Write completions carried 0 in the bytes field. The parser now takes bytes sent from the
  descriptor for a write task's status.
* A StatSN error, an unknown opcode, an AHS or a Reject that named a live task left the task to
  the sweep instead of ending it with an exception completion. Every exception whose ITT names a
  live task of the connection now ends that task, and a status-taken bit in the descriptor stops
  a second completion.
* An APB access whose setup phase fell inside the APB reset never completed.
* A connection parked on a closed window stayed parked after disable, sweep and enable.
* The receive header rate was 8.67 cycles: placement read each new task's first SG entry only when
  its entry arrived. The parser now names the next read task early, so placement prefetches it.

Afterwards all twelve runs pass, and they still pass after the reset and port changes of run 02::

  PASS  design       14 of 14 items passed, 36 s
  PASS  bench        16 of 16 items passed, 92 s
  figures: bench_tx_header_cycles=9.51 bench_rx_header_cycles=8

=========================  ======  =====
Figure                     Before  After
=========================  ======  =====
runs passing               1       12
bench_rx_header_cycles     8.67    8.00
bench_tx_header_cycles     9.51    9.51
=========================  ======  =====

The transmit figure is above the locked goal of 8.0, which assumes two builders (run 01), and
inside the requirements' bar of 16 cycles at one builder; it stands in ``signoff/pending``.

Not yet run on these benches: coverage, mutants and gate-level simulation. The mutants check
stopped before its first mutant, because the RTL as Yosys reads it failed the workload run
(transmit data digest 0); that difference is under study.
