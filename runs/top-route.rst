Top routing and first sign-off runs
===================================

Top-7 routed
------------

Top-7's global-route database (no overflow, setup +0.93 ps with global-route
parasitics, 448 hold buffers and one delay buffer before
``u_tone_tracker.cordic_select[2]/SI``) was detail-routed on 8 threads. The
router started from 11,506 violations and reached 0 in five passes. The final
database has 35,053 cells and the GDS merges the engine's own GDS.

We ran sign-off without ``function`` and ``drc``
(``--only logic,layout,timing,lvs,project``). It failed, with 17 checks
passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup slack, func (ps)
     - +16.1
     - +109.9
     - +146.4
   * - Hold slack, func (ps)
     - +21.2
     - +11.8
     - +3.2
   * - Hold slack, shift (ps)
     - -58.6
     -
     - -59.6
   * - Mean ``core_clk`` arrival (ps)
     - 329.9
     - 273.9
     - 246.0

The failures and their causes:

* Shift-mode hold, ``core_rst_n`` to ``u_core_reset.stage1/D`` (-59.6 ps). The
  functional SDC releases this check, so the flow never repaired it.
* Crossings. Chain 14 ended on ``u_lane_rx_2.u_open_sync.stage1``. The
  stitcher looked through buffers for a foreign-domain driver, but the mapped
  scan flop drives its D through an inverter.
* Slew on 53 pins at the slow corner, worst 404 ps against 320 ps, because
  routed wires came out longer than global routing's.
* Clock slew 71.2 ps at the typical corner (limit 60 ps) on
  ``u_chan_mgr.g_port[0].u_state_port.xfer_beat[56]/CLK``.
* IR drop 1.63% on VDD and 1.74% on VSS (limit 1.5%), worst at the memory
  clock buffers in the top row above the bank row.

Top-8
-----

Top-8 restarted at global placement with four fixes. The stitcher passes
inverters as well as buffers, a shift-mode hold repair runs once after each
tree, ``repair_design`` keeps 20% slew and capacitance margins, leaf clusters
are at most 30 um across, and each memory's clock buffer stands beside its
leaf's buffer instead of at the memory's pins.

Placement repaired setup from -22.1 to -1.6 ps. After the tree setup was
+0.2 ps and hold took 4,183 buffers. The shift-mode repair took 28 endpoints
from -58.3 to +10.0 ps with 36 buffers. Global route had no overflow, and the
router reached 0 violations. Sign-off without ``function`` and ``drc`` failed
with 18 checks passing, IR drop now among them (1.43%).

.. list-table::
   :header-rows: 1

   * - Check
     - Top-7
     - Top-8
   * - Setup, SS (ps)
     - +16.1
     - +4.1
   * - Hold, FF (ps)
     - +3.2
     - -3.9 on 19 scan inputs
   * - Hold, shift (ps)
     - -59.6
     - met
   * - Slew misses
     - 53 pins
     - 4 at SS, 18 at FF (worst 335.4 ps)
   * - Clock slew (ps)
     - 71.2
     - 157.1 on 8 pins
   * - IR drop
     - 1.74%
     - 1.43%
   * - Skew (ps)
     - 79.7
     - 83.6

The worst hold path is ``u_tone_tracker.group_scale[11]/QN`` to
``u_ring_node.u_config.cfg_data[124]/SI``. The clock slew comes from two
registers that the tree builder left on H-tree branch nets
(``xfer_beat[57]`` on ``clknet_4_8_0_core_clk_regs``, 100 um from its
buffer). Only the shift-mode crossing entry for the lane resets still failed
in ``crossings``, as a configuration fault.

Top-9 starts at the clock tree. The tree script moves registers left on a
branch net onto their nearest leaf, the hold margin is 15 ps, the hold repair
at global route may add 2% of the instances, and ``SLEW_MARGIN`` is 30.

Top-9
-----

Top-9 restarted at the tree with the changes above. The tree script moved
three stray registers onto leaves, and the shift-mode repair took 23
endpoints from -57.8 to +15.0 ps. Global route had no overflow (17.9%), with
setup at +0.1 ps and 882 hold buffers to reach 15 ps. The router went from
11,559 violations to 0, and the final database holds 39,108 cells.

