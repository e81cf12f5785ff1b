route-16: the ring floorplan at global placement and global route
=================================================================

The flow of commit fa16ddd ran from the floorplan to the global route after
the clock tree with 8 threads, on route-11's netlist (RTL frozen at
d898374, synthesis reused): the macros unturned in a ring, the D stack on
the west edge, the C stack on the east edge, S0 and S1 at the south and
north centres, and the logic in the core region between them (Specification,
Floorplan). The trunk's routing rule was held back on this route
(``TSI_CONGESTED_ROUTE=1``), so its overflow does not count the trunk's
width; route-16r below is the same route with the rule.

Floorplan (``outline:`` lines of the floorplan log)::

   west gap heights um              42.64 54.02 37.70 54.02 44.02
   east stack orientations          MY MY R180 R180
   east gap nets                    107 142 70 167 132
   east gap heights um              45.36 56.74 37.70 56.80 46.74
   east stack height um             1912.16
   s0 strip nets and height um      19 26.32
   core width um                    2300.00   (route-11: 2342.78)
   core height um                   1912.16   (1876.80)
   core region width um             893.80
   leg width um                     95.35
   aspect ratio                     1.203     (1.248)
   utilization of free area pct     46.0      (46.0)
   die area um2                     4444222   (4443259)

The floorplan check passes all 92 verdicts on the global placement,
among them every gap and strip at its derived height and rows, the ratio
and the ECO reserve in the north-east leg. Density after global placement:
core region 57.9%, legs 56.5%, gaps 9 to 13%, strips 10 to 11%.

After global placement (``make unit-stats``), against route-11 on the same
netlist::

   placed wirelength (half perimeter)   2,846 mm     (3,208 mm)
   pending table (u_cm_stage)             717 mm       (864 mm)
   vertical cut, most nets per track    502 nets, 723 tracks (0.69) at x 1630.5 um
                                        (route-11: 1,150 nets, 1,501 tracks (0.77) at x 2005.5 um)
   horizontal cut, most nets per track  507 nets, 599 tracks (0.85) at y 430.4 um
                                        (route-11: 475 nets, 622 tracks (0.76) at y 680.4 um)

A cut's tracks are those of its length outside the macros at 2.94
horizontal and 2.39 vertical tracks per um. The band's fullest vertical cut
ran through the band and a channel; the ring's fullest cuts are the core's
edge beside the C stack and the row of S0, D0 and C0 with the two south
legs, whose vertical tracks carry every net between the south gaps and the
core.

Global route after the tree::

   route-11
   met1            224694        164860           73.37%             3 /  1 / 9019
   met2            284775        236103           82.91%             1 /  4 / 4990
   met3            286337        194070           67.78%             5 /  1 / 2702
   met4            200130         96592           48.26%             1 /  2 / 1076
   Total           995936        691625           69.44%            10 /  8 / 17787

   route-16
   met1            221539        151472           68.37%             2 /  1 / 902
   met2            285777        182974           64.03%             1 /  2 / 4861
   met3            290074        172578           59.49%             3 /  1 / 691
   met4            204166         79416           38.90%             1 /  2 / 551
   Total          1001556        586440           58.55%             7 /  6 / 7005

The ring takes the overflow from 17,787 to 7,005 and the demand from
691,625 to 586,440 on the same capacity. The horizontal layers nearly
clear (met1 9,019 to 902, met3 2,702 to 691), and what is left is
vertical. Routed wirelength 5,565 mm. By region (``make overflow-map``,
all 6,736 markers)::

   region             horizontal   vertical   gcells
   over macros              1187       5104     6219
   core                       62         19       78
   legs                       12         93      101
   gaps                      188        150      318
   strips                     14          9       19
   columns                     0          0        0

   over macros c0            126       1668     1743
   over macros c3            120       1308     1424
   over macros c1            361        951     1302
   over macros c2            360        830     1186
   over macros s0            192        306      496

The core region, the legs and the strips are nearly clear. 91% of the
overflow lies over the C stack and is vertical. The nets with guides over a
C macro (771 nets with two or more gcells over a macro) fall in three
groups:

- 67 nets, 3,674 gcells over C macros, join cells at the east die edge in
  two or more gaps of the C stack: the egress output registers of one lane
  and gates of another (``u_pipe/eg_data[25]`` at y 1,890 um in gap 4 to
  ``u_pipe/_3726_`` at y 1,433 um in gap 3), and repair buffers that drive
  the strobe registers of three lanes (``wire17647`` to
  ``u_arb/req_fresh[0..2]`` at y 35, 489 and 1,430 um). Their Steiner
  trees run north-south over the stack.
- 195 nets, 3,266 gcells, end on a C macro pin, most of them C0's and C3's
  (1,474 and 972), whose port 0 edges face the die-edge gaps 0 and 4 and
  reach the core only through the south-east and north-east legs.
- 135 nets, 1,992 gcells, join the core and a gap, among them C capture
  registers in gap 1 whose routes take the gcell row along C0's edge.

The first group is the ring's own: in the band all four egress lanes stood
within 470 um of each other on one edge. The port and capture registers
reach their pins only after global placement (flow/port_registers.tcl,
flow/capture_registers.tcl), so the placer spreads a lane's logic where the
registers happened to be. Run route-17 locks them at their pins through
global placement.

Full-cycle wires after the tree (``make long-paths`` on this run's
``4_cts.odb``, slow corner with OCV and uncertainty), against
signoff-09::

   class                               route-16    signoff-09
   C capture to D port 1 address        +5.440      +5.180
   C capture to S port 1 address        +5.845      +5.252
   C capture to S port 0 address        +3.874      +3.267
   D capture to egress registers        +1.512      +1.499
   S capture to egress registers        +1.929      +1.386
   S port 0 read to its capture         +4.176      +4.360

Every class is at least as good as in the band except the S port 0 read to
its capture (0.18 ns less, still +4.18 ns). Setup after the tree at
placement parasitics: worst slack +0.43 ns.

Not checked on this run: timing after global route, hold, the IR drop of
the ring's grid, and detailed routing.

route-16r: the same route with the trunk rule
---------------------------------------------

The global route of this run's ``4_cts.odb`` ran again with
``TSI_CLOCK_RULE=1`` (the rule on 533 trunk and tap nets). Global route
took the rule off 16 of them round by round (GRT-0273, the first
``clknet_trunk_east_south_1``, ``clknet_trunk_east_south_2`` and
``clknet_trunk_east_north_1``) and restarted its iterations each time; it
was stopped after 45 minutes without a result. Review case R11 stays open.
