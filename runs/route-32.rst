route-32: the mended netlist to a final database
================================================

``make finish`` ran in a fresh build of the checkout at 8 threads
(detailed route at 14), from synthesis, on the RTL of 37fd877 with the
five-macro stacks of route-31. Stages ahead of a changed one were kept by
content. The flow moved from aeba65d to 9828078 during the run; the final
database and the figures below are those of 9828078.

Synthesis to the tree repeat route-31: the same slack after the tree's
repair (setup -0.003 ns, hold +0.028 ns at placement parasitics).

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan
     - 2 min, 3 min
   * - global placement
     - 24 min 19 s
   * - resizing, detailed placement
     - 15 min 10 s
   * - tree
     - 9 min 34 s
   * - global route with repair and antenna rounds
     - 25 min 2 s
   * - detailed route
     - 1 h 53 min (clock nets alone 342 s, then 17 iterations in 6,402 s)
   * - fill, final report with the clock balance ECO, GDS
     - about 15 min

Repair at global route (373da6e)
--------------------------------

route-31 repaired timing only on the routed database and changed 803 cells
there. Global route now repairs on its own parasitics first::

   repair_design: 230 slew, 8 capacitance violations; 127 resized, 192 buffers
   repair_timing setup: 319 endpoints, -1.226 ns to +0.014 ns (77 resized, 17 buffers, 5 cloned)
   repair_timing hold: 376 endpoints, 397 hold buffers

The route after the tree has no overflow (48.87% of the resources,
6,956 mm). The antenna rounds placed 4,794, 1,829, 719, 532 and 361 diodes
and 610 jumpers, and left 15 nets over the rule.

Clock nets sent round the stacks
--------------------------------

Every net from ``clk`` and ``mclk`` through the tree cells was measured by
the length of its guides against its pins' half-perimeter. After the
repair's incremental routes, and again after the antenna rounds, clock
nets ran far round::

   before the antenna rounds: clknet_leg_west 2249 um of guides for 464 um, clknet_branch_sw_2 1739 for 444
   after the antenna rounds:  clknet_leg_east 2579 for 467, clknet_quarter_east_1 2227 for 515

``clknet_quarter_east_1`` joins the east quarter inverter at gap 1 to the
mouth of gap 0, 460 um south through the south-east leg. Its guides ran
east on met3 to the die edge, down the east core edge past C0 on met4 and
back west along the south strip. A full second global route after the
antenna rounds (in 373da6e) kept that detour (2,214 um) and dropped the
rounds' jumpers, which left 451 nets over the antenna rule, so it was
taken out again (d912410).

A global route of a copy of the database with the clock nets alone (3,098
nets, 516 mm, 3 s) routes ``clknet_quarter_east_1`` in 662 um. Ahead of
detailed route, every clock net whose guides are longer by more than
100 um than in that route takes its guides (flow/clock_guides.tcl,
flow/pre_detail_route.tcl), and those nets are routed alone before the
signals. 29 nets took them, among them::

   clock guides: clknet_leg_east 2579 um, alone 649 um
   clock guides: clknet_quarter_east_1 2227 um, alone 662 um
   clock guides: clknet_stack_east 2139 um, alone 1525 um
   clock guides: clknet_feed_se_1 1615 um, alone 1297 um

Detailed route converged with them in place::

   detailed route 1: 1 iterations, 0 violations, 342 s
   82670 55022 44920 13514 3591 1134 663 432 169 108 75 17 17 2 2 2 0
   detailed route 2: 17 iterations, 0 violations, 6402 s

with 5,396.6 mm of wire and 759,567 vias. The first start of this route, on
the global route with the second full route, was stopped in its first
iteration once its 451 antenna nets were found.

The routed clock
----------------

``make clock-report`` on the routed database (5_2_route.odb with its
extraction):

.. list-table::
   :header-rows: 1

   * - at ss
     - route-31
     - route-32
     - limit
   * - clk insertion
     - 4.004 ns
     - 3.240 ns (``u_c3/u_macro/clk1``)
     - 3.5 ns
   * - clk skew
     - 1.396 ns
     - 0.605 ns (earliest ``u_d3/p1_rdata[8]`` at 2.635 ns)
     - 0.6 ns
   * - clock-path slew
     - 1.231 ns
     - 0.455 ns
     - 0.75 ns

At ff the tree reads 1.446 ns and 0.308 ns, and ``mclk`` 1.416 ns and
0.052 ns at ss. Skew misses by 5 ps. The three registers of
``clknet_leaf_29`` (``u_d3/p1_rdata[8]`` to ``[10]``) arrive at 2.635 ns
and every other sink at 2.665 ns or later, so their clkinv_8 leaf runs
ahead on its light load. flow/clock_eco.tcl gives it a clkinv_4 in place
ahead of the final report, fills the freed sites and routes its two nets
again (0 violations); the tree's cells are held with dont_touch, which
stopped the first try (ODB-0368) until the script lifted it for the swap
alone (9828078).

Repair stage
------------

Timing of the routed database, each mode and corner in a session of its
own on its extraction:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func ss
     - -0.829 (208 endpoints)
     - +0.269
   * - func ff
     - +3.948
     - +0.031
   * - shift ss
     - +0.971
     - +0.269
   * - shift ff
     - +8.149
     - +0.031

with 2,239 slew misses (worst ``u_d3/u_macro/web0``, 7.53 ns, the port 0
write enable at the die edge) and one capacitance miss. The repair stage
resized 191 cells and added 117 buffers for slew, reached +0.014 ns of
setup on its estimate and added 17 hold buffers. Its route of the 884
changed nets did not converge::

   Short          met1 9713   met2 7351   met3 1814   met4 971   (iteration 0: 24892 violations)
   about 14,000 at 90% of iteration 1

The shorts lie mostly against nets that kept their wires, as in route-27
and route-31. The stage was stopped, TSI_ROUTE_REPAIR is 0 (ac4a170), and
the fill follows detailed route, so the final database keeps the routed
misses above.

Not done in this run: a repair on the routed database that converges, and
the antenna repair after detailed route, which the repair stage holds.
