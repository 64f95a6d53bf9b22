Clock insertion and skew (runs top-16 to top-19)
================================================

Release 1.0 missed the ``core_clk`` insertion limit across both levels by
5.8 ps at SS (355.8 ps at the dump queue SRAM ``u_chan_mgr.u_queue_0``,
84.1 ps of skew, runs top-13 to top-15). The queue SRAMs hung on the
register leaf nearest to them, behind ``clkbuf_4_11_0``, a branch buffer that
drove eight loads over long wires in 86 ps. This release tries the three
changes of the plan's section on the clock insertion after release 1.0 and
keeps A and C together.

Taps moved to the floorplan stage in the same runs. On the frozen outline the
tap step already reaches every site of every row segment within 25 um
(0 taps added, worst 24.9 um, run top-16), and ``signoff run --early`` on the
placed top passed its tap rule (30,835 of 30,835 cells on a tapped row). The
ECO moved taps in run top-18 (see below). From commit 692f48f it leaves them
``LOCKED`` and adds none.

A. A branch of their own for the dump queues
--------------------------------------------

At the tree stage the two dump queues leave the register tree and get a
chain of ``BUFx24`` from the trunk's end, laid on the straight line towards
their clock pins and moved out of the macros, with one ``BUFx16f`` beside
each SRAM. The stage count is the one whose estimated arrival at the SRAM
pins lies nearest the median arrival at the top's ``core_clk`` register
pins. Run top-16 read, with placement parasitics:

.. code-block:: text

   memory branch of 3 stages: 260.4 ps at the memory pins, register median 287.8 ps
   memory branch of 4 stages: 280.1 ps at the memory pins, register median 287.8 ps
   memory branch of 5 stages: 297.2 ps at the memory pins, register median 287.8 ps
   memory branch kept: 4 stages from clock_trunk_28079, 280.1 ps at
     u_chan_mgr.u_queue_0.u_macro, u_chan_mgr.u_queue_1.u_macro

On top-16's base route the flow's extraction put the queue SRAMs at 241.8 ps,
the earliest sink of all (skew 122.1 ps at SS). That figure is not a
measurement of the routed chain. The chain's nets had the names of their
buffers, so the SPEF reader took each internal node (``memory_branch_3_2:24``)
for a pin of the instance and dropped it (``STA-1652``), and the chain was
timed without most of its wire. The nets were renamed in the next commit.
Run top-18 built the same tree with the nets renamed. On its base route the
flow's extraction, read by the project's clock report with both levels
linked, put the queue SRAMs at 292.5 ps at SS, 6.5 ps under the top's
register median, so A alone lands them in the middle of the sinks:

.. code-block:: text

   core_clk slow: top 5514 sinks 278.6 to 363.8 ps, 6 engine pins 215.3 to 252.2 ps,
                  engine trees 88.5 to 109.2 ps past their pin
   FAIL clock/core_clk/slow/insertion 363.8 ps limit 350 ps (at u_chan_mgr.g_port[1].u_state_port.load[0][20]$_DFF_P_/CLK)
   FAIL clock/core_clk/slow/skew 85.2 ps limit 80 ps
   FAIL clock/core_clk/fast/skew 84.8 ps limit 80 ps

The same base route shows why the tree needs a correction that can see
routed wires. Its latest sinks are no longer the queue SRAMs but 166
registers behind ``clkbuf_4_9_0`` (``g_port[1].u_state_port``,
``tile_ld_data[0]``) at up to 363.8 ps, and engines 2 and 5 at 351.1 ps
(their pins at 241.9 ps plus 109.2 ps inside), where run top-15 had 347.7 ps
at its latest register. We did not trace what moved them. The chain adds a
fourth load to the trunk's end, and the setup repair and the routes after
the tree differ from top-15's.

B. A trunk of lower resistance
------------------------------

