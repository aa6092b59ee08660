==========================================
Power of release 1.2 on the bench workload
==========================================

.. sectnum::

Measurement
===========

Release 1.2 draws 71.2 mW at the typical corner on the testbench's
sustained workload. The figure is the sign-off's power check of
``jrp_credit_eco`` in the repeat of the release run at 1f00de2 (run record
Release 1.2), whose final database has the release run's MD5
(97ec572f...). The check runs ``+test=workload`` on the final netlist,
records the activity of every pin, and times each instance at the typical
corner with the extracted parasitics. Its figures are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Source
   * - ``power_mw``
     - 71.22 mW
     - report.json
   * - ``internal_power_mw``
     - 51.29 mW
     - report.json
   * - ``switching_power_mw``
     - 19.92 mW
     - report.json
   * - ``leakage_power_mw``
     - 0.020 mW
     - report.json
   * - ``clock_power_mw``
     - 24.81 mW
     - report.json
   * - ``sequential_power_mw``
     - 21.08 mW
     - report.json
   * - ``combinational_power_mw``
     - 14.06 mW
     - report.json
   * - ``macro_power_mw``
     - 11.28 mW
     - report.json
   * - ``workload_ns``
     - 42,603 ns
     - report.json
   * - ``core_clk`` cycles
     - 5,964
     - bench log (``SIGNOFF clock core_clk 7.142000 5964``)
   * - ``cycles_per_job``
     - 4.000
     - bench log (``FIGURE cycles_per_job 4.000``)
   * - Jobs
     - 672
     - record vectors of the workload

The workload runs 5,964 ``core_clk`` cycles and retires 672 jobs, one for
each line of its record vectors, so it averages 8.9 cycles a job. The bench's
4.000 cycles a job is measured on its steady segment only, and 5,964 / 4.0
would count 1,491 jobs. Toggle rates below are given per ``core_clk``
cycle, in which a bit of random data toggles 0.5 times.

The tables were made by ``scripts/power_breakdown.py`` through its make
target, from the project folder on the build folder of that run. It writes
them to ``build/jrp/reports/power`` and a summary to the terminal:

::

    make power-breakdown POWER_SIGNOFF=build/rel16-build/signoff/jrp_credit_eco \
                         POWER_NETLIST=build/rel16-build/jrp_credit_eco/final.v

The script traces ``core_clk`` and ``cfg_clk`` from their ports through
buffers, inverters and clock gates to every flop and SRAM, and classifies
each of the 155,133 instances of the sign-off's power table. Its group sums
equal the sign-off's clock, sequential, combinational and macro figures to
0.001 mW, so the groups below are the sign-off's own::

    clock_power_mw           sign-off   24.810  instances   24.810
    sequential_power_mw      sign-off   21.078  instances   21.078
    macro_power_mw           sign-off   11.278  instances   11.278
    combinational_power_mw   sign-off   14.058  instances   14.058

Where the power goes
====================

Kinds
-----

Instances are divided into the kinds of the following table. A clock tree
buffer is gated when an ``sg13g2_slgcp_1`` stands between it and the clock
port, and a flop is behind a gate when its clock pin is.

.. list-table::
   :header-rows: 1

   * - Kind
     - Instances
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share (%)
   * - clock tree, ungated
     - 1,466
     - 13.79
     - 7.18
     - 20.98
     - 29.5
   * - clock tree, gated
     - 4,084
     - 1.63
     - 1.09
     - 2.73
     - 3.8
   * - clock gate
     - 469
     - 1.08
     - 0.02
     - 1.11
     - 1.6
   * - flop behind a gate
     - 10,321
     - 11.32
     - 0.51
     - 11.84
     - 16.6
   * - flop on an ungated branch
     - 1,448
     - 8.56
     - 0.68
     - 9.24
     - 13.0
   * - hold buffer
     - 3,212
     - 0.45
     - 0.53
     - 0.98
     - 1.4
   * - SRAM
     - 10
     - 11.21
     - 0.07
     - 11.28
     - 15.8
   * - other combinational
     - 38,593
     - 3.24
     - 9.83
     - 13.08
     - 18.4
   * - tie, filler, antenna
     - 95,530
     - 0.00
     - 0.00
     - 0.00
     - 0.0
   * - Total
     - 155,133
     - 51.29
     - 19.92
     - 71.22
     - 100.0

The clock network draws 24.8 mW, of which 21.0 mW is the ungated tree. The
1,448 flops on ungated branches draw 9.2 mW, nearly as much as the 10,321
flops behind gates (11.8 mW).

