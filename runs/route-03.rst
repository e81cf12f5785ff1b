route-03 and signoff-02: make signoff from a clean checkout
===========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
31f2b2c with an empty build folder, on 8 threads: synthesis, floorplan with
the edge channel blockages (congestion-01), placement, the cts-04 clock
tree, routing, fill and GDS, the hand-off views, the sign-off command and
the project's checks, in 2 hours 35 minutes. The flow itself took 1 hour
52 minutes, of which detailed route took 74 minutes. Every item ran::

   PASS flow: cp .../6_1_merged.gds .../6_final.gds
   PASS handoff: PASS shift: tsi_shift.sdc
   PASS power-sources
   FAIL signoff: SIGNOFF FAIL tsi (not signed off): 20 passed; failed: grid, ir; open: rtl, routing, antenna, drc, lvs, slack, clocks, electrical
   PASS scan-sim: PASS chain 7: mclk, 164 flops, 1925 cycles shifted, pattern out after exactly 164
   PASS xcheck: 0 unknown of 6571 samples ... 4000 clk cycles after a 340 ns reset
   FAIL clock-report: FAIL slow func clock slew 1.090 ns, limit 0.75, 15627 pins, 56 over
   PASS floorplan: 62 passed, 0 failed
   FAIL sram-hold: FAIL slow func u_c1/u_macro/clk0 hold margin -0.168 ns
   PASS signaling-cases: KNOWN MISS robbed_split ...
   signoff: 7 passed, 3 failed, logs in build/signoff/logs

``grid`` and ``ir`` failed only because their pending rows had nothing left
to hold: the trunk inverters now get their supplies when they are made, and
both checks pass (IR 0.26%, 4.75 mV). Global route, ten congestion
iterations::

   met1            248392        225375           90.73%            12 /  2 / 30181
   met2            283586        260437           91.84%             1 / 14 / 31264
   met3            310657        254638           81.97%            12 /  1 / 24417
   met4            194561        127581           65.57%             1 /  5 / 7712
   Total          1037196        868031           83.69%            26 / 22 / 93574

Detailed route, two iterations::

   [INFO DRT-0199]   Number of violations = 379615.
   [INFO DRT-0199]   Number of violations = 373629.

The blockages halved the overflow and the DRC markers, but the layout is
still far from routed. After routing, setup at ss is worse than in route-02
(-2.70 ns from ``u_cfg_cdc/c_cmd_addr[0]`` into the profile read-back, which
now crosses a denser centre), and the cts-04 tree, with insertion 4.76 ns
and skew 1.34 ns at ss, leaves the SRAM capture hold of ``u_c1`` port 0 at
-0.168 ns: the macro's clock arrives 0.7 ns before its capture registers'.
A few ingress input registers miss hold at tt and ff by up to 0.091 ns, as
the port budgets count from the mean clock arrival and these registers are
clocked late. The tree of cts-05 is the answer to the clock figures and is
taken through routing in route-04.

.. list-table::
   :header-rows: 1

   * - figure
     - route-02 / signoff-01 (caf3f6d)
     - route-03 / signoff-02 (31f2b2c)
   * - global route overflow
     - 186,695
     - 93,574
   * - detailed route violations after two iterations
     - 587,239
     - 373,629
   * - DRC markers (sign-off)
     - 160,536
     - 75,689
   * - LVS faults at the SRAM edges, shorts
     - 424,767, 1,529
     - 139,297, 1,399
   * - nets over the antenna ratio
     - 1,436
     - 1,221
   * - setup at ss, func
     - -1.53 ns, 400 endpoints
     - -2.70 ns, 550 endpoints
   * - hold, least
     - +0.010 ns
     - -0.091 ns at tt, 17 endpoints
   * - ``clk`` insertion, skew at ss (clock report)
     - 4.72, 1.34 ns
     - 4.76, 1.34 ns
   * - IR drop
     - 0.24% on a copy with the trunk supplies tied
     - 0.26%
   * - power, sustained workload
     - 139.9 mW
     - 140.2 mW

Not run: antenna repair (left out as in route-02) and any repair after
routing.
