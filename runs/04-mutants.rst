Mutants, and a part-select that read differently after Yosys
============================================================

``signoff run signoff/isoe.toml --only mutants -j 4`` first stopped before any mutant::

  error run: with no mutant on, run test=workload of isoe_tb does not pass on the RTL as Yosys
  reads it: BENCH FAIL transmit data digest 00000000, expected e89b78e0

The same failure showed at unit level: the Yosys form of ``isoe_tx_stream`` failed 482 of 1,229
checks of its unit bench, exactly the packets with a data digest, while the RTL passed them all.
The cause was one line in ``isoe_tx_stream_align``, an assignment to a variable part-select
(``digest_lane[32*w_words +: 32] = digest``). Yosys writes it as a select of the 32-bit digest at a
negative offset, which it reads correctly, but Verilator 5.046 takes the offset as 0 there (it
warns SELRANGE), so the digest landed in lane 0 only. Synthesis was right; the Verilog that the
mutant and gate-level checks simulate was not. The line now builds each 32-bit lane with constant
indices. Yosys ``equiv_simple`` proves all 131 FIFO data bits equal to the old form, and no other
variable select in the design reads past its source.

After the fix the check passed in 601 s at four jobs (about 8 s of wall time a mutant):

=========================================  ========  =====
Draw                                       Caught    Bar
=========================================  ========  =====
30 over all modules (one proved equal)     26 of 30  85%
20 more in control logic                   17 of 20  70%
=========================================  ========  =====

Seven mutants survived the first run. The testbench gained five checks for them (ready and valid
low and the flushes high up to the second edge after reset, the receive header rate as a pass
condition, sixteen back-to-back NOP-Ins across two connections, and a disable and sweep of every
connection at the end of each run), but none of the seven was caught by them.

The ``apb_reset`` run then gained a phase with the core clock at 40 ns, eight times the APB period.
An APB access to a core register then reaches the core seven core cycles after the one before. An
uncontended window command is answered one cycle sooner, but one that waits for its grant while
commands keep the connection group busy is not, so some writes to WIN_MASK find the window busy.
Each word is written until one write is refused, and its value is read back. This catches the
mask-word mutant. The rerun at four jobs::

  PASS  mutants      2 of 2 items passed, 528 s

The specification then gained a table of the edges of a core reset release (*Guanaco-ISOE
interface*, section Resets), and the reset checks of the testbench were brought up to it. They had
held the ports closed and the flushes high only at the samples taken on the first two edges after
``rst_n`` rises. A sample shows what the edge before it left. The ports may open on edge 3 at the
earliest and the flushes fall on edge 4 at the earliest, so the bench now holds every ready and
valid output low up to the sample on edge 3 and both flushes high up to the sample on edge 4. A
valid output that is high while a flush is high also fails, because the valid outputs stay low
until the flushes have fallen. The checks apply at every release outside test mode, which is the
bring-up of every run and the core resets of the ``core_reset`` and ``apb_reset`` runs.

A first stage that is never reset lets the ports open one edge early, and the mutant now fails at
bring-up in the ``workload`` run::

  BENCH FAIL ready or valid high at edge 3 after rst_n rose: cmd_ready 1 cpl_valid 0 rd_req 0 rd_ready 1 wr_req 0 wr 0 tx 0 rx_ready 1

These runs use the RTL in which the port gating stage takes ``stage2``. All 12 runs pass
(7.5 s of simulation together), coverage is unchanged at 99.4% of lines and 98.5% of branches,
and the mutant check at four jobs gave::

  PASS  mutants      2 of 2 items passed, 450 s

=========================================  ==========  ==========  ===========  =====
Draw                                       First run   Mask word   Reset edges  Bar
=========================================  ==========  ==========  ===========  =====
30 over all modules (one proved equal)     26 of 30    26 of 30    27 of 30     85%
20 more in control logic                   17 of 20    18 of 20    18 of 20     70%
=========================================  ==========  ==========  ===========  =====

The gate-level runs of the testbench were not repeated with the new checks.

Five survivors remain. What each needs:

* ``isoe_rx_parser`` beat take (``~c_read_pending`` stuck at 1) and ungranted descriptor request
  (``~d_req_ready`` inverted in ``d_ungranted``): both need a connection-row read or a descriptor
  update still waiting for its grant when the next header arrives. The ``back_to_back`` run now
  releases 48 held responses and R2Ts at once on alternating connections while new commands are
  appended. A header then does wait on the pending read, but only in the cycle in which the read
  is taken, so the beat-take mutant changes nothing there, and the descriptor-side one is not
  caught either.
* ``isoe_dau_lane`` bypass stuck at 1 on R2T lane 1: it shows only when an R2T row is read in the
  cycle its write lands with another R2T write right behind it. The parser writes one row per R2T
  PDU and the APB window can't be timed to the cycle, so no run reaches it.
* ``isoe_dau_arbiter`` rotate constant and ``isoe_tx_stream`` port register reloading while
  ``tcp_tx_tvalid`` is low: each changes only what the specification leaves free (grant order
  among clients, ``tcp_tx_tdata`` while not valid), so no port-level test can tell.