Units
-----

Each instance is given to the unit of its hierarchical name. An unnamed
logic cell goes to the unit of the flops, SRAMs and gates that it drives
when they are all of one unit, else to the unit of the registers that drive
it, and to ``top/unattributed`` when neither is one unit. A gated tree
buffer goes to its gate's unit, and an ungated one to the unit of the sinks
below it, or to the shared clock tree when they belong to several units. The
result is given in the following table.

.. list-table::
   :header-rows: 1

   * - Unit
     - Total (mW)
     - Clock tree and gates (mW)
     - Flops (mW)
     - SRAMs (mW)
     - Logic (mW)
     - Share (%)
   * - ``u_cpl_tracker``
     - 13.05
     - 5.29
     - 5.77
     - 0.73
     - 1.26
     - 18.3
   * - ``u_desc_cache``
     - 12.05
     - 2.81
     - 2.53
     - 4.64
     - 2.07
     - 16.9
   * - ``u_key_store``
     - 11.34
     - 2.62
     - 1.64
     - 3.17
     - 3.91
     - 15.9
   * - clock tree, shared
     - 7.43
     - 7.43
     - 0.00
     - 0.00
     - 0.00
     - 10.4
   * - ``u_prefetch``
     - 7.02
     - 1.05
     - 2.26
     - 2.74
     - 0.97
     - 9.9
   * - ``u_axi_read``
     - 6.09
     - 1.47
     - 2.13
     - 0.00
     - 2.49
     - 8.5
   * - ``u_dispatch``
     - 5.32
     - 1.24
     - 2.43
     - 0.00
     - 1.65
     - 7.5
   * - ``u_interp``
     - 4.43
     - 1.13
     - 2.04
     - 0.00
     - 1.26
     - 6.2
   * - ``u_ingress``
     - 3.36
     - 1.29
     - 1.66
     - 0.00
     - 0.41
     - 4.7
   * - ``u_csr``
     - 1.09
     - 0.47
     - 0.60
     - 0.00
     - 0.02
     - 1.5
   * - top/unattributed
     - 0.02
     - 0.00
     - 0.00
     - 0.00
     - 0.02
     - 0.0
   * - ``u_core_reset_sync``
     - 0.01
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.0
   * - ``u_cfg_reset_sync``
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.0
   * - no unit (filler, tie, antenna)
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.0
   * - Total
     - 71.22
     - 24.81
     - 21.08
     - 11.28
     - 14.06
     - 100.0

Clock tree
----------

The tree buffers are grouped in the following table by the flow step that
placed them, from their names.

.. list-table::
   :header-rows: 1

   * - Clock
     - Branch
     - Buffers
     - Count
     - Total (mW)
     - Cells
   * - ``cfg_clk``
     - gated
     - tree buffers
     - 18
     - 0.01
     - 18 ``buf_8``
   * - ``cfg_clk``
     - ungated
     - balancing delay buffers
     - 3
     - 0.01
     - 3 ``buf_8``
   * - ``cfg_clk``
     - ungated
     - tree buffers
     - 9
     - 0.05
     - 9 ``buf_8``
   * - ``core_clk``
     - gated
     - arrival pads
     - 881
     - 0.18
     - 881 ``buf_2``
   * - ``core_clk``
     - gated
     - tree buffers
     - 3,185
     - 2.53
     - 2476 ``buf_8``, 709 ``buf_16``
   * - ``core_clk``
     - ungated
     - SRAM taps
     - 10
     - 0.12
     - 10 ``buf_8``
   * - ``core_clk``
     - ungated
     - arrival pads
     - 605
     - 2.78
     - 605 ``buf_2``
   * - ``core_clk``
     - ungated
     - balancing delay buffers
     - 303
     - 4.55
     - 300 ``buf_8``, 3 ``buf_16``
   * - ``core_clk``
     - ungated
     - tree buffers
     - 526
     - 13.21
     - 324 ``buf_16``, 202 ``buf_8``
   * - ``core_clk``
     - ungated
     - trunk and branches
     - 10
     - 0.25
     - 10 ``buf_16``

