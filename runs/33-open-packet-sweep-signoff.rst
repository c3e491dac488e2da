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
signoff THREADS=8 RECORD=1`` in a clone of COMMIT on the same build folder. The commits between
change the testbench and documents only, so no stage was rebuilt. Two earlier starts of the same
layout, at b4bd0f0 and 2029599, were stopped in synthesis and placement when the RTL changed.

Stages
------

::

STAGES

Sign-off
--------

::

SIGNOFF

TABLE

Misses and weaknesses
---------------------

MISSES
