route-01: first global route, on the cts-01 database
====================================================

Global route ran on the clock tree database of cts-01 (placement place-03,
104,390 instances, 84,596 routed nets, 5.91 m of half-perimeter wirelength)
with the routing hooks of this run (``flow/pre_global_route.tcl``), signals
on met1 to met4 and met5 for the grid only. The SRAM macros obstruct met1 to
met4 over their whole area, so every signal crosses a macro row or column
through the channels.

.. list-table::
   :header-rows: 1

   * - layer adjustment, met1 to met4
     - total overflow
     - wirelength
   * - 0.2 on every layer (the platform's)
     - 162,064, met2 demand 111% of supply
     - 11.09 m
   * - 0.45, 0.35, 0.1, 0.1, in the flow stage, 27 minutes
     - 216,784, usage met1 117%, met2 125%, met3 99%, met4 89%
     - 10.94 m

Two more settings (0 on every layer, and 0.6, 0.45, 0.2, 0.15) were stopped
after 20 of 30 congestion iterations with overflow still above 28,800. Tool
line of the flow stage::

   [INFO GRT-0303] Global routing runtime = 00:27:04

The congestion map shows overflow over every macro, where the router has
detoured over blocked area, and not only at the channel mouths, so soft
blockages at the mouths cannot cure it. The cause is the channel capacity
across the macro rows and columns. Nets with pins on both sides of a cut
across the die, against the open length of that cut:

.. list-table::
   :header-rows: 1

   * - cut
     - nets that cross
     - open length
     - tracks in the open length
   * - y = 1,240 um (rows of D2, S0 and C2)
     - 1,043
     - 264 um
     - 573 on met2 and 286 on met4, less the met4 straps
   * - y = 1,720 um (north row)
     - 737
     - 264 um
     - the same
   * - x = 1,900 um (east column)
     - 1,087
     - 333 um
     - 980 on met1 and 490 on met3
   * - x = 400 um (west column)
     - 828
     - 333 um
     - the same

Across y = 1,240 um the crossing nets belong to the top level (265, SRAM
addresses and data among them), ``u_pipe`` (194), ``u_trib_table`` (132),
``u_cm_stage`` (75) and ``u_arb`` (58), with 90 scan, 19 clock and 9 reset
nets. Placement spreads the large units over every channel: ``u_pipe``
(8,913 cells) has cells in all twelve column and row regions, 996 of them in
the north-west channels, and ``u_trib_table`` has 1,324 cells beside D2. Over
the whole die the routing demand is about 75% of every raw track on met1 to
met4.

Antenna repair (``repair_antennas -iterations 5 -ratio_margin 30``) in a
separate session on a route of this kind found 1,720 net and 2,477 pin
violations, added 293 jumpers and 6,551 diodes, reported ``GRT-0243 Unable
to repair antennas on net with diodes`` on one net, and had not finished its
rerouting after an hour; the figures are inflated by the detours.

Conclusion. No layer setting brings the overflow near zero. The outline is
the smallest that three columns with 60 um channels allow and the logic fills
46% of the area free of macros and halos, so the channels must carry about
three quarters of their raw capacity. The fix belongs to placement and the
floorplan (units kept beside the macros and pins they serve, wide buses kept
local), which this first pass does not have. The first pass therefore routes
with congestion allowed (route-02).

Not run here: detailed route, fill, GDS and the decks.
