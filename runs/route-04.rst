route-04 and signoff-03: the cts-05 tree through routing
========================================================

The placement of route-03 (identical stages up to ``3_place.odb``) with the
clock tree of cts-05 (commit 7191cb7), then global and detailed route with
the settings of route-03, fill and GDS, and ``make signoff
SIGNOFF_FLAGS=--record`` on the result in the working build. The stages up
to placement were taken from route-03's build by content: their stamps
matched, so only the tree and the later stages ran. Tree 3.5 minutes,
global route 9 minutes, detailed route 94 minutes (8 threads, while the
sign-off run of route-03 shared the machine).

Global route, ten congestion iterations::

   met1            248364        225534           90.81%            12 /  2 / 30611
   met2            283586        261371           92.17%             1 / 15 / 32828
   met3            310657        261123           84.06%            14 /  1 / 28901
   met4            194561        133440           68.59%             2 /  6 / 9982
   Total          1037168        881468           84.99%            29 / 24 / 102322

Detailed route, two iterations::

   [INFO DRT-0199]   Number of violations = 453423.
   [INFO DRT-0199]   Number of violations = 454506.

Sign-off ended ``SIGNOFF OPEN tsi (not signed off): 22 passed; open: rtl,
routing, antenna, drc, lvs, slack, clocks, electrical``, so every failing
check has its pending row. The project's checks::

   PASS scan-sim, xcheck, floorplan (62 passed), signaling-cases (the listed misses)
   FAIL slow func clk insertion 3.983 ns, limit 3.50, 13038 pins, latest u_d2/u_macro/clk1
   FAIL slow func clk skew 1.229 ns, limit 0.60, earliest u_s0/g_forward.write_data[1]$_DFF_P_/CLK at 2.754
   FAIL slow func clock slew 0.849 ns, limit 0.75, 17073 pins, 8 over, worst clkbuf_leaf_mclk_9/A
   FAIL fast func u_c2/u_macro/clk0 hold margin -0.008 ns, 32 bits, 32 registers

The tree did what it was built for at the clock pins: sign-off's typical
slew bar is missed on 128 pins (worst 164 ps) against 4,301 (761 ps) with
cts-04, and its port-skew item now passes. Routing, though, adds 0.58 ns of
insertion and doubles the skew, because the clock nets take the same
detours over the blocked macros as the signals: the skew's earliest pin is
beside ``u_s0`` and its latest is a macro clock pin. With the tree as the
only change, global route overflow rises by 8,700 and the detailed-route
violations by 80,000, and setup and hold after routing are worse than in
route-03. The clock tree therefore
cannot meet its limits until the layout routes, and the next change stays
the one congestion-02 names: the netlist of the centre tables.

.. list-table::
   :header-rows: 1

   * - figure
     - route-03 / signoff-02 (cts-04 tree)
     - route-04 / signoff-03 (cts-05 tree)
   * - global route overflow
     - 93,574
     - 102,322
   * - detailed route violations after two iterations
     - 373,629
     - 454,506
   * - DRC markers
     - 75,689
     - 87,056
   * - LVS faults at the SRAM edges, shorts
     - 139,297, 1,399
     - 131,381, 1,348
   * - nets over the antenna ratio
     - 1,221
     - 1,202
   * - setup at ss, func
     - -2.70 ns, 550 endpoints
     - -3.10 ns, 608 endpoints
   * - hold, least
     - -0.091 ns at tt, 17 endpoints
     - -0.153 ns at tt, 49 endpoints
   * - ``clk`` insertion, skew at ss (clock report)
     - 4.76, 1.34 ns
     - 3.98, 1.23 ns
   * - clock pins over 150 ps at tt (sign-off)
     - 4,301, worst 761 ps
     - 128, worst 164 ps
   * - SRAM capture hold, least
     - -0.168 ns (``u_c1`` port 0, ss)
     - -0.008 ns (``u_c2`` port 0, ff)
   * - IR drop
     - 0.26%
     - 0.31%
   * - power, sustained workload
     - 140.2 mW
     - 147.3 mW

The worst setup path in both runs is the profile read-back
(``u_cfg_cdc/c_cmd_addr[0]`` to ``u_profiles/prof_rdata``), a mux over every
profile bit across the congested centre. The worst hold paths are scan
paths inside ``u_sig1``'s queue, whose flops now sit on different leaves.
Not run: antenna repair and any repair after routing; a routing rule or
priority for the clock nets.
