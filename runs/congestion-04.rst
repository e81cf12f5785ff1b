congestion-04: placement density and flip-flop area in the centre slots
=======================================================================

Global placement of the current netlist (commit 3e1388c: synth-03's tables,
the profile read from the lookup's registers, 549,587 um2 synthesized and
632,168 um2 after scan replacement) reports why the centre slots fill::

   [INFO GPL-1004] Minimum Feasible Density        0.6700 (cell_area / free_area)
   [INFO GPL-0110] Timing-driven: new target density: 0.73498625
   [INFO GPL-0079] New target density: 0.9176806
   [INFO GPL-0053] Target density 0.9962 exceeds the maximum allowed 0.9900.
   [INFO GPL-0057] Target density at minimum routing congestion: 0.9177

The area that placement may use is the two centre slots and the channels at
their 30% partial blockage, about 0.94 mm2 for 0.63 mm2 of cells. The
requested density of 0.60 is below what fits, the timing-driven step raises
it to 0.73, and the routability-driven step inflates congested cells until
the target passes 0.99 and then keeps its best iteration at 0.92. The lower
centre slot holds 14,140 of the profiles' 15,178 cells and a third of the
pending table; the floorplan check reads 78.6% and 60.8% placed density
there (limit 60%).

Each attempt below was judged with ``make route-probe`` (ten congestion
iterations, the flow's layer adjustments, no pin access) on the database
after global placement. The probe now leaves out nets of more than 1,000
pins (the unbuffered scan enable and the ungated clock), which the flow
buffers or builds as a tree before its own route; with them in, the router
stopped on attempt 1 with an internal error::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (1, 189) usage=65535 limit=3000

Baseline. The flow's own placement of 3e1388c (density 0.60,
routability-driven), from the release run's build: overflow 24,979. The
congestion report puts 60% of it in gcells over the SRAMs (capacity 0: wires
that cross a macro instead of going round), most over the connection
macros beside the centre (C0, C1, C2) and the signaling macro S0 above it,
and the nets that appear in the most overflowing edges are the profile word
outputs (``u_profiles/g_profile[*].g_word[*].word_q``) and
``lookup_tables``, the profile lookup that fills the lower centre slot. Every
channel's demand at its cut is below its width (``make route-probe``'s
channel table), so the channels are not where the route fails.

Attempt 1, density without inflation. ``PLACE_DENSITY = 0.70`` (above the
minimum feasible) and ``GPL_ROUTABILITY_DRIVEN = 0``, so that placement
spreads the cells evenly instead of raising its target to 0.92. Wirelength
fell by 7% (HPWL 2,577 mm against 2,784 mm), but the overflow rose to
36,675: without the inflation the cells of the profiles and the pending
table pack the lower centre slot to the same density and the wires that
leave it cross the neighbouring macros (met1 10,342, met2 15,522). The
flow keeps the routability-driven placement.

Attempt 2, flip-flop area. The pending table's entries, the signaling
update queues and their write buffers behind one clock gate an entry, so
that 3,896 enable flip-flops (sedfxtp_1 after scan replacement, 36.3 um2)
become plain scan flip-flops (sdfxtp_1, 26.3 um2). Synthesized area
515,068 um2, 597,648 um2 after scan replacement (-5.5%); the 46% outline
shrinks with it (core 2,277.00 x 1,917.60 um).

.. list-table::
   :header-rows: 1

   * - placement
     - cell area after scan (um2)
     - HPWL (mm)
     - probe overflow
   * - baseline (3e1388c, release run)
     - 632,168
     - 2,784
     - 24,979
   * - attempt 1, density 0.70 without inflation
     - 632,168
     - 2,577
     - 36,675
   * - attempt 2, gated storage words
     - 597,648
     - 2,752
     - 34,986

For scale: the flow's own global route of the release run (after the tree
and timing repair, with pin access, thirty iterations) counts 65,618, against
95,607 for route-05 and 24,979 for the probe of its placement, so the probe
reads about a third of the flow's figure on this placement.

The gated storage words lowered the area but not the overflow. Under the 46%
rule the outline follows the cell area, so the core shrank by 17 um in each
direction and the channels by 3 to 4 um, and global route lost 4% of its
capacity (862,955 against 892,115) while the demand stayed where it was
(594,005 against 598,797). The minimum feasible density moved only from
0.67 to 0.66. Neither attempt reached the baseline, so the flow keeps its
placement settings and the RTL keeps its enable flip-flops: the change adds
200 clock gates to a tree whose gated leaves already detour (route-05), for
no gain in routing. The gated-storage RTL was written and checked (make
bench, xcheck, mutants 28 of 30 and 19 of 20, lines 99.8%, branches 99.2%),
and is not in the repository.

Together with congestion-03 these are the attempts at the outline and at
the centre's cells: neither a larger share of the die for the channels,
more layer capacity, a lower density target, nor 5.5% less cell area brings
the overflow near zero. The wiring that the centre tables need per unit of
cell area is more than met1 to met4 carry at 46% utilization, and the
outline cannot grow past the locked die area (4,624,000 um2, 42% at this
netlist).

Not run: the clock tree and the flow's global route of either attempt.
