r06: power grid joined through M7, DRC, drop and power
======================================================

Both levels were built to GDS at commit ``e2eb3c4``, and the sign-off ran
every layout, timing and deck check on the top, the function and logic checks
aside. The first build of this run joined the M8 mesh to the M5 straps by a
stack of vias, because M6 and M8 both run east to west. The sign-off's DRC,
which runs on a sample of 89 of the die's 441 windows, failed two rules that
stock blocks keep:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 698 s
           fail rule/M6.W.2: 420 of 'Max. vertical width of M6 : 640nm' at (49.68, 48.60) ...
           fail rule/V7.M7.EN.1: 79 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The markers stand every 2.16 um along the M8 straps, at each crossing with an
M5 strap. There the stack drew an M6 pad as tall as the M8 strap (1.6 um) and
V7 arrays wider than their M7 pad. The grid now has M7 straps 0.544 um wide
under the M9 straps, joined to M6 with a cut pitch of 0.078 um and to M8 with
the default arrays, and no stack skips a layer. The DRC then passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - M5 to M8 stack
     - M7 straps
   * - DRC items passed
     - 3 of 5
     - 3 of 3
   * - Static drop, worst rail
     - 1.94% (13.6 mV)
     - 1.19% (8.4 mV)
   * - Power on the workload (mW)
     - 64.9
     - 64.6
   * - Setup slack (ns)
     - 0.031
     - 0.024
   * - Hold slack (ns)
     - 0.004
     - 0.006

With the M7 straps the top passed placement, macros, grid, routing, LVS,
slack, clocks, electrical, power and the static drop. Synthesis gave 71,939
cells at the top; routed, the top holds 76,501 cells beside taps and fill, of
which 15.6% are SLVT. The die is 205.74 um square less a 102.87 um notch, and
the placed L is 53.1% full. The tree reaches the top's registers 194 to
259 ps after the pin, at the slow corner.

The drop is an estimate: the SRAMs and the lane partitions count only with
the power that their views and the 1.5 mW per SRAM give. The lane partition's
own drop passed its 0.5% limit in its own run. Not run: the function and logic
checks, the DRC on the other 352 windows, and the flat timing across the
partitions.
