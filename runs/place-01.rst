place-01: first placement at full size
======================================

The first RTL (16 profiles, update queue of 68, 91,023 cells) went through
synthesis, floorplan and global placement with the project's hooks. The
outline came from the 46% rule at 2,547.48 x 1,999.20 um (ratio 1.28).

Global placement at ss_100C_1v60, ideal clocks, scan flops in::

   wns max -4.28
   tns max -9701.48
   clk period_min = 17.14 fmax = 58.35

The worst paths were in the RTL, not in the placement:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack
     - cause
   * - ``u_pipe/lookup_type``
     - ``u_sig1/queue``
     - -2.44 ns
     - about 30 levels from the egress pipeline through the second-read
       request into the update queue's enable
   * - ``u_cfg_cdc/c_cmd_addr``
     - ``u_cm_stage/data``
     - -2.25 ns
     - a ``CONNECT`` compared against all 64 entries and written in the
       same cycle
   * - ``u_cfg_cdc/c_cmd_addr``
     - ``u_cm_stage/dest``
     - -1.88 ns
     - as above

repair_design took 41 minutes, and detailed placement stopped with
DPL-0036 on 3,664 cells that timing-driven placement had left over SRAMs
and halos.

Fixes that followed: the ``CONNECT`` lookup and write were split over two
cycles, the drain pick, fetch and write into three stages, the second-read
request no longer gates the update queue, and the ts/24 multiplier became a
case table. ``flow/halo_clear.tcl`` moves cells off SRAMs and halos after
global placement.
