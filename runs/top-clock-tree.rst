Top clock tree
==============

Runs top-5 and top-6 built the top's ``core_clk`` tree on the placed top-5
database. The engines' clock pins sit on the tree as macros whose Liberty
carries their own insertion (91 to 110 ps at the slow corner), and the SRAM
clock pins are taken off the tree before it is built and hung on the
register tree after it, as the plan asks.

Top-5's stock tree gave 7 buffer stages on every path and failed both
limits. The flat report (our clock script over both levels, placement
estimates) read:

.. code-block:: text

   slow  top registers 342 to 409 ps, engine registers 373 to 400, memories 378 to 465
   fast  top registers 225 to 288 ps, engine registers 249 to 268, memories 257 to 338
   core_clk FAILS insertion at slow (465 ps, limit 350) and skew at both corners (123 and 114 ps)

The time went into two wire buffers that ``repair_clock_nets`` put on the
long run from the pin beside the keep-out (22 and 42 ps), the hop to the
register root (57 ps), five H-tree levels (34 to 43 ps each) and the leaf
(74 ps). Memories hung on a leaf up to 31 um from its buffer came out up to
56 ps after the registers. Hold repair needed 5,827 buffers, mostly for the
memories' 50 ps hold.

Top-6 used SLVT clock buffers and clusters of 40 sinks (one H-tree level
less), replaced the trunk from the pin with a ``BUFx24`` every 70 um, and
gave each memory its own clock buffer beside its pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-5
     - top-6
   * - Insertion, slow (ps)
     - 465
     - 386
   * - Skew, slow and fast (ps)
     - 123, 114
     - 58.4, 59.9
   * - Hold buffers
     - 5,827
     - 3,258
   * - Setup after repair (ps)
     - +2.3
     - +1.2

Top-6 still misses the 350 ps insertion limit at the slow corner. Its
global route had no overflow (17.8% of resources), but with global-route
parasitics hold repair stalled at -115.6 ps on 900 endpoints, the worst at
``u_chan_mgr.g_port[1].u_state_port.xfer_beat`` fed by the engines'
``xfer_data``, so the run was stopped before detailed routing.

Top-7 also removed the tree builder's two roots (the register root only
drove the H-tree root 1 um away), ran the trunk (a ``BUFx24`` every 80 um,
three over 232 um) straight to their loads, and put one more ``BUFx24``
ahead of the two macro branches, so that the engines no longer run ahead of
the registers. Clock arrival with global-route parasitics (min, median and
max, ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - Engine pins
     - Memories
   * - Slow
     - 340, 366, 415
     - 277, 287, 299
     - 342, 379, 385
   * - Fast
     - 252, 274, 318
     - 211, 225, 228
     - 252, 283, 290

With the engines' own tree added, their registers land inside the top's band
at both corners. Skew over all sinks is about 75 ps at the slow corner and
66 ps at the fast corner, but insertion is 415 ps at the slow corner, over
the 350 ps limit. The trunk alone costs about 120 ps, because the clock pin
sits at the southwest corner and the farthest sinks are about 330 um away.
Top-7's global route had no overflow (17.6% of resources). With
global-route parasitics setup missed by 71.0 ps on 219 endpoints and was
repaired to +0.93 ps. The hold repair then stalled at -2.1 ps on one scan
input (``u_tone_tracker.cordic_select[2]/SI``), adding one buffer a pass for
over 600 passes, because neither pass limit stops it. The global-route hook
now repairs setup first and caps the hold repair's buffers at 1% of the
instances. Top-7 was not detailed-routed in this session.

