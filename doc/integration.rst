Integration notes
=================

The tsi block is a flat hard block for the switch core of the cross-connect
chip. Ingress pins are on the west edge, egress pins on the east edge, and
configuration, frame markers, clocks, resets and scan on the south edge. It
ships in two revisions from the same RTL. The base revision ``tsi`` keeps
all egress lanes on the east edge. The ECO revision ``tsi_eco`` moves egress
lanes 2 and 3 to the north edge for the chip floorplan that is awaiting
approval. Ports and registers are specified in Interface, and the design in
Specification.

Pins
----

The die is 2,292.18 x 2,401.76 um, with the core inset 5.52 um on the west
and east edges and 5.44 um on the south and north edges. The data buffer
macros stand in a stack along the west edge with S1 in its middle, and the
connection memory macros in a stack along the east edge with S2 in its
middle. Each lane's pins enter through a gap of its stack, between two
macros or between a macro and the core edge. S0 stands alone at the south
centre and S3 at the north centre, and the south pins enter through the two
legs of core rows between S0 and the stacks. The positions below are those
of the floorplan of run route-31 (Specification, Floorplan). The views of
release 1.3 and earlier were built on floorplans with ten macros, and their
pins lie elsewhere.

Pins on the west and east edges are on met3 (0.8 x 0.3 um), and pins on the
south and north edges on met2 (0.3 x 0.8 um). Within a lane the pins run
from the south (or from the west on the north edge) in the order
``data[0]`` to ``data[7]``, ``mfp[0]`` to ``mfp[4]``, ``strobe`` (egress
only), ``ts[0]`` to ``ts[9]`` and ``valid``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 46 12

   * - edge
     - ports
     - place
     - pitch
   * - west
     - ``ig0_*`` to ``ig3_*``, 96 pins
     - each lane centred on its gap of the west stack. Lane 0 at the south
       die edge, y = 7.82 to 39.10 um. Lane 1 between D0 and D1,
       y = 479.74 to 511.02 um. Lane 2 between D2 and D3, y = 1,888.70 to
       1,919.98 um. Lane 3 at the north die edge, y = 2,361.98 to
       2,393.26 um.
     - 1.36 um
   * - east
     - ``eg0_*``, ``eg1_*``, 50 pins
     - each lane centred on its gap of the east stack. Lane 0 at the south
       die edge, y = 7.14 to 39.78 um. Lane 1 between C0 and C1,
       y = 479.06 to 511.70 um.
     - 1.36 um
   * - east, base only
     - ``eg2_*``, ``eg3_*``, 50 pins
     - lane 2 between C2 and C3, y = 1,886.66 to 1,919.30 um. Lane 3 at
       the north die edge, y = 2,361.30 to 2,393.94 um.
     - 1.36 um
   * - north, ECO only
     - ``eg2_*``, ``eg3_*``, 50 pins
     - lane 2 then lane 3 from the west in one row, centred on the
       north-east leg between S3 and the east stack, whose rows run from
       x = 1,497.64 to 1,583.44 um, 45.08 um long
     - 0.92 um
   * - south
     - reset, scan and frame markers, 21 pins
     - centred on the south-west leg between the west stack and S0, from
       the west: ``rst_n``, ``scan_en``, ``scan_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``, ``fr_frame``, ``fr_mframe``,
       each bus from bit 0, x = 738.07 to 765.67 um
     - 1.38 um
   * - south
     - ``clk``
     - alone below the middle of S0, x = 1,146.09 um
     -
   * - south
     - configuration, ``mclk`` and ``mrst_n``, 22 pins
     - centred on the south-east leg between S0 and the east stack, from
       the west: ``cfg_in_data[7:0]``, ``cfg_in_valid``, ``cfg_in_ready``,
       ``cfg_out_data[7:0]``, ``cfg_out_valid``, ``cfg_out_ready``,
       ``mclk``, ``mrst_n``, each bus from bit 0, x = 1,526.05 to
       1,555.03 um
     - 1.38 um

