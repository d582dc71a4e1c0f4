Configuration
-------------

Two units serve the command port. The packet handler (``packet_handler``)
takes one command word at a time, executes it and holds the response until the
host takes it. It owns the step shifts and the freeze bit, drives the host's
coefficient writes into the estimator and samples the status. The coefficient
store (``coefficient_store``) owns the eight saved sets in the 128x64 SRAM,
their valid bits, the differentiator tap registers and the active slot. It
runs every change of slot. The command set, the registers and the outcome of
every collision are given in :doc:`interface`. This section describes how the
two units reach that behaviour.

Both units run on ``core_clk`` with the synchronized core reset, applied
synchronously. ``cfg_in_ready`` and ``cfg_out_valid`` leave the handler
through ``output_gate``, whose enable is the asynchronously asserted core reset
``core_rst_async_n``. The top forms it in ``reset_select`` from two kit cells
(an inverter and an AO22). In functional mode it passes the synchronizer's
asynchronously cleared output. In test mode the synchronizer's clear is held
off, so it passes ``core_rst_n`` instead, and the command port is closed at
the first edge of a core reset in both modes. The kit cells keep the pin out
of the functional cone once case analysis holds ``test_mode`` at 0.

Packet handler
~~~~~~~~~~~~~~

The handler steps through five states.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Work
   * - idle
     - ``cfg_in_ready`` is 1. A command word is taken into the command
       register, which holds the opcode, slot, index and value fields.
   * - execute
     - The command is decoded from the command register. Register commands
       and refused commands form their response here. Commands for the store
       raise one request strobe for this cycle alone.
   * - status
     - ``status_clear`` is 1, and the status word is sampled at the end of the
       cycle.
   * - wait
     - The handler waits until ``store_busy`` is 0, then takes the store's
       read data or the state word.
   * - respond
     - ``cfg_out_valid`` is 1 until ``cfg_out_ready`` is 1.

``cfg_in_ready`` and ``cfg_out_valid`` come from registers, and the command
word goes straight into its register, so the port paths hold nothing but the
load enable. The command register holds its fields from acceptance until the
next command is accepted. The request fields to the store and the write index
and value to the estimator are taken from it directly, so they are stable for
as long as a request runs.

The sticky status bits are cleared by ``status_clear`` at the same edge at
which the handler samples them. The deskew must clear a sticky bit only when no
new event of that bit arrives in the same cycle, and must drive the status bits
from registers, so that the sample and the clear see the same value.

Coefficient store
~~~~~~~~~~~~~~~~~

Each slot takes 16 words of the SRAM, at address ``16 * slot + word``. Word w
holds accumulator 2w in bits ``[23:0]`` and accumulator 2w + 1 in bits
``[55:32]``. Bits ``[31:24]`` and ``[63:56]`` are written as 0, and words 14 and
15 of a slot are never written or read. The SRAM wrapper registers the read
data beside the macro, and the store registers the SRAM inputs, so read data
is available three cycles after the cycle in which the store issues the read.

A pair register selects one pair of accumulators from ``acc_value``. It feeds
the SRAM write data while a set is saved, and a live coefficient read takes
its half of the pair one cycle later. A saved read of a valid slot reads one
word of the SRAM. A saved read of an invalid slot returns the reset value of
the accumulator without reading the SRAM, because the words of an invalid slot
hold no set.

The tap registers hold K taps for each zone, with their reset values set by
``DIFFERENTIATOR_TAPS``. ``taps_live`` is a register that loads the active
zone's taps in every cycle. The active zone is part of the active slot, which
changes in the cycle of ``acc_load``, so ``taps_live`` shows the new zone's
taps one cycle after the accumulators hold the new set. This is the cycle in
which ``coef_live``, one register after the accumulators, shows the new set.
Both reach the correction together.

Change of slot
~~~~~~~~~~~~~~