Run top-12's nine markers were ``Rect Only`` spots of 24 x 27 nm on M5 at
the trunk's end, where a wire of twice the width met a single-cut via. The
kit's technology LEF sets ``RECTONLY`` on M2 to M7 and a width table on every
routing layer whose next legal width above the minimum is five times it
(M5: 0.024 um, then 0.120 um; M6 and M7: 0.032 um, then 0.160 um). A wire of
twice the width is therefore off the table on every layer that the top
routes, and there is no layer on which the extra width alone would hold. A
legal wide trunk would need five times the width with bar vias of the same
width (the LEF's ``Vx_0p480`` cut class), which the router does not choose
for a non-default rule. We did not run B. It would also move every sink by
about the same amount, so it would not take in the skew, which A and C must
fix in any case.

C. A correction in the ECO on the routed extraction
---------------------------------------------------

The ECO has a clock pass of its own (``flow/scripts/eco_clock.tcl``) before
the functional pass. It reads the base route's extraction at both corners,
and each edit is judged by the extracted arrival plus the change that the
placement estimate gives for the edit (estimate after minus estimate
before), which is much smaller than the estimate's own error.

- The dump queue SRAMs get more stages at the end of their chain, one
  ``BUFx24`` at a time, until their predicted arrival reaches the top's
  register median less 10 ps.
- A ``core_clk`` sink later than 345 ps at SS gets an earlier driver. Its
  branch buffer is split, and the copy, halfway to the sink's own buffer, is
  fed from the branch buffer's input net or from one level further up,
  whichever makes the group's latest sink earliest without taking any of
  them before the earliest top register at either corner. An engine's clock
  pin counts as a sink with its own tree's latency past the pin (88 to
  110 ps at SS and 61 to 78 ps at FF, from top-16's clock report).

The first version of C ran in the functional pass, and ``repair_design``
after it stopped with ``EST-0104`` (inconsistent parasitics state), since the
estimates had been mixed with the extraction in one session. The clock pass
now has a session of its own and writes ``7_0_clock.odb``.

On top-16's base route (with the chain's parasitics dropped, see A) the
clock pass read:

.. code-block:: text

   far memories at 241.8 ps at the slow corner, register median 299.0 ps
   far memories with 3 more stages: slow 241.8 to 303.9 ps, fast 170.3 to 212.6 ps
   165 clock sinks later than 345.0 ps at the slow corner
   clkbuf_4_9_0_core_clk_regs split for clkbuf_leaf_109_core_clk_regs (41 sinks)
     from clknet_2_2_0_core_clk_regs: slow 363.8 to 330.3 ps, fast 288.1 to 265.3 ps
   clkbuf_1_1__f_core_clk split for delaybuf_0_core_clk (4 sinks)
     from clknet_0_core_clk: slow 362.2 to 327.2 ps, fast 272.2 to 240.1 ps
   delaybuf_2_core_clk split for clkbuf_1_0__f_core_clk (4 sinks)
     from clock_trunk_08076: slow 351.6 to 333.0 ps, fast 264.7 to 253.5 ps
   6 of 6 branch buffers split for late sinks

Runs top-17 and top-18
----------------------

