Aldeburgh-CORR design plan
==========================

Aldeburgh-CORR is the correlator core of a geodetic reference-station
receiver. Three band PHYs (L1/E1/B1, L2, L5/E5) deliver 8-bit I/Q samples at
100 Msps. The block aligns the three lanes on their epoch markers, stores each
1,024-sample epoch in double-buffered sample banks, and correlates every epoch
against 66 channels in six time-multiplexed engines at 1.2 GHz. A tone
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
     - 6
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
     - increment records, a state port and a dump collector per tile, dump
       queues, stream out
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
ports (dumps and saves of the previous slot, then loads), and 1,024 cycles
carry samples. A last save window after slot 10 ends the block at cycle
12,032, at least 128 cycles before the earliest next commit (12,288 less the
pointer jitter). The sequencer checks this in simulation with an immediate
assertion at every commit that follows a committed block: that block must
have ended at least 128 cycles before the commit swaps the sets. Commits
after a blank block are not checked, because alignment was lost and they may
come at any time. The bank reader reads one word per band every four cycles
and shifts out four samples; it reads history entry ``g`` ahead of group
``g``.

Slot schedule
~~~~~~~~~~~~~

Each tile of three engines has one ``state_port``, which drives both of the
tile's channel-state memories, a shared ``xfer_sel`` and a shared load bus
(``ld_beat``, ``ld_data``) with one ``ld_valid`` per engine. In the state
window at the start of a slot the port takes each engine's dump body and
saved word 0 for the slot just ended, writes the saved word to memory ``2t``,
and reads both words of the engine's next channel and sends them as eight
beats. Served one engine after another through one path, this takes about 72
cycles, which misses the 64-cycle window. So the port has separate save and
load paths and overlaps its engines. Save beats shift into a 256-bit save
chain, read words go into a separate 512-bit load register, and engine 0's
load beats go out while engines 1 and 2 still dump and save.

Engine ``j`` of a tile (0 to 2) starts at cycle ``b = 18 + 9j`` of the slot.
Its five dump selects (body beat 3 first, for the header's sequence number
and blank flag, then beats 0 to 3) are set in cycles ``b`` to ``b+4`` and its
four save selects in ``b+5`` to ``b+8``. A select reaches the engine pins two
cycles after it is set, through the port's register and the tile register,
and the engine answers on ``xfer_data`` two cycles later. So each beat is
captured at the port four cycles (``SHIFT_LAG``) after its select, and the
port takes it from engine ``j`` alone. Dump beats go on to the tile's dump
collector and save beats into the save chain. Once the fourth save beat is
in, the port writes memory ``2t``. In the next cycle it reads memories ``2t``
and ``2t + 1`` at the entry of the engine's next channel, and the load
register sends the two words as beats 0 to 7 on ``ld_data`` with the
engine's own ``ld_valid``.

.. list-table:: State port access cycles, in cycles of the slot
   :header-rows: 1

   * - Access
     - Engine 0
     - Engine 1
     - Engine 2
   * - Dump selects set (7, 4, 5, 6, 7)
     - 18 to 22
     - 27 to 31
     - 36 to 40
   * - Save selects set (0 to 3)
     - 23 to 26
     - 32 to 35
     - 41 to 44
   * - Dump beats captured
     - 22 to 26
     - 31 to 35
     - 40 to 44
   * - Dump record written to the queue
     - 25 to 29
     - 34 to 38
     - 43 to 47
   * - Save beats captured
     - 27 to 30
     - 36 to 39
     - 45 to 48
   * - Save write, memory ``2t``
     - 31
     - 40
     - 49
   * - Load read, memories ``2t`` and ``2t + 1``
     - 32
     - 41
     - 50
   * - Load beats at the port output
     - 34 to 41
     - 43 to 50
     - 52 to 59
   * - Load beats at the engine pins
     - 35 to 42
     - 44 to 51
     - 53 to 60

Memory cycles are those in which the macro samples the access, and captured
beats are taken at the end of the cycle shown. The channel manager's window
counter starts at slot cycle 18, so the offsets in the RTL are these cycles
less 18. Both tiles run the same schedule.

The schedule meets these rules:

* The engine's end state is valid from 16 cycles after ``slot_end``, which
  reaches the pins at cycle 1,087 of the slot before, so from cycle 15. The
  first select reaches an engine's input register at cycle 21.
* Every engine's last select reaches its pins (``b+10``) before its first
  load beat (``b+17``), so its dump and save come from its end state and
  never from the new load.
