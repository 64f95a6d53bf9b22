Runs
====

Every flow run that decided something, in order. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty, from the
flow's own report of the stage named. Placement figures use estimated wires
and ideal clocks. Cells are placed standard cells without taps and endcaps.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Utilization
     - Record
   * - engine-1
     - corr_engine
     - placement
     - +43.4
     - 0
     - not run
     - not run
     - not run
     - 6,543
     - 74.7%
     - :doc:`engine-placement`
   * - engine-2
     - corr_engine
     - placement
     - +56.6
     - 0
     - not run
     - not run
     - not run
     - 6,467
     - 69.5%
     - :doc:`engine-placement`
   * - engine-3
     - corr_engine
     - placement
     - +82.6
     - 0
     - not run
     - not run
     - not run
     - 6,978
     - 69.1%
     - :doc:`engine-placement`
   * - top-2
     - aldeburgh_corr
     - placement
     - -81.3
     - -303.8
     - not run
     - not run
     - not run
     - 29,956
     - 53.3%
     - :doc:`top-placement`
   * - top-3
     - aldeburgh_corr
     - placement and repair
     - -3.6
     - -5.4
     - not run
     - not run
     - not run
     - 30,359
     - 53.4%
     - :doc:`top-placement`
   * - engine-5
     - corr_engine
     - clock tree
     - +78.3
     - 0
     - +31.3 (SS)
     - not run
     - not run
     - 7,118
     - 68.7%
     - :doc:`engine-route`
   * - engine-6
     - corr_engine
     - GDS, signoff
     - +38.6
     - 0
     - +7.2 (FF)
     - none
     - 0
     - 7,794 with tree
     - 73.7%
     - :doc:`engine-route`
   * - engine-7
     - corr_engine
     - GDS, signoff
     - +51.3
     - 0
     - +5.0 (FF)
     - none
     - 0
     - 7,849 with tree
     - 74.7%
     - :doc:`engine-route`
   * - engine-8
     - corr_engine
     - GDS, SIGNOFF PASS
     - +46.3
     - 0
     - +17.7 (FF)
     - none
     - 0
     - 8,604 with tree and hold
     - 79.1%
     - :doc:`engine-route`
   * - top-5
     - aldeburgh_corr
     - placement and repair
     - -0.8
     - -1.1
     - +12.7 (ideal)
     - not run
     - not run
     - 30,851
     - 53.6%
     - :doc:`top-placement`
   * - top-5 tree
     - aldeburgh_corr
     - clock tree
     - +2.3
     - 0
     - repaired
     - not run
     - not run
     - 30,851 and tree
     - 53.6%
     - :doc:`top-clock-tree`
   * - top-6
     - aldeburgh_corr
     - global route
     - +18.0
     - 0
     - -115.6 (stopped)
     - none
     - not run
     - 30,851 and tree
     - 53.6%
     - :doc:`top-clock-tree`
   * - top-7
     - aldeburgh_corr
     - clock tree
     - +0.1
     - 0
     - repaired (ideal wires)
     - not run
     - not run
     - 30,851 and tree
     - 53.6%
     - :doc:`top-clock-tree`
   * - top-7 routed
     - aldeburgh_corr
     - GDS, partial sign-off
     - +16.1
     - 0
     - -59.6 (shift, FF)
     - none
     - 0 (router), deck not run
     - 35,053 with tree and hold
     - 54.4%
     - :doc:`top-route`
   * - top-8
     - aldeburgh_corr
     - GDS, partial sign-off
     - +4.1
     - 0
     - -3.9 (FF)
     - none
     - 0 (router), deck not run
     - 36,360 with tree and hold
     - 55.3%
     - :doc:`top-route`
   * - top-9
     - aldeburgh_corr
     - GDS, sign-off
     - +8.8
     - 0
     - +4.0 (FF)
     - none
     - 0
     - 39,108 with tree and hold
     - 55.7%
     - :doc:`top-route`
   * - engine-8 rebuilt
     - corr_engine
     - GDS, sign-off (``make signoff``)
     - +46.3
     - 0
     - +17.7 (FF)
     - none
     - 0
     - 8,604 with tree and hold
     - 79.1%
     - :doc:`top-route`
   * - top-10
     - aldeburgh_corr
     - GDS, sign-off (``make signoff``)
     - +11.5
     - 0
     - -0.5 (shift, FF)
     - none
     - 0
     - 38,894 with tree and hold
     - 55.7%
     - :doc:`top-route`
   * - top-10 ECO
     - aldeburgh_corr
     - ECO, GDS, sign-off
     - +10.8
     - 0
     - +0.7 (shift, FF)
     - none
     - 0
     - 38,992 with tree and hold
     - 55.7%
     - :doc:`top-route`

   * - engine-9
     - corr_engine
     - GDS, sign-off (SLVT clock tree)
     - +42.1
     - 0
     - +15.9 (FF)
     - none
     - 0
     - 8,505 with tree and hold
     - not read
     - :doc:`six-engine-clock`
   * - top-11
     - aldeburgh_corr
     - placement, five clock tree trials (six engines)
     - -0.9
     - -0.9
     - not run
     - not run
     - not run
     - 30,930
     - 53.0%
     - :doc:`six-engine-clock`
   * - top-12
     - aldeburgh_corr
     - GDS (``make signoff``, six engines)
     - -7.9
     - -7.9
     - -22.4 (func, FF)
     - none
     - 9 (Rect Only)
     - 30,835 placed
     - 53.0%
     - :doc:`six-engine-route`
   * - top-12 ECO
     - aldeburgh_corr
     - ECO, taps, GDS, sign-off
     - +21.4
     - 0
     - +3.6 (FF, both modes)
     - none
     - 0
     - see the record
     - 53.0%
     - :doc:`six-engine-route`
   * - engine-10
     - corr_engine
     - GDS, sign-off (``make signoff``, run top-13)
     - +42.1
     - 0
     - +15.9 (FF)
     - none
     - 0
     - 8,505 with tree and hold
     - not read
     - :doc:`release-run`
   * - top-13
     - aldeburgh_corr
     - GDS, ECO, sign-off (``make signoff``), sign-off figures
     - -5.5
     - -5.5
     - +5.6 (FF, both modes)
     - none
     - 0
     - 30,835 placed
     - 53.0%
     - :doc:`release-run`
   * - top-13b
     - aldeburgh_corr
     - threshold-voltage step on top-13's ECO database, sign-off figures
     - +30.4
     - 0
     - +4.5 (FF, both modes)
     - none
     - 0
     - 40,154 routed
     - 53.0%
     - :doc:`release-run`
   * - top-14
     - aldeburgh_corr
     - ``make signoff`` in one call (with engine-11), sign-off figures
     - +30.4
     - 0
     - +4.5 (FF, both modes)
     - none
     - 0
     - 30,835 placed
     - 53.0%
     - :doc:`release-run`
   * - top-15
     - aldeburgh_corr
     - ``make signoff`` in one call on a new machine (commit 5c9b0f6), sign-off figures; probe of memory clock feeds on its tree
     - +30.4
     - 0
     - +4.5 (FF, both modes)
     - none
     - 0
     - 30,835 placed
     - 53.0%
     - :doc:`release-run`
   * - top-16
     - aldeburgh_corr
     - taps at the floorplan and the dump queues' own branch (A) through the base route, then trials of the ECO's clock pass (C); not signed off
     - +18.3 (base route, flow)
     - not read
     - -1.6 (FF, base route, flow)
     - none
     - not run
     - 30,835 placed
     - 53.0%
     - :doc:`clock-closure`
   * - top-17
     - aldeburgh_corr
     - ``make signoff`` in one call (commit e90be48); stopped at the tree stage by a file left out of the commit
     - not run
     - not run
     - not run
     - not run
     - not run
     - 30,835 placed
     - 53.0%
     - :doc:`clock-closure`
   * - top-18
     - aldeburgh_corr
     - ``make signoff`` in one call from a clean clone of 66fbf4b, brought to 744fcea before its ECO; sign-off failed the taps only
     - see the record
     - 0
     - see the record
     - none
     - 0
     - 30,835 placed
     - 53.0%
     - :doc:`clock-closure`
   * - top-18b
     - aldeburgh_corr
     - top-18's ECO database with the restored tap pass (commit 1b18af8), sign-off and own checks again
     - +29.4
     - 0
     - +0.7 (FF, both modes)
     - none
     - 0
     - 30,835 placed
     - 53.0%
     - :doc:`clock-closure`
   * - top-18c
     - aldeburgh_corr
     - top-18's base route with the ECO of f81b8be (clock pass judged on every sink), sign-off (failed ``record`` only, setup better than recorded), own clock report and flat timing; record renewed from it
     - +37.1
     - 0
     - +4.5 (FF, both modes)
     - none
     - 0
     - 30,835 placed
     - 53.0%
     - :doc:`clock-closure`
   * - top-19
     - aldeburgh_corr
     - ``make signoff`` in one call from a clean clone of f81b8be (brought to 9099e89, the renewed record, during its ECO's clock pass); sign-off figures, every own check passing
     - +32.0
     - 0
     - +4.3 (FF, both modes)
     - none
     - 0
     - 30,835 placed
     - 53.0%
     - :doc:`clock-closure`
   * - top-20
     - aldeburgh_corr
     - ``make signoff`` in one call from a clean clone of 9db128d (mended tone tracker and status crossing); sign-off figures; hold, IR drop, clock insertion and skew missed
     - +23.2
     - 0
     - -1.2 (FF, both modes)
     - none
     - 0
     - 30,793 placed
     - 53.0%
     - :doc:`mend-run`
   * - top-20b
     - aldeburgh_corr
     - top-20's ECO database with the hold swaps; sign-off's slack check and the own clock report only
     - +23.2
     - 0
     - +1.0 (FF, both modes)
     - none
     - not run
     - 30,793 placed
     - 53.0%
     - :doc:`mend-run`
   * - top-20c
     - aldeburgh_corr
     - top-20b with the seven leaves of the earliest ``core_clk`` sinks swapped to LVT (``scripts/probes/early_leaves.tcl`` at commit 9d1d697); sign-off's slack check and the own clock report only, both passing
     - +23.0
     - 0
     - +1.0 (FF, both modes)
     - none
     - not run
     - 30,793 placed
     - 53.0%
     - :doc:`mend-run`
   * - top-21
     - aldeburgh_corr
     - ``make signoff`` in one call from a clean clone of 488a1ea (clock buffers kept off one-side-fed row ends, clock window stage); every check but ``record`` passes (cell area 2.02% over the recorded figure)
     - +32.0
     - 0
     - +5.9 (FF, both modes)
     - none
     - 0
     - 40,633 final (sign-off's count, trees and hold buffers included)
     - 56.2% final
     - :doc:`mend-run`
   * - top-21b
     - aldeburgh_corr
     - ``make signoff`` at 27fe920 (ECO's new clock buffers settled after legalization), with top-21's build up to the base route copied in and the ECO and sign-off run again; every check but ``record`` passes (cell area 2.02% over the recorded figure); IR 1.43%, own clock report 333.4 ps and 69.6 ps at SS
     - +31.5
     - 0
     - +5.4 (FF, both modes)
     - none
     - 0
     - 40,631 final (sign-off's count, trees and hold buffers included)
     - 56.2% final
     - :doc:`mend-run`
   * - top-22
     - aldeburgh_corr
     - ``make signoff`` in a fresh clone of 2303b1f (all three release 1.1.1 mends); engine ``SIGNOFF PASS``; top fails ``clocks`` (``core_clk`` port skew 47.1 ps against 41.65) and ``record`` (setup), and the own clock report (384.7 ps and 105.1 ps at SS) and flat setup (-8.7 ps) miss; IR 1.43%
     - +12.5
     - 0
     - +5.0 (FF, both modes)
     - none
     - 0
     - 41,857 final (sign-off's count, trees and hold buffers included)
     - 56.3% final
     - :doc:`mend-run`
   * - top-23
     - aldeburgh_corr
     - ``make signoff`` in a fresh clone of f920d77 (tree step: repair buffers moved with the leaf parents, the tree builder's delay buffers on the engine and clock gate branches taken out); engine ``SIGNOFF PASS``; top fails ``clocks`` (``core_clk`` port skew 55.9 ps against 41.65) and ``record`` (setup); the ECO's clock pass left the latest group (an L2 bank SRAM at 387.2 ps on the flow's extraction); IR 1.43%
     - +6.5
     - 0
     - +5.3 (FF, both modes)
     - none
     - 0
     - 40,548 final (sign-off's count, trees and hold buffers included)
     - 56.1% final
     - :doc:`mend-run`
   * - top-23b
     - aldeburgh_corr
     - top-23's build up to the base route copied into a clone of 5ce0bb3, whose ECO clock pass moves late sink buffers onto an earlier branch net, then the ECO, sign-off, own checks and views; engine ``SIGNOFF PASS``; top fails only ``clocks`` (``core_clk`` port skew 52.3 ps at SS, 28 of 479 port registers over); IR 1.43%
     - +33.1
     - 0
     - +4.7 (FF, both modes)
     - none
     - 0
     - 40,542 final (sign-off's count, trees and hold buffers included)
     - 56.1% final
     - :doc:`mend-run`
   * - top-24
     - aldeburgh_corr
     - ``make signoff`` in a fresh clone of 2626d61 (the ECO's clock pass holds the port registers within 34 ps of the mean arrival); both levels ``SIGNOFF PASS`` (``core_clk`` port skew 26.1 ps at SS), every own check passes; IR 1.43%; the release 1.1.1 build
     - +34.4
     - 0
     - +3.7 (FF, both modes)
     - none
     - 0
     - 40,631 final (sign-off's count, trees and hold buffers included)
     - 56.1% final
     - :doc:`mend-run`

Utilization of the top counts its own cells, the 20 SRAMs and the engine
outlines (eight up to top-10, six from top-11) over the core, as the plan
defines it.
