eco-04: the ECO's minimum-area violations and the lane 2 output miss
=====================================================================

Two misses of eco-03 were traced on route-07's final database, and the
script was run again on it with both fixes (commit 9c9d4f7, 4 threads,
detailed route stopped after its second iteration as before).

Minimum-area violations
-----------------------

eco-03 left 4,175 met3 minimum-area violations (4,093 m3.6 DRC markers) on
nets all over the die, most of them far from the moved lanes, for example
``c_p0_rdata[0]`` at 1,738.4, 22.8 um beside the south edge. The base's DEF
holds a patch rectangle for that net at that point and the ECO's does not::

   base: NEW met3 ( 1738570 22780 ) RECT ( 0 -150 390 150 )
   base DEF: 6,134 met3 patch rectangles; eco-03 DEF: 0

Two short sessions on the base's final database count the patch rectangles
of every wire before and after one command::

   detailed_route -droute_end_iter 0    before: 9764 patch rectangles on 5418 nets
                                        after:  9764 patch rectangles on 5418 nets
   extract_parasitics                   before: 9764 patch rectangles on 5418 nets
                                        after:  0 patch rectangles on 0 nets

OpenRCX rewrites each wire in path order for its RC segments and leaves the
detailed router's patches out. The ECO script extracted its routed
database in the same session twice and then wrote it, so every patch of the
base was lost. The script now writes the routed database and extracts it
in a process of its own (eco/extract.tcl), and reads back only the SPEF.
The same order in flow/route_repair.tcl (extraction, then the database),
which is switched off, was not changed in this run.

Lane 2 outputs
--------------

In eco-03 the post-route repair changed 23 instances (two resized, 22 hold
buffers for the hold miss of -0.122 ns on the lane 2 and 3 inputs), and the
script then removed and routed again the wires of every instance changed
since the start, 218 nets. The lane 2 outputs came back at least 2.7 ns
slower (``eg2_data[5]`` at 9.70 ns against 8.56 ns required). The repair now snapshots the database before it starts, and only
the cells changed after that snapshot are legalized and only their nets
routed again (47 nets in this run).

Result
------

The script's report at ss with the ECO budgets, on the same base::

   lanes routed max: 86 paths, worst slack 1.598 ns at u_arb/req_ts[2][4]$_DFFE_PP_/D
   lanes routed min: 86 paths, worst slack -0.122 ns at u_arb/req_mfp[2][3]$_DFFE_PP_/D
   lanes repaired max: 86 paths, worst slack 1.601 ns at u_arb/req_ts[2][4]$_DFFE_PP_/D
   lanes repaired min: 86 paths, worst slack 0.502 ns at u_arb/req_ts[2][1]$_DFFE_PP_/D
   eco changes: 71 added, 51 resized, 62 moved

.. list-table::
   :header-rows: 1

   * - figure
     - eco-03
     - eco-04
   * - moved lanes after the post-route repair, setup at ss
     - -1.138 ns (``eg2_data[5]``)
     - +1.601 ns
   * - moved lanes after the post-route repair, hold at ss
     - +0.506 ns
     - +0.502 ns
   * - nets routed again after the repair
     - 218
     - 47
   * - patch rectangles in the written database (base 9,764)
     - 0
     - 9,875

This run stopped at the script's database. Its finishing stage, sign-off
and DRC were not run on route-07's base; the ECO of the next base is judged
in its own sign-off run.
