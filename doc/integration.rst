Aldeburgh-CORR integration notes
================================

``aldeburgh_corr`` is a hard block of 244.035 x 196.092 um in ASAP7. It holds
three lane receivers, the sample banks, the tone tracker, six correlator
engines (each a hardened ``corr_engine``) and the channel manager, with 20
SRAM macros. These notes are for placing it on a chip. The port behaviour is
in the interface specification, and the structure in the design plan.

The figures come from the release 1.1.1 build, run top-24: one ``make signoff``
from a clean checkout, with sign-off and the project's own checks (see the
run table). The SRAMs have only a typical-corner model in the kit,
so figures that rest on their timing or power are estimates and are marked
as such.

Outline and pins
----------------

The block is a rectangle with its origin at the lower left corner. Signals
and supplies use M2 to M7, so the chip can route over it from M8 up. The
core area sits 2.16 um inside the outline on every side.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``lane0_*`` (20 pins)
     - west
     - M4
     - y 137.3 to 184.9, ``lane0_rclk`` at 162.3
   * - ``lane1_*`` (20 pins)
     - west
     - M4
     - y 85.3 to 132.8, ``lane1_rclk`` at 110.3
   * - ``lane2_*`` (20 pins)
     - west
     - M4
     - y 33.2 to 80.8, ``lane2_rclk`` at 58.3
   * - ``incr_axis_*`` (67 pins)
     - east
     - M4
     - y 100.7 to 185.4
   * - ``dump_axis_*`` (67 pins)
     - east
     - M4
     - y 10.6 to 95.4
   * - ``ring_*`` (20 pins)
     - north
     - M5
     - x 10.8 to 39.2
   * - ``core_clk``, ``core_rst_n``
     - south
     - M5
     - x 21.8 and 23.2
   * - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - M5
     - x 30.7 to 79.3

The exact pin shapes are in the LEF. The southwest corner, 20 x 20 um, is
kept out on every layer for the sample-clock PLL that drives ``core_clk``,
whose pin enters just east of it. Nothing of the block lies there, and the
supply straps stop at its north edge.

Clocks
------

Each clock port drives its own tree inside the block. The table gives the
insertion delay from the port to the latest register or SRAM clock pin, and
the skew between the earliest and latest of them, over both levels with
sign-off's parasitics (``scripts/clock_report.tcl``, run top-24). The mean
arrival is sign-off's mean over the block's registers (run top-24). Every
clock meets its 350 ps insertion and 80 ps skew limits at all three
corners; ``core_clk``'s latest sink is an engine register behind ``g_engine[4]`` at
348.3 ps at SS.

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Sinks
     - Insertion SS / TT / FF (ps)
     - Skew SS / TT / FF (ps)
     - Mean arrival SS / TT / FF (ps)
   * - ``core_clk``
     - 833 ps
     - 12,079
     - 348.3 / 295.3 / 269.5
     - 73.7 / 72.6 / 73.5
     - 294.5 / 243.6 / 218.4
   * - ``lane0_rclk``
     - 10 ns
     - 296
     - 95.8 / 74.6 / 64.2
     - 6.5 / 6.2 / 6.2
     - 92.6 / 71.7 / 61.4
   * - ``lane1_rclk``
     - 10 ns
     - 296
     - 104.1 / 80.9 / 69.8
     - 6.5 / 6.5 / 7.0
     - 101.2 / 77.9 / 66.6
   * - ``lane2_rclk``
     - 10 ns
     - 296
     - 133.0 / 103.2 / 89.5
     - 10.6 / 10.4 / 10.7
     - 126.1 / 96.6 / 82.7
   * - ``ring_clk``
     - 20 ns
     - 438
     - 190.3 / 148.6 / 128.1
     - 21.4 / 18.8 / 17.8
     - 182.8 / 141.1 / 120.3

Every port budget below counts from the clock's mean arrival at the block's
registers. The chip's tree should therefore reach each clock pin earlier than
the chip flops that talk to the block, by the mean arrival of that clock (for
``core_clk`` about 295 ps at SS). The Liberty views also give
the block's tree on each clock pin as ``min_clock_tree_path`` and
``max_clock_tree_path``, for tree builders that read them. They are written
with propagated clocks, so their arcs already hold the block's tree and the
chip's timing needs no latency on the pin. All five clocks are asynchronous to each
other, and the block times no path between them except through its own
synchronizers.

Resets and test controls
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Active
   * - ``core_rst_n``
     - ``core_clk``
     - low
   * - ``lane0_rst_n`` to ``lane2_rst_n``
     - ``lane0_rclk`` to ``lane2_rclk``
     - low
   * - ``ring_rst_n``
     - ``ring_clk``
     - low
   * - ``test_mode``, ``scan_en``
     - none (static in function)
     - high

