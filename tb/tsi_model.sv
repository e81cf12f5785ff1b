package tsi_model;

  localparam int PROFILES = 8;
  localparam int PENDING_ENTRIES = 64;
  localparam int SWEEP_CYCLES = 512;

  // the sweep end is only known to within a few cycles, so markers keep this far from it
  localparam int SWEEP_MARGIN = 32;

  // signaling updates pass a queue before they reach the memory, so egress and SIG_READ may
  // see the state from before an update for this many cycles, or for the longer time while
  // second reads of timeslot 16 strobes hold port 0 of the channel's S macro
  localparam int SIGNALING_WINDOW = 24;
  localparam int SIGNALING_WINDOW_TS16 = 256;

  // an applied change is taken to be written into the connection memory within this time
  localparam int DRAIN_WINDOW = 100;

  localparam int TYPE_NONE = 0;
  localparam int TYPE_SF = 1;
  localparam int TYPE_ESF = 2;
  localparam int TYPE_CAS = 3;

  localparam int STAGED = 0;
  localparam int ARMED = 1;
  localparam int APPLIED = 2;

  localparam int OUT_IDLE = 0;
  localparam int OUT_SWITCHED = 1;
  localparam int OUT_TS16_FIXED = 2;
  localparam int OUT_TS16 = 3;

  localparam int PACKET_LENGTH_ERROR = 0;
  localparam int PACKET_CRC_ERROR = 1;
  localparam int PACKET_RESPONSE = 2;

  localparam int OP_STATUS = 1;
  localparam int OP_REG_WRITE = 2;
  localparam int OP_REG_READ = 3;
  localparam int OP_CONNECT = 4;
  localparam int OP_CM_READ = 5;
  localparam int OP_SIG_READ = 6;

  localparam int REG_NONE = -1;
  localparam int REG_ID = 0;
  localparam int REG_STATE = 1;
  localparam int REG_LANE_MODE = 2;
  localparam int REG_TRIB = 3;
  localparam int REG_PROFILE = 4;
  localparam int REG_COND = 5;

  typedef logic [7:0] byte_queue[$];

  typedef struct {
    logic [15:0] value;
    logic [15:0] mask;
  } read_value_t;

  typedef read_value_t read_queue[$];

  typedef struct {
    int dest;
    logic [15:0] entry;
    int state;
    longint applied_at;
  } change_t;

  typedef struct {
    int lane;
    int ts;
    int mfp;
    longint cycle;
    int kind;
    logic [7:0] base;
    bit base_known;
    int position;
    int dst_type;
    int profile;
    logic [15:0] entry;
    logic [15:0] entry_low;
    bit contended;
    bit applied;
    bit other;
    logic [15:0] entry_other;
    logic [7:0] base_other;
    bit base_other_known;
  } strobe_t;

  // ITU-T Recommendation G.711, section 3.5, Table 3: A-law decoder output value number (1 to 128)
  // for each mu-law decoder output value number (0 to 127)
  localparam int MU_TO_A_NUMBER [128] = '{
    1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 8, 8,
    9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24,
    25, 27, 29, 31, 33, 34, 35, 36, 37, 38, 39, 40, 41, 42, 43, 44,
    46, 48, 49, 50, 51, 52, 53, 54, 55, 56, 57, 58, 59, 60, 61, 62,
    64, 65, 66, 67, 68, 69, 70, 71, 72, 73, 74, 75, 76, 77, 78, 79,
    81, 82, 83, 84, 85, 86, 87, 88, 89, 90, 91, 92, 93, 94, 95, 96,
    97, 98, 99, 100, 101, 102, 103, 104, 105, 106, 107, 108, 109, 110, 111, 112,
    113, 114, 115, 116, 117, 118, 119, 120, 121, 122, 123, 124, 125, 126, 127, 128
  };

  // same Recommendation, Table 4: mu-law decoder output value number for each A-law decoder
  // output value number, indexed by that number less one
  localparam int A_TO_MU_NUMBER [128] = '{
    1, 3, 5, 7, 9, 11, 13, 15, 16, 17, 18, 19, 20, 21, 22, 23,
    24, 25, 26, 27, 28, 29, 30, 31, 32, 32, 33, 33, 34, 34, 35, 35,
    36, 37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47, 48, 48, 49, 49,
    50, 51, 52, 53, 54, 55, 56, 57, 58, 59, 60, 61, 62, 63, 64, 64,
    65, 66, 67, 68, 69, 70, 71, 72, 73, 74, 75, 76, 77, 78, 79, 79,
    80, 81, 82, 83, 84, 85, 86, 87, 88, 89, 90, 91, 92, 93, 94, 95,
    96, 97, 98, 99, 100, 101, 102, 103, 104, 105, 106, 107, 108, 109, 110, 111,
    112, 113, 114, 115, 116, 117, 118, 119, 120, 121, 122, 123, 124, 125, 126, 127
  };

  // characters as transmitted: mu-law has every magnitude bit inverted, A-law the even bits,
  // and bit 7 is set for a positive value in both laws
  function automatic logic [7:0] mu_to_a(input logic [7:0] code);
    int number;
    int a_number;
    number = code[7] ? int'(code ^ 8'hFF) : int'(code ^ 8'h7F);
    a_number = MU_TO_A_NUMBER[number];
    return (code[7] ? 8'hD5 : 8'h55) ^ 8'(a_number - 1);
  endfunction

  function automatic logic [7:0] a_to_mu(input logic [7:0] code);
    int index;
    int mu_number;
    index = int'((code ^ 8'h55) & 8'h7F);
    mu_number = A_TO_MU_NUMBER[index];
    return (code[7] ? 8'hFF : 8'h7F) ^ 8'(mu_number);
  endfunction

  function automatic logic [7:0] convert(input logic [7:0] code, input logic [1:0] law);
    if (law == 2'd1)
      return mu_to_a(code);
    if (law == 2'd2)
      return a_to_mu(code);
    return code;
  endfunction

  // a conversion there and back through both tables changes only these value numbers, so a
  // typing error in either table shows up here
  function automatic bit g711_tables_consistent();
    int changed_mu[$];
    int changed_a[$];
    int expected_mu[$];
    int expected_a[$];
    expected_mu = '{0, 2, 4, 6, 8, 10, 12, 14};
    expected_a = '{26, 28, 30, 32, 45, 47, 63, 80};
    for (int number = 0; number < 128; number++) begin
      if (A_TO_MU_NUMBER[MU_TO_A_NUMBER[number] - 1] != number)
        changed_mu.push_back(number);
    end
    for (int number = 1; number <= 128; number++) begin
      if (MU_TO_A_NUMBER[A_TO_MU_NUMBER[number - 1]] != number)
        changed_a.push_back(number);
    end
    if (changed_mu.size() != expected_mu.size() || changed_a.size() != expected_a.size())
      return 0;
    foreach (changed_mu[i])
      if (changed_mu[i] != expected_mu[i])
        return 0;
    foreach (changed_a[i])
      if (changed_a[i] != expected_a[i])
        return 0;
    return 1;
  endfunction

  function automatic logic [15:0] crc16(input byte_queue bytes);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (bytes[i]) begin
      crc = crc ^ {bytes[i], 8'h00};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  function automatic byte_queue packet(input byte_queue payload);
    byte_queue bytes;
    logic [15:0] crc;
    bytes = payload;
    crc = crc16(payload);
    bytes.push_back(crc[15:8]);
    bytes.push_back(crc[7:0]);
    return bytes;
  endfunction

  function automatic int decode_address(input logic [15:0] address, output int first, output int second);
    int offset;
    first = 0;
    second = 0;
    if (address == 16'h0000)
      return REG_ID;
    if (address == 16'h0001)
      return REG_STATE;
    if (address >= 16'h0010 && address <= 16'h0013) begin
      first = int'(address) - 16'h10;
      return REG_LANE_MODE;
    end
    if (address >= 16'h0100 && address <= 16'h01FF) begin
      offset = int'(address) - 16'h100;
      first = offset / 64;
      second = offset % 64;
      return second < 42 ? REG_TRIB : REG_NONE;
    end
    if (address >= 16'h1000 && address < 16'h1000 + 64 * PROFILES) begin
      offset = int'(address) - 16'h1000;
      first = offset / 64;
      second = offset % 64;
      if (second < 36)
        return REG_PROFILE;
      if (second == 36)
        return REG_COND;
    end
    return REG_NONE;
  endfunction

  function automatic int multiframe_length(input int sig_type);
    case (sig_type)
      TYPE_SF: return 12;
      TYPE_ESF: return 24;
      TYPE_CAS: return 16;
      default: return 32;
    endcase
  endfunction

  function automatic int saturate(input int count);
    return count >= 255 ? 255 : count + 1;
  endfunction

  class tsi_ref;
    longint now;
    longint second_read_at [2];
    string complaint;
    int tally [string];

    // core domain
    bit core_up;
    bit idle_out;
    longint sweep_end;
    int markers_after_sweep;
    bit lane_e1 [4];
    logic [15:0] trib [4][42];
    logic [15:0] profile [PROFILES][37];
    bit profile_known [PROFILES][37];
    logic [7:0] page [2][4096];
    bit page_known [2][4096];
    int write_page;
    logic [15:0] cm [4096];
    logic [15:0] cm_previous [4096];
    longint cm_changed_at [4096];
    change_t changes[$];

    // Each source channel's debounced state is kept as the set of codes that the block may
    // hold (one bit for each code), so that cases the Interface leaves open widen the set
    // instead of failing.
    logic [15:0] state_codes [4096];
    bit frozen [4096];
    bit freeze_unsure [4096];
    logic [15:0] state_codes_previous [4096];
    bit frozen_previous [4096];
    bit freeze_unsure_previous [4096];
    longint state_changed_at [4096];

    // debounce of each source channel, with ready for the CAS rules
    longint frames;
    bit ready [4096];
    bit candidate_known [4096];
    logic [3:0] candidate [4096];
    longint last_frame [4096];
    int gaps_seen [4096];

    // Robbed-bit rules, with the run's position field kept as the S word status holds it
    // (Specification), since a bit of the other type reads that field by its own type.
    bit robbed_ready [4096];
    bit recorded_parity [4096];
    bit run_on [4096];
    int run_field [4096];
    bit run_match [4096];

    // multiframe parity of each DS1 tributary, and whether its last byte of type SF or ESF was
    // in the second half of its multiframe
    bit trib_parity [4][42];
    bit trib_second_half [4][42];

    // last frame with a timeslot 16 byte of each CAS tributary, and its gaps
    longint ts16_frame [4][32];
    int ts16_gaps [4][32];

    // code held for each destination channel: bit 0 for none, bit 1 + v for code v
    logic [16:0] hold [4096];
    logic [16:0] hold_previous [4096];
    longint hold_changed_at [4096];

    // A CONNECT in flight at a boundary may have been written on either side of it. The
    // table follows the later order, and the destination's entry of the earlier order is kept
    // beside it until both orders give the same entry again.
    int flight_dest;
    logic [15:0] flight_entry;
    int other_dest;
    logic [15:0] other_entry;
    bit other_armed;

    // a write cut by a reset, until a read shows whether it was executed
    int unsure_address;
    logic [15:0] unsure_values [2];
    bit unsure_old_known;

    // management domain
    int bad_crc_low;
    int bad_crc_high;
    int length_low;
    int length_high;

    function new();
      now = 0;
      frames = 0;
      second_read_at = '{-1000000, -1000000};
      complaint = "";
      core_up = 0;
      idle_out = 1;
      sweep_end = 0;
      markers_after_sweep = 0;
      write_page = 0;
      unsure_address = -1;
      foreach (profile[p, r]) begin
        profile[p][r] = 16'h0000;
        profile_known[p][r] = 0;
      end
      foreach (page[p, c]) begin
        page[p][c] = 8'h00;
        page_known[p][c] = 0;
      end
      clear_core();
      bad_crc_low = 0;
      bad_crc_high = 0;
      length_low = 0;
      length_high = 0;
    endfunction

    function void count(input string what);
      if (tally.exists(what))
        tally[what]++;
      else
        tally[what] = 1;
    endfunction

    function int window(input int channel, input longint changed_at);
      return second_read_at[channel / 2048] >= changed_at - SIGNALING_WINDOW_TS16 ? SIGNALING_WINDOW_TS16 : SIGNALING_WINDOW;
    endfunction

    // When both sources of a timeslot 16 byte lie in one S macro but in different words, the
    // second is read on port 0, ahead of that macro's updates. Sources in different macros or
    // in one word leave port 0 to the updates. The window is kept for a lane pair, and a
    // second read counts if it would fall on one macro either with a macro for each lane pair
    // (words of channels ts, ts+1, ts+16 and ts+17) or with a macro for each lane (words of
    // channels ts and ts+16).
    function void note_second_read(input logic [15:0] upper, input logic [15:0] lower);
      bit pair_macro;
      bit lane_macro;
      if (upper[15] || !upper[14] || lower[15] || !lower[14])
        return;
      pair_macro = upper[11] == lower[11] && {upper[10:5], upper[3:1]} != {lower[10:5], lower[3:1]};
      lane_macro = upper[11:10] == lower[11:10] && {upper[9:5], upper[3:0]} != {lower[9:5], lower[3:0]};
      if (!pair_macro && !lane_macro)
        return;
      count("ts16 second read");
      second_read_at[upper[11]] = now;
    endfunction

    function void note(input string text);
      if (complaint == "")
        complaint = text;
    endfunction

    function void clear_core();
      foreach (lane_e1[k])
        lane_e1[k] = 0;
      foreach (trib[k, t])
        trib[k][t] = 16'h0000;
      changes.delete();
      flight_dest = -1;
      other_dest = -1;
      for (int channel = 0; channel < 4096; channel++) begin
        cm[channel] = 16'h80FF;
        cm_previous[channel] = 16'h80FF;
        cm_changed_at[channel] = -1000000;
        state_codes[channel] = 16'h0001;
        frozen[channel] = 0;
        freeze_unsure[channel] = 0;
        state_codes_previous[channel] = 16'h0001;
        frozen_previous[channel] = 0;
        freeze_unsure_previous[channel] = 0;
        state_changed_at[channel] = -1000000;
        ready[channel] = 0;
        candidate_known[channel] = 1;
        candidate[channel] = 4'h0;
        robbed_ready[channel] = 0;
        recorded_parity[channel] = 0;
        run_on[channel] = 0;
        run_field[channel] = 0;
        run_match[channel] = 0;
        last_frame[channel] = -1000000;
        gaps_seen[channel] = 0;
        hold[channel] = 17'h00001;
        hold_previous[channel] = 17'h00001;
        hold_changed_at[channel] = -1000000;
      end
      foreach (ts16_frame[k, t]) begin
        ts16_frame[k][t] = -1000000;
        ts16_gaps[k][t] = 0;
      end
      foreach (trib_parity[k, t]) begin
        trib_parity[k][t] = 0;
        trib_second_half[k][t] = 0;
      end
    endfunction

    // resets

    function void core_reset();
      core_up = 0;
      idle_out = 1;
      clear_core();
      for (int channel = 0; channel < 4096; channel++) begin
        page_known[0][channel] = 0;
        page_known[1][channel] = 0;
      end
    endfunction

    function void core_release(input longint exit_cycle);
      core_up = 1;
      sweep_end = exit_cycle + SWEEP_CYCLES;
      markers_after_sweep = 0;
    endfunction

    function bit sweep_window();
      return core_up && now >= sweep_end - SWEEP_MARGIN && now <= sweep_end + SWEEP_MARGIN;
    endfunction

    function bit sweep_surely_over();
      return core_up && now > sweep_end + SWEEP_MARGIN;
    endfunction

    function void mgmt_reset();
      bad_crc_low = 0;
      bad_crc_high = 0;
      length_low = 0;
      length_high = 0;
    endfunction

    // a packet that a reset may have cut: it may have been counted as either error, or not at all
    function void packet_maybe_counted();
      bad_crc_high = saturate(bad_crc_high);
      length_high = saturate(length_high);
    endfunction

    // tributaries

    function int sig_type(input int channel);
      int lane;
      int ts;
      int kind;
      lane = channel / 1024;
      ts = channel % 1024;
      if (lane_e1[lane]) begin
        kind = int'(trib[lane][ts / 32][1:0]);
        return kind == TYPE_CAS ? TYPE_CAS : TYPE_NONE;
      end
      if (ts >= 1008)
        return TYPE_NONE;
      kind = int'(trib[lane][ts / 24][1:0]);
      return (kind == TYPE_SF || kind == TYPE_ESF) ? kind : TYPE_NONE;
    endfunction

    function int profile_of(input int channel);
      int lane;
      int ts;
      int number;
      lane = channel / 1024;
      ts = channel % 1024;
      if (!lane_e1[lane] && ts >= 1008)
        return 0;
      number = int'(trib[lane][lane_e1[lane] ? ts / 32 : ts / 24][8:4]);
      return number >= PROFILES ? 0 : number;
    endfunction

    function int normal_mfp(input int kind, input int mfp);
      if (kind == TYPE_NONE)
        return mfp;
      return mfp < multiframe_length(kind) ? mfp : 31;
    endfunction

    // frames

    function void marker(input bit mframe);
      frames++;
      write_page = write_page ^ 1;
      if (idle_out && core_up) begin
        if (now > sweep_end + SWEEP_MARGIN) begin
          markers_after_sweep++;
          if (markers_after_sweep == 2)
            idle_out = 0;
        end else if (now >= sweep_end - SWEEP_MARGIN) begin
          note("marker too close to the end of the sweep");
        end
      end
      if (mframe)
        boundary();
    endfunction

    // ingress

    function void set_state(input int channel, input logic [15:0] codes, input bit freeze, input bit unsure);
      if (codes == state_codes[channel] && freeze == frozen[channel] && unsure == freeze_unsure[channel])
        return;
      state_codes_previous[channel] = state_codes[channel];
      frozen_previous[channel] = frozen[channel];
      freeze_unsure_previous[channel] = freeze_unsure[channel];
      state_changed_at[channel] = now;
      state_codes[channel] = codes;
      frozen[channel] = freeze;
      freeze_unsure[channel] = unsure;
    endfunction

    function void take(input int channel, input logic [3:0] code);
      if (state_codes[channel] != 16'(1) << code)
        count("code taken");
      set_state(channel, 16'(1) << code, frozen[channel], freeze_unsure[channel]);
    endfunction

    function void take_maybe(input int channel, input logic [15:0] codes);
      if ((state_codes[channel] | codes) != state_codes[channel])
        count("code may be taken");
      set_state(channel, state_codes[channel] | codes, frozen[channel], freeze_unsure[channel]);
    endfunction

    // 0 after the sweep, 1 in it (the update is discarded), 2 near its end
    function int sweep_phase();
      if (!core_up || now < sweep_end - SWEEP_MARGIN)
        return 1;
      if (now <= sweep_end + SWEEP_MARGIN)
        return 2;
      return 0;
    endfunction

    // Near the end of the sweep the update may or may not be discarded. The tributary table is
    // all none then, so only the freeze bit is in doubt.
    function void freeze_update(input int channel);
      int phase;
      phase = sweep_phase();
      if (phase == 1)
        return;
      if (phase == 2) begin
        if (!frozen[channel])
          set_state(channel, state_codes[channel], 1'b0, 1'b1);
        return;
      end
      count("freeze");
      set_state(channel, state_codes[channel], 1'b1, 1'b0);
      ready[channel] = 0;
      candidate_known[channel] = 1;
      robbed_ready[channel] = 0;
      run_on[channel] = 0;
    endfunction

    function void clear_freeze(input int channel);
      if (frozen[channel])
        count("freeze cleared");
      if (frozen[channel] || freeze_unsure[channel])
        set_state(channel, state_codes[channel], 1'b0, 1'b0);
    endfunction

    // the last position of a run; SF keeps C and D of the candidate at zero
    function void complete(input int channel, input int kind, input bit parity);
      count("multiframe complete");
      if (kind == TYPE_SF) begin
        if (candidate[channel][1:0] != 2'b00)
          run_match[channel] = 0;
        candidate[channel][1:0] = 2'b00;
      end
      if (run_match[channel])
        take(channel, candidate[channel]);
      run_on[channel] = 0;
      robbed_ready[channel] = 1;
      recorded_parity[channel] = parity;
    endfunction

    // Halves rather than mfp 0 are compared, so a byte with mfp 31 is in neither half and a
    // deleted frame 0 still toggles the parity.
    function void count_half(input int lane, input int t, input int kind, input int mfp);
      int length;
      bit first;
      length = multiframe_length(kind);
      if (mfp >= length) begin
        trib_second_half[lane][t] = 0;
        return;
      end
      first = mfp < length / 2;
      if (first && trib_second_half[lane][t]) begin
        trib_parity[lane][t] = !trib_parity[lane][t];
        count("multiframe parity toggled");
      end
      trib_second_half[lane][t] = !first;
    endfunction

    // position 0 is A, 1 B, 2 C and 3 D; rows copy, A, next and other of Interface, Ingress
    function void signaling_bit(input int channel, input int kind, input int position, input logic value, input bit parity);
      int last;
      int expected;
      bit run_parity;
      logic [15:0] zeroed;
      last = kind == TYPE_SF ? 1 : 3;

      // SF keeps C and D at zero, in the state at the latest when it takes a code
      if (kind == TYPE_SF) begin
        zeroed = 16'h0000;
        for (int code = 0; code < 16; code++)
          if (state_codes[channel][code])
            zeroed[code & 12] = 1'b1;
        if ((state_codes[channel] | zeroed) != state_codes[channel])
          take_maybe(channel, zeroed);
      end

      if (frozen[channel] || freeze_unsure[channel])
        clear_freeze(channel);
      ready[channel] = 0;

      // an SF bit reads field 01 as B expected with run parity 0, and 10 or 11 with parity 1
      expected = kind == TYPE_SF ? 1 : run_field[channel];
      run_parity = run_field[channel] != 1;

      // copy
      if ((run_on[channel] && position == expected - 1 && (kind == TYPE_ESF || parity == run_parity))
          || (!run_on[channel] && robbed_ready[channel] && position == last && parity == recorded_parity[channel])) begin
        if (candidate[channel][3 - position] != value) begin
          count("copy replaced");
          candidate[channel][3 - position] = value;
          run_match[channel] = 0;
        end else begin
          count("copy");
        end
        return;
      end

      // A
      if (position == 0) begin
        if (run_on[channel] || (robbed_ready[channel] && parity == recorded_parity[channel]))
          count("run started unmatched");
        run_match[channel] = !run_on[channel] && robbed_ready[channel] && parity != recorded_parity[channel]
                             && candidate[channel][3] == value;
        candidate[channel][3] = value;
        run_on[channel] = 1;
        run_field[channel] = kind == TYPE_SF && parity ? 2 : 1;
        robbed_ready[channel] = 0;
        return;
      end

      // next
      if (run_on[channel] && position == expected && (kind == TYPE_ESF || parity == run_parity)) begin
        if (candidate[channel][3 - position] != value)
          run_match[channel] = 0;
        candidate[channel][3 - position] = value;
        if (position == last)
          complete(channel, kind, parity);
        else
          run_field[channel]++;
        return;
      end

      // other
      if (run_on[channel] || robbed_ready[channel])
        count("run ended out of order");
      run_on[channel] = 0;
      robbed_ready[channel] = 0;
    endfunction

    // A CAS nibble completes its multiframe. A copy in the same frame is a repeat. A nibble
    // that does not follow the last one by exactly one multiframe, or after timeslot 16 of the
    // tributary missed a frame, may be taken for either, so its take is left open.
    function void nibble(input int channel, input logic [3:0] value);
      int lane;
      int t;
      bit clean;
      lane = channel / 1024;
      t = (channel % 1024) / 32;
      robbed_ready[channel] = 0;
      run_on[channel] = 0;
      if (frozen[channel] || freeze_unsure[channel]) begin
        clear_freeze(channel);
        ready[channel] = 0;
      end else if (frames == last_frame[channel]) begin
        if (candidate_known[channel] && candidate[channel] != value) begin
          count("repeated nibble replaced");
          candidate[channel] = value;
        end else begin
          count("repeated nibble");
        end
        return;
      end
      count("multiframe complete");
      clean = frames - last_frame[channel] == 16 && gaps_seen[channel] == ts16_gaps[lane][t];
      if (ready[channel] && !clean)
        count("signaling order open");
      if (!candidate_known[channel] || (ready[channel] && !clean && candidate[channel] == value))
        take_maybe(channel, 16'(1) << value);
      else if (ready[channel] && candidate[channel] == value)
        take(channel, value);
      candidate[channel] = value;
      candidate_known[channel] = 1;
      ready[channel] = 1;
      last_frame[channel] = frames;
      gaps_seen[channel] = ts16_gaps[lane][t];
    endfunction

    function void ingress(input int lane, input int ts, input logic [7:0] data, input int mfp);
      int channel;
      int kind;
      int frame;
      int first;
      int position;
      int t;
      channel = lane * 1024 + ts;
      page[write_page][channel] = data;
      page_known[write_page][channel] = 1;

      // DS1 timeslots 1,008 to 1,023 belong to no tributary and make no signaling update
      if (!lane_e1[lane] && ts >= 1008)
        return;

      kind = sig_type(channel);
      if (kind == TYPE_SF || kind == TYPE_ESF)
        count_half(lane, ts / 24, kind, mfp);
      if (kind == TYPE_NONE) begin
        if (mfp == 0 || mfp == 31)
          freeze_update(channel);
        return;
      end
      frame = normal_mfp(kind, mfp);
      if (frame == 31) begin
        freeze_update(channel);
        return;
      end

      // a type other than none is written only after the sweep, so these updates are never
      // discarded
      if (kind == TYPE_CAS) begin
        if (ts % 32 == 16) begin
          t = ts / 32;
          if (frames - ts16_frame[lane][t] > 1 && ts16_frame[lane][t] >= 0)
            ts16_gaps[lane][t]++;
          ts16_frame[lane][t] = frames;
          if (frame >= 1 && frame <= 15) begin
            first = channel - 16;
            nibble(first + frame, data[7:4]);
            nibble(first + frame + 16, data[3:0]);
          end
        end
        return;
      end
      position = frame == 5 ? 0 : frame == 11 ? 1 : -1;
      if (kind == TYPE_ESF && frame == 17)
        position = 2;
      if (kind == TYPE_ESF && frame == 23)
        position = 3;
      if (position >= 0)
        signaling_bit(channel, kind, position, data[0], trib_parity[lane][ts / 24]);
    endfunction

    // the state code of a channel whose state is known, for runs that build on it
    function logic [3:0] state_code(input int channel);
      for (int code = 0; code < 16; code++)
        if (state_codes[channel][code])
          return 4'(code);
      return 4'h0;
    endfunction

    // whether the channel's next complete multiframe with this code changes its state
    function bit takes_next(input int channel, input logic [3:0] code);
      return ready[channel] && candidate_known[channel] && candidate[channel] == code && state_codes[channel] != 16'(1) << code;
    endfunction

    // connection changes

    function void apply_change(input int index);
      int dest;
      dest = changes[index].dest;
      if (dest == other_dest && changes[index].entry == other_entry && !other_armed)
        other_dest = -1;
      cm_previous[dest] = cm[dest];
      cm_changed_at[dest] = now;
      cm[dest] = changes[index].entry;
      changes[index].state = APPLIED;
      changes[index].applied_at = now;
    endfunction

    function void drain();
      for (int index = changes.size() - 1; index >= 0; index--)
        if (changes[index].state == APPLIED && now - changes[index].applied_at >= DRAIN_WINDOW)
          changes.delete(index);
    endfunction

    function void boundary();
      bit blocked;
      bit active;
      if (other_dest >= 0 && flight_dest >= 0)
        note("a CONNECT in flight at a boundary while an earlier order is still open");

      // written before the boundary, a change to a destination without an armed or applied
      // change would be armed here
      if (flight_dest >= 0) begin
        active = 0;
        foreach (changes[index]) begin
          if (changes[index].dest == flight_dest && changes[index].state == ARMED)
            active = 1;
          if (changes[index].dest == flight_dest && changes[index].state == APPLIED && now - changes[index].applied_at < DRAIN_WINDOW) begin
            active = 1;
            note("a CONNECT in flight at a boundary while its destination's change may still drain");
          end
        end
        if (!active) begin
          count("CONNECT in flight at a boundary");
          other_dest = flight_dest;
          other_entry = flight_entry;
          other_armed = 1;
        end
      end
      foreach (changes[index])
        if (changes[index].state == ARMED) begin
          count("change forced at boundary");
          apply_change(index);
        end
      drain();
      foreach (changes[index]) begin
        if (changes[index].state != STAGED)
          continue;
        blocked = 0;
        foreach (changes[other]) begin
          if (other != index && changes[other].dest == changes[index].dest && changes[other].state != STAGED) begin
            blocked = 1;
            if (changes[other].applied_at != now)
              note($sformatf("change to channel %0d armed too close to its drain", changes[index].dest));
          end
        end
        if (!blocked)
          changes[index].state = ARMED;
        else
          count("change held staged");
      end
    endfunction

    // a CONNECT sent, whose write the table may make at any time until its response
    function void connect_sent(input int dest, input logic [15:0] entry);
      flight_dest = dest;
      flight_entry = entry;
    endfunction

    function void connect(input int dest, input logic [15:0] entry);
      int busy;
      if (dest == flight_dest)
        flight_dest = -1;
      drain();
      foreach (changes[index]) begin
        if (changes[index].dest == dest && changes[index].state == STAGED) begin
          count("staged change replaced");
          changes[index].entry = entry;
          return;
        end
      end
      busy = 0;
      foreach (changes[index])
        if (changes[index].state != APPLIED)
          busy++;
      if (busy >= PENDING_ENTRIES)
        note("CONNECT answered while every pending entry was staged or armed");
      if (busy == PENDING_ENTRIES - 1)
        count("pending table filled");
      changes.push_back('{dest: dest, entry: entry, state: STAGED, applied_at: 0});
    endfunction

    function int count_state(input int state);
      int count;
      count = 0;
      foreach (changes[index])
        if (changes[index].state == state)
          count++;
      return count;
    endfunction

    function bit has_change(input int dest);
      foreach (changes[index])
        if (changes[index].dest == dest)
          return 1;
      return 0;
    endfunction

    // egress

    function void hold_set(input int dest, input logic [16:0] value);
      if (value == hold[dest])
        return;
      hold_previous[dest] = hold[dest];
      hold_changed_at[dest] = now;
      hold[dest] = value;
    endfunction

    function void strobe(input int lane, input int ts, input int mfp, input bit contended, output strobe_t result);
      int dest;
      int kind;
      int frame;
      int first;
      logic [15:0] entry;
      dest = lane * 1024 + ts;
      result.lane = lane;
      result.ts = ts;
      result.mfp = mfp;
      result.cycle = now;
      result.contended = contended;
      result.applied = 0;
      result.position = -1;
      result.base = 8'hFF;
      result.base_known = 1;
      result.entry = 16'h0000;
      result.entry_low = 16'h0000;
      result.other = 0;
      result.entry_other = 16'h0000;
      result.base_other = 8'hFF;
      result.base_other_known = 1;
      result.dst_type = TYPE_NONE;
      result.profile = 0;
      kind = sig_type(dest);
      frame = normal_mfp(kind, mfp);
      if (!(kind == TYPE_CAS && ts % 32 == 16) && (frame == 0 || frame == 31)) begin
        if (dest == other_dest)
          other_armed = 0;
        foreach (changes[index])
          if (changes[index].dest == dest && changes[index].state == ARMED) begin
            count(frame == 0 ? "change applied at mfp 0" : "change applied at mfp 31");
            apply_change(index);
            result.applied = 1;
          end
      end

      // Whether the idle output keeps the held code up to date is left open, so its strobes
      // only widen the set.
      if (frame == 0 || frame == 31) begin
        if (hold[dest] != 17'h00001)
          count("held code cleared");
        hold_set(dest, idle_out ? hold[dest] | 17'h00001 : 17'h00001);
      end
      if (idle_out) begin
        if (frame == 5 && (kind == TYPE_SF || kind == TYPE_ESF))
          hold_set(dest, 17'h1FFFF);
        count("idle output strobe");
        result.kind = OUT_IDLE;
        return;
      end
      result.dst_type = kind;
      result.profile = profile_of(dest);
      if (kind == TYPE_CAS && ts % 32 == 16) begin
        if (frame == 0 || frame == 31) begin
          result.kind = OUT_TS16_FIXED;
          result.base = frame == 0 ? 8'h0B : 8'hFF;
        end else begin
          result.kind = OUT_TS16;
          count("ts16 composed");
          first = dest - 16;
          result.entry = cm[first + frame];
          result.entry_low = cm[first + frame + 16];
          note_second_read(result.entry, result.entry_low);
        end
        return;
      end
      entry = cm[dest];
      result.kind = OUT_SWITCHED;
      result.entry = entry;
      switched_base(entry, result.base, result.base_known);
      if (dest == other_dest && !other_armed) begin
        result.other = 1;
        result.entry_other = other_entry;
        switched_base(other_entry, result.base_other, result.base_other_known);
      end
      if (kind == TYPE_SF || kind == TYPE_ESF) begin
        if (frame == 5)
          result.position = 0;
        else if (frame == 11)
          result.position = 1;
        else if (frame == 17 && kind == TYPE_ESF)
          result.position = 2;
        else if (frame == 23 && kind == TYPE_ESF)
          result.position = 3;
        if (result.position == 0 && (entry[14] || (result.other && result.entry_other[14])))
          count("code translated at mfp 5");
        if (result.position > 0)
          count("robbed bit from the held code");
      end
    endfunction

    function void switched_base(input logic [15:0] entry, output logic [7:0] base, output bit known);
      known = 1;
      if (entry[15]) begin
        base = entry[7:0];
      end else begin
        base = convert(page[write_page ^ 1][entry[11:0]], entry[13:12]);
        known = page_known[write_page ^ 1][entry[11:0]];
        if (entry[13:12] == 2'd1 || entry[13:12] == 2'd2)
          count("law converted");
      end
    endfunction

    // the ABCD codes that a destination may get from one connection entry
    function void codes(input logic [15:0] entry, input int dst_type, input int profile_number, inout logic [3:0] found[$], inout bit any);
      int src_type;
      int table_number;
      int register_number;
      logic [15:0] states;
      logic [15:0] value;
      int source;
      source = int'(entry[11:0]);
      src_type = entry[15] ? TYPE_NONE : sig_type(source);
      if (src_type == TYPE_NONE) begin
        cond_code(dst_type, profile_number, found, any);
        return;
      end
      states = state_codes[source];
      if (now - state_changed_at[source] <= window(source, state_changed_at[source]))
        states = states | state_codes_previous[source];
      table_number = 3 * (src_type - 1) + (dst_type - 1);
      for (int state = 0; state < 16; state++) begin
        if (!states[state])
          continue;
        register_number = 4 * table_number + state / 4;
        if (!profile_known[profile_number][register_number])
          any = 1;
        value = profile[profile_number][register_number] >> (4 * (state % 4));
        found.push_back(value[3:0]);
      end
    endfunction

    function void cond_code(input int dst_type, input int profile_number, inout logic [3:0] found[$], inout bit any);
      logic [15:0] value;
      if (!profile_known[profile_number][36])
        any = 1;
      value = profile[profile_number][36] >> (4 * (dst_type - 1));
      found.push_back(value[3:0]);
    endfunction

    // the held codes that a robbed-bit strobe may read
    function logic [16:0] held(input int dest);
      if (now - hold_changed_at[dest] <= window(dest, hold_changed_at[dest]))
        return hold[dest] | hold_previous[dest];
      return hold[dest];
    endfunction

    // the bit that one held option gives at a position, with the entry used when none is held
    function void held_bits(input logic [16:0] options, input int position, input logic [15:0] entry, input logic [7:0] base,
                            input int dst_type, input int profile_number, inout byte_queue values, inout bit any);
      logic [3:0] found[$];
      logic [3:0] code;
      for (int option = 0; option < 17; option++) begin
        if (!options[option])
          continue;
        if (option > 0) begin
          code = 4'(option - 1);
          values.push_back({base[7:1], code[3 - position]});
        end else if (entry[14]) begin
          found.delete();
          cond_code(dst_type, profile_number, found, any);
          values.push_back({base[7:1], found[0][3 - position]});
        end else begin
          values.push_back(base);
        end
      end
    endfunction

    // every byte that the strobe may get, evaluated when the byte is on the lane
    function void expected(input strobe_t request, output byte_queue values, output bit any);
      logic [3:0] found[$];
      logic [3:0] found_low[$];
      logic [16:0] options;
      any = 0;
      values.delete();
      if (request.kind == OUT_IDLE || request.kind == OUT_TS16_FIXED) begin
        values.push_back(request.base);
        return;
      end
      if (request.kind == OUT_TS16) begin
        if (request.entry[14])
          codes(request.entry, TYPE_CAS, request.profile, found, any);
        else
          cond_code(TYPE_CAS, request.profile, found, any);
        if (request.entry_low[14])
          codes(request.entry_low, TYPE_CAS, request.profile, found_low, any);
        else
          cond_code(TYPE_CAS, request.profile, found_low, any);
        foreach (found[i])
          foreach (found_low[j])
            values.push_back({found[i], found_low[j]});
        return;
      end
      if (!request.base_known || (request.other && !request.base_other_known))
        any = 1;
      if (request.position < 0 || (request.position == 0 && !request.entry[14])) begin
        values.push_back(request.base);
      end else if (request.position == 0) begin
        codes(request.entry, request.dst_type, request.profile, found, any);
        foreach (found[i])
          values.push_back({request.base[7:1], found[i][3]});
      end
      if (request.other) begin
        found.delete();
        if (request.position < 0 || (request.position == 0 && !request.entry_other[14])) begin
          values.push_back(request.base_other);
        end else if (request.position == 0) begin
          codes(request.entry_other, request.dst_type, request.profile, found, any);
          foreach (found[i])
            values.push_back({request.base_other[7:1], found[i][3]});
        end
      end
      if (request.position > 0) begin
        options = held(1024 * request.lane + request.ts);
        held_bits(options, request.position, request.entry, request.base, request.dst_type, request.profile, values, any);
        if (request.other)
          held_bits(options, request.position, request.entry_other, request.base_other, request.dst_type, request.profile, values, any);
      end
    endfunction

    // The byte of an mfp 5 strobe shows A of the code that it translated, and that code's B,
    // C and D are held. A later robbed bit narrows the held codes to those that give it.
    function void egress_seen(input strobe_t request, input logic [7:0] data);
      int dest;
      logic [3:0] found[$];
      logic [16:0] options;
      logic [16:0] all;
      logic [16:0] kept;
      logic [15:0] entries [2];
      byte_queue values;
      bit any;
      if (request.kind != OUT_SWITCHED || request.position < 0)
        return;
      dest = 1024 * request.lane + request.ts;
      entries[0] = request.entry;
      entries[1] = request.entry_other;
      if (request.position == 0) begin
        options = 17'h00000;
        all = 17'h00000;
        any = 0;
        for (int e = 0; e < (request.other ? 2 : 1); e++) begin
          if (!entries[e][14]) begin
            options[0] = 1'b1;
            all[0] = 1'b1;
            continue;
          end
          found.delete();
          codes(entries[e], request.dst_type, request.profile, found, any);
          foreach (found[i]) begin
            all[int'(found[i]) + 1] = 1'b1;
            if (found[i][3] == data[0])
              options[int'(found[i]) + 1] = 1'b1;
          end
        end
        if (any)
          options = options | 17'h1FFFE;
        if (options == 17'h00000)
          options = all;
        if (options != 17'h00001)
          count("code held");
        hold_set(dest, options);
        return;
      end
      kept = 17'h00000;
      for (int option = 0; option < 17; option++) begin
        if (!hold[dest][option])
          continue;
        values.delete();
        any = 0;
        held_bits(17'(1) << option, request.position, request.entry, request.base, request.dst_type, request.profile, values, any);
        if (request.other)
          held_bits(17'(1) << option, request.position, request.entry_other, request.base_other, request.dst_type, request.profile, values, any);
        foreach (values[i])
          if (values[i][0] == data[0])
            any = 1;
        if (any)
          kept[option] = 1'b1;
      end
      if (kept != 17'h00000)
        hold[dest] = kept;
    endfunction

    // configuration

    function int judge(input byte_queue bytes, output int opcode, output int status,
                       output logic [15:0] first, output logic [15:0] second);
      byte_queue payload;
      int size;
      int needed;
      int kind;
      int unused_first;
      int unused_second;
      size = bytes.size();
      opcode = 0;
      status = 0;
      first = 16'h0000;
      second = 16'h0000;
      if (size < 3 || size > 7) begin
        count("length error");
        length_low = saturate(length_low);
        length_high = saturate(length_high);
        return PACKET_LENGTH_ERROR;
      end
      for (int i = 0; i < size - 2; i++)
        payload.push_back(bytes[i]);
      if (crc16(payload) != {bytes[size - 2], bytes[size - 1]}) begin
        count("bad CRC");
        bad_crc_low = saturate(bad_crc_low);
        bad_crc_high = saturate(bad_crc_high);
        return PACKET_CRC_ERROR;
      end
      opcode = int'(bytes[0]);
      count($sformatf("opcode %0d", opcode));
      case (opcode)
        OP_STATUS: needed = 0;
        OP_REG_WRITE: needed = 4;
        OP_REG_READ: needed = 2;
        OP_CONNECT: needed = 4;
        OP_CM_READ: needed = 2;
        OP_SIG_READ: needed = 2;
        default: needed = -1;
      endcase
      if (needed < 0) begin
        status = 1;
        return PACKET_RESPONSE;
      end
      if (size - 3 != needed) begin
        status = 2;
        return PACKET_RESPONSE;
      end
      if (needed >= 2)
        first = {bytes[1], bytes[2]};
      if (needed >= 4)
        second = {bytes[3], bytes[4]};
      if (opcode == OP_REG_WRITE || opcode == OP_REG_READ) begin
        kind = decode_address(first, unused_first, unused_second);
        if (kind == REG_NONE)
          status = 3;
      end else if (opcode != OP_STATUS) begin
        if (first[15:12] != 4'h0)
          status = 3;
      end
      return PACKET_RESPONSE;
    endfunction

    function bit status_matches(input logic [15:0] data);
      if (int'(data[15:8]) < bad_crc_low || int'(data[15:8]) > bad_crc_high)
        return 0;
      if (int'(data[7:0]) < length_low || int'(data[7:0]) > length_high)
        return 0;
      bad_crc_low = int'(data[15:8]);
      bad_crc_high = bad_crc_low;
      length_low = int'(data[7:0]);
      length_high = length_low;
      return 1;
    endfunction

    function void register_value(input logic [15:0] address, output logic [15:0] value, output bit known);
      int first;
      int second;
      int kind;
      kind = decode_address(address, first, second);
      known = 1;
      value = 16'h0000;
      case (kind)
        REG_ID: value = 16'h7510;
        REG_LANE_MODE: value = {15'd0, lane_e1[first]};
        REG_TRIB: value = trib[first][second];
        REG_PROFILE: begin
          value = profile[first][second];
          known = profile_known[first][second];
        end
        REG_COND: begin
          value = profile[first][36];
          known = profile_known[first][36];
        end
        default: value = 16'h0000;
      endcase
    endfunction

    function void write_register(input logic [15:0] address, input logic [15:0] data);
      int first;
      int second;
      int kind;
      kind = decode_address(address, first, second);
      case (kind)
        REG_LANE_MODE: lane_e1[first] = data[0];
        REG_TRIB: trib[first][second] = data & 16'h01F3;
        REG_PROFILE: begin
          profile[first][second] = data;
          profile_known[first][second] = 1;
        end
        REG_COND: begin
          profile[first][36] = data & 16'h0FFF;
          profile_known[first][36] = 1;
        end
        default: ;
      endcase
    endfunction

    // a REG_WRITE that a reset cut: a later read of the register settles it
    // A profile word that was never written has no reset value, so its old value may be anything.
    function void write_unsure(input logic [15:0] address, input logic [15:0] data);
      logic [15:0] old_value;
      logic [15:0] new_value;
      bit old_known;
      bit known;
      int first;
      int second;
      int kind;
      register_value(address, old_value, old_known);
      write_register(address, data);
      register_value(address, new_value, known);
      write_register(address, old_value);
      kind = decode_address(address, first, second);
      if (!old_known && kind == REG_PROFILE)
        profile_known[first][second] = 0;
      if (!old_known && kind == REG_COND)
        profile_known[first][36] = 0;
      unsure_address = int'(address);
      unsure_values[0] = old_value;
      unsure_values[1] = new_value;
      unsure_old_known = old_known;
    endfunction

    function void settle(input logic [15:0] address, input logic [15:0] value);
      if (int'(address) == unsure_address) begin
        write_register(address, value);
        unsure_address = -1;
      end
    endfunction

    // SIG_READ gives {3'b000, freeze, ABCD}
    function void signaling_values(input logic [15:0] codes, input bit freeze, input bit unsure, inout read_queue found);
      for (int code = 0; code < 16; code++)
        if (codes[code])
          found.push_back('{value: {11'd0, freeze, 4'(code)}, mask: unsure ? 16'hFFEF : 16'hFFFF});
    endfunction

    // values that a read in flight may return, gathered once a cycle while it is outstanding
    function void read_values(input int opcode, input logic [15:0] argument, inout read_queue found);
      logic [15:0] value;
      bit known;
      int low;
      int high;
      int channel;
      channel = int'(argument[11:0]);
      case (opcode)
        OP_REG_READ: begin
          if (int'(argument) == unsure_address) begin
            found.push_back('{value: unsure_values[0], mask: unsure_old_known ? 16'hFFFF : 16'h0000});
            found.push_back('{value: unsure_values[1], mask: 16'hFFFF});
          end else if (decode_address(argument, low, high) == REG_STATE) begin
            low = count_state(STAGED) + count_state(ARMED);
            high = low + count_state(APPLIED);
            for (int count = low; count <= high; count++)
              found.push_back('{value: {1'b0, 7'(count), 6'd0, idle_out, 1'b0}, mask: 16'hFFFF});
          end else begin
            register_value(argument, value, known);
            found.push_back('{value: value, mask: known ? 16'hFFFF : 16'h0000});
          end
        end
        OP_CM_READ: begin
          found.push_back('{value: cm[channel], mask: 16'hFFFF});
          if (now - cm_changed_at[channel] < DRAIN_WINDOW)
            found.push_back('{value: cm_previous[channel], mask: 16'hFFFF});
        end
        OP_SIG_READ: begin
          signaling_values(state_codes[channel], frozen[channel], freeze_unsure[channel], found);
          if (now - state_changed_at[channel] <= window(channel, state_changed_at[channel]))
            signaling_values(state_codes_previous[channel], frozen_previous[channel], freeze_unsure_previous[channel], found);
        end
        default: ;
      endcase
    endfunction

    // a command's effect, taken when its response is seen
    function void execute(input int opcode, input logic [15:0] first, input logic [15:0] second);
      if (opcode == OP_REG_WRITE && int'(first) == unsure_address)
        unsure_address = -1;
      if (opcode == OP_REG_WRITE)
        write_register(first, second);
      else if (opcode == OP_CONNECT)
        connect(int'(first[11:0]), second);
    endfunction
  endclass

endpackage
