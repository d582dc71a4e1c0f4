Kolding-CAL interface
=====================

Kolding-CAL takes four lanes of 12-bit samples on their own 500 MHz clocks and
returns four corrected 16-bit samples per 1.0 GHz core cycle. You control it
through a 32-bit command port and read its responses from a 32-bit response
port, both on ``core_clk``.

Top-level ports
---------------

Input and output delays are measured against ``core_clk`` at the block's
registers, except the lane inputs, which are measured against ``lane_clkN`` at
its pin.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Timing and function
   * - ``core_clk``
     - in
     - 1
     - 1.0 GHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``lane_clk0`` to ``lane_clk3``
     - in
     - 1 each
     - 500 MHz lane clocks, asynchronous to ``core_clk`` and to each other
   * - ``lane_rst_n0`` to ``lane_rst_n3``
     - in
     - 1 each
     - lane resets, asynchronous, active low
   * - ``lane_data0`` to ``lane_data3``
     - in
     - 24 each
     - ``[11:0]`` earlier sample, ``[23:12]`` later sample, two's complement,
       changing 0.2 ns to 0.9 ns after ``lane_clkN`` rises
   * - ``lane_marker0`` to ``lane_marker3``
     - in
     - 1 each
     - frame marker of the entry, timed as ``lane_dataN``
   * - ``cfg_in_valid``
     - in
     - 1
     - command word valid, 500 ps input delay
   * - ``cfg_in_data``
     - in
     - 32
     - command word, 500 ps input delay
   * - ``cfg_in_ready``
     - out
     - 1
     - command port ready, 500 ps output delay
   * - ``cfg_out_valid``
     - out
     - 1
     - response word valid, 500 ps output delay
   * - ``cfg_out_data``
     - out
     - 32
     - response word, 500 ps output delay
   * - ``cfg_out_ready``
     - in
     - 1
     - response taken, 500 ps input delay
   * - ``out_data``
     - out
     - 64
     - corrected samples, ``[15:0]`` channel 0 (earliest) to ``[63:48]``
       channel 3, two's complement, 450 ps output delay
   * - ``out_valid``
     - out
     - 1
     - ``out_data`` carries four samples, 450 ps output delay
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, static in each mode
   * - ``test_mode``
     - in
     - 1
     - test mode, static in each mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs, ``shift`` mode only
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, ``shift`` mode only

There is no back-pressure on ``out_data``. A transfer on ``cfg_in`` takes
place at a rising edge of ``core_clk`` at which ``cfg_in_valid`` and
``cfg_in_ready`` are both 1, and a transfer on ``cfg_out`` at an edge at which
``cfg_out_valid`` and ``cfg_out_ready`` are both 1.

Lane partition ports
--------------------

.. include:: interface/lane_receiver.rst

Command protocol
----------------

The block handles one command at a time. It accepts a command word, executes
it, and places exactly one response word on ``cfg_out``. The response stays on
``cfg_out_data`` with ``cfg_out_valid`` at 1 until you take it with
``cfg_out_ready``. Responses therefore leave in the order of the commands.
While ``cfg_out_valid`` is 0, ``cfg_out_data`` is free, except after a core
reset (see `Resets at the ports`_).

``cfg_in_ready`` is 0 in these cases:

* from the cycle after a command is accepted until the cycle after its
  response is taken, which covers a response that waits and a zone or gain
  state change in progress;
* while the core is in reset (see `Resets at the ports`_).

The earliest next command is accepted in the cycle after the response is
taken. ``cfg_out_ready`` may be held at 1 permanently.

Command word
~~~~~~~~~~~~

