Specification
=============

The tsi block is the switch core of a 168-DS1/128-E1 digital access
cross-connect. It sits between the chip's framers and mappers and switches
4,096 DS0 channels. Four ingress lanes write each 125 us frame into a data
buffer, and four egress lanes are served one output channel per cycle of the
77.76 MHz core clock ``clk``. On the way the block converts between mu-law and
A-law, strips and debounces robbed-bit and TS16 signaling, translates
signaling between SF, ESF and CAS codes through translation profiles, and
reinserts it at the destination's multiframe phase. Connections, tributary
types and profiles are written over a CRC-checked byte stream on the 50 MHz
management clock ``mclk``. What is seen at the ports and registers is
specified in Interface, and this document does not repeat it.

The kit is sky130hd with twelve sky130_sram_2kbyte_1rw1r_32x512_8 macros from
the sky130 SRAM macro library (512 words of 32 bits, one read-write port and
one read port, byte write mask). The design is flat. The base revision is
signed off as ``tsi`` and the ECO revision, built from the same RTL, as
``tsi_eco``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - unit
     - clock
     - job
   * - ``tsi_ingress_lane`` x4
     - clk
     - input registers at the pins, data write on D port 0, robbed-bit
       extraction (SF, ESF) or TS16 nibble capture (CAS) with the
       multiframe parity of each tributary, freeze decode, one-byte hold
       register for the page swap
   * - ``tsi_sig_update`` x4
     - clk
     - update queue and read-modify-write on S port 0 for one S macro:
       debounce of its ingress lane's updates and held codes of its egress
       lane's destinations, second egress read, configuration read of
       signaling
   * - ``tsi_egress_arb``
     - clk
     - one request register per lane, round-robin issue of one request a
       cycle
   * - ``tsi_egress_pipe``
     - clk
     - CM read, pending-entry bypass, data and signaling reads, bank mux,
       law conversion, signaling translation at ``mfp`` 5, held-code
       updates and reinsertion, lane outputs
   * - ``tsi_cm_stage``
     - clk
     - pending table of 64 connection changes: ``CONNECT`` search, boundary
       and epoch, drain into C port 0, CM read-back, combining the groups
   * - ``tsi_cm_group`` x8
     - clk
     - eight entries of the pending table with their storage, flags,
       comparators, gathers and priority picks
   * - ``tsi_profiles``
     - clk
     - translation profiles in flip-flops behind clock gates
   * - ``tsi_trib_table``
     - clk
     - lane modes, each tributary's signaling type and profile, egress read
       ports
   * - ``tsi_frame``
     - clk
     - frame and multiframe markers, page register, initialization sweep,
       idle-output interval
   * - ``tsi_cfg_rx``, ``tsi_cfg_tx``
     - mclk
     - packet framing, CRC-16 check and generation, error counters
   * - ``tsi_cfg_cdc``
     - both
     - four-phase request and acknowledge with held data in each direction
   * - ``tsi_cfg_core``
     - clk
     - command execution against registers, the pending table and memory
       reads
   * - ``tsi_sram``
     - clk
     - macro wrapper, 32-bit read capture; same-word forwarding (S), its
       assertion (D) or the port 0 write bus copy (C)
   * - ``tsi_clock_gate``, ``tsi_sync``, ``tsi_reset_sync``
     -
     - wrappers of sdlclkp, the two-stage synchronizer and the reset
       synchronizer

A channel is ``{lane[1:0], ts[9:0]}``. The lane modes and tributary numbering
are given in Interface, Channels and tributaries.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 10 22 24 16 28

   * - macros
     - content
     - port 0 (read-write)
     - port 1 (read)
     - word address and byte
   * - D0 to D3
     - data buffer of ingress lane k, both pages
     - ingress byte write, mask from ``ts[1:0]``
     - egress data read
     - ``{page, ts[9:2]}``, byte ``ts[1:0]``
   * - C0 to C3
     - connection memory of egress lane k
     - init sweep, drain (write only)
     - egress CM read, CM read-back
     - ``{ts[9:5], ts[3:0]}``, entry ``ts[4]``
   * - S0 to S3
     - signaling words of lane k's channels
     - init sweep, second egress read, configuration read, update
       read-modify-write (ingress lane k and egress lane k)
     - egress signaling read
     - ``{ts[9:5], ts[3:0]}``, half ``ts[4]``

Each map fills its macro exactly. A D macro holds two pages of 1,024 bytes,
a C macro 1,024 entries of 16 bits and an S macro 1,024 signaling words of
16 bits. The entry format is that of Interface, Egress. A channel's
signaling word serves it both as a source, whose state ingress lane k
debounces, and as a destination of egress lane k, whose held code it keeps.
Only the update engine of macro k writes it.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [3:0]
     - state, the debounced ABCD (A is bit 3)
   * - [7:4]
     - status of the run (below)
   * - [11:8]
     - candidate ABCD
   * - [14:12]
     - held B, C and D of the destination
   * - [15]
     - held code valid

For robbed bits the status is {ready, match, position expected next}, with
A to D as 0 to 3. A ready channel with no run open has no match to keep, so
that bit holds its recorded parity. An SF run only ever expects B, so its
position field gives the run's parity instead, 01 for 0 and 10 for 1. A run
that is not ready never matches, so the codes with match set and ready clear
are free for the freeze and the CAS parity.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - status
     - meaning
   * - 0000
     - no run, not ready (after the sweep, after a bit out of order)
   * - 0001 to 0011
     - run not ready, ESF B, C or D expected, SF B expected with run parity
       0 (0001) or 1 (0010)
   * - 1000, 1100
     - ready, no run open, recorded parity 0 or 1
   * - 1001 to 1011
     - run on a ready channel, not matching, position field as above
   * - 1101 to 1111
     - run on a ready channel, matching, position field as above
   * - 0100
     - frozen
   * - 0110, 0111
     - last update a CAS nibble, multiframe parity 0 or 1

Code 0101 does not occur. A robbed bit reads 0100, 0110 and 0111 as 0000,
and it reads the position field by its own type. An SF bit therefore reads
11, which only an ESF run leaves, as B expected with run parity 1.
``SIG_READ`` returns ``{000, freeze, state}``, where freeze is status 0100.

Entries ``ts`` and ``ts+16`` share a C word, and channels ``ts`` and
``ts+16`` share an S word, so one read gives both channels whose signaling
one E1 TS16 byte carries. For a TS16 strobe the C address, and the S address
of the nibble update, is ``{ts[9:5], mfp[3:0]}``, so a CAS TS16 byte is one
read-modify-write of an S word.

A macro latches its address at a rising edge and drives the read data after
the following falling edge. The data is captured, all 32 bits, by flip-flops
beside the macro's pins at the next rising edge, and bytes are selected after
the capture. A port 1 read of the word that port 0 writes in the same cycle
gets undefined bytes where the write lands, so the written bytes are taken
from the write data instead and no writer waits. S does this in its wrapper
at the capture. C does it in the core after the capture, from the core's own
copy of the write (Connection changes, C port 0), so that no wire of the C
write bus reaches a port 1 edge. D never meets it because of the page
discipline below, and its wrapper asserts so in simulation.

Port 0 of D and C is write only, and its ``dout0`` pins are not connected.

Egress pipeline
---------------

Cycle k is the clock period that begins at rising edge k. A strobe on its
lane in cycle n is registered at edge n+1, and each row below is the edge
that ends the step.

.. list-table::
   :header-rows: 1
   :widths: 10 62 28

   * - edge
     - step
     - memory port
   * - n+1
     - strobe, ``ts``, ``mfp`` and read page registered at the pins into the
       lane's request register
     -
   * - n+2
     - arbiter picks one request combinationally and drives the CM address,
       and the issued request is registered
     - C port 1 latches
   * - n+3
     - CM word captured beside the macro (half-cycle path), and the compare
       of the destination with the pending table, made in cycle n+2,
       registered, with the profile lookup's select
     - C capture
   * - n+4
     - entry selected from the pending table, the forwarded C write or the
       CM word, source address latched, source tributary type looked up
     - D port 1, S port 1, S port 0 (second read) latch
   * - n+5
     - D and S words captured (half-cycle path), and the 16-entry table for
       the source and destination codes pre-selected from the destination's
       profile
     - D and S capture
   * - n+6
     - byte select and bank mux, law conversion, ABCD translation, robbed
       bit or TS16 composition, registered in the pin registers; hold
       update registered for the engine of the request's lane
     -

The byte is on the lane in cycle n+6. A request waits in its lane register
while the arbiter serves other lanes, at most one cycle for each of the
other three, so the byte of any strobe is on its lane by cycle n+9. A mapper
strobes a lane at most once in any 4 cycles, so the lane register is free
again when the next strobe is registered.

The CM read-back of a ``CONNECT`` channel's entry uses C port 1 of the
channel's lane in a cycle in which the arbiter issues no request. The
arbiter issues a request in every cycle in which a lane's request register
holds one, so such a cycle is known at its start from the four registers'
valid flip-flops, and their NOR alone selects the read-back's address for
each C macro. In a free cycle r the read is latched at edge r+1, the word
is captured beside the macro at edge r+2, and the entry, with any written
half forwarded, is registered for the configuration core at edge r+3. No
request was issued in cycle r, so no request uses the word captured at
edge r+2, and the next request's word is captured at a later edge. Every
busy cycle issues one request, whose strobe was registered in the run of
busy cycles or at most three cycles before it, so by the argument of
Profiles a run is at most 8,195 cycles long, and a read-back is answered
within one frame. The testbench asserts the one-frame bound of Interface,
Registers at the ports on every ``CM_READ``.

Law conversion is a combinational lookup in cycle n+6 of the code
conversion tables of ITU-T G.711, Pulse code modulation (PCM) of voice
frequencies, section 3.5 and Tables 3 and 4. The ABCD translation selects
one of the 16 entries of the pre-selected table by the source's debounced
state.

A request reads at most one word on S port 1 of each macro. At ``mfp`` 5 of
an SF or ESF destination it reads the source's word, in the macro of the
source's lane, for the translation. At ``mfp`` 11, 17 and 23 of such a
destination it reads the destination's own word, in the macro of the
request's lane, for the held code, and no source. For a CAS TS16 strobe D
is not read and the two source channels of entries m and m+16 are read from
S. Each is read on port 1 of its macro, or, when both lie in one macro and
in different words, the second is read on port 0 of that macro. The second
read has priority over the update engine, which then yields that cycle. An
idle entry, or one with bit [14] clear, reads neither D nor S for its
source, but the held-code read at ``mfp`` 11, 17 and 23 is made whatever the
entry.

A request sends a hold update to the engine of its own lane when it
translates (``mfp`` 5 of an SF or ESF destination) and when its ``mfp``
starts or lacks a multiframe for its destination type (0, and 12 or more for
SF, 24 or more for ESF, 16 or more for CAS, 31 for type none). The update is
registered at edge n+6 with the byte. It carries ``{1, B, C, D}`` of the
translated code when the entry has bit [14] set and the request is not in
the idle output, and 0000 otherwise. The engine takes it at edge n+7, ahead
of an ingress update of the same cycle, and with its queue empty writes the
destination's held code and candidate byte in cycle n+11, so that an S port
1 read latched at edge n+12 or later gets it. The destination's next
held-code read comes six frames later when the mapper strobes it in every
frame.

