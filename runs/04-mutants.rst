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

=========================================  ==========  ==========  =====
Draw                                       First run   After       Bar
=========================================  ==========  ==========  =====
30 over all modules (one proved equal)     26 of 30    26 of 30    85%
20 more in control logic                   17 of 20    18 of 20    70%
=========================================  ==========  ==========  =====

Six survivors remain. What each needs:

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
* ``isoe_dau_arbiter`` rotate constant, ``isoe_reset_sync`` first stage never reset and
  ``isoe_tx_stream`` port register reloading while ``tcp_tx_tvalid`` is low: each changes only
  what the specification leaves free (grant order among clients, a reset that ends one edge
  earlier, ``tcp_tx_tdata`` while not valid), so no port-level test can tell.
