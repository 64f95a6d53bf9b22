Six-engine top to sign-off (run top-12)
=======================================

Run top-12 is ``make signoff`` from a fresh clone into an empty build folder.
It did not reach a verdict in one call. The first call, at commit 19120b5,
built the engine (run engine-9 again), its views, and the top through
placement, the tree, global and detailed routing, and stopped in the ECO. A
second call at commit c58a00c, in the same checkout, found every earlier
stage up to date (no level was streamed again) and ran the ECO, both
sign-offs and the project's own checks. Its top failed sign-off on well taps
and one hold endpoint, so two ECO steps were added (commits 612382c to
5d41f3b and 590b0f1) and run by hand in that checkout, with the flow's
commands that ``make eco-top`` now runs, and both levels were signed off
again with ``--record``.

Placement and routing
---------------------

The top placed 30,835 logic cells (28,592 after synthesis) on the frozen
outline. After the tree and hold repair global routing had no overflow (17.9%
of resources used, M2 to M7). Detailed routing took 40 minutes on 8 threads
(21.7 GB) and ended with nine violations, all ``Rect Only`` on M5 where the
trunk's wide wires met their vias:

.. code-block:: text

   violation type: Rect Only
           srcs: net:clock_trunk_08076
           bbox = (116.4480, 98.6770) - (116.4720, 98.7040) on Layer M5

The flow's report of the routed top read setup -7.9 ps at the slow corner and
hold -22.4 ps at the fast corner on its own extraction.

ECO
---

The functional pass split nine register leaves over 45 ps of clock slew,
added 26 buffers for slew and 589 for hold, and left setup at 0.0 ps (slow)
and hold at +5.0 ps (fast) on estimates for the new nets. With the
eight-engine script it took the wires off 995 touched nets and 27,210 nets
beside changed cells. The detailed route then stopped after its first pass
(11,410 violations):

.. code-block:: text

   [ERROR DRT-1231] Pin tile_samp_data\[0\]\[50\]$_DFF_P_/D does not have access point

No new cell stood beside that flop. The nearest were base-flow hold buffers,
and its right-hand side was empty once the fillers were removed. Routing
again every net within 2 um of a changed cell had been enough on run top-10,
but not here. The cause inside the router was not found in the time
available. A probe on the routed engine (60 delay cells before flop D pins,
122 nets routed again) routed without DRT-1231. A try on top-10 with a
one-site pad around each new cell (231 nets routed again, against 23,962)
passed its first routing pass without the error and was stopped there by
hand, because two detailed routes of the top do not fit in memory together
and run top-12 needed its own.

So the ECO's shift pass now takes the wires off every signal net and routes
the block again from its global route, keeping the pad around new cells. It
also gives the trunk its plain width at twice the spacing.

The shift pass took hold in scan shift with 10 buffers and routed all 42,231
signal nets from their global route in 23 minutes on 8 threads (22.3 GB),
from 10,189 violations to none. The route left no ``Rect Only`` spot.

Sign-off
--------

The engine gave ``SIGNOFF PASS`` with only its ``record`` failing at first,
since the shallower tree moved its power by 4%. After ``--record`` it passed
25 checks (engine-9: setup +42.1 ps at SS, hold +15.9 ps at FF, IR 0.27% on
VDD, power 5.51 mW).

The top's first sign-off failed six checks:

.. code-block:: text

   fail taps: 174 cells lie on a well with no tap cell (LEF class CORE WELLTAP)
   fail wells: 3 n-wells reach no tap (fill every row)
   fail hold/func/FF: -0.002039 ns, u_chan_mgr.g_port[1].u_state_port.xfer_beat[44]$_DFF_P_/QN
        to u_state_2.u_macro/wd_in[236]
   fail bench_channels_per_block: 66 (at least 88)

``levels`` failed with the engine's ``record``, and ``record`` with the new
figures. The goal failed because the project's copy of the locked limits
still held 88 channels, and it was copied again.

