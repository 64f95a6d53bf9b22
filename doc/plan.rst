Aldeburgh-CORR design plan
==========================

Aldeburgh-CORR is the correlator core of a geodetic reference-station
receiver. Three band PHYs (L1/E1/B1, L2, L5/E5) deliver 8-bit I/Q samples at
100 Msps. The block aligns the three lanes on their epoch markers, stores each
1,024-sample epoch in double-buffered sample banks, and correlates every epoch
against 88 channels in eight time-multiplexed engines at 1.2 GHz. A tone
tracker measures the common sampling-clock timing error of each 16-sample
group from a reference tone present in every band, and each engine removes
that error from its carrier phase. Firmware closes the tracking loops through
two AXI4-Streams and configures the block over a register ring.

What is seen at the ports and registers is specified in the interface
document. This plan covers the structure, the internal interfaces, the
schedule and the physical design.

Units and files
---------------

Every module sits in its own file under ``rtl/``, named after the module.

.. list-table::
   :header-rows: 1

   * - Module
     - Copies
     - Domain
     - Job
   * - ``aldeburgh_corr``
     - 1
     - all
     - top level: reset synchronizers, memories, broadcast registers
   * - ``corr_engine``
     - 8
     - core
     - hardened partition: NCOs, wipe-off, early/prompt/late sums
   * - ``lane_rx``
     - 3
     - lane and core
     - 16-entry elastic buffer with Gray pointers, lane status
   * - ``lane_aligner``
     - 1
     - core
     - marker hunt, deskew, common pop, commit, exit-spread monitor
   * - ``bank_writer``
     - 1
     - core
     - packs four samples a word, writes the write set
   * - ``bank_reader``
     - 1
     - core
     - reads the read set, captures beside the banks, broadcasts samples
   * - ``tone_tracker``
     - 1
     - core
     - tone mixing, CORDIC, timing error, history writes
   * - ``block_seq``
     - 1
     - core
     - block and slot schedule, blank blocks, time base
   * - ``chan_mgr``
     - 1
     - core
     - increment records, state ports, dump collector and queues, stream out
   * - ``ring_node``
     - 1
     - ring and core
     - ring frames, registers, configuration and status crossings
   * - ``sync_2ff``, ``reset_sync``, ``clock_gate``
     - many
     - any
     - cell wrappers
   * - ``mem_bank``, ``mem_hist``, ``mem_state``
     - 14, 2, 4
     - core
     - SRAM wrappers (the dump queues use ``mem_bank``)

Internal interfaces
-------------------

Memory wrappers
~~~~~~~~~~~~~~~

``mem_bank`` (128 x 64, macro ``fakeregfile_128x64``) and ``mem_hist``
(64 x 64, macro ``fakeregfile_64x64``) have one write and one read port on the
same clock: ``clk``, ``wen``, ``waddr``, ``wdata``, ``ren``, ``raddr``,
``rdata``. A read returns data on ``rdata`` one cycle after ``ren``, and
``rdata`` holds until the next read. A read and a write of the same address in
one cycle return the old data. ``mem_state`` (64 x 256, macro
``fakeram7_64x256``) has one port: ``clk``, ``cen``, ``wen``, ``addr``,
``wdata``, ``rdata``, with the same read latency.

Each macro has its own behavioural model under ``rtl/models/``, used in
simulation only. The kit's models have the wrong ports or none.

Aligned sample stream
~~~~~~~~~~~~~~~~~~~~~

``lane_aligner`` gives the bank writer and the tone tracker one stream:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``pop``
     - a sample of all three bands this cycle; the aligner keeps pops at
       least 8 cycles apart
   * - ``pop_data[47:0]``
     - ``{L5, L2, L1}``, each ``{Q[7:0], I[7:0]}``
   * - ``pop_index[9:0]``
     - sample number in the epoch
   * - ``commit``
     - with ``pop`` at index 0: the previous epoch is complete
   * - ``abort``
     - alignment was lost; the epoch being written is discarded
   * - ``aligned``
     - level

``bank_writer`` keeps ``write_set``, toggled by ``commit``, and passes it to
the tracker and the reader.

Engine ports
~~~~~~~~~~~~