The read page is the complement of the write page at the edge that
registers the strobe, so a strobe's page never depends on arbitration. The
last strobe of the old frame is registered one edge before the marker, and
its D read is latched at most six edges after that. An ingress byte of the
new frame is held in its lane's one-byte register until that read has been
latched, so no read meets a write of the same word. A lane presents at most one byte in
any 8 cycles, so one register is enough.

Ingress and signaling
---------------------

Each lane registers its byte at the pins and writes it to its D macro at the
write page. For a tributary of type SF or ESF the least significant bit of a
byte in a signaling frame is extracted, and for CAS the TS16 byte of frames 1
to 15 gives two nibbles. The frame positions are those of ITU-T G.704,
Synchronous frame structures used at 1544, 6312, 2048, 8448 and 44 736 kbit/s
hierarchical levels, section 3.1.3 (1544 kbit/s) and section 5.1.3
(2048 kbit/s). Every such byte becomes one update, and so does every byte
that freezes its channel (Interface, Ingress).

A byte registered at edge i+1 gets its tributary number at edge i+2, and its
update, decoded with the type from the lane's copy of the types, at edge
i+3. An update is a freeze or a robbed bit for the channel's own word, or
the two nibbles of a TS16 byte with the tributary's multiframe parity for
the word ``{ts[9:5], mfp[3:0]}``. A robbed bit carries its value, its
position, a flag for SF, a flag for the last position of the type and the
tributary's multiframe parity. Bytes of DS1 timeslots 1,008 to 1,023 belong
to no tributary and make no update.

The lane keeps the parity of each of its 32 E1 tributaries, with a flag set
when the last TS16 byte had ``mfp`` 0, and toggles it at a TS16 byte with
``mfp`` 0 whose flag is clear. It keeps the parity of each of its 42 DS1
tributaries likewise, with a flag set when the tributary's last byte of type
SF or ESF was in the second half of its multiframe, and toggles it at such a
byte in the first half whose flag is set. The bit of the byte that toggles
the parity carries the new value. The DS1 store is written in the cycle
after its read, to keep the type lookup off its write enables, and bytes on
a lane are at least 8 cycles apart, so a byte never meets the write of the
one before.

Each S macro has its own update engine, fed by its ingress lane and by the
hold updates of its egress lane. The engine registers both at its inputs.
Two requests of one egress lane can issue in adjacent cycles, so a hold
update enters the queue first and an ingress update of the same cycle
waits, at most two cycles. An update then waits in the queue, whose oldest
entry stands in a register of its own, reads its S word on port 0, applies
the rules of Interface, Ingress (or writes the held code), and writes its
bytes three cycles after its read. With the queue empty, a byte registered
at edge i+1 is read in cycle i+5 and written in cycle i+8, and an S port 1
read latched at edge i+9 or later gets it. Port 0 is granted in this order:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - priority
     - user
     - demand
   * - 1
     - initialization sweep
     - 512 consecutive cycles after ``rst_n``
   * - 2
     - second egress read
     - at most one a cycle, at most 128 a frame
   * - 3
     - configuration read (``SIG_READ``)
     - one outstanding
   * - 4
     - write of an update already read
     - one port 0 cycle for each update
   * - 5
     - read of the oldest update, or again of one whose read lost the port
       to a second read
     - one port 0 cycle for each update

A write carries only the bytes of its own update: a freeze the byte of the
channel's state and status, a hold update the byte of the held code and
the candidate, a robbed bit both bytes of the channel's half, and a nibble
update the whole word. At most two updates are between their read and their
write, because a read needs an empty write buffer. The oldest queued update
is compared with both, and if either has its word, it takes that update's
new bytes at its modify stage, so the updates of one word apply in queue
order and a stale read never overwrites another update's byte. The
``SIG_READ`` read is registered for the configuration core three cycles
after it takes the port.

Updates from bytes and hold updates from requests that arrive while the
sweep runs are discarded, because the sweep clears every signaling word and
queuing them would need a backlog beyond the one derived under Sizes and
margins. The data bytes are written as usual.

Connection changes
------------------

Every change goes through the 64-entry pending table in ``tsi_cm_stage``,
with the states and rules of Interface, Connection changes. Each entry holds
the destination channel, the new entry and its state (free, staged, armed,
applied).

Every issued request compares its destination with all entries in cycle
n+2. A hit on an applied entry, or on an armed entry when the strobe has
``mfp`` 0 or 31, replaces the CM word's entry at edge n+4 through the bypass,
and the armed entry becomes applied. A CAS TS16 strobe compares both
entries m and m+16, uses applied entries only, and applies nothing. At a boundary the
armed entries that have not applied are applied first, and then the staged
entries are armed, except those whose destination still has an armed or
applied entry. Applied entries drain into C port 0 and are freed. The bypass
stays in force until the write is done, so an egress read of the same
connection gets the new entry from the table or from the memory.

The boundary is registered from the frame and multiframe markers, so it is
high in the cycle after the marker cycle M, and the table arms and forces at
edge M+2. A request carries the epoch, a bit that toggles at that edge, as
it was when the request was registered at edge n+1, as it carries the read
page. A request registered at M+1 or later belongs to the new epoch. For a
request of the old epoch that is compared after edge M+2, the table keeps
the state before the boundary: an entry armed there is still staged, and an
entry forced there is still armed, so that an old-epoch strobe with ``mfp``
0 or 31 applies it and any other old-epoch strobe reads the CM. For a
request of the new epoch, a forced entry is applied. The old epoch's view
thus never depends on which lane the round-robin pointer serves first. One
bit suffices because a request is at most four cycles old and boundaries
are a frame apart.

Table structure
~~~~~~~~~~~~~~~

The table is built so that every lookup compares beside the stored word, and
the only wide buses that span it are the request broadcast into it and two
gathers out of it. Each entry holds:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - field
     - bits
     - storage
   * - destination, entry
     - 12 + 16
     - flip-flops without reset behind the entry's own clock gate
   * - index of the entry it waits for
     - 6
     - behind the same clock gate
   * - state, forced, forced epoch, blocked, draining
     - 6
     - flip-flops with reset
   * - armed hit
     - 1
     - flip-flop with reset, written by every compare

The storage words are written only by ``CONNECT``. The clock gate opens only
in the write cycle of its entry, so the flip-flops take the write data
without a hold multiplexer, as in the tributary table. They need no reset,
because no lookup uses a word whose entry is free. The state, forced,
blocked and draining flags, the armed-hit flags and the selects are reset.

Each entry has two comparators and a few gates for its flags:

- the egress compare of ``{lane, ts[9:5]}`` and the low four bits
  (``ts[3:0]``, or ``mfp[3:0]`` for a TS16 strobe) against the destination,
  one hit for each half of the C word by the destination's ``ts[4]``. A hit
  counts only on an entry that is applied, or armed, for the request's
  epoch as above, so a staged entry of the same destination never joins the
  gather. Each half then has at most one applied hit or one armed hit, since
  a destination has at most one armed or applied entry. An entry whose apply
  comes in the cycle of the compare counts as applied for it;
- the configuration compare of the whole destination against the
  ``CONNECT`` channel, which gives the flags staged-here, active-here (armed
  or applied, and not freed at the end of the cycle) and free;
- the release compare of the index it waits for against the entry being
  drained.

The egress lookup gathers the entries of its hits, 16 bits for each half,
by an AND-OR over the 64 entries, and registers them at edge n+3 with the
hit and armed flags. Each entry registers its own armed hit at the same
edge. One flag is enough, because an entry can hit only in the half of its
destination's ``ts[4]``. A TS16 strobe makes no armed hit. When the egress
pipeline applies the change in cycle n+3, it names only the half, and the
entry whose armed-hit flag is set and whose destination lies in that half
becomes applied at edge n+4 and loses its forced flag. No entry index is
gathered for the egress.

The table registers the channel and entry of a ``CONNECT`` in the cycle in
which the command arrives, and finds its entry by the configuration compare
in the next cycle. The
staged entry of the destination is taken if there is one (a destination has
at most one staged entry), otherwise the lowest free entry by a priority
pick on the free flags. The active entry of the destination, at most one, is
encoded into the index that a new entry records, and the blocked flag is
set when there is one. The choice is held as a select, and the write
follows in the next cycle, in which the chosen entry's flag is checked again
through the select: a staged entry must still be staged with the same
destination and a free entry still free. A boundary that armed the staged
entry at the start of the write cycle fails this check, and the search is
made again. That is the only restart. When the drain frees the active entry
in the write cycle, the write clears the blocked flag that it writes,
because the release at that edge would otherwise be missed. An apply leaves
its entry armed or applied, so it does not change the result. With no
staged and no free entry the search is repeated every cycle until an entry
has drained.

A write of a free entry sets it staged and clears its forced flag. A write
of a staged entry writes only the storage words and the blocked flag. The
search finds the waiting index and blocked flag of a staged entry
unchanged, because no other entry of a destination with a staged entry can
become armed or applied. When such a write falls on the edge at which a
boundary arms the entry, the entry is armed with the new change. A write of
a free entry on a boundary edge is staged and waits for the next boundary.

At the boundary edge every armed entry becomes applied and forced, with the
new epoch as its forced epoch, and every staged entry whose blocked flag is
clear becomes armed. The blocked flag of an entry is cleared at the edge
that frees the entry it waits for. An entry whose blocker is freed at the
boundary edge itself stays staged until the next boundary, which the
Interface allows.

The drain is a three-stage pipeline that starts a new entry every cycle.
It picks the lowest applied entry that is not draining by a priority pick on
one flag per entry, holds it as a select, and reads its destination
and entry through the third gather of the table (28 bits) in the next cycle,
in which the select is also encoded into the entry's 6-bit index. In the
cycle after that it writes C port 0 and broadcasts the index to the free and
the release compares, and the entry is freed at the
edge at which the macro latches the write. The release compare, the blocked
flags and the configuration search use that edge too. If a register stage
is ever added on the path to the macros, the free moves with it. No pick is
made in the three cycles after the boundary edge, so that requests
registered before the boundary, which must not see the changes forced
there, have read the CM before such a write. The 64 entries of one boundary
therefore drain within about 70 cycles.

In simulation the table asserts that each half of an egress compare has at
most one hit, that an apply names exactly one entry, and that no destination
has two armed or applied entries after a boundary, the only edge at which an
entry becomes armed.

C port 0 carries writes only, those of the initialization sweep and of
the drains. Each C macro has its own copy of the port 0 write bus (enable,
write, a mask bit for each half, 9-bit word address and 16-bit entry), held
in flip-flops that drive the macro's pins through no gate, only through
the buffers that the flow puts on long wires. All
four copies are loaded at the edge that loads the drain's destination and
entry from the gather, so the write, the free and the release stay in the
cycles given above. The copy of macro k is enabled for a drain to lane k,
with the mask of the entry's half, and the entry is driven on both halves
of the write word. The copies stand at the mouths of their macros' port 0
gaps (Floorplan), and no wire of one copy reaches another macro.

The sweep loads the copies from ``init_busy`` and ``init_addr``, so it
writes word a of every C macro in the cycle after the sweep reports word a,
and its last write falls in the first cycle in which ``init_busy`` is low.
No drain can write before the third cycle after ``init_busy`` falls, and no
configuration command reaches the core that early, so nothing meets that
write.

