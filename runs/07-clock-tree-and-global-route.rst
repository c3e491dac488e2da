Clock tree with the chains restitched, and global route
=======================================================

The RTL without the DAU's set and clear operations went through synthesis and placement again
(``make place THREADS=8``). Placement printed ``place: slow corner WNS 41.7 ps, TNS 0.0 ps``,
and ``scripts/scan_flush.sh`` shifted its pattern through all 17 chains of ``place.v``. The
clock tree stage then ran with the two changes that run 06 called for, and global route followed
(``make groute THREADS=8``)::

  cts: chains restitched by clock leaf, 3158 of 29595 scan paths change leaf
  cts: macro clocks arrive -20.7 to 42.5 ps after their register mean at slow
  cts: before repair, slow setup WNS  -300.5 ps, TNS   -21455.3 ps, hold WNS  -80.4 ps, TNS -19050.7 ps
  cts: before repair, fast setup WNS    -9.4 ps, TNS     -230.9 ps, hold WNS  -55.4 ps, TNS -43089.6 ps
  [INFO RSZ-0046] Found 6797 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 12055 hold buffers.
  cts: clk  at slow latency 323.1 to 474.3 ps, skew 151.2 ps, register mean 411.2 ps
  cts: clk  at fast latency 201.4 to 303.4 ps, skew 102.0 ps, register mean 253.7 ps
  cts: slow setup WNS  -186.1 ps, TNS   -15363.4 ps, hold WNS   19.0 ps, TNS      0.0 ps
  cts: fast setup WNS    53.9 ps, TNS        0.0 ps, hold WNS    5.1 ps, TNS      0.0 ps

  groute: slow setup WNS  -179.8 ps, TNS   -14672.5 ps, hold WNS   18.6 ps, TNS      0.0 ps
  groute: fast setup WNS    65.8 ps, TNS        0.0 ps, hold WNS    9.1 ps, TNS      0.0 ps
  groute: routed with no overflow, 146538 instances

After the restitch, 3,158 SI paths change clock leaf, and hold repair met hold at both corners
with half the buffers of run 06. The remaining setup misses are
all SE pins of ``pclk`` registers, reached from ``scan_en`` (89 endpoints at the tree, 125 at
global route, none of them a register path). That path needs a change of the flow SDC, which
reruns synthesis and placement, so it waits for the next run. ``-balance_levels`` was tried on
the same placement and gave the same tree to the picosecond, so the stage does not use it.

Global route found no overflow on any layer::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              616137        314161           50.99%             0 /  0 /  0
  M3             1278582        694619           54.33%             0 /  0 /  0
  M4             1188056        424040           35.69%             0 /  0 /  0
  M5             1204521        374680           31.11%             0 /  0 /  0
  M6              840200         65277            7.77%             0 /  0 /  0
  M7              589112         51342            8.72%             0 /  0 /  0

M5 and M6 are far from full (31% and 8%), so the congestion that the CRC feeds were expected to
bring there did not appear at this stage. The stage's repair added 593 hold buffers.

==========================  =============  =============
Figure                      Run 06         Run 07
==========================  =============  =============
SI paths changing leaf      not counted    3,158
hold endpoints at the tree  19,440         6,797
hold buffers at the tree    23,601         12,055
hold WNS after the tree     -53.6 ps (FF)  +5.1 ps (FF)
macro clock offset          -107.6/+67.6   -20.7/+42.5
clk skew at SS              229.1 ps       151.2 ps
==========================  =============  =============
