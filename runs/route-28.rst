route-28: the twelve-macro pair ring to global route
====================================================

``make finish`` ran in a clean clone of 4b0d4cc at 8 threads, the first
flow on the RTL of the signaling mend (2e8415f) and the pair-row ring. The
clone was brought to 511e4e5 during placement; those commits change the
floorplan check and its bad case only, which are no flow inputs. Two
earlier starts of the same run were stopped in global placement when their
floorplans showed faults (below). The run stopped in global route on
overflow, as the flow now requires, so detailed route, the repair stage,
the ECO and sign-off did not run.

Floorplan
---------

The outline report of the floorplan::

   outline: cell area after scan um2             790253
   outline: macro and halo area um2              3683175
   outline: south strip nets and height um       104 42.64
   outline: north strip nets and height um       78 31.76
   outline: leg need um                          95.50
   outline: leg nets sw se nw ne                 177 179 143 194
   outline: core width um                        3005.64
   outline: core width set by                    centre pairs and their legs
   outline: width at the utilization target um   2824.62
   outline: aspect ratio                         1.572
   outline: utilization of free area pct         38.3
   outline: die area um2                         5801196

The first start sized the strips without the 85% track share that the gaps
use (south strip 37.20 um for 104 nets, 95% of its tracks) and the legs
from their pins and half the strip alone (46.00 um), leaving out the
die-edge gaps' nets, which reach the core region only through the legs.
The second start counted them (95.50 um), but the snap of the stacks and
pairs to the site grid left each leg 95.46 um, and the floorplan check
failed all four. Each leg now gets two sites of margin (96.38 um). The
grid has met4 pairs in the four stack and leg columns and three in the
core at steps of about 376 um, and 142 and 140 feed points.

Placement and the clock tree
----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - global placement
     - 24 min 31 s
     - 239 port registers and 384 capture cells moved beside their pins,
       58 gap buffers on 49 nets
   * - resizing
     - 26 min 57 s
     -
   * - detailed placement
     - 4 min 44 s
     - legalized HPWL 5,634.6 mm, largest displacement 234 um
   * - clock tree
     - 11 min 50 s
     - setup -0.016 ns and hold +0.050 ns at placement parasitics after
       its repair

``make check-floorplan`` passes 104 verdicts on the global placement and
103 on the detailed placement, with the listed misses: utilization 38.30%,
and 41 of 198 port registers within 30 um after detailed placement (worst
91.6 um, ``u_pipe/eg_valid[0]`` at ``eg0_valid``). The core region holds
51.1% after global placement and 53.3% after detailed placement, against
the check's 60%. ``make check-floorplan-bad`` fails every listed verdict
on the bad copies of this placement.

The tree hook balanced its taps from 2.515 to 4.170 ns onto 3.889 to
4.197 ns with 2,135 buffers, so the insertion delay at placement is about
4.2 ns at ss against the 3.5 ns limit. The pairs make the die 706 um wider
than release 1.3's ring, and the farthest taps lie that much further from
the pin.

``make unit-stats`` on the detailed placement::

   unit              cells    flops      hpwl mm
   top                4573        0       1348.8
   u_cm_stage        22063     2908       1163.4
   u_sig*            17480     5704        634.6
   u_profiles        15176     5230        457.3
   u_pipe             3323      309        329.7
   u_trib_table       7427     1382        281.1
   u_arb              2143      246        266.8
   total             80962    17527       5213.6

The placed wirelength is 5,214 mm, against 2,780.6 mm after global
placement for the ten-macro netlist in the ring (route-20). The four update engines with their queues
are 17,480 cells and 635 mm of it. The densest vertical cut, at the core
region's middle (x 1,605.5 um), carries 2,549 nets on 3,172 tracks.

Global route
------------

Global route ended with overflow after its 30 extra iterations, in 45
minutes, and stopped the flow::

   met1            435315        324419           74.53%             4 /  1 / 4608
   met2            572797        400124           69.85%             1 /  3 / 6617
   met3            448339        306735           68.42%             5 /  1 / 3253
   met4            308715        118720           38.46%             1 /  3 / 2212
   Total          1765166       1149998           65.15%            11 /  8 / 16690
   [INFO GRT-0018] Total wirelength: 10558283 um
   [ERROR GRT-0116] Global routing finished with congestion.

``make overflow-map`` on the failed database (5_1_grt-failed.odb):

::

   region             horizontal   vertical   gcells
   over macros              4104       7119    10720
   core                     3047       1041     2832
   legs                       13        102       89
   gaps                        1         15       15
   strips                    255         58      285
   columns                     0         13       13
   margin                     29         29       54
   total                    7449       8377    14008

Over the macros, S3 has 3,933 gcells of markers, S1 3,059, S0 1,959, C1
849, S2 676 and C0 240.

Most markers over the S macros are single nets through gcells without
capacity, and they belong to every unit of the core region (the arbiter,
the connection stage, the egress pipeline, gated clock nets), not to the S
macros' own pins. The core region, 1,599.44 x 984.68 um, runs out of
tracks, and global route spills its nets over the pairs beside it. The
routed wirelength, 10,558 mm, is twice route-26's 4,980 mm. The fifth
revision's netlist filled the ten-macro ring's core region, 889 um wide,
at 63.8% and routed it without overflow (route-26). The mended netlist places about
0.84 mm2 in a core region 1.8 times as wide, at 53%, and its wires are
correspondingly longer.

Not run
-------

Detailed route, the repair stage, the fill and finish, hand-off, the ECO
revision and ``make signoff`` for both revisions. No routed timing, clock,
IR, DRC or LVS figure exists for the twelve-macro design.
