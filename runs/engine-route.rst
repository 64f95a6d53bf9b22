Engine clock tree, routing and sign-off
=======================================

Runs engine-5 to engine-8 took ``corr_engine`` through the clock tree,
routing and GDS, wrote its views from the routed database, and ran the full
``signoff`` on it.

Clock tree
----------

The stock tree builder with clock wires estimated on M5 gave three buffer
stages on every path and 110 to 137 ps of insertion at the slow corner, not
the plan's 70 ps. The port's driver adds 15 ps and each stage about 40 ps.
Clusters of 40 and 50 sinks and an all-``BUFx24`` tree still gave three
stages, so the stock tree was kept, and the top reads the engine's real
latency from its Liberty view (91 to 110 ps at the slow corner from the
pin).

Routing
-------

Engine-5's global route stopped with ``DRT-0074`` (no access point) on every
signal pin. The pin script drew each M4 pin 24 nm wide and 200 nm tall,
across the layer's direction. From engine-6 on the pins run 200 nm along M4,
and the engine routed clean: no overflow at global route (31.5% of
resources), no violation after detailed route.

Sign-off
--------

Engine-6's ``signoff`` run failed on the slew of the scan enable, which
reached all 1,093 ``SE`` pins unbuffered (9.6 ns at the slow corner, limit
0.32 ns). The functional SDC holds ``scan_en`` at 0, and the resizer leaves a
constant net alone. From engine-7 on, the placement repair releases the case
analysis on ``scan_en`` and ``test_mode`` for one ``repair_design``, which
builds their buffer trees (50 buffers), and then restores it.

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - engine-6
     - engine-7
   * - Setup slack, SS (ps)
     - +38.6
     - +51.3
   * - Hold slack, worst corner (ps)
     - +7.2 (FF)
     - +5.0 (FF)
   * - Slew violations
     - 1,094 pins
     - 0
   * - Clock latency and skew, SS (ps)
     - 116, 10.3
     - 116, 9.0
   * - Static IR drop
     - 0.26%
     - 0.26%
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Verdict
     - FAIL
     - FAIL on ``record`` only

Engine-7 failed only because ``runs/signoff.csv`` had no row for the
engine yet. Its fast-corner hold of +5.0 ps is thin, because flat timing at
the top can read a block's hold a few ps worse, so engine-8 repairs hold with
a 20 ps margin from the clock tree onward. The outline (44.009 x 35.423 um)
and the LEF did not change.