The ``core_clk`` ungated tree holds 1,454 buffers (337 ``sg13g2_buf_16``,
512 ``sg13g2_buf_8`` and 605 ``sg13g2_buf_2``) and draws 20.92 mW. Every
``sg13g2_buf_2`` on it is an arrival pad of the clock tree stage or the ECO
trim, and the pads and the balancing delay buffers together draw 7.3 mW of
it. Its sinks are 1,430 flops, 467 gate copies and the 10 SRAM clock pins.
The following table shares the power of each ungated buffer equally among
the sinks below it.

.. list-table::
   :header-rows: 1

   * - Sinks of the ungated tree
     - Count
     - Tree power by sink count (mW)
   * - cfg_clk: clock gate copy
     - 2
     - 0.02
   * - cfg_clk: flop
     - 18
     - 0.05
   * - core_clk: SRAM
     - 10
     - 0.21
   * - core_clk: clock gate copy
     - 467
     - 9.23
   * - core_clk: flop
     - 1,430
     - 11.48

Clock gates
===========

The 469 gates form 257 banks, since copies of one gate in several clock
regions (``u_gate_west_1`` and so on) are one bank. The banks are grouped
into families over their generate indices in the following table, with
the enable duty weighted by flops. The enable duty is the toggle rate of
``GCLK`` over that of the gate's ``CLK``, and it equals the ``GATE`` pin
duty for every bank. The full table of banks
is ``gates.tsv``.

.. list-table::
   :header-rows: 1

   * - Bank family
     - Banks
     - Copies
     - Flops
     - Enable duty
     - Flops (mW)
     - Gated tree (mW)
     - Gates (mW)
     - Ungated tree share (mW)
     - Total (mW)
   * - ``u_cpl_tracker.g_entry[*].u_status_gate``
     - 64
     - 115
     - 1,152
     - 0.0018
     - 3.25
     - 0.02
     - 0.25
     - 2.32
     - 5.83
   * - ``u_key_store.g_tag[*].u_tag_gate``
     - 64
     - 125
     - 2,240
     - 0.0000
     - 0.66
     - 0.00
     - 0.26
     - 2.27
     - 3.20
   * - ``u_desc_cache.g_tag[*].u_tag_gate``
     - 64
     - 95
     - 1,920
     - 0.0001
     - 0.60
     - 0.00
     - 0.20
     - 1.54
     - 2.34
   * - ``u_interp.g_buffer[*].g_beat[*].u_beat_gate``
     - 8
     - 24
     - 800
     - 0.0563
     - 1.35
     - 0.41
     - 0.07
     - 0.41
     - 2.24
   * - ``u_ingress.g_entry[*].u_entry_gate``
     - 8
     - 25
     - 1,024
     - 0.0141
     - 0.69
     - 0.14
     - 0.06
     - 0.67
     - 1.55
   * - ``u_dispatch.u_out_gate``
     - 1
     - 3
     - 133
     - 0.4506
     - 0.63
     - 0.27
     - 0.01
     - 0.09
     - 0.99
   * - ``u_prefetch.g_held[*].u_slot_gate``
     - 2
     - 6
     - 258
     - 0.0223
     - 0.79
     - 0.03
     - 0.01
     - 0.14
     - 0.97
   * - ``u_dispatch.u_skid_gate``
     - 1
     - 2
     - 130
     - 0.4506
     - 0.58
     - 0.30
     - 0.01
     - 0.05
     - 0.94
   * - ``u_desc_cache.u_data_gate``
     - 1
     - 2
     - 100
     - 0.4506
     - 0.49
     - 0.32
     - 0.01
     - 0.06
     - 0.88
   * - ``u_key_store.g_macro[*].u_capture_gate``
     - 4
     - 7
     - 256
     - 0.1098
     - 0.30
     - 0.21
     - 0.03
     - 0.18
     - 0.71
   * - ``u_prefetch.u_forward_gate``
     - 1
     - 2
     - 121
     - 0.0548
     - 0.40
     - 0.04
     - 0.01
     - 0.05
     - 0.49
   * - ``u_interp.u_cmd_gate``
     - 1
     - 4
     - 140
     - 0.1127
     - 0.17
     - 0.08
     - 0.01
     - 0.16
     - 0.43
   * - ``u_dispatch.u_header_gate``
     - 1
     - 3
     - 129
     - 0.1127
     - 0.19
     - 0.10
     - 0.01
     - 0.06
     - 0.37
   * - ``u_dispatch.u_key_low_gate``
     - 1
     - 3
     - 128
     - 0.1098
     - 0.17
     - 0.11
     - 0.01
     - 0.05
     - 0.35
   * - ``u_dispatch.u_key_high_gate``
     - 1
     - 2
     - 128
     - 0.1098
     - 0.15
     - 0.11
     - 0.01
     - 0.05
     - 0.32
   * - Other 22 families
     - 35
     - 51
     - 1,662
     -
     - 1.43
     - 0.58
     - 0.15
     - 1.15
     - 3.32
   * - Total
     - 257
     - 469
     - 10,321
     -
     - 11.84
     - 2.73
     - 1.11
     - 9.25
     - 24.92

