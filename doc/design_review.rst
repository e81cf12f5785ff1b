Design review
=============

The plan was reviewed against the requirements before design work, in three
passes that each looked for one kind of failure (ordinary operation, limits
and mode changes, budgets) and reported only faults shown by a failing case.
Cases 1 to 10 come from those passes. Cases 11 to 16 come from a second
reading of the plan and held for it. Cases R1 to R4 come from one pass over
the revision made after the first routed layout (route-04), in which the
tables are read where they are stored and the outline follows the channels'
demand. Each case is covered by a testbench run (``+test=NAME``), a flow
run or a check in CI, except R30, which no run covers.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1 Signaling byte too small for the debounce rule
     - One byte per channel leaves three bits beside ABCD and freeze. A rule
       of the same new value in two multiframes needs the previous sample,
       and ESF must also keep A, B and C until D arrives, 9 to 10 bits in
       all.
     - high
     - Debounce in units (AB, CD, CAS nibble). A unit takes a new value when
       it has differed from the state in two consecutive multiframes. Bit
       [5] keeps the partial A or C and bits [7:6] are the units' flags.
       Cases 13 and 14 remain.
     - ``+test=signaling`` (one-multiframe glitch and persistent change for
       SF, ESF and CAS)
   * - 2 Port 0 of S0 and S1 overbooked
     - A TS16 byte updated channels n and n+16 in two words, four port 0
       cycles, so two E1 lanes took the whole port before any egress TS16
       read. A broadcast source read every cycle blocked a waiting write for
       up to 4,096 cycles.
     - high
     - Channels ts and ts+16 share an S word, so ingress needs at most half
       of port 0. The update queue holds the worst backlog of 35 updates
       (Specification, Signaling update queue). A port 1 read of a word being written takes the
       written bytes by forwarding, so no writer waits.
     - ``+test=signaling``, ``+test=contention`` (TS16 strobes on four
       lanes with both sources in one S, broadcast), wrapper and queue
       assertions
   * - 3 Reset of one domain breaks the handshake
     - ``rst_n`` alone after the core raised the acknowledge but before
       ``mclk`` saw it made the core see the request again and run the
       command twice. ``mrst_n`` one cycle after the request rose made the
       core run an all-zero command from cleared held data.
     - high
     - The handshake state of both halves is reset while either reset is
       asserted, and each reset is synchronized into the other domain. The
       minimum length covers both synchronizers and one handshake
       (Specification, Reset length). The held data is not reset (case 15).
     - ``+test=reset_transfer`` and ``+test=resets`` (each reset alone in every cycle of a transfer, at
       the minimum length, access in the first cycle after)
   * - 4 Read page depended on arbitration
     - Four strobes registered two cycles before the marker. Lane 0 was
       issued before it and read the old page, lane 3 after it and read the
       new one, while alone lane 3 read the old page.
     - medium
     - The read page is taken when the strobe is registered. A new-frame
       ingress byte waits in a one-byte lane register until the last
       old-page read has passed.
     - ``+test=contention`` (bytes and strobes in every cycle around
       ``fr_frame``, with and without contention)
   * - 5 Receiver never resynchronizes
     - A packet cut after its third byte made every later packet parse from
       the wrong start, with nothing to recover from. The same happened after
       ``mrst_n`` in mid-packet.
     - medium
     - A packet is a run of bytes with ``cfg_in_valid`` high, and valid low
       ends it. Short, long and bad-CRC packets are dropped and counted.
     - ``+test=config`` (truncated, over-long and bad-CRC packets followed
       by good ones; a packet cut by ``mrst_n`` with valid held high, and
       one started in the first ready cycle after it)
   * - 6 Strobe-to-byte latency of 7 cycles
     - An issue register before the CM latch and a compose register before
       the pin register gave the byte in cycle n+7 for a strobe in cycle n.
     - high
     - The arbiter drives the CM address combinationally, the composed byte
       is registered in the pin registers, and the profile table is
       pre-selected a cycle ahead. Latency is counted on the lanes.
     - ``+test=workload``, ``FIGURE strobe_latency_cycles`` against its
       goal of 6
   * - 7 Mid-multiframe commit mixes two sources
     - An ESF destination at ``mfp`` 12 at the commit sent A and B from the
       old source and C and D from the new one.
     - medium
     - An armed change applies at its destination's first strobe at the
       start of a multiframe, or at the next boundary (case 11).
     - ``+test=changes`` (destinations at different multiframe phases)
   * - 8 Pending table too small for a tributary move
     - A DS1 move is 24 changes, 48 both ways, and an E1 move up to 62. With
       16 entries a move was split over several boundaries.
     - medium
     - 64 entries.
     - ``+test=changes`` (a whole E1 moved both ways at one boundary)
   * - 9 Four-high stacks can't meet 46% with routable channels
     - At 1.85 mm height the five channels of a column were 37 um, with no
       rows beside the read pins and ``dout1`` wires over 27.6 fF. With
       60 um channels the utilization fell to 33 to 39% at 1.3:1.
     - high
     - Channels of at least 60 um on every pin edge, core edges included,
       10 um halos and rows in the channels. Height from the stacks, width
       from 46% but not below what the columns need, ratio recorded
       (Specification, Outline). Below 0.684 mm2 of cells the channels
       bind, so the number of profiles is chosen to stay above it. Open:
       at 46% the channels do not route (186,695 global route overflow in
       route-02). Edge channel blockages, now in the floorplan, halve it
       (93,574 in route-03). Lower utilization makes it worse and wider
       halos stop near 48,500 (congestion-02); the rest sits in the centre
       tables.
     - floorplan check in CI, global route overflow (route-01 to route-04,
       congestion-01, congestion-02), placed utilization in runs/
   * - 10 SRAM pin limits
     - The 0.04 ns maximum transition on address and mask pins is missed
       even by buf_16 driving one pin. A byte mux in mid-span put more than
       27.6 fF on ``dout1``.
     - medium
     - Run-time copy of the macro's Liberty view without the 0.04 ns limit,
       a maximum transition on those pins in the SDC, and one buffer for
       each macro port beside its pins. All 32 bits are captured at the
       pins and the byte is selected after.
     - signoff electrical check
   * - 11 Changes to a destination without multiframe alignment never apply
     - A tributary strobed every frame with ``mfp`` 31 (an E1 without CAS)
       got 64 armed changes. No strobe with ``mfp`` 0 came and the fallback
       covered only destinations not strobed at all, so nothing drained, the
       table stayed full and ``cfg_in_ready`` stayed low until ``rst_n``.
     - high
     - Fixed in the specification. An armed change applies at the first
       strobe with ``mfp`` 0 or 31 and is forced at the next boundary
       (Interface, Connection changes).
     - ``+test=changes`` (destination strobed only with ``mfp`` 31)
   * - 12 SRAM read data not checked at the capture edge
     - The macro holds ``dout`` only until shortly after the next rising
       edge. Within the 0.6 ns skew limit the capture register can sample
       after the macro has started its next cycle. The falling-edge timing
       arc, the skew check and RTL simulation all miss it.
     - high
     - A check after the clock tree at each corner, with OCV and
       uncertainty, that macro clock arrival plus output hold plus minimum
       data delay exceeds capture clock arrival plus register hold
       (Specification, Clocking). The tree keeps the capture clock no later
       than the macro's.
     - ``make sram-hold`` (scripts/sram_hold.tcl), on the final database in
       ``make signoff``
   * - 13 Debounce takes a code never sent, or sent once
     - On CAS, 0000 followed by 0001, 0111, 0001, 0001 takes 0111. ESF
       updates AB and CD twelve frames apart and holds a mixed code in
       between.
     - medium
     - Fixed. A 16-bit word for each channel in one S macro for each lane
       holds a candidate code and the status of the run beside the state,
       and a code is taken when two complete multiframes in a row carry it
       (Specification, Memories; Interface, Ingress).
     - ``+test=debounce_glitch`` in the regular bench run (the sequence on
       CAS, ESF and SF channels, and an ESF change from 0000 to 1111 taken
       whole)
   * - 14 Egress builds one robbed-bit code from two states
     - An SF source's AB changes from 00 to 11 between the destination's
       frames 6 and 12, and the destination receives 01 for a whole
       multiframe, because A and B are read six frames apart.
     - medium
     - Fixed. The code is translated once at the destination's ``mfp`` 5,
       and its B, C and D are held with a valid bit in the destination's
       signaling word for the rest of the multiframe (Specification, Egress
       pipeline; Interface, Egress).
     - ``+test=robbed_split`` in the regular bench run (SF, ESF and CAS
       sources changing between a destination's A frame and its later
       robbed-bit frames)
   * - 15 Management reset corrupts a command being sampled
     - ``mrst_n`` falls just before the ``clk`` edge at which the core
       samples the held command. The asynchronous reset has cleared some
       bits and not others, and the running core stores a change with a
       wrong source or destination. The response path has the same fault
       under ``rst_n``.
     - high
     - Fixed. Held data is not reset, and each reset reaches the other
       domain only through a synchronizer (Specification, Configuration and
       resets).
     - ``+test=reset_transfer``, signoff clock-domain crossing check
   * - 16 A second change to an armed channel restores the old connection
     - A change to B is armed and applied through the bypass. Before it
       drains, a change to C replaces its entry and waits for the next
       boundary, so B is lost and the channel carries the old source A
       again until C applies.
     - high
     - Fixed. Only staged changes are replaced. A later change to an armed
       or applied destination takes its own entry, armed at a boundary after
       the first has drained (Interface, Connection changes).
     - ``+test=changes``
   * - R1 The 46% outline leaves narrow channels at the smaller netlist
     - Shrunk evenly to 46%, the channels come out near 26 to 43 um between
       macro edges, where the 30% blockage may not hold a read channel's 64
       capture registers; wide channels instead raised the placed density
       to 70% (congestion-02).
     - high
     - The outline stays at 46%. Each channel's width follows from the nets
       along it in global route, one share of demand for all (Specification,
       Sizes and margins), and capture registers are placed beside their
       ``dout`` pins. Three attempts that fail to route set the narrowest
       routable outline instead.
     - floorplan check (utilization, channel widths, band density, capture
       and port registers); global route overflow of each attempt, runs
       congestion-03, congestion-04, route-05, route-06 and, for the band
       that replaced the three columns, congestion-05 and route-07
   * - R2 A several-cycle pending-table search acts on a stale table
     - A ``CONNECT`` to X finds X's armed change and decides to wait; during
       the search X applies, drains and is freed, and the new change waits
       for nothing and never arms. A search across a boundary replaces a
       staged entry that has just been armed and applied.
     - high
     - The chosen entry is checked again in the write cycle (a staged entry
       still staged for the destination, a free entry still free) and the
       search restarts if the check fails or the drain freed the entry it
       would wait for. An apply changes no decision (Specification,
       Connection changes).
     - ``+test=pending`` (a ``CONNECT`` started in every cycle from 12
       before to 15 after an apply and its drain, and around a boundary)
   * - R3 A register read takes the lookup from a CAS timeslot 16 byte
     - A timeslot 16 strobe with ``mfp`` 3 on an E1 CAS lane whose channels
       have signaling disabled needs the destination profile's conditioning
       code; a waiting profile read takes the lookup and the mapper gets
       another profile's code.
     - medium
     - The read takes the lookup only when the request in that stage uses no
       profile data, from registered fields: no request, or a destination
       neither in an SF or ESF signaling frame nor a CAS timeslot 16 with
       ``mfp`` 1 to 15. The wait is at most 8,192 cycles (Specification,
       Profiles).
     - ``+test=profiles`` (profile reads back to back under SF, ESF and CAS
       timeslot 16 strobes; the one-frame bound asserted on every read)
   * - R4 A registered tributary read port answers too late for the arbiter
     - The arbiter must decide at n+2 whether a timeslot 16 strobe takes the
       CM address ``{ts[9:5], mfp[3:0]}``; a registered port answers at n+2,
       so the CM reads the wrong word or the byte comes at n+7.
     - medium
     - The arbiter keeps a copy of the CAS flags and each ingress lane a
       copy of its types, written with the table (Specification, Tributary
       table).
     - ``+test=workload`` (``strobe_latency_cycles`` 6),
       ``+test=contention`` (timeslot 16 with both sources in one S)
   * - R5 Port 1's timed pins may not all face the band
     - Port 1 has 43 pins and port 0 80, so the edge counts put some port 1
       pins on port 0's side. If ``clk1`` or an address pin of C0 lay at the
       die edge, the n+2 read and its half-cycle capture would span two
       clock branches.
     - medium
     - Every pin's side and offset is read from the LEF by query
       (scripts/sram_pins.tcl, Specification, Floorplan), and each row is
       turned so that the edge of ``csb1`` faces the band. ``clk1`` lies on
       the port 1 data edge 29 um from the band corner and ``addr1[1:0]``
       within 91 um of it, ``addr1[8:7]`` on the port 0 data edge.
     - floorplan check (macro orientation, pin sides by query, capture
       registers beside their pins); ``make sram-hold`` on every port;
       placement timing of the n+2 and n+4 paths
   * - R6 S port 0 carries a timed egress read
     - The second source of an E1 CAS timeslot 16 byte is read on S port 0
       at n+4. With port 0's control at the die edge, the address from C3's
       capture registers runs 2.3 to 3.2 mm, and its data returns through a
       half-cycle capture clocked at the die edge.
     - medium
     - S port 0's address and capture are timed at the slow corner with
       OCV like the port 1 reads, the clock buffer of ``clk0`` on S0 and S1
       hangs behind a leaf chosen against its ``dout0`` capture registers,
       as for every read port, and the longest full-cycle wires are stated
       as about 3.5 mm.
     - placement and sign-off timing of the S port 0 read paths;
       ``make sram-hold`` on S0 and S1 port 0; ``+test=contention``
       (timeslot 16 with both sources in one S)
   * - R7 A central south channel runs out of tracks
     - A central channel with a port 0 edge of S0 or C0 (72 pins), a port 1
       edge (35), a port 0 control group (10), 22 south pins and the clock
       feed needs about 140 tracks against about 126 at 53 um.
     - low to medium
     - The south pins enter in two groups through the two channels that
       hold a D port 0 edge, whose ``dout0`` is unused, and each channel's
       width counts its pins, its share of the south pins and one row of
       capture registers (the band floorplan of release 1.2).
     - floorplan check (pin sides, channel widths against their derived
       widths); global route overflow of the band, runs congestion-05 and
       route-07
   * - R8 The floorplan comparison would not isolate the floorplan
     - The revision also registers the profile select a cycle earlier.
       Synthesized first, it changes the netlist, and the band's global
       route figure no longer compares with the three-column grid's.
     - low
     - The band and the grid are compared on the netlist of release 1.0
       (synth-03), and the RTL change follows on the chosen floorplan only.
     - run congestion-05 (both floorplans on one netlist, overflow,
       wirelength and density)
   * - R9 A rebuilt table could read the armed state at the compare
     - All four lanes strobe with ``mfp`` 0 in the cycle two before a
       boundary that is registered one cycle after it; their requests issue
       over the next four cycles, so the first compares before the arm and
       keeps its old source for a multiframe, the last applies a change
       armed after its strobe, and which lane waits depends on the
       round-robin pointer.
     - medium
     - Each request carries the epoch registered with it at n+1, as the
       read page is, and an entry armed at a later boundary is not armed for
       it (Specification, Connection changes).
     - ``+test=boundary_lanes`` (all four lanes strobing pending
       destinations with ``mfp`` 0 and 31 in each cycle around a boundary,
       against the model)
   * - R10 A met4 pitch from the IR budget alone leaves channel rows without
       a supply
     - Channel rows are separate met1 segments 4 to 33 um wide between
       halos. At 54.28 um pitch with the platform's offset, five of six
       channels get no VDD or no VSS strap, at 40.71 um two channels. The IR
       limit does not stop this, since a 0.48 um rail drops under 1 mV over
       300 um.
     - medium
     - The band's pitch comes from the IR budget, and every channel holds
       at least one strap of each net at its own offset (Specification,
       Power grid).
     - the grid check and the flow's unconnected-supply check in CI;
       static IR drop of the run
   * - R11 Overflow judged before the clock rule takes its tracks
     - Zero overflow is read on the route after the tree, then the trunk
       and taps take a rule of about three tracks each along 2.4 mm of band
       and up every channel, whose widths have no spare, so detailed route
       starts on an overflowing route.
     - medium
     - The rule is set before the global route after the tree, and overflow
       is judged on that route.
     - open: the flow's global route after the tree with the rule in
       place never ended while the route overflowed, since the router takes
       the rule off the congested clock nets round by round (GRT-0273;
       grid-01 was stopped after two hours), so the flow holds the rule back
       on a congested route and overflow is read without it (route-11,
       route-14); in the ring the same held with 3,851 overflow, 28 of 406
       nets in 18 rounds over 80 minutes before the run was stopped
       (route-18r). At the lower layer adjustments of route-24 the route
       with the rule ends without overflow after the router takes it off
       one gate leaf, but the reroute after the first antenna diodes stops
       on a leaf with the rule (GRT-0183, heap underflow), so the flow
       still holds the rule back and the released route is without it
   * - R12 A management reset does not abort a command the core has taken
     - ``mrst_n`` falls while a register read waits up to a frame for the
       lookup, or a ``CONNECT`` waits on a full table; after release a new
       packet arrives, the old command completes, and its response could be
       taken as the new command's.
     - medium
     - Such a command is executed whole and its response discarded, so the
       first response after the reset answers the first command after it
       (Interface, Resets).
     - ``+test=mreset_abort`` (``mrst_n`` at its minimum length during a
       waiting register read and during a ``CONNECT`` on a full table, each
       followed at once by a new command whose response is checked)
   * - R13 Deriving the width from a snapped height overrides the channel
       widths
     - One 27.2 um met5 step moves the width by about 35 um, up to 11% of
       the 317 um of channels, whatever their pins and cut demand. Moving
       from 45.0% to 46.0% takes about 16 um of channel.
     - low
     - The north row's met5 straps take their own offset over its supply
       bars, the height no longer snaps, the width stays set by channel
       demand and the height comes from the 46% rule (Specification,
       Outline).
     - the floorplan check (utilization, channel widths against their
       derived widths); the grid check on the north row
   * - R14 The lane registers do not fit in the stacks' gaps at release
       1.2's height
     - Egress lane 0 has 25 first registers within 30 um of pins two
       tracks apart, two to a row, so 13 rows (35.4 um) beside the halo.
       Its gap's share of 210.6 um by tracks is 39.7 um, 10 rows after the
       halo, so five registers fail the floorplan check.
     - high
     - A gap takes the larger of its track height and its register-row
       height, the east stack sets the core height and the 46% rule the
       width, with the ratio at least 1.2 (Specification, Outline; Gaps and
       strips).
     - floorplan check (gap heights and rows against their derived values,
       port registers within 30 um, ratio, utilization): route-16, core
       2,300.00 x 1,912.16 um, ratio 1.203, 198 of 198 port registers
       within 30 um, all 92 verdicts pass
   * - R15 The longest full-cycle wires are still about 3.5 mm
     - D0's ``dout1`` capture registers to lane 3's output registers 2.7
       to 3.8 mm, C3's capture registers to D0's port 1 address 2.0 to
       2.9 mm, S1's die-edge capture registers to lane 0 2.3 to 3.2 mm.
     - medium
     - The lengths are stated, and the classes are judged after the tree
       against the band's least slacks (+1.50 ns D capture, +1.39 ns S
       capture).
     - ``make long-paths`` on the database after the tree: D capture to the
       egress registers +1.512 ns, S capture +1.929 ns, C capture to the
       addresses +3.874 ns or more (route-16); on route-18, release 1.3's
       flow, +0.043, +0.096 and +3.111 ns, all still at least 0
   * - R16 The ECO's moved wires have no tracks in the lane 2 and 3 gaps
     - In ``tsi_eco`` lane 3's frozen register gets a new wire about
       700 um west along its own gap to the north-east leg while the base's
       nets stay, and the macros and outline are frozen in the ECO.
     - medium
     - The 25 moved nets of lane 2 and of lane 3 are counted in the base's
       demand of their gaps (Specification, Gaps and strips).
     - floorplan check on the derived gap heights (east gaps 3 and 4 carry
       167 and 132 nets in route-16); open: the ECO on release 1.3's base
       (eco-08) routes its moved wires along those gaps while the base's
       route overflows there, and its moved outputs miss their budget by
       up to 2.41 ns at ss
   * - R17 One met4 pitch cannot reach both legs on a side
     - The legs on one side stand about 800 um apart, so a single pitch of
       470 um leaves one leg's rows without a strap, and the
       unconnected-supply check fails.
     - low
     - Each leg column gets its own met4 pair through both legs on its side
       and the core, and the core's pairs between them stand at most 470 um
       apart (Specification, Power grid).
     - the grid hook's checks and the flow's unconnected-supply check in
       CI (route-16: five pairs, 400.2 um apart at most); static IR drop
       of the ring is not yet run
   * - R18 Removing ``dout0`` leaves the nets that cross C0 and C3
     - In route-18 the nets over C3 and C0 (25 and 23 nets) join two or
       more gaps. The C port 0 write bus of about 30 nets drives all four
       macros, whose port 0 edges face four different gaps, and each
       wrapper's forwarding takes it into the port 1 gaps as well. The
       ``dout0`` capture registers already stood at their pins.
     - high
     - Each C macro gets its own copy of the write bus's last register
       stage, placed at its port 0 gap's mouth, and C's forwarding moves
       into the core after the capture (Specification, Connection
       changes). Cells that bridge two gaps after timing repair move to
       their gap's mouth.
     - synthesis and floorplan record: nets with macro pins in two gaps of
       a stack 30 (29 of the C port 0 bus) before and 1 after (``clk``, whose
       tree reaches every gap), runs route-18 and route-20; ``make
       overflow-map`` over C0 875 gcells in route-18 and 14 in route-20;
       ``+test=pending`` (a drain and an egress read of the same word in
       every cycle order)
   * - R19 The judged route with the clock rule never finishes on an
       overflowing ring
     - route-16r and route-18r took the rule off 16 and 28 clock nets round
       by round and were stopped after 45 and 80 minutes without a figure.
     - medium
     - The change is judged with the rule held back, and the route with the
       rule runs once that route reaches zero overflow (R11).
     - route-20 to route-23 are judged with the rule held back. route-24
       reaches zero overflow without the rule, and the route with the rule
       then ran: zero overflow, but its antenna reroute stops (GRT-0183), so
       R11 stays open
   * - R20 No height is freed, so the ratio falls to its floor
     - After the change every east gap is still set by its rows and halos,
       and about 4,300 um2 fewer cells take the 46% width to about 1.200
       times the height, which synthesis noise can take under 1.2. The S1
       strip with its crossing nets needs about 35 um against 26.32 um.
     - low
     - Where the two rules pull apart the width is 1.2 times the height and
       the utilization is stated as it comes (Specification, Outline), and
       the strips' nets are counted in their height.
     - floorplan check (ratio, utilization, gap and strip heights against
       their derivation): route-20 to route-22 take the width from the 46%
       target (ratio 1.202); in route-23 it would give 1.199, so the width is
       1.2 times the height at 45.8%, and the check passes its ratio,
       utilization, gap and strip verdicts
   * - R21 The read-back's wait is visible at the ports
     - A ``CM_READ`` sent while all four lanes strobe every 4 cycles across
       a boundary waits up to about 8,200 cycles where it waited at most
       about 100, and a management block that resends on a short time-out
       has its copy answered twice.
     - low
     - The Interface gives ``CM_READ`` the bound of the profile reads, and
       the integration notes resend a command only when ``cfg_in_ready``
       has risen without a response.
     - ``+test=workload`` (a ``CM_READ`` at the start of 8,192 cycles of
       full-rate strobes on all four lanes across a boundary, answered
       after 8,206 cycles); the one-frame bound asserted on every
       ``CM_READ`` of every run
   * - V1 A response of a command that ends after ``mrst_n`` is taken for
       the next command's
     - A ``CM_READ`` waits at the start of a busy run, ``mrst_n`` clears the
       management half, and a new ``CM_READ`` follows at once. If the
       first one's response were sent about 8,190 cycles later, every later
       response would be one command late.
     - high
     - The core half is reset by ``rst_n`` only. It marks a command
       discarded when the management domain's live flag falls, raises no
       acknowledge for it and takes no new command before it ends
       (Specification, Configuration and resets).
     - ``+test=mreset_abort`` (``mrst_n`` during a waiting read-back, then
       a ``CM_READ``, a ``REG_READ`` or a ``CONNECT`` in the first cycle
       after it, with the strobes stopping at four points)
   * - V2 A resend after one frame repeats a ``CONNECT``
     - A ``CONNECT`` to a full table waits for the next boundary, at least
       24 frames away. A copy resent after one frame is executed and
       answered as a second command.
     - medium
     - The integration notes resend a command only when ``cfg_in_ready``
       has come back high without a response, the sign of a dropped
       packet.
     - integration notes, Management block; no bench run resends
   * - V3 The C port 0 edge count and the east flips are stale
     - With ``dout0`` open a C port 0 edge carries about 32 nets, every
       east gap is set by its rows, and every flip choice gives the same
       height, so the rule picks no flip.
     - medium
     - The gaps are derived again on the new netlist and the Specification's
       tables come from the new floorplan (Specification, Gaps and strips).
     - floorplan check (orientations and gap heights against the
       derivation): route-20 to route-23, the east stack MY throughout until
       route-23's track share chose R180 R180 MY MY
   * - V4 The read-back's edges were labelled one edge early
     - Against the Specification's own convention (cycle k begins at edge
       k) the read-back was said to be latched at r, captured at r+1 and
       registered at r+2 for a free cycle r.
     - low
     - Latched at r+1, captured at r+2 and registered at r+3
       (Specification, Egress pipeline).
     - ``+test=pending`` (``CM_READ`` swept against a drain of the same
       word, both orders seen for both halves)
   * - V5 The forwarding compare on the timeslot address misses a CAS
       timeslot 16 read
     - A timeslot 16 strobe of a CAS tributary reads the C word
       ``{ts[9:5], mfp[3:0]}``. A compare on ``ts[3:0]`` misses a drain of
       that word freed at the same edge, and the nibbles come from
       undefined bytes.
     - medium
     - The compare uses the address as driven to the macro, and each half
       is selected on its own, bypass first (Specification, Connection
       changes).
     - ``+test=pending`` (drain against an egress read of the same word in
       every cycle order) and its ``ts16_drain`` part: a timeslot 16 strobe
       of a CAS tributary swept cycle by cycle from 7 edges before to 5
       after the drain's write of its word, for each half alone and both
       together, checked against the model; it fails on a copy with the
       compare on ``ts[3:0]`` and on one without forwarding
   * - T1 A change forced at a boundary is hidden from the strobe that
       should apply it
     - A change armed at one boundary is still armed at the next. Its
       destination is strobed with ``mfp`` 0 in the last cycle before the
       marker and served last of four lanes, so it compares after the
       boundary edge has forced the entry for the new epoch. The old-epoch
       request reads the CM and the change takes effect from ``mfp`` 1, in
       the middle of the multiframe.
     - medium
     - For an old-epoch request a forced entry is still armed, and a strobe
       with ``mfp`` 0 or 31 takes it and clears the forced flag
       (Specification, Connection changes).
     - ``+test=boundary_lanes`` (changes armed one boundary earlier,
       strobed on all four lanes in each of the last four cycles before the
       next with ``mfp`` 0 or 31, each lane served last in turn, and again
       in the next frame)
   * - T2 An apply is not seen by a compare in the same cycle
     - A destination is strobed with ``mfp`` 0 as the last of four lanes in
       the last frame of a multiframe and again first in the next frame. The
       second request compares in the cycle of the first one's apply, still
       sees the entry armed, and with ``mfp`` 1 reads the old source.
     - medium
     - An entry whose apply comes in the cycle of a compare counts as
       applied for it (Specification, Table structure).
     - ``+test=boundary_lanes`` (a destination strobed with ``mfp`` 0 as
       the last of four lanes at the end of one frame and again with
       ``mfp`` 1 at the start of the next, on each lane, and with
       timeslot 16 on the CAS lanes)
   * - T3 The bypass gather could combine a staged entry with the active one
     - A destination has an armed entry and a staged one. If a hit were
       qualified only by a destination match, both would join the gather
       and the OR of two entries would name a third source.
     - medium
     - A hit counts only on an entry applied or armed for the request's
       epoch, and each half has at most one (Specification, Table
       structure).
     - ``+test=pending`` (a ``CONNECT`` to a pending destination around its
       apply), ``+test=changes``
   * - T4 A staged entry rewritten on the boundary edge
     - The write check passes in the cycle before the boundary edge, and the
       write and the arming fall on one edge. Without a stated priority the
       table could leave neither change armed.
     - medium
     - A write of a staged entry writes only the storage words and the
       blocked flag, so an arming on the same edge arms the new change, and a
       write of a free entry on that edge waits for the next boundary
       (Specification, Table structure).
     - ``+test=pending`` (a replacing and a free-entry ``CONNECT`` written
       at each edge from 2 before to 4 after the boundary arming, read from
       the response time, with the strobes after that boundary and the
       next)
   * - T5 The stated ``CONNECT`` latency did not hold
     - With the table full, a drain that freed the entry a new change would
       wait for restarted the search, and a boundary that armed the staged
       entry during the search could leave the command waiting for a free
       entry.
     - low
     - The write clears the blocked flag when the drain frees the active
       entry in the write cycle, so the only restart is a boundary, and the
       Interface gives 2 cycles, 4 with that restart, and 2 after a free
       when no entry was free (Interface, Connection changes).
     - ``+test=pending``, ``+test=changes`` (the response time of every
       ``CONNECT``, with waits on a full table for a strobe and for a
       boundary)
   * - R22 The added macros do not fit an outline at the 46% rule
     - The mend needs a candidate code for each source channel and held
       bits for each destination, 32,768 bits more. Thirteen macros (a
       candidate pair and a hold macro) in a core of 5.32 mm2 at 1.3:1
       leave at most twelve places, since every unturned macro spans one of
       three vertical lines and at most four fit on a line. Twelve macros at
       the 46% rule fit the ratio only with both S pairs in the centre
       column and the logic in two legs about 247 um wide.
     - high
     - The design takes twelve macros, one S macro for each lane. Each
       stack holds five macros with an S macro at its middle (D0 D1 S1 D2
       D3 west, C0 C1 S2 C2 C3 east), and S0 and S3 stand alone at the
       south and north centres. The stacks' gaps set the core height
       (2,390.88 um), and the centre macros with their legs set the width
       (2,281.14 um, against 2,276.52 um from the 46% rule), which gives
       45.7% and a die of 5,505,266 um2 against the limit of 5,510,000
       um2. The limit
       follows the 46% rule with twelve macros: 3.683 mm2 of macros with
       halos and 0.790 mm2 of cells after scan replacement give a core of
       5.401 mm2, and about 2% is added for snapping (Specification,
       Outline). The ratio of 1.3:1 is departed from (0.954) and stands as
       a listed miss.
     - the floorplan check and the die-area limit on route-31's floorplan:
       45.7% and 5,505,266 um2 pass, ratio 0.954 a listed miss
   * - R23 Held bits outlive a lost alignment or a re-provisioning
     - A destination's ``mfp`` 5 sets its held bits to one source's code.
       Alignment is lost, a ``CONNECT`` applies at an ``mfp`` 31 strobe,
       and alignment returns at ``mfp`` 8. At ``mfp`` 11, 17 and 23 the old
       source's bits are sent. A tributary set to type none and back does
       the same.
     - high
     - A strobe with ``mfp`` 0 or 31, or at ``mfp`` 5 with reinsertion off,
       writes the valid bit clear.
     - ``+test=held_bits`` in the regular bench run (an ESF destination
       that loses alignment after its ``mfp`` 5 and gets a change at the
       ``mfp`` 31 strobe, one set to type none and back, and an SF
       destination whose reinsertion is switched off and on)
   * - R24 A robbed-bit request could need two reads of one S macro
     - With the held bits invalid, a destination whose source is on its
       own lane needs its held bits and its source's state from one macro
       in one cycle, up to 1,008 requests a frame against the second-read
       budget of 128.
     - high
     - At ``mfp`` 11, 17 and 23 only the held bits are read, and a clear
       valid bit sends the destination profile's conditioning code.
     - ``+test=robbed_split`` in the regular bench run (an ESF source on
       its destinations' lane)
   * - R25 Two read-modify-writes of one byte overlap
     - The candidate and the held bits share a byte. An ingress update and
       a hold update of one channel are read before either is written, so
       the second write puts back the first's old bits, every multiframe
       on a fixed schedule.
     - high
     - An update that reads a word whose earlier update is not yet written
       takes that update's bytes, as the engines do now, and the plan
       states it for both bytes.
     - ``+test=robbed_split`` in the regular bench run (16 timeslots that
       are sources and destinations at once, strobed every 9 cycles against
       bytes every 8, so that the ingress and hold updates of a word meet
       at every distance, adjacent cycles among them)
   * - R26 A repeated timeslot takes a code seen in one multiframe
     - A TS16 byte presented twice in one multiframe with 0001, after a
       complete 0000, is taken at the second copy. An SF A presented twice
       makes the match flag true again.
     - medium
     - SF and ESF track the position expected next, and a repeat is
       compared with its own earlier bit. CAS nibbles carry a multiframe
       parity kept for each tributary by the ingress lane.
     - ``+test=debounce_glitch`` in the regular bench run (an SF A sent
       twice with different bits, an ESF D sent twice, a CAS timeslot 16
       byte sent twice)
   * - R27 A missed byte gives a mixed code
     - The ESF B byte of a channel is missing in two multiframes, and the
       state takes 1011 from a source sending 1111 after 0000. A framer or
       mapper that skips frames of a timeslot defeats any order rule.
     - medium
     - Partly open. Each robbed bit carries its tributary's multiframe
       parity, which the ingress lane toggles at a first-half byte after a
       second-half byte, and a bit of the other parity ends the run. That
       mends gaps of one or two signaling bytes and a lone ESF D. A gap
       that brings the parity back (3 or 4 signaling bytes modulo 4, 7 or 8
       modulo 8 after an ESF D), or a half multiframe in which the
       tributary presents no byte, still lets two multiframes mix
       (Specification, Known limitations).
     - ``+test=debounce_glitch`` and ``+test=skipped_bit`` in the regular
       bench run (an SF multiframe with a skipped byte, an ESF multiframe
       with its D only, an A after a missing B, an A and a B of different
       multiframes, a duplicate B with the same and with a differing bit,
       and a gap of three with the mixed outcome that the model states);
       no run drives a half multiframe without bytes or a gap of four
   * - R28 Type none keeps a stale run
     - A tributary set to type none in the middle of a multiframe keeps its
       run and match flag, and when it is set back to ESF after ``mfp`` 5
       the old candidate is taken.
     - medium
     - A byte of a tributary that its type or the lane mode makes type none
       freezes the channel, as ``mfp`` 31 does.
     - ``+test=debounce_glitch`` in the regular bench run (an ESF
       tributary set to type none after A and back in the next multiframe)
   * - R29 Stale C and D after a change to SF
     - An ESF source with 0011 is changed to SF sending 10, and the state
       becomes 1011, which the SF table does not assign.
     - medium
     - SF updates keep C and D of state and candidate at zero.
     - ``+test=debounce_glitch`` in the regular bench run (an ESF channel
       with 0011 changed to SF sending 10)
   * - R30 The queue overflows with timeslot 16 reads and hold updates
     - Three egress lanes run 128 second reads on one S macro in 171
       cycles while its own egress lane sends a hold update every 4 cycles
       and configuration reads take their share: 53 to 55 entries against
       52. Hold updates during the 512-cycle sweep would add 128.
     - medium
     - 56 entries, and hold updates in the sweep are discarded.
     - none: no bench run drives three lanes' timeslot 16 reads on one S
       macro while its own lane sends hold updates at the strobe limit, so
       the 56 entries rest on the derivation (Specification, Signaling
       update queue); the queue's overflow assertion is armed in every run
   * - R31 The wider outline moves the clock pin's stage and the trunk
     - In a core about 2,998 um wide the pin stage drives about 750 um each
       way against 400, about 0.12 ns more at ss, and the quadrant feeds
       cross a core region 1,592 um wide.
     - medium
     - The tree's stages, the clock pins (24 against 20) and the grid with
       twelve SRAMs are derived again with the outline (Specification,
       Clocking and Power grid).
     - ``make clock-report`` on route-31's tree at placement parasitics:
       clk 3.306 ns and skew 0.563 ns at ss, 1.433 and 0.283 ns at ff;
       after routing, the sign-off clock report
   * - R32 The update bound no longer holds for robbed bits
     - A source's state changes while an ESF destination sends held C and
       D, and a scoreboard built on the 24-cycle bound fails.
     - low
     - The bound applies to reads of the state. A change reaches a
       destination's robbed bits at its next ``mfp`` 5.
     - ``+test=robbed_split`` and ``+test=held_bits`` in the regular bench
       run, against the model's held codes
   * - R33 Sizes, reasons and interface text
     - The first plan counted a candidate macro as half used, rejected a
       nibble-packed candidate for a hazard that a mapping avoids, gave the
       ratio bounds wrongly, and left the status codes, the ``SIG_READ``
       content and the Interface sections to change unstated.
     - low
     - Corrected in the plan. ``SIG_READ`` returns the state and freeze in
       the present byte format, and the Interface sections on the signaling
       byte, the debounce table, freeze and reinsertion change with the
       RTL.
     - ``+test=debounce_glitch`` in the regular bench run (state and freeze
       bit of ``SIG_READ`` for every case channel against its expected
       codes; bits [7:5] are not checked)
   * - R34 The outline is taller than it is wide
     - Five macros to a stack give a core of 2,281.14 x 2,390.88 um,
       0.954:1 against about 1.3:1. Ten macros with the same gap rules
       would give about 1.32:1, and a ratio of 1.2 at this height needs a
       die of about 6.92 mm2 against the 5.51 mm2 limit.
     - high
     - None in the floorplan. The signaling word needs 16 bits a channel
       and one S macro for each lane (R22), and the die-area limit and the
       46% rule come before the ratio. The ratio stands as a listed miss.
     - the floorplan check (ratio 0.954, a listed miss)
   * - R35 Clock skew after routing
     - route-31's tree has 0.56 ns of skew at ss at placement parasitics,
       and the plan's own growth from placement to routing (0.08 ns) gives
       about 0.64 ns against 0.6. The largest term is a read port's clock
       pin about 0.3 ns after its capture registers.
     - high
     - Measured on route-32: 0.605 ns at ss on the routed database, set
       by one leaf of three registers 30 ps ahead of every other sink, and
       0.573 ns after the clock balance ECO gave that leaf a clkinv_4
       (signoff-12, hand-off SPEF). Closed.
     - the sign-off clock report on the routed database; ``make
       sram-hold``
   * - R36 The core region is over its density budget
     - The core region holds 62.2% of its rows after global placement
       against 60%, and the tree adds about 31,600 um2 there (about
       64.4%). The die is 4,734 um2 under its limit, so the region cannot
       grow, while the north legs hold 9.3% and 6.0%. (As built, with S0's
       edge on a global route cell line: 61.9%, and 11.6% and 8.7%.)
     - medium
     - None in this floorplan. The density stands as a listed miss, and the
       global route after the tree is its check.
     - the floorplan check (core density, a listed miss); global route
       overflow in the core region
   * - R37 The south strip is undercounted
     - The strip's count leaves out the clock trunk (3 tracks) and at least
       18 write-data and select nets of S0's read forwarding, 90 nets that
       need 36.0 um against 34.22 um (33.42 um as built).
     - medium
     - None. The strip's tracks are judged by global route by region, and
       route-31 and route-32 route it without overflow and detailed route
       converges (route-32). Closed.
     - global route overflow in the strips (route-31, route-32: none)
   * - R38 The ECO's moved port registers have no planned clock
     - With the tree frozen, the leaf inverters of egress lanes 2 and 3
       stay at the east die edge, so their clock nets grow to about
       1,215 um and 730 um (+0.29 ns and +0.16 ns at ss), and east gaps 4
       and 5 need 60.52 um and 47.72 um against 59.46 um and 46.74 um
       placed when those nets are counted.
     - medium
     - The port registers of lanes 2 and 3 stay on their clock leaves in the
       east gaps, so no leaf wire changes, and the ECO buffers their port
       nets to the north pins. The ECO revision's sign-off measures port
       skew, clock slew and the moved ports' budgets on the frozen tree.
     - the ECO revision's sign-off (clocks, slack); global route of the ECO
       (eco-11)
   * - R39 A capture register 150 um from its pin can overload the pin
     - On met3 a 150 um net loads a ``dout`` pin with about 33.95 fF
       against the macro's 27.56 fF limit, so the 150 um rule holds only to
       about 120 um there.
     - low
     - None in the floorplan check. Sign-off reads every pin's load
       against its limit.
     - sign-off's electrical check (capacitance)
   * - R40 Pins on the supply tie tracks
     - The ``clk`` pin at x 1,146.09 um stands on a met2 track under a VSS
       strap's tie pads, and two of the ECO's north pins stand on the tie
       tracks of the east leg's strap pair.
     - low
     - None needed: route-32's detailed route reaches every pin with no
       violation and signoff-12 reads no DRC marker in the base. The ECO's
       north pins are judged by its own sign-off.
     - detailed route (pin access) and sign-off DRC

Cases R34 to R40 come from one pass over the floorplan of five macros to a
stack, made by a pass that had no part in it and read only the
requirements and the Specification, with small OpenSTA runs of wire and
buffer chains at ss and ff. It found sound the outline figures (45.71%,
die 5,505,266 um2, core region 1.292 mm2), every gap height, the legs'
counts, the vertical strips beside the stacks (24.2 tracks for 10 nets),
the pin counts and spans, the clock derivation (registers at 2.642 ns at
ss, stack root slew 0.455 ns), the half-cycle SRAM read (4.85 ns of
margin), the longest full-cycle wires (4,465 um from D0's capture to
egress lane 3, at least 7.6 ns left for logic), the port budgets of both
revisions and the grid's IR bound (20.0 mV at 394.68 um between ties). It
did not check logic depth, SRAM access time at ss, the routed tree, the
ECO's input hold at ff, the met5 share of IR drop, scan nets in the gaps,
the ``mclk`` tree or congestion inside the core region.

Found sound in the first review: the memory maps, the throughput, the
half-cycle paths at the slow corner, the full-cycle paths across the die,
the port budgets of both revisions, static IR drop and the pin counts per
edge. The 3.5 ns insertion delay was judged tight but not shown to fail.

Found sound in the review of the band floorplan: the band's size (about
445 um and 1.07 mm2 at a 1.3 ratio), the ECO's 7.0 ns outputs with the lane
2 and 3 registers in the band, the 6.4 ns inputs and the strips along the
die edges.