Every engine input and output is registered inside the engine, so each port
costs one cycle each way. Latencies below are counted at the engine's pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - clock; reset already synchronized, used synchronously
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - test controls and chain input
   * - ``scan_out``
     - out
     - chain output (0 in RTL)
   * - ``samp_valid``
     - in
     - a sample this cycle; 1,024 consecutive cycles per slot
   * - ``samp_data[47:0]``
     - in
     - the three band samples as in the aligned stream
   * - ``slot_start``, ``slot_end``
     - in
     - with the first and the last sample of a slot
   * - ``group_start``
     - in
     - with every sample whose number is a multiple of 16
   * - ``blank``
     - in
     - with ``slot_start``: the block is blank
   * - ``corr_load``, ``corr_data[15:0]``
     - in
     - timing error of the next group; at least 8 cycles before its
       ``group_start`` and after the previous ``group_start``
   * - ``ld_valid``, ``ld_beat[2:0]``, ``ld_data[63:0]``
     - in
     - load beat: 0 to 3 are word 0, 4 to 7 word 1, beat k of a word its bits
       ``64k+63:64k``; all eight before ``slot_start``
   * - ``xfer_sel[2:0]``
     - in
     - 0 to 3 select a beat of the word 0 to save, 4 to 7 a beat of the dump
       body
   * - ``xfer_data[63:0]``
     - out
     - the beat selected two cycles earlier
   * - ``dump_due``
     - out
     - the slot's channel sends a dump record

The engine's end state, and so ``xfer_data`` and ``dump_due``, is valid from
16 cycles after ``slot_end`` until the next ``ld_valid``.

Block schedule
~~~~~~~~~~~~~~

``block_seq`` starts a block at each commit, or at a blank timeout, and runs
11 slots of 1,088 cycles. In each slot the first 64 cycles serve the state
ports (saves and dumps of the previous slot, then loads), and 1,024 cycles
carry samples. A last save window after slot 10 ends the block at cycle
12,032, at least 128 cycles before the earliest next commit (12,288 less the
pointer jitter). The bank reader reads one word per band every four cycles
and shifts out four samples; it reads history entry ``g`` ahead of group
``g``.

Broadcast buses
~~~~~~~~~~~~~~~

Samples, corrections and slot control leave their source through one register
and enter each engine tile through one more, on every branch, so all eight
engines see them in the same cycle. From the bank reader's capture register to
an engine's ``samp_data`` pin is two cycles on every branch.

Sizes and margins
-----------------

Epoch and block
~~~~~~~~~~~~~~~

A lane delivers one sample per 10 ns and the core runs 12 cycles in that
time, so an epoch of 1,024 samples is exactly 12,288 core cycles and a group
of 16 samples is 192 cycles. The engines need 11 slots of 1,024 sample cycles,
11,264 cycles in all. Each slot also needs state-port time before its samples:
two saves of four beats, two dump reads of four beats and two loads of eight
beats per pair, which fit in 64 cycles with the memory's one-cycle read. So a
slot is 1,088 cycles and the block, with the last save window, ends at cycle
12,032.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - Epoch (commit to commit)
     - 12,288
   * - Block (11 slots of 1,088, plus 64)
     - 12,032
   * - Spare before the next commit
     - 256
   * - Required spare (commit jitter from pointer synchronization)
     - 128
   * - Blank block after its due time
     - 128

The commit jitter comes from the write pointer's synchronizer. A sample
becomes visible to the core two or three core cycles after its lane clock
edge, so one epoch's commit moves by at most a few cycles. A lane reset can
move it by a few sample periods, still well inside the 256 spare cycles. A
blank block starts 128 cycles after its due time, so it never races a late
commit, and still ends 128 cycles before the next block is due.

Elastic buffer depth
~~~~~~~~~~~~~~~~~~~~

While the aligner hunts, the first lane to show its marker keeps filling
until the last lane's marker arrives. With eight samples of lane skew, one
sample of clock phase and the write pointer's synchronizer (a quarter of a
sample), the earliest lane holds at most ten entries when the lanes align.
The lane side sees the read pointer two lane cycles late, so it must count
two more entries as used. That gives 12 of 16 entries, and the aligner's
window of 10 samples (120 core cycles) is the most that 16 entries still
cover.

Broadcast latency
~~~~~~~~~~~~~~~~~