The three families of one gate for each window entry, key slot and cache
way hold 335 copies and 5,312 flops and are almost never enabled (duty
0.0018 and below). They draw 11.4 mW: 6.1 mW of the ungated tree that
drives their copies, 0.7 mW in the gates, and 4.5 mW in flops whose clock
is stopped, most of it at their D pins (section `Flop pins`_).

Registers on ungated branches
=============================

The flops with no gate draw 9.24 mW and take 11.53 mW of the ungated tree,
by unit as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Flops (mW)
     - Ungated tree share (mW)
     - D toggles a cycle
   * - ``u_cpl_tracker``
     - 356
     - 2.13
     - 2.96
     - 0.0458
   * - ``u_axi_read``
     - 224
     - 2.13
     - 2.04
     - 0.3212
   * - ``u_prefetch``
     - 197
     - 1.02
     - 1.53
     - 0.0082
   * - ``u_desc_cache``
     - 208
     - 1.22
     - 1.29
     - 0.0146
   * - ``u_ingress``
     - 121
     - 0.77
     - 1.02
     - 0.0943
   * - ``u_key_store``
     - 117
     - 0.68
     - 1.01
     - 0.0230
   * - ``u_dispatch``
     - 96
     - 0.57
     - 0.75
     - 0.0521
   * - ``u_csr``
     - 96
     - 0.52
     - 0.63
     - 0.0125
   * - ``u_interp``
     - 29
     - 0.19
     - 0.26
     - 0.1132
   * - ``u_core_reset_sync``
     - 2
     - 0.01
     - 0.04
     - 0.0002
   * - ``u_cfg_reset_sync``
     - 2
     - 0.00
     - 0.01
     - 0.0002
   * - Total
     - 1,448
     - 9.24
     - 11.53
     -

By register, with bit indices removed and generate indices shown as
``[*]``, the largest are the following.

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Flops (mW)
     - Ungated tree share (mW)
     - D toggles a cycle
   * - ``u_axi_read.r_data``
     - 128
     - 1.56
     - 1.15
     - 0.4985
   * - ``u_cpl_tracker.retire_select``
     - 64
     - 0.39
     - 0.52
     - 0.0035
   * - ``u_key_store.tag_valid_q``
     - 64
     - 0.38
     - 0.47
     - 0.0000
   * - ``u_cpl_tracker.entry_done``
     - 64
     - 0.37
     - 0.47
     - 0.0035
   * - ``u_cpl_tracker.entry_busy``
     - 64
     - 0.33
     - 0.45
     - 0.0035
   * - ``u_desc_cache.tag_filling``
     - 64
     - 0.39
     - 0.38
     - 0.0002
   * - ``u_desc_cache.tag_valid``
     - 64
     - 0.36
     - 0.39
     - 0.0001
   * - ``u_prefetch.g_engine[*].pending_q``
     - 48
     - 0.29
     - 0.44
     - 0.0067
   * - ``u_prefetch.arrival_pointer``
     - 48
     - 0.23
     - 0.38
     - 0.0100
   * - ``u_ingress.entry_table_start``
     - 40
     - 0.19
     - 0.41
     - 0.0069
   * - ``u_prefetch.free_pointer``
     - 48
     - 0.23
     - 0.36
     - 0.0055
   * - ``u_axi_read.m_axi_araddr``
     - 36
     - 0.19
     - 0.37
     - 0.0597
   * - ``u_prefetch.allocate_pointer``
     - 48
     - 0.23
     - 0.32
     - 0.0055
   * - ``u_ingress.lookup_line``
     - 34
     - 0.29
     - 0.26
     - 0.2252
   * - ``u_key_store.key_ar_address``
     - 35
     - 0.19
     - 0.35
     - 0.0509
   * - Other 162 registers
     - 599
     - 3.60
     - 4.82
     -
   * - Total
     - 1,448
     - 9.24
     - 11.53
     -

