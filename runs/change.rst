Release 1.2 change: first trials
================================

The change adds ``ALIGN_CAUSE`` and sets ``ID`` to 0xA1C1 on the routed
release 1.1 top (``make change-top``, scripts in ``eco/scripts``). These
trials ran on the release 1.1 databases of run top-19, not in a release run,
so no figure here is a sign-off of release 1.2.

Netlist step
------------

We synthesized the patched RTL with the release 1.1 settings (28,884 cells
with 6,872 flops, against 28,566 and 6,804) and let ``change_netlist.py``
compare it with release 1.1's synthesis, both cut at their registers. ABC's
``fraig`` proved every register input equal except 16: the ring frame's
``held_byte[7:0]`` and ``out_data[7:0]``, which take the read data. Five
registers of the patched synthesis carry another copy's name, since
synthesis merges equal registers and kept the other one (three in the state
ports, and ``holding[131]`` and ``ring_status[131]``, which equal
``holding[5]`` and ``ring_status[5]`` because the tag equals the low bits of
``ALIGN_LOSS``). The proof pairs them, and the routed top keeps its own.

.. list-table::
   :header-rows: 1

   * - Item
     - Full change
     - ``ID`` alone
   * - New flops
     - 68
     - 0
   * - Cells copied from the patched synthesis (flops included)
     - 490
     - 21
   * - Cone nets taken from release 1.1 (proved equal)
     - 234 of 716
     - 55 of 94
   * - Buffers for new loads on release 1.1 nets
     - 30
     - 0
   * - Hold buffers, functional pass, placement estimates
     - 27
     - 0
   * - Hold buffers, shift pass
     - 0
     - 0
   * - Dead gates swept
     - 257
     - 17
   * - Nets to route
     - 1,011
     - 88

In the first full trial the new ``ALIGN_CAUSE`` flops hung straight on an
``INVx1`` of release 1.1 that already drove 31 loads, and their inputs missed
setup by 94 ps on placement estimates (slew 617 ps). Since then, four or more
new loads on one release 1.1 net get a buffer of their own, and the new
flops' inputs read +59.7 ps of setup and, after 27 buffers, +15.2 ps of hold
at the same stage. The new scan links read +15.3 ps of hold in shift without
repair, because each new flop joined a chain of its own clock (15 holding
flops on core chains, the 16 ring-side flops on the ring chain, the three
lane toggles on their lanes' chains).

``ID`` alone, routed
--------------------

The identifier change alone was routed with every other net held as special
wiring in a session from the DEF (``route_change``), spliced into the
change's database and taken through the flow's final report and GDS.
The router's lines:

.. code-block:: text

   [INFO FLW-0994] 41710 nets held as special wiring (743851 boxes)
   [INFO GRT-0018] Total wirelength: 1682 um
   [INFO DRT-0199]   Number of violations = 207.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0999] finished after 132 s

Sign-off of that layout (``--only logic,layout,timing,decks,goals``) passed
``frozen`` (21 cells added, 17 removed, none moved, 105 nets rerouted),
``equiv`` and ``rtl`` against the ``ID``-only RTL, ``slack`` (setup +32.0 ps
at SS, hold +4.3 ps at FF, as in release 1.1), ``clocks``, ``structure`` and
``placement``. It failed ``routing`` with 30 corner-spacing markers (19 on
M2, 11 on M3) and ``drc`` with 21 (M2.S.6 and M3.S.6), every one between a
rerouted net and a held one. The detailed router counted none of them, so it
does not apply the corner-spacing rule against held special wiring. The
``crossings``, ``power`` and ``ir`` failures of that run come from the trial
set-up (the change's crossing list and the release 1.2 bench against an
``ID``-only RTL) and say nothing about the layout.

Routing in rounds
-----------------

The router's own rule check (``drt::check_drc``) finds those markers once
every net is ordinary wiring again, and finds none while the other nets are
held, which confirms the cause. So the route now runs in rounds
(``route_rounds.sh``): after each held-net route and splice, the check runs
over the change's area, and the nets of every marker between a routed net
and another net are routed again in the next round, with everything else
held, the earlier rounds' wiring included. A clock net of release 1.1 stays
held and only its partner is routed again. On the identifier change alone
(run top-19's databases, 8 threads):

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Markers against another net after the round
   * - 1
     - 88
     - 31
   * - 2
     - 54
     - 10
   * - 3
     - 18
     - 5
   * - 4
     - 9
     - 2
   * - 5
     - 3
     - 2

After five rounds 124 nets had been routed and two corner-spacing markers
were left. One of them lies between a routed net and a held clock net
(``u_ring_node.u_registers.g_tone_word[4].u_gate.gated_clk``), which the
rounds kept held, so the same marker came back. The script now routes the
clock net too when the same pair was a marker in the round before, and runs
six rounds. In that version's run the markers went 31, 10, 5, 1, 1, 1, with
125 nets routed. The last marker stayed on ``net5151`` (M2 corner spacing,
at 12.73, 133.78 um), first against ``_24571_`` and then twice against
``_24678_``, even in the round that routed both nets of the pair, so the
router itself leaves this one and more rounds alone will not remove it. Each
round took 4 to 6 minutes with its splice and check. The check's box also holds markers on single
nets (end-of-line keep-out and metal spacing) that release 1.1's database
shows in the same places, which the rounds leave alone.

That run used an earlier copy of the routing scripts, whose round trip of
the database left 17 more nets rerouted (105) than listed (88). The scripts
now in ``eco/scripts`` write the database back and require its nets to equal
the spliced DEF's.

Open
----

* The route in rounds has not yet been made clean (one marker left on the
  identifier change, on ``net5151``), and the full change (1,011 nets) was
  not routed yet.
  If the rounds cannot be made clean, the fallback is every signal net again
  with the clock nets held, reported as a miss of the change's target.
* The netlist step's ``eco/frozen.toml`` was generated on run top-19's
  databases before the random seed of the pairing simulation was fixed;
  ``make change-layout`` compares it with the one that it generates and
  stops on a difference.
* The changed top's sign-off, own checks and hand-off views have not run.