Cases R22 to R33 come from the review of the plan for the signaling mend,
made before its RTL in three passes
that had no part in the plan and read only the requirements and the plan:
two on a first plan of thirteen macros (a candidate macro beside each S
macro and one hold macro), one for function and one for budgets, and one on
the present plan of twelve. They found sound the two faults' worked cases
(the CAS sequence 0000, 0001, 0111, 0001, 0001 takes 0001 in its fourth
multiframe and never 0111, and an ESF change from 0000 to 1111 is taken
whole at frame 24), the return of alignment at each unit, the sweep, the
16-bit word filling one macro for each lane with the TS16 pair in one word,
the 15 status codes in 4 bits, the port 0 load of 75% at the highest rates,
the second-read bound with four S macros and the area arithmetic. They did
not check routing, timing after placement or IR drop.

Cases R14 to R17 come from one pass over the fourth revision, the ring
floorplan, across ordinary operation, limits and mode changes, and
budgets. It found sound the horizontal capacity of a gap (2.94 tracks per
um), the stacks' track demand, the core and leg sizes and their density at
46%, the farthest clock pin (about 2.1 mm from the root), the supply
hookup of the unturned macros, the side of the port 1 control pins in R0
and MY, the pins per gap and leg, the capture rows and the ECO's budgets.
It did not check IR drop, skew, SRAM capture hold, scan, the S strips'
height or logic behaviour.