Apart from ``u_axi_read.r_data``, the largest registers are banks of single
state bits and ring pointers whose D pins toggle less than 0.02 times a
cycle. Over the whole block, 926 ungated flops toggle that rarely, and draw
5.11 mW with 6.99 mW of tree below them.

Flop pins
=========

The internal power of each flop cell was fitted by least squares against
the toggle rates of its ``CLK``, ``D`` and ``SCD`` pins, without a constant.
The fit and the split of the flops' internal power that it gives are as
follows.

.. list-table::
   :header-rows: 1

   * - Cell
     - Flops
     - CLK (fJ/toggle)
     - D (fJ/toggle)
     - SCD (fJ/toggle)
     - r2
     - Internal (mW)
     - CLK part (mW)
     - D part (mW)
     - SCD part (mW)
   * - ``sg13g2_sdfrbpq_1``
     - 11,437
     - 19.2
     - 40.2
     - 17.7
     - 0.9885
     - 18.37
     - 9.06
     - 8.54
     - 0.66
   * - ``sg13g2_sdfrbpq_2``
     - 332
     - 18.2
     - 41.6
     - 20.8
     - 0.9955
     - 1.50
     - 0.96
     - 0.38
     - 0.15
   * - Total
     - 11,769
     -
     -
     -
     -
     - 19.88
     - 10.02
     - 8.92
     - 0.81

A toggle at D costs twice a clock toggle. Adding the Q pin to the fit moves
the D coefficient by less than 1%. Of the 10.02 mW clock part, 7.60 mW is
in the flops on ungated branches. Most of the 8.92 mW D part is in flops
whose clock is stopped, as the following table of the largest D parts
shows.

.. list-table::
   :header-rows: 1

   * - Register
     - Gate
     - Flops
     - D part (mW)
     - CLK part (mW)
     - D toggles a cycle
   * - ``u_cpl_tracker.entry_status``
     - ``u_cpl_tracker.g_entry[*].u_status_gate``
     - 1,152
     - 3.21
     - 0.01
     - 0.4952
   * - ``u_prefetch.g_held[*].data_q``
     - ``u_prefetch.g_held[*].u_slot_gate``
     - 242
     - 0.68
     - 0.03
     - 0.4977
   * - ``u_key_store.g_tag[*].tag_stored``
     - ``u_key_store.g_tag[*].u_tag_gate``
     - 2,240
     - 0.64
     - 0.00
     - 0.0509
   * - ``u_desc_cache.g_tag[*].tag_q``
     - ``u_desc_cache.g_tag[*].u_tag_gate``
     - 1,920
     - 0.59
     - 0.00
     - 0.0547
   * - ``u_interp.buffer_odd``
     - ``u_interp.g_buffer[*].g_beat[*].u_beat_gate``
     - 400
     - 0.50
     - 0.12
     - 0.2239
   * - ``u_interp.buffer_even``
     - ``u_interp.g_buffer[*].g_beat[*].u_beat_gate``
     - 400
     - 0.50
     - 0.12
     - 0.2202
   * - ``u_axi_read.r_data``
     - none
     - 128
     - 0.37
     - 0.66
     - 0.4985
   * - ``u_prefetch.forward_q``
     - ``u_prefetch.u_forward_gate``
     - 121
     - 0.34
     - 0.04
     - 0.4966
   * - ``u_ingress.entry_data_length``
     - ``u_ingress.g_entry[*].u_entry_gate``
     - 256
     - 0.33
     - 0.02
     - 0.2258
   * - ``u_dispatch.skid_data_q``
     - ``u_dispatch.u_skid_gate``
     - 128
     - 0.16
     - 0.31
     - 0.2239
   * - ``u_dispatch.dsp_data``
     - ``u_dispatch.u_out_gate``
     - 128
     - 0.16
     - 0.31
     - 0.2239
   * - ``u_desc_cache.line_data``
     - ``u_desc_cache.u_data_gate``
     - 100
     - 0.13
     - 0.24
     - 0.2221
   * - ``u_ingress.entry_table_address``
     - ``u_ingress.g_entry[*].u_entry_gate``
     - 288
     - 0.09
     - 0.02
     - 0.0557
   * - ``u_ingress.entry_line``
     - ``u_ingress.g_entry[*].u_entry_gate``
     - 272
     - 0.08
     - 0.02
     - 0.0549
   * - ``u_key_store.key_data``
     - ``u_key_store.g_macro[*].u_capture_gate``
     - 256
     - 0.08
     - 0.15
     - 0.0529
   * - Other 236 registers
     -
     - 3,738
     - 1.07
     - 7.97
     -
   * - Total
     -
     - 11,769
     - 8.92
     - 10.02
     -

