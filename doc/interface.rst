Aldeburgh-CORR interface
========================

This document specifies what is seen at the ports of ``aldeburgh_corr`` and
through its registers. A bench written from it alone should be able to drive
the block and predict every output bit. The arithmetic of the correlators and
of the tone tracker is given exactly, because the dump records carry it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain contents
   * - ``core_clk``
     - 1.2 GHz (0.833 ns)
     - aligner, bank writer and reader, tone tracker, engines, channel manager,
       core side of each elastic buffer, core side of the ring node
   * - ``lane0_rclk`` .. ``lane2_rclk``
     - 100 MHz
     - write side of each lane's elastic buffer
   * - ``ring_clk``
     - 50 MHz
     - ring frames and the configuration registers

All five clocks are asynchronous to each other. The lane clocks are
frequency-locked to ``core_clk`` divided by 12, with unknown phase.

Each domain has an active-low reset port: ``core_rst_n``, ``lane0_rst_n`` to
``lane2_rst_n`` and ``ring_rst_n``. A reset port may change at any time. Both
its assertion and its release are synchronized into the domain by two flops,
so the flops behind it are cleared on the third rising edge of its clock after
the port falls, and the third rising edge after the port rises is the first
at which the logic runs again. The clock must run while reset is asserted, for at least three cycles.
Every handshake output (``incr_axis_tready``, ``dump_axis_tvalid``,
``ring_out_valid``) is driven by a flop that is cleared on the same edge that
puts its logic into reset. So a transfer seen on a port is always one that the
logic accepted or offered, and no output changes between clock edges.