We ran sign-off in full (build/signoff/aldeburgh_corr). It failed on three
checks, with 27 passing, ``drc`` (0 violations beyond the stock classes),
``gatesim`` (24 items), ``bench``, ``coverage`` and ``mutants`` among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-8
     - Top-9
   * - Setup, SS (ps)
     - +4.1
     - +8.8
   * - Hold, FF (ps)
     - -3.9
     - +4.0
   * - Slew misses
     - 4 at SS, 18 at FF
     - 50 (worst 385.5 ps at FF)
   * - Clock slew at TT (ps)
     - 157.1 on 8 pins
     - 63.5 on 10 pins
   * - Mean ``core_clk`` latency, SS (ps)
     - 328.8
     - 326.7
   * - Skew (ps)
     - 83.6
     - 67.3
   * - IR drop
     - 1.43%
     - 1.43%
   * - Power at TT (mW)
     - 216.6
     - 216.7

The failures:

* ``electrical``: 50 pins over the 320 ps slew limit. The worst are the C
  inputs of 96 cells on ``net16428``, which one ``BUFx16f`` wire buffer from
  the global-route repair drives. Routed, the net is longer than its
  estimate.
* ``clocks``: clock slew 63.5 ps at the typical corner (limit 60 ps) on
  ``u_chan_mgr.g_port[3].u_state_port.chain[0][159]/CLK``, 10 pins in all.
  Their leaves carry 40 registers on a ``BUFx24``, the largest buffer.
* ``record``: runs/signoff.csv had no row for the top yet.

Both physical misses are left to an ECO on the routed database, which
repairs slew and hold on the database's own extraction and splits a leaf that
reads over 45 ps of clock slew at the slow corner.

Top-10: ``make signoff`` from a clean checkout
----------------------------------------------

We cloned the repository at the commit that added ``make signoff`` into an
empty folder, with an empty build folder, and ran ``make signoff`` once. It
built the engine on 5 threads and the top on 8, ran both sign-off runs and
then the project's own checks, and ended with a verdict at every level. It
took 2 h 55 min.

The engine came out as engine-8 did. Its three timing views equal engine-8's
byte for byte, and sign-off's ``record`` check matched all 14 figures of
runs/signoff.csv. The engine gives ``SIGNOFF PASS``.

The top was built with the top-9 settings from synthesis on, so its
placement is new (``SLEW_MARGIN`` 30 from the start). Global route had no
overflow and the router reached 0 violations. Sign-off failed on three
checks, with 26 passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-9
     - Top-10
   * - Setup, SS (ps)
     - +8.8
     - +11.5
   * - Hold, func FF (ps)
     - +4.0
     - +3.0
   * - Hold, shift FF (ps)
     - +4.0
     - -0.5
   * - Slew misses
     - 50
     - 0
   * - Clock slew at TT (ps)
     - 63.5
     - 59.7
   * - Mean ``core_clk`` latency, SS (ps)
     - 326.7
     - 338.4
   * - Skew (ps)
     - 67.3
     - 62.8
   * - IR drop
     - 1.43%
     - 1.43%
   * - Cells, routed
     - 39,108
     - 38,894

The failures:

* ``slack``: hold in shift mode at the fast corner, ``ring_rst_n`` to
  ``u_ring_node.u_ring_reset.stage1/D``, -0.5 ps. The shift-mode repair after
  the tree left it at +15 ps on placement estimates, and routing took the
  rest.
* ``crossings``: the shift-mode entry for the lane resets, which the commit
  after this run's removed from the configuration (see top-8).
* ``record``: no row for the top in runs/signoff.csv.

The own checks passed four of six:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset simulation
     - 13 of 13
   * - Scan shift, 17 chains
     - 17 of 17
   * - Clock insertion and skew
     - insertion 381.4 ps at SS against 350 ps (at
       ``u_ring_node.u_status.holding[55]``); skew and every other clock met
   * - Flat timing
     - setup -9.7 ps at SS in func, ``dump_axis_tready`` to
       ``u_chan_mgr.u_stream_out.entry[0][59]``; hold met in both modes
   * - Gray pointers
     - 73 of 73
   * - SLVT share
     - 8.7% over all cells

