=========================================
Mutant run: credit write after Yosys
=========================================

.. sectnum::

Run
===

``signoff run signoff/jrp.toml --only mutants`` on the RTL of commit ad4aaf3
stopped before drawing any mutant:

::

   error run: with no mutant on, run test=workload of jrp_tb does not pass on the
   RTL as Yosys reads it: BENCH FAIL, after: ERROR at core cycle 6505: no progress
   for 6000 cycles: 0 of 32 records, 0 of 32 messages

The same bench passed on the RTL, also with Verilator's random initial values.

Diagnosis
=========

Two causes were found in turn.

The testbench released its power-on reset from time zero. With random start
values, a reset synchronizer whose output already started low gave no falling
edge, so registers behind closed clock gates kept their random values. The
bench now drops both resets after time zero with ``test_mode`` high, which
bypasses the synchronizers for that first edge.

The register port wrote the credit fields with a variable part-select,
``credit_init[4 * held_index[2:0] +: 4]``. Yosys writes this as a part-select
with a negative base, which Verilator 5.046 simulates as base zero. Every write
of CREDIT_e for an engine other than 0 then stored 0, so no engine had credit.
Units were swapped one at a time for their Yosys versions, and only
``jrp_csr`` failed; a lock-step run found the first difference in
``credit_init`` at cycle 155.

Fix
===

The credit write now uses a fixed offset per engine selected by a compare,
with the same decode and enables. The bench gained per-engine credit values
from 1 to 15, read back and checked against each engine's peak of messages
in flight, which would have shown the fault at the pins.

Result
======

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Mutants, general draw (26 of 30 needed)
     - not run
     - 27 of 30, then 30 of 30 with the added tests
   * - Mutants, control draw (14 of 20 needed)
     - not run
     - 19 of 20, then 20 of 20 with the added tests

A draw with ``--seed 2`` was also run for information and left 10 survivors,
mostly in reset synchronizers, flops without reset and the key-store tag.
They are not answered yet.