The base revision has no pins on the north edge. The ECO revision moves only
the 50 pins of egress lanes 2 and 3, to the north edge over the north-east
leg, where the base revision places no pin and keeps the tracks free for
their nets. The LEF of each revision gives the exact positions.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - port
     - period
     - notes
   * - ``clk``
     - 12.86 ns (77.76 MHz)
     - from the chip's SONET reference. Insertion delay inside the block at
       most 3.5 ns and skew at most 0.6 ns (Clock insertion).
   * - ``mclk``
     - 20 ns (50 MHz)
     - asynchronous to ``clk``
   * - both, in shift
     - 40 ns (25 MHz)
     - ``scan_en`` and ``scan_mode`` high
   * - ``rst_n``, ``mrst_n``
     - asynchronous
     - active low, asserted asynchronously and released through
       synchronizers inside the block, so release needs no timing relation
       to either clock. Each must be held low for the minimum length
       derived in Specification, Reset length. Their effects are given in
       Interface, Resets.

Clock insertion
~~~~~~~~~~~~~~~

The framer and mapper trees are balanced against the insertion delay of
``clk`` inside the block, the latest arrival from the ``clk`` pin at any
register or macro clock pin. The figure to balance against is the one that
``make clock-report`` gives on the release database with its extracted
parasitics, at the slow and fast corners. Both revisions have the same clock
buffers, so one figure serves both. The database of release 1.3 (run
signoff-11) gives 5.376 ns at ss and 2.022 ns at ff, with 2.679 ns of skew
at ss and 0.984 ns at ff. They are over the 3.5 ns and 0.6 ns limits because
that layout does not route cleanly and its tree reaches the die-edge gaps of
the east stack last (latest at ``u_c0/u_macro/clk0``), so they serve
integration trials only. On the present floorplan ``make clock-report``
on the final database of route-32 with its hand-off SPEF (run
signoff-12) gives 3.336 ns at ss and 1.359 ns at ff, with 0.573 ns and
0.266 ns of skew. These are the figures to balance against for the present
design; the release database above is of the ten-macro ring.

Port timing
-----------

Budgets are the external delays of the ``func`` mode, as a share of the
clock period. Sign-off and the written constraints count them from the mean
arrival of the port's clock at the block's registers. Minimum delays are
0 ns, so hold at the input registers is met inside the block. Inputs are
driven by sky130_fd_sc_hd__buf_4 and every output drives 20 fF. In ``shift``
every port has 16 ns (Scan).

.. list-table::
   :header-rows: 1
   :widths: 36 10 12 21 21

   * - ports
     - clock
     - direction
     - base ``tsi``
     - ECO ``tsi_eco``
   * - ``ig<k>_*``
     - clk
     - input
     - 5.1 ns (40%)
     - 6.4 ns (50%)
   * - ``eg<k>_strobe``, ``eg<k>_ts``, ``eg<k>_mfp``
     - clk
     - input
     - 5.1 ns (40%)
     - 5.1 ns (40%)
   * - ``eg<k>_data``, ``eg<k>_valid``
     - clk
     - output
     - 5.1 ns (40%)
     - 7.0 ns (54%)
   * - ``fr_frame``, ``fr_mframe``
     - clk
     - input
     - 5.1 ns (40%)
     - 5.1 ns (40%)
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready``
     - mclk
     - input
     - 9.0 ns (45%)
     - 9.0 ns (45%)
   * - ``cfg_in_ready``, ``cfg_out_data``, ``cfg_out_valid``
     - mclk
     - output
     - 9.0 ns (45%)
     - 9.0 ns (45%)

The ECO budgets apply to all four lanes, the moved and the unmoved.

At an output the block's clock insertion delay adds directly to the clock
to pin delay. The egress figures of both revisions are derived under ECO
revision. A configuration output has 20 - 9.0 - 0.4 = 10.6 ns from the
``mclk`` edge at the pin, insertion delay included, with 0.4 ns of setup
uncertainty.

ECO revision
------------

After netlist freeze the mapper block moves at the top level. Egress lanes
2 and 3 move from the east edge to the north edge, the egress output delay
becomes 7.0 ns (54%) and the ingress input delay 6.4 ns (50%). The other
budgets stay as above.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - budget
     - base
     - ECO
   * - egress output delay
     - 5.1 ns
     - 7.0 ns
   * - clock edge to egress pin (12.86 ns less the output delay and 0.4 ns
       uncertainty)
     - 7.36 ns
     - 5.46 ns
   * - left for the output register and its route after 3.5 ns of
       insertion delay
     - 3.86 ns
     - 1.96 ns
   * - ingress input delay
     - 5.1 ns
     - 6.4 ns
   * - ingress pin to input register, before setup and without the
       register's own insertion delay
     - 7.36 ns
     - 6.06 ns

