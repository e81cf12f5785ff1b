route-02: first pass through routing, congestion allowed
========================================================

Global and detailed route of the cts-04 database (settings of commit
caf3f6d), with signals on met1 to met4. route-01 had shown that no layer
setting removes the overflow, so this pass keeps the congested global route
and takes it through detailed route to reach sign-off.

Global route, layer adjustments 0.45, 0.35, 0.1 and 0.1, ten congestion
iterations, 10 minutes for the stage::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            248420        281813          113.44%            10 /  2 / 72208
   met2            283586        314144          110.78%             1 / 10 / 69328
   met3            310657        276265           88.93%            10 /  1 / 30671
   met4            194561        143388           73.70%             1 /  6 / 14488
   Total          1037224       1015610           97.92%            22 / 19 / 186695
   [INFO GRT-0018] Total wirelength: 9438261 um

Three faults of the flow settings showed on the way, each fixed:

- The flow's incremental route after power recovery stopped the stage with
  ``GRT-0116`` although the first route allowed congestion. The hook before
  global route now adds ``-allow_congestion`` to every call that ends a
  route.
- Antenna repair (``repair_antennas -ratio_margin 30``) found 2,741
  violations, inserted 5,747 diodes, and then rerouted for over half an hour
  without end, twice (with five rounds and with one). ``GRT-0243 Unable to
  repair antennas on net with diodes`` showed on one net. On this pass the
  hook only checks::

     [INFO ANT-0002] Found 1738 net violations.
     [INFO ANT-0001] Found 2113 pin violations.

- ``DRT-0509 -bottom_routing_layer is deprecated``: the layers are taken from
  the database.

A settings comment edited while the chain ran made the next ``make`` see a
changed stamp and run global route again (10 minutes lost).

Detailed route ran on 8 threads with ``-droute_end_iter 1``, which ends
after the second iteration (78 minutes, 6.9 GB at most)::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 793326.
   Total wire length = 7254904 um.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 587239.
   Total wire length = 7230807 um.
   Total number of vias = 905320.

The router detours over the SRAMs, whose obstructions cover met1 to met4,
so most of the violations are shorts and spacing faults against the macros'
own metal (``doc/tsi_routed.png``). Fill cells, the final report and the GDS
followed in 10 minutes. The sign-off run on this layout is signoff-01.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - global route
     - 186,695 overflow, 9.44 m of wire
   * - antenna check after global route
     - 1,738 nets, 2,113 pins
   * - detailed route, iteration 0 and 1
     - 793,326 and 587,239 violations, 7.23 m of wire
   * - antenna check after detailed route
     - 1,436 nets, 1,676 pins
