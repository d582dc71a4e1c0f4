Output clipped flag
-------------------

Release 1.4.1 is release 1.4 with one more status bit. Bit 14 of the status
word becomes *output clipped*, a sticky bit that the receiver's gain control
reads to back off the analog gain when the corrected output saturates. The fix
is made on release 1.4's routed top with its spare cells, in the metal and
via layers alone, so every base layer, cell, pin, port, macro, lane partition,
clock, scan chain and latency is release 1.4's.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off configuration
     - Start
     - Locked limits
   * - Top
     - ``signoff/kolding_cal_4800_eco.toml``
     - release 1.4's routed top, as make rebuilds it
     - ``signoff/kolding_cal_4800_spare.limits.toml``, the same limits
   * - Lane partition
     - ``signoff/lane_receiver_4800.toml`` (reused unchanged)
     -
     - ``signoff/lane_receiver_4800.limits.toml``

The RTL, model, testbench and interface specification of the fix are one
patch, ``eco/release_1_4_1/output_clipped.patch``. ``make clip-tree`` copies
release 1.4's sources with the documents into ``build/clip/tree``, applies
release 1.3's patches and then that one, and writes the copy's test cases.
The sources of every earlier release stay as they are. The round's script and
settings are in ``clip/``.

Function
~~~~~~~~

The interface specification of the patched copy gives the bit in full. In
short, a sample sets it when the final saturation of its channel limits it, in
either direction, in a valid output cycle whose differentiator window and
polynomial lag hold no sample of an invalid cycle. With 5 taps, channels 0
and 1 need their own cycle and the one before valid, and channels 2 and 3 the
one after as well. A clipped sample that appears on ``out_data`` after core
edge N sets the bit at edge N + 1. A read status clears it at the edge that
samples the status, as it clears the deskew's sticky bits, and a clip at that
edge wins. A core reset clears it with every register between the detect and
the bit. A lane reset leaves it alone. Bit 15 stays 0.

.. list-table::
   :header-rows: 1

   * - Register
     - Loads at
     - Next state
   * - ``u_correction.g_channel[c].clip_detect``
     - edge E, with ``corrected``
     - reset ? 0 : window valid and the channel's sample limited
   * - ``u_correction.output_clip``
     - E + 1, with ``out_data``
     - reset ? 0 : any ``clip_detect``
   * - ``u_packet_handler.output_clipped``
     - E + 2
     - reset ? 0 : (``output_clipped`` and not ``status_clear``) or
       ``output_clip``
   * - ``u_packet_handler.response_data[14]``
     - the status sample
     - ``output_clipped`` in state ``STATUS``, as release 1.4 otherwise

Every register of the fix is a spare scan flip-flop, which has no reset pin.
Each takes the synchronous core reset through a gate on its data input, as the
synthesized RTL does, so a clip taken before a core reset never survives it.
The new term of ``response_data[14]`` enters as ``reset and STATUS and
output_clipped``, ORed with release 1.4's data, which is 0 in reset, so
``cfg_out_data`` is 0 from the first edge of a core reset even when a read
status is under way.

Tap points
~~~~~~~~~~

Synthesis merged the final saturation into the data logic of ``corrected`` and
kept no name for it. No net of a channel's output-register cone equals the
channel's clip or either saturation alone. Every channel's cone holds two nets of the output
valid (``valid_delay[6]``) and a saturation: ``valid and sat_high`` and
``valid and not sat_low``. Since the detect's window includes
``valid_delay[6]``, the two give the detect with one AND-OR-invert gate. The
six upper bits of the final sum are the other choice, about eleven gates a
channel.

``scripts/clip_taps.py`` finds the nets by simulating release 1.4's final
netlist on 4,096 patterns biased to the limits, after checking that the
simulated data of all 64 ``corrected`` flip-flops equals the RTL's saturation.
It proves each net it keeps equal to its function of the register values, by
SAT on the cone from the registers to the net, and fails on a net that is not
proved or a proof that does not end. ``clip/taps.txt`` is its table, and
``make clip-taps`` proves that table again before every round.

.. list-table::
   :header-rows: 1

   * - Cone input
     - Function (register values)
     - Nets (channel 0 to 3)
   * - ``valid_high_n``
     - not (``valid_delay[6]`` and sat_high)
     - ``_063502_``, ``_075543_``, ``_056085_``, ``_070513_``
   * - ``valid_above_low``
     - ``valid_delay[6]`` and not sat_low
     - ``_063505_``, ``_075539_``, ``_056089_``, ``_078936_``
   * - ``status_cycle_n``
     - not (state = ``STATUS``)
     - ``_013841_``
   * - ``reset_n``
     - ``core_rst_sync_n``
     - ``_013607_``, ``net2882``, ``net4135`` (the gate takes the nearest)

The valid bits ``valid_delay[5]`` to ``[7]``, ``status_clear`` and the fix's own
flip-flops are read at their QN outputs.

Cones and spares
~~~~~~~~~~~~~~~~

``clip/cones.v`` states the changed cones on those inputs, and synthesis maps
them onto the spare cells' LVT types alone (``make build/clip/cones_mapped.v``).
The taps arrive late in the cycle, so each channel's detect is one AOI22 with
the channel's window enable on both pins of its second pair, instantiated as
such, and the enables are formed from the valid bits and the reset off the
saturation path.