* Memory ``2t`` is written at 31, 40 and 49 and read at 32, 41 and 50, six
  separate cycles. Memory ``2t + 1`` is only read in those three cycles, and
  word-1 writes take any other cycle.
* The load register sends an engine's last beat in cycle ``b+23`` and takes
  the next engine's words at the end of ``b+24``, so the two never overlap.
* Engine 2's last beat reaches its pins at cycle 60, before ``slot_start`` at
  64. The engine takes word 1 up to the cycle before ``slot_start``.

A core reset in the middle of a window clears the port, the collector and
the engines together, and the memories are cleared afterwards, so no
transfer survives it half done.

Word-1 fence
~~~~~~~~~~~~

A word-1 write must never race a load of the same entry. Rather than compare
entries, the channel manager holds every completed record from 8 cycles
before the window's first load read until after its last one. A record whose
last beat is accepted in slot cycles 24 to 49 of slots 0 to 10 is granted at
cycle 51 and written to memory ``2t + 1`` at cycle 52. Any other record is
granted in the cycle after its last beat and written in the next one. A
record for channel ``c`` accepted before cycle 24 of slot ``c mod 11``
therefore reaches that slot's load in the same block, and a later one takes
effect in the next block. The word-1 write never meets a load in one cycle.
``incr_axis_tready`` is low while a record waits, so the longest it stays
low for this reason is 27 cycles (accepted at cycle 24, low from 25 to 51).

Broadcast buses
~~~~~~~~~~~~~~~

Samples, corrections and slot control leave their source through one register
and enter each engine tile through one more, on every branch, so all six
engines see them in the same cycle. From the bank reader's capture register to
an engine's ``samp_data`` pin is two cycles on every branch.

Sizes and margins
-----------------

Epoch and block
~~~~~~~~~~~~~~~

A lane delivers one sample per 10 ns and the core runs 12 cycles in that
time, so an epoch of 1,024 samples is exactly 12,288 core cycles and a group
of 16 samples is 192 cycles. The engines need 11 slots of 1,024 sample cycles,
11,264 cycles in all. Each slot also needs state-port time before its samples.
For each of its three engines a tile's port reads a dump body of five beats
and a save of four, writes the save, reads the next channel's two words and
sends them as eight beats. Overlapped as in the slot schedule, this ends at
cycle 60 of a 64-cycle window. So a slot is 1,088 cycles and the block, with
the last save window, ends at cycle 12,032.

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
window of just under 10 samples (119 core cycles) is the most that 16
entries still cover.

Broadcast latency
~~~~~~~~~~~~~~~~~

Samples, corrections and slot control each pass one register at the source
and one at the tile entry, so every engine sees a sample two cycles after the
bank reader's capture register presents it, whatever the engine's distance.
Inside the engine each port adds one more cycle.

Clock budgets
~~~~~~~~~~~~~

Every clock has at most 350 ps of insertion delay and 80 ps of skew, counted
at every register and SRAM clock pin at both levels. The ``core_clk`` pin
sits beside the keep-out in the southwest corner, while the sinks spread over
the whole die, so most of the budget goes on distance. The SRAMs' clock pins
are joined to the register tree after the tree is built, so that they are
clocked with the registers around them.

With six engines the outline is 244 x 196 um. We split the budget by segment
at the slow corner, with the figures that the clock tree stage gave (run
top-11 CTS, global-route parasitics):

.. list-table::
   :header-rows: 1

   * - Segment
     - Built as
     - Slow corner (ps)
   * - Trunk, pin to the middle of the die (174 um)
     - three BUFx24 (SLVT) on wires at twice the spacing
     - about 130
   * - Top register tree
     - four branch levels and the leaf, about 30 ps a stage, the last
       branches moved to the middle of their leaves
     - 140 to 220
   * - Gated branches
     - ICGx3 (SLVT) and its own two levels; from commit f920d77 the tree
       step takes out the delay buffers that the tree builder pads them with
     - as the register tree
   * - Engine pins
     - the tree builder's macro branch from the trunk's end, without its
       delay buffers from commit f920d77
     - 222.0 to 234.5 on sign-off's parasitics (run top-24)
   * - Engine's own tree
     - SLVT root, one level and the leaves, 30 to 40 registers a leaf
       (run engine-9)
     - 88 to 106
   * - Dump queue SRAMs
     - their own chain of four BUFx24 from the trunk's end and a BUFx16f
       beside each SRAM
     - 287.3 at sign-off (run top-19)
   * - Latest sink, both levels
     -
     - 348.3 on sign-off's parasitics (run top-24), against 350

