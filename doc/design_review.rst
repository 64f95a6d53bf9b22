Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row below is a case
that broke the plan, the fix that went into the specification, and the test
or run that covers it. Rows 11 to 15 come from a second reading of the plan
against the requirements, done the same way. Rows 16 and 17 come from a
reading of the change to six engines after trial synthesis (two tiles of
three, word 0 and word 1 in separate memories). Rows 18 to 22 come from a
reading of the release 1.2 change (``ALIGN_CAUSE`` and the new ``ID``, made
on the release 1.1 layout) against the requirements, the plan and the
interface specification.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Lane 1 is reset across a marker. Lanes 0 and 2 hold marker j+1 while
       lane 1's first marker is j+2, 1,024 samples later, so their buffers
       overflow and one bank word mixes two epochs.
     - high
     - The other lanes must show their marker within the 119 core cycles
       (just under 10 samples) that follow the first, or all held markers
       are dropped and the hunt restarts. A lane that is down takes no part.
     - bench runs ``lane_marker`` and ``reset_sweep``
   * - 2
     - Lane 2 slips one sample late at count 500. The swap after sample 1,023
       would hand the engines shifted L5 samples.
     - high
     - Commit on the pop that carries all three markers of the next epoch.
     - bench run ``slip``: the block is discarded and its dumps are blank
   * - 3
     - A core reset alone clears the read pointer while the lane's write
       pointer stays at 21, so the core sees 21 entries in 16.
     - medium
     - Each elastic buffer is reset as one unit. Each side's reset is
       synchronized into the other, the core stops reading first, and
       neither side restarts until both are out of reset.
     - bench runs ``core_reset`` and ``lane_reset``; four-state simulation
   * - 4
     - ``core_rst_n`` falls just after an edge while ``incr_axis_tvalid`` is
       high, so the processor counts a beat that the reset loses, and a dump
       record is cut without ``tlast``.
     - medium
     - A record cut by reset is dropped and counted. A cut dump record is
       recognized from the record length up to the next ``tlast``. The pin
       gating of the first fix was replaced by row 15.
     - bench run ``core_reset``; four-state simulation of the ports
   * - 5
     - A ring write lands in the cycle the core copies the configuration, and
       the shadow takes a mix of old and new bits. After a core reset alone
       the shadows hold reset values.
     - medium
     - The ring-side holding register is frozen from request to
       acknowledge, and a write during the wait raises a new request. A core
       reset asks for a full copy before the aligner starts.
     - bench runs ``ring_reset`` and ``core_reset``
   * - 6
     - With one register stage only where a broadcast run is long, engines
       and bands go out of step by a cycle, and one sample in 16 meets the
       wrong group's correction.
     - high
     - Every branch of every broadcast bus has one register at the source
       and one at each tile entry.
     - ``reset_sweep`` correction check; every dump of ``workload`` against
       the model
   * - 7
     - An increment record for channel 37 carries no channel number, so it
       cannot be steered to memory 1, entry 31.
     - medium
     - Word 1 carries its channel number.
     - bench run ``records``: first and last channel of every memory, and a disabled channel
   * - 8
     - The non-engine estimates add up to 14,200 cells, not 14,500.
     - low
     - Corrected; the top's cell ceiling is twice 14,200.
     - first synthesis in the run table
   * - 9
     - A bank row and two rows of tiles fill 165.6 of 172 um of core height,
       and the top counts engine outlines as blocks, so the core is at 59%.
     - high
     - The core is sized for 53% as the top sees it, engine outlines
       included.
     - first floorplan run; floorplan check in CI
   * - 10
     - ``ENGINES`` was to be chosen on synthesized cells, but the target
       counts placed cells, and hold buffers on about 2,300 SRAM inputs come
       later.
     - medium
     - The placed count is defined (logic cells after global placement,
       without tap, fill, clock-tree or hold cells), and ``ENGINES`` is
       confirmed at the first placement.
     - first placement's cell report in the run table
   * - 11
     - One lane's marker is missing at the end of epoch 100. Epochs 100 and
       101 are lost, so every channel's NCOs and stamps fall 2,048 samples
       behind real time.
     - high
     - A blank block runs when no commit comes within 128 cycles of a
       block's due time, on the epoch cadence. It advances NCOs, code and stamps by 1,024 samples with
       zero samples, and dumps that contain it carry the blank flag.
     - bench runs ``slip``, ``lane_reset``, ``lane_marker`` and ``defer``:
       stamps against real time after realignment
   * - 12
     - A marker error discards epoch 5. If the writer reuses set 1 but the
       tracker follows j mod 2, every later group gets another epoch's
       correction.
     - high
     - One write-set bit, toggled only by a commit, drives the bank writer,
       the tracker and both read sets.
     - bench runs ``slip`` and ``reset_sweep``: corrections after a discarded
       epoch
   * - 13
     - Word 0 cannot hold both the running NCO phase and the dump's corrected
       phase. Saving the corrected phase subtracts the correction again in
       every block.
     - medium
     - Word 0 keeps the uncorrected phase. The dump body replaces it with
       the phase after group 63's correction.
     - ``workload``: dump phases against the model over many blocks
   * - 14
     - At power-up the channel-state memories hold random data, so random
       channels are enabled and channel 0 starts from a random word 0.
     - medium
     - After core reset every used entry is cleared before increments or
       blocks are accepted. A channel starts from a defined word 0 when it is
       enabled and not yet active.
     - four-state simulation, which starts every memory unknown (0 of 176
       used entries unknown after reset); ``records``; sign-off's gate-level
       runs of the routed netlist from three random starts and from all ones
   * - 15
     - Gating ``incr_axis_tready`` and ``dump_axis_tvalid`` with an
       asynchronous reset at the pin can change them just before the
       processor's capture edge.
     - medium
     - Reset assertion is synchronized as well as release. Handshake outputs
       come from flops cleared on the edge that puts their logic into reset.
     - bench run ``core_reset``; four-state simulation through each reset
   * - 16
     - A tile's three engines served strictly in turn through one shared
       state-port path take about 72 cycles of dumps, saves and loads, which
       misses the 64-cycle state window. Widening the windows instead pushes
       the block past the last 128 cycles before the next swap, and one epoch
       in three is lost.
     - high
     - The 64-cycle windows and the 12,032-cycle block stay. The state port
       has separate save and load paths and overlaps its engines on the slot
       schedule, which gives the cycle of every access, the word-1 fence and
       the ``incr_axis_tready`` bound.
     - bench run ``workload`` with the block sequencer's assertion that every
       block ends at least 128 cycles before the next swap; ``core_reset``
       mid-transfer for each engine of a port
   * - 17
     - The six-engine outline brings the farthest ``core_clk`` sinks only
       about 7 ps nearer the pin, so insertion stays near 378 ps against
       350.
     - medium
     - The insertion budget is derived by segment for the new outline before
       it is frozen, and the farthest sinks are placed nearer the pin where
       the data flow allows (the ring node's core-side registers need not
       sit at the ring pins).
     - clock report across both levels at the clock tree stage and at
       sign-off
   * - 18
     - Lane 2 loses the marker of epoch j+1. The loss at count 1,024 records
       lane 2, but lanes 0 and 1 then hold their markers, the hunt window
       runs out about 120 cycles later, and that second loss replaces the
       register with "window ran out" and no lane.
     - high
     - A window that runs out also sets the missing-marker bit of every lane
       that held no marker.
     - bench run ``lane_marker``: one lost marker on each lane in turn, both
       losses read back with their tags
   * - 19
     - Cause flops that sample the conditions one cycle behind them change
       one edge before ``ALIGN_LOSS``, so one status copy pairs the new cause
       with the old count. Loaded on ``abort`` instead, they sample a cycle
       in which ``aligned`` is already low, so aligned losses and window
       expiries lose their bits.
     - medium
     - The loss conditions are registered beside ``abort``, and the register
       loads them and its tag while ``abort`` is high, on the same edge as
       the count.
     - bench assertion in every run that each read sequence with equal
       counts gives a tag equal to the count's low bits; equivalence of the
       changed layout with the patched RTL
   * - 20
     - The new ring-side capture flops sit beside the core holding register,
       so "the nearest chain" puts ring and lane flops on core chains, which
       then leave their clock domain and miss hold in shift.
     - medium
     - Each new flop joins the nearest chain of its own clock, and hold on
       the new scan links is repaired in shift and counted in the change's
       size.
     - scan shift simulation through every chain at its new length; hold in
       shift at sign-off of the changed top
   * - 21
     - An incremental route of the touched nets stopped with ``DRT-1231`` on
       this top (runs top-10 and top-12), and the route known to work rewires
       every signal net and moves the closed timing.
     - high
     - The change's nets are routed with every other net held as special
       wiring, in a session from the DEF, and spliced in, tried first on the
       identifier change alone. The fallback (every signal net, clock nets
       held, hold repair in both modes, a new clock report) is reported as a
       miss of the change's own target.
     - the change's run record with the router's lines; ``[frozen]`` at
       sign-off; the clock report after the change
   * - 22
     - Lane 2's PHY holds sample valid low for 20 sample periods. Lanes 0 and
       1 overflow, their next markers come early, and the register blames
       lanes 0 and 1 while lane 2 is the one at fault.
     - medium
     - Three bits record which lanes dropped a sample while aligned since
       the previous loss. The lane receivers' dropped-sample synchronizers
       are brought back with their crossing listed.
     - bench run ``gaps``: a stall of 24 samples on each lane in turn while
       aligned, the register read back
