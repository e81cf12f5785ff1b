Synthesis at 10 profiles
========================

The same synthesis settings as the first synthesis, on the RTL with 10
translation profiles and the 36-entry signaling update queue. The figures
were read from the flow's ``synth_stat.txt`` and ``outline.txt``.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``tsi_profiles`` (10 profiles)
     - 24,620
   * - ``tsi_cm_stage``
     - 16,133
   * - ``tsi_egress_pipe``
     - 8,034
   * - ``tsi_trib_table``
     - 7,478
   * - ``tsi_sig_update`` x2 (update queue of 36)
     - 3,170 + 3,226
   * - ``tsi_ingress_lane`` x4
     - 4 x about 786
   * - ``tsi_egress_arb``
     - 1,133
   * - configuration units
     - 1,173
   * - whole design
     - 70,589 cells, 13,378 flip-flops

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard-cell area, synthesized
     - 609,413 um2
   * - growth from scan replacement
     - 83,707 um2
   * - standard-cell area after scan replacement
     - 693,120 um2
   * - ten SRAMs with 10 um halos
     - 3,069,313 um2
   * - width for 46%, width for the channels
     - 2,301.5 um, 2,291.1 um
   * - core
     - 2,301.84 x 1,988.32 um (ratio 1.16)
   * - die
     - 2,312.88 x 1,999.20 um
   * - starting utilization of the free area
     - 46.0%

The count is 1.86 times the estimate of about 38,000 cells, and it stays so
with any number of profiles that meets the utilization target. The largest
shares are the profile lookup and read-back multiplexers and the pending
table, whose compares and lookups are made every cycle.