The flat setup miss is on an input port path, whose budget sdc.tcl takes
from the mean clock arrival. Flat, that mean counts the 8,744 registers
inside the engines, which arrive about 110 ps after their pins, so every
input budget starts about 25 ps later than sign-off's own view of the top,
which counts each engine once at its clock pin and reads +11.5 ps. The
insertion miss is the trunk from the southwest clock pin (see top-7), which
three trees have now missed.

ECO on top-10
-------------

The ECO stage (``make eco-top``, flow/scripts/eco.tcl) reads the routed
database with its own extraction at both corners and runs in two sessions,
because one session cannot hold both modes. The functional pass split one
register leaf (``clknet_leaf_6``, 62.1 ps at SS on the flow's extraction),
repaired slew (22 cells resized, 66 buffers) and hold to 5 ps (21 buffers),
and left setup at +2.8 ps on estimates for the new nets. The shift pass took
hold in scan shift from -2.9 to +5.1 ps with 10 buffers. Together they took
the wires off 231 nets.

Detailed routing started from 1,900 violations and reached 187 in its third
pass, then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_bank_reader.captured\[8\]\[30\]$_DFF_P_/SI does not have access point

The pin's net was not touched, but the cell sits beside new ones. The
second attempt also takes the wires off every net of a cell within 2 um of
a new or resized cell (23,962 nets after the functional pass, 7 after the
shift pass), so that the router lays them again from their guides. It
routed clean in seven passes (12,466, 924, 448, 35, 10, 10, 0 violations),
in 61 minutes on 8 threads.

Sign-off of the ECO variant passed 28 checks, ``record`` among them (the
figures lie within 2% of top-10's). The one failure was the pending row for
the shift-mode hold miss, under which nothing failed any more, so the row
was removed and ``make signoff`` now signs off the ECO variant.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-10
     - Top-10 ECO
   * - Setup, func SS (ps)
     - +11.5
     - +10.8
   * - Hold, func FF (ps)
     - +3.0
     - +1.7
   * - Hold, shift FF (ps)
     - -0.5
     - +0.7
   * - Clock slew at TT (ps)
     - 59.7
     - 45.3
   * - Worst slew at SS (ps, limit 320)
     - under the limit
     - 257
   * - Skew (ps)
     - 62.8
     - 66.8
   * - Cells, routed
     - 38,894
     - 38,992
   * - Power at TT (mW)
     - 216.8
     - 216.8

The ECO ran in the clean checkout after its ``make signoff``, with the same
script as the ``eco-top`` target and the flow's own final report and GDS
steps, and its sign-off from a copy of the top's configuration that named
the ECO variant's database. ``make signoff`` has not yet run in one call
with the ECO in it.

Top-10 sign-off again
---------------------

The second ``make`` call in the clean checkout (for the ECO) restreamed the
engine's GDS, because the flow's GDS step hangs on a phony target, and the
new file's hash no longer matched the engine's sign-off report, so the top's
``levels`` check failed and the engines' power dropped out of the top's
figure (170.9 mW). We ran the engine's sign-off again (``SIGNOFF PASS``) and
then the top's with ``--record``. The top gives ``SIGNOFF OPEN``, with 27
checks passing, ``crossings`` among them, and only the shift-mode hold miss
open. Its figures are in runs/signoff.csv (power 216.8 mW at TT, engines
included).

With the row gone and the configuration naming the ECO variant, the top's
sign-off in the clean checkout gives ``SIGNOFF PASS`` (29 checks, record
matched). The own checks on the ECO variant passed four of six, as on
top-10: clock insertion 385.7 ps at SS (skew 66.1 ps) and flat setup
-12.4 ps at SS on ``dump_axis_tready`` still miss; four-state 13/13, scan
shift 17/17, Gray 73/73 and SLVT 8.7% pass.