Idle data at the input ports
============================

The testbench drives new random data on ``m_axi_r*`` and ``sts_data`` in
every cycle in which the valid is low. Held data would toggle at most half
as often as its valid is high. The input ports are compared with that bound
in the following table, with the registers that they reach through buffers.

.. list-table::
   :header-rows: 1

   * - Port
     - Valid
     - Bits
     - Toggles a cycle, each bit
     - Valid duty
     - Toggles if held while idle
     - First registers
   * - ``m_axi_rdata``
     - ``m_axi_rvalid``
     - 128
     - 0.499
     - 0.272
     - 0.136
     - ``u_axi_read.r_data`` (ungated)
   * - ``m_axi_rid``
     - ``m_axi_rvalid``
     - 4
     - 0.429
     - 0.272
     - 0.136
     - ``u_axi_read.r_id`` (ungated)
   * - ``m_axi_rresp``
     - ``m_axi_rvalid``
     - 2
     - 0.428
     - 0.272
     - 0.136
     - ``u_axi_read.r_error`` (ungated)
   * - ``m_axi_rlast``
     - ``m_axi_rvalid``
     - 1
     - 0.515
     - 0.272
     - 0.136
     - ``u_axi_read.r_last`` (ungated)
   * - ``sts_data``
     - ``sts_valid``
     - 24
     - 0.495
     - 0.113
     - 0.056
     - ``u_cpl_tracker.status_word`` (ungated)
   * - ``s_desc_tdata``
     - ``s_desc_tvalid``
     - 64
     - 0.225
     - 0.580
     - 0.290
     - ``u_ingress.beat_data`` (ungated), ``u_ingress.lookup_line`` (ungated)
   * - ``csr_wdata``
     - ``csr_req``
     - 32
     - 0.012
     - 0.215
     - 0.108
     - ``u_csr.held_wdata`` (gated)
   * - ``dsp_credit``
     - none
     - 8
     - 0.027
     - none
     - none
     - ``u_dispatch.credit_pulse_q`` (ungated)

``m_axi_rdata`` toggles 3.7 times and ``sts_data`` 8.8 times as often as
held data would, and both are captured in every cycle by ungated registers
(``u_axi_read.r_data`` and ``u_cpl_tracker.status_word``), which carry the
toggles into the block at 0.50 a cycle. The descriptor ingress and the
register port hold their data.