Each reset port is asynchronous. Its assertion and its release both pass two
flops of its own clock, so the clock must run for at least three cycles while
the reset is low. The resets can be released in any order, because the core
holds the lanes down until it is out of reset, and it requests a full
configuration copy from the ring after its own release. The order that the
testbench uses, and the one we suggest, is ``ring_rst_n`` first, then the
three lane resets, then ``core_rst_n``. ``incr_axis_tready`` stays low after
the core's release until the channel-state memories are cleared and the first
configuration copy has arrived.

``test_mode`` and ``scan_en`` must be held low in function. With
``test_mode`` high the reset synchronizers are bypassed, so each reset port
drives its domain directly and the tester holds it.

Port budgets
------------

The block's own constraints assume the budgets below, each counted from the
clock's mean arrival at the block's registers (both modes' SDC files are
among the hand-off views). Every input is driven by a ``BUFx4`` and every
output sees 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``laneN_data[17:0]``
     - ``laneN_rclk``
     - 0.5 to 4.5
     -
   * - ``incr_axis_tdata``, ``incr_axis_tvalid``, ``incr_axis_tlast``,
       ``dump_axis_tready``
     - ``core_clk``
     - 0 to 0.375
     -
   * - ``incr_axis_tready``, ``dump_axis_tdata``, ``dump_axis_tvalid``,
       ``dump_axis_tlast``
     - ``core_clk``
     -
     - 0 to 0.330
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - 0 to 10
     -
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     -
     - 0 to 9
   * - ``scan_in``, ``scan_out`` in function
     - their chain's clock
     - 45% of the period
     - 45% of the period

An input delay is the time after the clock edge at which the chip's logic
delivers the input at the pin, earliest to latest. An output delay is the
time that the chip's logic needs from the pin to its capturing flop, so on
``core_clk`` the block drives its stream outputs within 503 ps of the edge
and the chip keeps 330 ps of the cycle.

In scan shift every port takes 5 ns either way at 100 MHz on every clock.
The clock uncertainty assumed is 25 ps for setup and 10 ps for hold on
``core_clk``, 300 ps on the lane clocks and 600 ps on ``ring_clk``.

Supplies and IR drop
--------------------

The block has one supply pair, ``VDD`` and ``VSS`` at 0.7 V. Both are pins on
vertical M7 straps 0.544 um wide that run the height of the core, less the
keep-out: 22 for ``VDD`` and 23 for ``VSS``, each rail at a 10.8 um pitch.
The chip must feed every strap from M8.

The block may lose 2% of the supply per rail, shared as 1.5% at the top level
and 0.5% inside each engine, measured from the M7 straps. The drop that the
chip's own grid adds above M7 is outside that share.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
   * - Top
     - 1.43% (9.98 mV)
     - 1.37% (9.57 mV)
     - 1.5%
   * - Engine
     - 0.27% (1.86 mV)
     - 0.35% (2.42 mV)
     - 0.5%

Power
-----

At the typical corner over the sustained workload (66 channels a block, every
engine busy), sign-off gives 204.3 mW for the whole block, of which
186.5 mW is in the macros (the six engines and the 20 SRAMs). The SRAMs'
share is an estimate, because their only model is a typical one. Leakage is
2.65 mW at the typical corner, and about seven times that at SS.

Engines and channels
--------------------

``ENGINES`` is 6, in two tiles of three. Each engine serves 11 channels in a
12,288-cycle block (one 1,024-sample epoch at 100 Msps), so the block
correlates 66 channels per epoch. Channel numbers run from 0 to 65, and an
increment record for channel 66 or above is dropped and counted.

Hand-off views
--------------

``make signoff`` ends with ``make views``, which writes every view into
``build/handoff/`` from the signed-off databases. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - Layout
     - ``aldeburgh_corr.gds``, ``corr_engine.gds``
     - each level's final database, streamed by the flow with the kit's cells
   * - Abstract
     - ``aldeburgh_corr.lef``, ``corr_engine.lef``
     - OpenROAD's ``write_abstract_lef`` on the final database
   * - Timing model
     - ``*_slow.lib``, ``*_typical.lib``, ``*_fast.lib``
     - OpenROAD's ``write_timing_model``, one session a corner, from the final
       database with sign-off's constraints less the driving cell
   * - Netlist
     - ``aldeburgh_corr.v``, ``corr_engine.v``
     - the final database, with physical cells
   * - Parasitics
     - ``*_SS.spef``, ``*_TT.spef``, ``*_FF.spef``
     - sign-off's extraction of each level
   * - Constraints
     - ``*_func.sdc``, ``*_shift.sdc``
     - the project's SDC of each mode

Open items
----------

* Sign-off extracts one set of parasitics and uses it at all three corners,
  so the three SPEF views are the same file.
* The SRAM timing and power rest on the kit's typical-only model, with the
  timing derated twice as much as the cells.
* Hold at FF is +3.7 ps at sign-off (run top-24), on top of the 10 ps of
  hold uncertainty that the constraints assume on ``core_clk``.
