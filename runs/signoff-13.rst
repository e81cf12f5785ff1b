signoff-13: both revisions of the mended design
===============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of 063532d,
whose build held route-33 (runs/route-33.rst), the rebuilt route-32, so the
flow item rebuilt no stage. The base items and the ECO revision then ran
side by side (6 sign-off jobs each, the ECO script at 8 threads), from
18:06 to 19:52.

Base, ``tsi``
-------------

::

   PASS flow, handoff, power-sources, scan-sim, xcheck
   FAIL signoff: SIGNOFF OPEN tsi (not signed off): 27 passed; open: antenna, slack, electrical; not applicable: frozen, levels, faults, record
   PASS clock-report: fast: 0 failed
   PASS floorplan: 106 passed, 0 failed, 3 listed misses
   PASS sram-hold: fast: 0 failed

The command gives ``SIGNOFF OPEN``: every check that fails is on its row of
signoff/pending, and no row is stale. The make item reads FAIL because
only ``SIGNOFF PASS`` passes it. Every figure repeats signoff-12, as the
database is the same::

   routing      0 violations, 0 shorts, 0 of 86012 signal nets open; 5,396.6 mm, 759,567 vias
   drc          ran 236 KLayout rules, 0 markers (density was not checked)
   lvs          0 opens, 0 shorts, 0 faults at the macros' edges, 0 port faults
   equiv        17371 of 17371 registers and 708 of 708 macro inputs proved equal to the synthesised netlist
   clocks       port skew 0.194 ns on clk at ss (0 of 223 port registers over 0.5), clock pin slew 131.56 ps at tt
   ir           0.490% (7.85 mV) on VDD and 0.463% (7.40 mV) on VSS at ss_100C_1v60
   power        158.9 mW on the workload at ss
   slack        setup -1.3223 ns at ss, u_s2/p0_rdata[1] to u_pipe/eg_data[3]; 273 of 42438 endpoints miss, by 101.3 ns in all
   electrical   2584 pins over the slew limit at ss (worst u_d3/u_macro/web0 7.496 ns), 1 over capacitance (u_c0/place15792/X)
   antenna      120 nets, worst c_p0_wdata[13] on met2 at place16551/A (618.71 against 400)

``make clock-report`` on the hand-off SPEF reads 3.336 ns insertion,
0.573 ns skew and 0.493 ns clock-path slew at ss and 1.359, 0.266 and
0.245 ns at ff; ``make sram-hold`` passes 64 of 64 port checks, least
+0.030 ns (C0 port 1 at ff); the floorplan check on the detailed placement
lists the ratio, the core region's density and the port registers.

ECO revision, ``tsi_eco``
-------------------------

The ECO script (eco-11, runs/eco-11.rst) moved the 50 pins of lanes 2 and
3 and their port buffers north, left the port registers on their clock
leaves, and routed 152 and then 2 nets to 0 violations; the flow's
finishing steps wrote its final database and GDS::

   PASS eco, eco-count (130 instances added, resized or moved, 0.14%, limit 2799), eco-scan-sim
   FAIL eco-signoff: SIGNOFF OPEN tsi_eco (not signed off): 28 passed; open: antenna, slack, electrical; not applicable: levels, faults, record
   PASS handoff-eco, eco-clock-report, eco-sram-hold

Every failing check is on its row of signoff/pending, and the rows of
release 1.3's ECO were replaced by the three base misses before the run.
The rows' figures were written from this run's reports after it; the keys
did not change, so the verdict stands.

.. list-table::
   :header-rows: 1

   * - check
     - ``tsi``
     - ``tsi_eco``
   * - frozen (ports, logic, clock tree, pins, pin order, outline)
     - not applicable
     - 0 changes
   * - equivalence
     - pass
     - pass (17,371 registers, 708 macro inputs)
   * - routing
     - 0 violations, 86,012 nets
     - 0 violations, 0 shorts, 0 opens of 86,060 nets
   * - DRC, LVS
     - 0 markers, 0 faults
     - 0 markers, 0 faults
   * - setup at ss, func
     - -1.322 ns, 273 endpoints, 101.3 ns
     - -1.322 ns, 273 endpoints, 101.5 ns (the base's path)
   * - hold at ss, tt, ff
     - +0.277, +0.015, +0.042 ns
     - +0.277, +0.111, +0.042 ns
   * - shift setup at ss
     - +0.519 ns
     - +0.470 ns
   * - port skew on clk at ss
     - 0.194 ns
     - 0.194 ns
   * - antenna nets
     - 120
     - 139
   * - slew, capacitance at ss
     - 2,584 and 1
     - 2,605 and 1
   * - static IR drop at ss, VDD and VSS
     - 0.490%, 0.463%
     - 0.475%, 0.463%
   * - power on the workload at ss
     - 158.9 mW
     - 159.4 mW

Of the ECO's 139 antenna nets, 119 are the base's (one base net,
``u_arb/net26237``, passes), 19 are nets of buffers that the ECO adds on
the moved lanes' port nets and one is ``gap_net_44`` (the D net of
``u_pipe/eg_valid[3]``), which the ECO routes again. Of its 2,605 slew
misses, 2,581 are the base's (three on lanes 2 and 3 pass) and 24 are pins
that the base meets, 1 to 66 ps over the limit, in ``u_arb``'s lane 2
registers, ``u_c3/addr0[3]``, group 5 of ``u_cm_stage`` and diodes on
those nets; their cause was not traced.

``make clock-report`` on the ECO's hand-off SPEF reads clk 3.350 ns
insertion and 0.587 ns skew at ss (the base's 3.336 and 0.573 ns) and
1.363 and 0.269 ns at ff, with the same clock-path slew; ``make sram-hold``
passes 64 of 64 port checks, least +0.030 ns. The make target ends with
``signoff: 14 passed, 2 failed``, the two being the sign-off items whose
verdict is ``SIGNOFF OPEN``.

Not run in this record: ``make check-floorplan`` on the ECO's database
(the floorplan check runs on the base), DRC density (the command notes it
was not checked), and a second pass of the command after the rows' figures
were written.
