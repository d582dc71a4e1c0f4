Integration notes
=================

Kolding-CAL is delivered as one hard block for each receive converter. The
receiver holds eight of them, each with its converter on the west and its
first down-converter on the east. The block contains four copies of the
hardened lane partition (``lane_receiver``) and six SRAM macros. This page
gives what you need to place, connect, time, power and test the block. The
ports and registers are specified in :doc:`interface`, and the design in
:doc:`plan`.

Release 1.4.2: the busy bit and the lanes' core reset
-----------------------------------------------------

Release 1.4.2 is release 1.4.1 with two repairs, made on release 1.4.1's
routed top in the metal and via layers alone. Its base layers, cells and
their places, ports, pins and their order, LEF, outline, macros, lane
partitions, clocks, scan ports and latency are release 1.4.1's, so it drops
into the receiver in release 1.4.1's place. ``make repair-handoff-views``
writes its views into ``build/handoff-1.4.2/`` and fails unless the top's
LEF equals release 1.4.1's. The figures of this section come from run r38,
the release build of commit ``ce1cf51``. The rest of this page holds for release 1.4.2
but where this section says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.4.2 against release 1.4.1
   * - Estimator word bit 13
     - Reads 1 in every cycle of a capture or a pass, including the cycle
       after a frozen block ends while the next capture runs. Software that
       polls the bit to find an idle estimator sees no false idle cycle.
   * - Core reset
     - A core reset of any length, in traffic, sets no lane overflow bit and
       ends no alignment that follows it. The lanes' core sides are cleared by
       the deskew's flush, one edge after ``aligned`` falls.
   * - Masks
     - The repairs change M1 to M7 and the vias V1 to V6. M8, M9, V7, V8 and
       every base layer are release 1.4.1's.
   * - Cells
     - No cell is added, removed, moved or resized. 3 more spare cells of
       the 17 clusters that release 1.4.1 uses carry the repairs
       (``repair/used_spares.txt``): a NOR2 and an inverter in cluster 57
       and an inverter in cluster 131. 147 clusters stay complete.
   * - Timing views and power
     - Take the GDS, the netlist, the three SPEF files, the Liberty views and
       the SDC of both modes again; the LEF is release 1.4.1's. The total is
       72.56 mW on the workload at TT (estimate), as in release 1.4.1.
   * - Scan
     - The chains are release 1.4.1's. Make release 1.4.2's scan patterns
       from its own netlist, since ``status_busy`` now takes a wider data
       term and the lanes' core-side reset pins are tied high.

Release 1.4.1: the output clipped flag
--------------------------------------

Release 1.4.1 is release 1.4 with bit 14 of the status word as *output
clipped*, made on release 1.4's routed top in the metal and via layers alone.
Its base layers, cells and their places, ports, pins and their order, LEF,
outline, macros, lane partitions, clocks, scan ports and latency are release
1.4's, so it drops into the receiver in release 1.4's place, and the base
masks are release 1.4's. ``make clip-handoff-views`` writes its views into
``build/handoff-1.4.1/`` and fails unless the top's LEF equals release 1.4's.
The figures of this section come from run r34, the round and its sign-off. The rest of this page holds for release 1.4.1 but where this section
says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.4.1 against release 1.4
   * - Status bit 14
     - Set when the final saturation of any channel limits a sample, in either
       direction, in a valid output cycle whose differentiator window and
       polynomial lag hold no sample of an invalid cycle, so a lane restart
       does not set it. A clipped sample that appears on ``out_data`` after
       core edge N sets the bit at edge N + 1. A read status clears it at the
       edge that samples the status, as it clears the other sticky bits, and
       a clip at that edge sets it again for the next read. A core reset
       clears it; a lane reset does not. Bit 15 stays 0. The patched
       interface specification gives the full rules.
   * - Software
     - Read the status periodically and back the analog gain off while bit 14
       reads 1. Software that masked bits 15:14 of the status word as
       reserved reads bit 14 as before.
   * - Masks
     - The fix changes M1 to M7 and the vias V1 to V6. M8, M9, V7, V8 and
       every base layer are release 1.4's.
   * - Cells
     - No cell is added, removed, moved or resized. 34 spare cells of 17
       clusters now carry the fix (``clip/used_spares.txt``): 6 flops, 20
       gates and 8 buffers as repeaters. 147 clusters stay complete for the
       next fix.
   * - Timing views and power
     - Take the GDS, the netlist, the three SPEF files, the Liberty views and
       the SDC of both modes again; the LEF is release 1.4's. The top's
       standard cells take 39.53 mW on the workload at TT and 833 ps, as in
       release 1.4, and the total is 72.56 mW (estimate, run r34). Budget the
       supply as for release 1.4.
   * - Scan
     - The six used spare flops keep their places on the chains, their clocks
       and their scan connections. Make release 1.4.1's scan patterns from
       its own netlist, since those flops now capture the fix's registers.