In scan shift mode (``test_mode`` = 1) the synchronizers are bypassed and each
reset port drives its domain's reset directly.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears all core logic: alignment, both bank sets' valid state, the write
       set (back to set 0), the tone tracker, the engines, the channel
       manager, the dump queues and all core status counters. Each elastic
       buffer is reset as a whole (both pointers), and the lanes stay down
       until the core is out of reset. After release the channel manager
       clears the 33 used entries of each tile in both of its channel-state
       memories (word 0 and word 1 to zero, so every channel is disabled)
       and the core requests a full configuration copy from the ring.
       ``incr_axis_tready`` stays low, and no alignment starts, until both
       are done. Each lane keeps samples again from the fourth to the
       seventh rising lane edge after ``core_rst_n`` rises (the fourth or
       fifth after a reset of 30 ns or more).
   * - ``laneN_rst_n``
     - Resets lane N's elastic buffer as a whole. The core marks the lane down
       on the second core edge after the lane's second rising edge after the
       port falls, so lanes reset together go down each on its own. It stops
       popping the lane and drops alignment of all three lanes, which
       discards the block being written. The lane comes back up when both
       sides are out of reset and both pointers are clear, and it keeps
       samples from the sixth rising lane edge after its port rises. Other
       lanes and the engines keep running.
   * - ``ring_rst_n``
     - Clears the ring frame state and returns every configuration register
       to its reset value. After release the ring node sends the reset values
       to the core with the next configuration copy, which takes effect at an
       epoch boundary. A ring reset withdraws a copy that the core has not
       taken by the third ring edge after the port falls, and the copy after
       release carries the reset values. Frames in flight are lost.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``laneN_rclk``
     - in
     - own
     - recovered clock of lane N (N = 0 for L1/E1/B1, 1 for L2, 2 for L5/E5)
   * - ``laneN_rst_n``
     - in
     - async
     - lane reset, active low
   * - ``laneN_data[17:0]``
     - in
     - ``laneN_rclk``
     - ``[7:0]`` I, ``[15:8]`` Q (two's complement), ``[16]`` epoch marker,
       ``[17]`` sample valid

A sample is taken on each rising edge of ``laneN_rclk`` with bit 17 set. The
marker is set on sample 0 of every 1,024-sample epoch. The PHY launches data
0.5 to 4.5 ns after the rising edge.

Alignment
~~~~~~~~~

Each lane's samples pass through a 16-entry elastic buffer into the core. The
aligner discards a lane's samples until a marker reaches the head of its
buffer and then holds that marker. When the first lane holds a marker, the
other two must hold theirs within the 119 core cycles that follow (just under
10 sample periods). Otherwise all held markers are discarded and the hunt
starts again. A lane that is down takes no part, and no alignment is made
without all three lanes up. When all three hold a marker, the lanes are
aligned: from then on the aligner pops all three buffers in the same core
cycle, whenever all three hold a sample. The popped samples of one pop carry
the same sample number ``n`` of the same epoch in the three bands. The lane
side counts an entry as used until it sees the core's pop, two to three lane
cycles later, and drops a sample that arrives while it counts 16. That lane's
count then no longer matches its markers, and the next marker costs alignment
as below. A drop can therefore come with 14 entries unread, and while aligned
a lane can lead the slowest lane by 12 samples without one at any phase of the
lane clocks (13 at some phases).

While aligned, the aligner counts the samples of the epoch. The pop that
follows sample 1,023 must carry markers on all three lanes. It commits the
epoch (see below) and is itself sample 0 of the next epoch. Alignment is lost,
and the epoch being written is discarded, when:

* a marker appears on any lane at a count other than 0 (a lane that slipped
  early),
* a marker is missing on any lane at count 1,024 (a lane that slipped late, or
  a lost marker),
* a lane goes down (lane reset or core reset), or ``RUN`` is cleared.

After a loss the hunt starts again from the current buffer contents. Every
loss increments ``ALIGN_LOSS``, and so does a window that runs out during the
hunt, or a lane that goes down or ``RUN`` cleared while a marker is held.
While any lane is down, ``RUN`` is clear, or before the first configuration
copy and the clear of the channel-state memories after core reset, the
aligner discards the samples of the lanes that are up, so a long lane reset
counts once.

Sample banks and the commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Band b has four banks of 128 words by 64 bits: set 0 and set 1, each with
half A (samples 0 to 511) and half B (samples 512 to 1,023). Sample ``n`` of an
epoch is written to word ``(n mod 512) / 4``, lane ``n mod 4`` (bits
``16*lane+15 : 16*lane``, as ``{Q, I}``) of half ``n / 512`` of its band's bank
in the current write set. So the three bands' sample ``n`` land at the same
address of the three banks.

The write set is one bit, cleared by core reset and toggled only by a commit.
A discarded epoch leaves it unchanged, so the next aligned epoch overwrites
the same set. The read set is always the other one. A commit happens on the
pop that carries the three markers of the next epoch. It toggles the write
set and starts an engine block on the set just written, so every committed
epoch is correlated exactly once.

Blocks and the sample time base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engines process one block per epoch. The first commit after core reset
starts block 0 and the time base. A commit starts a block. A block is due
12,288 cycles after cycle 0 of a block started by a commit, after the due
time of a blank block, or after the cycle 0 that a commit in a running
block's early part would have had (see Where requests meet). When a block is
due and no commit has come within 128 cycles, a *blank* block starts instead.
A blank block's cycle 0 comes 128 cycles after its due time, so blank blocks
keep the epoch cadence. A blank block's samples and corrections are zero,
and each channel's NCOs and code generator advance by 1,024 samples as in any
other block, so that phases and stamps keep following real sample time while
alignment is lost. A channel whose dump period contains a blank block has the
blank flag in its dump. Block numbers count every block, blank or not, from 0.
Block ``k`` covers samples ``1024*k`` to ``1024*k + 1023`` of the time base.

Tone tracker
------------

The tracker sees the same aligned samples as the bank writer. For each band b
it keeps a 32-bit tone phase ``tp_b`` which is cleared at sample 0 of every
epoch and then advanced by ``TONE_INCR_b`` after every sample. Sample ``n``
(with ``I``, ``Q``) is mixed with the 16-point table below at index
``k = tp_b[31:28]`` (the phase before the advance):

.. code-block:: text

   mi = I*cos[k] + Q*sin[k]
   mq = Q*cos[k] - I*sin[k]

   cos[k] = 7 6 4 1 -1 -4 -6 -7 -7 -6 -4 -1 1 4 6 7     (k = 0..15)
   sin[k] = 1 4 6 7 7 6 4 1 -1 -4 -6 -7 -7 -6 -4 -1

Over the 16 samples of group ``g`` (samples ``16g`` to ``16g+15``) the sums
``ai_b = sum(mi)`` and ``aq_b = sum(mq)`` are formed exactly (they fit 16 bits
signed). The phase ``ph_b`` of ``(ai_b, aq_b)`` is found by this CORDIC, in
units of 2^-16 cycle, with 18-bit signed ``x`` and ``y`` and 16-bit ``z``, all
shifts arithmetic:

.. code-block:: text

   if ai < 0:  x = -ai; y = -aq; z = 0x8000   else: x = ai; y = aq; z = 0
   for i in 0..13:
       if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
       else:      x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
   ph = z mod 2^16
   A = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1

``ph_b`` is then read as signed (-32768 to 32767). The group's timing error,
in units of 2^-16 sample, is

.. code-block:: text

   e = sat16( (ph_0*TONE_SCALE_0 + ph_1*TONE_SCALE_1 + ph_2*TONE_SCALE_2) >>> 15 )

where the products are signed and exact, ``>>>`` rounds toward minus infinity
and ``sat16`` clamps to -32768..32767. A scale of 0 leaves a band out.
Firmware chooses each scale as the timing error per unit of phase for that
band's tone, weighted for the combination. ``e`` is the time by which the
group's samples were taken early. For tones at ``f_b`` cycles per sample a
full correction needs ``f_0*TONE_SCALE_0 + f_1*TONE_SCALE_1 +
f_2*TONE_SCALE_2 = -32768``, which the scales reach only when the tone
frequencies add to at least one cycle per sample in magnitude (for example
-29,127 in each band for tones at +0.375).

The tracker writes ``{ph_2, ph_1, ph_0, e}`` (64 bits, ``e`` in ``[15:0]``) to
entry ``g`` of correction history set ``s``, where ``s`` is the write set of
the epoch the group belongs to. The write happens at most 90 core cycles after
the pop of the group's last sample, and the worst case seen is reported in
``CORR_LAT_MAX``. A group cut short by a loss of alignment is not written.
A group whose 16 samples were all popped is written even if alignment is lost
while its result is computed.

Correlator engines
------------------

Six engines serve 11 channels each, one channel per engine in each of 11
slots of a block. Engine ``e`` serves channel ``11e + s`` in slot ``s``, so
channels 0 to 65 all run in every block. In a slot an engine correlates all
1,024 samples of the block in its channel's band. The engines form two tiles
of three, engines 0 to 2 in tile 0 and engines 3 to 5 in tile 1.

Channel state
~~~~~~~~~~~~~

Each channel has two 256-bit words. Word 1 is written by firmware through
``incr_axis``, and word 0 is the engine's running state. Each tile has two
channel-state memories of 64 entries. Channel ``c`` belongs to tile
``t = c / 33`` and is kept at entry ``c mod 33`` of both: word 0 in memory
``2t`` and word 1 in memory ``2t + 1``. For example, channel 40 is entry 7 of
memories 2 and 3.

Word 1:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - ``channel``
     - channel number, 0 to 65
   * - 7
     - ``enable``
     - channel runs
   * - 9:8
     - ``band``
     - 0 L1, 1 L2, 2 or 3 L5
   * - 41:10
     - ``carr_incr``
     - carrier NCO increment, cycles per sample times 2^32
   * - 65:42
     - ``code_incr``
     - code NCO increment, chips per sample times 2^24
   * - 78:66
     - ``g1_init``
     - first code register's state at chip 0
   * - 91:79
     - ``g2_init``
     - second code register's state at chip 0
   * - 104:92
     - ``g1_poly``
     - first register's feedback taps
   * - 117:105
     - ``g2_poly``
     - second register's feedback taps
   * - 130:118
     - ``g1_mask``
     - first register's output taps
   * - 143:131
     - ``g2_mask``
     - second register's output taps
   * - 156:144
     - ``code_length``
     - chips in one code period, 1 to 8,191
   * - 161:157
     - ``dump_period``
     - blocks per dump, minus one (1 to 32 blocks)
   * - 255:162
     - reserved
     - ignored

Word 0:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``carr_phase``
     - carrier NCO phase, uncorrected, cycles times 2^32
   * - 55:32
     - ``code_frac``
     - code NCO fraction of a chip, times 2^24
   * - 68:56
     - ``gidx``
     - index of the chip that the generator gives next
   * - 81:69
     - ``g1``
     - first code register
   * - 94:82
     - ``g2``
     - second code register
   * - 97:95
     - ``win``
     - chips k+1, k, k-1 in bits 95, 96, 97 (k is the prompt chip)
   * - 121:98
     - ``acc_ie``
     - early in-phase sum
   * - 145:122
     - ``acc_qe``
     - early quadrature sum
   * - 169:146
     - ``acc_ip``
     - prompt in-phase sum
   * - 193:170
     - ``acc_qp``
     - prompt quadrature sum
   * - 217:194
     - ``acc_il``
     - late in-phase sum
   * - 241:218
     - ``acc_ql``
     - late quadrature sum
   * - 246:242
     - ``dump_count``
     - blocks accumulated since the last dump
   * - 253:247
     - ``seq``
     - sequence number of the next dump
   * - 254
     - ``blank``
     - a blank block is in the current dump period
   * - 255
     - ``active``
     - the channel has been started

Only the engine writes word 0 after initialization, and only the channel
manager writes word 1, so no read-modify-write is needed. An engine's load
reads both words of one entry in the same cycle, and its save writes word 0
alone.

Per slot
~~~~~~~~

At the start of the slot the engine loads both words. If ``enable`` is 0, the
engine does nothing in the slot and saves word 0 with ``active`` cleared and
every other bit as loaded. If ``enable`` is 1 and ``active`` is 0, the channel
starts: word 0 is taken as all zero except ``g1 = g1_init``,
``g2 = g2_init`` and ``active = 1``. Then, for each sample ``n`` = 0 to 1,023
of the block, with ``(I, Q)`` the band's sample (zero in a blank block) and
``e_g`` the timing error of group ``g = n / 16`` (zero in a blank block):

.. code-block:: text

   c_g   = ((e_g * carr_incr) >>> 16) mod 2^32      e_g signed, carr_incr unsigned
   p     = (carr_phase - c_g) mod 2^32
   k     = p[31:28]
   wi    = (I*cos[k] + Q*sin[k]) >>> 3               table as for the tracker
   wq    = (Q*cos[k] - I*sin[k]) >>> 3
   frac_hi = code_frac[23]
   prompt = win[96]
   early  = frac_hi ? win[95] : win[96]
   late   = frac_hi ? win[96] : win[97]
   acc_iX += (chip_X ? -wi : wi);  acc_qX += (chip_X ? -wq : wq)    X = e, p, l
   carr_phase += carr_incr
   {carry, code_frac} = code_frac + code_incr
   if carry: win = {win[96], win[95], out};  step the generator

The generator gives ``out = parity(g1 & g1_mask) ^ parity(g2 & g2_mask)``.
Stepping it gives ``g1 = {g1[11:0], parity(g1 & g1_poly)}`` and the same for
``g2``, and ``gidx + 1``. When ``gidx + 1`` equals ``code_length``, ``gidx``
becomes 0 and ``g1``, ``g2`` take their initial states instead. The
accumulators are 24-bit two's complement. They cannot overflow in 32 blocks.

At the end of the slot ``dump_count + 1`` is compared with
``dump_period + 1``. If they are equal, a dump record is sent, and word 0 is
saved with the six sums, ``dump_count`` and ``blank`` cleared and ``seq``
incremented (mod 128). Otherwise word 0 is saved with ``dump_count``
incremented. ``blank`` is set in the saved word 0 whenever the block was
blank. A dump record's blank flag covers its whole period, this block
included, and the saved word 0 then has ``blank`` cleared.

Records
-------

Increment records
~~~~~~~~~~~~~~~~~

An increment record is four beats on ``incr_axis``: beat k carries bits
``64k+63 : 64k`` of word 1, and ``tlast`` is set on beat 3 only. The channel
manager writes the record to the entry of the channel it names.

A record is dropped, and ``INCR_DROPS`` incremented, if ``tlast`` comes on
another beat, if its channel is 66 or more (the field is 7 bits, so up to
127), or if it was cut by a core reset (its remaining beats then arrive after
the reset as a short record). A record longer than four beats is dropped up
to and including its ``tlast`` beat and counted once.

A block is 11 slots of 1,088 core cycles and a closing window of 64. Cycle
``n`` of slot ``s`` is cycle ``1088*s + n`` of the block, and cycle 0 of a
block comes two core cycles after the pop that commits its epoch. Every
slot begins with a 64-cycle state window, in which the engines of both tiles
read their channels' words at slot cycles 32 (engines 0 and 3), 41 (engines 1
and 4) and 50 (engines 2 and 5). The closing window has no reads.

