Interface figures from the RTL (probes on commit 9db128d)
=========================================================

The interface specification's timings for resets, the elastic buffer, the
configuration and status copies, blocks and the dump queues were read from
the RTL and, where the derivation was not plain, measured in one-off
Verilator benches (``--binary --timing``) around single units: the three lane
receivers with the aligner and the core reset synchronizer, the ring node,
the block sequencer, and the dump collectors with the output stream. The
clocks were 833 ps (core), 9,996 ps (lanes, 12 core periods) and 20 ns
(ring). These benches reach inside the units and are not part of the
repository or of CI. The project's bench and sign-off were not run for
these figures.

Elastic buffer
--------------

The lane side sees the read pointer through two lane flops, so a pop first
counts at the third lane edge after it. In steady aligned flow a drop comes
with 14 entries unread, and 13 just after alignment, when pops can come 8 to
11 core cycles apart. Drops start at a lead of 13.67 to 13.75 sample periods,
so a lead of 12 whole samples never drops and 13 drops at some phases:

.. code-block:: text

   LEAD 13: max unread before a lane-0 write 13, max lane view 15
   DROP lane 0 ... lead_samples=14 ... unread=14 lane_view=16
   MINUNREAD at a drop: aligned 13, hunting 5

Resets
------

With the port low across at least three lane edges (29 ns to 1 ms, three
phase sets), every lane went down two core edges after its second lane edge
and kept samples from the sixth lane edge after release
(``down_core_edges_after_lane_edge2 = 2 2 2 ; first_keep_lane_edge_after_rise
= 6 6 6``). After a core reset the first kept lane edge after
``core_rst_n`` rises was the 4th or 5th for resets of 30 ns or more, 5th or
6th at 15 to 20 ns, and 6th or 7th at 2.5 to 10 ns.

A ring reset withdraws a copy waiting for a commit on its third ring edge: a
commit 56.5 ns after the port fell took the old copy, one at 61.5 ns took
nothing, and in all nine timings the next commit after release took the reset
values.

Copies
------

Over 900 writes at drifting phases, the shadows held a copy taken at once
from the third core edge after the ring edge that follows the write (21.7 to
22.5 ns after it). The status copy repeats every six ring cycles, with a
largest age of 214 core cycles (178 ns). After a core reset the holding
register reloads on core edge 130 after ``core_rst_n`` rises, and the first
copy reached the ring side 157 to 159 ns after the rise. After a ring reset
the first copy came 97 ns after release and still held the snapshot from the
start of the reset.

Blocks and dump queues
----------------------

The block sequencer gave 12,416 cycles from cycle 0 to the first blank
block's cycle 0 and 12,288 between blank blocks. Commits in cycles 11,903 to
12,031 of a block all gave cycle 0 at 12,033. With ``tready`` low, queue 0
took 26 records and queue 1 took 25, with three beats read ahead of the
port, and 31,365 queue choices over three seeds followed the rule in the
specification with no mismatch.

Found on the way
----------------

A commit in cycle 126 after a due time meets the blank block's start in the
same cycle, and the block runs as blank. With frequency-locked lanes every
later commit then lands on the same cycle, so every block stays blank until
alignment is lost again. In the probe, commits every 12,288 cycles from due
+ 126 gave seven blank blocks, from due + 125 normal blocks, and from due +
127 one blank block and then normal ones. Commit 2303b1f mends it in the
block sequencer (see :doc:`mend-run`).