Release 1.4: release 1.3 with spare cells
-----------------------------------------

Release 1.4 is release 1.3 laid out again with 164 clusters of spare cells,
so that a later fix of the top's logic can be made in the metal and via
layers alone (:doc:`plan`, spare cells). Its function, RTL and synthesized
netlist are release 1.3's, and so are the ports, pins and their order, the
LEF, the outline, the supply pins, the macros and their places, the lane
partitions, the clocks, the external budgets, the scan ports and the latency
in core cycles. ``make handoff`` writes its views into ``build/handoff-1.4/``
and fails unless the top's LEF equals release 1.3's. Every figure of this
section comes from run r32 (``runs/r32_spare_closure.rst``), whose layout the
release build r33 of commit ``f7bdcb0`` repeated byte for byte, or from r33
where it says so. The rest of this page, with release 1.3's and
release 1.2's sections, holds for release 1.4 but where this section says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.4 against release 1.3
   * - Cells
     - 2,567 more standard cells at the top (81,966 placed), 289.9 um2 of
       them, in the same rows. Every spare is named ``spare_NN_<cell>``.
   * - Power
     - The top's standard cells take 39.53 mW on the workload at TT, 0.56 mW
       more than release 1.3's 38.97 mW, of which 0.26 mW are the spares'
       own. The total is 72.56 mW (estimate). Budget the supply as for
       release 1.3.
   * - Clocks and port budgets
     - The ``core_clk`` tree drives the 164 spare flops as well. Its mean
       arrival is 234.9 ps at SS, 173.3 ps at TT and 139.4 ps at FF, 6.7 ps,
       7.2 ps and 7.2 ps earlier than in release 1.3, and every register on
       a port path is within 5.8 ps of the mean. Balance your ``core_clk``
       tree so that the block's port registers are clocked about 235 ps after
       the edge at the block's pin at SS and 139 ps at FF.
   * - Timing views
     - Take the GDS, the netlist, the three SPEF files, the Liberty views and
       the SDC of both modes again. The LEF is release 1.3's. In the read-back
       wrapper the worst port setup slack is 12.1 ps at SS (28.7 ps in
       release 1.3), hold 12.6 ps at FF (10.5 ps), and the slowest
       clock-to-output 341.3 ps at SS (339.5 ps), from run r33.
   * - Scan
     - The spare flops are on the chains, which keep their ports, clocks and
       inversions. The twelve core chains hold 1,069 or 1,070 flip-flops of
       the top each, so make release 1.4's scan patterns from its own
       netlist. A spare flop holds its tied value in functional mode.

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix of the top's logic after release 1.4 is made in the metal and via
layers, on release 1.4's routed database, and leaves every base layer, fill
included, as released. It uses the spares of the clusters nearest the changed
logic: each cluster holds two inverters, a buffer, two NAND2, two NOR2, an
AOI22, an OAI22, an XOR2 and a scan flip-flop in LVT, and in the correction
pipeline an SLVT inverter, NAND2 and NOR2 as well. Every cell of the top has a
cluster within 25 um, and every cell of the correction pipeline one within
15 um. The fix clears dont_touch only on the spares it uses, reconnects them
from their ties to the changed nets, and routes only those nets. It runs no
repair, legalization or refill, because each can move, resize or add a cell,
and the sign-off's frozen check holds the base layers, the pins and the
outline. A used spare flop keeps its place on its chain and its clock, so
the scan patterns change only in what that flop captures. The views of such a
fix change like those of an ECO (release 1.1's section), and the LEF does not
change.

Release 1.3: the 4.8 GS/s grade at lower power
----------------------------------------------

Release 1.3 is the 4.8 GS/s grade with clock gates on the register banks that
hold, so that the top's own standard cells take 38.92 mW on the workload at
TT instead of release 1.2's 47.57 mW (run r26; :doc:`plan`, the grade at lower
power). Nothing at the ports differs from release 1.2: the function is the
same cycle for cycle, and the ports, pins and their order, the LEF, the
outline, the supply pins, the macros and their places, the lane partitions,
the clocks and their periods, the external budgets, the scan chains' ports
and the latency in core cycles are release 1.2's. ``make handoff`` writes
release 1.3's views into ``build/handoff-1.3/`` and fails unless the top's LEF
equals release 1.2's. The lane partition is release 1.2's as built, so its
views in ``build/handoff-1.2/lane_receiver/`` serve both releases. Every figure
of this section comes from run r26 on the working build
(``runs/r26_lowpower_signoff.rst``), whose netlist and layout the release
build r30 of commit ``4ea2f4e`` repeated byte for byte. The rest of this page, and release 1.2's
section, hold for release 1.3 but where this section says otherwise.

