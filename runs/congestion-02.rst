congestion-02: what the outline can do for the overflow
=======================================================

With the edge channel blockages in the flow, global route of the 46%
floorplan still overflows (73,954 at ten congestion iterations in
congestion-01, 93,574 in route-03 after the clock tree). This study asked
what the outline itself can buy: lower utilization (a wider core with the
plan's 10 um halos) or wider halos at 46%, which also widen the core but
hold no cells. Each variant ran the flow's floorplan and global placement
on the netlist of synth-02, then detailed placement and global route in one
session with the layer adjustments of the flow (0.45, 0.35, 0.1, 0.1), as in
congestion-01, with 0 and 10 congestion iterations. No variant went through
repair, the clock tree or detailed route.

The control (46%, 10 um halos, edge blockages) reproduced congestion-01's
figures exactly, and a run at 45% moved the overflow by 3 to 6%.

.. list-table::
   :header-rows: 1

   * - variant
     - core (um), ratio
     - overflow i0
     - overflow i10
     - wire i10 (m)
     - die (mm2)
   * - 46%, 10 um halos (control)
     - 2,301.84 x 1,988.32, 1.16
     - 105,426
     - 73,954
     - 7.95
     - 4.624
   * - 45%
     - 2,318.40 x 1,988.32, 1.17
     - 102,437
     - 69,570
     - 8.00
     - 4.657
   * - 40%
     - 2,415.46 x 1,988.32, 1.21
     - 138,316
     - 104,037
     - 9.13
     - 4.851
   * - 34%
     - 2,569.10 x 1,988.32, 1.29
     - 283,278
     - route stopped (GRT-0228)
     -
     - 5.158
   * - 46%, 20 um halos (congestion-01)
     - 2,418.22 x 1,988.32, 1.22
     - 91,316
     - 48,648
     - 8.28
     - 4.857
   * - 46%, 30 um halos
     - 2,539.20 x 1,988.32, 1.28
     - 103,707
     - 48,454
     - 8.76
     - 5.098

Lower utilization makes the route worse. The 46% rule counts every channel
as free area, but the 30% blockages take 70% of each channel from the
placer, which then works at about 70% and raises its target density to
match::

   [INFO GPL-0019] Utilization: 69.568 %
   [WARNING GPL-0302] Target density 0.6000 is too low ... Automatically adjusting to uniform density 0.7000.

A wider core lowers that uniform density, so every unit spreads over the
larger area and the wires grow faster than the tracks: half-perimeter
wirelength goes from 4.84 m to 5.63 m and 7.27 m at 46, 40 and 34%. A
placement density of 0.52 at 40% was raised back to 0.63 and gave the same
result, and 0.70 did not keep the logic together.

Wider halos help only the detours. At i0 the 30 um halos route no better
than the control, and at i10 they give the router room to go round the
macros. What remains is in the centre tables: with 30 um halos the centre
logic holds 29,062 of the 39,388 overflow that the congestion report lists
(the report stops at 20,000 gcells), and ``u_profiles`` (0.21 mm2),
``u_cm_stage`` (0.14) and ``u_trib_table`` (0.05) fill 68 to 75% of their
rows. The 30 um halos also leave two rows between stacked macros where the
plan needs 14, and the grid's channel repair fails at the floorplan
(``PDN-0179``), so that variant kept the grid's halo at 10 um.

Decision. The outline does not close the route: neither utilization nor
halos reach zero, and the 1.3:1 ratio (33.5% at 10 um halos) is the worst
case of all. The overflow that remains belongs to the netlist of the centre
tables, which is where the next change has to be made. The flow stays at
46% with 10 um halos. Not checked: the floorplan check, timing after repair
and IR on any variant, and 20 um halos in this flow (that row is
congestion-01's).