Samples, corrections and slot control each pass one register at the source
and one at the tile entry, so every engine sees a sample two cycles after the
bank reader's capture register presents it, whatever the engine's distance.
Inside the engine each port adds one more cycle.

Clock budgets
~~~~~~~~~~~~~

Every clock has at most 350 ps of insertion delay and 80 ps of skew, counted
at every register and SRAM clock pin at both levels. The engine's own tree
came out at 91 to 110 ps from its pin at the slow corner and 57 to 72 ps at
the fast corner (run engine-8), against the 70 ps first planned, so the top
tree must deliver the engines' clock pins about that much before its own
registers. That leaves the top about 240 ps at the slow corner to reach the
engine pins from the ``core_clk`` pin beside the keep-out. The SRAMs' clock pins are joined to the
register tree after the tree is built, so that they are clocked with the
registers around them.

IR drop
~~~~~~~

The block may lose 2% of the supply per rail. The engines take 0.5% and the
top 1.5%, because their drops add. At 0.7 V that is 3.5 mV inside an engine
and 10.5 mV at the top.

Floorplan
---------

The top is a 1.25:1 rectangle, wider east to west, sized for 53% starting
utilization as the top sees it: its own cells, the 20 SRAMs and the eight
engine outlines over the core. The first placement (run top-3) gave a core of
253.37 x 202.50 um at 53.4%.

The outline was fixed at RTL freeze from the frozen netlist (run top-5). The
die is 259.066 x 208.117 um (53,916.9 um2, 1.245:1) and the core inside its
2.16 um margin is 254.718 x 203.580 um (1.251:1), at 53.6% starting
utilization. The die area is the figure that joins the limits as
``die_area_um2``.

.. list-table::
   :header-rows: 1

   * - Object
     - Size (um)
     - Count
     - Placement
   * - ``corr_engine`` outline
     - 44.01 x 35.42
     - 8
     - four tiles of two stacked engines under the bank row
   * - ``fakeregfile_128x64`` (banks)
     - 8.36 x 33.60
     - 12
     - one row along the north edge, pairs MY and R0 with 6 um between pins
   * - ``fakeram7_64x256`` (channel state)
     - 33.25 x 46.80
     - 4
     - one per tile, beside its engines, pins toward them
   * - ``fakeregfile_64x64`` (history)
     - 8.36 x 28.00
     - 2
     - above the PLL keep-out in the southwest
   * - ``fakeregfile_128x64`` (dump queues)
     - 8.36 x 33.60
     - 2
     - east edge, beside the stream pins

The two tile rows sit under the bank row with a 12 um channel down the middle
for the broadcast buses and the clock trunk. The east tiles are mirrored so
that both engine stacks face that channel and each channel-state memory
faces its own engines. Narrow channels between macros and a 3 um strip along
every memory's pin edge carry soft blockages, so global placement leaves them
to the capture flops and to hold buffers. The macro script finds every macro
by its master and instance name and derives all positions from the core and
macro sizes.

The engine's signals and supply stop at M5, so the top routes over the
engines on M6 and M7.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``lane0_*`` (northmost), ``lane1_*``, ``lane2_*``, each clock beside its data
   * - East
     - ``incr_axis_*``, ``dump_axis_*``
   * - North
     - ``ring_*``
   * - South
     - ``core_clk`` and ``core_rst_n`` just east of the keep-out, then the test ports

Scan
~~~~

Synthesis maps every flop to ``SDFHx1`` with its scan pins tied off, and the
layout connects ``SE`` to ``scan_en`` before the floorplan and stitches the
chains by location after global placement. Each chain stays inside one clock
domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
   * - 0 to 7
     - ``core_clk``, one per engine
     - 1,093
   * - 8 to 11
     - ``core_clk``, the top's core logic
     - about 1,310
   * - 12 to 14
     - ``lane0_rclk`` to ``lane2_rclk``
     - 296
   * - 15
     - ``ring_clk``
     - 438

``SDFHx1`` has only a QN output, so a chain inverts at every flop. No chain
ends on a synchronizer's first stage.

RTL freeze
----------

The RTL was frozen with the tone tracker's retiming, the last change under
``rtl/``, once both levels had been routed and no report or failing test
asked for another. Coverage stands at the requirement from here on and runs in
CI. A later RTL change needs a reason from a report, a review or a failing
test, cited in its commit.