The clock tree is frozen with its insertion delay and skew, so 1.96 ns must
cover the output register's clock to output delay and the route to the new
pin. In the base revision the port registers of lanes 2 and 3 are placed
beside their east pins, at the east die edge in the two northern gaps of
the east stack, and the ingress input registers at the west pins.

The ECO moves the 50 pins of lanes 2 and 3 and their port buffers to the
north-east leg and leaves the lanes' port registers on their clock leaves
in the east gaps, so that every leaf wire of the frozen tree stays as it
is. The repair then buffers the port nets from those registers to the
north pins, 256 to 1,266 um away. A register moved beside its north pin
would hang on a leaf wire up to about 1.2 mm long and be clocked later
than the port budgets' mean arrival, which the held tree cannot repair.
On the present design (eco-11, signoff-13) the moved lanes meet their
budgets by at least 2.659 ns (``eg2_data[7]``) and their hold by 0.752 ns
at ss on the ECO's extraction, and the lanes' port registers stay within
0.2 ns of the mean clock arrival.

The macros, the outline, the clock tree and all other pins are frozen, and
at most 3% of instances are added, resized or moved. There is no RTL change.
The ECO is a script on the frozen routed database, proved equivalent to the
frozen netlist, with its own sign-off configuration under the same limits.
Both revisions are delivered with the same clock buffers.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - port
     - function
   * - ``scan_en``
     - shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - test mode, bypasses the reset synchronizers so that ``rst_n`` and
       ``mrst_n`` act directly
   * - ``scan_in[7:0]``
     - chain inputs
   * - ``scan_out[7:0]``
     - chain outputs

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 12.86 ns, ``mclk`` 20 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns

Each of the eight chains stays within one clock domain, with one chain on
``mclk`` and seven on ``clk``, so a tester pulses both clocks in shift. The
domain and length of each chain are recorded in runs/ at scan insertion.
Capture cycles run with ``scan_en`` low and ``scan_mode`` high at the shift
rate. The tester changes ``scan_en`` at most 16 ns after a clock edge (the
shift budget of every port), so it has at least 24 ns to reach every flop
before the next edge. The SRAM macros are outside the chains and have no built-in self test.
They are reached through the configuration reads (``CM_READ``,
``SIG_READ``) and through the switched data.

Management block
----------------

The management block has these duties.

- Each packet is sent as one run of bytes and ended with ``cfg_in_valid``
  low for at least one cycle (Interface, Configuration stream).
- Each response is awaited before the next command. A dropped packet gets no
  response, so a command is sent again when its response does not come, and
  the drop counts are read with ``STATUS``.
- A packet counts as dropped, and its command is sent again, only when
  ``cfg_in_ready`` has come back high without a response. A response can
  take up to a frame for ``CM_READ`` and the reads of ``PROFILE`` and
  ``COND`` while the egress lanes strobe at their highest rate, and longer
  for a ``CONNECT`` to a full table, so a time-out alone would send a copy
  that is executed and answered as a second command (Interface,
  Configuration stream and Registers).
- Every profile that a tributary with reinsertion uses is written before a
  channel with reinsertion enabled is connected. Profiles are not reset and
  hold arbitrary values after power-up (Interface, Registers).
- Connection-change boundaries are kept at least 24 frames apart, so that
  every change waits for its destination's multiframe start (Interface,
  Frames and pages).
- After ``rst_n`` the lane modes, the tributary table and every connection
  are written again once ``cfg_in_ready`` rises.
- After ``mrst_n`` a command that was in flight is sent again, since it may
  have run and a ``CM_READ`` shows a change only once it is in the
  connection memory. A ``CONNECT`` sent twice replaces its staged change or
  applies the same entry again.

Power
-----

