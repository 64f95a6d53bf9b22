Top placement
=============

Runs top-2 and top-3 placed ``aldeburgh_corr`` on the designed floorplan with
the engines as hardened blocks (abstract and per-corner Liberty from the
placed engine). The core is 253.37 x 202.50 um (1.25:1) at 53.4% as the top
sees it. The bank row runs along the north edge, the four engine tiles sit
under it, the histories above the PLL keep-out and the dump queues on the
east edge. No cell, pin or supply shape lies in the 20 x 20 um keep-out.

Top-2 missed by 81.3 ps, every failing path starting at
``u_block_seq.since_start[10]``::

   u_block_seq.since_start[10] -> u_block_seq.block_number[37]   -81.3 ps
   QN, NAND2, OR5, OA31, then 12 OR5/OR3/OR2 in a ripple, XOR2, AND2

The block number was incremented in the cycle of the block start decode. It
now steps one cycle later, which is well before any stamp of the block is
read. Top-3 also gained a setup repair after detailed placement. Its first
misses were then in the tone tracker:

.. list-table::
   :header-rows: 1

   * - Path
     - Before repair (ps)
     - After repair (ps)
   * - ``error_sum[6]`` to ``error_sum[33]`` (34-bit sum)
     - -81.9
     - met
   * - ``cordic_shift[1]`` to ``cordic_y[17]`` (shift select, fanout 29)
     - not reported
     - -3.6

The remaining 3.6 ps is inside the 5% margin asked for at this stage. The
CORDIC step (a variable shift, an 18-bit add and the sign select) is the
first candidate for an RTL change if the clock tree and routing eat into it.

The top has 30,359 placed cells, 6,571 of them scan flops, and 2.5% SLVT.
Clock tree, routing, hold and the fast corner were not run.
