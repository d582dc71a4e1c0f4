Constraints
-----------

Each level has one SDC file for each mode, and the sign-off configuration of the
level reads both. The files are written in the kit's units, ps and fF, while the
design descriptions and the sign-off limits give times in ns.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Mode
   * - ``constraints/kolding_cal.func.sdc``
     - top
     - ``func``, also read by synthesis and layout
   * - ``constraints/kolding_cal.shift.sdc``
     - top
     - ``shift``
   * - ``constraints/lane_receiver.func.sdc``
     - lane partition
     - ``func``, also read by synthesis and layout
   * - ``constraints/lane_receiver.shift.sdc``
     - lane partition
     - ``shift``

Every file is arranged in the same order: clocks, propagation, derates, case
analysis, drivers and loads, then the port budgets by interface, and last the
bounds on crossings and asynchronous inputs. Sign-off reads the layout flat, so
the files name ports and leaf cells and pins, never a module's pins. At the top
the lane partitions are macros, so the partition's own crossings are constrained
in its own files only.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 1000 ps
     - 10000 ps
     - 30 ps
     - 8 ps
   * - ``lane_clk0`` to ``lane_clk3`` (``lane_clk`` in the partition)
     - 2000 ps
     - 10000 ps
     - 60 ps
     - 8 ps

Every clock is asynchronous to every other. The files define no clock group and
no false path between clocks. Each path between two clocks is bounded instead
(see below), so that the timer still checks it.

The clocks are propagated only when the Tcl variable ``clock_tree_built`` is 1.
The flow sets it after the clock tree is built and sources the file again, and
sign-off sets it too, so one file serves before and after the tree. The port
budgets then follow the tree, because they are set with ``at_mean_arrival``
from the sign-off helper, which names the register nearest the mean clock
arrival as the reference pin once the tree exists.

Every file derates cells and nets by 5% each way. The SRAM macros take 10% each
way instead, because their corner views are scaled from a typical view (see
below) and the specification asks 10% of a macro with a typical view only.

SRAM timing views
~~~~~~~~~~~~~~~~~