What differs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.3 against release 1.2
   * - Power
     - The top's standard cells take 38.92 mW (clock tree and gates 5.50,
       registers 17.23, combinational cells 16.19 mW) against 47.57 mW, on
       the same workload at 834 ps. The SRAMs take what they took in release
       1.2 (20.18 mW of scaled typical views and 1.8 mW each, estimates), and
       the lane partitions are release 1.2's. Budget the supply from the
       sign-off's total, as for release 1.2.
   * - Clock structure
     - 102 clock gates (ICGs) on ``core_clk`` against 57: 45 new ones on
       banks that hold, and the reset term on the 29 that lacked it. Every
       gate is open while the core reset is asserted and whenever
       ``scan_en`` is 1. The ``core_clk`` tree inserts up to 263.6 ps at SS
       and 159.8 ps at FF (224.3 and 136.2 ps), with a skew of 39.1 and
       24.3 ps (flat timing without derates). The lane clocks are unchanged.
   * - Reference of the port budgets
     - The SDC of both modes refers every ``core_clk`` budget to
       ``u_coefficient_store.u_sram.read_data[17]``, the register nearest the
       mean clock arrival of release 1.3's own layout. The mean arrival is
       241.6 ps at SS, 180.5 ps at TT and 146.6 ps at FF (206.1, 154.3 and
       126.1 ps in release 1.2), and the register's arrival with derates is
       220.4 to 261.9 ps, 165.4 to 195.4 ps and 134.8 to 158.4 ps. Balance
       your ``core_clk`` tree so that the registers that drive or capture the
       block's core ports are clocked about 242 ps after the edge at the
       block's pin at SS and 147 ps at FF, 36 ps and 21 ps later than for
       release 1.2. Every register on a port path is within 5.9 ps of the
       mean, against the bound of 41.65 ps.
   * - Timing views
     - Take the GDS, the netlist, the three SPEF files, the Liberty views
       at SS, TT and FF and the SDC of both modes again. In the read-back
       wrapper the worst port setup slack is 28.7 ps at SS (27.7 ps in
       release 1.2), hold 10.5 ps at FF (13.0 ps), and the slowest
       clock-to-output 339.5 ps at SS (330.2 ps).
   * - Scan
     - The 16 chains keep their ports, clocks and inversions. The 18 strobe
       registers of the new gates join the core chains, which now hold 1,055
       or 1,056 flip-flops of the top each, so make release 1.3's scan
       patterns from its own netlist. After a scan shift, start functional
       operation with a core reset, as after power-up: the copies behind the
       new gates equal their sources from a core reset on.
   * - Threshold mix
     - 8.86% SLVT at the top, after a recovery step that swaps cells with
       slack to LVT and RVT (23.30% in release 1.2).

Release 1.2: the 4.8 GS/s grade
-------------------------------

