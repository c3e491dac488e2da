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

Survivors on the frozen RTL
---------------------------

On the RTL frozen with the review fixes,
``signoff run signoff/isoe.toml --only design,bench,coverage,mutants -j 2`` caught 27 of 30 and 19
of 20 (905 s). Four mutants survived, each in a place that no run drove into the case that shows
it:

* ``isoe_dau_lane`` line 88, the W-source condition stuck at 1 for bit 37 of R2T lane 1 (bit 101
  of the row, bit 5 of the tag). R then forwards the W register's data where the write of the
  previous edge should win. It shows when the scheduler reads an R2T slot three cycles after the
  parser's write of it, which it does whenever it is idle, and another R2T request is granted in
  between with a different bit 101. Only the APB window can be that request.
* ``isoe_rx_parser`` line 507, ``~c_read_pending`` stuck at 1 in the beat-0 take. The next packet
  then starts while the connection row read of the one before still waits for the port, the read
  is lost, the earlier PDU is checked against the later one's row and the later one waits for a
  row that never comes. It needs a two-beat packet followed at once by another, while a parser
  update ahead of the first packet's read loses one grant.
* ``isoe_dau_arbiter`` line 18, bit 0 of ``CLIENTS'(1)`` inverted in the ``ahead`` term. A grant
  to a client with requests waiting above it is followed by an empty cycle and then a grant to the
  lowest client, so the descriptor group turns into fixed priority with a gap after most grants.
  No run loaded that group from the command manager and the parser at once.
* ``isoe_rx_parser`` line 708, ``~d_req_ready`` inverted in ``d_ungranted`` (see below).

We applied each by hand to a copy of the RTL under ``build/`` (never to ``rtl/``) and built the
bench against it with the Verilator command that sign-off uses, then ran all twelve runs. Three
phases were added to existing runs, so the bench still has twelve:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run, phase
     - Stimulus and check
     - Result on the mutant
   * - ``write_r2t``, ``r2t_window``
     - One write task solicited 64 bytes at a time. Each R2T is held at the target and released
       at an offset of -12 to +11 cycles from a window read of R2T row 63, with WIN_DATA holding
       the complement of the tag. The model checks every Data-Out against its R2T.
     - No Data-Out answers R2T 13, whose slot the scheduler read with tag bit 5 flipped
   * - ``nop``, ``row_read_wait``
     - A NOP-In raising MaxCmdSN, then two 32-byte packets of disabled connections back to back,
       at gaps of 0 to 11 cycles, while a command is offered at offsets of 0 to 23 cycles. Every
       packet is counted with code 12 and the receive path must drain.
     - Receive stalls, the held responses never finish
   * - ``back_to_back``, ``receive_with_commands``
     - 32 back-to-back 532-byte Data-In PDUs while 192 commands for another connection are
       taken. The receive path must keep 0.98 beats a cycle.
     - 0.802 beats a cycle

On the RTL the new phases pass with three window reads landing between the parser's write and the
scheduler's read, two packet pairs meeting a pending row read, and 0.992 beats a cycle (longest
pause 2 cycles) beside the burst, during which the command manager holds the descriptor group's
grant in about a third of the cycles. The phase first used the workload's 128-byte Data-In beside
128 commands, and the RTL then gave 8.02 cycles a header, one header taking 9 cycles after the
parser's data FIFO filled. The receive rate of the specification is therefore met with the command
port quiet but not always beside a burst of commands. Which group held the parser up there was not
traced. All twelve runs take 14.4 s of simulation together, against 13.6 s before.

``signoff run signoff/isoe.toml --only design,bench,coverage,mutants --out build/mut -j 2``:

=============================================  ==================  ==================  =====
Draw                                           Before the phases   With the phases     Bar
=============================================  ==================  ==================  =====
30 over all modules (two proved equal)         27 of 30            30 of 30            85%
20 more in control logic (one proved equal)    19 of 20            19 of 20            70%
Lines covered                                  98.94%              98.94%              90%
Branches covered                               98.26%              98.26%              90%
=============================================  ==================  ==================  =====

The descriptor-side parser mutant (``~d_req_ready`` inverted in ``d_ungranted``) still survives,
and we found no port-level test for it. The flop says that the parser's last descriptor request
has not been granted. The mutant clears it after one cycle without a grant, so ``d_granted`` goes
high while the request still waits in its port register. Three things read it: the place entry
(``pc_valid``), the commit of a NOP-In or R2T, and ``rx_idle`` for the sweep. Each can then move
up to the number of cycles the request waits, at most five by the round-robin order and at most two
in any run. What they release touches other fields or comes much later. Placement keeps the receive
SG position in words the parser's update does not write. The scheduler does not read the R2T count
or R2TSN of the descriptor. A sweep starts only after a SWEEP write that must follow the
connection's disable, which is many cycles later than the last update of that connection. The
earliest reallocation of a tag after its place entry left was 18 cycles (``back_to_back``). We ran
all twelve runs on the RTL and on the mutant with every port transfer logged:

* ``workload``, ``read_sg``, ``write_r2t``, ``errors``, ``nop``, ``cmdsn_window`` and ``random``
  seed 2 give the same transfers in the same cycles, although ``d_granted`` differs in 0 to 16
  cycles of each.
* ``core_reset``, ``apb_reset``, ``back_to_back``, ``sweep`` and ``random`` seed 1 move some
  transfers by a few cycles, and after that tags are allocated in another order. The model
  accepts every transfer of both.

The mutant therefore changes only timing that the specification leaves free. It stays listed as a
survivor, since the check does not prove it equal.

Survivors of run 24
-------------------

Run 24's check left two survivors in the control draw: 103, the ``d_ungranted`` mutant above (now
at line 714), and 106, ``rd_done`` inverted where ``isoe`` feeds the read arbiter's list of
host-read tags. We applied both by hand to copies of the RTL under ``build/``, built the bench with
the sign-off Verilator command and bound probe modules into the copies to count the internal cases
that each argument rests on. The probes stay out of the bench, which reads only ports.

With mutant 103 the flop holds only in the cycle after a take, so ``d_granted`` rises two cycles
after every take even while the request still waits for its grant. Three readers use fields that
the parser writes: the parser itself, through the same port register, the completion unit's sweep
read of the bytes received, and the scheduler's R2T stage, which reads the status-taken bit. The
completion unit is the client right after the parser in the group's round-robin order, so once the
parser has lost one grant the arbiter comes back to the parser first. The scheduler can be granted
ahead of it, but it reads the row for an R2T at least ten cycles after the R2T's commit, and a
waiting request loses at most five grants, one to each other client. Tag reuse is further off
still.

With mutant 106 the list empties one entry a cycle. A read is listed by the builder that owns the
port, which stays busy with the read's task until it has handed over every PDU of the job. The PDU
merge register lists the PDU it holds, and the transmit stream lists each PDU from acceptance to its
``tlast`` beat and takes read data only for PDUs it has accepted. Some other entry therefore names
the task of every listed read in every cycle, and the list never fills, so removing it changes no
look-up.

Figures from the probes over the twelve runs, new phases included:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Figure
     - RTL
   * - Parser descriptor requests
     - 8,682
   * - Of them not yet granted two or more cycles after the take
     - 371, at most 3 cycles
   * - Cycles in which mutant 103 raises ``d_granted`` early
     - 383
   * - Of them with a place entry, or a NOP-In or R2T commit, waiting on it
     - 38 and 83
   * - Requests to the same row granted ahead of a waiting parser request and taken after it
     - 0 (11 taken in the same cycle or before)
   * - Earliest reallocation of a tag after its last place entry left the parser
     - 16 cycles
   * - Read-list entries checked against the other look-up entries, cycle by cycle
     - 216,100 in 73,037 cycles
   * - Of them named by no other entry
     - 0
   * - Peak occupancy of the read list and of the segment queue
     - 15 of 32 and 8 of 8

The bench gained three checks for the cases these arguments rest on. The model now checks every
aborted completion in full, including the bytes received of a read, which must be one of the running
sums of its Data-In and at least the sum up to the last one whose data reached the host. The
``cmdsn_window`` run gained ``descriptor_contention``, in which all six descriptor clients issue at
once beside APB window reads of descriptor rows, and the read connection is swept once while its
Data-In arrives and once with each read's last Data-In held back (24 aborted reads with data). The
``write_r2t`` run gained ``status_behind_burst``, in which a write's last Data-Out waits in the merge
register behind another task's burst while the write's early CHECK CONDITION waits for it. Results
on hand-made copies of the RTL, all twelve runs each:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Copy
     - Bench before
     - Bench after
   * - Aborted read reports descriptor word 0 as its bytes
     - passes
     - ``errors``, ``sweep``, ``cmdsn_window`` fail
   * - Aborted write reports 0 bytes
     - passes
     - ``sweep`` fails
   * - Read list and merge register entry both off the look-up
     - passes
     - ``write_r2t`` fails
   * - Merge register entry alone off the look-up
     - passes
     - passes
   * - Mutant 103, mutant 106
     - pass
     - pass

The merge register's entry is covered by the read list in the same way, because a PDU in the merge
register has had none of its read data taken yet. Each of the two guards is therefore redundant
while the other is there, and only both together can be caught.

On the branch, ``signoff run signoff/isoe.toml --only design,bench -j 4`` passed all twelve runs
with 13.6 s of simulation together, against 13.9 s before. The machine was shared, so we timed the
two changed runs five times each: ``cmdsn_window`` went from 0.24 to 0.71 s and ``write_r2t`` from
1.36 to 1.49 s. ``--only mutants -j 4`` then gave the same draw in 383 s:

=============================================  ==========  =====
Draw                                           Caught      Bar
=============================================  ==========  =====
30 over all modules (two proved equal)         30 of 30    85%
20 more in control logic (one proved equal)    18 of 20    70%
=============================================  ==========  =====

Mutants 103 and 106 still survive. Neither changes a port value under any input we found, and
103 moves only timing that the specification leaves free. ``--only coverage -j 4`` gave 98.86% of
lines and 98.24% of branches (run 24: 98.80% and 98.05%). The gate-level runs were not repeated.
