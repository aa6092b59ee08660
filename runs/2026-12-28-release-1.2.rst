===================================================
Release 1.2: credit-counter ECO
===================================================

.. sectnum::

Change
======

Release 1.2 is release 1.1 with one functional ECO. An engine's 4-bit
credit counter wrapped from 15 to 0 on one more credit pulse (design review
finding 41), and now saturates. The RTL change is ``eco/credit/rtl.patch``:

.. code-block:: systemverilog

    assign full  = &credit_q[e];
    assign pulse = credit_pulse_q[e] && !(full && !taken);
    credit_q[e] <= credit_q[e] + 4'(pulse) - 4'(taken);

The pulse is dropped only when the count is 15 and no header of the engine
is taken in the same cycle, so the adder of release 1.1 is kept and only
its pulse input changes. The testbench, model and vectors are changed by
the other patches in ``eco/credit/``, which ``make eco-source`` applies to a
copy in ``build/jrp_credit_eco/source``. ``rtl/``, the flow scripts and the
constraints of release 1.1 are unchanged, so ``make route finish gds``
rebuilds release 1.1's databases.

Gate change
===========

Synthesis kept each counter's adder and named its flops after the register
bits, so the change is made on the pulse input alone. The counters reset to
4, and every flop of the kit resets to 0, so the flop of weight 2 holds its
bit inverted (``z``). With ``b0``, ``b1`` and ``b3`` the other three bits,
``full && !taken`` is ``b0 & b1 & b3 & !z & !taken``. Each engine gains
three approved gates:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Gate
     - Cell
     - Function
   * - ``credit_partial_gate_e``
     - ``sg13g2_nor2_1`` or ``sg13g2_nor2b_1``
     - ``!z & !taken``, from the taken term or its complement, whichever
       the adder reads beside the pulse
   * - ``credit_drop_gate_e``
     - ``sg13g2_and4_1``
     - ``b0 & b1 & b3`` and that term, the drop condition
   * - ``credit_pulse_gate_e``
     - ``sg13g2_nor2b_1``
     - the pulse unless it is dropped, to the adder's pins that read the
       pulse

The scan input of the next flop in the chain stays on the pulse register's
own net. ``flow/eco_credit.tcl`` finds the pulse flops, the counters' bits,
their weights and the inverted bit, and the taken term, by tracing the
netlist. It evaluates the Liberty functions of each counter's next-state
cone for all 16 counts, with and without a pulse and a header, and compares
them with the wrapping function before the change and with the saturating
function after it. It stops on any mismatch. Two counter bits (``credit_q[5]``
and ``credit_q[9]``) already drove the Liberty fanout limit of 8, so each
feeds its new gate through an ``sg13g2_buf_1``, which also takes the next
flop's scan input.

Bounds before the run
=====================

The ECO's own targets in ``signoff/jrp_credit_eco.toml`` were set from the
change's size before the release run:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 80
     - 24 gates, at most 32 bit buffers (one for each counter bit), at most
       16 hold buffers and 8 antenna diodes. Fill is not counted.
   * - ``cells_removed``
     - 0
     - new cells take the sites of fillers only
   * - ``cells_moved``
     - 0
     - existing cells are locked during legalization
   * - ``cells_resized``
     - 0
     - the repair may size only new cells
   * - ``nets_rerouted``
     - 304
     - 9 changed nets for each counter (72), one for each buffer (48), and
       one neighbour for each new signal pin (88 and 96)

RUN_RESULTS_GO_HERE
