route-19: arrangement for the die-edge gaps, bridging cells moved out of the gaps (attempt 3, not kept)
=====================================================================================================

Cause read from route-18: the overflow left lay over C3 and C0 beside the
die-edge gaps. Repair buffers placed in one gap drove the mouth buffer of
the next gap straight over the macro between them, and C0's and C3's port
0 edges (82 nets each) faced the die-edge gaps 0 and 4, which reach the
core only through the south-east and north-east legs.

Fix, on route-18's flow:

- flow/gap_clear.tcl, before the legalization after placement repair and
  the one after the repair with the tree: a cell in a gap wired to another
  gap of a stack moves to its own gap's mouth at the same height (77
  cells moved after placement repair).
- Each stack's arrangement is chosen among the five sets of lane gaps and
  the sixteen flip choices: within the least core height (1,912.16 um,
  unchanged) the one with the fewest nets in its two die-edge gaps. The
  east stack became R180 R180 R180 R180 with lanes in gaps 1 to 4 (gap nets
  35 142 142 167 132, in the die-edge gaps 167 against 239), the west stack
  MX R0 R0 R0 with lanes in gaps 0 to 3 (59 124 109 109 35, 94 against
  133). Putting both C0's and C3's port 0 edges on inner gaps needs about
  251 um of east gaps and a ratio under 1.2, so it was not a choice.

Setup after the tree and its repair: -0.006 ns, hold +0.049 ns at placement
parasitics. Global route after the tree::

   route-18
   Total          1001502        598450           59.76%             6 /  6 / 3851

   route-19
   met1            221669        159411           71.91%             2 /  1 / 2159
   met2            286668        186449           65.04%             1 /  3 / 1580
   met3            290356        183493           63.20%             2 /  1 / 1005
   met4            205264         83618           40.74%             1 /  2 / 431
   Total          1003957        612971           61.06%             6 /  7 / 5175

By region (``make overflow-map``, 4,804 markers)::

   region             horizontal   vertical   gcells
   over macros              2535       1724     4195
   core                      124         80      186
   legs                       33         49       78
   gaps                      289         76      342
   strips                      2          1        3

   over macros c2            839        474     1292
   over macros c3            843        448     1279
   over macros c1            602        533     1114
   over macros c0              6         18       22

C0 is clear (875 gcells in route-18), but the horizontal overflow over C1,
C2 and C3 more than doubles, and the total rises from 3,851 to 5,175. The
nets over C1 and C2 run along east gap 2 (y about 935 um): C1's port 0
capture registers' outputs (``c_p0_rdata``) and repair buffers on the long
nets to them (``wire18132`` at x 1,592 um driving ``place13876`` at x
2,300 um). The gap's derived demand counts the nets of the macro pins and
lanes (142, 56.74 um, 167 tracks), but not the output nets of the capture
registers that stand in the gap, 32 for each read edge that faces it, which
run along the same gap to the core. With C1's port 0 edge and lane 1 both
in gap 2, its real demand is about 206 nets. The same omission is in every
gap's derivation, and the arrangement rule moved the read edges into gaps
that had no room for their outputs.

The change was reverted. Release 1.3 is built on route-18's flow.