The same-word forwarding of C is made in the core region. The table keeps a
fifth copy of the write (valid, lane or all four lanes, word address,
halves written, entry), loaded with the others. In the write cycle it is
compared with the C port 1 read that the same edge latches, of which there
is at most one (an egress request or the read-back), by lane and by the
word address as driven to the macro (``{ts[9:5], mfp[3:0]}`` for a timeslot
16 strobe of a CAS tributary). The match of each half, and the entry, are
registered twice, so that they stand beside the read's captured word in
the cycle after the capture. There each half is selected on its own: in
the egress pipeline's entry select at n+4 the pending table's bypass comes
first, then a forwarded half, then the captured half, and the read-back
takes the forwarded half or the captured one. An egress read latched at
the freeing edge therefore gets the drained entry exactly as with
forwarding at the capture.

A ``CM_READ`` waits in the table for a free cycle of the arbiter and is
read on C port 1 (Egress pipeline). ``CM_READ``, drains and ``CONNECT`` are
not ordered among themselves (Interface, Simultaneous requests).

The entries are built in eight groups of eight, each a module of its own
(``tsi_cm_group``). A group holds its entries' storage, flags and
comparators, makes the egress gather, the drain gather and the priority picks
over its own eight entries, and returns per group one result of each: the
two halves' gathered entries with their hit and armed flags, whether it has
a staged, a free, an active or a drainable entry with the 3-bit index of the
lowest, and the drained word. The table then combines the eight results by
an OR for the gathers and by a pick over eight flags for the searches, so no
wire of one entry's word leaves its group except through the group's
gathers. Each priority pick is a tree of two levels of eight, not a chain
across the entries.

Entry 8k + j is slot j of group k, so the lowest entry is the lowest slot of
the lowest group that has one, and its index is the group number followed by
the slot. The groups are the instances ``g_group[0].u_group`` to
``g_group[7].u_group`` of the table. Each select (the entry that a
``CONNECT`` writes and the entry being drained) is held in the table as a
one-hot group and a 3-bit slot. Every group receives the egress request,
the ``CONNECT`` channel and entry, both slots and the drain index, and only
its own bit of each group select, so the broadcast into the groups is the
same for all eight but for one wire each for the write, the drain pick, the
drain read and the free.

The table lies between the egress arbiter and the C capture registers, and
its groups are placed by their connections. A region of the band for each
group, in strips side by side, was meant to keep the gathers and the
request broadcast the only wiring across the table, but global placement
with regions stops at its first iteration on the installed OpenROAD
(GPL-0304, each region counting the macros as its own fixed area), so no
region is set (run table-01).

A table divided by destination lane, each part beside its C macro, would
take the drain path and the compare broadcast out of the band centre, but
an E1 moved in both directions can put 62 changes on one lane, so each part
would need all 64 entries.

Tributary table
---------------

``tsi_trib_table`` holds the four lane modes and, for each of the 4 x 42
tributaries, a 2-bit type and a 5-bit profile number. An entry is a word of 7
flip-flops behind its own clock gate, which opens only in the cycle of a
``TRIB`` write to that entry, so the flip-flops take the write data without a
hold multiplexer. The entries keep their asynchronous reset because every
entry reads 0 after ``rst_n``. Tributary numbers 42 to 63, which the DS1
timeslots 1,008 to 1,023 map to, read as type none and profile 0 in the
lookups, and their ``TRIB`` addresses are out of range.

No unit receives the whole table. The egress pipeline reads it through ports
inside the table, and the type is returned as the lane mode honours it.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - port
     - fields
     - timing
   * - destination
     - type and profile
     - indexed by the issued request's lane and tributary, registered at
       edge n+3
   * - source (two)
     - type
     - index registered at edge n+4 from the selected entry's source
       channel, type used in cycle n+4
   * - register read
     - ``TRIB`` or ``LANE_MODE``
     - registered for the response

Two units need a type in the cycle in which its index arrives. They keep
copies, which a ``TRIB`` write updates in the same cycle as the table and
``rst_n`` clears with it. Each ingress lane holds the 42 types of its own
lane. The arbiter holds one flag per E1 tributary (lane k, tributary 0 to
31) that is set for type CAS, and reads it by ``ts[9:5]`` of a request to
decide at edge n+2 whether a timeslot 16 strobe takes the CM address
``{ts[9:5], mfp[3:0]}``. The lane modes go to every unit that needs them.

Configuration and resets
------------------------

``tsi_cfg_rx`` frames packets and checks the CRC-16 (Interface, Configuration
stream). A packet decodes to one command, which crosses to the core through
``tsi_cfg_cdc`` with a four-phase request and acknowledge while its data is
held steady. The response crosses back in the same way.

Each reset is asserted asynchronously in its own domain and released through
``tsi_reset_sync``. It reaches the other domain only through a two-stage
synchronizer, in both assertion and release, so running logic never sees a
reset edge between its clock edges. ``rst_n`` clears the handshake state of
both halves of ``tsi_cfg_cdc``. ``mrst_n`` clears the management half, and
reaches the core half only as a synchronized flag that the management
domain is live. A command that the core half is executing when that flag
falls is marked discarded, runs to its end and raises no acknowledge, and
the core half takes no new command before it has ended. A ``CM_READ`` or a
``CONNECT`` to a full table can run that long after ``mrst_n``, so its
response is never mistaken for that of the next command. The held-data registers have no reset, and
they are loaded only while no request is raised, so a command is taken whole
or not at all. The effect of each reset is given in Interface, Resets, and
the minimum length under Sizes and margins.

Clocking
--------

One tree on ``clk`` reaches every flip-flop of the core domain and the 24
SRAM clock pins. Insertion delay is counted from the ``clk`` pin and is at
most 3.5 ns, and skew is at most 0.6 ns, both over every register and macro
clock pin at each corner and mode. Every pin of the tree meets the SDC's
0.75 ns clock-path slew at the slow corner, every clock pin of a register
meets 150 ps at the typical corner, and the port registers stand within
0.5 ns of their mean arrival. The tree hook is flow/clock_trunk.tcl, and the
macro clock pins are joined to it in flow/post_cts.tcl.

Pin and topology
~~~~~~~~~~~~~~~~

The ``clk`` pin stands at the middle of the south edge, below S0
(1,146.09 um on the floorplan of route-31), between the reset and scan pins
in the south-west leg and the management pins in the south-east leg. From
there the trunk reaches the foot of each south leg over 394 um, so that the
halves of the tree that serve the west and the east stack are alike. In the
ring every clock sink is reached around the macros, and the farthest are
the registers at the die-edge ends of the stacks' gaps, about 3.5 mm from
the pin along the tree.

The tree is built of inverters, placed by the hook from the regions of the
floorplan (Floorplan), and every register is clocked through eight of them.
The trunk runs along the south strip to the foot of each south leg, up the
leg to a hub at the core region's south corner, and from each hub to its
stack and to the two quadrants of the core region on its side. In a stack
the root stands at the core-side edge of the S macro, halfway between the
mouths of gaps 2 and 3, and drives three quarter inverters, at the mouth of
gap 1, beside the root and at the mouth of gap 4. Each quarter drives the
mouth inverters of two gaps. Every gap is therefore reached at the same
depth, the die-edge gaps included, although the mouth of gap 0 is about
480 um from the hub and that of gap 5 about 1,940 um.

.. list-table::
   :header-rows: 1
   :widths: 8 18 38 36

   * - depth
     - cell
     - place
     - drives
   * - 1
     - pin, clkinv_16
     - inside the south core edge below S0, at the ``clk`` pin
     - the two leg inverters, 394 um each way along the south strip
   * - 2
     - leg, clkinv_16
     - foot of each south leg, on the leg's centre line
     - the hub and the gate hubs, 450 um up the leg
   * - 3
     - hub, clkinv_16
     - top of the south leg, at the core region's south corner
     - the stack root, about 770 um to the north, and the feeds of the two
       quadrants on its side
   * - 4
     - stack root or quadrant feed, clkinv_16
     - beside S1 or S2, between the mouths of gaps 2 and 3, or halfway
       along the path from the hub to the quadrant's registers
     - three quarters, about 700 um apart along the stack, or branches of
       up to 800 registers within 700 um
   * - 5
     - quarter or branch, clkinv_16
     - mouth of gap 1, beside the root or mouth of gap 4, or the centroid
       of the branch
     - mouths of gaps 0 and 1, 2 and 3, or 4 and 5, or parts of up to 250
       registers within 350 um
   * - 6
     - mouth or part, clkinv_16
     - a gap's mouth, the core edge rows at the foot of a leg (gaps 0 and
       5), or the centroid of the part
     - taps
   * - 7
     - tap, clkinv_16
     - centroid of up to 64 registers within 250 um in a gap, or 100 within
       250 um in the core region
     - leaves
   * - 8
     - leaf, clkinv_8
     - centroid of up to 20 registers within 120 um
     - registers

A gap's mouth drives the taps along its rows, and the mouths of gaps 0 and
5 have a companion at the foot of the leg for the rows along the south and
north core edges, which hold the S strips' capture registers and the frame
marker registers. The quadrants are cut at the core region's centre lines,
and each takes the rows of the legs on its side. The capture registers of
an SRAM read get taps of their own, so that their clock can be set apart
from that of the other registers (Balance below).

Clock gates
~~~~~~~~~~~

Each gate stands at the centroid of its registers and drives them through a
clkbuf_16 leaf of up to 16 registers within 200 um. The sdlclkp_4 alone
reaches the 150 ps limit at the typical corner with about 45 fF, and a leaf
of 24 of the pending table's registers within 300 um reached 165 ps after
routing. A gate whose registers need more than one leaf drives a clkbuf_16
beside it, which drives the leaves. Each of the pending table's 64 storage
gates is such a gate, since an entry's 34 registers spread over about
600 um of the core region.

A gate and the buffers below it take about as long as three inverter
stages, so the gates of each side have a tree of their own from the leg:
a gate hub beside the hub (depth 3), gate feeds of up to 96 gates within
600 um halfway along the path to them (depth 4), and clkbuf_16 gate taps of
up to 16 gates within 300 um (depth 5). A gate with a buffer of its own
hangs straight on a feed of up to 16 such gates within 500 um. Every gate
sees four inversions ahead of it, so its latch is open while the true clock
is low, and every gated register sees an even number.

Macro clock pins
~~~~~~~~~~~~~~~~

The macro clock pins are taken off the clock ahead of the tree and joined to
it afterwards. A read port whose capture registers are found through
buffers is clocked by a clkbuf_16 halfway between its pin and the leaf,
within 300 um of the pin, that is clocked closest to the latest of those
registers. The macro is then clocked about 0.3 ns (slow) and 0.12 ns (fast)
after its capture registers, which covers the hold check of SRAM read
timing with the 5% derates on the separate last stages. A port without
such readers is clocked by a clkinv_8 beside the leaf nearest to its pin,
of its own wrapper's registers, so that it arrives with the registers.
These are port 0 of the D and C macros, which is never read, and port 1 of
the S macros, whose capture registers sit behind the forwarding gate, so
that the gate's delay adds to their hold margin.