Run top-17, ``make signoff`` in a fresh clone of commit e90be48, stopped at
the tree stage after 31 minutes (``wrong # args: should be "clock_arrival
pin corner"``), because the new version of ``clock_arrival.tcl`` had been
left out of the commit. Commit 66fbf4b adds it.

Run top-18 is ``make signoff`` in a fresh clone of commit 66fbf4b with an
empty build folder. While its top was in detailed routing, the trial of the
clock pass on top-16's database showed two faults in the ECO, and commit
744fcea fixed them: the functional pass had repaired hold while the new
clock nets had no wires (23 hold misses down to -16.2 ps after the final
route), and the threshold-voltage step aborted on its second leaf swap,
since a path object does not survive ``replace_cell``. The clone was brought
to 744fcea before its ECO began. That commit changes only the ECO's scripts,
so every stage of top-18 read the files of 744fcea. The run took 2 h 57 min
up to the end of the top's sign-off.

Its clock pass found the queue SRAMs at 292.5 ps with a register median of
299.0 ps, so it added no stage, and split six branch buffers for 165 late
sinks. Routed and extracted again, the functional pass started at -41.3 ps
of hold at FF and repaired it to +5.0 ps with 308 hold buffers. The
threshold-voltage step swapped 35 cells and left +36.2 ps of setup and
+0.7 ps of hold on the flow's extraction.

The engine gave ``SIGNOFF PASS`` (27 checks, figures equal to engine-10's).
The top failed only its taps:

.. code-block:: text

   fail taps: 211 cells lie on a well with no tap cell (LEF class CORE WELLTAP): _25706_ at (235.548, 125.01), ...
   fail wells: 3 n-wells reach no tap (fill every row): 43.2,173.07 um, 43.2,169.83 um, 62.883,193.59 um

The floorplan's 9,415 taps and endcaps were all ``LOCKED`` and in place up
to the clock pass's ``7_0_clock.odb``, and ``PLACED`` in the final
database, where the left endcap of ``ROW_621_3`` sits one row up at
170.1 um. The functional and shift passes set every instance that is not on
their list of unchanged placed cells to ``PLACED`` before legalizing, taps
included, so detailed placement moved some. Commit 1b18af8 puts the ECO's
tap pass back, after the threshold-voltage step, and run top-18b ran it on
top-18's database (182 taps added), then the top's sign-off, the project's
own checks, the hand-off views and ``make records RUN=top-18b``. The right
fix is to leave taps ``LOCKED`` in the ECO. It has not been run.

Run top-18b
-----------

Run top-18b gave ``SIGNOFF PASS`` on the top (29 checks, ``record``
matching). The project's own checks passed 9 of 10, and the clock report
failed:

.. code-block:: text

   core_clk slow: top 5514 sinks 278.1 to 370.4 ps, 6 engine pins 244.3 to 252.1 ps,
                  engine trees 87.7 to 109.2 ps past their pin
   FAIL clock/core_clk/slow/insertion 370.4 ps limit 350 ps (at u_bank_l2_s0_a.u_macro/rclk)
   FAIL clock/core_clk/slow/skew 92.3 ps limit 80 ps
   FAIL clock/core_clk/typical/skew 82.1 ps limit 80 ps
   PASS clock/core_clk/fast/skew 77.6 ps limit 80 ps

.. list-table::
   :header-rows: 1

   * - Sink, SS (ps)
     - top-15 (release 1.0)
     - top-18 base route, flow's extraction
     - top-18b, sign-off's extraction
   * - ``u_chan_mgr.u_queue_0.u_macro/rclk``
     - 355.8
     - 287.4
     - 291.9
   * - ``u_chan_mgr.g_port[1].u_state_port.load[0][20]``
     - not read
     - 363.8
     - 280.9
   * - ``u_bank_l2_s0_a.u_macro/rclk``
     - 326.3
     - 339.2
     - 370.4
   * - ``u_bank_reader.captured[8][22]`` (earliest at the base)
     - not read
     - 278.6
     - 298.5
   * - Latest sink, all levels
     - 355.8
     - 363.8
     - 370.4
   * - Skew
     - 84.1
     - 85.2
     - 92.3

A holds. C took the late registers 83 ps earlier where it predicted 33 ps,
and made the bank SRAMs ``u_bank_l2_s0_a`` and ``_b`` and the bank writer's
registers the latest sinks. C judges each split only on the sinks that it
moves, so it could not see this.

The first reading of the cause, in that session's closing note, was that
the four copies of ``clkbuf_4_9_0`` fed from ``clknet_2_2_0`` loaded the
net above the bank SRAMs. That reading is wrong. Each sink's arrival at SS
in top-18's base route (own clock report, flow's extraction) was compared
with top-18b's (sign-off's extraction), grouped by the level-4 branch that
drove the sink at the base. The L2 bank SRAMs hang below ``clkbuf_1_0_0``,
in the other half of the register tree. Every register branch in both
halves was 11 to 38 ps later (means 19 to 36 ps), engines 1 and 4 were
31 ps later, and only the sinks that C moved got earlier
(``clkbuf_4_9_0``'s leaves, by up to 83 ps). Both halves of the register
tree and the engine root hang on the trunk's last net,
``clock_trunk_08076``, and C had fed its copy for ``delaybuf_2`` (engines 2
and 5) from that net, one level above the branch buffer. That copy's input
and wire on the net that drives every branch is the likely cause; it was
not traced wire by wire. The ring node's gated trees and the engines behind
the copies moved by 3 ps or less. The comparison was an ad hoc script over
the two clock reports' sink lists, not a committed check.

Sign-off's other figures of the top: setup +29.4 ps at SS, hold +0.7 ps at
FF in both modes (release 1.0: +4.5 ps), IR drop 1.43%, 204.3 mW, 477,768 um
of wire. Flat timing gave setup +16.5 ps at SS and hold +0.6 ps at FF.

C, second version (run top-18c)
-------------------------------

Commit f81b8be rewrites the late-sink half of the clock pass:

- Late sinks are grouped by the branch buffer that drives their sink
  buffer, and each group gets one edit. A branch buffer that drives only
  the group's one sink buffer is a delay buffer in series, and it is taken
  out (the sink buffer moves onto its input net). Any other branch buffer
  gets one copy on its own input net, halfway between it and the middle of
  the group's sink buffers, and those sink buffers hang on the copy alone.
- No edit is made on a trunk net, and the feed from one level further up is
  gone.
- Each edit is judged on every sink of the block, with the same estimate of
  the change of arrival. It stays only if the group's latest sink at SS
  gets earlier, the block's latest sink gets no later, no sink at or under
  the 350 ps limit (``ECO_CLOCK_LIMIT``) ends over it, and no clock's
  earliest sink gets earlier at SS or FF. A sink already over the limit may
  get later under the block's latest, since two late groups on one net load
  each other's feed.

The first trial of this version held every sink that was already over the
limit to its old arrival. It kept only the ``clkbuf_4_9_0`` copy, because
each engine edit made the other engine group 1 to 2 ps later. The second
trial judged sinks under the limit against 345 ps, the trigger, and refused
the copy for ``delaybuf_0`` because nine ring node registers went over it
(the latest to 345.6 ps), and then the removal of ``delaybuf_2``, because
the block's latest sink rose from 362.2 to 363.2 ps. Both trials were
stopped before their route finished.

Run top-18c is top-18's base route with the ECO of f81b8be run stage by
stage as the Makefile orders it (the clock pass on 8 threads, the rest on
6), then the top's sign-off, the own clock report and flat timing. From
66fbf4b (top-18's commit) to f81b8be only the ECO's scripts and one ECO
variable of the top's config.mk changed, which no earlier stage reads, and
run top-19 (a clean build of f81b8be) gave an engine DEF identical to
top-18's and the same figures in the top's placement and tree logs. Its
clock pass read:

.. code-block:: text

   far memories at 292.5 ps at the slow corner, register median 299.0 ps
   165 of 6852 clock sinks later than 345.0 ps at the slow corner
   clkbuf_4_9_0_core_clk_regs split for 4 sink buffers: group's latest 363.8 to 352.5 ps,
     block's latest 363.8 to 362.2 ps at the slow corner
   clkbuf_1_1__f_core_clk split for 1 sink buffers: group's latest 362.2 to 327.2 ps,
     block's latest 362.2 to 353.4 ps at the slow corner
   delaybuf_2_core_clk taken out for 1 sink buffers: group's latest 353.4 to 333.5 ps,
     block's latest 353.4 to 352.5 ps at the slow corner
   3 of 3 branch buffers changed for late sinks

The functional pass then started at -2.7 ps of hold at FF and repaired it
with 39 hold buffers (top-18: -41.3 ps and 308 buffers), and the
threshold-voltage step left +37.1 ps of setup and +4.5 ps of hold on the
flow's extraction. The 9,415 taps and endcaps of the floorplan stood in the
final database with the same names, places and orientations, all
``LOCKED`` (an ad hoc odb script, not a committed check).

The own clock report on top-18c's sign-off extraction:

.. code-block:: text

   core_clk slow: top 5514 sinks 275.2 to 339.7 ps, 6 engine pins 213.1 to 225.1 ps,
                  engine trees 87.7 to 109.2 ps past their pin
   PASS clock/core_clk/slow/insertion 339.7 ps limit 350 ps (at u_bank_l2_s0_a.u_macro/rclk)
   PASS clock/core_clk/slow/skew 64.5 ps limit 80 ps
   PASS clock/core_clk/typical/insertion 286.3 ps limit 350 ps (at u_bank_l2_s0_a.u_macro/rclk)
   PASS clock/core_clk/typical/skew 60.0 ps limit 80 ps
   PASS clock/core_clk/fast/insertion 260.8 ps limit 350 ps (at u_bank_l5_s1_b.u_macro/rclk)
   PASS clock/core_clk/fast/skew 59.3 ps limit 80 ps
   30 passed, 0 failed

The copy for ``clkbuf_4_9_0`` took its leaves from 363.8 ps to about
275 ps, where the estimate had said 352.5 ps: for a new net the placement
estimate is pessimistic by tens of picoseconds, as in top-18. Those
registers are now the earliest sinks (``g_port[1].u_state_port.load[0][3]``
at 275.2 ps), 3.4 ps earlier than the base's earliest, which the judgement
on estimates did not catch. The latest sinks are the L2 bank SRAMs at
339.7 ps, where they were at the base (339.2 ps).

Top-18c's sign-off passed every check of the top but ``record``: setup
+37.1 ps at SS against the recorded +16.5 ps, outside the record's
tolerance of 16.7 ps. Hold was +4.5 ps at FF in both modes, IR drop 1.43%,
204.1 mW, 477,452 um of wire, DRC 0, LVS clean. Flat timing gave setup
+26.8 ps at SS (``scan_in[2]``) and hold +4.5 ps at FF. The record was
renewed from a second sign-off of top-18c with ``--record``, and run top-19
then had to match it.

Run top-19
----------

Run top-19 is ``make signoff`` in a fresh clone of commit f81b8be with an
empty build folder, on 15 cores (engine on 5 threads, top on 8); it took
3 h 32 min, own checks and hand-off views included. The clone was brought
forward to commit 9099e89 while the ECO's clock pass ran, before any
sign-off. That commit changes only ``runs/signoff.csv``, the record renewed
from top-18c, which no flow stage reads. The engine's final DEF and the
top's base-route DEF are identical to top-18's (same checksums), and the
clock pass made the same three edits as in top-18c. The functional pass
started at -2.8 ps of hold at FF, and the threshold-voltage step left
+31.8 ps of setup and +4.3 ps of hold on the flow's extraction.

Both levels gave ``SIGNOFF PASS`` (engine 27 checks, top 29, ``record``
matching on both), and the own checks passed 10 of 10. The clock report:

.. code-block:: text

   core_clk slow: top 5514 sinks 274.5 to 339.7 ps, 6 engine pins 218.1 to 225.2 ps,
                  engine trees 87.7 to 109.1 ps past their pin
   PASS clock/core_clk/slow/insertion 339.7 ps limit 350 ps (at u_bank_l2_s0_a.u_macro/rclk)
   PASS clock/core_clk/slow/skew 65.2 ps limit 80 ps
   PASS clock/core_clk/typical/insertion 286.3 ps limit 350 ps (at u_bank_l2_s0_a.u_macro/rclk)
   PASS clock/core_clk/typical/skew 60.7 ps limit 80 ps
   PASS clock/core_clk/fast/insertion 260.4 ps limit 350 ps (at u_bank_l5_s1_b.u_macro/rclk)
   PASS clock/core_clk/fast/skew 59.5 ps limit 80 ps
   30 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Sink, SS (ps)
     - top-15 (release 1.0)
     - top-18 base route, flow's extraction
     - top-18b, sign-off's extraction
     - top-19, sign-off's extraction
   * - ``u_chan_mgr.u_queue_0.u_macro/rclk``
     - 355.8
     - 287.4
     - 291.9
     - 287.3
   * - ``u_chan_mgr.g_port[1].u_state_port.load[0][20]``
     - not read
     - 363.8
     - 280.9
     - 278.9
   * - ``u_bank_l2_s0_a.u_macro/rclk``
     - 326.3
     - 339.2
     - 370.4
     - 339.7
   * - Engine pins
     - not read
     - 215.3 to 252.2
     - 244.3 to 252.1
     - 218.1 to 225.2
   * - Earliest sink
     - not read
     - 278.6
     - 278.1
     - 274.5
   * - Latest sink, all levels
     - 355.8
     - 363.8
     - 370.4
     - 339.7
   * - Skew
     - 84.1
     - 85.2
     - 92.3
     - 65.2

Sign-off's other figures of the top: setup +32.0 ps at SS, hold +4.3 ps at
FF in both modes, IR drop 1.43%, 204.1 mW, 477,436 um of wire, clock slew
43.4 ps at TT, DRC 0, LVS clean, and the tap rules passed with the
floorplan's taps only (its 9,415 taps and endcaps stand in the final
database with the same names, places and orientations, read by the same ad
hoc odb script as for top-18c). Flat timing gave setup +17.6 ps at SS
(``incr_axis_tlast``) and hold +4.3 ps at FF. The Gray pointer, reset
sweep, and timing and IR tables in runs/ come from this run, each naming
commit 9099e89 (the commit was read once, before the tables were written,
as the Makefile's ``records`` target now does).

Not checked
-----------

- B was not run (see above).
- The clock pass's estimates are pessimistic for new nets by tens of
  picoseconds (352.5 ps predicted, about 275 ps on the routed extraction
  for the ``clkbuf_4_9_0`` copy), so its guard on the earliest sink did not
  hold: the moved registers are the earliest sinks, 4.1 ps earlier than the
  base's earliest. The skew stays inside its limit; the guard was not made
  to read the routed extraction.
- Nothing pulls in the L2 bank SRAMs (339.7 ps), the latest sinks, since
  they sit under the 345 ps trigger.
- Run top-19 is not a build of one commit from start to end (see above).
- No single ``make signoff`` of commit 1b18af8 has run; that commit's tap
  pass is gone again (commit 692f48f).
