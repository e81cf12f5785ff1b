Interface
=========

The tsi block is a 4,096-channel DS0 time-slot interchange. It takes four
ingress lanes from the framers and serves four egress lanes to the mappers on
the core clock ``clk`` (77.76 MHz), and it is configured over a byte stream on
the management clock ``mclk`` (50 MHz, asynchronous to ``clk``). This document
gives what is seen at the ports and through the configuration registers, in
enough detail to verify the block from it.

Ports
-----

All ports are synchronous to the clock named in the table, except the two
resets. Every input is sampled at the rising edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 12.86 ns
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``mclk``
     - in
     -
     - management clock, 20 ns
   * - ``mrst_n``
     - in
     - async
     - management reset, active low
   * - ``ig<k>_valid``
     - in
     - clk
     - ingress lane k (0 to 3) presents a byte
   * - ``ig<k>_data[7:0]``
     - in
     - clk
     - the byte, as received from the line
   * - ``ig<k>_ts[9:0]``
     - in
     - clk
     - its timeslot within the lane
   * - ``ig<k>_mfp[4:0]``
     - in
     - clk
     - frame number within the tributary's multiframe, 31 for no alignment
   * - ``eg<k>_strobe``
     - in
     - clk
     - mapper of egress lane k requests a byte
   * - ``eg<k>_ts[9:0]``
     - in
     - clk
     - timeslot requested
   * - ``eg<k>_mfp[4:0]``
     - in
     - clk
     - frame number within the destination tributary's multiframe, 31 for none
   * - ``eg<k>_data[7:0]``
     - out
     - clk
     - the byte for the request, valid with ``eg<k>_valid``
   * - ``eg<k>_valid``
     - out
     - clk
     - one cycle for each accepted strobe
   * - ``fr_frame``
     - in
     - clk
     - first cycle of a 125 us frame
   * - ``fr_mframe``
     - in
     - clk
     - with ``fr_frame``, marks a connection-change boundary
   * - ``cfg_in_data[7:0]``
     - in
     - mclk
     - command stream byte
   * - ``cfg_in_valid``
     - in
     - mclk
     - command byte offered
   * - ``cfg_in_ready``
     - out
     - mclk
     - command byte accepted when high with ``cfg_in_valid``
   * - ``cfg_out_data[7:0]``
     - out
     - mclk
     - response stream byte
   * - ``cfg_out_valid``
     - out
     - mclk
     - response byte offered
   * - ``cfg_out_ready``
     - in
     - mclk
     - response byte taken when high with ``cfg_out_valid``
   * - ``scan_en``
     - in
     -
     - scan shift enable; 0 in functional operation
   * - ``scan_mode``
     - in
     -
     - test mode; 0 in functional operation
   * - ``scan_in[7:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     -
     - scan chain outputs

Channels and tributaries
------------------------

A channel is ``{lane[1:0], ts[9:0]}``, a 12-bit number. Each lane is in DS1
or E1 mode (register ``LANE_MODE``).

.. list-table::
   :header-rows: 1

   * - lane mode
     - tributaries
     - tributary of timeslot ts
     - channel within it
   * - DS1
     - 42 of 24 timeslots (ts 0 to 1,007)
     - ts / 24
     - ts mod 24
   * - E1
     - 32 of 32 timeslots
     - ts[9:5]
     - ts[4:0]

Timeslots 1,008 to 1,023 of a DS1 lane belong to no tributary. They are
switched like any other channel and carry no signaling.

Each tributary has a signaling type and a translation profile (register
``TRIB``). The type is honoured only where the lane mode allows it. Any other
combination acts as ``none``.

.. list-table::
   :header-rows: 1

   * - type
     - code
     - lane mode
     - multiframe
     - signaling frames (``mfp``)
   * - none
     - 0
     - either
     -
     -
   * - SF
     - 1
     - DS1
     - 12 frames
     - A in 5, B in 11
   * - ESF
     - 2
     - DS1
     - 24 frames
     - A in 5, B in 11, C in 17, D in 23
   * - CAS
     - 3
     - E1
     - 16 frames
     - timeslot 16 of frames 1 to 15

``mfp`` counts from 0, so the frame that the standards number 6 is ``mfp`` 5.
Any ``mfp`` of 31 means that the framer or mapper has no multiframe alignment
for that tributary. Other values beyond the multiframe length are treated as
31.

Frames and pages
----------------

``fr_frame`` is high for one cycle every 9,720 cycles. That cycle is the first
cycle of a new frame for ingress bytes and egress strobes alike. A byte that
ingress lane k presents in frame f is delivered, for every request of its
channel, to strobes presented in frame f+1. The switch delay is therefore one
frame, whatever the position of the byte and the strobe within their frames.
A strobe for a channel whose byte did not arrive in the previous frame gets
the byte that was last stored for that channel in the same page, two frames
earlier or more.

``fr_mframe`` is read only in a cycle with ``fr_frame`` high. The two together
mark a connection-change boundary. Boundaries at least 24 frames apart let
every change wait for its destination's multiframe start. Closer boundaries
are accepted, and a change can then apply at a boundary in the middle of its
destination's multiframe.

Ingress
-------

A framer presents a byte with ``ig<k>_valid`` high for one cycle, at most once
in any 8 cycles on each lane. The byte is stored unchanged in the data buffer.
Robbed bits are not cleared from it. A timeslot presented more than once in
a frame is stored each time, strobes get the last byte, and each is a
signaling update.

Signaling is taken from the byte stream of each tributary of type SF, ESF or
CAS, debounced, and kept for each source channel. ``SIG_READ`` returns the
channel's signaling byte.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [3:0]
     - debounced ABCD (A is bit 3); a code taken on an SF tributary has C
       and D zero
   * - [4]
     - freeze
   * - [7:5]
     - zero

A tributary's signaling frames carry one code in each multiframe.

- SF (12 frames): A in ``mfp`` 5 and B in 11. ESF (24 frames): A in 5, B in
  11, C in 17 and D in 23. The least significant bit of the channel's byte in
  that frame is the bit.
- CAS: the byte of timeslot 16 in frame ``mfp`` = m (1 to 15) carries ABCD of
  timeslot m in its upper nibble and of timeslot m+16 in its lower nibble.
  Frame 0 carries the multiframe alignment word and is not read.

With every frame presented, the debounced state takes a code v in the frame
that completes a multiframe with v (B of SF, D of ESF, the timeslot 16 byte of
CAS) when the multiframe before it was complete and carried v too. Otherwise
the state is held. A code carried in one multiframe only, or a mix of two
multiframes, therefore never reaches the state, and all bits of a change are
taken together. After ``rst_n`` the state is 0000 and no multiframe has
completed, so the first complete multiframe can only be compared with the
next.

The exact rules follow. Every robbed bit and every CAS nibble carries its
tributary's multiframe parity, a bit that the lane keeps for each tributary.
It is 0 after ``rst_n``.

- SF and ESF: the parity toggles at a byte of the tributary in the first half
  of its multiframe (SF ``mfp`` 0 to 5, ESF 0 to 11) when the tributary's
  previous byte was in the second half (SF 6 to 11, ESF 12 to 23). Every byte
  of the tributary that arrives while its type is SF or ESF counts, in a
  signaling frame or not, and a byte with ``mfp`` 31 is in neither half. A
  robbed bit carries the parity as its own byte leaves it. Because halves are
  compared, a deleted frame 0 (a controlled slip) still toggles the parity.
- CAS: the parity toggles at the first timeslot 16 byte with ``mfp`` 0 that
  follows a timeslot 16 byte with another ``mfp``, so a repeated alignment
  byte does not toggle it again.

Each channel keeps a candidate, the code of its latest multiframe, in which
every bit or nibble replaces its own position as it arrives. A run is a
multiframe being received in order from A, and an SF run keeps the parity of
its A. The channel is ready when its candidate is the code of a completed
run. A ready channel with no run open keeps the parity of the bit that
completed the run, the recorded parity. A run matches while each of its bits
equals the candidate's bit that it replaces, and only if its A came on a
ready channel with no run open and with a parity other than the recorded
one. A robbed bit at position P with parity q is handled by the first row
that applies.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - bit
     - condition
     - effect
   * - copy
     - either a run is open, P is the position before the one that the
       run expects and, for SF, q is the run's parity, or the channel is
       ready with no run open, P is the last position (B of SF, D of ESF)
       and q is the recorded parity
     - replaces the candidate's bit, and a differing bit ends the match of
       an open run. Nothing else is changed, so a differing copy of the bit
       that completed a run does not undo a code taken there.
   * - A
     - any other A
     - starts a run, for SF with parity q. The run can match only if the
       channel was ready with no run open and q differs from the recorded
       parity, so an A in the middle of a run, or one with the parity of the
       completed run, starts a run that does not match.
   * - next
     - P is the position that the run expects, and for SF q is the run's
       parity
     - extends the run. The last position completes it: the state takes the
       candidate if the run matched, and the channel is ready with no run
       open and recorded parity q.
   * - other
     -
     - ends the run, and the channel is not ready.

An SF completion sets C and D of the candidate to zero, and the run matches
only if they were zero already.

The effect of a CAS nibble depends on the channel's last update.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - channel's last update
     - effect of a nibble
   * - a nibble with the other parity
     - the state takes the nibble if it equals the candidate, and the nibble
       becomes the candidate
   * - a nibble with the same parity
     - the nibble replaces the candidate, and the state is not changed
   * - none since ``rst_n``, a freeze or a robbed bit
     - the nibble becomes the candidate

The rules take the bytes in the order in which they arrive, so they also give
the outcome when a framer skips bytes of a channel. A gap is a stretch of a
channel's signaling bytes that are missing between two that arrive, and its
length is counted in the order A, B, A for SF and A, B, C, D, A for ESF. A gap
after a bit that leaves the channel neither ready nor in a run is harmless,
because no run is open to extend and the next run cannot match. After any
other bit, the bit after a gap falls in the other row or starts a run that
cannot match, so the multiframe that lacks the bits is neither compared nor
taken as the candidate of a take, except for the gap lengths below. One parity
bit cannot tell a multiframe from the one two later, and an ESF run keeps no
parity, so these gaps pass unseen.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - bit before the gap
     - handled as no gap
     - next bit handled as a copy
   * - SF A or B
     - 4, 8, 12 and so on
     - 3, 7, 11 and so on
   * - ESF A, B or C
     - 4, 8, 12 and so on
     - 3, 7, 11 and so on
   * - ESF D
     - 8, 16, 24 and so on
     - 7, 15, 23 and so on

After such a gap a take can compare two multiframes that are not
successive, and a run or the candidate can mix the bits of two multiframes,
so the state can take a code carried whole in one complete multiframe only.
Examples are an SF channel that skips all of one multiframe and the A of the
next (a gap of 3 after B, so that the next B is a copy and the candidate
mixes two multiframes), and an ESF channel that skips B, C and D after an A
(the next A is a copy, and the multiframe that it starts is compared with
the last complete one before the gap). The parity counts a tributary's
multiframes exactly while the tributary presents a byte in each half of
every multiframe. For a gap across a stretch in which the tributary presents
no byte for a whole half multiframe, the parity can be one multiframe off,
and the gaps that pass unseen after an SF bit are then those of 1, 2, 5, 6
and so on, and after an ESF D those of 3, 4, 11, 12 and so on. After a missing
nibble or alignment byte the next nibble can have the parity of the last
one, and the take then waits a multiframe more.

A channel is frozen by its own byte with ``mfp`` 31 on a tributary of type
SF, ESF or CAS, and by its byte with ``mfp`` 0 or 31 on a tributary of type
none (or of a type that the lane mode does not honour). A frozen channel
reads freeze 1, keeps its state and candidate, and is not ready. Its next
robbed bit or nibble clears freeze and is handled by the rules above, so the
second complete multiframe after it is the first that can change the state.
Bytes of DS1 timeslots 1,008 to 1,023 make no signaling update.

An update is seen by ``SIG_READ``, by a CAS timeslot 16 strobe and by an
``mfp`` 5 strobe presented 24 cycles or more after its byte. The bound is 256
cycles instead when, in the 9,720 cycles before the byte, a timeslot 16
strobe of a CAS destination read two sources on the byte's lane that differ
in ``ts[9:5]`` or ``ts[3:0]``, both through entries with bit [14] set
(Specification, Signaling update queue). The robbed bits of a destination
follow at its next ``mfp`` 5 (Egress). Signaling updates that fall in the
initialization sweep after ``rst_n`` are discarded.

Egress
------

A mapper strobes a timeslot with ``eg<k>_strobe`` high for one cycle, at most
once in any 4 cycles on each lane, and strobes each timeslot at most once in
a frame. The four mappers together send at most 128 timeslot 16 strobes of
CAS tributaries in any 9,720 cycles, as a fixed per-frame schedule does. For every strobe accepted the block drives
exactly one byte on ``eg<k>_data`` with ``eg<k>_valid`` high for one cycle.
A strobe in cycle n gives its byte in cycle n+6 when no request of another
lane is waiting or arrives in the same cycle. With several lanes strobing in one cycle, the lanes are served in
round-robin order and the last byte is on its lane in cycle n+9. A request
that arrives while others wait can be served first (youngest first, round
robin among requests of one age). Each waits at most one cycle for each
other lane. Bytes of one lane leave in the order of their strobes.

The destination channel of a strobe is ``{k, eg<k>_ts}``. Its connection entry
gives the byte.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [11:0]
     - source channel
   * - [13:12]
     - law conversion: 0 transparent, 1 mu-law to A-law, 2 A-law to mu-law,
       3 transparent
   * - [14]
     - signaling reinsertion enable
   * - [15]
     - idle: the byte is bits [7:0] of the entry, and the source is not read

The byte is formed in this order:

1. Idle entry: the idle byte. Otherwise the source channel's byte from the
   previous frame, converted by the law field. The conversions are the code
   conversion tables of ITU-T G.711, Tables 3 and 4, on the characters as
   transmitted.
2. Reinsertion, when the destination tributary is SF or ESF and ``mfp`` is
   one of its signaling frames. The code sent in a multiframe is translated
   once, at ``mfp`` 5. With bit [14] set, the least significant bit is
   replaced by A of the translated code, and B, C and D of that code are held
   for the destination. At ``mfp`` 11, 17 and 23 the least significant bit is
   replaced by the held B, C or D, whatever bits [15:14] of the entry are by
   then. Where the destination holds no code, it is replaced by that bit of
   the destination profile's conditioning code for its type when bit [14] is
   set, and not replaced when it is clear.
3. Timeslot 16 of a CAS destination tributary is composed and not switched.
   With ``mfp`` 0 it is the alignment byte 0x0B. With ``mfp`` m from 1 to 15
   its upper nibble is the translated code of timeslot m of the same
   tributary and its lower nibble that of timeslot m+16. A nibble whose
   channel has bit [14] clear is the destination profile's conditioning code
   for CAS. With ``mfp`` of 16 or more the byte is 0xFF.

The translated code for a destination channel is looked up in the destination
tributary's profile, in the table for the pair of source type and destination
type, at the source channel's debounced ABCD as the ``mfp`` 5 strobe or the
timeslot 16 strobe reads it. The source type is the type of
the tributary of the source channel. An idle entry, or a source whose type is
none, gives the profile's conditioning code for the destination type instead.

A destination's held code is cleared by its strobe with ``mfp`` 0 or 31,
whatever the destination's type, by its strobe with ``mfp`` 5 on an SF or ESF
tributary when bit [14] is clear or the strobe falls in the idle output after
``rst_n``, and by the initialization sweep. A code held or cleared by a strobe
is used by the destination's strobes presented 24 cycles after it or later.
The bound is 256 cycles when a timeslot 16 strobe has read two sources on the
destination's lane in the 9,720 cycles before, as for ingress updates
(Ingress). An earlier strobe of the destination, as when a mapper skips
frames, may get the code held before. A destination without an ``mfp`` 5
strobe in a multiframe keeps the code held before, or none after a strobe with
``mfp`` 0.

After ``rst_n`` every strobe gets the idle code 0xFF until the second
``fr_frame`` after the end of the initialization sweep. Strobes in that
marker's cycle and later get switched bytes.

Connection changes
------------------

Connection entries live in the connection memory. They are written only
through the pending table, which holds up to 64 changes.

1. ``CONNECT`` puts a change into the table as staged. A staged change to the
   same destination is replaced. Otherwise a free entry is taken, and with
   none free the command waits, with ``cfg_in_ready`` low, until one drains.
2. At each boundary every staged change becomes armed, except one whose
   destination still has an armed or applied change in the table. That one
   stays staged until the next boundary.
3. An armed change applies at its destination's first strobe with ``mfp`` 0
   or 31. That strobe and every later one use the new entry.
4. At the next boundary, an armed change that has not applied yet applies
   there, before the staged changes are armed.
5. An applied change is then written into the connection memory, at most
   100 cycles after it applied, and its table entry is freed.

A change is never lost, never applies in the middle of its destination's
multiframe unless the destination lost alignment, and changes to one
destination apply in the order of their commands.

The response to a ``CONNECT`` is sent once the change is in the table. The
table is searched in one ``clk`` cycle and the change is written in the
next, so while an entry is free a ``CONNECT`` is answered 2 ``clk`` cycles
later than a ``TRIB`` read. A change that replaces a staged one is answered
at the same time, or 4 cycles later than a ``TRIB`` read when a boundary
arms the staged change during the search and an entry is free. With none
free it waits for one as a new change does. With no entry free, the change
is written at most 2 cycles after an entry is freed.

A timeslot 16 strobe of a CAS destination uses the applied entries of
timeslots m and m+16. It does not apply a change. A destination without a
signaling multiframe (type none, or DS1 timeslots 1,008 to 1,023) is
strobed with ``mfp`` 31, so a change to it applies at its first strobe after
the boundary. Strobes during the idle output after ``rst_n`` apply changes
like any other strobe.

Simultaneous requests
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - ingress byte and egress strobe of the same channel in one cycle
     - the strobe reads the previous frame's byte; the new byte is read in
       the next frame
   * - bytes and strobes in the cycle of ``fr_frame`` and the cycles around it
     - the marker cycle belongs to the new frame for both; no byte of the new
       frame is seen by a strobe of the old one
   * - drain of an applied change and an egress read of the same connection
     - the egress read gets the new entry, from the table or from the memory
   * - ``CM_READ`` of a word being drained or read by egress
     - the read-back returns the entry in memory before or after the drain;
       the order is free, and egress is unaffected
   * - signaling update and egress read of the same signaling word
     - egress gets the state before or after the update; the order is free
   * - signaling update and the second signaling read of a timeslot 16 strobe
     - as above, for each of the two channels
   * - held-code write of a destination and its robbed-bit strobe
     - the strobe gets the held code before or after the write; the order is
       free
   * - signaling update and held-code write of one channel
     - both take effect
   * - second ``CONNECT`` to a staged destination
     - the staged change is replaced
   * - second ``CONNECT`` to an armed or applied destination
     - a new staged change is added, armed at a boundary after the first
       change has been written
   * - ``CONNECT`` with the table full
     - waits with ``cfg_in_ready`` low
   * - ``CONNECT`` in flight at a boundary
     - the change enters the table before or after the boundary, and the
       order is free; entered before it, the change is armed there unless
       its destination has an armed or applied change
   * - configuration during either reset or the initialization sweep
     - ``cfg_in_ready`` is low; no byte is accepted
   * - register write and traffic using that register
     - traffic sees the old or the new value from the cycle of the write;
       the order is free
   * - ``REG_READ`` of a profile and strobes whose bytes use profile data
     - the strobes take the profile lookup and their bytes are not delayed;
       the read waits (Registers)

Resets
------

Both resets are asserted asynchronously and released through synchronizers.
Each must be held low for at least 340 ns (17 ``mclk`` cycles, 27 ``clk``
cycles), which the specification derives from the synchronizers and one full
handshake. A domain leaves reset at the second rising edge of its clock at which
its reset input is high, and its ports accept transfers from the next cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n``
     - Clears the pending table, lane modes and tributary table, and stops
       egress output. Ingress bytes, strobes and markers are ignored while it
       is low. After release the initialization sweep writes the idle entry
       0x80FF into both halves of every connection word and clears the
       signaling of every channel (state, freeze, candidate and held code)
       in 512 cycles. Strobes are served during the sweep,
       with idle bytes. A command in flight is aborted in both directions,
       and a response being sent is cut off. Profiles are not reset. The
       data buffer is not cleared and the page order restarts, so a channel
       without a byte since the reset can give one stored before it.
   * - ``mrst_n``
     - Clears the receiver, the transmitter and the error counters. A command
       that the core has taken is executed whole and its response is
       discarded, and the next command is taken by the core once it is done
       (up to a frame for a waiting ``CM_READ``, and until an entry is freed
       for a ``CONNECT`` to a full table). A command that the core has not
       taken is lost. Switching is not
       affected. The receiver starts at the next packet boundary.
   * - both
     - Both effects.

``cfg_in_ready`` is low while either domain is in reset and during the sweep.
It falls with ``mrst_n`` and at most 3 ``mclk`` cycles after ``rst_n``, since
``rst_n`` reaches the management domain through a synchronizer. Bytes taken
in those cycles belong to a packet that is discarded without a response, and
that may be counted as a length or CRC error.
No command is executed in part or twice.

Configuration stream
--------------------

A packet is a run of bytes on ``cfg_in_data`` with ``cfg_in_valid`` held high.
``cfg_in_ready`` may stall it. ``cfg_in_valid`` low for a cycle ends the
packet, so two packets are separated by at least one cycle with
``cfg_in_valid`` low. A packet is an opcode, its arguments and a CRC-16 (CCITT
polynomial 0x1021, initial value 0xFFFF, no reflection and no final inversion)
over the opcode and arguments, high byte first. Multi-byte fields are sent high
byte first.

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - arguments
     - response data
   * - 0x01
     - ``STATUS``
     -
     - bad-CRC count [15:8], length error count [7:0]
   * - 0x02
     - ``REG_WRITE``
     - address (2), data (2)
     - 0x0000
   * - 0x03
     - ``REG_READ``
     - address (2)
     - register value
   * - 0x04
     - ``CONNECT``
     - channel (2), entry (2)
     - 0x0000
   * - 0x05
     - ``CM_READ``
     - channel (2)
     - entry in the connection memory
   * - 0x06
     - ``SIG_READ``
     - channel (2)
     - signaling byte in [7:0]

After a packet ends the receiver judges it:

- Fewer than 3 bytes or more than 7: dropped, and the length error count is
  incremented.
- A CRC that does not match: dropped, and the bad-CRC count is incremented.
- Otherwise a response is sent. Its status is 0x01 for an unknown opcode, 0x02
  for a length that does not fit the opcode, 0x03 for an address or channel
  out of range (channel bits [15:12] not zero, or an unused register address),
  and 0x00 when the command was executed. The data of a response with a
  status other than 0x00 is 0x0000.

Both counts saturate at 255 and are cleared by ``mrst_n`` only. ``STATUS`` is
answered in the management domain and never waits for the core.

A response is six bytes with ``cfg_out_valid`` held high: ``0x80`` ORed with
the opcode, the status, the data (2) and the CRC-16 of the first four bytes.
``cfg_out_ready`` may stall it. At most one command is outstanding.
``cfg_in_ready`` is low from the end of a packet until its response has been
handed to the transmitter. After a dropped packet it is high again by the
fourth ``mclk`` edge after the first edge at which ``cfg_in_valid`` is seen
low.

Registers
---------

Registers are 16 bits wide, at 16-bit addresses. Reserved bits read 0 and are
ignored on write. A write to a read-only register is ignored and answered with
status 0x00. An address not listed is out of range.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - address
     - access
     - content
   * - 0x0000 ``ID``
     - R
     - 0x7510
   * - 0x0001 ``STATE``
     - R
     - [0] initialization sweep running; [1] idle output (after ``rst_n``,
       before the second marker); [14:8] pending table entries in use
   * - 0x0010 + k ``LANE_MODE``
     - RW
     - [0] 1 for E1, 0 for DS1; reset 0
   * - 0x0100 + 64k + t ``TRIB``
     - RW
     - tributary t (0 to 41) of lane k: [1:0] type, [8:4] profile; reset 0
   * - 0x1000 + 64p + 4n + q ``PROFILE``
     - RW
     - profile p, table n = 3 x source type + destination type (SF 0,
       ESF 1, CAS 2), entries 4q to 4q+3 in nibbles [3:0] to [15:12]
   * - 0x1000 + 64p + 36 ``COND``
     - RW
     - profile p's conditioning codes: [3:0] SF, [7:4] ESF, [11:8] CAS

Profile numbers run from 0 to P-1, where P is the number of profiles built
(8). A ``TRIB`` profile field of P or more is stored and acts as profile 0.
Profiles are not reset. Software writes every profile that a tributary with
reinsertion uses before it connects a channel with bit [14] set.

Register reads are answered in a fixed time for each register (``ID`` and
``STATE`` two ``clk`` cycles sooner than ``LANE_MODE`` and ``TRIB``), except
reads of ``PROFILE`` and ``COND``. Such a read shares the profile lookup of
the egress and waits for a cycle in which the egress request at the lookup
uses no profile data. That is a cycle with no request, or with one whose
``mfp`` is none of 5, 11, 17 and 23 (the signaling frames of SF and ESF,
counted for every tributary type) and which is not timeslot 16 of a CAS
tributary with ``mfp`` 1 to 15. Because a frame has at most 4,096 strobes, at
least 5,624 of its 9,720 cycles qualify, and the wait is at most 8,192 ``clk``
cycles (Specification, Profiles). The word is selected two ``clk`` cycles
after the read takes the lookup. The first byte of the response is therefore
offered within one frame (9,720 ``clk`` cycles) of the last byte of the
packet, provided ``cfg_out_ready`` has not held back an earlier response. With
no egress traffic the response comes two ``clk`` cycles later than that of a
``TRIB`` read.

A ``CM_READ`` also waits in the core, for a cycle in which no egress lane
holds a request, because it reads the connection memory on the port that
egress uses. Its wait is bounded as that of a profile read, so its response
is offered within one frame (9,720 ``clk`` cycles) of the last byte of the
packet under the same proviso.