Each macro clock pin is balanced with the capture registers of its read
data. The SRAM clock arrival starts the half-cycle read path, and the
capture must also meet hold against the macro's output hold after the next
rising edge. The check is

   t_macro,early + t_out,hold + t_data,min > t_capture,late + t_hold + 0.05 ns

at each corner with 5% OCV, where t_macro and t_capture are the clock
arrivals at the macro pin and at the capture register. The part of the two
clock paths up to their last shared buffer is credited once, as clock
reconvergence pessimism removal does on every other path. The Liberty view
of the macro states no output hold, so t_out,hold is taken as zero. The tree
must then clock the capture registers slightly ahead of their macro, which
the setup margin of the half-cycle path (Sizes and margins) can pay for.
``make sram-hold`` runs the check on a database with a clock tree, in both
modes at the slow and fast corners. The timer's own hold check on these
paths cannot stand in for it, because the Liberty view launches read data
at the falling edge.

Insertion delay
~~~~~~~~~~~~~~~

The table derives the insertion delay at the slow corner along the path to
the farthest sinks, from the pin along the south strip and up the
south-east leg, along the core side of the east stack to the root beside
S2, on to the quarter at the mouth of gap 4 and the mouth of gap 5, and
along gap 5 to egress lane 3's registers at the east die edge. The west
half is the same within a few microns. Each delay is the mean of the rise
and fall arcs of the ss Liberty view at the stage's input slew and load,
plus the Elmore delay of its wire to the next stage with the stage's loads
at its end, on the platform's clock wire on met3 (0.157 ohm/um and
0.215 fF/um). The slew passed on is the root sum of squares of the cell's
output slew and 2.2 times that Elmore delay. The loads are the inverters'
inputs (38.3 fF for clkinv_16, 20.4 fF for clkinv_8), 1.8 fF for a register
clock pin and 6.9 fF for a macro clock pin. The leg drives the hub and
three gate hubs, the hub the stack root and two quadrant feeds, and a mouth
four taps of four leaves each. The slew at the pin is that of the SDC's
driving cell, about 0.12 ns. The wires are those of the floorplan of
route-31.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 12 12 12 12

   * - stage
     - cell
     - wire (um)
     - load (fF)
     - delay (ns)
     - slew (ns)
     - arrival (ns)
   * - pin
     - clkinv_16
     - 789
     - 246
     - 0.270
     - 0.258
     - 0.270
   * - leg
     - clkinv_16
     - 460
     - 252
     - 0.345
     - 0.269
     - 0.615
   * - hub
     - clkinv_16
     - 780
     - 283
     - 0.381
     - 0.303
     - 0.995
   * - stack root
     - clkinv_16
     - 1,408
     - 418
     - 0.488
     - 0.435
     - 1.483
   * - quarter
     - clkinv_16
     - 510
     - 225
     - 0.403
     - 0.266
     - 1.887
   * - mouth
     - clkinv_16
     - 690
     - 302
     - 0.393
     - 0.321
     - 2.280
   * - tap
     - clkinv_16
     - 100
     - 103
     - 0.240
     - 0.149
     - 2.519
   * - leaf
     - clkinv_8
     - 110
     - 60
     - 0.169
     - 0.123
     - 2.688
   * - macro buffer
     - clkbuf_16
     - 250
     - 61
     - 0.312
     - 0.112
     - 3.000

The farthest registers are thus reached in about 2.7 ns at the slow corner,
and a read port's clock pin behind its macro buffer in about 3.0 ns. A
gated register is reached through the leg, gate hub, gate feed, gate tap,
gate and gate leaf in about 2.4 ns. The stack root's net, 1,408 um from the
mouth of gap 1 to that of gap 4, is the slowest stage and has the largest
slew, 0.44 ns. Routed on met2 (0.893 ohm/um) it stays at about 0.4 ns,
but a detour to twice its length would bring it to the 0.75 ns limit. The
quadrants are nearer to their hubs but carry more registers, and their
feeds and branches drive up to about 1,000 um of wire each, which puts
their taps at about the same arrival as the gaps' taps. The balance raises
every tap to the latest, less 0.1 ns for capture taps, and the read ports'
clock pins come 0.3 ns after their capture registers, so the derived
insertion delay at placement parasitics comes to about 2.9 ns.

