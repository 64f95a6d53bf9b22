Bench findings before the first landing
=======================================

Two faults were found by the benches and the mutation flow before the first
landing. Both were fixed in the RTL, and the runs that found them stay in the
bench.

Tone scales changed under group 63
-----------------------------------

The top bench's ``ring_reset`` run writes ``TONE_SCALE_0`` while the lanes
are aligned. The run failed with::

   ERROR block 4: groups 63 to 63 of epoch 4 used tone settings 12,
   the earlier groups settings 9

A configuration copy lands on the commit pop, which is sample 0 of the next
epoch. Group 63's result is computed after that pop, so it was scaled with
the new settings. The tracker now keeps the scales that were in force at each
group's last sample. All ten runs then passed.

Indexed part select read wrongly
--------------------------------

The first mutation run stopped before drawing any mutant, because with no
mutant on every run failed on the RTL as Yosys reads it, while the same runs
passed on the RTL itself::

   error run: with no mutant on, run test=workload,seed=1 of aldeburgh_corr_tb
   does not pass on the RTL as Yosys reads it

The dump records had the right carrier phase (so the tracker's corrections
were right) and wrong sums. We swapped one module at a time for its Yosys
reading in the bench build. ``bank_reader`` and ``corr_engine`` passed,
``bank_writer`` failed. Its packing register was written through an indexed
part select with a variable base, which Yosys read wrongly. Synthesis reads
the RTL the same way, so the synthesized netlist was wrong as well. The
packing now uses one compare per slot.

.. list-table::
   :header-rows: 1

   * - Build
     - ``records`` run errors
   * - RTL
     - 0
   * - Yosys reading of ``bank_writer``, before
     - 20
   * - Yosys reading of ``bank_writer``, after
     - 0
