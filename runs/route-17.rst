route-17: port and capture registers locked at their pins through global placement (attempt 1)
=============================================================================================

Cause read from route-16: 67 nets joined cells at the east die edge in two
or more gaps of the C stack (an egress lane's output registers and gates
of another lane, strobe registers of three lanes on one repair buffer),
and their Steiner trees ran north-south over the C macros. The port and
capture registers reached their pins only after global placement, so the
placer had spread each lane's logic where the registers happened to stand.

Fix: flow/pre_global_place.tcl moves the port and capture registers to
their pins before global placement and locks them there (559 cells);
flow/post_global_place.tcl releases them before the moves and the
legalization that follow. Everything else as route-16, 8 threads, trunk
rule held back.

Global route after the tree::

   route-16
   Total          1001556        586440           58.55%             7 /  6 / 7005

   route-17
   met1            221622        152989           69.03%             2 /  1 / 1249
   met2            285777        184411           64.53%             1 /  2 / 5637
   met3            290074        174691           60.22%             2 /  1 / 736
   met4            204166         78848           38.62%             1 /  2 / 961
   Total          1001639        590939           59.00%             6 /  6 / 8583

By region (``make overflow-map``, 8,215 markers)::

   region             horizontal   vertical   gcells
   over macros              1842       6247     7713
   core                       88         11       89
   legs                       24         33       55
   gaps                      192        173      365
   strips                      7          0        7

   over macros c1            652       1553     2170
   over macros c0            340       1717     2000
   over macros c3            135       1681     1813
   over macros c2            406       1296     1683

The overflow rose from 7,005 to 8,583. S0's share fell from 496 gcells to
12, but the C stack's rose. Placed wirelength 2,844 mm (route-16: 2,846).
The nets with pins only at the east edge in two or more gaps rose from 67
to 100 (5,177 gcells of guide over the C macros, route-16 3,674). Locked
in the gaps, the registers drew more of their logic there, up to the gaps'
30% blockage: after the tree the east gaps held 624 logic cells (pending
table 226, configuration transmitter 156, egress pipeline 110) and 281
repair buffers besides their 348 flip-flops, and their nets ran from gap to
gap (``u_cm_stage/place13476`` in gap 3 drives ``u_cm_stage/_1396_`` in
gap 1, 930 um south, over C1 and C2). A net whose pins lie in several gaps
of a stack is also made by the netlist itself: the C port 0 write data goes
to all four C macros, each in its own gap.

The registers' lock is kept: the placer sees where they stand. Run
route-18 (attempt 2) keeps logic out of the gaps through global placement
and buffers each net at the mouths of its gaps.