A word-1 write uses a cycle of the memory that these reads leave free, since
engine accesses have priority. So that the block a record reaches does not
depend on which engine loads its channel, a record whose last beat is accepted
in cycles 24 to 49 of any slot (from 8 cycles before the first read until the
last) is held and written at cycle 52. A record accepted at any other time is
written two cycles after its last beat. The rule for firmware follows: a
record for channel ``c`` whose last beat is accepted before cycle 24 of slot
``c mod 11`` reaches that slot's load in the same block, and one accepted
later takes effect in the next block. Firmware that needs a definite block
should write a channel during the slot in which that channel runs, which
always takes effect from the next block. ``incr_axis_tready`` is low while a
completed record waits for its write, for at most 27 core cycles. A record
accepted at slot cycle 24, for example, holds it low in cycles 25 to 51, and
it is high again in cycle 52, when the record is written.

Dump records
~~~~~~~~~~~~

A dump record is five beats on ``dump_axis``, ``tlast`` on the fifth:

.. list-table::
   :header-rows: 1

   * - Beat
     - Contents
   * - 0 (header)
     - ``[47:0]`` stamp, ``[54:48]`` channel, ``[61:55]`` seq, ``[62]`` blank,
       ``[63]`` 0
   * - 1 to 4
     - word 0 as it stood at the end of the slot, before the dump
       bookkeeping (so ``seq`` and ``dump_count`` are the values before the
       dump, and ``blank`` includes this block), except that ``carr_phase``
       is replaced by the corrected phase ``carr_phase - c_63`` (``c_63``
       from group 63 of this block)