The opcode is in ``[31:28]``. The other fields depend on the opcode and are
given below. Bits that a command does not use are ignored, and you should
write them as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Opcode
     - Command
     - Fields
   * - 0x1
     - write step shifts
     - ``[4:0]`` offset, ``[9:5]`` gain, ``[14:10]`` skew, ``[19:15]``
       polynomial
   * - 0x2
     - read step shifts
     - none
   * - 0x3
     - set freeze
     - ``[0]`` freeze (1 stops the estimator's updates, 0 lets them run)
   * - 0x4
     - set zone and gain state
     - ``[25:24]`` zone, ``[26]`` gain state
   * - 0x5
     - read state
     - none
   * - 0x6
     - read status
     - none (clears the sticky bits that it returns)
   * - 0x7
     - read live coefficient
     - ``[20:16]`` coefficient index
   * - 0x8
     - write live coefficient
     - ``[20:16]`` coefficient index, ``[15:0]`` value
   * - 0x9
     - read saved coefficient
     - ``[26:24]`` slot, ``[20:16]`` coefficient index
   * - 0xA
     - write tap
     - ``[25:24]`` zone, ``[19:16]`` tap number k, ``[15:0]`` value
   * - 0xB
     - read tap
     - ``[25:24]`` zone, ``[19:16]`` tap number k
   * - 0xC
     - read estimator status
     - none

Opcodes 0x0 and 0xD to 0xF are not assigned.

Response word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Content
   * - ``[31:28]``
     - opcode of the command that the response answers
   * - ``[27]``
     - error, 1 when the command was refused
   * - ``[26:24]``
     - 0
   * - ``[23:0]``
     - data, as listed per command below, 0 in an error response

A command is refused, and has no effect at all, when:

* its opcode is not assigned;
* its coefficient index is 28 or more (opcodes 0x7, 0x8 and 0x9);
* its tap number is 0 or greater than K (opcodes 0xA and 0xB).

The data field of each command is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Data ``[23:0]``
   * - write step shifts
     - the step shifts after the write, in the layout of the command
   * - read step shifts
     - the step shifts, in the layout of the write command
   * - set freeze
     - the state word after the command
   * - set zone and gain state
     - the state word after the change, returned once the change has ended
   * - read state
     - the state word
   * - read status
     - the status word
   * - read live coefficient
     - the 24-bit accumulator
   * - write live coefficient
     - the written accumulator value, ``{value, 8'h00}``
   * - read saved coefficient
     - the 24-bit accumulator value saved in the slot
   * - write tap
     - ``{8'h00, value}``
   * - read tap
     - ``{8'h00, value}`` of the tap register
   * - read estimator status
     - the estimator word

Response timing
~~~~~~~~~~~~~~~

Let edge A be the rising edge of ``core_clk`` at which a command is accepted.
Its response is on ``cfg_out`` from edge A + N on, with N given in the table.
Values that a command reads are sampled at the edge listed, and values that it
writes take effect at that edge.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Command
     - N
     - Sampled or written at
   * - refused command, write or read step shifts, set freeze, read state,
       write live coefficient, read estimator status, set zone and gain state
       to the active slot
     - 1
     - A + 1, except a coefficient write, which reaches the accumulator at
       A + 2
   * - read status
     - 2
     - A + 2
   * - read tap, write tap to a zone that is not active, read saved
       coefficient of an invalid slot
     - 2
     - A + 1
   * - read live coefficient
     - 3
     - A + 1
   * - read saved coefficient of a valid slot
     - 5
     -
   * - write tap to the active zone
     - 18 (20 at 11 taps)
     - A + 1
   * - change of slot to an invalid slot
     - 36 (38 at 11 taps)
     -
   * - change of slot to a valid slot
     - 52 (54 at 11 taps)
     -

With ``cfg_out_ready`` held at 1, the response is taken at edge A + N + 1 and
the next command can be accepted at edge A + N + 2.

Registers
---------

Step shifts
~~~~~~~~~~~

The four step shifts set the base step size of the estimator's updates, one
for each kind of coefficient. Their use, and the values at which each loop is
stable, are specified with the estimator in the plan.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Reset value
   * - offset
     - ``[4:0]``
     - 8
   * - gain
     - ``[9:5]``
     - 8
   * - skew
     - ``[14:10]``
     - 8
   * - polynomial
     - ``[19:15]``
     - 8

The reset value of the whole field is 0x42108.

State word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset value
   * - ``[1:0]``
     - zone, 0 to 3 for Nyquist zones 1 to 4
     - 0
   * - ``[2]``
     - gain state
     - 0
   * - ``[3]``
     - freeze
     - 0
   * - ``[7:4]``
     - 0
     - 0
   * - ``[15:8]``
     - saved-set valid bits, bit ``8 + s`` for slot s
     - 0
   * - ``[23:16]``
     - 0
     - 0

The active slot is ``{gain state, zone}``, so ``[2:0]`` of the state word is
the slot number (0 to 7).

Status word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Kind
   * - ``[0]``
     - aligned
     - live
   * - ``[4:1]``
     - overflow of lanes 0 to 3 (lane 0 in bit 1)
     - sticky
   * - ``[8:5]``
     - underflow of lanes 0 to 3 (lane 0 in bit 5)
     - sticky
   * - ``[12:9]``
     - lane in reset, lanes 0 to 3 (lane 0 in bit 9)
     - live
   * - ``[13]``
     - alignment retry (the alignment window expired)
     - sticky
   * - ``[15:14]``
     - 0
     -
   * - ``[23:16]``
     - estimator block count, modulo 256
     - live

The meaning of each deskew bit is given with the deskew in the plan. The block
count is the number of estimator blocks finished since the core reset, modulo
256.

A read status command clears every sticky bit that it returns as 1. The status
is sampled at one clock edge, and the sticky bits are cleared at that same
edge. An event that sets a sticky bit at that edge takes precedence over the
clear, so the bit stays set and the next read status returns it. No event is
lost between two reads.

Estimator word
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[5:0]``
     - power B of the last finished block
   * - ``[11:6]``
     - skew shift of the last finished block
   * - ``[12]``
     - the last finished block was below the minimum power
   * - ``[13]``
     - a capture or an estimator pass is in progress
   * - ``[23:14]``
     - 0

Every field is live and 0 after a core reset. The fields are defined with the
estimator in the plan.

Coefficients
~~~~~~~~~~~~

The correction uses 28 coefficients, seven per channel. Each lives in a 24-bit
accumulator of the estimator, and the correction reads its upper 16 bits
(``[23:8]``). The coefficient index is ``7 * channel + k``.

.. list-table::
   :header-rows: 1

   * - k
     - Coefficient
     - Format of ``[23:8]``
     - Reset value of the accumulator
   * - 0
     - offset
     - signed, output LSB
     - 0x000000
   * - 1
     - gain
     - signed Q2.14
     - 0x400000 (1.0)
   * - 2
     - skew t
     - signed Q1.15 of the sample period
     - 0x000000
   * - 3
     - c2, lag 0
     - signed Q1.15
     - 0x000000
   * - 4
     - c3, lag 0
     - signed Q1.15
     - 0x000000
   * - 5
     - c2', lag 1
     - signed Q1.15
     - 0x000000
   * - 6
     - c3', lag 1
     - signed Q1.15
     - 0x000000

A read live coefficient command returns all 24 bits of the accumulator. A write
live coefficient command loads ``{value, 8'h00}``, so the lower 8 bits are
cleared.

Saved coefficient sets
~~~~~~~~~~~~~~~~~~~~~~

There is one saved set per slot, eight in all, one for each combination of
Nyquist zone and gain state. A slot is valid once a set has been saved into it,
and every slot is invalid after a core reset. A read saved coefficient command
returns the value held in the slot for that coefficient index. When the slot
is invalid it returns the value that a change to that slot would load, which is
the reset value of the accumulator. The saved copy of the active slot is the
set as it was when that slot was last left. It does not follow the live
accumulators.

Differentiator taps
~~~~~~~~~~~~~~~~~~~

The skew branch uses an antisymmetric differentiator with
``DIFFERENTIATOR_TAPS`` taps (odd, 5 to 11), described by K = (taps - 1) / 2
coefficients h_1 to h_K (signed 16 bits, Q4.12). Each of the four zones has its
own K tap registers, and the correction uses the active zone's set. A write tap
command writes tap k of the given zone. A read tap command returns the register
of the given zone, whether that zone is active or not.

The reset values are the least-squares fits of each zone's derivative over 0.15
pi to 0.85 pi, listed as h_1 to h_K:

.. list-table::
   :header-rows: 1

   * - Taps
     - Zone 0
     - Zone 1
     - Zone 2
     - Zone 3
   * - 5
     - 3814, -1612
     - -11442, -1612
     - 19070, -1612
     - -26698, -1612
   * - 7
     - 3908, -1612, 860
     - -11724, -1612, -2581
     - 19539, -1612, 4302
     - -27355, -1612, -6023
   * - 9
     - 3908, -1742, 860, -499
     - -11724, -1742, -2581, -499
     - 19539, -1742, 4302, -499
     - -27355, -1742, -6023, -499
   * - 11
     - 3959, -1742, 992, -499, 303
     - -11878, -1742, -2975, -499, -908
     - 19796, -1742, 4959, -499, 1513
     - -27715, -1742, -6942, -499, -2118

Zone and gain state
-------------------

A set zone and gain state command whose slot differs from the active slot
starts a change of slot. The change runs in this order:

#. The estimator's updates are held, and its capture and update pass in
   progress are abandoned.
#. The live set of 28 accumulators is saved into the old slot, which becomes
   valid.
#. The new slot's set is loaded into the accumulators, or the reset values
   when the new slot is invalid. In the same cycle the correction switches to
   the new zone's taps.
#. The hold stays on until every output sample is corrected entirely by the
   new set and taps. The estimator's next capture starts only after that.

The response comes after the last step, so a state word that shows the new
slot means that the output is already corrected by the new set. A command
whose slot equals the active slot changes nothing, abandons nothing, and is
answered at once with the state word.

Where requests meet
-------------------

Several requests can reach the same accumulator, register or memory. The
outcome in each case is:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - live coefficient write and an estimator update of the same accumulator
       in the same cycle
     - The write takes effect and the update is dropped.
   * - live coefficient read and an estimator update in the same cycle
     - The read returns the value before the update.
   * - live coefficient write during a capture or an update pass
     - The capture is abandoned, and the next starts after 32 qualifying
       cycles. The pass continues, so a block captured before the write
       still adds its step to the written value. Set freeze first if that
       matters.
   * - zone or gain state change against a capture or an update pass
     - The change abandons both. The next capture starts once the output is
       corrected entirely by the new set.
   * - freeze across a change of slot
     - Freeze and the change's own hold are separate. The change loads the new
       set while frozen, and its end does not clear freeze.
   * - tap write to the active zone during a capture or an update pass
     - Both are abandoned as for a change of slot. The response comes once the
       output is corrected entirely with the new tap.
   * - tap write to another zone
     - Only the register changes, and nothing is abandoned. The tap is used
       once its zone becomes active.
   * - read status and a new event on a sticky bit at the same edge
     - The event wins and the bit stays set.
   * - change to the active slot
     - No effect, as described in `Zone and gain state`_.
   * - change requested while one runs, or any other command during a change
     - Not possible, because ``cfg_in_ready`` stays 0 until the change has
       ended and its response has been taken.
   * - read saved coefficient during a change
     - Not possible for the same reason. The read waits for ``cfg_in_ready``.

Because the block handles one command at a time, two commands never meet.

Resets at the ports
-------------------

No port accepts a transfer while the logic behind it is in reset, and this
holds in functional mode and in test mode alike. ``cfg_in_ready``,
``cfg_out_valid`` and ``out_valid`` fall as soon as ``core_rst_n`` falls,
without waiting for a clock edge, and stay 0 while the core is in reset. A
command word offered while ``cfg_in_ready`` is 0 is not accepted, so a command
offered at the first edge of a core reset is refused at the port and is never
lost inside the block.

The three ports are gated by an asynchronously asserted core reset. In
functional mode it is the output of the core reset synchronizer. In test mode
(``test_mode`` = 1) the synchronizer's clear is held off so that scan controls
the domain, and the gates take ``core_rst_n`` itself. ``out_data`` is not
gated. It may carry samples in flight up to the second edge of the reset, and
is 0 after it.

A core reset alone returns every register of this document to its reset value,
invalidates every saved set, returns the accumulators and taps to their reset
values and drops a response that has not been taken. A command that was being
executed is lost without a response, including a change of slot.
``cfg_out_data`` is 0 from the first edge of the reset until a command is
accepted. Alignment starts again by itself after the reset. The lanes keep
writing their buffers.

After ``core_rst_n`` rises, ``cfg_in_ready`` rises in the cycle in which every
unit behind the command port is out of reset, which is the cycle after the
third rising edge of ``core_clk`` that samples ``core_rst_n`` high. In test
mode the pin resets the domain directly, and ``cfg_in_ready`` rises in the
cycle after the first such edge. A command offered in that first cycle is
accepted.

In functional mode the reset pins are asynchronous inputs. A change of
``core_rst_n``, or a fall of ``lane_rst_nN``, that meets a rising edge of
``core_clk`` inside that edge's setup and hold window may be taken at that
edge or at the next one, and the edge counts of this section and of the lane
section then start from either of the two. In a zero-delay simulation the
window is the instant of the edge itself. In test mode the pins reach the
registers' synchronous resets directly and are timed like any synchronous
input, so each must change away from the edges of the clock of its domain.

A lane reset alone has no effect on ``cfg_in``, ``cfg_out`` or any register of
this document. The status word shows the lane in reset and the loss of
alignment, and alignment starts again once the lane is out of reset.

In test mode the core does not see a lane reset, so neither the status word
nor the alignment follows it. The lane still stops its writes and restarts its
write pointer, so it can underflow or deliver entries of another frame. Reset
the lanes in functional mode.

Memory ports
------------

The estimator keeps the filtered error of the block it processes in its own
SRAM macro, ``fakeram7_256x32`` (256 words of 32 bits, four error bytes a
word). The macro's pins are not ports of the top, but the estimator must drive
them by the rule below, and the testbench's model of the macro checks it.

.. list-table::
   :header-rows: 1

   * - Pass of a block
     - Access to the filtered-error memory
   * - first pass
     - writes words 255 down to 0, one word every fourth cycle
   * - second pass
     - reads words 0 to 243, one every fourth cycle, and never writes
   * - idle, between blocks and in reset
     - none

Every write therefore goes to word 255 or to the word below the previous
write. A block that a change of slot, a tap write to the active zone or a core
reset abandons leaves a shorter run of writes, and the next block starts again
at word 255. Before the first core reset has acted, the estimator's registers
hold their power-up values, so the first two writes after power-up may go to
any word. The write enable and address registers give one, and the block
counter can start a run of writes in the middle of a block, which then follows
the rule.
