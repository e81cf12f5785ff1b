place-02: 8 profiles, channels set the outline
==============================================

RTL with 8 profiles and the fixes of place-01 (65,854 cells). With
0.642 mm2 of standard cells after scan replacement, the 46% rule asked for a
core 2,246 um wide, less than the 2,291 um that three SRAM columns and four
60 um channels need. The channels set the outline and the starting
utilization was 42.9%, which the floorplan check failed::

   FAIL utilization: 42.9% of the free core area, target 46% +- 1.5

Timing at ss_100C_1v60, ideal clocks:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - worst hold at ss
   * - global placement
     - -0.73 ns
     - -73.0 ns
     -
   * - after repair_design and detailed placement
     - +0.46 ns
     - 0
     - +0.20 ns

Global placement took 9.7 minutes and repair_design 13.8 minutes. Detailed
placement was legal with 97,595 instances, 19,513 of them taps. The
closest paths after detailed placement were ``u_arb/iss_trib`` to
``u_pipe/lookup_type`` (+0.46 ns) and the pending table's drain stage
(+0.57 ns).

The utilization miss led to 10 profiles (synth-02), the smallest number
at which the 46% rule sets the outline.
