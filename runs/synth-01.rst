First synthesis at full size
============================

The first synthesis of the whole design ran with 16 translation profiles,
hierarchical Yosys synthesis (``SYNTH_HIERARCHICAL = 1``, ``ABC_AREA = 1``,
``-noabc``, no adder map) and the typical Liberty view, at a clock of
12.86 ns. It was read from the flow's ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``tsi_profiles`` (16 profiles)
     - 37,585
   * - ``tsi_cm_stage``
     - 17,374
   * - ``tsi_egress_pipe``
     - 8,064
   * - ``tsi_trib_table``
     - 7,478
   * - ``tsi_sig_update`` x2 (update queue of 68)
     - 6,216 + 6,348
   * - ``tsi_ingress_lane`` x4
     - 4 x about 818
   * - ``tsi_egress_arb``
     - 1,162
   * - ten SRAM wrappers
     - 4 x 286 + 4 x 71 + 2 x 286, with the macros
   * - configuration units
     - 1,177
   * - whole design
     - 91,280 cells, 18,143 flip-flops, 0.794 mm2 of standard cells

The count is 2.4 times the specification's estimate of about 38,000 cells.
Most of the difference is multiplexing rather than storage. The profiles
carry 9,408 flip-flops, and their lookup for the egress and their register
read-back are each a multiplexer over all of them. The pending table is 64
entries with two destination compares and a lookup a cycle, and the
tributary table is read by four ingress lanes and three egress lookups.

Three changes followed:

- The signaling update queue was sized from the mappers' fixed per-frame
  schedule (at most 128 timeslot 16 strobes in any 9,720 cycles), which
  halves it from 68 to 36 entries.
- The number of profiles was first set to 8, the value in the accepted range
  of 8 to 24 that brings the count nearest 38,000. That synthesis gave 65,854
  cells and 0.642 mm2 of standard cells after scan replacement. The width
  that 46% then asks for (2,246 um) is less than the 2,291 um that three
  SRAM columns and four 60 um channels need, so the channels set the outline
  and the starting utilization fell to 42.9%.
- The number was then set to 10, the smallest at which the 46% rule sets the
  outline. Each profile adds about 23,000 um2 after scan replacement.

No function was cut and nothing was added to reach a size. The count at 10
profiles is given in synth-02.
