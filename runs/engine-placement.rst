Engine placement
================

Runs engine-1 to engine-3 took ``corr_engine`` through synthesis, floorplan
and placement at 0.833 ns with scan flops in.

Engine-1 swapped the flops for scan flops in the database after the
floorplan. That deletes and recreates every flop, and at the top it emptied
every SDC exception that names a cell. From engine-2 on, synthesis maps every
flop straight to ``SDFHx1`` with its scan pins tied off, and the layout only
rewires ``SE`` to ``scan_en`` before the floorplan and ``SI`` when the chain
is stitched after global placement. Names and exceptions stay intact.

Engine-3 used the final engine RTL, which handles a word 1 that arrives in the
last cycles before a slot (the bench's ``late_load`` run failed on the first
version). That added an 8-stage sample wait line and about 160 flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-1
     - engine-2
     - engine-3
   * - Synthesized cells
     - 6,755
     - 6,681
     - 7,277
   * - Placed cells
     - 6,543
     - 6,467
     - 6,978
   * - Scan flops (one chain)
     - 916
     - 916
     - 1,093
   * - Core (um)
     - 39.37 x 31.32
     - 40.39 x 32.13
     - 42.44 x 33.75
   * - Utilization
     - 74.7%
     - 69.5%
     - 69.1%
   * - SLVT share
     - 15.2%
     - 16.1%
     - 15.4%
   * - Setup WNS (ps)
     - +43.4
     - +56.6
     - +82.6

The worst path in engine-3 runs from ``u_accumulator.chips_wipe[0]`` to
``u_accumulator.sums[12]``, one 24-bit accumulate. Clock tree, routing, hold
and the fast corner were not run.
