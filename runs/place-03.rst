place-03: 10 profiles, placed at the slow corner
================================================

RTL with 10 profiles (70,589 cells, synth-02) through synthesis,
floorplan, global placement, repair_design and detailed placement, all with
the project's hooks. The 46% rule set the core at 2,301.84 x 1,988.32 um.

Global placement took 11 minutes and left::

   wns max -1.15
   tns max -5.58

with the worst paths from ``u_pipe/lookup_type`` into the signaling wrappers'
forwarding registers (-1.15 ns), ``u_pipe/s3_d_byte`` to the egress pin
registers (-0.31 ns) and the configuration address into the profile
read-back (-0.14 ns). repair_design then found 804 slew and 388 capacitance
violations, resized 722 instances and inserted 2,196 buffers in 1,182 nets.
Detailed placement was legal. The design area with the SRAMs was
3,708,914 um2, so 863,534 um2 of standard cells and taps, 57% of the area
free of macros and halos.

``make place-timing`` on ``3_place.odb``, functional mode, ss_100C_1v60,
placement parasitics, ideal clocks, 5% derates, 10% on the SRAM, 0.4 ns
uncertainty::

   tns max 0.00
   wns max 0.00
   worst slack max 0.40

   max_delay/setup group clk
   Endpoint                                             Required  Actual  Slack
   u_pipe/eg_data[16]$_DFFE_PN0P_/D (sdfrtp_1)             11.54   11.14   0.40 (MET)
   u_pipe/eg_data[21]$_DFFE_PN0P_/D (sdfrtp_1)             11.55   11.14   0.41 (MET)
   u_pipe/eg_data[29]$_DFFE_PN0P_/D (sdfrtp_2)             11.61   11.06   0.55 (MET)
   u_pipe/eg_data[24]$_DFFE_PN0P_/D (sdfrtp_2)             11.64   11.02   0.62 (MET)
   u_s0/g_forward.take_macro[1]$_DFF_P_/D (sdfxtp_1)       11.98   11.34   0.63 (MET)
   u_pipe/lookup_type[0]$_DFF_P_/D (sdfxtp_2)              11.96   11.16   0.80 (MET)

The worst path runs from ``u_pipe/s3_s_macro[0]`` through the selection of
the signaling byte, the translation table and the robbed-bit composition to
the egress pin register, 27 cells and 11.14 ns, of which 0.92 ns is the
setup time of an sdfrtp_1 behind a 0.66 ns slew. The bar for this stage was
a WNS of at least -0.64 ns (5% of the period); the placed design is 0.40 ns
inside the period.

Checks on the same database:

- ``make check-floorplan`` with ``CHECK_LEGAL=1``: 62 passed, 0 failed
  (utilization 45.7%, halos clear, pin edges and lane order, eight chains of
  1,855 to 1,862 flops on ``clk`` and 164 on ``mclk``, no signal on met5).
- ``signoff run --early``: lock, placement (taps), sdc, constrained and
  exceptions pass, SIGNOFF PARTIAL.

Not run at this stage: clock tree, global routing (so no overflow figure),
hold at the fast corner with a built tree, and the SRAM address slew.
