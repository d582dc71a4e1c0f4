Lanes and deskew
----------------

Each lane enters the block through its own lane partition (``lane_receiver``),
which captures the lane's samples on ``lane_clkN``, stores them in an elastic
buffer of eight entries and delivers them to the core domain through a read
register. The deskew (``lane_deskew``) in the top aligns the four lanes on the
frame marker, then reads every lane at the same ``core_clk`` edge, once every
second core cycle. It splits each entry into its two samples and hands the
correction pipeline four samples per core cycle in interleave order.

Lane partition
~~~~~~~~~~~~~~

At every rising edge of ``lane_clk`` the capture register takes
``lane_data`` and ``lane_marker`` from the pins. At the next rising edge the
captured word is written into the buffer entry that the write pointer selects,
and the write pointer advances. A buffer entry holds 25 bits:
``{marker, later[11:0], earlier[11:0]}``, where ``earlier`` is
``lane_data[11:0]`` and ``later`` is ``lane_data[23:12]``. The writes never
stop while the lane is out of reset, whatever the core domain does.

Both pointers are 4 bits wide (three address bits and a wrap bit), count in
binary and are kept as Gray registers for the crossing. The write pointer
crosses to the core through a two-flop synchronizer, and the read pointer
crosses to the lane domain through another. Only the read register takes data
out of the buffer, and it does so only for an entry that the synchronized write
pointer shows as written. In this section the write edge of an entry is the
``lane_clk`` edge that writes it, the read edge is the ``core_clk`` edge that
loads it into the read register, and the lag of the entry is the read edge
less the write edge.

The core side of a lane is in one of four states, which the deskew controls:

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - What the lane does at each core edge
   * - flush
     - at every edge at which ``align_flush`` is 1
     - loads the read pointer from the synchronized write pointer, which
       empties the buffer as the core sees it, and clears ``lane_hold``
   * - search
     - at the first edge after a flush
     - discards the head entry (the entry at the read pointer) by advancing
       the read pointer if it is written and its marker is 0, and enters
       hold if it is written and its marker is 1
   * - hold
     - from search, when the head entry is a marker entry
     - holds the read pointer with ``lane_hold`` at 1, and at an edge at
       which ``align_release`` is 1 loads the marker entry into the read
       register and enters read
   * - read
     - at the release edge
     - at every second edge from the release edge, loads the head entry into
       the read register if it is written, or else pulses ``underflow``

``align_flush`` takes precedence over every other input. ``align_release`` has
no effect outside hold. ``read_valid`` is 1 in the cycle after each load of the
read register, and the read register holds its value between loads. In search
the lane can discard one entry in every core cycle, twice the write rate, so
its read pointer reaches each entry by the cycle in which the synchronized
write pointer first shows it.

A write overtakes when it goes to an entry whose read the lane has not yet
seen, that is when the write pointer less the synchronized read pointer is 8
or more before the write. The lane keeps an overtake flag, which such a write
sets while the lane's synchronized copy of ``aligned`` is 1, and which is
cleared at every lane edge at which that copy is 0. The flag reaches the core
through a two-flop synchronizer as ``overflow``, a level. The lane judges
against a read pointer that its synchronizer delays, so the flag rises at a lag
of 12 ns, while an entry is overwritten unread only at a lag of 16 ns.

Buffer timing budget
~~~~~~~~~~~~~~~~~~~~

The budget below counts ideal clock edges. Every synchronizer stage that goes
metastable can resolve one cycle of its own clock late, and each rule states
what such a late resolution changes.

.. list-table::
   :header-rows: 1

   * - Step
     - Rule
     - Late resolution
   * - Write to earliest read
     - An entry can be read at a read edge E only if its write edge comes
       more than 2 ns before E (first synchronizer stage at the first core
       edge after the write, second stage one cycle later, read register one
       cycle after that). A scheduled read at a lag of 2 ns or less is an
       underflow.
     - 3 ns
   * - Read to slot reuse
     - A write sees a read if the first lane edge after the read edge comes
       at least 4 ns before the write. A write of entry n is therefore
       flagged as an overtake if the read of entry n - 8 came 4 ns or less
       before it, which is a lag of 12 ns or more.
     - 10 ns
   * - Hold
     - ``lane_hold`` rises at the second core edge after the first core edge
       that follows the marker entry's write edge, so 2 ns to 3 ns after the
       write edge.
     - one core cycle later
   * - Release round trip
     - The deskew samples the last ``lane_hold`` at the next edge and sets its
       release register, a register beside each lane carries the release one
       edge later, and the lanes load their read registers at the edge after
       that. The read edge of the marker entries (edge 0) is therefore the
       third core edge after the last ``lane_hold`` rises.
     - none
   * - Lag of the last lane
     - 5 ns to 6 ns at edge 0 (more than 5, at most 6)
     - 1 ns more if its hold was late
   * - Lag of another lane
     - the last lane's lag plus that lane's marker skew to the last lane
     -