The store starts a change when the handler raises ``swap_request``. The
handler raises it only for a slot that differs from the active one. The table
counts cycles from the first cycle in which ``swap_hold`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Phase
     - Cycles
     - Work
   * - guard
     - 2
     - ``swap_hold`` is 1 and nothing else happens
   * - save
     - 14
     - one accumulator pair a cycle into the old slot, which becomes valid
   * - restore
     - 17
     - 14 reads of the new slot into the staging registers and 3 cycles of
       read latency, or 1 cycle that loads the reset values when the new slot
       is invalid
   * - load
     - 1
     - ``acc_load`` is 1 with ``acc_load_value`` from the staging registers,
       and the active slot changes
   * - settle
     - 16 (18 at 11 taps)
     - ``swap_hold`` stays 1 until the output is corrected entirely by the new
       set

The guard covers an estimator that registers ``swap_hold`` before it stops
its updates. The estimator must leave every accumulator unchanged from the
third cycle of ``swap_hold`` until ``acc_load``, because the save reads the
accumulators over that time and no command can write them.

The settle count follows from the correction's coefficient timing. The new set
is on ``coef_live`` and ``taps_live`` from the second cycle after the cycle of
``acc_load``. The correction then needs 13 more cycles at 5 to 9 taps, and 15
at 11 taps, before ``out_data`` carries only samples corrected by the new set.
So the output is clean from cycle 15 after the load (17 at 11 taps). The
store keeps ``swap_hold`` at 1 for 16 cycles after the load (18 at 11 taps).
The two extra cycles allow for a registered ``swap_hold`` in the estimator.

A tap write to the active zone uses the same settle phase. The tap register
changes at the end of the execute cycle, ``taps_live`` one cycle later, and
``swap_hold`` is 1 for the 16 cycles (18 at 11 taps) after the execute cycle.
``taps_changed`` is 1 for one cycle, the first in which ``taps_live`` carries
the new tap. The estimator abandons its capture and pass on either signal.

Since ``cfg_in_ready`` stays 0 during a change, the single SRAM port never
sees a saved read, a save and a restore at once, and no host write meets the
save.

Ports
~~~~~

The handler's ports, beside the command port of the top:

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_rst_async_n``
     - in
     - 1
     - asynchronously asserted core reset, enable of the port gates
   * - ``step_shift``
     - out
     - 20
     - step shifts to the estimator
   * - ``freeze``
     - out
     - 1
     - host freeze to the estimator
   * - ``coef_write``
     - out
     - 1
     - host coefficient write, one cycle
   * - ``coef_write_index``
     - out
     - 5
     - index of the write
   * - ``coef_write_value``
     - out
     - 16
     - new upper 16 bits of the accumulator
   * - ``block_count``
     - in
     - 8
     - finished blocks of the estimator, lower 8 bits
   * - ``block_power``, ``block_shift``
     - in
     - 6 each
     - power and skew shift of the last block
   * - ``block_low_power``, ``block_busy``
     - in
     - 1 each
     - estimator status bits
   * - ``aligned``
     - in
     - 1
     - alignment state of the deskew
   * - ``overflow_sticky``, ``underflow_sticky``
     - in
     - 4 each
     - sticky lane status from the deskew
   * - ``lane_in_reset``
     - in
     - 4
     - lanes in reset
   * - ``align_retry_sticky``
     - in
     - 1
     - sticky alignment retry from the deskew
   * - ``status_clear``
     - out
     - 1
     - clears the deskew's sticky bits at the end of the cycle

The requests between the handler and the store:

.. list-table::
   :header-rows: 1
   :widths: 26 14 8 52

   * - Signal
     - From
     - Width
     - Function
   * - ``swap_request``, ``tap_write``, ``tap_read``, ``live_read``,
       ``saved_read``
     - handler
     - 1 each
     - request strobes, one cycle, at most one at a time
   * - ``request_slot``
     - handler
     - 3
     - new slot, slot of a saved read, or zone in bits ``[1:0]``
   * - ``request_index``
     - handler
     - 5
     - coefficient index, or tap number in bits ``[3:0]``
   * - ``request_value``
     - handler
     - 16
     - tap value
   * - ``store_busy``
     - store
     - 1
     - a request is in progress, from the cycle after its strobe
   * - ``store_data``
     - store
     - 24
     - read data, valid when ``store_busy`` is 0 after a read
   * - ``active_slot``
     - store
     - 3
     - ``{gain state, zone}`` of the set in use
   * - ``saved_valid``
     - store
     - 8
     - valid bit of each slot

The store's ports to the estimator and the correction:

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Width
     - Function
   * - ``acc_value``
     - in
     - 672
     - live accumulators, accumulator k in ``[24k+23:24k]``
   * - ``swap_hold``
     - out
     - 1
     - level, stops updates and abandons the capture and pass
   * - ``acc_load``
     - out
     - 1
     - one cycle, load every accumulator
   * - ``acc_load_value``
     - out
     - 672
     - the new set, laid out as ``acc_value``
   * - ``taps_live``
     - out
     - 16 K
     - active zone's taps, h_k in ``[16k-1:16k-16]``
   * - ``taps_changed``
     - out
     - 1
     - one cycle, a written tap of the active zone reaches ``taps_live``
