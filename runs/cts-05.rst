cts-05: a hand-placed clock tree down to the leaves
===================================================

cts-04 missed the slow corner by 0.6 ns of insertion and 0.5 ns of skew,
and its 30-register leaves gave 483 ps of clock-pin slew at the typical
corner, where sign-off's ``clocks`` check allows 150 ps. Tracing its paths
showed three causes. The tree builder put a root buffer and one or two
levels of clkbuf_16 under each tap, 0.35 to 0.55 ns each with 0.55 to
0.79 ns of slew. An sdlclkp_4 reaches 150 ps at tt with only about 45 fF,
and its 16-register words load it with 80 to 90 fF, about 2,600 of the pins
over the bar. The trunk inverters each drove 0.3 to 0.7 pF of wire.

The hooks now place every ``clk`` buffer themselves (``flow/clock_trunk.tcl``,
``flow/post_cts.tcl``, commit of this record), and the tree builder only
joins the ``mclk`` leaves to their tap:

- pin inverter at the south centre, then one root inverter per column at the
  die centre, and one column inverter per part beside the column, so that an
  inverter drives one direction only where the wire is long;
- 21 parts (53 to 832 registers, cut along the channels), each with a part
  inverter, up to four branch inverters and register taps of up to 160
  registers within 400 um;
- leaves of up to 20 registers within 120 um, each a clkbuf_16 at the
  centre of its registers;
- every clock gate at the centre of its registers with a leaf buffer of its
  own, and a clkbuf_16 behind the 39 gates whose registers need more than
  one leaf; gate taps one stage ahead of the register taps, and the buffered
  gates on taps fed from the root;
- the taps timed with propagated clocks at placement parasitics and the
  early ones slowed in steps of about 0.125 ns (a clkbuf_16 ahead of the tap
  for two steps, a tap taken down to clkinv_8 for one);
- each SRAM clock pin behind a clkbuf_16 of its own, halfway between the
  pin and the leaf of its latest capture register (a port without readers:
  the nearest leaf of its wrapper's clock).

Tool lines on the placement of route-03 (8 threads, 3.5 minutes with
repair)::

   clock gates moved to their registers: 370, 39 of them with a buffer, 427 leaf buffers
   mclk leaves: 15
   root at 1156 999 um
   clock taps: 150, register leaves: 611
   taps from 2.085 to 3.083 ns balanced with 212 buffers, 59 taps taken down to clkinv_8
   [INFO RSZ-0046] Found 31 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 30 hold buffers.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -0.064
   worst slack min 0.037

``make clock-report`` and ``make sram-hold`` on ``4_cts.odb``, placement
parasitics (func and shift give the same figures). The typical-corner slew
was read in a session of its own with the tt Liberty, as a study outside
the project's checks.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-04, ss / ff
     - cts-05, ss / ff
   * - ``clk`` insertion, limit 3.5 ns
     - 4.096 / 1.841
     - 3.406 / 1.440
   * - ``clk`` skew, limit 0.6 ns
     - 1.128 / 0.574
     - 0.575 / 0.250
   * - worst slew on the tree, limit 0.75 ns
     - 0.940 / 0.629
     - 0.589 / 0.314
   * - clock pins over 150 ps at tt
     - 4,621 (worst 0.720 ns)
     - 0 (worst 0.136 ns)
   * - SRAM capture hold, least margin
     - +0.007 ns
     - +0.025 ns (``u_s0`` port 1, ff)
   * - ``clk`` buffers and inverters
     - about 600
     - about 1,550

Every limit is met at placement parasitics, but with 94 ps of insertion and
25 ps of skew to spare, and routing added about 0.6 ns to cts-04. About
1.9 ns goes to reach the part inverters: a millimetre from the pin to the
root, 0.85 mm to the outer columns and up to 0.95 mm along a column. The
latest taps before balancing were the gate taps of the centre south, and
everything else is padded up to them. The skew floor is set by SRAM hold:
each macro must be clocked about 0.1 ns after its capture registers at ff,
which one buffer gives as 0.28 ns at ss, so the latest pin is a macro.

One setup path misses by 0.064 ns after repair
(``u_pipe/s1_mfp[1]`` to ``u_s0/g_forward.take_macro[1]``, about 11.8 ns of
logic). The extra buffers cost about 38,600 um2 (an estimate from the cell
counts). Trials on the way, at ss: 140 small taps under the tree builder
(2.9 to 5.1 ns across taps), leaves placed by the hook (2.9 to 4.6 ns,
parts overloaded), one root per column (4.34 / 2.27 ns), tap balancing
(3.31 / 0.48 ns, but 18 SRAM hold failures until the macro buffers moved
behind the capture leaf), and the write-port buffers at the pin (SRAM hold
-0.006 ns at ``u_d2``, ``u_d3``). The routed figures are in route-04.