The following table lists the registers whose D pins draw most power while
their clock is stopped, estimated as the fitted D energy times the D
toggles times the share of cycles without a clock edge. Each D pin was
traced back through the logic, at each cell along the input that toggles
most (through a multiplexer's data inputs), to the register, SRAM or port
that drives it.

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - D toggles a cycle
     - Clock enable duty
     - D part while stopped (mW)
     - Dominant sources (bits)
   * - ``u_cpl_tracker.entry_status``
     - 1,152
     - 0.495
     - 0.0018
     - 3.20
     - ``u_cpl_tracker.status_word`` (1,152)
   * - ``u_prefetch.g_held[*].data_q``
     - 242
     - 0.498
     - 0.0223
     - 0.66
     - ``u_axi_read.r_data`` (240), ``u_axi_read.r_error`` (2)
   * - ``u_key_store.g_tag[*].tag_stored``
     - 2,240
     - 0.051
     - 0.0000
     - 0.64
     - ``u_key_store.key_ar_address`` (2,240)
   * - ``u_desc_cache.g_tag[*].tag_q``
     - 1,920
     - 0.055
     - 0.0001
     - 0.59
     - ``u_desc_cache.line_ar_address`` (1,920)
   * - ``u_interp.buffer_odd``
     - 400
     - 0.224
     - 0.0563
     - 0.48
     - ``u_desc_cache.line_data`` (400)
   * - ``u_interp.buffer_even``
     - 400
     - 0.220
     - 0.0563
     - 0.47
     - ``u_desc_cache.line_data`` (400)
   * - ``u_ingress.entry_data_length``
     - 256
     - 0.226
     - 0.0141
     - 0.32
     - ``u_ingress.lookup_line`` (208), ``u_ingress.beat_data`` (48)
   * - ``u_prefetch.forward_q``
     - 121
     - 0.497
     - 0.0548
     - 0.32
     - ``u_axi_read.r_data`` (120), ``u_axi_read.r_error`` (1)
   * - ``u_ingress.entry_table_address``
     - 288
     - 0.056
     - 0.0141
     - 0.09
     - ``u_ingress.assembly_table_address`` (288)
   * - ``u_dispatch.skid_data_q``
     - 128
     - 0.224
     - 0.4506
     - 0.09
     - ``u_dispatch.tail_valid_q`` (128)

The 1,152 status flops of the window see every toggle of
``status_word`` at their D pins, 3.2 mW, while their 64 gates open in 0.18%
of the cycles. The prefetch holding registers take ``r_data`` in the same
way. The tag banks of the key store and cache see the key and line address
of every request, 1.2 mW together. The logic is divided by the same walk
from each cell's output, as the following table shows.

.. list-table::
   :header-rows: 1

   * - Dominant source
     - Cells
     - Switching (mW)
     - Total (mW)
   * - ``u_axi_read.r_data``
     - 1,494
     - 4.55
     - 5.97
   * - ``u_ingress.beat_index``
     - 6,021
     - 0.85
     - 1.24
   * - ``u_cpl_tracker.status_word``
     - 495
     - 0.67
     - 0.79
   * - ``u_dispatch.tail_valid_q``
     - 563
     - 0.56
     - 0.69
   * - ``m_axi_rdata``
     - 511
     - 0.40
     - 0.65
   * - ``u_interp.odd_beat``
     - 1,462
     - 0.46
     - 0.63
   * - ``u_dispatch.pack_beat_q``
     - 620
     - 0.30
     - 0.41
   * - ``u_interp.key_req_slot``
     - 6,088
     - 0.24
     - 0.32
   * - ``u_ingress.lookup_line``
     - 397
     - 0.19
     - 0.26
   * - ``u_axi_read.r_id``
     - 371
     - 0.18
     - 0.25
   * - Other 230 sources
     - 23,783
     - 1.96
     - 2.86
   * - Total
     - 41,805
     - 10.36
     - 14.06

``r_data`` drives 6.0 mW of logic, and ``beat_index`` and ``odd_beat`` are
select terms, which the walk follows where they toggle more than the data.

SRAMs
=====

The macros are listed in the following table with their enable duties and
accesses a job. The last three columns split their internal power with the
macros' Liberty views (the sign-off's ``power/macro0.lib`` and
``macro1.lib``).

.. list-table::
   :header-rows: 1

   * - Macro
     - Power (mW)
     - A_MEN duty
     - A_REN duty
     - A_WEN duty
     - Reads a job
     - Writes a job
     - Clock as signed off (mW)
     - A_DIN (mW)
     - Clock by access (mW)
   * - ``u_cpl_tracker.u_record_high``
     - 0.36
     - 0.225
     - 0.113
     - 0.1127
     - 1.000
     - 1.000
     - 0.34
     - 0.01
     - 1.41
   * - ``u_cpl_tracker.u_record_low``
     - 0.38
     - 0.225
     - 0.113
     - 0.1127
     - 1.000
     - 1.000
     - 0.34
     - 0.02
     - 1.41
   * - ``u_desc_cache.u_data_high``
     - 2.32
     - 0.472
     - 0.451
     - 0.0215
     - 3.999
     - 0.190
     - 1.55
     - 0.74
     - 3.32
   * - ``u_desc_cache.u_data_low``
     - 2.32
     - 0.472
     - 0.451
     - 0.0215
     - 3.999
     - 0.190
     - 1.55
     - 0.74
     - 3.32
   * - ``u_key_store.g_macro[0].u_sram``
     - 0.79
     - 0.115
     - 0.112
     - 0.0027
     - 0.998
     - 0.024
     - 0.08
     - 0.70
     - 0.63
   * - ``u_key_store.g_macro[1].u_sram``
     - 0.79
     - 0.115
     - 0.112
     - 0.0027
     - 0.998
     - 0.024
     - 0.08
     - 0.70
     - 0.63
   * - ``u_key_store.g_macro[2].u_sram``
     - 0.79
     - 0.115
     - 0.112
     - 0.0027
     - 0.998
     - 0.024
     - 0.08
     - 0.70
     - 0.63
   * - ``u_key_store.g_macro[3].u_sram``
     - 0.79
     - 0.115
     - 0.112
     - 0.0027
     - 0.998
     - 0.024
     - 0.08
     - 0.70
     - 0.63
   * - ``u_prefetch.u_entry_high``
     - 1.33
     - 0.279
     - 0.034
     - 0.2451
     - 0.305
     - 2.175
     - 0.68
     - 0.65
     - 2.42
   * - ``u_prefetch.u_entry_low``
     - 1.41
     - 0.279
     - 0.034
     - 0.2451
     - 0.305
     - 2.175
     - 0.68
     - 0.73
     - 2.42
   * - Total
     - 11.28
     -
     -
     -
     -
     -
     - 5.45
     - 5.70
     - 16.84

