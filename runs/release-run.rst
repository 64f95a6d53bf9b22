Release runs (top-13 to top-15)
===============================

These runs take the six-engine design from a clean checkout to sign-off in
one ``make signoff``, with the ECO, the well taps and the threshold-voltage
step in it, and end with the result tables and the hand-off views.

Run top-13
----------

Run top-13 is ``make signoff`` in a fresh clone of commit 2f1e7d7 with an
empty build folder. It built the engine (run engine-10) and the top through
the ECO to GDS in one call, and both sign-offs and the own checks ran to a
verdict.

The engine came out as engine-9 did and gave ``SIGNOFF PASS`` (26 checks,
``record`` matching all 14 figures).

The top's detailed route took 25.5 minutes on 8 threads (22.0 GB) and ended
with no violation. The trunk now carries the spacing-only rule from the tree
stage on, so the base route itself was already clean, where top-12's left
nine ``Rect Only`` spots. The ECO split seven register leaves, repaired hold
and routed every signal net again from its global route without DRT-1231.
The tap pass added 178 taps. The top's sign-off failed two checks:

.. code-block:: text

   fail setup/func/SS: -0.005487 ns (at least 0), incr_axis_tlast to u_chan_mgr.u_incr_receiver.drop$_SDFF_PN0_/D
   fail setup_slack_ns: -0.005487, recorded as 0.021416 (within 0.0167)

The path runs from the east-edge pin through an input buffer, an ``OR4``
and an ``AND5`` to a ``BUFx4`` and a ``BUFx2`` wire buffer (LVT) that drives
18.9 fF of routed wire to the flag's flop. The ECO's setup repair reads the
base route's extraction, and the full route again came out longer here, so
the miss only showed on the final extraction. Flat timing read the same
path at -23.5 ps, about 18 ps below sign-off's view of the top, because the
mean clock arrival that the port budgets count from then includes the
engines' registers.

The own clock report failed as well, at the dump queue SRAM:

.. code-block:: text

   FAIL clock/core_clk/slow/insertion 355.8 ps limit 350 ps (at u_chan_mgr.u_queue_0.u_macro/rclk)
   FAIL clock/core_clk/slow/skew 84.1 ps limit 80 ps

Its clock runs through the trunk, four branch levels and the SRAM's own
``BUFx16f``. The fourth branch buffer (``clkbuf_4_11_0``) drives eight loads
over long wires and takes 86 ps at SS, and the SRAM's buffer 56 ps with its
wire, about 15 ps more than a register leaf. Run top-12 placed the same tree
with the double-width trunk rule, and its latest sink was 343.7 ps.

Threshold-voltage step (run top-13b)
------------------------------------

The ECO's last step (``flow/scripts/vt_repair.tcl``, which also keeps the
leaf swaps for hold) now swaps cells on a path short of a setup margin to
SLVT, one at a time, on the final extraction. A swap stays only if it raises
the path's slack, keeps the worst setup slack and leaves the worst hold
slack where it was or above zero. The flavours share one layout, so no net
is routed again. We ran it by hand on copies of top-13's ECO database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Swaps
     - Flow's setup at SS (ps)
     - Sign-off setup at SS (ps)
     - Flat setup at SS (ps)
   * - top-13, none
     - 0
     - -8.7
     - -5.5
     - -23.5
   * - margin 10 ps, worst slack as the test
     - 2
     - +13.4
     - +16.5
     - not run
   * - margin 30 ps, the path's slack as the test (top-13b)
     - 82
     - +30.4
     - +30.4
     - +28.4

The first version judged each swap on the design's worst slack, so once two
paths tied at the worst, neither could improve, and its 10 ps margin would
have left flat timing near zero. Its records were taken with ``--record``.
The second also crashed on its first try, because a path object does not
survive ``replace_cell``, so paths are now taken down by name first. Hold
stayed at +5.6 ps on the flow's extraction. Top-13b's sign-off gave
``SIGNOFF PASS`` on 29 checks, ``record`` among them, and SLVT rose from
8.2% to 8.3% of all cells.

The clock miss is left open (``signoff/pending``), since no ECO step moves
an SRAM clock without a second full route.

Run top-14
----------

Run top-14 is ``make signoff`` in a fresh clone of commit 88dcbc0, which
holds the second version of the step. It ran in 2 h 35 min and built every
level, signed off both, ran the own checks and wrote the hand-off views in
one call. The engine (run engine-11) and the top gave ``SIGNOFF PASS`` (26
and 29 checks, ``record`` matching in both). The top's global route had the
same wire length as top-13's (550,993 um), the threshold-voltage step made
the same 82 swaps, and every figure equals top-13b's:

.. code-block:: text

   SIGNOFF PASS corr_engine: 26 passed
   SIGNOFF PASS aldeburgh_corr: 29 passed
   FAIL clock_tree (build/own/clock_tree.log)
   9 passed, 1 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-12 ECO
     - Top-13
     - Top-14
   * - Setup, func SS (ps)
     - +21.4
     - -5.5
     - +30.4
   * - Hold, func and shift FF (ps)
     - +3.6
     - +5.6
     - +4.5
   * - Flat setup, func SS (ps)
     - +4.3
     - -23.5
     - +28.4
   * - Clock insertion, SS (ps)
     - 343.7
     - 355.8
     - 355.8
   * - Clock skew, SS (ps)
     - 72.1
     - 84.1
     - 84.1
   * - Clock slew at TT (ps)
     - 42.8
     - 39.1
     - 39.1
   * - IR drop, VDD and VSS
     - 1.43% and 1.37%
     - 1.43% and 1.37%
     - 1.43% and 1.37%
   * - Power at TT, workload (mW)
     - 204.2
     - 204.2
     - 204.2