Release 1.2 runs release 1.1's design at a sample rate of 4.8 GS/s. It keeps
release 1.1's outline, pins and their order, supply pins, macros and their
places, scan chains and latency in core cycles, so it takes the same place in
the receiver floorplan. The clocks, the time left inside the block at each
port and the register that the SDC's budgets refer to change. ``make
handoff`` writes the grade's views into ``build/handoff-1.2/``, with the top
in ``kolding_cal/``, the lane partition in ``lane_receiver/`` and the SRAM
corner views in ``sram/``. Every figure of this section comes from run r21
on the working build (``runs/r21_grade_closure.rst``). The rest of this page
holds for release 1.2 too, but where this section says otherwise.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.1
     - Release 1.2
   * - ``core_clk``
     - 1.0 GHz (1,000 ps)
     - 1.2 GHz (833 ps)
   * - ``lane_clk0`` to ``lane_clk3``
     - 500 MHz (2,000 ps)
     - 600 MHz (1,666 ps)
   * - every clock in ``shift``
     - 100 MHz
     - 100 MHz

The lane period stays twice the core period, and the setup uncertainties (30
ps on ``core_clk``, 60 ps on the lane clocks) and the hold uncertainty (8 ps)
are those of release 1.1. The grade's trees insert up to 224.3 ps on
``core_clk`` at SS and 136.2 ps at FF, with a skew of 32.2 and 23.2 ps, and
125.8 to 129.5 ps on the lane clocks at SS (flat timing without derates).

Port timing
~~~~~~~~~~~

The external budgets are those of release 1.1, because the converter, the
down-converter and the host do not get faster. The block keeps what is left
of the shorter cycle.

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay outside (min, max)
     - Left inside, release 1.1
     - Left inside, release 1.2
   * - ``lane_dataN``, ``lane_markerN``
     - 200 ps, 900 ps after ``lane_clkN`` at the pin
     - 1040 ps to the capture register
     - 706 ps to the capture register
   * - ``cfg_*``, and ``scan_in[15:4]``, ``scan_out[15:4]`` in ``func``
     - 0, 500 ps
     - 470 ps
     - 303 ps
   * - ``out_data``, ``out_valid``
     - 0, 450 ps
     - 520 ps
     - 353 ps

The lane input window is unchanged, so the converter's relation at the pins
(data changing 0.2 ns to 0.9 ns after the edge) holds as before, and the lane
tree's insertion, up to 129.5 ps at SS, stays below the 200 ps for which the
data is held. The reset inputs are bounded to one core cycle, 833 ps from the
pin (5000 ps in ``shift``). In ``shift`` every port keeps release 1.1's
budgets.

The SDC of both modes refers every ``core_clk`` budget to
``u_estimator.u_capture.write_out[14]`` (``-reference_pin`` on its ``CLK``
pin). As in every release, it is the register nearest the mean clock arrival
of the grade's own layout, worst over the corners, because the sign-off holds
each budget to the mean itself (:doc:`plan/constraints`, reference register of
the port budgets). Release 1.1's register is not kept.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean ``core_clk`` arrival at the registers
     - ``write_out[14]``, with derates
   * - SS
     - 206.1 ps
     - 189.0 to 222.6 ps
   * - TT
     - 154.3 ps
     - 141.4 to 165.6 ps
   * - FF
     - 126.1 ps
     - 115.3 to 134.5 ps

The mean is the sign-off's, and the register's arrival comes from the hand-off
read-back. Balance your ``core_clk`` tree so that the registers that drive or
capture the block's core ports are clocked about 206 ps after the edge at the
block's pin at SS and 126 ps at FF. If you time the LEF and Liberty views
alone, add the reference register's arrival to each input delay and subtract
it from each output delay, as for release 1.1. Every register on a port path
of the grade is clocked within 6.5 ps of the mean at every corner (4.2 ps at
SS), against the sign-off's bound of 5% of the period, 41.65 ps.

Lane tolerances and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane section's rules count lane entries and core cycles, so its times
scale with the period. The lanes align with a marker skew of up to one entry,
1,666 ps (2 ns in release 1.1), and a lane may drift by less than three core
cycles after alignment, about 2.5 ns (3 ns), without raising a flag. The
marker period stays at least 5 entries.

