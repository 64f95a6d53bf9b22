Cell count and the number of engines
====================================

The requirement asks for about 53,000 cells as placed, with 8 engines planned
and 6 to 9 accepted after trial synthesis. The first synthesis and placement
of both levels gave these counts.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Source
   * - ``corr_engine`` (one)
     - 6,978
     - engine-3, placed
   * - ``aldeburgh_corr`` own cells
     - 30,359
     - top-3, placed
   * - Total with 8 engines
     - 86,183
     -
   * - Plan
     - 52,600
     - unit estimates

A rough split of the top, from a separate mapping of each unit to the ASAP7
RVT libraries (dfflibmap and abc, not the flow), was: ``chan_mgr`` 5,946,
``tone_tracker`` 4,271, ``lane_rx`` 1,291 each, ``bank_reader`` 2,070,
``bank_writer`` 1,659, ``ring_node`` 1,552, ``block_seq`` 512,
``lane_aligner`` 435.

Two things account for most of the difference from the plan. ASAP7's only
scan flop, ``SDFHx1``, has no Q output, so nearly every flop brings an
inverter (3,566 ``INVx1`` at the top after synthesis, about one for every
two flops). And the registered ports and broadcast stages that the plan asks
for cost flops in both levels (each engine registers 140 input and 65 output
bits).

``ENGINES`` was first kept at 8, because the specification's throughput goal
then asked for 88 channels per block. The goal was amended to 66 channels,
and ``ENGINES`` was set to 6, the value in the accepted range nearest the
size target. The engine partition did not change.

Six engines
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Source
   * - ``corr_engine`` (one)
     - 7,161
     - engine-8 to engine-10, placed
   * - ``aldeburgh_corr`` own cells
     - 30,835
     - top-12 and top-13, placed
   * - Total with 6 engines
     - 73,801
     -

The count is taken after global placement and its buffering, without tap,
fill, clock-tree or hold cells, as the plan defines it. With six engines the
block is still about 39% over the 53,000 cells, for the reasons
above. Nothing was cut from the function or added to move the count, and the
miss stands in ``signoff/pending`` as ``placed_cells``.
