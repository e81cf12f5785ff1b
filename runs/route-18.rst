route-18: gaps blocked through global placement, buffers at the gaps' mouths (attempt 2)
=====================================================================================

Cause read from route-17: logic and repair buffers in the gaps, and nets
with pins in two or more gaps of a stack, are wired straight north-south
over the macros between those gaps. The placer's wirelength does not see
that the macros block met1 to met4, and a Steiner tree over a stack's pins
puts its trunk over the macros.

Fix, on route-17's flow:

- Each gap and strip is blocked through global placement but for 1%, in
  place of 30% (flow/tapcell.tcl, flow/edge_channels.tcl), and its capture
  and lane registers stay locked there (attempt 1). The blockages go after
  global placement as before.
- flow/gap_buffers.tcl, after the scan stitch: a net with pins in two or
  more gaps of a stack drives each gap's sinks, other than those in the
  driver's own gap, through a buffer at the gap's mouth on the core side
  (155 buffers on 137 nets), so the net's trunk runs through the core
  region or a leg.

After global placement the gaps hold little besides their registers (the
layout picture of the run), and placed wirelength is 2,910 mm (route-16:
2,846 mm). The core region's east edge carries more: its vertical cut at
x 1630.5 um has 655 nets on 723 tracks (route-16: 502). Setup after the
tree and its repair: worst slack +0.043 ns, hold +0.031 ns, at placement
parasitics (route-16: +0.429 and +0.040 ns).

Global route after the tree::

   route-16
   Total          1001556        586440           58.55%             7 /  6 / 7005

   route-18
   met1            221485        153954           69.51%             2 /  1 / 1116
   met2            285777        180956           63.32%             0 /  2 / 1647
   met3            290074        180517           62.23%             3 /  1 / 720
   met4            204166         83023           40.66%             1 /  2 / 368
   Total          1001502        598450           59.76%             6 /  6 / 3851

By region (``make overflow-map``, 3,620 markers)::

   region             horizontal   vertical   gcells
   over macros              1333       1762     3082
   core                       73         38      106
   legs                       24         90      107
   gaps                      243         70      295
   strips                     28          5       29

   over macros c3            350        629      979
   over macros c0            266        614      875
   over macros c1            284        157      437
   over macros c2            236        119      353
   over macros s1            152        190      340

The overflow falls from 7,005 (route-16) and 8,583 (route-17) to 3,851,
and the vertical overflow over the macros from 5,104 to 1,762. Routed
wirelength 5,687 mm. What is left lies over C3 and C0 beside the die-edge
gaps, over S1 and S0 between the legs, and in east gaps 1 and 3. The nets
with guides over a macro now fall in these groups (gcells of guide over the
macro, nets):

- C3 and C0 with pins in gaps 3 and 4, or 0 and 1: 1,228 and 1,077 gcells,
  25 and 23 nets. Most are repair buffers that timing repair placed in
  one gap on a net to the other gap's mouth buffer
  (``u_c3/place15528`` in gap 3 driving ``gap_buffer_37`` at gap 4's
  mouth, 480 um north over C3).
- S1 and S0 with cells only in the core region and the legs: 912 and 459
  gcells, 81 and 42 nets between the two legs of a side.
- Macro pins of C0 and C3 whose port 0 edges, 82 nets each, face the
  die-edge gaps 0 and 4, which reach the core only through the south-east
  and north-east legs.

Full-cycle wires after the tree (``make long-paths`` on this run's
``4_cts.odb``), against route-16 and signoff-09::

   class                               route-18   route-16   signoff-09
   C capture to D port 1 address        +7.005     +5.440     +5.180
   C capture to S port 1 address        +5.383     +5.845     +5.252
   C capture to S port 0 address        +3.111     +3.874     +3.267
   D capture to egress registers        +0.043     +1.512     +1.499
   S capture to egress registers        +0.096     +1.929     +1.386
   S port 0 read to its capture         +4.235     +4.176     +4.360

Every class still meets timing, but the D and S captures to the egress
registers lose about 1.4 and 1.8 ns against route-16: both end at
``u_pipe/eg_data[27]``, a lane 3 output register in gap 4, whose paths
now pass the gap's mouth buffer and the north-east leg.

Run route-19 (attempt 3) moves such bridging cells to their gaps' mouths
and chooses each stack's flips and lane gaps for the fewest nets in the
die-edge gaps.

route-18r: the same route with the trunk rule
---------------------------------------------

Review case R11 asks for the overflow to be judged with the clock trunk
and taps on their routing rule. The global route of this run's
``4_cts.odb`` ran again with ``TSI_CLOCK_RULE=1`` (4 threads), which puts
the rule on 406 trunk and tap nets. Global route met overflow, took the
rule off the congested clock nets a few at a time and started its
iterations again each time (GRT-0273): 28 nets in 18 rounds over 80
minutes, among them ``clknet_trunk_east_north_1``, ``clknet_gate_20`` and
``clknet_trunk_east_north_2``. It was stopped without a result, as grid-01
was on the band, so the overflow of release 1.3 is read without the rule
and R11 stays open. The same run on route-16 (route-16r) took the rule off
16 nets in 45 minutes and was stopped too.