The release 1.1.1 build (run top-24) gives these spans on sign-off's
parasitics, with both levels linked (own clock report):

.. list-table::
   :header-rows: 1

   * - Corner
     - Top sinks (ps)
     - Engine pins (ps)
     - Engine trees past the pin (ps)
     - Insertion and skew (ps)
   * - SS
     - 274.6 to 346.1
     - 222.0 to 234.5
     - 99.9 to 113.9
     - 348.3 and 73.7
   * - TT
     - 222.7 to 294.4
     - 190.2 to 203.9
     - 79.1 to 91.4
     - 295.3 and 72.6
   * - FF
     - 196.0 to 268.5
     - 174.8 to 189.6
     - 68.1 to 79.9
     - 269.5 and 73.5

The dump queue SRAMs sit in the middle of the sinks. On the routed
extraction the ECO's clock pass moves the sink buffers that are still late,
and those of port registers later than the mean arrival plus 34 ps, onto
earlier branch nets, each edit judged on every sink. The budget is then met
at all three corners, with an engine register behind ``g_engine[4]`` the
latest sink at 348.3 ps at SS (the release 1.1.1 mend record in runs/ gives
the detail).

A trunk at twice the width would have half the resistance, but where its
wires met a via or a plain wire the union was no rectangle, which the kit
forbids on M2 to M7, so the trunk keeps the plain width (run top-12). The
kit's width table has no width between the minimum and five times it on
any of those layers. The
engine's own tree was 91 to 110 ps with LVT buffers (run engine-8). Only
the ring pins must sit on the north edge, and the ring node's core-side
registers cross by bounded handshakes, so the ring pins are placed at the
west end of that edge, nearest the clock pin. The farthest sinks left are
the L1 and L5 banks in the north corners, which the bank row fixes.

IR drop
~~~~~~~

The block may lose 2% of the supply per rail. The engines take 0.5% and the
top 1.5%, because their drops add. At 0.7 V that is 3.5 mV inside an engine
and 10.5 mV at the top.

The top's rails are fed from the M5 straps by via stacks every 5.4 um. Where
a row ends at a macro, the macro's own straps do not reach the rails, so the
last stretch of the row, up to 5.4 um, is fed from one side only. A clock
buffer switches every cycle and draws more current than any other cell, and
one placed there cost 12.4 mV in run top-20. The tree step therefore moves
every clock buffer to within 1 um of the last via stack of its rails, and
the ECO's clock pass does the same for the buffers it adds.

Floorplan
---------

The top is a 1.25:1 rectangle, wider east to west, sized for 53% starting
utilization as the top sees it: its own cells, the 20 SRAMs and the six
engine outlines over the core.

With eight engines the outline was fixed from the frozen netlist (run top-5)
at a core of 254.718 x 203.580 um inside a 2.16 um margin. Six engines bring
the core at 53% down to about 45,700 um2, about 239 x 191 um, and the outline
is fixed again from the netlist at the next RTL freeze. The die area is the
figure that joins the limits as ``die_area_um2``.

.. list-table::
   :header-rows: 1

   * - Object
     - Size (um)
     - Count
     - Placement
   * - ``corr_engine`` outline
     - 44.01 x 35.42
     - 6
     - two tiles of three engines under the bank row
   * - ``fakeregfile_128x64`` (banks)
     - 8.36 x 33.60
     - 12
     - one row along the north edge, pairs MY and R0 with 6 um between pins
   * - ``fakeram7_64x256`` (channel state)
     - 33.25 x 46.80
     - 4
     - two per tile (word 0 and word 1), beside its engines, pins toward them
   * - ``fakeregfile_64x64`` (history)
     - 8.36 x 28.00
     - 2
     - above the PLL keep-out in the southwest
   * - ``fakeregfile_128x64`` (dump queues)
     - 8.36 x 33.60
     - 2
     - east edge, beside the stream pins

The two tiles sit side by side under the bank row, mirrored about a central
channel that carries the broadcast buses and the clock trunk. Each tile keeps
its three engines and its two channel-state memories together, with the
memories' pin edges toward the engines. Narrow channels between macros and
a 3 um strip along every memory's pin edge carry soft blockages, so global
placement leaves them to the capture flops and to hold buffers. The macro script finds every macro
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
     - ``ring_*``, at the west end of the edge, nearest the ``core_clk`` pin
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
   * - 0 to 5
     - ``core_clk``, one per engine
     - 1,093
   * - 6 to 11
     - ``core_clk``, the top's core logic
     - about 910
   * - 12 to 14
     - ``lane0_rclk`` to ``lane2_rclk``
     - 296
   * - 15
     - ``ring_clk``
     - 438