The kit gives ``fakeram_256x64``, ``fakeram7_256x32`` and ``fakeram7_128x64`` a
typical Liberty view only, while the kit's own cells slow down by about half
from TT to SS. ``scripts/sram_views.py`` therefore writes a view of each SRAM
for SS, TT and FF into ``build/views/sram/`` (``make sram-views``, which runs
before the top's synthesis). Each table of the typical
view is multiplied by a factor read at run time from the kit's RVT cells at TT
and at the corner:

- clock-to-output delay by the ratio of ``DFFHQNx1_ASAP7_75t_R`` from ``CLK``
  to ``QN``, at each clock slew and load of the SRAM's table,
- output transition by the ratio of ``BUFx4_ASAP7_75t_R``, at each load of the
  table and the table's sharpest clock slew, because the SRAM's output driver
  sees an internal edge,
- setup and hold by the ratio of the flop's setup-plus-hold window, averaged
  over its tables, because the flop's setup and hold times alone cross zero
  and give no usable ratio,
- ``min_period`` by the largest clock-to-output factor.

A setup or hold requirement is never scaled below its typical value. At FF the
window ratio is below 1, and a shorter hold requirement there would make the
FF hold check easier than even the typical view allows. Clock-to-output
delay and transition do scale down at FF, which is the pessimistic direction
for hold. Capacitances and power stay as in the typical view. Each view takes
the corner's library name (``fakeram_256x64_ss``), voltage, temperature and
operating conditions from the kit's cell library of that corner, so the slow
and fast views can be loaded side by side.

The factors below were printed by
``python3 scripts/sram_views.py --kit $FLOW_HOME/platforms/asap7/lib/NLDM --out build/views/sram``
at commit bab35c3. They are the same for all three SRAMs, whose tables share
their indices. Each view also lists its own factors in its header.

.. list-table::
   :header-rows: 1

   * - Table
     - SS (0.63 V, 100 C)
     - FF (0.77 V, 0 C)
   * - clock-to-output, rise
     - 1.462 to 1.581
     - 0.677 to 0.712
   * - clock-to-output, fall
     - 1.469 to 1.523
     - 0.697 to 0.713
   * - output transition, rise
     - 1.556, 1.604
     - 0.714, 0.690
   * - output transition, fall
     - 1.554, 1.470
     - 0.719, 0.740
   * - setup and hold, rise
     - 1.473
     - 0.743, applied as 1.000
   * - setup and hold, fall
     - 1.431
     - 0.840, applied as 1.000
   * - ``min_period``
     - 1.581
     - 1.000

The SRAMs' clock-to-output delay of 218 ps thus becomes 319 ps to 345 ps at SS
and 148 ps to 155 ps at FF, before the 10% derate, and their setup and hold
requirement of 50 ps becomes 72 ps to 74 ps at SS. The views are estimates, so
every slack on a path that starts or ends at an SRAM is an estimate too. The
10% derate stays for that reason.

Modes
~~~~~

In ``func``, ``test_mode`` and ``scan_en`` are held at 0 by case analysis. In
``shift``, both are held at 1 and every clock runs at 100 MHz. The flow places
and repairs with the ``func`` file.

Port budgets of the top
~~~~~~~~~~~~~~~~~~~~~~~

A budget is the external share of the cycle. The table gives the delays, and the
time left inside the block at the setup check.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay (min, max)
     - Counted from
     - Left inside
   * - ``lane_dataN``, ``lane_markerN``
     - ``lane_clkN``
     - 200 ps, 900 ps
     - clock pin
     - 1040 ps to the capture register in the partition
   * - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_out_ready``
     - ``core_clk``
     - 0, 500 ps
     - mean arrival
     - 470 ps
   * - ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``
     - ``core_clk``
     - 0, 500 ps
     - mean arrival
     - 470 ps
   * - ``out_data``, ``out_valid``
     - ``core_clk``
     - 0, 450 ps
     - mean arrival
     - 520 ps from the output register row
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``lane_clkN``
     - 0, 500 ps (``shift``: 0, 2000 ps)
     - mean arrival, which is the pin at this level
     - passes to the partition
   * - ``scan_in[15:4]``, ``scan_out[15:4]``
     - ``core_clk``
     - 0, 500 ps (``shift``: 0, 2000 ps)
     - mean arrival
     - 470 ps (7970 ps in ``shift``)

The lane inputs are source-synchronous, so their delays count from the edge of
``lane_clkN`` at its pin, with no reference pin. A sample at the pin changes
between 200 ps and 900 ps after the edge. The capture register takes it at the
next edge, so the lane clock's insertion delay at the capture register must stay
below 200 ps less the hold time, or the input needs hold buffers.

In ``shift`` every functional port keeps its ``func`` delays, which are short
against the 10 ns period. Every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output drives 10 fF.

Port budgets of the lane partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's core-side ports meet registers of the top (the deskew's release
registers beside each lane, its transport registers and the synchronized core
reset). The split gives the partition room for the read logic behind
``align_release``, which is the longest core-side path inside it (about 330 ps
after synthesis), and gives the top most of the cycle for the long wires from
the partitions' read registers to the deskew.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay (min, max)
     - Left inside the partition
     - Left to the top
   * - ``lane_data``, ``lane_marker``
     - ``lane_clk``
     - 200 ps, 900 ps from the pin
     - 1040 ps
     -
   * - ``core_rst_n``, ``align_flush``, ``align_release``, ``aligned``
     - ``core_clk``
     - 0, 500 ps
     - 470 ps
     - 500 ps
   * - ``lane_hold``, ``read_entry``, ``read_valid``, ``overflow``,
       ``underflow``, ``lane_in_reset``
     - ``core_clk``
     - 0, 700 ps
     - 270 ps, from a register of the partition
     - 700 ps
   * - ``scan_in_lane``, ``scan_in_core``
     - own domain
     - 0, 600 ps (``shift``: 0, 2500 ps)
     -
     -
   * - ``scan_out_lane``, ``scan_out_core``
     - own domain
     - 0, 700 ps (``shift``: 0, 2500 ps)
     -
     -

