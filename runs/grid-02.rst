grid-02: the power grid of the present floorplan
================================================

The flow of commit 3d19308 ran from synthesis through the floorplan in a
clean clone (8 threads), to read the grid that flow/pdn.tcl builds on the
present ring floorplan for Integration notes, Power. The grid script has
not changed since the ring floorplan was introduced, so the run records its
figures rather than a change.

The pdn log::

   met4 pairs: 4 in the stack and leg columns, 1 in the core at most 470 um apart
   power sources: 142 feed points on VDD
   power sources: 140 feed points on VSS
   power sources: each of 40 macro supply bars carries a met5 via at half or more of the straps of its net across the macro

A count of the met5 shapes of ``2_floorplan.odb`` (die 2,305.98 x
1,923.04 um)::

   VDD met5 straps 71, width 1.6 um, length 2305.98 um, first at y 11.44 um, pitch 27.20 um
   VSS met5 straps 70, width 1.6 um, length 2305.98 um, first at y 25.04 um, pitch 27.20 um

Six ``PDN-0110`` warnings name met4 to met5 overlaps without a via, four
on VDD at y 528.84 um (1.0 um tall) and two on VSS at y 951.22 um (0.22 um
tall); their cause was not read. The flow's connection check was not run in
this record.

No IR analysis was run. Sign-off's ``ir`` check reads the finished
database, and no layout of the present floorplan has been finished.
