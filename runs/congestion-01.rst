congestion-01: where the channels overflow, judged at global route
==================================================================

route-01 and route-02 left 175,000 to 217,000 of global route overflow on
met1 to met4. This study looked for the cause on the placed database of
place-05 and tried the fixes that the cause suggests, each judged at global
route (layer adjustments 0.45, 0.35, 0.1 and 0.1; "i0" without congestion
iterations, "i10" with the flow's ten). No variant went through the clock
tree or detailed route.

Cause. About 1.5 mm2 of the core is free of macros and halos, and the first
route of place-05 already uses 89% of the derated met1 to met4 resources
before any detour (met1 106%, met2 96%, met3 83%, met4 68%; 196,566 overflow,
8.22 m of wire for 5.72 m of half-perimeter wirelength). The partial
blockages of the floorplan cover only the channels between two macros, so
the channels between the outer SRAM edges and the core edge take cells at
the full placement density. The two large tables spill into them:
``u_profiles`` (27,519 cells) has 4,251 cells beside C0 and 1,732 beside D0,
``u_cm_stage`` (18,483 cells) 1,573 beside C1, and ``u_sig1`` runs along the
whole north edge. Most nets that cross a macro row are internal to one such
spread unit:

.. list-table::
   :header-rows: 1

   * - cut
     - nets across
     - tracks after adjustment
     - internal to one unit
   * - y = 1,242 um
     - 1,005
     - 630
     - about 650 (``u_pipe`` 205, ``u_trib_table`` 153)
   * - y = 1,725 um
     - 701
     - 630
     -
   * - x = 1,903 um
     - 1,115
     - 980
     - ``u_profiles`` 354, ``u_cm_stage`` 134, ``u_sig1`` 102
   * - x = 411 um
     - 829
     - 980
     -

Of the 5.72 m of half-perimeter wirelength, ``u_profiles`` has 1.39 m, nets
between units 1.36 m, ``u_cm_stage`` 0.96 m and ``u_pipe`` 0.51 m. The
macros' read data buses are a small share.

.. list-table::
   :header-rows: 1

   * - variant
     - utilization, core width
     - overflow i0, wire
     - overflow i10, wire
   * - place-05 as built
     - 46.0%, 2,301.84 um
     - 203,892, 8.40 m
     - 175,197, 9.33 m
   * - 8 profiles
     - 43.2% (misses 46%), 2,291 um
     - 211,935, 8.26 m
     - not run
   * - 20 um halos
     - 46.0%, 2,418 um
     - 211,795, 8.78 m
     - not run
   * - edge channel blockages (``flow/edge_channels.tcl``)
     - 46.0%, unchanged
     - 105,426, 7.23 m
     - 73,954, 7.95 m
   * - 20 um halos and edge blockages
     - 46.0%, 2,418 um
     - 91,316, 7.50 m
     - 48,648, 8.28 m
   * - S0 and S1 in the middle rows, edge blockages
     - 46.0%
     - 200,473, 8.37 m
     - 178,609, 9.18 m
   * - 8 profiles, 20 um halos, edge blockages
     - 46.0%, 2,362.56 um
     - 66,917, 6.69 m
     - 31,216, 7.32 m
   * - exclusive region for the profiles and the pending table
     - global placement diverged (GPL-0302 density -0.16, GPL-0307)
     -
     -

Fewer profiles alone, or wider halos alone, leave the tables free to spread
over the same channels, and the overflow does not fall. S0 and S1 in the
middle rows split the centre and send the pipe's traffic across a macro row.
The edge channel blockages halve the overflow at the same outline and
utilization. Taken through repair and detailed placement, that variant gave
69,021 overflow at i10 (86, 89, 78 and 63% on met1 to met4) and a slow-corner
WNS of -0.42 ns with ideal clocks, against -0.62 ns for place-05; the centre
then fills to 74% and still overflows. With 8 profiles and 20 um halos as
well, the 46% rule sets the core at 2,362.56 x 1,988.32 um, and the overflow
falls to 27,500 at i10 with a WNS of -0.56 ns.

Decision. ``flow/edge_channels.tcl`` (a partial blockage over every channel
between a macro's halo and the core edge, at the density of the channels
between macros) is the first change of the next placement. It is not in the
flow of route-02, whose database was placed before it. Halos of 20 um and 8
profiles change the plan and the specification and are left for that
decision. None of these variants reaches zero overflow, so the floorplan
needs more than blockages. Not checked: the clock tree, hold, detailed
route and the floorplan check on any variant.
