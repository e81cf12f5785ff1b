outline-01: a taller band at 40% (probe, not a design change)
==============================================================

After route-14 the overflow over the macros read as the free area's
shortfall in tracks rather than the wiring of particular nets. This probe
measures how much of it the band's height buys. It ran the flow of commit
06da316 (route-11's) from the floorplan to the global route after the tree
in a build of its own, with one change: the utilization rule of the outline
set to 40% in place of 46% (flow/geometry.tcl, ``target_utilization``), at
4 threads, ``TSI_CLOCK_RULE=0``. The width stays set by the channels, so
only the band grows.

Floorplan (``outline:`` lines of the floorplan log)::

   core height um                   1961.12   (route-11: 1876.80)
   band height um                   554.9     (470.6)
   aspect ratio                     1.195     (1.248)
   utilization of free area pct     40.1      (46.0)
   die area um2                     4641733   (4443259)

The die is over the specification's limit of 4,530,000 um2, so this
outline cannot ship; it is a measurement only.

Global route after the tree::

   met1            257218        165000           64.15%             2 /  1 / 1725
   met2            321363        232931           72.48%             1 /  2 / 1299
   met3            323408        201923           62.44%             4 /  0 / 684
   met4            226151         95497           42.23%             1 /  2 / 324
   Total          1128140        695351           61.64%             8 /  5 / 4032

Against route-11 (17,787 at 69.44%), 84 um more band gives 13% more
capacity for the same demand and takes the overflow to 4,032, still not
zero. By region (scripts/overflow_regions.py, 3,596 markers): band 328,
channels 236, die-edge strips 3, over the macros 3,128. Routed wirelength
6,445 mm (route-11: 6,634 mm).

Reading: at the specified 46% the free area is short of tracks, and the
die limit leaves at most about 37 um more band height (about 4,530,000 um2
against 4,443,259), well short of the 84 um that still overflowed here. The
macros and their halos take 3.07 mm2 of a 4.44 mm2 die, and the macros block met1 to met4 over all of
it, while met5 carries power only (Specification, Power grid), so every
signal route runs through the band, the channels and the strips. Closing
global route at this size needs a change to that budget (a routing layer
over the macros, fewer or smaller macros, or a larger die), which is the
specification's to make. Not read for this run: timing.
