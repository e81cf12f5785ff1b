route-14: repair buffers off the macros (not kept)
==================================================

The third attempt after the rebuilt table, the grid and the outline. It
read route-11's global route again, net by net: the congestion report's
markers over the macros (capacity 0 on every layer there) name 296 nets,
and the nets that have a repair buffer among their pins carry 12,352 of
those markers' 14,062 overflow. In route-11's database after repair
(3_4_place_resized.odb) 759 ``wire`` buffers of the long-wire repair, 11
``place`` buffers and 7 ``load_slew`` buffers stood over a macro or its
halo: the repair puts them on the straight wire of its own estimate, and
legalization takes each to the nearest free site, so a chain over a macro
falls into the channels on both of its sides by turns (``wire19428`` at x
926 um to ``wire19429`` at x 478 um, across D1, 150 gcells of guide over
the macro). Nets that touch one of these buffers carry 6,288 of the 14,062.

Named cause: repair buffers legalized on both sides of a macro by turns.
Fix tried (commit 8fa8c03, flow/off_macros.tcl): before each legalization
(the placement stage's, and both in the tree stage's hook), each cell that
stands over a macro or its halo goes to the channel on the macro's west or
east side at its height, or to the band above the macro at its x, whichever
is nearer the other pins of its nets along the free area (between two
places of one macro row that a macro separates, the distance runs up to
the band and back); cells whose neighbours also move settle over up to
four passes.

The run started from route-11's resized database (the flow up to
3_4_place_resized is unchanged) and ran legalization, the tree and the
global route after the tree in a build of its own (8 threads,
``TSI_CLOCK_RULE=0``, as route-11).

Placement stage: 786 cells moved, 267 to a channel, 519 to the band; the
tree stage moved 16 and then 265 (the tree's repair). Nets with cell pins
on both sides of a macro of their row, after the tree: 248 in route-11,
185 here. Placed wirelength after legalization 3,345.2 mm (route-11:
3,344.9 mm).

Global route after the tree::

   route-11
   met1            224694        164860           73.37%             3 /  1 / 9019
   met2            284775        236103           82.91%             1 /  4 / 4990
   met3            286337        194070           67.78%             5 /  1 / 2702
   met4            200130         96592           48.26%             1 /  2 / 1076
   Total           995936        691625           69.44%            10 /  8 / 17787

   route-14
   met1            224721        165611           73.70%             3 /  1 / 8837
   met2            284775        239684           84.17%             1 /  5 / 4929
   met3            286337        195970           68.44%             7 /  2 / 3440
   met4            200130        101347           50.64%             2 /  3 / 1078
   Total           995963        702612           70.55%            13 / 11 / 18284

Overflow at the router's tenth iteration was 9,833 against route-11's
10,822, and 18,284 at the end against 17,787; routed wirelength 6,761.7 mm
against 6,634.3 mm. By region (scripts/overflow_regions.py, 15,547
markers): band 2,091 (route-11: 1,802), channels 482 (527), die-edge
strips 104 (111), over the macros 13,864 (14,152).

Reading: the zigzag chains were real, but the overflow over the macros
hardly moved when they were gone; other nets took their place there. The
router spills over the macros wherever the band and channels are full,
so the spill measures the free area's shortfall in tracks, not the
wiring of particular nets. As in route-13, the overflow improved early in
the iterations and ended within a few percent of route-11's.

The change was reverted (commit 4ca5d71), and the flow stays route-11's.
This was the third of the three attempts after the table, the grid and
the outline. Not read for this run: timing after global route.