The latency in core cycles is release 1.1's: 13 and 14 cycles from the
elastic-buffer read to ``out_data``, and 22 to 23 cycles pin to pin. The
pin-to-pin count varies by one core cycle from one restart to the next,
depending on the lane phases and on whether the write pointer's synchronizer
resolves late, on silicon as in simulation, so do not rely on either value
alone when you align several converters. The count holds while every
write-pointer bit reaches its first synchronizer stage within one core cycle,
counted with the clock arrivals at both ends. At 833 ps the 800 ps Gray bound
alone no longer ensures this, and no limit of the block holds it. In the
grade's layout the slowest write-pointer bit takes 144.3 ps at SS.

Views
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View of the top
     - Release 1.2 against release 1.1
   * - ``kolding_cal.lef``
     - unchanged: the file equals release 1.1's, which ``make handoff``
       checks (``grade-handoff-views``)
   * - ``kolding_cal.gds``, ``kolding_cal.v``, the three SPEF files
     - take them again: the grade's own synthesis and layout
   * - ``kolding_cal_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - take them again. In the read-back wrapper the worst port setup slack
       is 27.7 ps at SS (125.6 ps in release 1.1), hold 13.0 ps at FF (13.7
       ps), and the slowest clock-to-output 330.2 ps at SS (337.2 ps).
   * - ``kolding_cal.func.sdc``, ``kolding_cal.shift.sdc``
     - take them again: the periods, the reset bounds and the reference
       register change
   * - ``lane_receiver/``
     - take them again but for the LEF, which equals release 1.1's
   * - SRAM views
     - unchanged

The scan chains keep their ports, clocks, lengths and inversions, with 1104
flip-flops on the longest. Their members follow the grade's placement, so
make the grade's scan patterns from the grade's netlist.

Power
~~~~~

On the workload the block takes 80.69 mW at TT, an estimate on the SRAMs'
scaled typical-only views. That figure takes each SRAM's view power and adds
the 1.8 mW for an active SRAM at 1.2 GHz that the drop analysis assumes. With
each SRAM at the 1.8 mW alone the block takes 60.51 mW. Budget your supply
from the larger figure. The workload ran at 834 ps, which counts activity
0.12% low.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3% limit
     - Worst rail, run r21
   * - top level of the block
     - 2.5%
     - 1.47% (10.3 mV), an estimate on the SRAM views
   * - lane partition
     - 0.5%
     - 0.13% (0.9 mV)

Release 1.1
-----------

Release 1.1 changes the estimator's square terms (:doc:`plan`, estimator
section, square power and square terms at low level) by a functional ECO on
release 1.0's routed top. Nothing at the block's edge moves: the outline, the
pins and their order, the supply pins, the macros, the lane partitions, the
clock trees, the scan chains and the place of every cell of release 1.0 are
those of release 1.0, as the sign-off's ``frozen`` check holds them. The ECO
added 196 cells and removed 51 inside the estimator, and added no register.
``make handoff`` writes release 1.1's views into ``build/handoff-1.1/``, made
in the ECO's copy of the project, beside release 1.0's in ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View of the top
     - Release 1.1 against release 1.0
   * - ``kolding_cal.lef``
     - unchanged: the file equals release 1.0's, which ``make handoff``
       checks
   * - ``kolding_cal.gds``, ``kolding_cal.v``, the three SPEF files
     - take them again: the estimator's new cells and their wires
   * - ``kolding_cal_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - take them again. The boundary figures move by less than 1 ps: in the
       read-back wrapper the worst port setup slack is 125.6 ps at SS against
       126.0, hold 13.7 ps at FF as before, and the slowest clock-to-output
       337.2 ps at SS against 337.1.
   * - ``kolding_cal.func.sdc``, ``kolding_cal.shift.sdc``
     - take them again: the budgets are the same, but the register that they
       refer to (``-reference_pin``) is now
       ``u_estimator.u_filter.history_1[4][11]``, the one nearest the mean
       clock arrival of the ECO's layout. Its clock arrives 187.7 to 220.8 ps
       after the pin at SS, 139.2 to 163.0 ps at TT and 112.8 to 131.3 ps at
       FF, with derates.
   * - ``lane_receiver/`` and the SRAM views
     - unchanged

