=====================================
Trial synthesis and window depth
=====================================

.. sectnum::

Run
===

The first synthesis of the full-size RTL (``make synth``, flow/synth.tcl, ABC
with the approved list at 7.142 ns) was run at ``WINDOW_DEPTH`` 64 on the RTL
of commit ad4aaf3, and once more at ``WINDOW_DEPTH`` 32 with the same script
(``read_slang -G WINDOW_DEPTH=32``). Counts include the scan-less flops and the
buffers that ABC leaves, and exclude the ten macros.

Result
======

The count per unit at 64 entries is compared with the plan in the following
table.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Cells at 64
     - Flops
     - Cells at 32
   * - jrp_ingress
     - 3,700
     - 4,030
     - 1,282
     - 4,030
   * - jrp_desc_cache
     - 5,000
     - 9,640
     - 2,413
     - 9,640
   * - jrp_interp
     - 3,500
     - 4,288
     - 1,208
     - 4,288
   * - jrp_key_store
     - 4,500
     - 9,203
     - 2,613
     - 9,131
   * - jrp_axi_read
     - 2,000
     - 883
     - 224
     - 883
   * - jrp_prefetch
     - 2,000
     - 3,565
     - 618
     - 3,565
   * - jrp_dispatch
     - 3,000
     - 2,344
     - 855
     - 2,804
   * - jrp_cpl_tracker
     - 5,500
     - 5,531
     - 1,657
     - 3,225
   * - jrp_csr
     - 3,000
     - 2,974
     - 614
     - 3,002
   * - Total
     - 32,200
     - 42,471
     - 11,488
     - 40,581

Diagnosis
=========

The descriptor cache and the key store are each about twice their estimate.
Their tags are held in flops as the plan requires: 64 lines of 30-bit tags with
valid and filling marks, and 64 key slots of 35-bit tags. That is about 4,300
flops, and the selection and compare logic around them doubles it. The plan's
estimate left these arrays out. ``WINDOW_DEPTH`` moves only the completion
tracker, by about 2,300 cells (the dispatch difference at 32 is from a later
RTL revision), so no setting from 32 to 64 comes near 31,000 cells.

Decision
========

``WINDOW_DEPTH`` stays at 64. At 32 entries the count is 40,581, still 31%
over the estimate, and the full rate would hold only for engine latencies
under 128 cycles instead of 256. The corrected planned size is about 42,500
cells (40,200 without buffers), inside the specification's ceiling of
62,000. The floorplan is sized from the synthesized area, not from the
estimate.