The stamp is the number of the last sample of the block in the time base,
``1024*k + 1023`` for block ``k``. Word 0 in memory always holds the
uncorrected phase, so a correction is never applied twice.

Dump queue 0 takes tile 0 (engines 0 to 2) and queue 1 tile 1 (engines 3
to 5). Each queue holds 128 beats. The output reads up to three beats ahead
of the port (the end of the record being sent and the start of the next),
and those no longer count in their queue. A record enters its queue whole,
or, when fewer than five beats are free, is dropped and counted in
``DUMP_DROPS0`` or ``DUMP_DROPS1``. Its sequence number is then missing
downstream. Within a slot, a queue takes its engines' records in engine
order. The output sends whole records. It
chooses the next record's queue when it reads that record's first beat,
while up to two beats of the record before still wait for the port: the
other queue if it then holds a whole record, otherwise the same one.

A core reset can cut a record on ``dump_axis``: ``tvalid`` falls without a
``tlast``. The processor recognizes this because the stream then delivers more
than five beats up to the next ``tlast``. The last five of them are a whole
record and the earlier ones are the remains of the cut record.

AXI4-Stream ports
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``incr_axis_tdata[63:0]``, ``incr_axis_tvalid``, ``incr_axis_tlast``
     - in
     - increment records
   * - ``incr_axis_tready``
     - out
     - beat accepted when high with ``tvalid``
   * - ``dump_axis_tdata[63:0]``, ``dump_axis_tvalid``, ``dump_axis_tlast``
     - out
     - dump records; held until accepted
   * - ``dump_axis_tready``
     - in
     - beat accepted when high with ``tvalid``