This is a derivation, not a measurement. It takes straight wires,
inverters at their ideal places and no load from the balancing buffers, so
it is optimistic. On route-31 the hook timed its taps at placement
parasitics from 2.283 to 3.000 ns before the balance and from 2.731 to
3.032 ns after it, with 466 buffers added and 89 taps taken down to
clkinv_8. The derivation's latest tap is therefore about 0.3 ns
early. ``make clock-report`` on route-31's tree at placement parasitics
gives an insertion delay of 3.306 ns at ss, latest at ``clk1`` of C3, and
1.433 ns at ff, with at most 0.466 ns of clock-path slew at ss (on the
west hub's net). That leaves 0.194 ns of the 3.5 ns limit for the routed
wires. On route-32's final database with its hand-off SPEF the tree reads
3.336 ns at ss and 1.359 ns at ff, with 0.573 ns and 0.266 ns of skew, after
the routed clock nets were held to the route of the clock nets alone
(Routing below) and one light leaf took a weaker inverter (run
signoff-12).

Balance
~~~~~~~

Equal depth leaves the taps apart by the wire and load of their stages. The
hook times every tap at placement parasitics and slows each one whose
registers arrive on average before its target. A clkbuf_16 ahead of a tap
adds about 0.26 ns at the slow corner, and a register tap taken down from
clkinv_16 to clkinv_8 about 0.1 ns. A first pass adds whole buffers, and a
second and a third pass, each timed again, add the buffers that are still
short and take down the register taps that are more than 0.08 ns early.
Gate taps and gate buffers drive long nets, so they are never taken down.
The target is the latest tap's average on the first pass, less 0.1 ns for
the taps of capture registers, so that the read ports' clock pins, 0.3 ns
after their capture registers, stay near the latest registers.

The earliest sinks are then capture registers and the latest are read
ports' clock pins, and every other register lies between them, so the
skew is made of these terms:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - skew budget at the slow corner
     - placement (ns)
     - after routing (ns)
   * - read port clock pin after its capture registers (a clkbuf_16 and
       up to 300 um of wire)
     - 0.32
     - 0.35
   * - capture taps after the balance, about their target
     - 0.10
     - 0.12
   * - capture registers of one tap about its average (leaf loads and
       wires)
     - 0.10
     - 0.13
   * - total, against 0.6
     - 0.52
     - 0.60

The budget meets 0.6 ns after routing with nothing to spare, so the routed
clock report decides it. On route-31's tree at placement parasitics
``make clock-report`` gives 0.563 ns at ss, earliest at the S2 port 0 capture
registers (2.743 ns), and 0.283 ns at ff. That is 0.04 ns over the placement
column, and 0.04 ns is left for routing. The read ports' 0.3 ns after their
capture registers is the largest term that the tree itself sets, and it is
bounded below by the hold of SRAM read timing at the fast corner.

Port registers
~~~~~~~~~~~~~~

The port registers of each edge hang on one branch of the tree at the same
depth: the ingress registers in gaps 0, 1, 4 and 5 of the west stack under
its root, the egress registers in the same gaps of the east stack under
its root, and the frame marker registers on the south core edge rows under
the companion of west gap 0's mouth. Their taps hold no capture register,
so the capture lead does not move them, and all of them sit behind the same
six inverters above their mouths. The port budgets count from the mean
arrival at these registers (Integration notes), and each must stand within
0.5 ns of it. Two balanced taps are at most about 0.13 ns apart, and the
stages above the mouths differ only by the length from a quarter to its
mouths (0 to about 510 um), so the port registers are expected within about
0.15 ns of their mean.

Routing
~~~~~~~

The clock nets are routed at the default width and spacing. A rule of
double width and double spacing on met3 and met4 for the trunk and tap
nets exists (flow/clock_routing.tcl, TSI_CLOCK_RULE) but is not set,
because global route takes it off congested clock nets a round at a time
(GRT-0273) and did not finish in reasonable time with it (runs grid-01,
route-05, route-18r).

Global route gives the clock nets no precedence, so a clock net that
crosses a full leg can be sent round a stack. Ahead of detailed route a
copy of the database is routed with its clock nets alone
(flow/clock_guides.tcl), and every clock net whose own guides are longer
by more than 100 um (TSI_CLOCK_DETOUR) takes that route's guides. Detailed
route then routes those nets alone, before any signal net, and the signals
are routed round them. The stack roots' nets span about 1,410 um along the
stacks, and no other net of the tree spans more than about 1,000 um. A net
detoured around congestion adds tens of picoseconds to its stage for each
100 um, and a stack root's net at twice its length would reach the slew
limit (Insertion delay).

``make clock-report`` judges the tree after it is built, at placement
parasitics, and again on the routed database.

``mclk`` enters with the configuration pins in the south-east leg and has
its own small tree over the management logic. The two clocks meet only in
``tsi_cfg_cdc`` and in the reset synchronizers. Clock gates are sdlclkp
cells behind ``tsi_clock_gate``. Their test enable is ``scan_en``, so every
gated flip-flop is clocked during shift.

Scan
----

Full scan uses eight chains. Each chain stays within one clock domain. The
``mclk`` domain forms one chain and the ``clk`` domain the other seven, of
balanced length. No chain ends on the first stage of a synchronizer.
Flip-flops are swapped for scan flip-flops after the floorplan and stitched
by location after global placement. ``scan_mode`` bypasses the reset
synchronizers so that both resets are controlled from the pins in test. The
macros are not scanned.

Sign-off holds ``scan_en`` and ``scan_mode`` constant in each mode, so neither
is timed there. The flow has one set of clocks, at the functional periods,
and leaves ``scan_en`` free so that hold is repaired on the shift paths. Its
setup from ``scan_en`` is given three core periods (38.58 ns) after an input
delay of 16 ns, which asks for 22.58 ns of the 24 ns that the shift clock
leaves (Integration, Scan). ``scan_mode`` is held low in the flow as in
``func``.

Floorplan
---------

The twelve macros stand unturned, 683.1 um wide and 416.54 um tall, in a
ring around the logic. The data buffer macros stand in a stack on the west
edge, each beside the pins of its ingress lane, and the connection memory
macros in a stack on the east edge, each beside the pins of its egress
lane. S0 and S3 stand alone at the south and the north centre, at the ends
where lanes 0 and 3 enter both stacks. S1 and S2 take the middle slot of
the west and the east stack, between the gaps of lanes 1 and 2. The logic
fills the core region between the stacks and between S0 and S3, and four
legs of rows join it to the south and north core edges beside S0 and S3.

One macro in each centre row keeps the core width at three macro columns
and two legs, close to the width that the 46% rule gives. The other two S
macros lengthen the stacks, whose gaps then set the core height (Sizes and
margins, Outline).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - region
     - content
   * - west stack
     - D0, D1, S1, D2 and D3 from south to north, each data buffer macro
       beside the pins of its ingress lane
   * - east stack
     - C0, C1, S2, C2 and C3 from south to north, each connection memory
       macro beside the pins of its egress lane, so that lanes 2 and 3 are
       at the north end
   * - south centre
     - S0, one strip above the south core edge
   * - north centre
     - S3, one strip below the north core edge
   * - core region
     - ingress logic, data-buffer writes and signaling capture toward the
       west stack, the signaling update engines toward their S macros,
       profiles and tributary table near the centre, pending table,
       arbiter and egress pipeline toward the east stack
   * - legs
     - core rows between a stack and S0 or S3, from the core region to the
       south or north core edge

The data flow crosses the core region once, from the ingress pins and the D
macros at the west to the C macros and the egress pins at the east. The
core region is not fenced. Its row of the table shows where the placer is
expected to put the logic by its connections, and only the capture and port
registers, the C write bus copies and the gap buffers are placed by script
(below).

The spaces between the macros and the core edges have their own names in
this document.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - space
     - between
     - content
   * - gap
     - two macros of a stack, or a stack's end macro and the south or north
       core edge. Each stack has six, numbered 0 to 5 from the south.
     - the nets of the data edges that face it, rows for capture registers,
       and in gaps 0, 1, 4 and 5 the pins and first registers of one lane
   * - S strip
     - S0 or S3 and the south or north core edge
     - the nets of the macro's die-facing data edge and rows for their
       capture registers
   * - vertical strip
     - a stack and the west or east core edge
     - the 10 um halo alone, without rows, with the port 0 control nets of
       the stack's macros
   * - leg
     - a stack and S0 or S3, from the core region to the south or north
       core edge
     - core rows, the control pins of the S macro's end that faces it, the
       south pins in the south legs, and the moved pins of the ECO revision
       in the north-east leg

The orientations are found by query from the macro's LEF, and only the four
that keep the macro unturned are used. In the LEF (R0) the port 0 data and
mask pins are on the south edge, the port 1 data pins on the north edge,
``csb1`` and ``addr1[6:2]`` on the east edge and the rest of port 0's
control on the west edge.

A stack's base orientation turns the port 1 control edge, found from the
side of ``csb1``, toward the core region. That is R0 in the west stack and
MY in the east stack. The two data edges then face the gaps below and above
the macro, and the port 0 control edge faces the die edge. Each macro of a
stack keeps the base orientation or is flipped about the x axis (MX in the
west, R180 in the east), and the stack takes the flips that give the least
total gap height, with ties going to fewer flips (Sizes and margins, Gaps
and strips). Both stacks flip their two southern macros, so that the port 0
edges of D1 and S1, and of C1 and S2, share gap 2.

S0 and S3 face the core region with their port 0 data edge (``din0``,
``dout0``), which has 72 connected pins, and the die edge with their port 1
data edge, which has 19. The timed read of S port 0 then has its address
and its capture registers in the core region, and the port 1 capture
registers stand in the strip's rows. Neither macro is mirrored, so the port
0 control edge faces the west leg and the port 1 control edge the east leg.
S0 is therefore MX and S3 R0.

.. list-table::
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - macros
     - orientation
     - south edge
     - north edge
     - west edge
     - east edge
   * - D0, D1
     - MX
     - port 1 data, gap
     - port 0 data, gap
     - port 0 control, die edge
     - port 1 control, core region
   * - S1, D2, D3
     - R0
     - port 0 data, gap
     - port 1 data, gap
     - port 0 control, die edge
     - port 1 control, core region
   * - C0, C1
     - R180
     - port 1 data, gap
     - port 0 data, gap
     - port 1 control, core region
     - port 0 control, die edge
   * - S2, C2, C3
     - MY
     - port 0 data, gap
     - port 1 data, gap
     - port 1 control, core region
     - port 0 control, die edge
   * - S0
     - MX
     - port 1 data, strip
     - port 0 data, core region
     - port 0 control, south-west leg
     - port 1 control, south-east leg
   * - S3
     - R0
     - port 0 data, core region
     - port 1 data, strip
     - port 0 control, north-west leg
     - port 1 control, north-east leg

Port 1 carries the timed egress reads, the C read latched at n+2 and the D
and S reads at n+4 (Egress pipeline), whose addresses start in the core
region. In a stack every port 1 control pin lies on the core-facing edge or
near it. ``csb1`` and ``addr1[6:2]`` are on that edge, ``clk1`` and
``addr1[1:0]`` on the port 1 data edge within 91 um of it, and
``addr1[8:7]`` on the port 0 data edge within 67 um of it. In S0 and S3 the
same pins lie at the east end of the macro. ``csb1`` and ``addr1[6:2]``
face the east leg, ``addr1[8:7]`` is reached directly from the core region,
and ``clk1`` and ``addr1[1:0]`` lie on the strip side within 91 um of the
leg.

Port 0 keeps ``csb0``, ``clk0``, ``web0`` and ``addr0[8:2]`` on its control
edge, within 185 um of the corner with the port 0 data edge, and
``addr0[1:0]`` on the data edge within 86 um of that corner. In a stack the
control edge faces the die edge, and its 10 nets run through the vertical
strip to the gap of the port 0 data edge and along that gap to the core
region. In S0 and S3 it faces the west leg, beside the leg's corner with
the core region. Port 0 carries the ingress writes, the update
read-modify-writes, the drains, the initialization sweep and the
configuration reads, none of which is on the strobe-to-byte path. It also
carries one timed read, the second source of an E1 CAS timeslot 16 byte on
S port 0, latched at n+4 and captured at n+5. In S0 and S3 its address
reaches the macro at the corner of the core region and the west leg, and
its data is captured in the core region beside the port 0 data edge. In S1
and S2 the address runs along gap 2 and up the vertical strip, about 0.9 mm
from the core region, and the data is captured in the rows of gap 2. That
read is budgeted at the slow corner with OCV like the port 1 reads, and
``clk0`` of every S macro is balanced with its ``dout0`` capture registers.

The table lists every signal pin of the macro as ``make sram-pins`` reads it
from the LEF. Offsets run along each LEF edge from its west or south end.
The last four columns give the space that each pin faces in the base
orientation of each stack and in S0 and S3. A flipped macro of a stack
faces the same spaces, with its two data edges swapped between the gaps
below and above it.

.. include:: sram_pins.rst

The block's pins are placed by edge as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 58 14 16

   * - edge
     - pins
     - count
     - layer, pitch
   * - west
     - ingress lanes, each centred on the rows of its own gap of the west
       stack. Lane 0 enters through gap 0 at the south die edge, lane 1
       through gap 1, lane 2 through gap 4 and lane 3 through gap 5 at the
       north die edge.
     - 96
     - met3, 1.36 um
   * - east
     - egress lanes in the same gaps of the east stack, lanes 2 and 3 at
       the north end
     - 100
     - met3, 1.36 um
   * - south
     - two groups, each centred on the rows of a south leg beside S0:
       ``rst_n``, scan and frame markers (21) in the south-west leg, and
       configuration, ``mclk`` and ``mrst_n`` (22) in the south-east leg.
       ``clk`` stands alone at the middle of S0's south edge (Clocking).
     - 44
     - met2, 1.38 um
   * - north
     - none in the base revision. The ECO revision puts the 50 pins of
       egress lanes 2 and 3 in one row centred on the rows of the
       north-east leg beside S3, whose tracks the base keeps free.
     - 0
     - met2, 0.92 um

Gaps 2 and 3 of each stack, beside the S macro, hold no lane. The positions
and the room that each gap and leg keeps for its pins are derived under
Sizes and margins, Pins.

Rows with taps fill the core and stop at the 10 um halo of every macro, so
the vertical strips have no rows. Each macro and its halo is also a
placement blockage, since global placement reads blockages rather than
rows. Each of the twelve gaps and the two S strips carries a partial
blockage that leaves 1% of its area to global placement, and its capture
and lane registers are locked in it beforehand (below). Logic that global
placement puts in a gap is wired to other gaps straight over the macros
between them, because the placer's wirelength does not see that the macros
block met1 to met4 (runs route-17 and route-18). The rows of the two north
legs carry a partial blockage that leaves 20% to global placement, because
a leg's nets take most of its vertical tracks, and cells that global
placement put in a north leg sent their own nets over the macros beside it
(run route-20). The south legs, which carry 160 and 158 nets against the
north legs' 126 and 172 (Gaps and strips), and the core region stay open.
The partial blockages are removed after global placement, because
legalization would take them as hard blockages.

Each C macro's copy of the port 0 write bus (29 flip-flops) is placed at
the mouth of its port 0 gap before global placement and locked there with
the capture registers, and a cell that timing repair leaves in one gap of a
stack while wired to another is moved to its own gap's mouth before each
legalization, so that its wires to the other gap run through the core
region.

Every register that captures an SRAM read, directly or behind the one
forwarding gate that feeds it alone, stands with that gate beside its
``dout`` pin, just outside the halo. Each capture register must stand
within 150 um of its pin, which keeps the pin's load under the 27.56 fF
limit of the macro's Liberty view (an estimate, since the view is typical
only): 0.172 fF/um of met1 and 1.7 fF for the flip-flop's input. Every
register that a data port drives, or that drives a data port, through
buffers only, stands at the core edge beside its pin, 2 um inside it.
Clock, reset and scan ports are left out. The floorplan check holds the
ingress, egress and frame-marker registers within 30 um of their pins.

These registers, with their forwarding gates and any buffers between a port
and its registers, are moved to their places before global placement and
locked there (559 cells in run route-18). Moved only after global
placement, they had left each lane's logic spread over several gaps, with
its nets across the macros between them, because the placer had not seen
where they would stand (run route-16). The lock is released after global
placement, the registers are moved to their places again, and detailed
placement legalizes both kinds.

After global placement and the scan stitch, a net with pins in two or more
gaps gets a buffer at the mouth of each gap whose sinks it reaches, other
than its driver's gap and a gap that holds one of its output ports, and
that buffer drives the sinks in its gap (155 buffers on 137 nets in run
route-18). Clock and supply nets are left out. The mouth of a gap is its
end on the core side of the stack, a micron outside the halo, at the gap's
mid-height. Without the buffer the net's Steiner tree runs north-south over
the macros between its gaps, and with it the trunk runs through the core
region or a leg.

The output registers of egress lanes 2 and 3 stand at the east die edge in
gaps 4 and 5 of the east stack in both revisions, and the ingress input
registers at the west pins. The ECO revision moves lanes 2 and 3 to the
north edge with the clock tree frozen. Their port registers stay on their
clock leaves in the east gaps, and their port nets, buffered, run west
along those two gaps to the north-east leg and north through it
(Integration notes, ECO revision).

Signals route on met1 to met4. The macros obstruct met1 to met4 over their
whole area, so every net to a macro's data edge runs along its gap, and
every net between the stacks and the centre macros runs through the core
region and the legs. Macro placement, pins, halos, gaps and strips are
scripted by query and judged at global placement and global route.

The address and mask pins of the macro carry a 0.04 ns maximum transition
that no standard cell meets. The flow uses a run-time copy of the macro's
Liberty view without that limit, the SDC sets a maximum transition on those
pins instead, and each macro port's address is driven by its own buffer
beside the pins.

Power grid
----------

Standard-cell rows have met1 rails. Vertical met4 straps stand in pairs, a
power strap and a ground strap 1.42 um wide and two met4 tracks apart. Each
column of rows holds a pair at the centre of its rows. The pair of a stack
column runs through every gap of the stack between the macros' halos, and
the pair of a leg column runs through both legs of its side and the core
region between them. Between the two leg pairs the core region holds pairs
at even steps of no more than 430 um, and each S strip holds one of them or
gets a pair of its own. Every rail is tied to each strap of its net that
crosses it by a via stack with two cuts on each of via, via2 and via3.