Every macro is accessed as often as the function needs
(Cassowary-JRP Specification, sections Memories and Job flow). The record
macros take one write at allocation and one read at retire for each job.
The descriptor macros take 4.00 reads a job and 128 writes, the four rows of
each of 32 line fills. The key macros take one read a job and 16 writes
each, for 16 key fills. The prefetch macros take 1,462 writes, one for each
table beat (1,622 R beats less 128 line beats and 32 key beats), and 0.31
reads a job, since the entries that arrive while their job waits are
forwarded.

Half of the macros' power, 5.70 mW, is at their ``A_DIN`` pins, which the
descriptor, key and prefetch macros take from ``r_data`` at 0.5 toggles a
cycle whether or not they write. The split reproduces the sign-off's
internal power of every macro to 0.1%, and it does so only when each
condition of the ``A_CLK`` energy is weighted by the product of the
duties of ``A_MEN``, ``A_REN`` and ``A_WEN``, as if they were independent.
The sign-off thus counts 5.45 mW of access energy, where each read and
write at its Liberty energy gives 16.84 mW. The record macros, for example,
count 0.34 mW each for 1.41 mW of accesses.

What it implies
===============

Idle data is the largest single cause. ``r_data`` captures
``m_axi_rdata`` in every cycle and drives its flops (1.56 mW), 6.0 mW of
logic, 5.7 mW at the SRAM write data and 1.0 mW at the D pins of the
stopped prefetch registers, about 14 mW in all. ``status_word`` does the
same to ``sts_data`` and drives 4.3 mW. If these registers loaded only with
their valid, their toggles would fall to the bound of the ports table, a
quarter and a ninth of today's. Power that follows those toggles would fall
in proportion, which is an estimate and was not simulated.

The gates of the window entries, key slots and cache ways sit on the
always-on tree, which toggles 335 gate copies for banks that are written
about ten times or fewer each in the workload. A common gate for each family ahead of its
per-entry gates, opened only when one of its entries is written, would stop
the 6.1 mW of tree below it. The 4.5 mW at those banks' D pins would stay
unless the shared D nets are held while no entry is written.

The ungated single-bit banks (valid, filling, done, busy and retire bits,
ring pointers and copies of configuration) are written rarely but clocked
in every cycle, 12.1 mW with their share of the tree. They meet the
specification's rule for clock gates (banks of 16 bits or more with a
common enable) only with one enable for a whole bank, formed from all of
its update conditions.

The SRAM accesses have no slack. Their power in the sign-off is half write
data, which follows ``r_data``. Because of the independent weighting, the
sign-off's macro figure is about 11.4 mW below the access energy of the
Liberty views, and a change that moves the enable duties moves that figure
by more or less than the macros' real energy. A change to the macro enables
should therefore be judged on its access counts as well.

Limits
======

The power is the sign-off's, at the typical corner in func mode, without
glitches. The share of the ungated tree is divided equally among the sinks
below each buffer, not by their load. The fit is linear in the toggle rates
and ignores slew and load (r2 0.9885 and 0.9955). The power of D pins while
the clock is stopped assumes that D toggles as often in cycles with and
without a clock edge. The backward walk follows one input at each cell, so
a select or enable that toggles more than the data is named in place of
it. Logic that drives several units goes to the unit of its source
registers. The job count rests on one record for each job. The effects of
the changes in section `What it implies`_ are estimates, and no changed
design was run.

``make check-power-breakdown-cases``, with the same settings, runs the
script on a copy of the power table cut to its first 100,000 lines, and it
stopped as it must:

::

    FAIL 55134 netlist instances are not in the power table, ANTENNA_ROUTE_eco_1_0 first

The script also stops with a FAIL line on a missing input, an instance that
it cannot classify, a clock pin without activity, and a group sum more than
1% from the sign-off's figure. Each of these was seen once, on a missing
file, an extra instance, a removed ``CLK`` activity line and one SRAM's
power raised by half (``power_mw``: 72.385 mW against 71.225 mW).
