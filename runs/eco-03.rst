eco-03: the ECO revision on the band's base
===========================================

``make eco`` (eco/eco.tcl) on a copy of route-07's final database, run by
``make signoff`` beside the base's items (signoff-06), 4 threads, detailed
route stopped after its second iteration as the base's is. Lanes 2 and 3
moved to the north edge at the north end of the north row's east channel,
one pin every 0.92 um from x = 2,307.8 um to the die's north-east corner.
Their output registers stay FIRM at the band's east edge; their port
buffers follow the pins.

The script's own report of the moved paths at ss with the ECO budgets::

   lanes before max: 86 paths, worst slack 3.545 ns at eg3_data[0]
   lanes before min: 86 paths, worst slack 0.366 ns at u_arb/req_ts[2][3]$_DFFE_PP_/D
   lanes moved max: 86 paths, worst slack 3.130 ns at eg3_data[0]
   lanes routed max: 86 paths, worst slack 1.598 ns at u_arb/req_ts[2][4]$_DFFE_PP_/D
   lanes routed min: 86 paths, worst slack -0.122 ns at u_arb/req_mfp[2][3]$_DFFE_PP_/D
   lanes repaired max: 86 paths, worst slack -1.138 ns at eg2_data[5]
   lanes repaired min: 86 paths, worst slack 0.506 ns at u_arb/req_ts[2][1]$_DFFE_PP_/D

The post-route repair mended the hold miss of the routed lanes and broke
setup on the lane 2 outputs; sign-off reads -2.01 ns at ``eg2_data[5]`` (3
of 54 output endpoints). The repair's changes to those paths were not read
in this run, and the fix (repairing hold with a setup margin on the moved
paths, or routing the changed nets once more after the repair) is open.

The first try of the script on the band, on an earlier database, stopped
in legalization: the repair had upsized FIRM output registers of lanes 2
and 3 in place, and legalization keeps FIRM cells where they are::

   [WARNING DPL-0005] Overlap check failed (6).
    u_pipe/eg_data\[20\]$_DFFE_PN0P_ (sky130_fd_sc_hd__sdfrtp_4) overlaps u_pipe/_3841_ (sky130_fd_sc_hd__nand2_1)
   [ERROR DPL-0033] detailed placement checks failed.

Changed cells are now set PLACED before legalization (commit 81df19b).

Count and sign-off::

   eco: 71 added, 51 resized, 62 moved, 0 removed
   PASS eco count: 184 instances added, resized or moved (0.28%), limit 1945
   SIGNOFF OPEN tsi_eco (not signed off): 24 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical

``frozen`` passes 7 of 7, ``equiv`` and ``rtl`` pass, the static drop is
1.65%. The ECO's detailed route left 4,175 met3 minimum-area violations
(4,093 m3.6 DRC markers) on nets around the rerouted ones, which the base
does not have; eco-02 showed the same on the grid. Their cause was not
found in this run.

.. list-table::
   :header-rows: 1

   * - figure
     - eco-02 (grid)
     - eco-03 (band)
   * - instances changed
     - 101 (0.16%)
     - 184 (0.28%)
   * - setup at ss, design
     - -43.13 ns
     - -5.50 ns
   * - moved lane paths at ss, setup
     - +1.05 ns
     - -2.01 ns (outputs, after repair)
   * - hold at ss / ff
     - -3.11 / -1.03 ns
     - -0.823 / -0.418 ns
   * - DRC markers
     - 66,468
     - 45,420