Horizontal met5 straps 1.6 um wide cross the whole die, macros included,
with a power strap and a ground strap 13.6 um apart, so that each rail has
a strap every 27.2 um. Unturned, each macro's met4 supply bars run
north-south along its west and east edges. Every met5 strap therefore
crosses every bar of its net in every macro and orientation, and one set of
straps serves the whole die without an offset for any macro. The grid
generator ties each bar with a via4 array at each crossing, and the power
sources hook checks that every bar has these vias at half or more of the
straps of its net that cross the macro. The sizes are derived under Sizes
and margins, Power grid.

Power enters at the ends of the met5 straps on the west and east edges, as
the chip grid will feed it, and these points are the sources of the IR
analysis. The limit is a static drop of 3% per rail at the slow corner
(48 mV at 1.60 V, 100 C) with 4 mW per SRAM. The design is flat, so the whole 3% is
the block's own, measured from those sources.

Sizes and margins
-----------------

Outline
~~~~~~~

The macro is 683.1 x 416.54 um and stands unturned. With its 10 um halo it
blocks 703.1 x 436.54 um, and the twelve macros block A_macro = 3.6832 mm2.
The starting utilization asks for a core of

   A_core = A_macro + A_std / 0.46

where A_std is the standard-cell area after scan replacement, that is the
synthesized area plus, for every flip-flop, the difference between its scan
cell and itself (6.26 um2 from dfxtp_1 to sdfxtp_1). The flow removes dead
logic before the outline is derived, among it the ``dout0`` capture of the D
macros, so it counts neither in A_std nor in the gaps. The specification's
die-area limit of 5,510,000 um2 is this rule applied to 0.790 mm2 of cells
after scan replacement, a core of 5.401 mm2, with about 2% added for the
snapping of rows and sites.

The height comes from the stacks. A stack holds five macros, 2,082.70 um,
and six gaps, each as tall as its nets or its rows need (Gaps and strips).
Each macro's lower halo edge is snapped up to a 2.72 um row boundary, so a
stack is as tall as its macros, its gaps and that snapping. The taller
stack, the east one, sets the core height, a whole number of rows. The
other stack shares its spare rows out among its gaps, the middle gaps
first, so that every macro stays on the row grid.

The width is the larger of two: A_core divided by that height, and the
width that holds both stacks and a centre macro with a leg at each end:

   W_row = 3 x 703.1 um + 2 x W_leg

where W_leg is the width that the busiest leg needs between its halos
(Gaps and strips) with two sites more, because the stacks and the centre
macros are then snapped to the site grid. Each figure is rounded to the
0.46 um site. The west stack stands a halo inside the west core edge and
the east stack a halo inside the east core edge, each snapped inward to the
site grid. S0 and S3 are centred between the west and east core edges,
snapped down to the site grid, each with an S strip between it and its core
edge. The core region is what the macros leave between their halos:

   W_region = W_core - 2 x 703.1 um

   H_region = H_core - H_strip,south - H_strip,north - 2 x (416.54 um + 10 um)

The figures are those of the floorplan of run route-31, from the flow's
outline report and its macro placement.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - synthesized cell area
     - 700,785 um2
   * - flip-flops with a scan twin
     - 17,371
   * - growth at scan replacement
     - 108,687 um2
   * - A_std
     - 809,471 um2
   * - A_macro
     - 3,683,175 um2
   * - west stack, gaps and height
     - 289.62 um, 2,374.56 um (873 rows)
   * - east stack, gaps and height
     - 305.48 um, 2,390.88 um (879 rows)
   * - core height
     - 2,390.88 um, from the east stack
   * - core width
     - 2,281.14 um (4,959 sites), set by the stacks and the centre macros
       with their legs, against 2,276.52 um from A_core
   * - ratio
     - 0.954
   * - utilization of the area free of macros and halos
     - 45.7%
   * - S strips
     - 33.42 um south, 26.32 um north
   * - legs
     - 84.91 um needed, 85.80 um between the halos as placed
   * - core region
     - 874.70 x 1,478.06 um between the halos, 1.293 mm2
   * - core box
     - (5.52, 5.44) to (2,286.66, 2,396.32) um
   * - die
     - 2,292.18 x 2,401.76 um, 5,505,266 um2

The legs set the width 4.62 um above what A_core gives, so the utilization
is 45.7% against the 46% target and the die is 4,734 um2 under the limit.
Each micron of core width adds 2,402 um2 of die, so with the stacks as they
are the limit holds up to about 817,000 um2 of cells after scan
replacement, 0.9% above this netlist.

The core is taller than it is wide, 0.954:1 where the specification asks
for about 1.3:1, and the floorplan check lists the ratio as a miss against
its floor of 1.2. The stacks' gaps set the height. At that height a ratio
of 1.2 would take a core 2,869.06 um wide, a die of about 6.92 mm2 and a
utilization of 25.5%, so the ratio gives way to the die-area limit and the
46% rule.

Gaps and strips
~~~~~~~~~~~~~~~

A gap is measured between facing macro edges, or between a macro edge and
the core edge, and contains the halos. The macros block met1 to met4, so
every net to a macro's data edge runs along its gap to the core region.
After the layer adjustments of global route a gap offers 2.94 east-west
tracks per um of height. met1, at 0.34 um pitch, keeps 55% of its tracks
after the adjustment of 0.45, and met3, at 0.68 um pitch, keeps 90%. The
legs and the vertical strips offer 2.39 north-south tracks per um of width
(met2 at 0.46 um pitch and 65%, met4 at 0.92 um pitch and 90%).

The nets of each gap are counted by query on the netlist after dead logic
is removed, and they are every net that runs along the gap. They are the
nets of the connected pins on the two macro data edges that face the gap
(a net on several pins of one edge counts once), and the die-side control
pins of each macro, which are counted to the gap at their nearer end. That
is always the gap of the macro's port 0 data edge. Each read edge counts
its 32 ``dout`` nets once more, for the outputs of its capture registers.
Those registers stand in rows along the edge beside their pins, a 13.34 um
cell for each pin 12.5 um apart, so the ``dout`` nets and the outputs both
run along the gap (route-19: east gap 2 carried about 206 nets where 142
were counted without the outputs). The lane pins that enter through the
gap are added, and in the east gaps of lanes 2 and 3 the lane's 25 nets
are added once more, because the ECO revision runs a new wire for each
of the lane's ports along the same gap to the north-east leg (now the
data, enable or scan net of a moved port register) while the base
revision's nets stay. Every gap and strip carries a clock branch on
the trunk rule, double width and spacing on met3, which takes three
tracks. The supply straps in a gap are met4, which runs north-south, and
met5, so they take no east-west signal track. The gap buffers drive the
same nets as the pins they serve, so they add none. Pins on the
core-facing edge enter the core region directly and are not counted. The
edges carry these connected nets:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - edge
     - pins
     - nets
   * - port 0, C and D
     - ``din0`` (16 signals of the entry on 32 pins in C, the 8 bits of
       the byte on 32 pins in D), ``wmask0``,
       ``addr0[1:0]``, ``addr1[8:7]`` and the 10 control pins from the die
       edge
     - 32 (C), 26 (D)
   * - port 0, S1 and S2
     - ``din0``, ``dout0`` and the 32 capture outputs, ``wmask0``,
       ``addr0[1:0]``, ``addr1[8:7]`` and the 10 control pins from the die
       edge
     - 114
   * - port 1, C and D
     - ``dout1``, ``addr1[1:0]``, ``clk1``, and the 32 capture outputs
     - 67
   * - port 1, S
     - as above, with only the 16 ``dout1`` bits that have loads
     - 35

The port 0 edges of S0 and S3 face the core region, so they are not
counted in any gap or strip.

Every gap keeps rows beside its halos. A gap that holds a lane's pins holds
the lane's first registers two to a row, within 30 um of pins two met3
tracks apart, so it needs one row for every two pins, rounded up. That is
12 rows (32.64 um) for the 24 pins of an ingress lane and 13 rows
(35.36 um) for the 25 pins of an egress lane. Every other gap keeps 16 um
of rows, six rows or 16.32 um, for a capture register (sedfxtp_1,
13.34 um) between the taps at both ends of a row and the snapping to sites.
In the band floorplan 5 um of rows left 23 capture registers of D0 without
a place, and 14 um left four. Each macro's lower halo edge stands on a row
boundary, and a macro with its halos is 436.54 um, 160.49 rows, so its upper
halo edge cuts a row and the gap above it loses 1.38 um. A gap's height is
the larger of its nets' tracks at 2.94 per um and its halos, rows and that
cut. A gap's nets take only 85% of its tracks, since pin access and the
router's detours take the rest: east gap 2 at 92% of its tracks and west
gap 2 at 87% overflowed in runs route-21 and route-22, and no gap at up to
76% did. The ECO's reserve is counted on whole tracks, since its wires run
the gap's length to the leg. The tables give each gap of the floorplan of
route-31: its need, the larger of tracks and room, and its height as
placed, between the macro edges or a macro edge and the core edge.

.. list-table:: West stack, D0 and D1 in MX, S1, D2 and D3 in R0
   :header-rows: 1
   :widths: 7 13 32 10 10 10 9 9

   * - gap
     - between
     - nets
     - tracks, um
     - rows, um
     - halos and cut, um
     - need, um
     - placed, um
   * - 0
     - core edge, D0
     - D0 port 1 67, lane 0 24, clock 3, total 94
     - 37.62
     - 32.64
     - 10.00
     - 42.64
     - 45.36
   * - 1
     - D0, D1
     - D0 port 0 26, D1 port 1 67, lane 1 24, clock 3, total 120
     - 48.02
     - 32.64
     - 21.38
     - 54.02
     - 56.74
   * - 2
     - D1, S1
     - D1 port 0 26, S1 port 0 114, clock 3, total 143
     - 57.22
     - 16.32
     - 21.38
     - 57.22
     - 62.18
   * - 3
     - S1, D2
     - S1 port 1 35, D2 port 0 26, clock 3, total 64
     - 25.61
     - 16.32
     - 21.38
     - 37.70
     - 40.42
   * - 4
     - D2, D3
     - D2 port 1 67, D3 port 0 26, lane 2 24, clock 3, total 120
     - 48.02
     - 32.64
     - 21.38
     - 54.02
     - 56.74
   * - 5
     - D3, core edge
     - D3 port 1 67, lane 3 24, clock 3, total 94
     - 37.62
     - 32.64
     - 11.38
     - 44.02
     - 46.74
   * - all
     -
     -
     -
     -
     -
     - 289.62
     - 308.18