The RTL wires each engine's chain to ``scan_in`` and ``scan_out`` bits 0 to
5 and ties ``scan_out`` low on bits 6 to 15, which the flow stitches.
``SDFHx1`` has only a QN output, so a chain inverts at every flop. No chain
ends on a synchronizer's first stage.

RTL freeze
----------

The RTL was first frozen with the tone tracker's retiming, once both levels
had been routed with eight engines. It was reopened to set ``ENGINES`` to 6,
because the first synthesis and placement counted 86,183 cells with eight
engines (runs engine-3 and top-3) against the requirement's 53,000. Only the
top's RTL changed: tiles of three engines, two channel-state memories per
tile, the slot schedule above and the dump stream's output buffer, which now
takes ``dump_axis_tready`` only at the select of each entry. The engine's RTL
is unchanged. Its clock tree was rebuilt shallower, so it was signed off
again.

The RTL is frozen again at the commit that brought the output buffer in,
and the outline is fixed from that netlist (run top-11):

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die
     - 244.035 x 196.092 um (47,853 um2)
   * - Core, 2.16 um inside the die
     - 239.706 x 191.700 um (45,952 um2)
   * - Utilization at the start, engines and SRAMs counted as cells
     - 53%

The die area is the figure that joins the limits as ``die_area_um2``, and
the floorplan check in CI holds the outline. Coverage stands at the
requirement from then on and runs in CI. A later RTL change needs a reason
from a report, a review or a failing test, cited in its commit.

Planned size
~~~~~~~~~~~~

The requirement's 53,000 placed cells was an estimate. With ``ENGINES`` at
6, the accepted value nearest it, the block places 73,801 cells before clock
trees and hold buffers (6 x 7,161 in the engines and 30,835 at the top, runs
top-12 to top-14), so the planned size is corrected to about 73,800 placed
cells. The reason is given unit by unit in the cell-count record
(``runs/cell-count.rst``).
Nothing was added or cut to move the count.

Release 1.2 change
------------------

Release 1.2 adds ``ALIGN_CAUSE`` (see the interface specification,
Alignment loss cause) and sets ``ID`` to 0xA1C1. We make it on the routed
release 1.1 top, the way a frozen layout is changed, so the release 1.1
sources and flow still build release 1.1.

The change is deferred behind release 1.1.1, which mends three faults of
release 1.1 in the RTL and was laid out by a new run. When it is taken up,
it starts from release 1.1.1's routed top, and the figures below, which come
from release 1.1's databases, are found again.

The logic sits beside the lane aligner and the ring node. The aligner
registers its loss conditions beside ``abort`` (11 flops) and keeps three
dropped-sample flags, the status counters hold the register (14 flops, since
its tag equals the low bits of ``ALIGN_LOSS`` and synthesis merges those two
flops with the count), each lane receiver gets back its dropped-sample toggle
and synchronizer (one lane flop and three core flops), and the status copy
grows from 117 to 133 bits (15 more holding flops on the copy's clock gate
and 15 more ring-side capture flops, the 16th pair being merged like the
tag). That makes 68 flops. The read decode gains address 0x18.

The change is a stage of its own after the release 1.1 post-route stage.
It copies the fan-in cones of the changed registers from a synthesis of the
patched RTL into the routed top, found by a proof that compares both
syntheses cut at their registers, takes nets that the proof shows release
1.1 already has from the routed top, and sweeps the gates that die. On run
top-19's databases that was 490 cells in, 257 out, and 16 existing registers
with a new input cone (the ring frame's read-data bytes), see the change's
run record. New cells go into free sites next to the cells they connect to,
with every release 1.1 cell locked and one site clear on each side. A new
flop hangs on the nearest leaf of its own clock and goes into the nearest
scan chain of its own clock, ahead of the flop nearest to it. Hold is
repaired into the new flops in the functional pass and on the new scan
links in the shift pass, with delay buffers that count in the change.

The change's nets are routed with every other net held, as special wiring
in a session from the DEF, and their wiring is spliced into the change's
database. If that route cannot be made clean, the fallback is the release
flow's route of every signal net with the clock nets held, with hold repair
in both modes and a new clock report, and the rerouted nets are then a miss
of the change's own target.
