eco-11: the lanes' port registers left on their clock leaves
============================================================

In eco-10 the script moved the 50 port registers of lanes 2 and 3 beside
their new north pins. Their leaf inverters stay in the east gaps with the
frozen tree, so each moved register hung on a leaf wire up to about 1.2 mm
long (design review R38), and on extraction after the first detailed route
the moved lanes read -2.185 ns of setup at ``eg2_data[7]`` and -1.141 ns of
hold at ss. The repair cannot touch the held clock nets, so it piled cells
on the data paths, and its route of 314 nets stood at 42 violations.

Change
------

The registers now stay where the base placed them, on their own leaves in
the east gaps, and only the pins and their port buffers move north
(0297193). The repair buffers the port nets between the registers and the
buffers, about 256 to 1,266 um. No leaf wire changes, and the moved
registers' data, enable and scan nets are no longer rerouted.

Global route probe
------------------

The script first ran on route-33's global route with
``ECO_DETAIL_ROUTE=none`` and one thread (build/eco-grt), at global-route
parasitics::

   lanes routed max: 86 paths, worst slack 2.166 ns at eg2_data[7]
   lanes routed min: 86 paths, worst slack 0.204 ns at u_arb/req_ts[3][5]$_DFFE_PP_/D
   eco: 368 s: post-route repair: 38 more instances changed
   eco changes: 80 added, 31 resized, 78 moved

On the final database
---------------------

In signoff-13 the script ran on route-33's final database at 8 threads
(``ECO_THREADS``, eco/eco.mk)::

   eco: 94 s: 120 instances legalized
   eco: 927 s: detailed route of 152 nets          961, 170, 154, 1, 0 violations
   lanes routed max: 86 paths, worst slack 2.629 ns at u_arb/req_age[4]$_DFFE_PN0P_/D
   lanes routed min: 86 paths, worst slack 0.771 ns at u_arb/req_fresh[3]$_DFF_PN0_/D
   port registers of lanes 2 and 3: latest clock arrival 2.970 ns, clock slew 0.111 ns at ss, mean arrival 2.771 ns
   eco: 1857 s: detailed route of 2 nets           12, 2, 2, 0 violations
   lanes repaired max: 86 paths, worst slack 2.659 ns at eg2_data[7]
   lanes repaired min: 86 paths, worst slack 0.752 ns at u_arb/req_fresh[3]$_DFF_PN0_/D
   eco changes: 48 added, 31 resized, 73 moved

.. list-table:: Moved lanes at ss on extraction
   :header-rows: 1

   * - figure
     - eco-10 (registers moved)
     - eco-11 (registers on their leaves)
   * - worst moved output against 7.0 ns, after the first route
     - -2.185 ns (``eg2_data[7]``)
     - +2.665 ns (``eg2_data[7]``)
   * - worst hold on the moved paths, after the first route
     - -1.141 ns
     - +0.771 ns
   * - nets routed by the post-route repair
     - 314, stopped at 42 violations
     - 2, 0 violations
   * - instances added, resized and moved
     - not counted (stopped)
     - 130 (0.14%, limit 2,799): 48 added, 31 resized, 51 moved by
       ``make eco-count`` in signoff-13

The script's own count gives 73 moved, against 51 from the sign-off's
frozen figures that ``make eco-count`` reads; the difference was not
traced. The flow's final report, which the ECO's finishing runs, calls the
base's clock balance script again: it finds the leaf inverter already
resized and routes its two clock nets again (0 violations).

The figures of the ECO's sign-off are in runs/signoff-13.rst.
