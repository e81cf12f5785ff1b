scan-01: chains of the placed database
======================================

``make scan-sim`` on the database of place-03 (``3_place.odb``) traced each
chain from ``scan_in[i]`` through the scan data pins to ``scan_out[i]`` and
shifted a pseudo-random pattern through all eight in Icarus, with
``scan_en`` and ``scan_mode`` high, both resets inactive and both clocks at
40 ns. The kit's cell models ran with a 1 ns unit delay, and the SRAM model
from a run-time copy that Icarus can compile.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - result
   * - 0, 1, 2, 5
     - clk
     - 1,860 each
     - pattern out after exactly its length
   * - 3
     - clk
     - 1,861
     - as above
   * - 4
     - clk
     - 1,862
     - as above
   * - 6
     - clk
     - 1,855
     - as above
   * - 7
     - mclk
     - 164
     - as above

13,182 flops in all, none off a chain. The run took 1 minute 41 seconds.
``make scan-sim-bad`` failed as it must on three edited copies: chain 3 cut
after its 100th flop, a chain 2 flop moved to ``mclk``, and the scan enable
of one chain 5 flop tied to a port held low, which only the simulation
catches.

Not checked here: a netlist with a clock tree, capture cycles, and whether a
chain ends on a synchronizer's first stage (the stitch script orders those
stages, and the floorplan check counts the chains).

``make xcheck`` ran the RTL four-state in Icarus: 0 unknown values in 6,571
samples of ``eg0_valid`` to ``eg3_valid``, ``cfg_in_ready`` and
``cfg_out_valid`` over 4,000 ``clk`` cycles after both resets of 340 ns.
``make xcheck-bad`` failed as it must on an RTL copy without the reset of
``init_busy`` and on a bench that never asserts the resets. Inputs stay idle
in this run, and data outputs are not judged.