Both streams run on ``core_clk``. The usual AXI4-Stream rules hold: a beat is
transferred on a rising edge with ``tvalid`` and ``tready`` both high, and
``dump_axis_tvalid`` never falls before its beat is taken, except by core
reset.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - ring clock and reset
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - in
     - bytes from the previous node
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - out
     - bytes to the next node

Every valid byte in appears at the output one ``ring_clk`` cycle later, with
the changes below. Bytes form frames of four, counted from ring reset:
``{op[1:0], hop[5:0]}``, address, data ``[7:0]``, data ``[15:8]``. A frame may
have gaps of invalid cycles between its bytes.

.. list-table::
   :header-rows: 1

   * - ``op``
     - Frame
     - At this node
   * - 0
     - empty
     - passed on unchanged
   * - 1
     - write
     - if ``hop`` is 0: the register is written, and the frame passes on as
       op 3 with the data bytes unchanged; otherwise it passes on with
       ``hop - 1``
   * - 2
     - read
     - if ``hop`` is 0: the frame passes on as op 3 with the register's value
       in the data bytes; otherwise it passes on with ``hop - 1``
   * - 3
     - response
     - passed on unchanged

A read of an address that has no register returns 0. A write to it, or to a
read-only register, changes nothing and is still answered. A read returns the
value before any write in the same frame.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - 0xA1C1
     - block identifier: 0xA1C1 from release 1.2 on; release 1.1 reads
       0xA1C0
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``RUN``: the aligner may align; other bits read 0
   * - 0x02, 0x03
     - ``TONE_INCR_0``
     - RW
     - 0
     - band 0 tone increment, low and high halves
   * - 0x04, 0x05
     - ``TONE_INCR_1``
     - RW
     - 0
     - band 1
   * - 0x06, 0x07
     - ``TONE_INCR_2``
     - RW
     - 0
     - band 2
   * - 0x08 to 0x0A
     - ``TONE_SCALE_0`` to ``_2``
     - RW
     - 0
     - per-band scale, signed
   * - 0x10
     - ``STATUS``
     - RO
     - 0
     - ``[2:0]`` lane up (its buffer runs, whatever ``RUN``), ``[3]``
       aligned, ``[4]`` configuration copy pending, ``[5]`` time base
       started
   * - 0x11
     - ``ALIGN_LOSS``
     - RO
     - 0
     - losses of alignment (wraps)
   * - 0x12
     - ``BLOCKS``
     - RO
     - 0
     - blocks started, low 16 bits (wraps)
   * - 0x13
     - ``INCR_DROPS``
     - RO
     - 0
     - dropped increment records (wraps)
   * - 0x14, 0x15
     - ``DUMP_DROPS0``, ``DUMP_DROPS1``
     - RO
     - 0
     - dropped dump records per queue (wraps)
   * - 0x16
     - ``CORR_LAT_MAX``
     - RO
     - 0
     - worst core cycles from a group's last pop to its history write
   * - 0x17
     - ``EXIT_SPREAD_MAX``
     - RO
     - 0
     - worst spread, in core cycles, of one epoch's marker pops across the
       three lanes
   * - 0x18
     - ``ALIGN_CAUSE``
     - RO
     - 0
     - cause of the latest loss of alignment, tagged with its ``ALIGN_LOSS``
       value (see Alignment loss cause); release 1.1 has no register here and
       reads 0

