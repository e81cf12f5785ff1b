cts-03 and cts-04: the plan's clock tree on place-05
====================================================

The tree of this run is the plan's own (commit 467d43d and later): the
``clk`` pin drives an inverter at the core edge, an inverter at the die
centre is the root, three column inverters stand at the root's height over
the macro columns found by query, and they drive eight register taps (each
column split at the root's height, the centre south half split again) and
three gate taps. ``clock_tree_synthesis -clk_nets`` builds only the subtrees
under the taps. The 370 clock gates are sized to sdlclkp_4 and moved to the
centroid of their flops, with a clkbuf_16 beside the 200 whose flops spread
over more than 200 um. The trunk inverters are marked dont_touch, because
the flow's ``repair_clock_inverters`` otherwise clones them ahead of the
tree builder. Development ran on place-03 (12 trials on copies of its database), from
5.20/2.13 ns of cts-01 to 4.33/1.35 ns at ss.

cts-03 (commit 467d43d) put ``u_c0/clk0`` on an ``mclk`` leaf: the hook took
the leaf within 300 um that arrives closest to 0.2 ns after the latest
capture register, and the ``mclk`` tree reaches the south-east. The clock
report counted 13,037 ``clk`` pins and 165 ``mclk`` pins, and the SRAM hold
check failed::

   FAIL slow func u_c0/u_macro/dout0[0]: reaches no capture register
   (128 such lines, the 32 bits of the port in both modes at both corners)

   Startpoint: u_c0/u_macro (falling edge-triggered flip-flop clocked by mclk)
   Endpoint: u_c0/p0_rdata[0]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay

The hook now takes only leaves of the capture registers' own clock (commit
007f634), and cts-04 is the result. Tree step tool lines::

   worst slack max -1.090
   worst slack min -0.321
   [INFO RSZ-0034] Found 134 slew violations.
   [INFO RSZ-0038] Inserted 80 buffers in 148 nets.
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   [INFO RSZ-0046] Found 79 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 79 hold buffers.
   worst slack max 0.047
   worst slack min 0.052

``make clock-report`` and ``make sram-hold`` on ``4_cts.odb`` of cts-04,
placement parasitics (func and shift give the same figures):

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - fast
   * - ``clk`` insertion, limit 3.5 ns
     - 4.096 ns at ``u_c0/clk0`` (fail)
     - 1.841 ns
   * - ``clk`` skew, limit 0.6 ns
     - 1.128 ns, earliest ``u_cm_stage/byp_entry[17]`` at 2.967 (fail)
     - 0.574 ns
   * - clock slew, limit 0.75 ns
     - 0.940 ns at ``u_c0/clk0``, 14 pins over (fail)
     - 0.629 ns
   * - ``mclk`` insertion and skew
     - 2.569 and 0.295 ns
     - 1.102 and 0.185 ns
   * - SRAM capture hold, least margin
     - all 32 ports pass
     - +0.007 ns at ``u_d2/clk1``

The slow corner misses are the tree's. At ss the trunk reaches the taps at
about 1.9 ns, because each inverter drives 0.3 to 0.7 pF of wire to the next
column, and the tree builder adds two or three levels of clkbuf_16 below the
taps (0.35 to 0.55 ns each). The latest sinks are behind a gate and its
buffer, or, for ``u_c0/clk0``, at the end of a 300 um wire from its leaf,
which also gives the 0.94 ns slew. The earliest flops hang on the shallow
two-level trees of the east and centre taps. Closing 3.5 ns needs fewer,
lighter trunk stages (more taps, each with a shorter subtree), gated
branches balanced against free ones, and the SRAM pins on leaves beside them.

Not run: the tree after routing with extracted parasitics (see the sign-off
run), and a tree built on a placement that routes.