The block's grid is fed at the ends of its met5 straps on the west and east
edges, and is the same in both revisions. One set of horizontal met5 straps,
1.6 um wide, crosses the whole die, macros included. ``VDD`` and ``VSS``
straps alternate 13.6 um apart, so each rail has a strap every 27.2 um, 88
of each (run route-31). Vertical met4 straps 1.42 um wide stand in ``VDD``
and ``VSS`` pairs, one pair in each stack column, one in the column of the
west legs and one in that of the east legs, and one more in the core region
between them, at most 430 um apart. They are tied to the met1 rails of the
rows and to the met5 straps. Each SRAM's met4 supply bars are tied to the
met5 straps of their net where these cross them. The block has no macro
rings. In the LEF each met5 strap is a shape of its rail's pin. The chip
grid must connect to both ends of every strap, 176 feed points on each of
``VDD`` and ``VSS``. The feed points are listed for sign-off by
``make power-sources`` from the floorplan. The block's static IR drop limit is 3%
per rail at the slow corner (48 mV at 1.60 V and 100 C), measured from those
points, so the chip grid's own drop up to them is budgeted at the chip
level. The IR analysis assumes 4 mW for each of the twelve SRAMs, and the
standard-cell power comes from the activity of the workload run, recorded in
runs/. On the final database of route-32 (run signoff-12) sign-off reads
0.490% (7.85 mV) on VDD and 0.463% (7.40 mV) on VSS at ss. Signals use met1
to met4 and met5 carries power only.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into build/handoff/.
They are taken from the flow's final database and GDS, which are rebuilt
first when any of their inputs has changed. ``make handoff-eco`` writes the
same views of the ECO revision into build/handoff-eco/ from the ECO's final
database and GDS, with ``tsi_eco`` in place of ``tsi`` at the start of every
file name (``tsi_eco.gds``, ``tsi_eco_ss_100C_1v60.lib``) and the ECO's own
constraints of each mode. ``make signoff`` builds both sets. The cell is
named ``tsi`` in the views of both revisions, so a chip takes the views of
one revision.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``tsi.gds``
     - layout as streamed by the flow
   * - ``tsi.lef``
     - abstract from ``write_abstract_lef``, with every signal pin, the
       ``VDD`` and ``VSS`` pins and an obstruction over each occupied layer
   * - ``tsi.v``
     - netlist with scan chains and clock tree, without taps, decaps and
       fill
   * - ``tsi_power.v``
     - netlist of every cell with its supply connections
   * - ``tsi_<corner>.spef``
     - parasitics extracted from the routed database with the PDK's OpenRCX
       rules
   * - ``tsi_<corner>.lib``
     - timing model of the ``func`` mode from ``write_timing_model``
   * - ``tsi_func.sdc``, ``tsi_shift.sdc``
     - constraints of each mode as read on the final database

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - corner
     - standard-cell Liberty
     - extraction rules
   * - ``ss_100C_1v60``
     - sky130_fd_sc_hd__ss_100C_1v60
     - max
   * - ``tt_025C_1v80``
     - sky130_fd_sc_hd__tt_025C_1v80
     - nom
   * - ``ff_n40C_1v95``
     - sky130_fd_sc_hd__ff_n40C_1v95
     - min

Each corner is written in its own OpenROAD session. With several corners
loaded, the fast model would take the slow corner's clock to output and hide
hold misses at the top level. The timing models include the block's clock
insertion delay. They are written without the SDC's driving cells, which
``write_timing_model`` would add to every arc, so the top level times its
own drivers.

The SRAM macros have only a typical Liberty view (1.8 V, 25 C), which is
used at every corner with a 10% derate. Every path through an SRAM is
therefore an estimate, in the timing models, in the sign-off figures and in
flat timing with the SPEF.

The SDC files are written by ``write_sdc`` after the mode's constraints are
read with the slow corner's parasitics. Their port delays count from a
register clock pin near the mean clock arrival (``-reference_pin``), which
exists only in the netlist, so they serve flat timing with the revision's
netlist and SPEF. With the Liberty model the top level applies its own budgets.

The released views are those of release 1.3, built by ``make signoff`` in
run signoff-11, the base's from a clean checkout and the ECO's (eco-08) on
that base. Their routing is not clean. Global route overflows, detailed
route was stopped after two iterations and antenna repair was not run, so
sign-off reads 15,844 routing violations, 8,165 DRC markers and 713 nets
over the antenna ratio in the base, and 16,703, 9,799 and 737 in the ECO.
Both sets serve integration trials only.