Cases R18 to R21 come from the review of the fifth revision, which
rewires C port 0 and derives the gaps whole. Cases V1 to V5 come from one
pass over the Specification's new text for C port 0, the read-back and the
forwarding, made before the RTL by a pass that had no part in the text. It
found sound the busy-run bound (8,192 cycles at full rate), drains one
cycle before, at and after a read of the same word, a TS16 read taking one
half from the pending table and the other from the forwarded write, the
later sweep, the read-back against the next egress request in the capture
and forwarding stages, and the drain hold-off after a boundary. It also
raised points read two ways (the bound that the testbench checks, whether a
``CM_READ`` is taken while another waits, the per-half select), settled in
the Specification. It did not check the floorplan or timing.

Cases R9 to R13 come from the review of the third revision, which rebuilds
the pending table and the power grid for wiring. Cases T1 to T5 come from
one pass over the rebuilt pending table as described in the Specification,
made before its RTL by a pass that had no part in the description. It
found sound: the waiting index of a replaced staged entry, at most two
restarts, the three-cycle drain wait after a boundary, one epoch bit, no
reset on the storage words, 62 changes on one lane within 64 entries, the
sweep of all four C macros through the shared path in 512 cycles, and the
drain of 64 entries within 100 cycles at one pick a cycle. Its points of
ambiguity were settled in the Specification, Table structure.