A lane therefore reads without flags for as long as every lag stays above
2 ns and below 12 ns (3 ns and 10 ns when a synchronizer resolves late). The
release delay of three core cycles leaves the last lane a margin of at least
3 ns against empty, and at least 2 ns if a later write pointer update
resolves late while the marker's did not.

Skew tolerance, window and marker period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The marker skew is the time from the write edge of the first lane's marker
entry to that of the last lane's, which is the time between the ``lane_clkN``
edges that launch the four marker entries at the pins. The tolerance is one
entry, 2 ns. Within it, the first lane's lag at edge 0 is at most 8 ns, which
leaves at least 4 ns against an overtake (at least 1 ns if both the marker's
and the read pointer's synchronizers resolve late). So with the skew within the
tolerance, a lane whose phase drifts by less than 3 ns after release, in
either direction, raises no flag.

The alignment window is three core cycles. The deskew releases the lanes if
the last ``lane_hold`` rises no more than three core edges after the first one.
Otherwise the state machine enters flush at the fourth edge after the first
``lane_hold`` rose and sets the sticky ``align_retry`` status at that edge. The
lanes flush at the next edge, and the search starts again. Without a late synchronizer, the last hold comes at most 3 core cycles
after the first at a skew of 3 ns or less, and at least 4 cycles after it at a
skew of 4 ns or more. So a skew within the tolerance is always released, and a
skew of one entry beyond it is always refused with ``align_retry``. A late
resolution moves either limit by one core cycle. A skew between 3 ns and 4 ns
may be released, at a first lane lag of less than 10 ns, which is safe.

The marker period must be at least 5 entries (10 ns) on every lane:

* At 4 entries or more, lanes that hold on different frames are at least
  6 ns apart at their write edges, so the window always refuses them. This is
  the bound of twice the tolerance plus one entry.
* At 5 entries or more, the search that follows a time-out flushes after every
  marker entry of the frame that caused it and before any marker entry of the
  next frame becomes visible, so it holds every lane on the same frame.

A search that starts while the marker entries of one frame are still arriving
can therefore end once with ``align_retry``, and the next search aligns.

Alignment state machine
~~~~~~~~~~~~~~~~~~~~~~~

The deskew runs one state machine for all four lanes. It starts in flush after
every core reset and returns to flush after every loss of alignment or
time-out, so the search never waits for a command.

.. list-table::
   :header-rows: 1

   * - State
     - Outputs
     - Next state
   * - flush
     - ``align_flush`` 1, ``aligned`` 0
     - search at the next edge, unless a lane shows ``lane_in_reset`` or
       ``overflow``, in which case flush again
   * - search
     - ``align_flush`` 0, ``aligned`` 0
     - release and aligned if all four ``lane_hold`` are 1, window if any is
       1, flush on ``lane_in_reset`` or ``overflow``
   * - window
     - ``align_flush`` 0, ``aligned`` 0
     - release and aligned if all four ``lane_hold`` are 1, flush with
       ``align_retry`` at the third edge in window without them, flush on
       ``lane_in_reset`` or ``overflow``
   * - aligned
     - ``aligned`` 1
     - flush on ``overflow``, ``underflow`` or ``lane_in_reset`` of any lane

The transition to aligned sets a one-cycle release pulse, which the deskew
copies into one register per lane (``align_release[N]``). These four registers
are meant to be placed beside their lanes, and synthesis must keep them apart.

Overflow and underflow are judged only in aligned. There a lane's ``overflow``
or ``underflow`` sets its sticky status bit and ends alignment at the same edge.
Outside aligned they set no status bit, but an ``overflow`` still keeps the
state machine in flush, because the flag of the previous alignment can take
about 10 ns to clear after ``aligned`` falls. ``lane_in_reset`` ends alignment
and keeps the state machine in flush in every state, and has no sticky bit.

Select and split
~~~~~~~~~~~~~~~~

The deskew copies each lane's read register into a transport register at
every core edge (edge 1), together with that lane's ``read_valid``. At the next
edge (edge 2) it loads the four earlier samples into ``deskew_sample`` and at
the edge after that (edge 3) the four later samples from the same transport
registers. Channel i is lane i, in ``deskew_sample[12*i+11:12*i]``.

``deskew_valid`` is 1 with the earlier samples if the state machine was in
aligned and all four lanes had ``read_valid`` at 1 in the cycle before, and
with the later samples if the earlier ones were valid and the state machine is
still in aligned. In every other cycle ``deskew_valid`` is 0 and every sample
is 0. A loss of alignment sampled at edge e therefore makes ``deskew_valid`` 0
from edge e + 1. After an underflow, no sample of the missing entry is ever
valid, since the failed read returns ``read_valid`` 0.

Read phase and latency
~~~~~~~~~~~~~~~~~~~~~~

The read phase of the lanes is set at the release edge and never runs free:
every lane reads at edge 0 and then at every second core edge, all four at the
same edges, until the next flush. An entry's earlier sample leaves the deskew
one cycle before its later sample, as the latency table of the correction
pipeline counts from edge 0.

The pin-to-pin latency is counted from the first ``core_clk`` edge at or after
the ``lane_clkN`` edge that launches the marker entry of the last lane (edge
C). That entry is captured at the next lane edge and written at the one after,
so edge 0 is exactly edge C + 9, or C + 10 when the write pointer's synchronizer
resolves late or the launching edge coincides with a ``core_clk`` edge. Over
restarts with any lane phases, the count varies by at most one core cycle.

Resets
~~~~~~

Each lane partition has its own ``reset_sync`` on ``lane_rst_n``, and the core
side of every lane partition is reset synchronously by the top's synchronized
core reset.

A lane reset alone clears the lane's write pointer, its capture register's
valid bit and its overtake flag, and stops its writes. Samples at the pins
during the reset are dropped. The buffer contents and the read pointer's
synchronizer are kept. ``lane_in_reset`` rises in the core at the second
``core_clk`` edge after ``lane_rst_n`` falls, since the reset synchronizer's
asynchronously asserted output feeds its synchronizer, and the state machine
stays in flush while it is 1. ``lane_in_reset`` falls at the second
``core_clk`` edge after the second ``lane_clk`` edge that samples
``lane_rst_n`` high, and the status bit one cycle later. In test mode the
reset synchronizer's clear is held off, so ``lane_in_reset`` stays 0. The
first sample kept after the reset is the one captured at the third rising edge
of ``lane_clk`` after ``lane_rst_n`` rises (the fourth if it rises within the
setup window of the first edge). It is written at the next edge and is the
first entry the core can see. The other lanes keep their writes, and all four
lanes align again on the next marker.

A core reset alone returns the state machine to flush, with ``aligned`` and
``deskew_valid`` at 0 and every sticky bit cleared, and resets the core side of
every lane (read pointer 0, no hold, no read). The lanes keep writing. The
first flush loads every read pointer from its synchronized write pointer, so
no side relies on the other's pointer being reset. An overtake flag left set
in a lane clears once ``aligned`` at 0 reaches it, and the state machine waits
in flush until then.

Status
~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Kind
     - Meaning
   * - ``aligned``
     - live
     - the state machine is in aligned
   * - ``status_overflow[3:0]``
     - sticky
     - lane N raised ``overflow`` while aligned
   * - ``status_underflow[3:0]``
     - sticky
     - lane N raised ``underflow`` while aligned
   * - ``status_lane_in_reset[3:0]``
     - live, one cycle after ``lane_in_reset``
     - lane N is in reset
   * - ``status_align_retry``
     - sticky
     - the alignment window expired

A sticky bit is cleared at an edge at which ``status_clear`` is 1, unless it
is set at that same edge, in which case it stays 1.

Synchronizers and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - write pointer (Gray, 4 bits)
     - lane
     - core
     - two-flop synchronizer
   * - read pointer (Gray, 4 bits)
     - core
     - lane
     - two-flop synchronizer
   * - overtake flag
     - lane
     - core
     - two-flop synchronizer, output ``overflow``
   * - lane reset state
     - lane
     - core
     - two-flop synchronizer, output ``lane_in_reset``
   * - ``aligned``
     - core
     - lane
     - two-flop synchronizer
   * - buffer entries
     - lane
     - core
     - qualified by the synchronized write pointer

An entry is read at the earliest 2 ns after its write edge, and the write
pointer that qualifies it can take less than 0.1 ns to reach its synchronizer.
The path from any buffer entry flip-flop to a core flip-flop must therefore be
shorter than 1.5 ns, clock latencies aside. The Gray pointer buses are bounded
at 800 ps with their bit-to-bit spread within 250 ps, as the targets require.

Wrappers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``sync_cell``
     - two flip-flops per bit (``stage1``, ``stage2``) without reset, with
       ``q`` taken from ``stage2``
   * - ``reset_sync``
     - two flip-flops that load 1 at each ``clk`` edge and are cleared
       asynchronously while ``rst_n_in`` is 0 and ``test_mode`` is 0.
       ``rst_n_async`` is the second flip-flop. ``rst_n_out`` is the second
       flip-flop when ``test_mode`` is 0 and ``rst_n_in`` when it is 1
   * - ``clock_gate``
     - the kit's integrated clock gate (``ICGx1_ASAP7_75t_R``), which passes
       ``clk`` while ``enable`` or ``test_enable``, latched while ``clk`` is
       low, is 1
   * - ``output_gate``
     - the kit's AND gate (``AND2x2_ASAP7_75t_R``), ``y`` is ``a`` AND
       ``enable``

``rst_n_out`` rises at the second rising edge of ``clk`` after ``rst_n_in``
rises, so flip-flops that it resets leave reset at the third edge.
