Run 33: the sweep waits for open receive packets, laid out again
================================================================

A sweep could end while the TOE paused inside a packet of the swept connection. The parser judges
a PDU against the enable bit only in its check stage, and ``rx_idle``, the parser's part of the
sweep's wait, looked at the check stage, the grant waits and the place register. The rest of the
packet then came after the next login had enabled the connection and given the tag to a new read,
passed every check against the rows read before the sweep, and was written into the new read's
buffer. 2029599 makes the wait cover header assembly, the hold register and H, and a beat 0 taken
before the registered intake hold acts. The same commit marks a packet that begins while its
connection is disabled, so that one beginning during the sweep's scan or after it is dropped with
code 12 whatever the enable bit reads later.

The sixth review of that commit found that the next login's first PDU skipped its row reads
behind such a dropped packet and was judged against the old login's rows (H1), and that the
descriptor read's skip compared only the tag (H2). 5e4c236 refuses the skip behind a stale or
disabled PDU and compares the connection as well. The bench phases ``sweep_open_packet`` (run
``sweep``), ``ping_across_login``, ``status_across_login`` (run ``nop``) and ``tag_behind_r2t``
(run ``write_r2t``) fail on the parsers before the fixes and pass on 5e4c236. The tree's setup
margin goes from 90 to 130 ps, since run 32 lost 106 ps from the tree to extraction.

Run 33 is ``make final THREADS=8`` in a clone of 5e4c236 with an empty build folder, then ``make
signoff THREADS=8 RECORD=1`` in a clone of bc234c2 on the same build folder. The commits between
change the testbench and documents only, so no stage was rebuilt. Two earlier starts of the same
layout, at b4bd0f0 and 2029599, were stopped in synthesis and placement when the RTL changed.

Stages
------

::

  place: slow corner WNS 30.1 ps, TNS 0.0 ps
  cts: slow setup WNS    64.8 ps, TNS        0.0 ps, hold WNS   14.3 ps, TNS      0.0 ps
  cts: fast setup WNS   226.7 ps, TNS        0.0 ps, hold WNS    6.9 ps, TNS      0.0 ps
  groute: routed with no overflow, 171963 instances
  droute: 631 DRC markers from the router's checker
  eco: threshold-voltage swaps in place, 0 for setup, 0 for hold, 5 clock buffers for hold, 0 for skew, 0 for slew
  final: slow setup WNS    63.7 ps, TNS        0.0 ps, hold WNS    4.2 ps, TNS      0.0 ps
  final: fast setup WNS   218.8 ps, TNS        0.0 ps, hold WNS    2.0 ps, TNS      0.0 ps

The tree inserted 13,582 hold buffers (run 32: 14,258) and global route 1,295 in two passes (1,283
and 12; run 32: 2,363). Global route took about 20 minutes and detailed route about 75, whose last
iteration reported no violations. The ECO swapped five clock buffers to SLVT for hold and needed no
new wires. Clock skew between ``clk`` registers after the ECO is 51.6 ps against the flow's 55 ps
aim.

Sign-off
--------

::

  PASS  slack        39 of 39 items passed, 900 s
  PASS  drc          3 of 3 items passed, 1630 s
  PASS  mutants      2 of 2 items passed, 1735 s
  PASS  rtl          7 of 7 items passed, 2032 s
  PASS  routing      6 of 6 items passed, 3000 s
  SIGNOFF PASS isoe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  stage_margins: FAIL the flow's margin does not cover the loss at place
  15 passed, 1 failed

=====================  ==========  ==========
Figure                 Run 32      Run 33
=====================  ==========  ==========
Setup (ns)             0.038533    0.063652
Hold (ns)              0.002080    0.002015
Power (mW)             161.324     161.607
Cell area (um2)        25,640.9    25,528.7
Cells at synthesis     142,382     142,536
Clock skew (ps)        52.3        51.6
SLVT share             13.8%       14.8%
Receive header rate    8.00        8.00
=====================  ==========  ==========

Mutants: the sampled survivors are again 1 (the R2T group's lane bypass with its mask term stuck
at 1, taken to be equivalent without proof) and 106 (argued in runs/04-mutants.rst). The own
checks passed except the stage margins: ``scan_en`` has a setup and a hold check at all 32,520 SE
pins (worst setup +1,823.6 ps, worst hold +17.5 ps), 17 chains shift, the reset simulation and
both damaged copies behave, the floorplan check is clean with SLVT at 14.8% (23,781 of 161,120
cells), and one, two and three builders give a Data-Out header every 13.00, 6.51 and 4.98
cycles.

Misses and weaknesses
---------------------

The tree's new margin covers its loss (45 ps needed against 130), but placement's 140 ps does not
cover this layout. The data inputs of the 256 ``cmd_`` beat registers read +188.6 to +255.4 ps at
placement and +68.5 to +159.6 ps extracted, and ``u_cmd_mgr/beat[125]`` lost 186.0 ps, 141 ps of it
at the tree. Its path
on the final database, read with the ``func`` constraints and the slow SPEF, shows why::

  500.0  959.3 ^ input external delay
   13.3  972.7 ^ cmd_data[125] (in)
   33.5 1006.2 ^ hold34141/Y (BUFx2_ASAP7_75t_L)
  ...
   27.5 1217.8 ^ hold30907/Y (BUFx2_ASAP7_75t_L)
  395.1 1338.1   clock network delay (propagated)
   68.5          slack (MET)

Seven hold buffers, 226 ps of them, sit between the port and its register, and the register's
clock arrives 64 ps before the mean arrival from which the input is launched. Placement's port
model (``flow/gate_latency_fit.tcl``, fitted on run 23) allows a median of 52.1 ps of hold padding
on such an input. The row in ``signoff/pending`` now names placement's margin. The next layout
needs either a port model fitted on this tree or less hold padding at the ``cmd_`` registers.

``scan_en`` still reaches its latest SE pin through a serial chain of buffers, now 4,475.4 ps
after its 4 ns launch (run 32: 4,262 ps), and shift setup still passes with 1.8 ns to spare. The
cause was not looked for in this run.

The seventh review (doc/design_review.rst) found I1, a serious fault older than this change: a
receive packet shorter than 48 bytes can redirect the row read that the PDU before it still waits
to issue. It needs a new layout and is open, as is G2 from the fifth review. Hold at FF is met by
2.0 ps.
