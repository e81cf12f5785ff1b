signoff-12: the mended design, route-32
=======================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the checkout at 9828078,
whose build held route-32 (runs/route-32.rst), so the flow item rebuilt no
stage. The base items and the ECO revision then ran side by side (6
sign-off jobs, the ECO at 4 threads).

Base, ``tsi``
-------------

::

   PASS flow, handoff, power-sources, scan-sim, xcheck
   FAIL signoff: SIGNOFF FAIL tsi (not signed off): 23 passed; failed: routing, drc, lvs, clocks; open: antenna, slack, electrical
   PASS clock-report: fast: 0 failed
   PASS floorplan: 106 passed, 0 failed, 3 listed misses
   PASS sram-hold (64 of 64 port checks)

Routing, DRC, LVS and clocks failed only on their rows in signoff/pending,
under which nothing failed any more::

   routing  0 violations, 0 shorts, 0 opens of 86,012 signal nets
   drc      236 KLayout rules, 0 markers; the GDS holds every shape of the database
   lvs      0 opens, 0 shorts, 0 faults at the macros' edges, 0 port faults
   clocks   port skew 0.194 ns on clk at ss (0 of 223 port registers over 0.5), clock pin slew 131.56 ps at tt

Those rows were removed after the run, and the remaining failures are each
listed, so the command's own rule gives ``SIGNOFF OPEN``; the command was
not run again with the new list in this session.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-11 (release 1.3, ten macros)
     - signoff-12
   * - setup, func ss
     - -5.34 ns, 850 endpoints
     - -1.322 ns, 273 of 42,438 endpoints (``u_s2/p0_rdata[1]`` to
       ``u_pipe/eg_data[3]``); tt +3.13 ns, ff +4.03 ns
   * - hold
     - -1.763 ns ss, -0.860 ns ff
     - +0.277 ns ss, +0.015 ns tt, +0.042 ns ff
   * - routing rule violations
     - 15,844
     - 0
   * - DRC markers
     - 8,165
     - 0
   * - LVS faults
     - 8,048 and 2,262 shorts
     - 0
   * - antenna nets
     - 713
     - 120 (worst ``c_p0_wdata[13]`` on met2, 618.71 against 400)
   * - slew, capacitance at ss
     - 2,103 and 103 pins
     - 2,584 and 1 (worst ``u_d3/u_macro/web0``, 7.496 ns)
   * - static IR drop at ss
     - 0.573% and 0.754% at tt
     - 0.490% (7.85 mV) on VDD and 0.463% (7.40 mV) on VSS at ss_100C_1v60
   * - power, workload
     - 130.5 mW at tt
     - 158.9 mW at ss
   * - equivalence
     - pass
     - pass (17,371 registers, 708 macro inputs)

``make clock-report`` on the final database with the hand-off SPEF of each
corner passes: clk 3.336 ns insertion, 0.573 ns skew and 0.493 ns
clock-path slew at ss (latest ``u_c3/u_macro/clk1``, earliest
``u_s2/p0_rdata[27]`` at 2.762 ns), 1.359, 0.266 and 0.245 ns at ff, mclk
1.436 and 0.055 ns. ``make sram-hold`` passes every port at both corners and
modes, least +0.030 ns (C0 port 1 at ff). The floorplan check on the
detailed placement lists the ratio (0.954), the core region's density
(63.1%) and the port registers (49 of 198 within 30 um).

The setup misses are the S2 port 0 capture to the egress data registers
and the other egress paths that the repair on the routed database would
take; that repair is held back (route-32). The slew misses are led by the
D macros' port 0 write enables at the die edge.

ECO revision, ``tsi_eco``
-------------------------

The ECO script moved the 50 pins of lanes 2 and 3 and their buffers north,
moved their 50 port registers beside them, legalized 250 instances and
routed 313 nets (detailed route 5,261, 808, 762, 103, 10 and 0
violations). On its extraction the moved lanes read -2.185 ns of setup
(``eg2_data[7]``) and -1.141 ns of hold. Its post-route repair then changed
cells again and routed 314 nets. That route went 6,635, 1,147 and down to
42 violations after about 25 minutes, and stood at 42 for two iterations
when the run was stopped with the session, before the ECO's fill, final
database, GDS and sign-off. ``tsi_eco`` has no sign-off on the present
design; the rows of signoff/pending that name eco-08 are release 1.3's.

Not run in this record: the ECO revision's finishing, ``make
eco-signoff-run``, ``make eco-count``, its scan shift, clock report and SRAM
capture hold, and its hand-off views; a second ``signoff run`` of the base
with the updated pending list.