The only failing own check is the clock report, listed in
``signoff/pending``. The Gray pointer, reset sweep and timing and IR tables
in runs/ come from this run (``make records RUN=top-14``).

Run top-15
----------

Run top-15 is ``make signoff`` in a fresh clone of commit 5c9b0f6 with an
empty build folder, on a new machine whose earlier build folders were gone.
Commit 5c9b0f6 differs from 88dcbc0 only in README.md, doc/, runs/ and the
run names in ``signoff/pending``. The run took 2 h 14 min in one call. The
engine and the top gave ``SIGNOFF PASS`` (26 and 29 checks, ``record``
matching 14 and 18 figures). Sign-off's figures of the top equal top-14's:
setup +30.4 ps at SS, hold +4.5 ps at FF, 475,440 um of wire and 204.17 mW.
The own checks gave the same 9 of 10, and the clock report failed at the
same pin with the same figures (355.8 ps and 84.1 ps at SS). A CI trial in a
fresh clone of the same commit, with an empty HOME, passed 15 of 15 in
6 min 35 s.

Memory clock feeds by arrival (probe on top-15)
-----------------------------------------------

In run top-15 the next latest ``core_clk`` sinks after the dump queue SRAM
are registers of ``u_chan_mgr.g_port[1].u_state_port`` and
``g_collector[1].u_dump_collector`` at 347.7 ps, and the earliest is
``g_port[0].u_state_port.xfer_beat[35]`` at 271.7 ps. Both limits would
therefore be met if the SRAM were clocked about 8 ps earlier, without
anything else moving.

A stage after the tree (``scripts/probes/memory_feeds.tcl``, not part of
the flow) was tried that hangs each memory's clock buffer on
the parent of whichever of its four nearest register leaves brings its
arrival nearest the median register arrival. It was read with placement
parasitics, as the tree stage is. It ran on top-15's tree database
(``4_1_cts.odb``), and was stopped after five of the twenty memories,
before global route, because the placement estimate ranks the memory clocks
differently from sign-off. The dump queue's estimate was read in a session
of its own on the same tree after the shift-mode hold step, which changes
no clock net:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Placement estimate (ps)
     - Estimate minus the register median
     - Sign-off, own clock report at SS (ps)
     - Sign-off minus the median
   * - ``u_bank_l1_s0_a.u_macro/wclk``
     - 353.2
     - +36.1
     - 311.3
     - +2.1
   * - ``u_bank_l1_s0_b.u_macro/wclk``
     - 345.5
     - +28.4
     - 291.0
     - -18.2
   * - ``u_bank_l1_s1_a.u_macro/wclk``
     - 347.0
     - +29.9
     - 306.2
     - -3.0
   * - ``u_bank_l1_s1_b.u_macro/wclk``
     - 339.3
     - +22.2
     - 296.3
     - -12.9
   * - ``u_bank_l2_s0_a.u_macro/wclk``
     - 342.1
     - +25.0
     - 326.3
     - +17.1
   * - ``u_chan_mgr.u_queue_0.u_macro/rclk``
     - 336.2
     - +19.1
     - 355.8
     - +46.6

The estimate takes the median of the top's 6,804 register clock pins
(317.1 ps). Sign-off's median is about 309 ps over all ``core_clk`` sinks
of both levels. The estimate puts the dump queue SRAM earlier than five
bank SRAMs, while sign-off puts it 29 ps after the latest of them. The
global-route estimate is no closer: on top-15's ``5_1_grt.odb``,
``scripts/clock_report.tcl --estimate global_route`` read the latest
``core_clk`` sink as an engine register at 382.2 ps, which is not the latest
sink at sign-off. A feed that is chosen by either estimate cannot be trusted
to close a miss of 6 ps, so the stage was not added to the flow.

The probe also showed that, in a session that changes the netlist, a pin
whose connection changed has no arrival until a slack is asked for again.
The next step is to choose the SRAM's feed in the ECO, which reads
sign-off's extraction, and to route the clock nets that it changes. That
needs a new one-call run, which did not fit in this session.

Not checked
-----------

- A padded ECO that routes only the touched nets. We tried it on top-12's
  functional ECO database (995 nets without wires, each with its guide).
  The first pass ended with 1,689 violations and no error, and the first
  repair pass stopped with ``DRT-1231`` on the same pin as top-12's first
  try (``tile_samp_data[0][50]$_DFF_P_/D``). Pin access covered 497 unique
  instances and 6,734 pins, as in a full route, so the pad does not prevent
  the error and the router's pin access is not narrower in an incremental
  route. The ECO keeps routing every signal net again.
- The clock miss at the dump queue SRAM was not repaired (see above).
