Run r24: trial of release 1.3
=============================

Release 1.3 was laid out for the first time with the two patches committed then (commit 8e8dfbd):
the reset terms of release 1.2's gates and the Reload gates of the live coefficients, their copies
at the correction's entry, the taps and the SRAM read registers. The flow settings were copies of
the grade's, and the lane partition was the grade's as built. ``make lowpower-gds THREADS=4`` ran in
a clone of the project, and ``signoff run signoff/kolding_cal_4800_lp.toml --only timing,power``
read the result. Every comparison with release 1.2 takes run r22's kept build of the grade.

Netlist and stages
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 trial
     - Release 1.2 (r21, r22)
   * - cells after synthesis, registers
     - 75,780; 12,671
     - 73,645; 12,653
   * - clock gates
     - 76
     - 57
   * - placement, setup WNS at SS
     - -387.0 ps
     - -38.5 ps
   * - clock tree, setup and hold WNS
     - +14.6 ps, +2.2 ps
     - +17.0 ps, +2.6 ps
   * - ECO stage, extracted, setup (SS) and hold (FF)
     - +22.3 ps, +5.6 ps
     - +19.9 ps, +6.4 ps
   * - cells of the final netlist, SLVT share of the top
     - 80,740; 26.31%
     - 78,828; 23.30%
   * - sign-off setup and hold
     - +28.9 ps, +5.6 ps
     - +26.3 ps, +6.1 ps

The placement's miss is one cone. All ten worst endpoints are the partial products of channel 3's
gain multiplier (``u_offset_gain.g_channel[3].u_gain.partial``), behind 1,166 ps of logic: an OR2,
four full adders with inverters between them, two majority gates and three AO21 stages. Release
1.2's placement had no such cone, and placement repair, which keeps pins and takes no SLVT, could
not reach it. The repair after the tree closed it (+14.6 ps), as the cube product's slice closed
in run r20.

The Reload banks raise the SLVT share by about three points, so it was measured before any
recovery: 26.40% on the routed netlist and 26.31% on the final one, under the specification's 28%
with little room.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - ``core_clk`` at the tree stage
     - Release 1.3 trial
     - Release 1.2
   * - buffers, of which leaves
     - 585, 500
     - 531, 454
   * - levels from the pin
     - 5 to 8
     - 4 to 6
   * - latency at SS (estimated wires)
     - 229.8 to 283.7 ps
     - 182.2 to 239.9 ps
   * - sign-off latency and skew
     - 246.4 ps, 17.4 ps
     - not in run r22's record

The tree builder balances every gated branch against the free-running registers. A gate's branch
holds the gate and one or two buffer levels under it, and the builder reports the gates 131 ps
before the last register. The builder also moves each gate towards its registers: placement had
left the capture gates 35 to 57 um from their registers' centroid, and after the tree stage all
but three gates lay within 9 um of it, the farthest 28.9 um. Every other register was delayed to
match the gated branches, so the whole tree moved about 45 ps later.

Enables and launches
--------------------

From ``scripts/path_classes.tcl`` on the final database with its extracted wires, SS, ``func``.
The worst enable path of any gate had 128.9 ps (``u_estimator.t[3]`` into the gate of
accumulator 27), and the new gates had 176.0 ps or more, most from the core reset synchronizer.
The bank's clock arrival is the mean at its registers, against the same registers in release 1.2.

.. list-table::
   :header-rows: 1

   * - Gated bank
     - Registers
     - Clock arrival (ps)
     - Release 1.2 (ps)
     - Worst launched path (ps)
     - Release 1.2 (ps)
   * - coefficient copy, channels 0 to 3
     - 4 x 112
     - 266.0 to 269.5
     - 220.2 to 221.6
     - +60.9 to +69.2
     - +33.8 to +42.8
   * - tap copies, channels 0 to 3
     - 4 x 32
     - 261.9 to 266.9
     - 222.6 to 224.6
     - +58.3 to +69.3
     - +39.3 to +46.5
   * - live coefficients
     - 4 x 112
     - 266.0 to 273.0
     - 220.8 to 223.5
     - +498.6 or more
     - +498.6 or more
   * - capture read registers
     - 4 x 64
     - 268.8 to 274.4
     - 222.5 to 224.4
     - +201.9 or more
     - +190.5 or more
   * - live taps, saved-set and error read registers
     - 32, 48, 32
     - 263.5 to 267.6
     - 221.3 to 221.5
     - +230.8 or more
     - +213.0 or more