The reference register moved only because it is the register nearest the mean
clock arrival, and about 1,800 registers lie within 0.5 ps of that mean at SS.
The ECO's new and rerouted wires add coupling capacitance to 221 of the 779
clock nets, which makes every register's clock arrive 62 to 699 fs later at SS
and moves the mean by 154 fs. Release 1.0's register then lies 5.3 fs from the
mean and ``history_1[4][11]`` 0.3 fs (run r19's routed tops). At TT and FF
``history_1[4][11]`` arrives 0.32 and 0.54 ps before the mean, where release
1.0's register arrived 0.11 and 0.14 ps after it. The budgets therefore move by
less than 0.7 ps at any corner, below their 1 ps step, and you need not change
your own. Every release takes the register nearest the mean of its own layout,
because the sign-off holds each budget to the mean itself
(:doc:`plan/constraints`, reference register of the port budgets).

The scan chains keep their length, order and ports, so test patterns that
shift through them need no change. The power on the workload at TT is 67.1 mW
in both releases (estimate), and the worst static drop 1.22% (estimate). The
figures of release 1.1 come from its release run r19, and the rest of this
page, from run r16, holds for both releases but where this section says
otherwise.

Views
-----

``make handoff`` writes the views of both levels from the ECO output of the
routed layout into ``build/handoff/``: the top in ``kolding_cal/``, the lane
partition in ``lane_receiver/`` and the SRAM corner views in ``sram/``. Each
corner's timing model is written in a timer session of its own with only that
corner's libraries loaded, from the functional SDC without its
``set_driving_cell`` lines, so that your own drivers time the inputs.

.. list-table::
   :header-rows: 1
   :widths: 14 22 26 38

   * - View
     - File
     - How it is made
     - What it leaves out
   * - Layout
     - ``kolding_cal.gds``
     - the routed DEF merged with the kit's cell GDS and the lane partition's
       GDS in KLayout
     - the SRAM layouts, since the kit's ``fakeram`` macros have none. The
       cells ``fakeram_256x64``, ``fakeram7_256x32`` and ``fakeram7_128x64``
       are empty and your merge must fill them. The placement blockages stand
       as five boxes on layer 31/0, which is not a layer of the kit.
   * - Abstract
     - ``kolding_cal.lef``
     - written from the routed database, with every layer obstructed over the
       L and the supply pins on M9
     - antenna data, and any route over the block
   * - Timing model
     - ``kolding_cal_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the timer's model of the routed block on its extracted wires, in the
       ``func`` mode
     - every path inside the block, the ``shift`` mode, exceptions with
       ``-through`` or ``-to``, power and leakage, and the constant outputs
       ``cfg_out_data[26:24]``, which have no timing group
   * - Netlist
     - ``kolding_cal.v``
     - the routed Verilog netlist with the scan chains stitched
     - the inside of the lane partitions and SRAMs, which are instances. The
       tap, decap and filler cells are listed and have no timing view.
   * - Parasitics
     - ``kolding_cal_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - extracted from the routed database with the kit's extraction rules
     - any difference between corners, because the kit has a single set of
       rules, so the three files hold the same wires. The wires inside the
       lane partitions are in the partition's own SPEF.
   * - Constraints
     - ``kolding_cal.func.sdc``, ``kolding_cal.shift.sdc``
     - the committed SDC of each mode, read after the clock tree and written
       out again by the timer
     - a capture mode. The port budgets refer to a register inside the block
       (``-reference_pin``), so they apply to this netlist only.
   * - SRAM views
     - ``sram/<macro>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``scripts/sram_views.py`` scales the kit's typical view to SS and FF by
       the kit's own flop and buffer tables
     - a characterization, and the LEF, which you take from the kit
       (``platforms/asap7/lef``). Every figure that passes through an SRAM is
       an estimate.
   * - Lane partition
     - ``lane_receiver/`` with the same files
     - as for the top, from the partition's own layout and constraints
     - as for the top

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
The timing is signed off at SS for setup and hold and at FF for hold.

Reading the views
~~~~~~~~~~~~~~~~~

The SDC files are written in ps and fF, the kit's standard-cell units, while
the SRAM views are in ns. Read a kit cell library before any SRAM view, or the
timer takes the SDC in ns. Read the kit's SIMPLE library of 211120 at FF, as
at the other corners. The kit also holds one of 250407 at FF, which its own
flow does not use.

With the LEF and Liberty views alone, the block's clock insertion is folded
into its arcs, and the budgets can no longer refer to a register inside the
block. Count them from the block's clock pin instead: add the clock arrival at
the SDC's reference register, given below under Clocks, to each input delay
and subtract it from each output delay.

``make handoff-readback`` reads every view back in this way and fails on a
missing or unreadable one. For each level and corner it reads the netlist with
its SPEF and the SDC of both modes, and requires that everything links, that
no SDC object is unmatched and no endpoint unconstrained. It then times the
LEF and Liberty views in a wrapper at the port budgets and reads the GDS in
KLayout against the LEF. The first read-back, run r13, is recorded in
``runs/r13_handoff_readback.rst``, and the release run r16 passed it at
every level and corner.

Placement
---------

The block's outline is an L: a square of 205.74 um less its northeast quarter
(102.87 um square), which is left for the first down-converter's mixer. No
cell, wire or power strap of the block enters the quarter, and the LEF's
obstructions follow the L, so you can place the mixer there and route over
it. Keep the mixer's own keep-out at least at the quarter's edge.

Place the block with its west edge towards the converter. The lane ports of
lane N stand on the west edge beside lane partition N, lane 0 lowest, and
``core_clk`` and ``core_rst_n`` enter between lanes 1 and 2, at the height of
the L's centroid. The corrected output leaves on the east edge below the
notch, and the configuration port on the north edge west of the notch. The
scan and test ports are on the south edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``lane_clkN``, ``lane_rst_nN``, ``lane_dataN``, ``lane_markerN``
     - west, beside lane partition N
     - M4
   * - ``core_clk``, ``core_rst_n``
     - west, between lanes 1 and 2
     - M4
   * - ``cfg_*``
     - north, west of the notch
     - M5
   * - ``out_data``, ``out_valid``
     - east, below the notch
     - M4
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - south
     - M5
   * - ``VDD``, ``VSS``
     - straps over the whole L
     - M9

Port budgets
------------

The budgets are those of the specification. They count from the mean arrival
of ``core_clk`` at the block's registers, except the lane inputs, which count
from ``lane_clkN`` at the pin. Every input is timed with a
``BUFx4_ASAP7_75t_R`` driver and every output with a load of 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside (min, max)
     - Left inside the block
   * - ``lane_dataN``, ``lane_markerN``
     - ``lane_clkN`` at the pin
     - 200 ps, 900 ps
     - 1040 ps to the capture register in the partition
   * - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_out_ready``
     - ``core_clk``
     - 0, 500 ps
     - 470 ps
   * - ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``
     - ``core_clk``
     - 0, 500 ps
     - 470 ps
   * - ``out_data``, ``out_valid``
     - ``core_clk``
     - 0, 450 ps
     - 520 ps from the output register row
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``lane_clkN`` at the pin
     - 0, 500 ps (``shift``: 0, 2000 ps)
     - passed to the partition
   * - ``scan_in[15:4]``, ``scan_out[15:4]``
     - ``core_clk``
     - 0, 500 ps (``shift``: 0, 2000 ps)
     - 470 ps (7970 ps in ``shift``)

The output port has no back-pressure. ``out_valid`` is 0 until the lanes are
aligned, after any loss of alignment, and from the moment ``core_rst_n``
falls. The reset inputs are bounded to 1000 ps from the pin (5000 ps in
``shift``) and have no hold check. The unused command bits
``cfg_in_data[27]`` and ``cfg_in_data[23:21]`` are not read, and the response
bits ``cfg_out_data[26:24]`` are always 0.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``core_clk``
     - 1.0 GHz
     - the sample clock divided by four in the converter
   * - ``lane_clk0`` to ``lane_clk3``
     - 500 MHz
     - forwarded by each sub-ADC with its data
   * - every clock in ``shift``
     - 100 MHz
     - the scan tester

Every clock is asynchronous to every other inside the block, so you need no
phase relation between them. The block's trees insert the delays below
between each clock pin and its registers (run r16, flat timing without
derates, earliest to latest register).

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - SS
     - FF
   * - ``core_clk``
     - 12,855
     - 191.3 to 228.4 ps
     - 113.2 to 138.6 ps
   * - ``lane_clk0``
     - 247
     - 122.0 to 132.2 ps
     - 66.4 to 71.6 ps
   * - ``lane_clk1``
     - 247
     - 125.6 to 135.7 ps
     - 68.0 to 73.2 ps
   * - ``lane_clk2``
     - 247
     - 125.8 to 136.0 ps
     - 68.2 to 73.4 ps
   * - ``lane_clk3``
     - 247
     - 121.7 to 131.9 ps
     - 66.3 to 71.5 ps

Balance your ``core_clk`` tree so that the registers that drive or capture
the block's core ports are clocked with the block's registers, about 210 ps
after the edge at the block's pin at SS and 125 ps at FF. The port budgets
assume this. The reference register of the SDC sees the clock 187.9 to
220.3 ps after the pin at SS, 139.8 to 163.1 ps at TT and 113.5 to 131.8 ps
at FF, with derates (run r16).

The lane inputs are source-synchronous and count from ``lane_clkN`` at the
block's pin. Route each lane clock with its data and marker so that the
converter's relation (data changing 0.2 ns to 0.9 ns after the edge) holds at
the pins. The lane tree's insertion, up to 136.0 ps at SS, stays below the
200 ps for which the data is held after the edge.

Resets and modes
----------------

``core_rst_n`` and ``lane_rst_n0`` to ``lane_rst_n3`` are asynchronous and
active low, and each is released through the synchronizer of its own domain.
You may reset any domain alone at any time, also in mid-traffic. No port
accepts a transfer while the logic behind it is in reset. What each reset does at the
ports is given in :doc:`interface` under the resets.

``test_mode`` and ``scan_en`` are static in each mode. Tie both to 0 in
functional use, which is the ``func`` mode of the SDC. In the ``shift`` mode
both are 1 and every clock runs at 100 MHz. In test mode each reset input
acts on its domain's registers directly, past the synchronizer. The SDC files
time no capture mode (``test_mode`` at 1, ``scan_en`` at 0).

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide, a ``VDD`` and ``VSS``
pair every 21.6 um over the whole L, running north to south. Connect your grid
to every strap along its length, because the block's drop was analysed with
each strap fed over its whole length. Signals use M1 to M7 and the block
leaves M8 and M9 to power. The lane partitions have their supply pins on M5,
under the top's own grid, so you connect them through the top.

The specification's static drop limit of 3% per rail belongs to the block and
counts from its M9 pins. It is shared between the levels, because their drops
add. The drop of your own grid up to the pins comes on top and belongs to your
own budget.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3% limit
     - Worst rail, run r16
   * - top level of the block
     - 2.5%
     - 1.22% (8.6 mV), an estimate on the SRAM views
   * - lane partition
     - 0.5%
     - 0.13% (0.9 mV)

The drop analysis counts 1.5 mW for each active SRAM. On the workload the
block takes 67.1 mW at TT (run r16), an estimate that rests on the SRAMs'
views.

Scan
----

The block has 16 scan chains between ``scan_in[15:0]`` and
``scan_out[15:0]``, shifted at 100 MHz with ``test_mode`` and ``scan_en`` at
1. Every flip-flop of both levels is on a chain. The scan flip-flop (SDFHx1)
has only an inverted output, so a chain inverts its data at every stage, and a
chain of odd length returns the complement of what it was given.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops (run r16)
     - Output
   * - 0 to 3
     - ``lane_clk0`` to ``lane_clk3``, the lane-domain flops of lane N
     - 247 each
     - inverted
   * - 4, 6
     - ``core_clk``, the core-side flops of lane N-4, then the top's
     - 1103 each
     - inverted
   * - 5, 7
     - ``core_clk``, the core-side flops of lane N-4, then the top's
     - 1104 each
     - true
   * - 8, 9, 11, 12, 14
     - ``core_clk``, the top's
     - 1054 each
     - true
   * - 10, 13, 15
     - ``core_clk``, the top's
     - 1055 each
     - inverted

The longest chain has 1104 flip-flops, so a full load takes 1104 shifts, or
11.04 us at 100 MHz. The lengths were taken from the stitched netlists and
every chain was shifted through in simulation (``make check-scan``).