The partition's scan budgets are wider than the top's, so that the top's wire to
the port fits inside them.

Reference register of the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the tree exists, every budget that counts from the mean arrival names one
register as its reference pin, and integration counts the budgets from that
register's clock arrival. Every release, the 4.8 GS/s grade included, takes the
register that ``at_mean_arrival`` finds nearest the mean of all the clock's
registers, worst over the corners of the session and first by name among
equals. The sign-off holds each budget to the mean itself, with no tolerance, so
the reference must be that nearest register. A rule that kept the previous
release's register while it stayed within 0.5 ps of the mean was tried on the
grade in run r21: the lane partition's kept register lay 0.296 ps from the mean at FF, and
the sign-off's check of the SDC failed every core-side budget by that amount.

The register is therefore chosen anew in every layout, and it changes whenever a
change of the tree or of the wires moves the mean past a neighbour. The budgets
do not change with it: the new register arrives within 1 ps of the old one, well
inside the 1 ps step in which the budgets are given. The integration notes of
each release name the register and the cause of a change.

Release 1.1 names a different register from release 1.0's, although the ECO
changed no register, clock buffer or clock route. The ECO's new and rerouted
signal wires add coupling capacitance to 221 of the 779 clock nets, up to
0.42 fF on one leaf net and 0.026 fF on the root net ``core_clk``. At SS every
one of the 12,659 sinks arrives 62 to 699 fs later and the mean moves by
154 fs. About 1,800 registers lie within 0.5 ps of the mean, so the nearest one
changes with any such shift. The figures below come from run r19's routed tops,
read at SS as the hand-off reads them.