The tap step places taps at a fixed pitch, and on the smaller outline the
strips between the bank pairs (about 14.5 um once the halos are taken off)
and beside the dump queues got none. ``flow/scripts/well_taps.tcl`` now adds
a tap wherever a cell lies more than 25 um from one in its row segment, in
free sites, with the fill laid again. Its first version only filled empty
segments, and sign-off then found 40 cells up to 43.7 um from a tap (limit
30 um). The second added 125 taps. Taps have no signal pins, so no net was
routed again.

The hold miss is at an SRAM data input whose 50 ps hold the flow's
estimates got slightly wrong. A trial on sign-off's parasitics gave:

.. list-table::
   :header-rows: 1

   * - Leaf buffer of the launching register
     - Hold at FF, that pin (ps)
     - Worst hold at FF (ps)
     - Hold into its 15 registers (ps)
   * - ``BUFx24`` SLVT, as built
     - -2.04
     - -2.04
     - 14.70
   * - ``BUFx24`` LVT
     - -0.12
     - -0.12
     - 14.72
   * - ``BUFx24`` RVT
     - +4.05
     - +3.64
     - 14.62

Setup was unchanged (worst +21.4 ps at SS, elsewhere). ``flow/scripts/clock_vt.tcl`` (now part of ``vt_repair.tcl``)
makes that swap for any hold miss left after the route, and keeps it only
if the worst slack over both corners rises. The flavours share one layout,
so only the GDS changes.

The top's last sign-off gave ``SIGNOFF PASS`` on 28 checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-10 ECO (eight engines)
     - Top-12 (six engines)
   * - Setup, func SS (ps)
     - +10.8
     - +21.4
   * - Hold, func FF (ps)
     - +1.7
     - +3.6
   * - Hold, shift FF (ps)
     - +0.7
     - +3.6
   * - Clock slew at TT (ps)
     - 45.3
     - 42.8
   * - IR drop, VDD and VSS
     - 1.43%
     - 1.43% and 1.37%
   * - Power at TT, workload (mW)
     - 216.8
     - 204.2
   * - Die (um2)
     - 53,916
     - 47,853

Own checks
----------

``scripts/own_checks.sh`` ran on the final top with sign-off's parasitics
and passed all six checks:

.. code-block:: text

   PASS clock/core_clk/slow/insertion 343.7 ps limit 350 ps (at g_engine[3].u_engine/ld_data_q[63]$_DFF_P_/CLK)
   PASS clock/core_clk/slow/skew 72.1 ps limit 80 ps
   PASS clock/core_clk/fast/insertion 259.4 ps limit 350 ps
   PASS flat/func/slow/setup WNS 4.3 ps limit 0 ps (incr_axis_tlast to u_chan_mgr.u_incr_receiver.drop$_SDFF_PN0_/D)
   PASS flat/func/fast/hold WNS 3.6 ps limit 0 ps
   PASS slvt/total 8.3% (7,526 of 90,814 cells) limit 28%

Gray pointers passed 73 of 73 items, scan shift 17 of 17 chains and the
four-state simulation 13 of 13. Clock insertion across both levels now
meets its limit: the latest sink is inside an engine, whose own tree takes
88.6 to 109.3 ps past its pin, and the top's own sinks end at 333.3 ps. Flat
setup on ``dump_axis_tready``, which missed by 12.4 ps on run top-10 ECO, no
longer appears among the worst paths since the output buffer takes it only
at each entry's select.

Not checked
-----------

- The ECO steps after the shift pass (well taps, the leaf swap) and the last
  two sign-offs were run by hand in the checkout, with the commands that
  ``make eco-top`` now holds, not by one ``make signoff``.
- The own checks of the second call ran before the taps and the leaf swap
  (they then failed only flat hold, -2.0 ps). They were run again on the
  final database, with the results above.
- The ECO with a padded placement and only the touched nets routed was not
  finished on any database, so whether the pad alone prevents DRT-1231 is
  unknown.