.. list-table:: East stack, C0 and C1 in R180, S2, C2 and C3 in MY
   :header-rows: 1
   :widths: 7 13 32 10 10 10 9 9

   * - gap
     - between
     - nets
     - tracks, um
     - rows, um
     - halos and cut, um
     - need, um
     - placed, um
   * - 0
     - core edge, C0
     - C0 port 1 67, lane 0 25, clock 3, total 95
     - 38.02
     - 35.36
     - 10.00
     - 45.36
     - 45.36
   * - 1
     - C0, C1
     - C0 port 0 32, C1 port 1 67, lane 1 25, clock 3, total 127
     - 50.82
     - 35.36
     - 21.38
     - 56.74
     - 56.74
   * - 2
     - C1, S2
     - C1 port 0 32, S2 port 0 114, clock 3, total 149
     - 59.62
     - 16.32
     - 21.38
     - 59.62
     - 62.18
   * - 3
     - S2, C2
     - S2 port 1 35, C2 port 0 32, clock 3, total 70
     - 28.01
     - 16.32
     - 21.38
     - 37.70
     - 37.70
   * - 4
     - C2, C3
     - C2 port 1 67, C3 port 0 32, lane 2 25, clock 3, ECO 25, total 152
     - 59.32
     - 35.36
     - 21.38
     - 59.32
     - 59.46
   * - 5
     - C3, core edge
     - C3 port 1 67, lane 3 25, clock 3, ECO 25, total 120
     - 46.52
     - 35.36
     - 11.38
     - 46.74
     - 46.74
   * - all
     -
     -
     -
     -
     -
     - 305.48
     - 308.18

The tracks column gives the base's nets on 85% of the gap's tracks and the
ECO's reserve on whole tracks. Each stack's flips are chosen among all 32
for the least total height, with fewer flips on a tie. Gap 2 of each stack
carries the port 0 edge of the S macro, whose data is read and written
there, and is set by its tracks. So is east gap 4, with the ECO's reserve.
Every other gap is set by its rows.

With its macros the east stack needs 2,390.88 um, 879 rows, and sets the
core height. The west stack needs 2,374.56 um and shares its 16.32 um of
spare, six rows, out among its gaps, one row each. The placed heights
exceed the needs by these spare rows and by the snap of each macro's lower
halo edge to a row boundary.

An S strip runs below S0 or above S3. It holds the nets of the macro's port
1 data edge, 19, and the outputs of its 16 capture registers. It also holds
the nets between the two legs of its side (31 in the south and 5 in the
north, counted on the placement of route-21, with one S macro in each centre
row) and its clock branch, 69 nets in the south and 43 in the north. The
short edges of the macro face the legs, so none of its control pins is
counted to the strip. The capture registers stand within 150 um of their
``dout1`` pins, and the strip's nets reach the core region through the
legs. A strip takes the larger of its nets on 85% of its tracks at 2.94 per
um and its halo with 16 um of capture rows, the rows snapped to whole rows.
The south strip needs 29.04 um for its tracks and the north strip 26.32 um
for its rows. The south strip is then raised to 33.42 um, so that S0's
north edge, which holds its port 0 pins, stands on a line of the 6.9 um
global route cells. The macro's met4 obstruction starts 0.62 um inside that
edge, and a row of cells that holds a sliver of it has no vertical capacity
over the macro, so S0's ``dout0`` nets overflowed with the edge 2.52 um or
0.8 um above a line. Their height comes out of the core
region's, so the strips' nets move logic into the core region, whose
density the floorplan check holds.

The vertical strip between a stack and the die edge is the macros' 10 um
halo alone, 10.12 um wide after the snap of the macros to the site grid,
and has no rows. It carries the 10 port 0 control nets of each macro from
the die-facing edge to the gap of its port 0 data edge on about 24
north-south tracks, and at any cut it holds the nets of one macro only.

The legs are core rows between a stack's halo and the halo of S0 or S3, and
each takes its nets from the die edge to the core region on 2.39
north-south tracks per um. A leg carries the nets of its stack's die-edge
gap, half of the nets of its strip, the nets of the S macro's end that
faces it and the pins that enter through it (Pins). The north-east leg also
keeps the ECO's reserve for the 25 moved wires of lane 2, which come from
east gap 4. On 85% of the tracks these give:

.. list-table::
   :header-rows: 1
   :widths: 12 64 12 12

   * - leg
     - nets
     - total
     - width, um
   * - south-west
     - west gap 0 94, south strip 34.5, S0 port 0 control 10, south pins 21
     - 159.5
     - 78.51
   * - south-east
     - east gap 0 95, south strip 34.5, S0 port 1 control 6, south pins 22
     - 157.5
     - 77.53
   * - north-west
     - west gap 5 94, north strip 21.5, S3 port 0 control 10
     - 125.5
     - 61.78
   * - north-east
     - east gap 5 120, north strip 21.5, S3 port 1 control 6, ECO reserve 25
     - 172.5
     - 84.91

S0 and S3 stand centred, so the north-east leg sets the width of all four.
With the margin of two sites and the snap of the macros to sites each leg
is 85.80 um between its halos.

The floorplan check holds each gap and each S strip to its derived height
and rows, each leg to the derived width, and the cells that global
placement puts in the core region to 60% of its rows. Global route
overflow, read by layer and by region (core region, legs, gaps, strips and
over the macros), is the check on their tracks. On the global placement of
route-31 the check passes 107 verdicts and lists two misses, the ratio
(Outline) and the core region, which holds 61.9% of its rows (798,528 of
1,289,849 um2). The south legs hold 60.8% (south-west) and 63.0%
(south-east) of their rows, the north legs 11.6% and 8.7% under their
partial blockage, the gaps about 5% and the strips under 1%.
The gaps and the placer are planned with the adjustments above, while
global route and the repair after routing use 0.30, 0.20, 0.05 and 0.05 on
met1 to met4. At the planning figures global route ran short of east-west
tracks in one column of the core region and sent about 90 nets round the
ring at up to 21 times their half-perimeter, which cost up to 4 ns of
setup after routing (run route-24).

Pins
~~~~

Lane pins stand on met3 at 1.36 um, two met3 tracks, so that two pins fall
on each 2.72 um row beside the registers they feed or are fed by. A lane's
24 or 25 pins take 31.28 or 32.64 um and are centred on the space of its
gap between the halos, or between a halo and the core edge, and snapped to
the met3 tracks. The rows of a gap above a macro start at the row boundary
above the cut row.

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - lane
     - gap
     - space, y in um
     - pins, y in um
   * - ingress 0
     - west 0
     - 5.44 to 40.80
     - 7.82 to 39.10
   * - ingress 1
     - west 1
     - 477.34 to 514.08
     - 479.74 to 511.02
   * - ingress 2
     - west 4
     - 1,886.30 to 1,923.04
     - 1,888.70 to 1,919.98
   * - ingress 3
     - west 5
     - 2,359.58 to 2,396.32
     - 2,361.98 to 2,393.26
   * - egress 0
     - east 0
     - 5.44 to 40.80
     - 7.14 to 39.78
   * - egress 1
     - east 1
     - 477.34 to 514.08
     - 479.06 to 511.70
   * - egress 2
     - east 4
     - 1,883.58 to 1,923.04
     - 1,886.66 to 1,919.30
   * - egress 3
     - east 5
     - 2,359.58 to 2,396.32
     - 2,361.30 to 2,393.94

The 44 south pins stand on met2 at 1.38 um, three met2 tracks, in two groups
of 21 and 22 that take 27.60 and 28.98 um. Each group is centred on the rows
of a south leg, and the registers at its pins stand in the leg's rows.

.. list-table::
   :header-rows: 1
   :widths: 24 30 23 23

   * - leg
     - pins
     - rows, x in um
     - pins, x in um
   * - south-west
     - ``rst_n``, scan, ``fr_frame``, ``fr_mframe``
     - 708.74 to 794.54
     - 738.07 to 765.67
   * - south-east
     - configuration, ``mclk``, ``mrst_n``
     - 1,497.64 to 1,583.44
     - 1,526.05 to 1,555.03
   * - none (middle of S0)
     - ``clk``
     -
     - 1,146.09

The ECO revision puts the 50 pins of egress lanes 2 and 3 on the north edge
in one row on met2 at 0.92 um, two met2 tracks, centred on the rows of the
north-east leg (1,497.64 to 1,583.44 um). They take 45.08 um. The base
revision places no pin on the north edge, so these tracks stay free, and
the 25 moved wires of each lane are counted in gaps 4 and 5 of the east
stack and in the north-east leg (Gaps and strips). The floorplan check
holds the north-east leg wide enough for this row with a pitch to spare at
each end, 46.92 um, and the base revision's north edge free of pins.

Power grid
~~~~~~~~~~

The limit is a static drop of 3% of the supply on each rail, with 4 mW for
each SRAM, at the slow corner (48 mV at 1.60 V and 100 C), where sign-off
measures it. A third of it is kept as margin, so that the drop stays within
the limit with the block's power half as large again as the workload run
gives: the grid is sized for at most 2.0% (32 mV) on each rail at the
present power. VDD and VSS have the same straps and ties, so one derivation
serves both.

A cell's current runs along its met1 rail to the nearest tie, up the via
stack into a met4 strap, along the strap to a met5 strap and along that to
the die edge. The met4 pitch sets only the first part, from the cell to the
met5 strap. The rest was measured on the band's grid of signoff-08, whose
ties stood 27.14 um apart, so that the first part there was under 0.5 mV:
the worst band cell saw 8.9 mV on VSS and 8.5 mV on VDD at 1.80 V. The ring
keeps the met5 step of each rail, the strap widths and the ties, so that
figure is taken for the ring as well, and at 1.60 V the same logic draws
less current. That leaves 23.1 mV for the path from a cell to its met5
strap. With ties P apart on a rail that carries a current i per um, the
worst point lies midway between two ties, and its drop is

   dV = i x P x (r x P / 8 + R_t)

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - term
     - value
     - source
   * - r
     - 0.260 ohm/um
     - met1 rail 0.48 um wide at 0.125 ohm per square
   * - R_t
     - 7.2 ohm
     - the tie's via stack, 5.7 ohm (two cuts each of via, via2 and via3 at
       4.5, 3.41 and 3.41 ohm), and 1.5 ohm for the met4 strap between two
       met5 crossings 27.2 um apart, fed by five rails, with its via4 cut
       (0.38 ohm)
   * - i
     - 2.53 uA/um
     - the densest 50 um of any band rail in the workload of signoff-08 at
       1.80 V, each rail feeding the two rows beside it, taken as if every
       rail carried it along its whole length

A drop of 23.1 mV gives P = 430 um, and the core pitch is 430 um. On the
floorplan of route-31 the leg pairs stand 788.44 um apart, so one core pair
stands between them, at the middle of the core. It runs through both S
strips, below S0 and above S3, so neither strip needs a pair of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 26 40 18

   * - pair
     - VDD and VSS strap, x in um
     - runs through
     - step to the next, um
   * - west stack
     - 356.04, 357.88
     - the six gaps of the west stack
     - 394.68
   * - west legs
     - 750.72, 752.56
     - south-west leg, core region, north-west leg
     - 393.76
   * - core
     - 1,144.48, 1,146.32
     - south strip, core region, north strip
     - 394.68
   * - east legs
     - 1,539.16, 1,541.00
     - south-east leg, core region, north-east leg
     - 394.68
   * - east stack
     - 1,933.84, 1,935.68
     - the six gaps of the east stack
     -

The rows of a gap or a strip run on at the same height through the legs or
the core region, and the rows at the height of a gap or a strip cross the
whole core. A rail is therefore tied at most 394.68 um apart, for which the
bound gives 20.0 mV. The rows of a leg beside S0 or S3 end at the halos
about 43 um either side of the leg's pair. The rows of each gap end at the
die-side core edge about 351 um outside the stack's pair. Such a dead end
of length L drops as much as the middle of a span 2L long, and at 701 um
the bound gives 53.2 mV, more than twice what is left for it. The bound
takes the band's densest current along the whole rail. The gaps are blocked
but for 1% in global placement and hold mainly capture, address and lane
registers, and the dead end stays within 23.1 mV up to 1.10 uA/um, less
than half that current.