.. list-table::
   :header-rows: 1

   * - Part
     - Gates
     - Flip-flops
   * - Window enables (channels 0 and 1, channels 2 and 3)
     - 2 NOR2, 1 NAND2, 1 inverter
     -
   * - Detects
     - 4 AOI22
     - 4
   * - Channel combine, reset inverter
     - 2 NAND2, 2 NOR2, 1 inverter
     - 1
   * - Sticky bit
     - 1 NAND2, 1 OAI22, 2 inverters
     - 1
   * - Response bit 14
     - 2 NOR2, 1 inverter
     -
   * - In all
     - 20
     - 6

The round takes the spare flop nearest to each register's anchors: each
detect beside its channel's taps, the combined clip at the detects' centre,
and the sticky bit beside ``response_data[14]``. Gates on a saturation path
go first, to the nearest spare of their function among their taps and their
flop alone, and take an SLVT spare of the same function where one lies at most
6 um farther. Every other gate goes to the nearest free spare of its function
to the centre of what it connects to. The fix takes 34 spares from 17
clusters: 6 flops, 20 gates and 8 buffers as repeaters. 147 clusters stay
complete.

Repeaters
~~~~~~~~~

A BUFx2 LVT spare at SS drives with about 2.6 kOhm after 17 ps and loads its
driver with 0.52 fF. The kit's average signal wire has 32 Ohm and 0.173 fF a
micron. A stage of length L then takes about
17 + 2.6 (0.173 L + 0.52) + 0.032 L (0.087 L + 0.52) ps, whose cost a micron
is least at about 80 um and within 6% of that from 50 to 120 um. The round
uses a pitch of 50 um, which keeps each stage's slew small at OCV and leaves
room to take the nearest spare buffer to each point. A load farther than the
pitch from its driver, in x plus y, moves to a chain of spare buffers on the
straight path to the far loads' centre, one pitch apart. The longest such
connection, from the combined clip at the output stage to the sticky bit's
gates, is 130 um and takes two buffers.

Rerouted nets
~~~~~~~~~~~~~

The round changes the pins of 73 nets: 28 new nets of the cones and
repeaters, 23 tie nets of the 17 clusters that it uses, the QN nets of the 6
spare flops, and 16 nets of release 1.4 that gain a load or lose one (the 8
saturation taps, 2 reset copies, the status tap, the QN nets of
``valid_delay[5]`` to ``[7]`` and ``status_clear``, and ``response_data[14]``'s
old data net). It removes those nets' wires and routes them alone. The router
may also move neighbours, so the round and the configuration bound
``nets_rerouted`` at 150, about twice the nets that the fix changes.

The round
~~~~~~~~~

``clip/round.tcl`` (``make clip-round``) reads release 1.4's ``final.odb``,
maps the cones onto free spares as above, clears dont_touch on the used spares
alone (and on a used cluster's tie net only while a pin leaves it), takes
their inputs off the ties, connects them, removes the wires of every net whose
pins changed, routes those nets by incremental global routing and detailed
routing, and writes ``build/clip/final.*``. It runs no repair, legalization,
placement or refill. It then compares every cell's master and place with the
start, counts the rerouted nets, reads the router's violations, extracts the
wires and times the paths through the fix and the final-sum stage with the
taps' load, and fails on any cell change, router violation or negative slack
through the fix. The list of used spares (``clip/used_spares.txt``, written by
the round and committed) is what the spare inventory reads.

Verification
~~~~~~~~~~~~

The testbench's reference marks each output cycle that it checks as clipped
when the final sum of a channel passes a limit and the channel's window is
valid, and as unknown when it cannot predict the cycle (before alignment or a
reference lock). A read status sampled at edge S must return bit 14 set if a
clipped cycle was seen after the last clear and before S, and clear if none
was and no unknown one was; a core reset moves the clear to its first edge.
Every run compares the bit in each read status that it can decide, and bit
15 at 0.

The clip run (``+test=clip``) builds its own streams and coefficients and
places each read status at a planned edge:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Case
     - What it checks
   * - a
     - a final sum of 32,768 and of -32,769 on each channel, read one edge
       before and at the edge at which it sets the bit, and the next read
   * - b
     - samples at exactly 32,767 and -32,768 on every channel, and a gain
       stage saturated over a whole stream period, leave the bit clear
   * - c
     - a clip at the clearing edge of a read status with the bit set keeps it
       set for the next read
   * - d
     - restarts of every lane and of lane 0 with a slow signal near 30,400 and
       skew coefficients of -8,000 and +8,000, and a restart with opposite
       square terms on a sample and its lag: the first valid cycles pass the
       limit and the bit stays clear; a steady-state clip sets it
   * - e
     - a core reset in the cycle before a read status samples, with the bit
       set, at a random phase and one step before the edge: ``cfg_out_data``
       is 0 from the first reset edge
   * - f
     - a clip that reaches the sticky bit at the edge before a one-edge core
       reset and at its first three edges, in functional and test mode, with
       a read status taken in the first cycle of ready: the bit reads 0
   * - g
     - lane resets after a clip, read in the reset and after it: the bit stays
       set

``tests/clip/mutants.py`` (``make clip-bench-mutants``) holds the clip run to
release 1.4's RTL, which must fail the run and each case alone, and to 16
mutants of the fix, each of which must fail it.
