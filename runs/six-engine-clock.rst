Clock trees with six engines
===========================

The eight-engine top reached 385.7 ps of ``core_clk`` insertion at the slow
corner (run top-10 ECO) against 350 ps. Two parts of that budget had not been
designed: the engine's own tree was the stock one, and the top's tree started
at the pin beside the keep-out. We tried both, each measured on its own.

Engine tree (run engine-9)
--------------------------

The stock tree had three LVT stages (``BUFx16f`` root, one H-tree level,
``BUFx24`` leaves in clusters of 20). SLVT costs little here, since the
engine uses 8.7% SLVT against a 28% allowance, so the tree now uses
``BUFx24`` SLVT throughout, with clusters of 30 sinks within 30 um. Larger
clusters were worse: 80 sinks within 60 um gave a slower, uneven leaf (113.6
to 147.6 ps from the port, with the SDC's ``BUFx4`` driving it). The tree
stays at three stages, because the tree builder always puts one H-tree level
under its root. The clock pin stays in the middle of the east edge, beside
the broadcast inputs.

The engine's timing view gives the insertion from its pin, after routing:

.. list-table::
   :header-rows: 1

   * - Run
     - Slow corner (ps)
     - Fast corner (ps)
   * - engine-8, stock LVT tree
     - 91.4 to 109.8
     - 56.9 to 71.6
   * - engine-9, SLVT tree in clusters of 30
     - 79.6 to 93.9
     - 56.2 to 68.8

Engine-9 routed with setup +60.7 ps and hold +48.1 ps at the flow's slow
report. Its RTL is unchanged, so it is signed off again only for the tree.

Top tree (run top-11)
---------------------

Run top-11 is the six-engine top, placed on the new outline (setup -0.9 ps
after placement). Its tree stage was tried five times on the same placement.
Each try ran the tree builder and our ``post_cts.tcl`` without the timing
repair and was read with placement estimates. The last was read with
``scripts/clock_report.tcl --estimate global_route`` over both levels.

The first try kept the eight-engine script, with a trunk every 110 um from
the pin. The repair after it stopped with ``RSZ-0060`` after 8,177 hold
buffers. Its latest register path read:

.. code-block:: text

   26.9   32.8 ^ clock_trunk_08541/Y (BUFx24_ASAP7_75t_SL)
   42.7   75.5 ^ clock_trunk_18542/Y (BUFx24_ASAP7_75t_SL)
   60.1  135.6 ^ clkbuf_0_core_clk_regs/Y (BUFx24_ASAP7_75t_SL)
   36.8  172.4 ^ clkbuf_1_0_0_core_clk_regs/Y
   ...
   32.1  262.2 ^ clkbuf_4_4_0_core_clk_regs/Y
   99.1  361.3 ^ clkbuf_leaf_13_core_clk_regs/Y

The register tree's root in the middle of the die cost 60 ps on top of the
trunk. The last leaf cost 99 ps because its parent stood at the geometric
middle of its quarter, 116 um of wire from a leaf of lane registers at the
west edge. The tree builder spaces its branches for an even spread of sinks,
and the engine tiles in the middle hold none. The ring node's gated status
registers came through ``ICGx1``, at 61 ps the slowest stage on the deepest
branch.

The changes, one at a time:

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Latest sink (ps)
     - Engine pins (ps)
   * - 1
     - trunk every 110 um from the pin, root kept
     - 365.2
     - 195.6 to 236.5
   * - 2
     - every branch buffer moved to the middle of its loads, all three
       roots folded into the trunk
     - 387.8
     - 175.5 to 269.1
   * - 3
     - only the leaf parents moved, only the register root folded
     - 364.5
     - 238.4 to 279.3
   * - 4
     - as 3, with the clock gates as ``ICGx3`` SLVT
     - 364.7
     - 237.4 to 278.3
   * - 5
     - as 4, with the repair, read with global-route parasitics
     - 352.0 (skew 80.7)
     - 200.7 to 237.7

Moving every branch buffer lengthened the upper levels more than it saved
at the leaves. Folding in the macro tree's root as well unbalanced the six
engine pins by 94 ps. Try 3 kept the gain at the leaves (the 99 ps leaf came
to 55 ps) and lost the register root's stage. The tree builder then padded
the gated branches with its own delay buffers up to the register tree, which
is why the faster clock gates in try 4 moved the latest sink no further.

In these tries the trunk's wires carried a non-default rule of twice the
width and spacing on M2 to M7, for half the resistance. The estimates do not
see the width. After routing in run top-12 the router left nine
non-rectangular spots on M5 where the wide trunk met its vias (``Rect Only``,
the deck's ``M5.AUX.3``), so the trunk now keeps the plain width at twice
the spacing.

Try 5 is the committed flow. At the tree stage it reads:

.. code-block:: text

   core_clk slow: top 5514 sinks 271.3 to 352.0 ps, 6 engine pins 200.7 to 237.7 ps,
                  engine trees 87.6 to 105.6 ps past their pin
   FAIL clock/core_clk/slow/insertion 352.0 ps limit 350 ps (at u_bank_l1_s1_a.u_macro/rclk)
   FAIL clock/core_clk/slow/skew 80.7 ps limit 80 ps
   PASS clock/core_clk/fast/insertion 272.0 ps limit 350 ps
   PASS clock/core_clk/fast/skew 79.1 ps limit 80 ps

The latest sink is now an SRAM in the L1 bank pair in the northwest corner,
and the earliest is the bank reader's capture flops in front of it. The
figure at sign-off, with extracted wires, is in :doc:`six-engine-route`.

Not tried
---------

A trunk routed by hand on M6 and M7 was not built. The router picks the
trunk's layers from M4 to M7 like any clock net (``MIN_CLK_ROUTING_LAYER``
is the platform's M4), and OpenROAD has no per-net layer range.