The strap width is the narrowest on which the grid generator fits a via4
cut with met5's enclosure inside the crossing, 0.8 + 2 x 0.31 = 1.42 um.
Each strap is centred between two met4 tracks and takes two of them, and the
two straps of a pair stand two tracks apart (0.42 um spacing), so a pair
takes four met4 tracks. Each tie has two cuts across, so its met2 pads are
0.73 um wide and take two met2 tracks under each strap. The five pairs take
20 of the core's 2,479 met4 tracks, 0.8%. The stack pairs cross every gap
north-south, and the gap demand, which counts east-west tracks, does not
count their ties.

The grid is checked for connection (``check_power_grid``, every shape of
each net joined) in the flow's checks, and for the vias on the supply bars
in the power sources hook. On the floorplan of route-31 that hook found
every one of the 48 supply bars with a via4 array at half or more of the
straps of its net across the macro, and wrote 176 feed points on each of
VDD and VSS, the two ends of 88 met5 straps of each net. Sign-off's own
check reads the routed database at the slow corner: 0.490% on VDD and
0.463% on VSS on route-32's final database (run signoff-12).

Signaling update queue
~~~~~~~~~~~~~~~~~~~~~~

The queue of one engine must hold every update that arrives while port 0 is
taken by users of higher priority. The bounds, for one S macro, are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - source
     - bound
   * - ingress updates
     - a framer presents at most one byte in any 8 cycles, and every byte
       can be an update (all tributaries in a signaling frame, or at
       ``mfp`` 31), so at most ceil(L/8) updates in L cycles
   * - hold updates
     - one for each request of the egress lane at ``mfp`` 5 or at a
       multiframe start, which for a destination without alignment is every
       request. A mapper strobes at most once in any 4 cycles, and two
       requests of one lane can issue in adjacent cycles after a wait, so at
       most ceil(L/4) + 1 in L cycles, and at most 1,024 in a frame
   * - second egress reads
     - at most one a cycle, and at most 128 in any 9,720 cycles, all on one
       macro in the worst case. The arbiter issues one request a cycle in
       round robin, so while the macro's own egress lane strobes at the
       4-cycle limit the other three take at most three port 0 cycles in
       four, 128 reads in 171 cycles. Four lanes of TS16 strobes take port
       0 for 128 consecutive cycles, but the own lane then sends no hold
       updates.
   * - configuration reads
     - one outstanding. Between two commands the receiver takes at least 11
       ``mclk`` cycles (the hand-over of a response, a five-byte packet and
       the cycle that ends it, the judgment, and the request and its
       synchronized acknowledge), 220 ns, so at most one read in any 17
       cycles
   * - initialization sweep
     - 512 cycles, updates discarded

An update costs two port 0 cycles, its read and its write. With the queue
empty the arrivals at the highest rates, 0.375 updates a cycle, take 75% of
the port and configuration reads 6%, so outside a run of second reads the
queue holds at most three updates, and an update is written within 12
cycles of entering the engine. While a backlog is served the engine reads
two updates in successive cycles and writes them three cycles later, so each
costs 2.5 cycles, and the highest rates then take 94% of the port.

The worst case is the run of 171 cycles in which port 0 is free one cycle in
four. An update then needs two free cycles, one for its read and the next
for its write, and each configuration read takes one. Up to 44 hold updates
and 22 ingress updates arrive, 66 in all, and the engine serves at least
(43 - 11) / 2 = 16 of them, so the queue grows by at most 50 and, with three
from before, needs 53 entries. It has 56, a register for the oldest and 55
behind it. A full queue that receives an update is an assertion failure.
The update at the back then waits about 53 x 2.5 cycles, with the pipeline
and the configuration reads about 150 cycles, within the 256 of Interface,
Ingress.

After the run the port serves the arrivals with less than 1% to spare while
the egress lane strobes at the 4-cycle limit, so the backlog, and a wait of
up to about 150 cycles, can last until the strobes slow down. A lane strobes
each timeslot once a frame, so the limit holds for at most 2,048 strobes
(8,192 cycles across two frames), after which the queue drains in a few
hundred cycles. Within 9,720 cycles of the run the 24-cycle bound of
Interface, Ingress holds again. If updates were queued during the sweep,
512 cycles of arrivals would add 512/8 + 512/4 = 192 entries, which is why
they are discarded.

Reset length
~~~~~~~~~~~~

A reset must last long enough to pass both synchronizers and to let one full
four-phase handshake of ``tsi_cfg_cdc`` unwind, so that neither half leaves
reset with a transfer of the other still in flight. A two-stage synchronizer
takes up to three periods of its clock, one to the first sampling edge and
two stages. Each of the four transitions of the handshake crosses such a
synchronizer and is counted in the slower clock.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - term
     - periods
     - ns
   * - synchronizer into ``clk``
     - 3 x 12.86
     - 38.58
   * - synchronizer into ``mclk``
     - 3 x 20
     - 60.00
   * - handshake, four transitions in ``mclk``
     - 4 x 3 x 20
     - 240.00
   * - total
     -
     - 338.58

The minimum length of each reset is therefore 340 ns (17 ``mclk`` periods,
26.4 ``clk`` periods), as Interface, Resets states. Reset tests use this
length.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - figure
     - value
     - from
   * - strobe to byte, no request waiting
     - 6 cycles
     - edges n+1 to n+6 of the pipeline table
   * - strobe to byte, worst contention
     - 9 cycles
     - three other lanes served first, one cycle each
   * - channels served in a frame
     - 4,096 of 9,720 cycles
     - one request issued a cycle, 42% of the issue slots used
   * - frame length
     - 9,720 cycles
     - 77.76 MHz x 125 us

Four lanes strobing at the 4-cycle minimum offer one request a cycle, which
is the issue rate, so no lane waits for more than one round. The workload
run reports the figures as ``FIGURE channels_per_frame`` and ``FIGURE
strobe_latency_cycles``, and its results are recorded in runs/.

Profiles
~~~~~~~~

A profile holds nine 16-entry tables of 4 bits, one for each pair of source
and destination codes among SF, ESF and CAS, and a 4-bit conditioning code
for each of the three destination codes.

   9 x 16 x 4 + 3 x 4 = 588 flip-flops a profile, 4,704 for 8 profiles

The accepted range of 8 to 24 profiles gives 4,704 to 14,112 flip-flops. Each
profile also adds its share of the egress lookup multiplexer. The number
built is 8, the smallest of the range and so the one nearest the cell
estimate of 38,000: the restructured netlist has 56,101 cells at 8 profiles
(run synth-03), of which the profiles are 13,135. The outline follows from
the cell area at any count (Outline), so the count is not chosen to fill it.

The egress lookup is the only multiplexer over the profile bits. Its
select, a profile number and a destination code, is registered in
``tsi_profiles`` at edge n+3 from the tributary table's entry for the issued
request. At edge n+4 the lookup registers the three tables that the select
picks and all three conditioning codes of that profile, of which the egress
takes the code of its destination type. The select therefore starts at
flip-flops, and no path runs from the stage-1 fields into the profile
multiplexer.

A register read of a profile is a request held in ``tsi_cfg_core`` until
``tsi_profiles`` acknowledges it, as a CM read is. The read takes the lookup
in place of the issued request only when ``tsi_egress_pipe`` reports from
the issued request's registered fields that the request uses no profile
data (``lookup_free``): no request is issued, or its ``mfp`` is none of 5,
11, 17 and 23 and it is not a CAS timeslot 16 with ``mfp`` 1 to 15. The
destination type is read from the tributary table only at edge n+3, so every
request in a robbed-bit frame counts as busy, whatever its type. The
connection entry is not read yet either, so a timeslot 16 byte whose
channels have signaling disabled still counts as busy, because it carries
the destination profile's conditioning code.

When the read takes the lookup, the select registers the profile from the
read address and the destination code from the word's table (word 4n + q
with n = 3 x source code + destination code). One cycle later the lookup
registers hold the requested word among the 12 words of that destination
code, and ``COND`` among the 12 conditioning bits. In the cycle after that
the word is selected from those registers and registered in ``prof_rdata``
together with the acknowledge, and the response is registered one cycle
later.

The registers filled by a read are used only by the request that was issued
when the read took the lookup, because every request registers its table
and conditioning code at edge n+5, one cycle after its own lookup. That
request was found free from its ``mfp`` and timeslot 16 flag, which decide,
with its type, whether its byte uses the table or the code. It discards what
the read left there, and every other request finds its own lookup.

A frame has at most 4,096 strobes, so at least 9,720 - 4,096 = 5,624 of its
cycles are free. A run of busy cycles is fed by the strobes of an interval
only a few cycles longer than the run. That interval cannot contain a whole
frame, which adds 9,720 cycles but at most 4,096 requests, so it lies within
two adjacent frames and the run is at most 8,192 cycles long. A profile read
therefore waits at most 8,192 cycles for the lookup, takes two more cycles
for the lookup and the word selection, and is answered within one frame. The
testbench asserts this bound on every profile read, and its profiles run
reads profiles back to back while the four lanes keep the lookup busy.

SRAM read timing
~~~~~~~~~~~~~~~~

The macro drives ``dout`` after the falling edge at its clock pin, and the
capture register samples at the next rising edge, so the path has half a
period. The figures of the macro come from its only Liberty view, typical
process at 1.8 V and 25 C, with the 10% derate of the constraints, so the
margin below is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - term
     - ns
   * - half period
     - 6.43
   * - setup uncertainty
     - -0.40
   * - skew allowed between macro pin and capture register
     - -0.60
   * - falling edge to ``dout`` at 27.6 fF, 0.529 ns typical, derated
     - -0.58
   * - left for the wire, capture setup and OCV
     - 4.85

The margin depends on the macro's access time at the slow corner, which no
view gives, on the skew between each macro clock pin and its capture
registers, on the duty cycle at the macro pin, since the falling edge starts
the path, and on the length of the ``dout`` wire. The timing after placement
and after the clock tree is recorded in runs/.

Known limitations
-----------------

The debounce tells a channel's multiframes apart by one parity bit, which
cannot tell a multiframe from the one two later, and an ESF run keeps no
parity at all. A framer that skips three or more successive signaling bytes
of one channel can therefore have a multiframe compared across the gap, or
mixed with another in a run or the candidate, and the state can then
take a code carried whole in one complete multiframe only. The parity itself
can be one multiframe off where a tributary presents no byte for a whole
half multiframe, and a gap of one or two SF bytes across that place can then
pass too. Interface, Ingress lists the gap lengths that pass.

A destination without multiframe alignment sends a hold update with every
strobe, so at the strobe limit the hold updates of one egress lane take half
of its S macro's port 0. After a run of second reads on that macro the
queue then drains only when the strobes slow down, and the lane's signaling
updates can wait up to about 150 cycles for most of a frame (Signaling
update queue).

The core is taller than it is wide, where the specification asks for an
outline of about 1.3:1 wider east-west, because the six gaps of each
five-macro stack set its height (Sizes and margins, Outline).