.. list-table::
   :header-rows: 1

   * - Register (clock pin)
     - Release 1.0 at SS
     - Release 1.1 at SS
   * - mean of the core registers
     - 204.1096 ps
     - 204.2635 ps
   * - ``u_correction.coefficient[126]$_DFF_P_``
     - +0.3 fs, nearest (1.0's reference)
     - +5.3 fs, 12th
   * - ``u_estimator.u_filter.history_1[4][11]$_DFF_P_``
     - +15.4 fs, 51st
     - +0.3 fs, nearest (1.1's reference)

Note that each session of one corner makes its own choice: ``at_mean_arrival``
took a different register at SS, TT and FF on both tops, each within 1 ps of the
mean.

Crossings and asynchronous inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing and every asynchronous input keeps a bound, set with
``set_max_delay -ignore_clock_latency`` together with ``set_false_path -hold`` on
the same paths. Each is listed with its scheme in the level's sign-off
configuration, whose crossings check verifies the synchronizer structure in the
final netlist.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
     - Bound
   * - write pointer, Gray, 4 bits (``write_gray``)
     - ``lane_clk``
     - ``u_write_pointer_sync`` first stage
     - synchronizer
     - 800 ps
   * - read pointer, Gray, 4 bits (``read_gray``)
     - ``core_clk``
     - ``u_read_pointer_sync`` first stage
     - synchronizer
     - 800 ps
   * - overtake flag (``overtaken``)
     - ``lane_clk``
     - ``u_overflow_sync`` first stage
     - synchronizer
     - 800 ps
   * - lane reset state (``u_lane_reset`` second stage)
     - ``lane_clk``
     - ``u_lane_reset_sync`` first stage
     - synchronizer
     - 800 ps
   * - alignment state (port ``aligned``)
     - ``core_clk``
     - ``u_aligned_sync`` first stage
     - synchronizer
     - 800 ps, input delay included (at the top, to each partition's
       ``aligned`` pin, with the partition's own path in its view's setup)
   * - buffer entries (``buffer_entry``)
     - ``lane_clk``
     - every ``core_clk`` register
     - qualified by the synchronized write pointer
     - 1000 ps
   * - ``lane_rst_n`` (``lane_rst_nN`` at the top)
     - port
     - ``u_lane_reset`` and, in ``shift``, every lane register
     - reset
     - 1000 ps (``shift``: 5000 ps)
   * - ``core_rst_n``
     - port
     - ``u_core_reset``, the port gates and, in ``shift``, every core
       register
     - reset
     - 1000 ps (``shift``: 5000 ps)

The Gray pointer bound of 800 ps keeps a pointer's bits within one core cycle
of each other, so the synchronized pointer is never more than one count old.
The bit-to-bit spread of each of the eight pointer buses must also stay within
250 ps, which the timer does not check. It is measured on the routed layout by a
project script at both corners.

The buffer entries need a tighter rule than a bound on each path alone. An entry
can be read at the earliest 2 ns after its write edge, and the pointer bit that
qualifies the read can reach its synchronizer almost at once. The entry must
therefore be stable at the read register within 2 ns of the write edge, less
setup and uncertainty. The bound of 1000 ps leaves a full core cycle of margin
below that, and it is also under the 1.5 ns that the lane section states.

The status bits are levels. Their bound only sets their latency, which is kept
at the pointers' 800 ps so that the latency figures of the lane section hold.
The reset inputs are asserted asynchronously and released through their
synchronizers. The bound of one core cycle makes ``cfg_in_ready``,
``cfg_out_valid`` and ``out_valid`` fall within the cycle in which
``core_rst_n`` falls, through the port gates. In ``shift``, ``test_mode``
bypasses the synchronizers and the reset pins reach every register's
synchronous reset, which the 5000 ps bound covers. The crossings check does
not search ``shift``, which only shifts the chains.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Exception
     - Files
     - Reason
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - all
     - selects the mode: 0 in ``func``, 1 in ``shift``
   * - ``set_max_delay`` and ``set_false_path -hold`` on each crossing
     - partition, and ``aligned`` at the top
     - bounds each crossing as the table above gives, and drops the hold check
       that two unrelated clocks cannot have
   * - ``set_max_delay`` and ``set_false_path -hold`` from each reset port
     - all
     - bounds the asynchronous reset inputs, whose hold relation to any clock
       is meaningless

There is no multicycle path, no false path inside one clock, no clock group and
no disabled timing arc.

What is checked
~~~~~~~~~~~~~~~

CI runs ``signoff run --early`` on each level, on the placed top and on the
synthesized partition. It checks in every mode and corner that every endpoint
is constrained, every crossing is bounded, every exception has a reason and
matches a path, and the budgets are no easier than the limits. The whole
sign-off run checks slack, the budgets against the real clock arrival, and the
crossings' structure. The spread of the Gray buses is not checked by either.

The early run on the placed top passed ``sdc``, ``constrained``,
``exceptions`` and the tap rule, with 54,189 timed endpoints, 4,876 of them
under exceptions. The early run on the synthesized partition passed the same
checks, with 653 timed endpoints, 606 of them under exceptions.

On the routed partition, the sign-off timing group passed in both modes at
both corners, port budgets against the mean clock arrival included, and the
crossings check found each crossing of the table above on its listed scheme
(sign-off runs with ``--only timing`` and ``--only crossings`` at commit
a2c53da, with setup slack 75 ps and hold slack 7 ps). On the routed top, with
the clock tree built, ``sdc``, ``constrained`` and ``exceptions`` passed in both
modes at both corners, with 51,981 timed endpoints, 4,556 of them under
exceptions (sign-off run with ``--only sdc,constrained,exceptions`` at commit
f41b61e). At the top, the lane
resets and the alignment state enter the partitions as macros, so the top lists
them with scheme ``other`` and relies on the partition's own check.

The top's crossings check first failed on ``core_rst_n``. Synthesis had built
the reset synchronizer's ``test_mode`` bypass as a mux with a consensus term,
so the raw reset stayed in the cone of 1,119 core registers and clock-gate
enables although the case analysis holds ``test_mode`` at 0. With the bypass
built from kit cells, the check passed all six items on the routed top
(sign-off run with ``--only crossings`` at commit ba538fc).