The status registers 0x10 to 0x18 (apart from ``STATUS[4]``) are core values,
copied to the ring side every six ring cycles (120 ns) by a handshake, so a
read shows a value at most 180 ns old. They are cleared by core reset. The
ring side shows the values from before a core reset until the first copy
after it arrives, up to 170 ns after ``core_rst_n`` rises. After a ring reset
they read 0 for up to 100 ns, and the first copy still holds the core's
values from the start of the ring reset. The copy after it is current. A
read takes both bytes of a register at once, so a value never tears between
its halves.

Alignment loss cause
~~~~~~~~~~~~~~~~~~~~

``ALIGN_CAUSE`` (0x18, release 1.2 on) holds the cause of the latest loss of
alignment. A *loss* is each event that increments ``ALIGN_LOSS`` (see
Alignment), and the *cycle of the loss* is the core cycle in which the aligner
decides it. Every loss replaces the whole register on the same core clock edge
on which ``ALIGN_LOSS`` takes its increment, with every condition below that
held in the cycle of the loss. Several bits may be set by one loss.

.. list-table::
   :header-rows: 1

   * - Bits
     - Set when
   * - ``[2:0]``
     - bit ``N``: while aligned, all three lanes present a sample for a pop,
       the sample is not the one that follows sample 1,023, and lane ``N``'s
       sample carries a marker (a marker at a count other than 0: an early
       slip)
   * - ``[5:3]``
     - bit ``3 + N``: lane ``N`` had no marker when one was due. Either,
       while aligned, all three lanes present the sample that follows sample
       1,023 (count 1,024) and lane ``N``'s carries no marker (a late slip or
       a lost marker); or the hunt window runs out and lane ``N`` holds no
       marker
   * - ``[8:6]``
     - bit ``6 + N``: lane ``N`` is down in the cycle of the loss
   * - ``[11:9]``
     - bit ``9 + N``: lane ``N``'s elastic buffer dropped a sample that the
       core saw while aligned, since the previous loss or core reset. A drop
       reaches the core two to three core cycles after the lane clock edge
       that dropped it, and counts only if the aligner is aligned in that
       core cycle. Drops during the hunt are normal (a lane that holds its
       marker takes no more samples) and do not count
   * - ``[12]``
     - all three lanes are up in the cycle of the loss, and ``RUN`` is clear
       or the core has no valid configuration copy
   * - ``[13]``
     - the hunt window runs out: not all three lanes held a marker within
       the 119 core cycles that follow the first held marker (see Alignment)
   * - ``[15:14]``
     - tag: the low two bits of the ``ALIGN_LOSS`` value that this loss
       produced

