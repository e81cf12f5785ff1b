cts-01: first clock tree on the placed database
===============================================

The clock tree stage ran on the database of place-03 (``make cts``, with
``3_place.odb`` held as it was). ``flow/pre_cts.tcl`` takes the 20 SRAM
clock pins and the 370 clock gates off the clock so that the tree is built
over every flop, and ``flow/post_cts.tcl`` puts each gate back in place of
the leaf buffer that held most of its flops, joins each SRAM clock pin to the
leaf net of its latest capture register, reads the SDC again with
``clock_tree_built`` set, repairs hold with a 0.05 ns margin and legalizes.
Seven attempts led to the one complete run recorded here (4 minutes 14
seconds).

Tool lines::

   [INFO CTS-0010]  Clock net "clk" has 13018 sinks.
   [INFO CTS-0018]     Created 656 clock buffers.
   [INFO CTS-0018]     Created 29 clock buffers.
   worst slack max -11.466
   worst slack min -0.839
   [INFO RSZ-0046] Found 485 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 393 hold buffers.
   worst slack max -10.716
   worst slack min 0.047

``make clock-report`` on ``4_cts.odb``, every register and macro clock pin,
one session a corner::

   FAIL slow func clk insertion 5.201 ns, limit 3.50, 13038 pins
   FAIL slow func clk skew 2.127 ns, limit 0.60
   PASS slow func mclk insertion 2.749 ns
   PASS slow func mclk skew 0.172 ns
   PASS fast func clk insertion 2.174 ns
   FAIL fast func clk skew 0.911 ns
   PASS fast func mclk insertion 1.083 ns
   PASS fast func mclk skew 0.084 ns

.. list-table::
   :header-rows: 1

   * - tree
     - slow insertion / skew
     - fast insertion / skew
   * - gates on level-5 nets, sdlclkp_1
     - 8.01 / 4.55 ns
     - 3.51 / 2.13 ns
   * - with a buffer at the clock pin and sdlclkp_4
     - 5.59 / 2.55 ns
     - 2.34 / 1.09 ns
   * - gated flops clustered with the rest (this run)
     - 5.20 / 2.13 ns
     - 2.17 / 0.91 ns

The tree misses both limits. On the latest path the pin buffer takes
0.46 ns, the root 0.56 ns, four levels 0.35 to 0.42 ns each and a sixth-level
buffer with 35 loads 0.83 ns. An sdlclkp_4 then drives 16 flops on 0.28 pF
in 1.33 ns with a 1.26 ns slew, over the SDC's 0.75 ns limit, while the
ungated flops arrive from 3.07 ns. The plan's own structure (a root at the
die centre and a hand-built trunk to the three columns, built with
``-clk_nets``, and a buffered subtree under each gate placed beside its
flops) is not built yet.

The setup figure of -10.72 ns is not a tree fault. The flow SDC leaves
``scan_en`` free with the functional 5.1 ns input budget, and its net after
placement is a chain of about 28 buffers (17.8 ns) to the scan enables of
about 6,800 flops. With ``scan_en`` held, as in the functional mode that
sign-off times, the slow-corner WNS after the tree is +0.10 ns. A second
constraint fault shows as -6.95 ns on ``cfg_in_ready``: the path from
``scan_mode`` through the reset bypass runs under the 12.86 ns crossing
bound, which its 5.1 ns and 9.0 ns port budgets alone exceed. Both need the
flow SDC to time ``scan_en`` and ``scan_mode`` against the shift clock.

Not checked: the root position, the SRAM capture hold check with OCV,
routing and extracted parasitics, and timing one corner a session.
