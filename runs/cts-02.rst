cts-02: the first tree again, with scan_en timed against the shift period
=========================================================================

The clock tree hooks of cts-01 ran unchanged on place-04, the placement
made after the flow SDC was given a 16 ns input delay and a three-period
multicycle on ``scan_en`` and case analysis on ``scan_mode`` (commit
21c748d). The point was to see whether the constraint fault of cts-01 was
gone.

Tool lines from the tree step (4 minutes 11 seconds)::

   worst slack max -17.830
   [INFO RSZ-0046] Found 277 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 238 hold buffers.
   worst slack max -17.437
   worst slack min 0.048

   u_cfg_rx/crc[7]$_SDFFCE_PN1P_/SCE (sedfxtp_1)   12.56   30.00  -17.44 (VIOLATED)
   u_pipe/lookup_type[1]$_DFF_P_/D (sdfxtp_4)      15.27   16.24   -0.97 (VIOLATED)

The multicycle did not reach the ``mclk`` flops of ``u_cfg_rx``: the input
delay of ``scan_en`` is given on ``clk``, so its paths to ``mclk`` flops
fall under the 12.86 ns crossing bound, which takes precedence over a
multicycle. The fix (commit 7357cf8) replaces the multicycle with
``set_max_delay 38.58 -from scan_en``, which is more specific than the
crossing bound and applies to every endpoint. Read again on the cts-02
database, the worst ``scan_en`` path then meets with 0.06 ns of slack, and
the functional paths are left::

   u_pipe/lookup_type[1]$_DFF_P_/D   15.27   16.24   -0.97 (VIOLATED)
   u_pipe/lookup_type[0]$_DFF_P_/D   15.51   16.18   -0.67 (VIOLATED)
   u_pipe/eg_data[24]$_DFFE_PN0P_/D  15.10   15.24   -0.14 (VIOLATED)

These are left to setup repair after the tree, which this hook does not run.

``make clock-report`` (now with the clock slew of every tree pin) and
``make sram-hold`` on the same database, placement parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - fast
   * - ``clk`` insertion / skew
     - 4.66 / 1.60 ns (fail)
     - 1.92 / 0.66 ns (skew fails)
   * - clock slew, limit 0.75 ns
     - 1.054 ns at ``clkbuf_0_mclk/A``, 533 pins over (fail)
     - 0.675 ns (pass)
   * - SRAM capture hold, least margin
     - +0.265 ns (``u_d2`` clk1)
     - +0.007 ns (``u_d2`` clk1)

The worst clock slew is on the ``mclk`` port's own net, which runs from the
south pin to the root buffer of the ``mclk`` tree with no buffer at the pin.
The stock tree remains short of the plan, and the next tree (cts-03) is the
plan's own.