The bits combine as the examples show. A lost marker on lane 2 gives a loss
at count 1,024 with bit 5. The other lanes then hold their markers, and about
120 cycles later the window runs out, a second loss with bits 13 and 5 (lane 2
held none). A PHY that holds lane 2's sample valid low for a while makes lanes
0 and 1 overflow. Their next markers come early and set bits 0 and 1, and bits
9 and 10 show that those lanes dropped samples, so lane 2 is the slow one. A
lane reset while aligned gives bit ``6 + N``. ``RUN`` cleared while aligned
takes effect at the next commit and gives bit 12.

``ALIGN_CAUSE`` and ``ALIGN_LOSS`` travel in the same status copy, so one copy
always pairs a cause with the count of its loss. Firmware reads them in
separate frames, so to read the cause of a known loss it reads ``ALIGN_LOSS``,
then ``ALIGN_CAUSE``, then ``ALIGN_LOSS`` again. If the two counts are equal
and their low two bits equal the tag, the cause belongs to that count's loss;
otherwise a loss came between the reads, and firmware reads again. A count of
0 means no loss since core reset, and the register then reads 0.

Core reset clears ``ALIGN_CAUSE`` with ``ALIGN_LOSS`` and the dropped-sample
record of bits ``[11:9]``; the ring side shows the cleared values once the
next copy arrives. A ring reset alone leaves the core's values as they are:
the ring side reads 0 until the next copy arrives and then the core's current
value, as for the other status registers. A lane reset is no reset of the
register; a lane that goes down while aligned or while a marker is held causes
a loss as above.

Configuration copy
~~~~~~~~~~~~~~~~~~

The RW registers live in the ring domain. The core uses shadow copies. Any
write to an RW register, a ring reset, and a core reset each cause a copy of
all RW registers. The ring side loads a holding register and raises a request,
and the core takes the holding register into its shadows and acknowledges. The
holding register is frozen from the request until the acknowledge, so a ring
write during the wait never tears a copy. That write raises a new request once
the first completes. The core takes a copy at once while not aligned, and at
the next commit while aligned, so the tone settings never change inside an
epoch. Clearing ``RUN`` while aligned therefore takes effect at the next
commit. While not aligned, and with no other copy in flight, the core takes a
copy within one ring cycle and three core cycles after the ring edge that
writes the register. ``STATUS[4]`` is set while a copy is wanted or in
flight, and while the core's shadows are invalid.

After core reset the shadows are invalid, and the aligner does not start until
the first copy has arrived.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``test_mode``
     - in
     - 0 in functional mode; 1 bypasses reset synchronizers and makes clock
       gates transparent
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan chains (stitched in layout; ``scan_out`` reads 0 in the RTL)

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A word-1 write and an engine load of the same channel
     - they never meet in one cycle, because the record is held while the
       loads run; Increment records gives the block it reaches
   * - Both dump queues hold a record
     - whole records alternate between the queues
   * - A dump queue without room for a whole record
     - the record is dropped and counted, others continue
   * - Two engines of one queue dump in the same slot
     - records enter in engine order
   * - A ring write while a copy is pending
     - the register changes at once, the pending copy keeps the old value,
       and a new copy follows
   * - A marker at the wrong count
     - alignment is lost and the block being written is discarded
   * - A lane reset while aligned
     - alignment is lost, the block is discarded, the lane returns when both
       sides are out of reset
   * - No commit within 128 cycles after a block was due
     - a blank block runs
   * - A commit while a block runs (only possible when a lane's markers
       moved)
     - in the block's last 128 cycles it waits for the block's end, and its
       block's cycle 0 comes two cycles after the running block's last cycle
       (12,031); earlier, its epoch is not correlated and the cadence
       restarts two cycles after it