Every bank arrives 37 to 52 ps later than in release 1.2, but so does the rest of the tree (43 ps
on the mean of all 76 banks), so the launched paths lost nothing. The paths from the coefficient
copy keep twice the 30 ps that the plan requires.

Shift-mode hold of gated registers
----------------------------------

In shift mode ``scan_en`` is held at 1, and OpenSTA passes no rising edge through an ICG whose
test enable is held at 1. The trial's layout was read in the layout tool's timer with the
committed shift constraints and again with ``scan_en`` left free. Both gave the same 2,002 hold
endpoints under 20 ps at FF and the same worst path. Of the 3,868 scan inputs of gated registers,
every one had a hold path in the shift scene, the worst at +5.7 ps. The sign-off's shift mode at
FF named the same worst path (``u_correction.coefficient[247]`` to ``coefficient[298]``, a gated
register, +5.6 ps). The layout tool's timer therefore times the gated registers in shift mode as
the sign-off does, and the flow's hold repair covers them. No flow-only shift view was added.

Power
-----

.. list-table::
   :header-rows: 1

   * - Standard cells at TT, workload at 834 ps
     - Release 1.3 trial (mW)
     - Release 1.2, r22 (mW)
   * - clock tree and gates
     - 6.22
     - 6.71
   * - registers
     - 21.10
     - 22.66
   * - combinational cells
     - 19.06
     - 18.20
   * - standard cells (target 42.81)
     - **46.38**
     - 47.57

.. code-block:: text

   power_target: standard cells    46.379 mW  (total less macro and pad)
   power_target: FAIL standard-cell power 46.379 mW is above the limit of 42.810 mW

The registers fell by 1.56 mW and the tree by 0.49 mW. The combinational cells rose by 0.86 mW,
with three points more SLVT. A threshold swap tried on the trial's final database (SLVT cells with
60 ps of slack to LVT, then LVT cells with 100 ps to RVT) cut the internal power of the
combinational cells by 16% in an estimate at SS with default activity, so the SLVT cells cost
power as well as share. In the tree, the 327 BUFx8 cells take 4.44 mW of the 6.22, of which
3.19 mW is switching power into register clock pins and leaf wires.

Tree trials
-----------

The tree stage was repeated on the trial's placement with the tree alone changed and the power
estimated at SS with default activity, so only differences count.

.. list-table::
   :header-rows: 1

   * - Tree setting
     - Buffers (leaves)
     - Latency at SS (ps)
     - Clock power against the trial
   * - the grade's (trial)
     - 585 (500)
     - 229.8 to 283.7
     - 
   * - each gate placed at its registers' centroid and legalized first
     - 586 (501)
     - 247.7 to 300.8
     - +0.5%
   * - BUFx4 leaves (``-sink_clustering_buffer``)
     - 1,182 (1,035)
     - 214.1 to 276.0
     - +3.9%
   * - a slew aim of 50 ps at the registers
     - (479)
     - 217.1 to 293.0, skew 75.9
     - -1.6%
   * - BUFx16f root, no BUFx24
     - (523)
     - 221.3 to 283.6
     - -1.0%

Placing the gates first only moves them where the builder puts them anyway, and lengthens the
trunk. Smaller leaves need twice as many buffers and cost more than they save, because the leaf
power is mostly the register clock pins and wires that any leaf must drive. The slew aim saves
1.6% of the tree for 22 ps more skew. None of these was taken: the tree's share is cut by the
gates themselves.

Decision
--------

The trial closes timing with margin and the gated banks keep their launched paths, so the Hold
and Isolate patches can follow as planned. The target needs 3.57 mW more. The recovery stage must
bring the SLVT cells down, for the share and for their internal power. The tree keeps the grade's
settings.

Not run here: the other sign-off checks, flat timing, the project's scripts and power by unit.
The trial's layout picture was not drawn.
