route-33: route-32 rebuilt in a fresh build
===========================================

The build of route-32 was gone, so ``make finish`` ran in a fresh build of
the checkout at 103f82e, whose RTL (37fd877) and flow (9828078) are
route-32's, at the same thread counts (8, and 14 for detailed route). It
gives route-32's database again, figure for figure, so signoff-13 judges
route-32's layout.

.. list-table::
   :header-rows: 1

   * - figure
     - route-32
     - route-33
   * - tree repair, setup and hold at placement parasitics
     - -0.003 ns, +0.028 ns
     - -0.003 ns, +0.028 ns
   * - antenna rounds after global route, diodes
     - 4,794, 1,829, 719, 532, 361
     - 4,794, 1,829, 719, 532, 361
   * - clock nets routed alone
     - 1 iteration, 0 violations, 342 s
     - 1 iteration, 0 violations, 305 s
   * - detailed route, violations by iteration
     - 82,670, 55,022, 44,920 ... 2, 0 (17 iterations)
     - the same 17 counts, 7,106 s
   * - vias
     - 759,567
     - 759,567

Stage times were global placement 23 min 22 s, resizing 10 min 43 s,
detailed placement 4 min 35 s, tree 10 min 40 s, global route 26 min 18 s,
detailed route 2 h 4 min and the final report 13 min 24 s. The detailed
route shared the machine with a one-thread ECO run on this build's global
route (eco-11) and a testbench run, which took it 704 s longer than
route-32's.
