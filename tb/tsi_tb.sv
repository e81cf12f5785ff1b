module tsi_tb;
  import tsi_model::*;

  localparam int CORE_DOWN = 0;
  localparam int CORE_UP = 2;
  localparam int MODE_RANDOM = 0;
  localparam int MODE_PERIODIC = 1;
  localparam int MODE_SCHEDULE = 2;
  localparam real RESET_NS = 340.0;
  localparam int FRAME_CYCLES = 9720;

  // cycles from posting a SIG_READ to its read of the signaling memory, less those from an
  // ingress byte to the write of its update, and the sweep around it
  localparam int SHOT_LEAD = 10;
  localparam int SHOT_SPREAD = 3;

  // cycles from posting a CONNECT to the table's first search cycle, and the sweep around it
  localparam int CONNECT_LEAD = 21;
  localparam int SWEEP_BEFORE = 12;
  localparam int SWEEP_AFTER = 14;

  // run selection
  string test;
  string runs [$];
  int seed = 1;
  real clk_period = 12.86;
  real mclk_period = 20.0;
  int watchdog_us = 1500;
  int error_limit = 20;

  logic clk;
  logic mclk;
  // high until the first reset, which comes after the first clock edges (power_up)
  logic rst_n = 1'b1;
  logic mrst_n = 1'b1;

  // test mode, raised only by the scan_mode run
  logic scan_mode = 1'b0;

  logic ig_valid [4];
  logic [7:0] ig_data [4];
  logic [9:0] ig_ts [4];
  logic [4:0] ig_mfp [4];
  logic eg_strobe [4];
  logic [9:0] eg_ts [4];
  logic [4:0] eg_mfp [4];
  wire [7:0] eg_data [4];
  wire eg_valid [4];
  logic fr_frame;
  logic fr_mframe;
  logic [7:0] cfg_in_data;
  logic cfg_in_valid;
  wire cfg_in_ready;
  wire [7:0] cfg_out_data;
  wire cfg_out_valid;
  logic cfg_out_ready;
  wire [7:0] scan_out;

  tsi dut (
    .clk(clk),
    .rst_n(rst_n),
    .mclk(mclk),
    .mrst_n(mrst_n),
    .ig0_valid(ig_valid[0]),
    .ig0_data(ig_data[0]),
    .ig0_ts(ig_ts[0]),
    .ig0_mfp(ig_mfp[0]),
    .ig1_valid(ig_valid[1]),
    .ig1_data(ig_data[1]),
    .ig1_ts(ig_ts[1]),
    .ig1_mfp(ig_mfp[1]),
    .ig2_valid(ig_valid[2]),
    .ig2_data(ig_data[2]),
    .ig2_ts(ig_ts[2]),
    .ig2_mfp(ig_mfp[2]),
    .ig3_valid(ig_valid[3]),
    .ig3_data(ig_data[3]),
    .ig3_ts(ig_ts[3]),
    .ig3_mfp(ig_mfp[3]),
    .eg0_strobe(eg_strobe[0]),
    .eg0_ts(eg_ts[0]),
    .eg0_mfp(eg_mfp[0]),
    .eg0_data(eg_data[0]),
    .eg0_valid(eg_valid[0]),
    .eg1_strobe(eg_strobe[1]),
    .eg1_ts(eg_ts[1]),
    .eg1_mfp(eg_mfp[1]),
    .eg1_data(eg_data[1]),
    .eg1_valid(eg_valid[1]),
    .eg2_strobe(eg_strobe[2]),
    .eg2_ts(eg_ts[2]),
    .eg2_mfp(eg_mfp[2]),
    .eg2_data(eg_data[2]),
    .eg2_valid(eg_valid[2]),
    .eg3_strobe(eg_strobe[3]),
    .eg3_ts(eg_ts[3]),
    .eg3_mfp(eg_mfp[3]),
    .eg3_data(eg_data[3]),
    .eg3_valid(eg_valid[3]),
    .fr_frame(fr_frame),
    .fr_mframe(fr_mframe),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  tsi_ref model;
  bit started = 0;
  bit started_clocks = 0;
  bit powered = 0;
  int errors = 0;
  longint checked_bytes = 0;
  longint checked_responses = 0;

  // bench random source, kept in a class so that Verilator does not inline it into every caller
  class random_source;
    longint unsigned state;

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0];
    endfunction
  endclass

  random_source generator;

  function automatic int unsigned random32();
    return generator.next();
  endfunction

  function automatic int below(input int limit);
    return limit <= 1 ? 0 : int'(random32() % limit);
  endfunction

  function automatic logic [7:0] random_byte();
    return 8'(random32());
  endfunction

  function void fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= error_limit) begin
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  endfunction

  // clocks

  initial begin
    clk = 0;
    wait (started_clocks);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    mclk = 0;
    wait (started_clocks);
    #(1.7 + 3.1 * (seed % 5));
    forever #(mclk_period / 2.0) mclk = ~mclk;
  end

  // core domain state

  longint cycle = 0;
  int core_state = CORE_DOWN;
  int core_high_edges = 0;
  longint core_exit_cycle = 0;
  longint core_down_since_mcycle = -1;
  bit core_reset_acted = 0;

  // traffic engine
  bit traffic_on = 0;
  bit markers_on = 0;
  bit boundaries_on = 0;
  int boundary_every = 1;
  int frame_length = 300;
  longint next_marker = 700;
  int frame_no = 0;
  int ig_set [4][$];
  int eg_set [4][$];
  int eg_base [4][$];
  int ig_plan [4][$];
  int eg_plan [4][$];
  bit shuffle_plans = 0;
  int ig_mode [4];
  int ig_prob [4];
  int ig_period [4];
  int ig_offset [4];
  int eg_mode [4];
  int eg_prob [4];
  int eg_period [4];
  int eg_offset [4];
  longint ig_last [4];
  longint eg_last [4];
  longint ig_seen [4];
  longint eg_seen [4];
  longint marker_seen = -1000;
  int boundaries_seen = 0;
  longint frame_start = 0;
  int eg_offsets [4][$];
  int eg_plan_offsets [4][$];

  // strobes at a chosen cycle with a chosen mfp, in cycle order on each lane
  typedef struct {
    longint at;
    int ts;
    int mfp;
  } egress_shot_t;

  egress_shot_t eg_shots [4][$];

  longint channel_strobed [4096];
  longint ts16_strobes [$];

  // lines as the framers and mappers see them
  int line_type [4][42];
  int ig_phase [4][42];
  int eg_phase [4][42];
  bit ig_lost [4][42];
  int ig_force [4][42];
  bit eg_lost [4][42];
  int eg_force [4][42];
  int script [4096];
  logic [3:0] script_first [4096];
  logic [3:0] script_second [4096];

  // mfp that a framer gives DS1 timeslots 1,008 to 1,023, which belong to no tributary
  int spare_mfp;

  // Planned codes of the signaling case runs, index 0 sent before plan_base, and the states
  // that the Interface gives after each multiframe, one bit for each code allowed. The bench
  // follows them as it sends each multiframe's last bit, independently of the model.
  logic [3:0] plan_codes [4096][$];
  logic [15:0] plan_states [4096][$];
  int plan_base [4096];
  bit watched [4096];
  bit watching = 0;
  logic [15:0] direct_codes [4096];
  logic [15:0] direct_codes_previous [4096];
  bit direct_freeze [4096];
  bit direct_freeze_previous [4096];
  longint direct_changed_at [4096];
  bit direct_confirmed [4096];
  int direct_misses [4096];
  logic [3:0] line_bits [4096];
  int line_start [4096];
  logic [15:0] line_allowed [4096];
  int line_checked [4096];

  // the plan that a type change switches a channel to
  logic [3:0] next_codes [4096][$];
  logic [15:0] next_states [4096][$];

  // line changes at the marker of a chosen frame
  localparam int EVENT_LOST = 0;
  localparam int EVENT_FORCE = 1;
  localparam int EVENT_SKIP = 2;
  localparam int EVENT_COPY = 3;
  localparam int EVENT_EGRESS_LOST = 4;
  localparam int EVENT_EGRESS_SKIP = 5;
  localparam int EVENT_TRIB = 6;
  localparam int EVENT_PLAN = 7;

  // a copy of a byte comes this many cycles into its frame, after the lane's planned bytes
  localparam int COPY_AT = 120;

  typedef struct {
    int frame;
    int kind;
    int lane;
    int index;
    int value;
  } line_event_t;

  line_event_t line_events [$];
  int boundary_frames [$];

  // single ingress bytes at a chosen cycle, one lane at a time, with the least significant
  // bit forced when shot_bit is 0 or 1
  int shot_ts [4] = '{-1, -1, -1, -1};
  longint shot_at [4];
  int shot_bit [4] = '{-1, -1, -1, -1};

  // a forced access in the first cycle after rst_n ends
  bit probe_core_first = 0;
  int probe_channel = -1;
  logic [7:0] probe_byte = 8'h00;
  bit probe_done = 0;
  int probe_checked = 0;

  // egress scoreboard
  typedef struct {
    strobe_t request;
    int frame;
  } pending_t;

  pending_t lane_queue [4][$];

  // strobe cycle and latency of every byte, while a run reads the issue order from them
  typedef struct {
    int lane;
    int ts;
    int mfp;
    int frame;
    longint strobed;
    int latency;
    logic [7:0] data;
  } served_t;

  bit serve_log_on = 0;
  served_t served [$];

  longint last_strobe [4];
  int max_latency = 0;
  int measured_frame = -1;
  int measured_good = 0;
  int measured_total = 0;

  // management domain state
  longint mcycle = 0;
  int mgmt_state = CORE_DOWN;
  int mgmt_high_edges = 0;
  bit in_taken = 0;
  bit sender_busy = 0;
  bit sender_abort = 0;
  bit hold_through_reset = 0;
  bit cut_by_mrst = 0;
  bit cut_by_core = 0;
  longint void_until = -1;
  longint core_cut_until = -1;
  logic [7:0] response [$];
  bit out_waiting = 0;
  logic [7:0] out_waiting_data = 8'h00;
  int out_ready_prob = 256;
  longint drop_end = 0;
  bit drop_check = 0;
  bit probe_mgmt_first = 0;
  bit probe_mgmt_seen = 0;

  class command;
    byte_queue bytes;
    bit sent;
    int opcode;
    int status;
    logic [15:0] first;
    logic [15:0] second;
    read_queue candidates;
    bit reads;
    bit done;
    bit voided;
    logic [15:0] data;
    int answer_status;
    bit profile_read;
    bit cm_read;
    bit held_back;
    bit late;
    longint answered_cycle;
    longint sent_cycle;
    longint arrival;
    bit timed;
    bit replace;
    int table_used;
    logic [15:0] direct_codes;
    bit direct_freeze [2];
  endclass

  command outstanding [$];
  command requests [$];
  longint response_cycle = -1;
  realtime response_time;
  realtime last_taken_time;

  // CONNECT response times, judged at the ports
  bit connect_timing = 0;
  longint clk_origin_ps = 0;
  longint mclk_origin_ps = 0;
  command connect_watch [$];
  longint apply_edges [$];
  longint boundary_edges [$];
  int timed_counts [4] = '{0, 0, 0, 0};
  int longest_wait = 0;

  // latency of profile register reads, last packet byte to first response byte, in clk cycles
  int profile_reads = 0;
  int profile_read_least = 0;
  int profile_read_most = 0;
  int profile_read_latencies [$];

  // the same for CM_READ, whose read-back waits for a cycle without egress requests
  int cm_reads = 0;
  int cm_read_least = 0;
  int cm_read_most = 0;
  bit lookup_case = 0;
  int lookup_first_frame = 0;
  int connect_outstanding = 0;
  bit connect_cut_allowed = 0;
  bit boundary_in_flight = 0;
  command connects_cut [$];

  // the first response after a management reset, for the runs that cut a command with it
  bit after_reset_watch = 0;
  logic [7:0] after_reset [$];
  longint after_reset_cycle = -1;

  // tributaries and lines

  function automatic int trib_of(input int lane, input int ts);
    if (model.lane_e1[lane])
      return ts / 32;
    return ts >= 1008 ? -1 : ts / 24;
  endfunction

  function automatic int line_length(input int kind);
    if (kind == TYPE_SF)
      return 12;
    if (kind == TYPE_ESF)
      return 24;
    if (kind == TYPE_CAS)
      return 16;
    return 24;
  endfunction

  function automatic int ingress_mfp(input int lane, input int ts);
    int t;
    t = trib_of(lane, ts);
    if (t < 0)
      return spare_mfp;
    if (ig_lost[lane][t])
      return 31;
    if (ig_force[lane][t] >= 0)
      return ig_force[lane][t];
    return (frame_no + ig_phase[lane][t]) % line_length(line_type[lane][t]);
  endfunction

  // a mapper gives no alignment for a tributary without signaling
  function automatic int egress_mfp(input int lane, input int ts);
    int t;
    t = trib_of(lane, ts);
    if (t < 0 || line_type[lane][t] == TYPE_NONE || eg_lost[lane][t])
      return 31;
    if (eg_force[lane][t] >= 0)
      return eg_force[lane][t];
    return (frame_no + eg_phase[lane][t]) % line_length(line_type[lane][t]);
  endfunction

  function automatic int multiframe_count(input int lane, input int t, input int frame = -1);
    return ((frame < 0 ? frame_no : frame) + ig_phase[lane][t]) / line_length(line_type[lane][t]);
  endfunction

  function automatic logic [3:0] planned_code(input int channel, input int count);
    int index;
    index = count - plan_base[channel] + 1;
    if (index < 0)
      index = 0;
    if (index >= plan_codes[channel].size())
      index = plan_codes[channel].size() - 1;
    return plan_codes[channel][index];
  endfunction

  function automatic logic [3:0] line_abcd(input int channel, input int frame = -1);
    int lane;
    int t;
    int count;
    lane = channel / 1024;
    t = trib_of(lane, channel % 1024);
    count = t < 0 ? 0 : multiframe_count(lane, t, frame);
    case (script[channel])
      1: return count < 2 ? script_first[channel] : script_second[channel];
      2: return count == 3 ? script_second[channel] : script_first[channel];
      3: return 4'((channel * 7 + channel / 1024 * 5 + (count + channel % 2) / 2 * 5) ^ ((count + channel % 2) / 2 * ((count + channel % 2) / 2)));
      4: return (count == 2 || count >= 4) ? script_second[channel] : script_first[channel];
      5: return planned_code(channel, count);
      default: return script_first[channel];
    endcase
  endfunction

  function automatic logic [7:0] ingress_byte(input int lane, input int ts, input int mfp);
    logic [7:0] data;
    logic [3:0] value;
    int t;
    int kind;
    int first;
    data = random_byte();
    t = trib_of(lane, ts);
    if (t < 0)
      return data;
    kind = line_type[lane][t];
    if (kind == TYPE_SF || kind == TYPE_ESF) begin
      value = line_abcd(lane * 1024 + ts);
      if (mfp == 5)
        data[0] = value[3];
      else if (mfp == 11)
        data[0] = value[2];
      else if (mfp == 17)
        data[0] = value[1];
      else if (mfp == 23)
        data[0] = value[0];
    end else if (kind == TYPE_CAS && ts % 32 == 16) begin
      first = lane * 1024 + ts - 16;
      if (mfp == 0)
        data = 8'h0B;
      else if (mfp < 16)
        data = {line_abcd(first + mfp), line_abcd(first + mfp + 16)};
    end
    return data;
  endfunction

  function automatic void shuffle(inout int items[$]);
    int other;
    int keep;
    for (int i = items.size() - 1; i > 0; i--) begin
      other = below(i + 1);
      keep = items[i];
      items[i] = items[other];
      items[other] = keep;
    end
  endfunction

  function automatic void plan_frame();
    for (int k = 0; k < 4; k++) begin
      ig_plan[k] = ig_set[k];
      eg_plan[k] = eg_set[k];
      eg_plan_offsets[k] = eg_offsets[k];
      if (shuffle_plans && eg_mode[k] != MODE_SCHEDULE) begin
        shuffle(ig_plan[k]);
        shuffle(eg_plan[k]);
      end
    end
  endfunction

  // no boundary while a CONNECT is in flight, since its staging time is then unknown, unless
  // the table is full and nothing can drain before the boundary
  function automatic bit boundary_allowed();
    int draining;
    if (!boundaries_on || !model.core_up)
      return 0;
    if (boundary_every > 1 && frame_no % boundary_every != 0)
      return 0;
    foreach (model.changes[i])
      if (model.changes[i].state == APPLIED && cycle - model.changes[i].applied_at < DRAIN_WINDOW + 4)
        foreach (model.changes[j])
          if (model.changes[j].state == STAGED && model.changes[j].dest == model.changes[i].dest)
            return 0;
    if (connect_outstanding > 0 && !boundary_in_flight) begin
      draining = 0;
      foreach (model.changes[i])
        if (model.changes[i].state == APPLIED && cycle - model.changes[i].applied_at < DRAIN_WINDOW)
          draining++;
      return model.count_state(STAGED) + model.count_state(ARMED) >= PENDING_ENTRIES && draining == 0;
    end
    return 1;
  endfunction

  // drivers, set up at the falling edge for the next rising edge

  always @(negedge clk)
    if (powered) begin : traffic_driver
      longint next;
      bit drive;
      int ts;
      int mfp;
      egress_shot_t shot;
      next = cycle + 1;
      fr_frame = 1'b0;
      fr_mframe = random32() % 2 == 1;
      for (int k = 0; k < 4; k++) begin
        ig_valid[k] = 1'b0;
        ig_data[k] = random_byte();
        ig_ts[k] = 10'(random32());
        ig_mfp[k] = 5'(random32());
        eg_strobe[k] = 1'b0;
        eg_ts[k] = 10'(random32());
        eg_mfp[k] = 5'(random32());
      end

      // nothing is offered while rst_n is high but the domain is still in reset
      drive = core_state == CORE_UP || !rst_n;

      if (markers_on && next >= next_marker) begin
        if (model.core_up && next >= model.sweep_end - SWEEP_MARGIN - 2 && next <= model.sweep_end + SWEEP_MARGIN + 2) begin
          next_marker = model.sweep_end + SWEEP_MARGIN + 3;
        end else if (drive) begin
          fr_frame = 1'b1;
          fr_mframe = boundary_allowed() || planned_boundary(frame_no + 1);
          frame_start = next;
          next_marker = next + frame_length;
          frame_no++;
          scenario_frame();
          plan_frame();
          frame_events();
        end
      end

      if (probe_core_first && core_state == CORE_UP && rst_n && cycle == core_exit_cycle) begin
        probe_core_first = 0;
        probe_done = 1;
        if (markers_on && next - marker_seen >= 100) begin
          fr_frame = 1'b1;
          fr_mframe = 1'b0;
          frame_start = next;
          next_marker = next + frame_length;
          frame_no++;
          scenario_frame();
          plan_frame();
        end
        ig_valid[probe_channel / 1024] = 1'b1;
        ig_ts[probe_channel / 1024] = 10'(probe_channel % 1024);
        ig_mfp[probe_channel / 1024] = 5'(ingress_mfp(probe_channel / 1024, probe_channel % 1024));
        ig_data[probe_channel / 1024] = probe_byte;
        ig_last[probe_channel / 1024] = next;
        for (int k = 0; k < 4; k++) begin
          if (next - eg_last[k] >= 4) begin
            eg_strobe[k] = 1'b1;
            eg_ts[k] = 10'(1020 + k);
            eg_mfp[k] = 5'(egress_mfp(k, int'(eg_ts[k])));
            eg_last[k] = next;
          end
        end
      end else if (traffic_on && drive) begin
        for (int k = 0; k < 4; k++) begin
          if (shot_ts[k] >= 0 && next == shot_at[k]) begin
            ts = shot_ts[k];
            shot_ts[k] = -1;
            mfp = ingress_mfp(k, ts);
            ig_valid[k] = 1'b1;
            ig_ts[k] = 10'(ts);
            ig_mfp[k] = 5'(mfp);
            ig_data[k] = ingress_byte(k, ts, mfp);
            if (shot_bit[k] >= 0)
              ig_data[k][0] = 1'(shot_bit[k]);
            shot_bit[k] = -1;
            ig_last[k] = next;
            line_sent(k, ts, mfp, next);
          end else if (ig_plan[k].size() > 0 && next - ig_last[k] >= 8 && !(probe_core_first && k == probe_channel / 1024)) begin
            if (ig_mode[k] == MODE_PERIODIC ? (next - ig_offset[k]) % ig_period[k] == 0 : below(256) < ig_prob[k]) begin
              ts = ig_plan[k].pop_front();
              mfp = ingress_mfp(k, ts);
              ig_valid[k] = 1'b1;
              ig_ts[k] = 10'(ts);
              ig_mfp[k] = 5'(mfp);
              ig_data[k] = ingress_byte(k, ts, mfp);
              ig_last[k] = next;
              line_sent(k, ts, mfp, next);
            end
          end
          if (eg_shots[k].size() > 0 && eg_shots[k][0].at <= next) begin
            shot = eg_shots[k].pop_front();
            if (shot.at < next) begin
              fail($sformatf("bench: the strobe of lane %0d ts %0d due at cycle %0d was not made", k, shot.ts, shot.at));
            end else begin
              eg_strobe[k] = 1'b1;
              eg_ts[k] = 10'(shot.ts);
              eg_mfp[k] = 5'(shot.mfp);
              eg_last[k] = next;
            end
          end else if (eg_plan[k].size() > 0 && next - eg_last[k] >= 4) begin
            if (eg_mode[k] == MODE_SCHEDULE ? next - frame_start == longint'(eg_plan_offsets[k][0]) :
                eg_mode[k] == MODE_PERIODIC ? (next - eg_offset[k]) % eg_period[k] == 0 : below(256) < eg_prob[k]) begin
              ts = eg_plan[k].pop_front();
              if (eg_mode[k] == MODE_SCHEDULE)
                void'(eg_plan_offsets[k].pop_front());
              eg_strobe[k] = 1'b1;
              eg_ts[k] = 10'(ts);
              eg_mfp[k] = 5'(egress_mfp(k, ts));
              eg_last[k] = next;
            end
          end
        end
      end
    end

  // the model takes what the block takes, at the same edge

  always @(posedge clk)
    if (powered) begin : core_monitor
      bit accepting;
      bit strobing [4];
      pending_t item;
      byte_queue values;
      bit any;
      bit matched;
      int latency;
      cycle++;
      model.now = cycle;
      if (cycle == 1)
        clk_origin_ps = picoseconds($realtime);
      while (connect_watch.size() > 0 && connect_watch[0].arrival <= cycle)
        table_snapshot(connect_watch.pop_front());
      accepting = core_state == CORE_UP && rst_n;
      if (!rst_n) begin
        core_state = CORE_DOWN;
        core_high_edges = 0;
      end else if (core_state != CORE_UP) begin
        core_high_edges++;
        if (core_high_edges == 2) begin
          core_state = CORE_UP;
          core_exit_cycle = cycle;
          model.core_release(cycle);
        end
      end

      // interface rules of the framers, mappers and markers
      for (int k = 0; k < 4; k++) begin
        if (ig_valid[k]) begin
          if (cycle - ig_seen[k] < 8)
            fail($sformatf("bench broke the framer rule on lane %0d", k));
          ig_seen[k] = cycle;
        end
        if (eg_strobe[k]) begin
          if (cycle - eg_seen[k] < 4)
            fail($sformatf("bench broke the mapper rule on lane %0d", k));
          eg_seen[k] = cycle;
        end
      end
      if (fr_frame) begin
        if (cycle - marker_seen < 100)
          fail("bench markers too close");
        marker_seen = cycle;
      end

      if (accepting) begin
        if (fr_frame && fr_mframe) begin
          boundary_edges.push_back(cycle + 1);
          if (model.count_state(ARMED) > 0)
            apply_edges.push_back(cycle + 1);
        end
        while (boundary_edges.size() > 8)
          void'(boundary_edges.pop_front());
        while (apply_edges.size() > 0 && apply_edges[0] < cycle - 4 * DRAIN_WINDOW)
          void'(apply_edges.pop_front());
        if (fr_frame)
          model.marker(fr_mframe);
        if (fr_frame && fr_mframe)
          boundaries_seen++;
        for (int k = 0; k < 4; k++)
          if (ig_valid[k])
            model.ingress(k, int'(ig_ts[k]), ig_data[k], int'(ig_mfp[k]));
        for (int k = 0; k < 4; k++) begin
          strobing[k] = eg_strobe[k];
          if (strobing[k]) begin
            last_strobe[k] = cycle;
            if (channel_strobed[1024 * k + int'(eg_ts[k])] == longint'(frame_no))
              fail($sformatf("bench strobed lane %0d ts %0d twice in one frame", k, eg_ts[k]));
            channel_strobed[1024 * k + int'(eg_ts[k])] = frame_no;
            if (model.sig_type(1024 * k + int'(eg_ts[k])) == TYPE_CAS && eg_ts[k] % 32 == 16)
              ts16_strobes.push_back(cycle);
          end
        end
        while (ts16_strobes.size() > 0 && cycle - ts16_strobes[0] >= 9720)
          void'(ts16_strobes.pop_front());
        if (ts16_strobes.size() > 128)
          fail("bench sent more than 128 timeslot 16 strobes in 9,720 cycles");
        for (int k = 0; k < 4; k++) begin
          if (strobing[k]) begin
            any = 0;
            for (int j = 0; j < 4; j++)
              if (j != k && cycle - last_strobe[j] <= 3)
                any = 1;
            model.strobe(k, int'(eg_ts[k]), int'(eg_mfp[k]), any, item.request);
            item.frame = frame_no;
            lane_queue[k].push_back(item);
          end
        end
      end

      // bytes on the egress lanes, judged once rst_n has acted at an edge
      for (int k = 0; k < 4; k++) begin
        if (eg_valid[k] !== 1'b0 && core_reset_acted) begin
          if (eg_valid[k] !== 1'b1) begin
            fail($sformatf("eg%0d_valid unknown", k));
          end else if (lane_queue[k].size() == 0) begin
            fail($sformatf("eg%0d_valid with no strobe waiting", k));
          end else begin
            item = lane_queue[k].pop_front();
            latency = int'(cycle - item.request.cycle);
            if (latency < 6 || latency > 9)
              fail($sformatf("lane %0d ts %0d: byte %0d cycles after its strobe", k, item.request.ts, latency));
            if (!item.request.contended) begin
              if (latency != 6)
                fail($sformatf("lane %0d ts %0d: uncontended strobe answered after %0d cycles", k, item.request.ts, latency));
              if (latency > max_latency)
                max_latency = latency;
            end
            if (item.request.applied)
              apply_edges.push_back(item.request.cycle + latency - 3);
            model.expected(item.request, values, any);
            matched = any;
            foreach (values[i])
              if (values[i] === eg_data[k])
                matched = 1;
            checked_bytes++;
            if (serve_log_on)
              served.push_back('{lane: k, ts: item.request.ts, mfp: item.request.mfp, frame: item.frame, strobed: item.request.cycle,
                                 latency: latency, data: eg_data[k]});
            if (watching)
              check_line(item.request, item.frame, eg_data[k]);
            model.egress_seen(item.request, eg_data[k]);
            if (!matched) begin
              fail($sformatf("lane %0d ts %0d mfp %0d strobed at %0d (kind %0d entry %h): byte %h, expected %p",
                             k, item.request.ts, item.request.mfp, item.request.cycle, item.request.kind,
                             item.request.entry, eg_data[k], values));
            end
            if (item.frame == measured_frame && !any && matched)
              measured_good++;
            if (item.request.kind == OUT_SWITCHED && !item.request.entry[15] && int'(item.request.entry[11:0]) == probe_channel && !any && matched)
              probe_checked++;
            if (item.frame == measured_frame)
              measured_total++;
          end
        end
        if (lane_queue[k].size() > 0 && cycle - lane_queue[k][0].request.cycle > 9) begin
          fail($sformatf("lane %0d ts %0d: no byte for the strobe at %0d", k, lane_queue[k][0].request.ts, lane_queue[k][0].request.cycle));
          void'(lane_queue[k].pop_front());
        end
      end

      // values that reads in flight may return
      foreach (outstanding[i]) begin
        if (outstanding[i].reads)
          gather(outstanding[i]);
        if (outstanding[i].profile_read && !outstanding[i].late && !(i == 0 && response_cycle >= 0)
            && cycle - outstanding[i].sent_cycle > FRAME_CYCLES) begin
          outstanding[i].late = 1;
          fail($sformatf("REG_READ %h not answered within one frame of its packet", outstanding[i].first));
        end
        if (outstanding[i].cm_read && !outstanding[i].late && !outstanding[i].held_back && !(i == 0 && response_cycle >= 0)
            && cycle - outstanding[i].sent_cycle > FRAME_CYCLES) begin
          outstanding[i].late = 1;
          fail($sformatf("CM_READ %h not answered within one frame of its packet", outstanding[i].first));
        end
      end

      if (model.complaint != "") begin
        fail({"bench: ", model.complaint});
        model.complaint = "";
      end
      if (!rst_n)
        core_reset_acted = 1;
    end

  function automatic void gather(command item);
    read_queue found;
    bit seen;
    int channel;
    channel = int'(item.first[11:0]);
    if (watching && item.opcode == OP_SIG_READ && watched[channel]) begin
      item.direct_codes = item.direct_codes | direct_codes[channel];
      item.direct_freeze[direct_freeze[channel]] = 1;
      if (cycle - direct_changed_at[channel] <= model.window(channel, direct_changed_at[channel])) begin
        item.direct_codes = item.direct_codes | direct_codes_previous[channel];
        item.direct_freeze[direct_freeze_previous[channel]] = 1;
      end
    end
    model.read_values(item.opcode, item.first, found);
    foreach (found[i]) begin
      seen = 0;
      foreach (item.candidates[j])
        if (item.candidates[j] == found[i])
          seen = 1;
      if (!seen)
        item.candidates.push_back(found[i]);
    end
  endfunction

  // management domain

  always @(negedge mclk)
    if (powered) begin : out_ready_driver
      cfg_out_ready = below(256) < out_ready_prob;
    end

  always @(posedge mclk)
    if (powered) begin : mgmt_monitor
      bit up_before;
      mcycle++;
      if (mcycle == 1)
        mclk_origin_ps = picoseconds($realtime);
      up_before = mgmt_state == CORE_UP && mrst_n;
      if (!mrst_n) begin
        mgmt_state = CORE_DOWN;
        mgmt_high_edges = 0;
      end else if (mgmt_state != CORE_UP) begin
        mgmt_high_edges++;
        if (mgmt_high_edges == 2)
          mgmt_state = CORE_UP;
      end
      if (core_state != CORE_UP || !rst_n) begin
        if (core_down_since_mcycle < 0)
          core_down_since_mcycle = mcycle;
      end else begin
        core_down_since_mcycle = -1;
      end

      in_taken = cfg_in_valid && cfg_in_ready;
      if (in_taken)
        last_taken_time = $realtime;

      // no transfer while either domain is in reset or the sweep runs
      if (cfg_in_ready === 1'b1) begin
        if (!up_before)
          fail("cfg_in_ready high while mrst_n holds the management domain in reset");
        else if (core_down_since_mcycle >= 0 && mcycle - core_down_since_mcycle > 3)
          fail("cfg_in_ready high while the core domain is in reset");
        else if (model.core_up && cycle < model.sweep_end - SWEEP_MARGIN)
          fail("cfg_in_ready high during the initialization sweep");
      end
      if (!mrst_n && cfg_out_valid !== 1'b0)
        fail("cfg_out_valid high during mrst_n");

      if (probe_mgmt_first && up_before && !probe_mgmt_seen) begin
        probe_mgmt_seen = 1;
        if (!(cfg_in_valid && cfg_in_ready))
          fail("no configuration byte taken in the first cycle after mrst_n ended");
      end

      // dropped packets hold cfg_in_ready low for at most 4 cycles
      if (drop_check) begin
        if (cfg_in_ready)
          drop_check = 0;
        else if (mcycle - drop_end >= 4 && up_before && core_down_since_mcycle < 0 && !(model.core_up && cycle < model.sweep_end + SWEEP_MARGIN)) begin
          fail("cfg_in_ready low for more than 4 cycles after a dropped packet");
          drop_check = 0;
        end
      end

      // response stream
      if (out_waiting && mcycle > void_until && up_before) begin
        if (cfg_out_valid !== 1'b1 || cfg_out_data !== out_waiting_data)
          fail("cfg_out_valid or cfg_out_data changed while cfg_out_ready was low");
      end
      if (mcycle <= void_until || !up_before) begin
        response.delete();
        response_cycle = -1;
      end else if (cfg_out_valid === 1'b1) begin
        if (response.size() == 0 && response_cycle < 0) begin
          response_cycle = cycle;
          response_time = $realtime;
        end
        if (cfg_out_ready) begin
          response.push_back(cfg_out_data);
          if (response.size() == 6) begin
            take_response();
            response.delete();
            response_cycle = -1;
          end
        end
      end else if (response.size() > 0) begin
        fail("cfg_out_valid fell inside a response");
        response.delete();
        response_cycle = -1;
      end
      out_waiting = cfg_out_valid === 1'b1 && !cfg_out_ready;
      out_waiting_data = cfg_out_data;

      // a response held by cfg_out_ready lifts the bound of the commands behind it
      if (out_waiting && mcycle > void_until && up_before)
        foreach (outstanding[i])
          if (i > 0)
            outstanding[i].held_back = 1;
    end

  function automatic void take_response();
    command item;
    byte_queue head;
    logic [15:0] data;
    bit matched;
    checked_responses++;
    if (after_reset_watch && after_reset_cycle < 0) begin
      after_reset = response;
      after_reset_cycle = cycle;
    end
    for (int i = 0; i < 4; i++)
      head.push_back(response[i]);
    if (crc16(head) != {response[4], response[5]})
      fail($sformatf("response %p has a bad CRC", response));
    if (outstanding.size() == 0) begin
      fail($sformatf("response %p with no command outstanding", response));
      return;
    end
    item = outstanding.pop_front();
    if (item.opcode == OP_CONNECT && connect_outstanding > 0)
      connect_outstanding--;
    item.answered_cycle = response_cycle;
    if (item.profile_read)
      profile_read_latency(item);
    if (item.cm_read)
      cm_read_latency(item);
    data = {response[2], response[3]};
    item.data = data;
    item.answer_status = int'(response[1]);
    item.done = 1;
    if (response[0] != (8'h80 | 8'(item.opcode)))
      fail($sformatf("response opcode %h for command %h", response[0], item.opcode));
    if (int'(response[1]) != item.status) begin
      fail($sformatf("command %h %h %h: status %h, expected %0d", item.opcode, item.first, item.second, response[1], item.status));
      return;
    end
    if (response[1] != 8'h00) begin
      if (data != 16'h0000)
        fail($sformatf("command %h: error response carries data %h", item.opcode, data));
      return;
    end
    case (item.opcode)
      OP_STATUS: begin
        if (!model.status_matches(data))
          fail($sformatf("STATUS %h, expected bad CRC %0d..%0d and length %0d..%0d", data,
                         model.bad_crc_low, model.bad_crc_high, model.length_low, model.length_high));
      end
      OP_REG_WRITE, OP_CONNECT: begin
        if (data != 16'h0000)
          fail($sformatf("command %h: data %h, expected 0", item.opcode, data));
        if (item.timed)
          connect_time_check(item);
        model.execute(item.opcode, item.first, item.second);
      end
      default: begin
        gather(item);
        matched = 0;
        foreach (item.candidates[i])
          if ((data & item.candidates[i].mask) == (item.candidates[i].value & item.candidates[i].mask))
            matched = 1;
        if (!matched)
          fail($sformatf("command %h %h: read %h, expected one of %p", item.opcode, item.first, data, item.candidates));
        else if (item.opcode == OP_REG_READ)
          model.settle(item.first, data);
        if (watching && item.opcode == OP_SIG_READ)
          check_state(item, data);
      end
    endcase
  endfunction

  function automatic void profile_read_latency(command item);
    int latency;
    latency = int'(response_cycle - item.sent_cycle);
    if (latency > FRAME_CYCLES)
      fail($sformatf("REG_READ %h answered %0d cycles after its packet, over one frame", item.first, latency));
    if (profile_reads == 0 || latency < profile_read_least)
      profile_read_least = latency;
    if (latency > profile_read_most)
      profile_read_most = latency;
    profile_reads++;
    if (lookup_case)
      profile_read_latencies.push_back(latency);
  endfunction

  function automatic void cm_read_latency(command item);
    int latency;
    latency = int'(response_cycle - item.sent_cycle);
    if (item.held_back)
      return;
    if (latency > FRAME_CYCLES)
      fail($sformatf("CM_READ %h answered %0d cycles after its packet, over one frame", item.first, latency));
    if (cm_reads == 0 || latency < cm_read_least)
      cm_read_least = latency;
    if (latency > cm_read_most)
      cm_read_most = latency;
    cm_reads++;
  endfunction

  // CONNECT response times

  // The ports show when a CONNECT's last byte is taken and when its first response byte is
  // offered. Between the two lie the table's own cycles (Interface, Connection changes) and
  // a crossing into the core and one back, whose fixed latencies were measured once on this
  // design against the table's own cycles:
  // - the table registers the command at the fourth clk edge after the first clk edge that
  //   follows the third mclk edge after the one that took the last byte;
  // - the first response byte is seen at the fourth mclk edge after the first one that
  //   follows the second clk edge after the write.
  // The first gives the registering edge exactly. The second places the write at the one or
  // two clk edges of one mclk period, and the earliest of them is held to the bound: 2 cycles
  // with a free entry or a staged change to replace, 4 when a boundary arms that staged
  // change during the search, and 2 after the drain frees an entry when none was free. A
  // write late by 2 cycles moves the response by a whole mclk period at every phase.
  localparam int CONNECT_IN_MCLK = 3;
  localparam int CONNECT_IN_CLK = 4;
  localparam int CONNECT_OUT_CLK = 2;
  localparam int CONNECT_OUT_MCLK = 4;
  localparam int TIMED_FREE = 0;
  localparam int TIMED_REPLACE = 1;
  localparam int TIMED_BOUNDARY = 2;
  localparam int TIMED_WAIT = 3;

  function automatic longint picoseconds(input realtime value);
    return longint'(value * 1000.0);
  endfunction

  function automatic longint clock_ps();
    return longint'(clk_period * 1000.0);
  endfunction

  function automatic longint mclk_ps();
    return longint'(mclk_period * 1000.0);
  endfunction

  // the cycle count that the first clk edge after a time starts
  function automatic longint clk_edge_after(input longint time_ps);
    return (time_ps - clk_origin_ps) / clock_ps() + 2;
  endfunction

  // what the table held when the command reached it, after every boundary armed before that
  function automatic void table_snapshot(command item);
    item.replace = 0;
    item.table_used = 0;
    foreach (model.changes[i]) begin
      if (model.changes[i].dest == int'(item.first[11:0]) && model.changes[i].state == STAGED)
        item.replace = 1;
      if (model.changes[i].state != APPLIED || cycle - model.changes[i].applied_at < DRAIN_WINDOW + 10)
        item.table_used++;
    end
  endfunction

  // Without a free entry the write waits for the drain, which picks an applied entry in the
  // cycle its apply ends, never in the three cycles after a boundary edge, and frees it three
  // edges later. An entry applied more than 100 cycles earlier has been freed already.
  function automatic longint first_free(command item);
    longint pick;
    pick = -1;
    foreach (apply_edges[i])
      if (apply_edges[i] >= item.arrival - DRAIN_WINDOW && (pick < 0 || apply_edges[i] < pick))
        pick = apply_edges[i];
    if (pick < 0)
      return -1;
    if (pick < item.arrival)
      pick = item.arrival;
    foreach (boundary_edges[i])
      if (pick >= boundary_edges[i] && pick < boundary_edges[i] + 3)
        pick = boundary_edges[i] + 3;
    return pick + 3;
  endfunction

  function automatic void connect_time_check(command item);
    longint window_end;
    longint first_write;
    longint last_write;
    longint freed;
    int bound;
    int kind;
    bit boundary_near;
    string reason;
    window_end = picoseconds(response_time) - CONNECT_OUT_MCLK * mclk_ps() - CONNECT_OUT_CLK * clock_ps();
    first_write = clk_edge_after(window_end - mclk_ps() - 1);
    last_write = clk_edge_after(window_end - 1) - 1;

    boundary_near = 0;
    foreach (boundary_edges[i])
      if (boundary_edges[i] == item.arrival + 1 || boundary_edges[i] == item.arrival + 2)
        boundary_near = 1;
    bound = 2;
    if (item.replace) begin
      kind = TIMED_REPLACE;
      reason = "a staged change to replace";
      if (boundary_near) begin
        kind = TIMED_BOUNDARY;
        bound = 4;
        reason = "a boundary arming the staged change during the search";
      end
    end else begin
      kind = TIMED_FREE;
      reason = "a free entry";
    end
    if (item.table_used >= PENDING_ENTRIES && (!item.replace || boundary_near)) begin
      kind = TIMED_WAIT;
      freed = first_free(item);
      if (freed < 0) begin
        fail($sformatf("CONNECT to channel %0d waited for a full table, and no apply was seen that could free an entry", item.first));
        return;
      end
      if (int'(freed + 2 - item.arrival) > bound)
        bound = int'(freed + 2 - item.arrival);
      reason = $sformatf("the first entry freed, at cycle %0d", freed);
    end

    timed_counts[kind]++;
    if (kind == TIMED_WAIT && first_write - item.arrival > longest_wait)
      longest_wait = int'(first_write - item.arrival);
    if (last_write - item.arrival < 2)
      fail($sformatf("CONNECT to channel %0d answered as if written %0d cycles after it reached the table at cycle %0d: the crossing latencies do not hold",
                     item.first, last_write - item.arrival, item.arrival));
    else if (first_write - item.arrival > bound)
      fail($sformatf("CONNECT to channel %0d written %0d to %0d cycles after it reached the table at cycle %0d, over the %0d allowed with %s",
                     item.first, first_write - item.arrival, last_write - item.arrival, item.arrival, bound, reason));
  endfunction

  // configuration stream

  // a byte taken while rst_n is on its way into the management domain belongs to a command
  // in flight, which rst_n aborts

  task automatic send_bytes(input byte_queue bytes, output bit aborted);
    int index;
    aborted = 0;
    sender_busy = 1;
    index = 0;
    while (index < bytes.size()) begin
      cfg_in_valid = 1'b1;
      cfg_in_data = bytes[index];
      @(negedge mclk);
      if (in_taken) begin
        index++;
        if (core_down_since_mcycle >= 0 || mcycle <= core_cut_until)
          cut_by_core = 1;
      end
      if (sender_abort && !hold_through_reset) begin
        aborted = 1;
        break;
      end
    end
    cfg_in_valid = 1'b0;
    cfg_in_data = random_byte();
    sender_abort = 0;
    sender_busy = 0;
  endtask

  task automatic issue(input byte_queue bytes, input command item);
    bit aborted;
    int kind;
    cut_by_mrst = 0;
    cut_by_core = 0;
    send_bytes(bytes, aborted);
    if (cut_by_core && !aborted)
      model.packet_maybe_counted();
    if (aborted || cut_by_mrst || cut_by_core) begin
      item.voided = 1;
      return;
    end
    kind = model.judge(bytes, item.opcode, item.status, item.first, item.second);
    if (kind != PACKET_RESPONSE) begin
      drop_end = mcycle;
      drop_check = 1;
      item.done = 1;
      return;
    end
    item.reads = item.status == 0 && (item.opcode == OP_REG_READ || item.opcode == OP_CM_READ || item.opcode == OP_SIG_READ);
    item.profile_read = item.status == 0 && item.opcode == OP_REG_READ && item.first[15:12] == 4'h1;
    item.cm_read = item.status == 0 && item.opcode == OP_CM_READ;
    item.sent_cycle = cycle;
    if (connect_timing && item.opcode == OP_CONNECT && item.status == 0) begin
      item.arrival = clk_edge_after(picoseconds(last_taken_time) + CONNECT_IN_MCLK * mclk_ps()) + CONNECT_IN_CLK;
      item.timed = 1;
      connect_watch.push_back(item);
    end
    if (item.reads)
      gather(item);
    outstanding.push_back(item);
    if (item.opcode == OP_CONNECT)
      connect_outstanding++;
  endtask

  // one process sends every packet, so that the scenarios stay small
  initial begin : command_server
    command next;
    forever begin
      @(negedge mclk);
      if (requests.size() > 0) begin
        next = requests.pop_front();
        issue(next.bytes, next);
        next.sent = 1;
      end
    end
  end

  function automatic command post(input byte_queue bytes);
    command item;
    item = new();
    item.bytes = bytes;
    item.direct_codes = 16'h0000;
    item.direct_freeze = '{0, 0};
    requests.push_back(item);
    return item;
  endfunction

  // level 1 waits until the packet is sent, 2 until it is answered
  task automatic await(input command item, input int level);
    int waited;
    waited = 0;
    while (level >= 1 && !item.sent)
      @(posedge mclk);
    while (level >= 2 && !item.done && !item.voided) begin
      @(posedge mclk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("no response to command %h %h", item.opcode, item.first));
        break;
      end
    end
  endtask

  task automatic wait_idle_config();
    int waited;
    longint answered;
    waited = 0;
    answered = checked_responses;
    while (requests.size() > 0 || outstanding.size() > 0 || sender_busy) begin
      @(posedge mclk);
      waited++;
      if (checked_responses != answered) begin
        answered = checked_responses;
        waited = 0;
      end
      if (waited > 20000) begin
        fail("configuration responses never came");
        break;
      end
    end
  endtask

  function automatic byte_queue payload2(input int opcode, input logic [15:0] first);
    byte_queue bytes;
    bytes.push_back(8'(opcode));
    bytes.push_back(first[15:8]);
    bytes.push_back(first[7:0]);
    return packet(bytes);
  endfunction

  function automatic byte_queue payload4(input int opcode, input logic [15:0] first, input logic [15:0] second);
    byte_queue bytes;
    bytes.push_back(8'(opcode));
    bytes.push_back(first[15:8]);
    bytes.push_back(first[7:0]);
    bytes.push_back(second[15:8]);
    bytes.push_back(second[7:0]);
    return packet(bytes);
  endfunction

  function automatic void reg_write(input logic [15:0] address, input logic [15:0] data);
    void'(post(payload4(OP_REG_WRITE, address, data)));
  endfunction

  task automatic reg_write_wait(input logic [15:0] address, input logic [15:0] data);
    await(post(payload4(OP_REG_WRITE, address, data)), 2);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [15:0] data);
    command item;
    item = post(payload2(OP_REG_READ, address));
    await(item, 2);
    data = item.data;
  endtask

  function automatic void connect(input int dest, input logic [15:0] entry);
    void'(post(payload4(OP_CONNECT, 16'(dest), entry)));
  endfunction

  task automatic connect_wait(input int dest, input logic [15:0] entry);
    await(post(payload4(OP_CONNECT, 16'(dest), entry)), 2);
  endtask

  function automatic void read_async(input int opcode, input logic [15:0] argument);
    void'(post(payload2(opcode, argument)));
  endfunction

  task automatic status_read();
    byte_queue bytes;
    bytes.push_back(8'(OP_STATUS));
    await(post(packet(bytes)), 2);
  endtask

  // resets

  function automatic void void_commands();
    foreach (outstanding[i]) begin
      if (outstanding[i].opcode == OP_REG_WRITE && outstanding[i].status == 0)
        model.write_unsure(outstanding[i].first, outstanding[i].second);
      if (outstanding[i].opcode == OP_CONNECT && outstanding[i].status == 0 && rst_n) begin
        if (connect_cut_allowed)
          connects_cut.push_back(outstanding[i]);
        else
          fail("bench: a CONNECT was cut by mrst_n");
      end
      outstanding[i].voided = 1;
    end
    outstanding.delete();
    connect_outstanding = 0;
  endfunction

  function automatic void core_reset_begins();
    model.core_reset();
    apply_edges.delete();
    boundary_edges.delete();
    for (int k = 0; k < 4; k++)
      lane_queue[k].delete();
    if (sender_busy && !hold_through_reset) begin
      sender_abort = 1;
      model.packet_maybe_counted();
    end
    void_commands();
    void_until = mcycle + 4;
    core_cut_until = mcycle + 4;
    drop_check = 0;
  endfunction

  function automatic void mgmt_reset_begins();
    model.mgmt_reset();
    if (sender_busy)
      cut_by_mrst = 1;
    if (sender_busy && !hold_through_reset)
      sender_abort = 1;
    void_commands();
    void_until = mcycle + 1;
    drop_check = 0;
  endfunction

  // the chosen resets held low for the given time from now
  task automatic pulse_resets(input bit core, input bit mgmt, input real length_ns, input real mgmt_delay_ns = 0.0);
    if (core) begin
      rst_n = 1'b0;
      core_reset_begins();
    end
    if (mgmt && mgmt_delay_ns == 0.0) begin
      mrst_n = 1'b0;
      mgmt_reset_begins();
    end
    if (mgmt && mgmt_delay_ns > 0.0) begin
      #(mgmt_delay_ns);
      mrst_n = 1'b0;
      mgmt_reset_begins();
      #(length_ns - mgmt_delay_ns);
      rst_n = 1'b1;
      #(mgmt_delay_ns);
      mrst_n = 1'b1;
    end else begin
      #(length_ns);
      if (core)
        rst_n = 1'b1;
      if (mgmt)
        mrst_n = 1'b1;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_frames(input int count);
    int target;
    target = frame_no + count;
    while (frame_no < target)
      @(posedge clk);
  endtask

  task automatic wait_core_ready();
    while (!(model.core_up && cycle > model.sweep_end + SWEEP_MARGIN))
      @(posedge clk);
  endtask

  task automatic wait_output_live();
    while (model.idle_out || !model.core_up)
      @(posedge clk);
  endtask

  // one reset of both domains at the start of every run
  task automatic power_up();
    // The resets fall only after a few edges of each clock, when the synchronizer outputs are
    // high. From a random start state an output may start low and never fall, and a flop on a
    // gated clock then misses its asynchronous clear in simulation. The drivers, monitors and
    // the design's assertions wait until then.
    $assertoff;
    repeat (3)
      @(posedge mclk);
    @(negedge clk);
    #(clk_period / 4.0);
    powered = 1;
    rst_n = 1'b0;
    mrst_n = 1'b0;
    $asserton;
    core_reset_begins();
    mgmt_reset_begins();
    #(RESET_NS + 60.0);
    rst_n = 1'b1;
    #(3.3);
    mrst_n = 1'b1;
    wait_core_ready();
  endtask

  // setup helpers

  // the engine and line settings that a run starts from
  function automatic void bench_defaults();
    traffic_on = 0;
    markers_on = 1;
    boundaries_on = 0;
    boundary_every = 1;
    frame_length = 300;
    shuffle_plans = 0;
    out_ready_prob = 256;
    measured_frame = -1;
    watching = 0;
    lookup_case = 0;
    spare_mfp = 31;
    probe_core_first = 0;
    probe_channel = -1;
    serve_log_on = 0;
    served.delete();
    connect_timing = 0;
    for (int k = 0; k < 4; k++) begin
      ig_set[k].delete();
      eg_set[k].delete();
      ig_plan[k].delete();
      eg_plan[k].delete();
      eg_offsets[k].delete();
      eg_plan_offsets[k].delete();
      eg_shots[k].delete();
      shot_ts[k] = -1;
      ig_mode[k] = MODE_RANDOM;
      eg_mode[k] = MODE_RANDOM;
      ig_prob[k] = 128;
      eg_prob[k] = 64;
      ig_period[k] = 8;
      eg_period[k] = 4;
      ig_offset[k] = 0;
      eg_offset[k] = 0;
      for (int t = 0; t < 42; t++) begin
        line_type[k][t] = TYPE_NONE;
        ig_force[k][t] = -1;
        eg_force[k][t] = -1;
        ig_phase[k][t] = 0;
        eg_phase[k][t] = 0;
        ig_lost[k][t] = 0;
        eg_lost[k][t] = 0;
      end
    end
    for (int c = 0; c < 4096; c++) begin
      script[c] = 0;
      script_first[c] = 4'h0;
      script_second[c] = 4'h0;
      watched[c] = 0;
      plan_codes[c].delete();
      plan_states[c].delete();
      direct_codes[c] = 16'h0001;
      direct_codes_previous[c] = 16'h0001;
      direct_freeze[c] = 0;
      direct_freeze_previous[c] = 0;
      direct_changed_at[c] = -1000000;
      direct_confirmed[c] = 0;
      direct_misses[c] = 0;
      line_start[c] = -1000000;
      line_checked[c] = 0;
    end
    line_events.delete();
    boundary_frames.delete();
  endfunction

  function automatic void set_lane(input int lane, input bit e1);
    reg_write(16'h0010 + 16'(lane), {15'd0, e1});
  endfunction

  function automatic void set_trib(input int lane, input int t, input int kind, input int profile_number);
    line_type[lane][t] = kind;
    reg_write(16'h0100 + 16'(64 * lane + t), 16'(kind) | 16'(profile_number << 4));
  endfunction

  function automatic void write_profile(input int profile_number);
    for (int r = 0; r < 36; r++)
      reg_write(16'h1000 + 16'(64 * profile_number + r), 16'(random32()));
    reg_write(16'h1000 + 16'(64 * profile_number + 36), 16'(random32()) & 16'h0FFF);
  endfunction

  function automatic void set_all_sets(input int count);
    for (int k = 0; k < 4; k++) begin
      ig_set[k].delete();
      eg_set[k].delete();
      for (int ts = 0; ts < count; ts++) begin
        ig_set[k].push_back(ts);
        eg_set[k].push_back(ts);
      end
    end
  endfunction

  function automatic void random_modes(input int ig_probability, input int eg_probability);
    for (int k = 0; k < 4; k++) begin
      ig_mode[k] = MODE_RANDOM;
      eg_mode[k] = MODE_RANDOM;
      ig_prob[k] = ig_probability;
      eg_prob[k] = eg_probability;
    end
  endfunction

  function automatic logic [15:0] random_entry(input int source);
    logic [15:0] entry;
    entry = {2'b00, 2'(below(4)), 12'(source)};
    if (below(3) == 0)
      entry[14] = 1'b1;
    if (below(12) == 0)
      entry = {1'b1, 1'(below(2)), 6'(below(64)), random_byte()};
    return entry;
  endfunction

  // scenario hooks at every marker

  function automatic void scenario_frame();
    if (test == "contention")
      contention_modes();
    if (test == "changes" && eg_set[0].size() > 0)
      eg_set[0].push_back(eg_set[0].pop_front());
    if (test == "signaling") begin
      // loss of alignment on lane 2 tributary 0 (ESF, regained in the frame of B) and lane 1
      // tributary 1 (CAS, regained at a multiframe start)
      if (frame_no == 60) begin
        ig_lost[2][0] = 1;
        ig_lost[1][1] = 1;
      end
      if (frame_no == 75) begin
        ig_lost[2][0] = 0;
        ig_phase[2][0] = (24 + 11 - frame_no % 24) % 24;
        ig_lost[1][1] = 0;
        ig_phase[1][1] = (16 - frame_no % 16) % 16;
      end
      // out-of-range mfp on lane 2 tributary 1 (SF)
      if (frame_no == 40)
        ig_force[2][1] = 14;
      if (frame_no == 44) begin
        ig_force[2][1] = -1;
        ig_phase[2][1] = (12 - frame_no % 12) % 12;
      end
      // destination alignment lost for a while on lane 3 tributary 0 (CAS) and lane 2 tributary 2 (ESF)
      eg_lost[3][0] = frame_no >= 90 && frame_no < 100;
      eg_lost[2][2] = frame_no >= 30 && frame_no < 36;

      // destination mfp beyond the multiframe, taken as no alignment
      eg_force[0][2] = frame_no >= 50 && frame_no < 56 ? 14 : -1;
      eg_force[1][2] = frame_no >= 60 && frame_no < 64 ? 20 : -1;
    end
    if (test == "profiles" && lookup_case)
      lookup_case_frame();
    if (test == "held_bits")
      spare_mfp = frame_no % 2 == 0 ? 0 : 31;
  endfunction

  // Lane 1 strobes timeslot 16 of up to 18 CAS tributaries in every sixth frame only. At 240
  // cycles a frame that is at most 7 x 18 = 126 such strobes in any 9,720 cycles.
  function automatic void lookup_case_frame();
    eg_set[1].delete();
    eg_offsets[1].delete();
    if ((frame_no - lookup_first_frame) % 6 == 0) begin
      for (int t = 0; t < 32; t++) begin
        if (line_type[1][t] == TYPE_CAS && eg_set[1].size() < 18) begin
          eg_offsets[1].push_back(8 + 4 * eg_set[1].size() + 1);
          eg_set[1].push_back(32 * t + 16);
        end
      end
    end
  endfunction

  // runs

  task automatic run_workload();
    int dests[$];
    int source;
    int hub;
    frame_length = 2000;
    markers_on = 1;
    boundaries_on = 1;
    boundary_every = 1;
    set_lane(2, 1);
    set_lane(3, 1);
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < (k < 2 ? 42 : 32); t++) begin
        if (k < 2)
          set_trib(k, t, below(8) == 0 ? TYPE_CAS : below(3), below(8) == 0 ? 16 + below(16) : below(6));
        else
          set_trib(k, t, below(8) == 0 ? 1 + below(2) : (below(2) == 0 ? TYPE_NONE : TYPE_CAS), below(6));
        ig_phase[k][t] = below(24);
        eg_phase[k][t] = below(24);
      end
    end
    for (int p = 0; p < 6; p++)
      write_profile(p);
    for (int c = 0; c < 4096; c++) begin
      script[c] = 0;
      script_first[c] = 4'(random32());
    end
    wait_idle_config();

    // connections, in batches that fit the pending table
    for (int c = 0; c < 4096; c++)
      dests.push_back(c);
    shuffle(dests);
    hub = below(4096);
    for (int batch = 0; batch < 3; batch++) begin
      wait_output_live();
      for (int i = 0; i < 64; i++) begin
        source = i % 8 == 0 ? hub : below(4096);
        if (batch < 2 && i % 8 != 0)
          source = 1024 * (i % 2) + 24 * ((batch * 64 + i) / 3 % 42) + below(24);
        if (batch == 2 && i % 8 == 1)
          source = 1024 * below(2) + 1008 + below(16);
        connect(dests[batch * 64 + i], random_entry(source));
      end
      wait_idle_config();
      wait_frames(2);
    end

    // sustained frames
    wait_frames(1);
    frame_length = 9720;
    set_all_sets(1024);
    shuffle_plans = 1;
    random_modes(215, 48);
    for (int k = 0; k < 4; k++) begin
      shuffle(eg_set[k]);
      eg_offsets[k].delete();
      eg_offsets[k].push_back(below(8));
      for (int i = 1; i < 1024; i++)
        eg_offsets[k].push_back(eg_offsets[k][i - 1] + 4 + below(6));
      eg_mode[k] = MODE_SCHEDULE;
    end
    traffic_on = 1;
    $display("FIGURE sustained_start_ns %0d", $time);
    wait_frames(1);
    measured_frame = frame_no + 2;
    for (int i = 0; i < 48; i++) begin
      connect(dests[192 + i], random_entry(i % 3 == 0 ? hub : below(4096)));
      wait_cycles(200);
    end
    wait_idle_config();
    while (frame_no <= measured_frame)
      @(posedge clk);
    traffic_on = 0;
    $display("FIGURE sustained_end_ns %0d", $time);
    wait_cycles(40);
    $display("FIGURE channels_per_frame %0d", measured_good);
    $display("FIGURE strobe_latency_cycles %0d", max_latency);
    if (measured_total != 4096)
      fail($sformatf("%0d strobes in the measured frame, not 4096", measured_total));
    busy_frame_reads(dests);
  endtask

  // The four lanes strobe at the 4-cycle minimum, one request registered in every cycle,
  // through the last 4,096 cycles of one frame and the first 4,096 of the next, across a
  // boundary that arms changes. A CM_READ that reaches the core as the run begins waits for a
  // cycle without requests, at most until the run ends. The frame before the run and the one
  // after it are cut short.
  task automatic busy_frame_reads(input int dests[$]);
    command held;
    longint arrival;
    longint run_end;
    for (int k = 0; k < 4; k++) begin
      eg_mode[k] = MODE_SCHEDULE;
      eg_set[k].delete();
      eg_offsets[k].delete();
      for (int ts = 0; ts < 1024; ts++) begin
        eg_set[k].push_back(ts);
        eg_offsets[k].push_back(FRAME_CYCLES - 4096 + k + 4 * ts);
      end
    end
    if (next_marker > cycle + 120)
      next_marker = cycle + 120;
    wait_frames(1);
    traffic_on = 1;
    for (int k = 0; k < 4; k++)
      for (int ts = 0; ts < 1024; ts++)
        eg_offsets[k][ts] = k + 4 * ts;
    for (int i = 0; i < 8; i++)
      connect(dests[240 + i], random_entry(below(4096)));
    wait_idle_config();

    while (cycle < frame_start + FRAME_CYCLES - 4096 - 12)
      @(posedge clk);
    held = post(payload2(OP_CM_READ, 16'(dests[240])));
    await(held, 1);
    arrival = clk_edge_after(picoseconds(last_taken_time) + CONNECT_IN_MCLK * mclk_ps()) + CONNECT_IN_CLK - frame_start;
    if (arrival < FRAME_CYCLES - 4096 || arrival > FRAME_CYCLES - 4096 + 40)
      fail($sformatf("bench: the CM_READ for the busy run reached the core at cycle %0d of its frame", arrival));
    wait_frames(1);
    run_end = frame_start + 4096;
    for (int k = 0; k < 4; k++) begin
      eg_set[k].delete();
      eg_offsets[k].delete();
    end
    await(held, 2);
    read_channels(OP_CM_READ, dests[240:247]);
    if (next_marker > cycle + 120)
      next_marker = cycle + 120;
    wait_frames(1);
    traffic_on = 0;
    if (held.done)
      $display("CM_READ sent as a run of 8,192 busy cycles began: answered %0d cycles after its packet, %0d cycles after the run",
               held.answered_cycle - held.sent_cycle, held.answered_cycle - run_end);
  endtask

  task automatic wait_boundary();
    int target;
    target = boundaries_seen + 1;
    while (boundaries_seen < target)
      @(posedge clk);
  endtask

  function automatic void set_script(input int channel, input int kind);
    script[channel] = kind;
    script_first[channel] = 4'(random32());
    script_second[channel] = script_first[channel] ^ 4'(1 + below(15));
  endfunction

  function automatic logic [15:0] signaling_entry(input int source);
    return {2'b01, 2'(below(4)), 12'(source)};
  endfunction

  task automatic read_channels(input int opcode, input int channels[$]);
    foreach (channels[i])
      read_async(opcode, 16'(channels[i]));
    wait_idle_config();
  endtask

  function automatic void random_phases();
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < 42; t++) begin
        ig_phase[k][t] = below(24);
        eg_phase[k][t] = below(24);
      end
  endfunction

  // lanes 0 and 2 are DS1 and lanes 1 and 3 E1
  task automatic run_signaling();
    int sources[$];
    int dests[$];
    logic [15:0] entries[$];
    frame_length = 200;
    boundaries_on = 0;
    random_phases();
    set_lane(1, 1);
    set_lane(3, 1);
    set_trib(0, 0, TYPE_SF, 1);
    set_trib(0, 1, TYPE_ESF, 2);
    set_trib(0, 2, TYPE_SF, 1);
    set_trib(0, 3, TYPE_ESF, 2);
    set_trib(2, 0, TYPE_ESF, 1);
    set_trib(2, 1, TYPE_SF, 2);
    set_trib(2, 2, TYPE_ESF, 18);
    set_trib(1, 0, TYPE_CAS, 1);
    set_trib(1, 1, TYPE_CAS, 2);
    set_trib(1, 2, TYPE_CAS, 0);
    set_trib(3, 0, TYPE_CAS, 2);
    for (int p = 0; p < 3; p++)
      write_profile(p);
    wait_idle_config();

    // sources and their signaling scripts
    for (int k = 0; k < 4; k++) begin
      ig_set[k].delete();
      eg_set[k].delete();
    end
    for (int ts = 0; ts < 8; ts++) begin
      ig_set[0].push_back(ts);
      ig_set[0].push_back(24 + ts);
      ig_set[2].push_back(ts);
      ig_set[2].push_back(24 + ts);
      sources.push_back(ts);
      sources.push_back(24 + ts);
      sources.push_back(2048 + ts);
      sources.push_back(2048 + 24 + ts);
    end
    ig_set[1] = '{16, 1, 2, 3, 4, 17, 18, 19, 20, 48, 33, 34, 35, 36, 49, 50, 51, 52};
    ig_set[3] = '{900, 901, 902, 903};
    for (int ts = 1; ts < 64; ts++)
      if (ts % 16 != 0)
        sources.push_back(1024 + ts);
    foreach (sources[i])
      set_script(sources[i], below(5));
    sources.push_back(1024);
    sources.push_back(1024 + 16);
    sources.push_back(1024 + 32);
    sources.push_back(1024 + 48);
    shuffle_plans = 1;
    random_modes(160, 128);
    traffic_on = 1;

    // destinations with reinsertion, across every pair of source and destination type
    for (int i = 0; i < 8; i++) begin
      dests.push_back(48 + i);
      entries.push_back(signaling_entry(2048 + i));
      dests.push_back(2048 + 48 + i);
      entries.push_back(signaling_entry(24 + i));
    end
    for (int i = 0; i < 4; i++) begin
      dests.push_back(56 + i);
      entries.push_back(signaling_entry(2048 + 28 + i));
      dests.push_back(72 + i);
      entries.push_back(signaling_entry(i));
      dests.push_back(76 + i);
      entries.push_back(signaling_entry(1024 + 1 + i));
      dests.push_back(1024 + 65 + i);
      entries.push_back(signaling_entry(4 + i));
      dests.push_back(1024 + 81 + i);
      entries.push_back(signaling_entry(2048 + 24 + i));
      dests.push_back(3072 + 1 + i);
      entries.push_back(signaling_entry(1024 + 17 + i));
      dests.push_back(3072 + 17 + i);
      entries.push_back(signaling_entry(2048 + 28 + i));
      dests.push_back(3072 + 32 + i);
      entries.push_back(signaling_entry(24 + i));
    end
    dests.push_back(1024 + 69);
    entries.push_back(signaling_entry(1024 + 33));
    dests.push_back(1024 + 70);
    entries.push_back(16'hC0A5);
    dests.push_back(1024 + 71);
    entries.push_back(16'h0000);
    dests.push_back(3072 + 5);
    entries.push_back(signaling_entry(3072 + 900));
    foreach (dests[i])
      connect(dests[i], entries[i]);
    wait_idle_config();
    eg_set[0] = '{48, 49, 50, 51, 52, 53, 54, 55, 56, 57, 58, 59, 72, 73, 74, 75, 76, 77, 78, 79};
    eg_set[2] = '{48, 49, 50, 51, 52, 53, 54, 55};
    eg_set[1] = '{80, 65, 66, 67, 68, 69, 70, 71, 81, 82, 83, 84};
    eg_set[3] = '{16, 1, 2, 3, 4, 5, 17, 18, 19, 20, 32, 33, 34, 35};
    boundaries_on = 1;
    wait_boundary();
    boundaries_on = 0;

    // debounce runs over about seven ESF multiframes, with reads of every source on the way
    while (frame_no < 180) begin
      wait_frames(30);
      read_channels(OP_SIG_READ, sources);
    end
    tributary_types();
    read_sweeps();
  endtask

  // Every tributary of every lane takes each kind of type in turn, so that a copy of the types
  // that misses a tributary, or takes another one's write, shows. DS1: tributaries 0 to 40 SF
  // or ESF and 41 written last as none, later as ESF, with one channel of each read back. E1:
  // a mix of CAS and none, then the reverse, each ending with tributary 31 as none, then 31
  // alone as CAS, each followed by a timeslot 16 strobe of every tributary. Every tributary
  // below 31 is CAS in one of the two mixes, so the E1 strobes stay within 128.
  task automatic tributary_types();
    int channels[$];
    int last[$];
    int ts;
    int start;
    int tribs[$];
    bit cas [4][32];
    traffic_on = 0;
    boundaries_on = 0;
    wait_cycles(20);
    frame_length = 360;
    shuffle_plans = 0;
    for (int k = 0; k < 4; k++) begin
      ig_set[k].delete();
      eg_set[k].delete();
      ig_mode[k] = MODE_PERIODIC;
      ig_offset[k] = 2 * k;
      eg_mode[k] = MODE_PERIODIC;
      eg_offset[k] = k;
    end

    // DS1, each channel's line code the complement of its state
    for (int k = 0; k < 4; k++) begin
      set_lane(k, 0);
      for (int t = 0; t < 42; t++) begin
        set_trib(k, t, t == 41 ? TYPE_NONE : ((t + k) % 3 == 0 ? TYPE_SF : TYPE_ESF), t % 3);
        ts = 24 * t + (t + k) % 24;
        ig_set[k].push_back(ts);
        script[1024 * k + ts] = 0;
        script_first[1024 * k + ts] = ~model.state_code(1024 * k + ts);
        channels.push_back(1024 * k + ts);
      end
      last.push_back(channels[channels.size() - 1]);
    end
    wait_idle_config();
    start = frame_no;
    traffic_on = 1;

    // idle bytes for the timeslot 16 channels of the E1 steps, with two different nibbles, so
    // that they match neither a composed byte of conditioning codes nor 0xFF
    boundaries_on = 1;
    boundary_every = 1;
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < 32; t++)
        connect(1024 * k + 32 * t + 16, {8'h80, 4'(t), 4'(t + 1 + k)});
      if (k % 2 == 1) begin
        wait_idle_config();
        wait_boundary();
        wait_boundary();
      end
    end
    boundaries_on = 0;
    while (frame_no < start + 26)
      wait_frames(1);
    read_channels(OP_SIG_READ, channels);

    traffic_on = 0;
    wait_cycles(20);
    for (int k = 0; k < 4; k++)
      set_trib(k, 41, TYPE_ESF, 0);
    wait_idle_config();
    traffic_on = 1;
    wait_frames(26);
    read_channels(OP_SIG_READ, last);

    // E1
    traffic_on = 0;
    wait_cycles(20);
    for (int k = 0; k < 4; k++) begin
      ig_set[k].delete();
      set_lane(k, 1);
      for (int t = 0; t < 32; t++)
        cas[k][t] = below(2) == 1;
    end
    for (int step = 0; step < 3; step++) begin
      for (int k = 0; k < 4; k++)
        for (int t = (step == 2 ? 31 : 0); t < 32; t++)
          set_trib(k, t, ((t < 31 && cas[k][t] == (step == 0)) || step == 2) ? TYPE_CAS : TYPE_NONE, t % 3);
      tribs.delete();
      for (int t = (step == 2 ? 31 : 0); t < 32; t++)
        tribs.push_back(t);
      strobe_ts16(tribs);
    end
  endtask

  task automatic strobe_ts16(input int tribs[$]);
    wait_idle_config();
    for (int k = 0; k < 4; k++)
      foreach (tribs[i])
        eg_set[k].push_back(32 * tribs[i] + 16);
    traffic_on = 1;
    wait_frames(1);
    for (int k = 0; k < 4; k++)
      eg_set[k].delete();
    wait_frames(1);
    traffic_on = 0;
    wait_cycles(20);
  endtask

  // A SIG_READ of a CAS channel meets the write of that channel's update in one of these
  // cycles, on both S macros. The read gives the state from before or after the update, and
  // the read that follows must give the updated state.
  task automatic read_sweeps();
    int tribs [4][$];
    int t;
    int step;
    int mfp;
    int channel;
    command item;
    for (int k = 0; k < 4; k++) begin
      ig_set[k].delete();
      eg_set[k].delete();
      for (int i = 0; i < 32; i++) begin
        if (line_type[k][i] == TYPE_CAS) begin
          tribs[k].push_back(i);
          for (int ts = 1; ts < 32; ts++)
            if (ts != 16)
              set_script(1024 * k + 32 * i + ts, 3);
        end
      end
    end
    traffic_on = 1;
    for (int trial = 0; trial < 2 * (2 * SHOT_SPREAD + 1); trial++) begin
      for (int lane = 0; lane < 4; lane++) begin
        step = trial % (2 * SHOT_SPREAD + 1) - SHOT_SPREAD;
        t = tribs[lane][trial % tribs[lane].size()];
        do
          @(posedge clk);
        while (!(cycle - frame_start >= 10 && next_marker - cycle > 40 && ingress_mfp(lane, 32 * t + 16) inside {[1:15]}));
        mfp = ingress_mfp(lane, 32 * t + 16);
        channel = 1024 * lane + 32 * t + mfp;
        item = post(payload2(OP_SIG_READ, 16'(channel)));
        shot_ts[lane] = 32 * t + 16;
        shot_at[lane] = cycle + SHOT_LEAD + step;
        await(item, 2);
        wait_cycles(SIGNALING_WINDOW);
        item = post(payload2(OP_SIG_READ, 16'(channel)));
        await(item, 2);
      end
    end
  endtask

  task automatic run_changes();
    int dests[$];
    int pool[$];
    int second[$];
    int unstrobed;
    logic [15:0] value;
    connect_timing = 1;
    frame_length = 360;
    boundaries_on = 1;
    boundary_every = 12;
    random_phases();
    set_lane(2, 1);
    set_lane(3, 1);
    for (int t = 0; t < 10; t++) begin
      set_trib(0, t, t % 2 == 0 ? TYPE_SF : TYPE_ESF, 0);
      set_trib(1, t, t % 2 == 0 ? TYPE_ESF : TYPE_NONE, 1);
    end
    for (int t = 0; t < 8; t++) begin
      set_trib(2, t, TYPE_CAS, 0);
      set_trib(3, t, t == 5 ? TYPE_CAS : TYPE_NONE, 1);
    end
    write_profile(0);
    write_profile(1);
    wait_idle_config();

    for (int k = 0; k < 4; k++) begin
      ig_set[k].delete();
      eg_set[k].delete();
    end
    for (int ts = 0; ts < 16; ts++) begin
      ig_set[0].push_back(ts);
      ig_set[1].push_back(ts);
      pool.push_back(ts);
      pool.push_back(1024 + ts);
    end
    for (int ts = 0; ts < 8; ts++) begin
      ig_set[2].push_back(ts);
      ig_set[3].push_back(ts);
      pool.push_back(2048 + ts);
      pool.push_back(3072 + ts);
    end
    for (int ts = 0; ts < 32; ts++) begin
      ig_set[2].push_back(96 + ts);
      ig_set[3].push_back(160 + ts);
      eg_set[2].push_back(96 + ts);
      eg_set[3].push_back(160 + ts);
      set_script(2048 + 96 + ts, 3);
      set_script(3072 + 160 + ts, 3);
    end
    foreach (pool[i])
      set_script(pool[i], below(4));
    for (int t = 2; t < 10; t++) begin
      eg_set[0].push_back(24 * t + t % 4);
      eg_set[0].push_back(24 * t + 10 + t % 3);
      eg_set[1].push_back(24 * t + t % 5);
      eg_set[1].push_back(24 * t + 12 + t % 4);
    end
    shuffle_plans = 1;
    random_modes(200, 220);

    // lane 0 strobes one destination in each marker cycle, at mfp 0 of its tributary in the
    // boundary frames, so that a change armed there applies in the same cycle
    eg_mode[0] = MODE_SCHEDULE;
    eg_offsets[0].delete();
    for (int i = 0; i < 24; i++)
      eg_offsets[0].push_back(6 * i);
    for (int t = 0; t < 42; t++)
      eg_phase[0][t] = 0;
    traffic_on = 1;

    // destinations at every multiframe phase
    for (int k = 0; k < 2; k++)
      foreach (eg_set[k][i])
        connect(1024 * k + eg_set[k][i], random_entry(pool[below(pool.size())]));
    wait_idle_config();
    wait_boundary();
    wait_frames(8);

    // a second change to armed destinations, a replaced staged change, a destination
    // strobed only with mfp 31 and one not strobed at all
    for (int i = 0; i < 8; i++) begin
      second.push_back(eg_set[0][i]);
      connect(eg_set[0][i], random_entry(pool[below(pool.size())]));
    end
    for (int i = 0; i < 4; i++) begin
      connect(1024 + eg_set[1][i], random_entry(pool[below(pool.size())]));
      connect(1024 + eg_set[1][i], random_entry(pool[below(pool.size())]));
    end
    reg_read(16'h0001, value);
    eg_lost[1][eg_set[1][6] / 24] = 1;
    connect(1024 + eg_set[1][6], random_entry(pool[below(pool.size())]));
    unstrobed = eg_set[1][8];
    eg_set[1].delete(8);
    connect(1024 + unstrobed, random_entry(pool[below(pool.size())]));
    wait_idle_config();
    boundary_every = 3;
    wait_boundary();
    foreach (second[i])
      connect(second[i], random_entry(pool[below(pool.size())]));
    wait_idle_config();
    reg_read(16'h0001, value);
    wait_boundary();
    wait_cycles(DRAIN_WINDOW);
    reg_read(16'h0001, value);
    read_channels(OP_CM_READ, second);
    eg_set[1].push_back(unstrobed);
    eg_lost[1][eg_set[1][6] / 24] = 0;
    wait_boundary();
    wait_cycles(DRAIN_WINDOW);
    reg_read(16'h0001, value);
    read_channels(OP_CM_READ, second);
    wait_boundary();
    boundary_every = 12;
    read_channels(OP_CM_READ, second);
    for (int k = 0; k < 2; k++)
      foreach (eg_set[k][i])
        read_async(OP_CM_READ, 16'(1024 * k + eg_set[k][i]));
    wait_idle_config();

    // an E1 moved both ways fills the table, and one more change waits for a free entry
    boundaries_on = 0;
    wait_cycles(DRAIN_WINDOW + 20);
    for (int ts = 0; ts < 32; ts++) begin
      connect_wait(2048 + 96 + ts, {2'b01, 2'(below(3)), 12'(3072 + 160 + ts)});
      connect_wait(3072 + 160 + ts, {2'b01, 2'(below(3)), 12'(2048 + 96 + ts)});
    end
    reg_read(16'h0001, value);
    connect(eg_set[0][12], random_entry(pool[below(pool.size())]));
    boundaries_on = 1;
    wait_idle_config();
    wait_boundary();
    wait_boundary();
    wait_frames(4);
    dests = '{2048 + 96, 2048 + 112, 2048 + 127, 3072 + 160, 3072 + 176, 3072 + 191};
    read_channels(OP_CM_READ, dests);
    reg_read(16'h0001, value);
  endtask

  // an empty table is filled in command order, so that the n-th change takes entry n. Its
  // destination is lane 0 timeslot n ^ 16, strobed once a frame at a fixed offset with an ESF
  // mfp that stays clear of 0, so that every armed change is forced at a boundary.
  task automatic run_pending();
    int order[$];
    logic [15:0] entries[64];
    logic [15:0] value;
    command waiting;
    command probe;
    connect_timing = 1;
    frame_length = 400;
    boundaries_on = 0;
    boundary_every = 1;
    for (int t = 0; t < 3; t++)
      set_trib(0, t, TYPE_ESF, 0);
    wait_idle_config();

    // sources on lanes 2 and 3, destinations on lane 0
    for (int k = 0; k < 4; k++) begin
      ig_set[k].delete();
      eg_set[k].delete();
    end
    for (int ts = 0; ts < 32; ts++) begin
      ig_set[2].push_back(ts);
      ig_set[3].push_back(ts);
    end
    for (int k = 2; k < 4; k++) begin
      ig_mode[k] = MODE_PERIODIC;
      ig_period[k] = 8;
      ig_offset[k] = k;
    end

    // entries 40 and 57 early in the frame, and entry 15 in the last cycle, where three younger
    // strobes of the other lanes delay its compare past the boundary
    order = '{40 ^ 16, 57 ^ 16, 0 ^ 16};
    for (int i = 1; i < 64; i++)
      if (!(i inside {15, 40, 57}))
        order.push_back(i ^ 16);
    order.push_back(15 ^ 16);
    eg_set[0] = order;
    eg_offsets[0].delete();
    for (int i = 1; i < 64; i++)
      eg_offsets[0].push_back(4 * i);
    eg_offsets[0].push_back(frame_length - 1);
    eg_mode[0] = MODE_SCHEDULE;
    for (int k = 1; k < 4; k++) begin
      eg_set[k] = '{100};
      eg_offsets[k] = '{frame_length - 1};
      eg_mode[k] = MODE_SCHEDULE;
    end
    for (int i = 0; i < 64; i++)
      entries[i] = {2'b00, 2'(below(4)), 12'(2048 + 1024 * (i % 2) + below(32))};
    wait_output_live();
    wait_frames(1);
    for (int t = 0; t < 3; t++)
      eg_phase[0][t] = (24 + 1 - frame_no % 24) % 24;
    traffic_on = 1;

    // entries 0 to 20 armed, entry 21 held staged behind entry 0, entry 48 replaced
    for (int i = 0; i < 21; i++)
      connect(i ^ 16, entries[i]);
    wait_idle_config();
    boundaries_on = 1;
    wait_boundary();
    boundaries_on = 0;
    connect(0 ^ 16, 16'h805A);
    for (int i = 22; i < 63; i++) begin
      connect(i ^ 16, entries[i]);
      if (i == 48) begin
        entries[i] = {2'b00, 2'(below(4)), 12'(3072 + below(32))};
        connect(i ^ 16, entries[i]);
      end
    end
    wait_idle_config();
    reg_read(16'h0001, value);

    // entry 15 forced at the second boundary, entries 40 and 57 at the third, entry 21 at the
    // fourth
    boundaries_on = 1;
    wait_boundary();
    wait_boundary();
    wait_boundary();
    boundaries_on = 0;
    wait_frames(1);
    wait_cycles(DRAIN_WINDOW);
    reg_read(16'h0001, value);
    read_channels(OP_CM_READ, '{0 ^ 16, 15 ^ 16, 40 ^ 16, 48 ^ 16, 57 ^ 16, 62 ^ 16});

    // a full table holds a CONNECT in the core while mrst_n cuts it, and the next command
    // must get its own response once the held change has been executed
    for (int ts = 0; ts < 64; ts++)
      connect(1024 + ts, {4'h0, 12'(2048 + ts % 32)});
    wait_idle_config();
    reg_read(16'h0001, value);
    waiting = post(payload4(OP_CONNECT, 16'(1024 + 64), 16'h0805));
    await(waiting, 1);
    wait_cycles(200);
    connect_cut_allowed = 1;
    pulse_resets(0, 1, RESET_NS + 40.0);
    connect_cut_allowed = 0;
    if (connects_cut.size() != 1)
      fail($sformatf("%0d CONNECT commands cut by mrst_n, expected 1", connects_cut.size()));
    while (mgmt_state != CORE_UP)
      @(posedge mclk);
    repeat (4) @(posedge mclk);
    probe = post(payload2(OP_REG_READ, 16'h0000));
    boundaries_on = 1;
    wait_boundary();
    wait_boundary();
    boundaries_on = 0;
    foreach (connects_cut[i])
      model.execute(OP_CONNECT, connects_cut[i].first, connects_cut[i].second);
    connects_cut.delete();
    await(probe, 2);
    wait_idle_config();
    wait_cycles(DRAIN_WINDOW);
    reg_read(16'h0001, value);
    boundaries_on = 1;
    wait_boundary();
    boundaries_on = 0;
    wait_cycles(DRAIN_WINDOW);
    read_channels(OP_CM_READ, '{1024, 1024 + 63, 1024 + 64});
    connect_sweeps();
    full_table_waits();
    waits_across_halves(0, 1);
    waits_across_halves(32, 0);
    queue_resets();
    drain_strobe_sweep();
    drain_read_sweep();
  endtask

  // Outcomes of the changes in flight at a boundary, by the write edge counted from the edge
  // at which the boundary arms (one cycle after the marker cycle), from 2 before to 4 after.
  // Entries 0 and 1 count a replacing change armed at that boundary or at the next, entries 2
  // and 3 a change to a free entry.
  int step_outcomes [7][4];

  // A change to a destination without a signaling multiframe, strobed three cycles after every
  // marker, is sent so that it reaches the table around the next boundary. The Interface lets
  // it enter the table before or after the boundary, so the strobe after that boundary must get
  // the earlier entry or the change, and the strobe after the next boundary the change. Its
  // write edge is read from its response time (CONNECT response times).
  task automatic boundary_step(input int dest, input bit replace, input longint offer_ps, input logic [7:0] earlier, input logic [7:0] last);
    longint marker_at;
    int position;
    logic [7:0] seen [$];
    string name;
    command item;
    served.delete();
    name = "free-entry";
    if (replace)
      name = "replacing";
    marker_at = next_marker;
    if (offer_ps > picoseconds($realtime))
      #(real'(offer_ps - picoseconds($realtime)) / 1000.0);
    boundary_in_flight = 1;
    model.connect_sent(dest, {8'h80, last});
    item = post(payload4(OP_CONNECT, 16'(dest), {8'h80, last}));
    wait_frames(1);
    await(item, 2);
    boundary_in_flight = 0;
    wait_frames(1);
    wait_cycles(12);

    foreach (served[i])
      if (served[i].lane == dest / 1024 && served[i].ts == dest % 1024 && served[i].strobed > marker_at)
        seen.push_back(served[i].data);
    if (!item.done || !item.timed) begin
      fail($sformatf("bench: the CONNECT to channel %0d around the boundary at cycle %0d was not answered", dest, marker_at));
    end else if (seen.size() < 2) begin
      fail($sformatf("bench: channel %0d was not strobed after the boundaries at cycle %0d and the next", dest, marker_at));
    end else begin
      position = int'(item.arrival + 2 - (marker_at + 1));
      if (seen[0] !== earlier && seen[0] !== last)
        fail($sformatf("%s change to channel %0d written at edge %0d from the boundary arming: the strobe after the boundary got %h, neither the earlier entry's %h nor the change's %h",
                       name, dest, position, seen[0], earlier, last));
      else if (seen[1] !== last)
        fail($sformatf("%s change to channel %0d written at edge %0d from the boundary arming: the strobe after the next boundary got %h, not the change's %h",
                       name, dest, position, seen[1], last));
      else if (position >= -2 && position <= 4)
        step_outcomes[position + 2][2 * (replace ? 0 : 1) + (seen[0] === last ? 0 : 1)]++;
    end
    served.delete();
  endtask

  task automatic report_boundary_steps();
    string name;
    string line;
    for (int kind = 0; kind < 2; kind++) begin
      name = "free-entry change";
      if (kind == 0)
        name = "replacing change";
      line = name;
      for (int position = 0; position < 7; position++) begin
        if (step_outcomes[position][2 * kind] + step_outcomes[position][2 * kind + 1] == 0)
          fail($sformatf("no %s was written at edge %0d from a boundary arming", name, position - 2));
        line = {line, $sformatf(", edge %0d: %0d armed there, %0d at the next", position - 2, step_outcomes[position][2 * kind],
                                step_outcomes[position][2 * kind + 1])};
      end
      $display("in flight at a boundary, %s", line);
    end
  endtask

  // The write edge of a CONNECT whose first byte is offered at a falling mclk edge, with the
  // port taking a byte at each rising edge (CONNECT response times)
  function automatic longint aimed_write(input longint offer_ps);
    longint last_ps;
    last_ps = offer_ps + mclk_ps() / 2 + 6 * mclk_ps();
    return clk_edge_after(last_ps + CONNECT_IN_MCLK * mclk_ps()) + CONNECT_IN_CLK + 2;
  endfunction

  // the falling mclk edge, at least a cycle ahead, that puts the write at the given edge, or -1
  // when the clock phases skip that edge
  function automatic longint aim_connect(input longint write_edge);
    longint offer_ps;
    offer_ps = mclk_origin_ps + mclk_ps() / 2 + ((picoseconds($realtime) - mclk_origin_ps) / mclk_ps() + 1) * mclk_ps();
    while (aimed_write(offer_ps) < write_edge)
      offer_ps += mclk_ps();
    return aimed_write(offer_ps) == write_edge ? offer_ps : -1;
  endfunction

  // Steps aimed at the write edges from 2 before to 4 after the boundary arming that no step
  // has reached yet. A boundary whose phase skips every missing edge is left to pass.
  task automatic boundary_fill(input int dest, input bit replace, inout int code);
    int kind;
    int target;
    int missing;
    kind = replace ? 0 : 1;
    for (int attempt = 0; attempt < 24; attempt++) begin
      while (cycle < frame_start + 40)
        @(posedge clk);
      missing = 0;
      target = -3;
      for (int position = 4; position >= -2; position--)
        if (step_outcomes[position + 2][2 * kind] + step_outcomes[position + 2][2 * kind + 1] == 0) begin
          missing++;
          if (aim_connect(next_marker + 1 + position) >= 0)
            target = position;
        end
      if (missing == 0)
        break;
      if (target < -2) begin
        wait_frames(1);
        continue;
      end
      if (replace) begin
        code++;
        connect_wait(dest, {8'h80, 8'(code)});
      end
      code++;
      boundary_step(dest, replace, aim_connect(next_marker + 1 + target), 8'(code - 1), 8'(code));
    end
  endtask

  // A CONNECT to a destination with a change in the table is sent half a cycle later in each
  // trial, so that the table's search for it meets the change's apply, its drain and the
  // boundary in turn. The destination has no signaling multiframe, so each change applies at
  // its first strobe after a boundary, and each change has its own idle byte.
  task automatic connect_sweeps();
    int dest;
    int strobe_at;
    int code;
    longint send_at;
    logic [15:0] value;
    command item;
    dest = 200;
    code = 8'h10;
    for (int k = 0; k < 4; k++) begin
      eg_set[k].delete();
      eg_offsets[k].delete();
    end
    eg_set[0] = '{dest};
    eg_mode[0] = MODE_SCHEDULE;
    boundary_every = 1;

    // around the apply and the drain: the change sent in one frame applies in the next
    frame_length = 240;
    strobe_at = 120;
    eg_offsets[0] = '{strobe_at};
    connect(dest, {8'h80, 8'(code)});
    wait_idle_config();
    boundaries_on = 1;
    wait_boundary();

    // steps of half a cycle, because the management clock's phase moves the arrival
    for (int half = -2 * SWEEP_BEFORE; half <= 2 * SWEEP_AFTER; half++) begin
      send_at = frame_start + strobe_at + (half >>> 1) - CONNECT_LEAD;
      while (cycle < send_at)
        @(posedge clk);
      #(clk_period * (half & 1) / 2.0);
      code++;
      connect(dest, {8'h80, 8'(code)});
      wait_frames(1);
    end

    // around the boundary: a change in flight as the boundary arms, first one that replaces a
    // staged change and then one that takes a free entry
    frame_length = 160;
    strobe_at = 3;
    eg_offsets[0] = '{strobe_at};
    wait_frames(2);
    serve_log_on = 1;
    for (int position = 0; position < 7; position++)
      for (int outcome = 0; outcome < 4; outcome++)
        step_outcomes[position][outcome] = 0;
    for (int half = -2 * SWEEP_BEFORE; half <= 2 * SWEEP_AFTER; half++) begin
      while (cycle < frame_start + 40)
        @(posedge clk);
      code++;
      connect_wait(dest, {8'h80, 8'(code)});
      code++;
      send_at = next_marker + (half >>> 1) - CONNECT_LEAD;
      boundary_step(dest, 1, clk_origin_ps + (send_at - 1) * clock_ps() + (half & 1) * clock_ps() / 2, 8'(code - 1), 8'(code));
    end
    boundary_fill(dest, 1, code);
    boundary_fill(dest, 0, code);
    serve_log_on = 0;
    served.delete();
    report_boundary_steps();
    frame_length = 250;

    // Changes forced at a boundary drain one a cycle in entry order, so the last entry of a
    // full table still holds its change when its destination is strobed two cycles after the
    // boundary. Its destination is in each half of a connection word in turn.
    for (int half = 0; half < 2; half++) begin
      eg_set[0].delete();
      wait_frames(1);
      wait_cycles(DRAIN_WINDOW);
      for (int i = 0; i < 63; i++)
        connect(400 + 64 * half + i, {8'h80, 8'(64 * half + i)});
      connect(528 + 16 * half, {8'h80, 8'hC0 + 8'(half)});
      wait_idle_config();
      wait_boundary();
      eg_set[0] = '{528 + 16 * half};
      eg_offsets[0] = '{2};
      wait_boundary();
    end

    // no change is left waiting once the last one has drained
    wait_frames(1);
    boundaries_on = 0;
    wait_cycles(DRAIN_WINDOW);
    reg_read(16'h0001, value);
    if (value[14:8] != 0)
      fail($sformatf("%0d pending entries left after every change drained", value[14:8]));
    read_channels(OP_CM_READ, '{dest});
  endtask

  // Sixty-four armed changes to destinations that are never strobed fill the table. One
  // CONNECT then waits until a destination is strobed with mfp 31 and its entry drains, and the
  // next until a boundary forces the others (CONNECT response times).
  task automatic full_table_waits();
    command held;
    logic [15:0] value;
    frame_length = 200;
    for (int n = 0; n < 64; n++)
      connect(1024 + 300 + n, {8'h80, 8'(n)});
    wait_idle_config();
    boundaries_on = 1;
    wait_boundary();
    boundaries_on = 0;

    held = post(payload4(OP_CONNECT, 16'(1024 + 400), 16'h80A0));
    await(held, 1);
    wait_cycles(60);
    if (held.done)
      fail("CONNECT answered while every pending entry was armed");
    eg_shots[1].push_back('{at: cycle + 8, ts: 305, mfp: 31});
    await(held, 2);
    wait_cycles(DRAIN_WINDOW + 20);

    held = post(payload4(OP_CONNECT, 16'(1024 + 401), 16'h80A1));
    await(held, 1);
    wait_cycles(60);
    if (held.done)
      fail("CONNECT answered while every pending entry was armed or staged");
    boundaries_on = 1;
    wait_boundary();
    boundaries_on = 0;
    await(held, 2);

    // both held changes forced at a later boundary
    boundaries_on = 1;
    wait_boundary();
    wait_boundary();
    boundaries_on = 0;
    wait_cycles(DRAIN_WINDOW);
    reg_read(16'h0001, value);
    if (value[14:8] != 0)
      fail($sformatf("%0d pending entries left after the held changes drained", value[14:8]));
    read_channels(OP_CM_READ, '{1024 + 305, 1024 + 400, 1024 + 401});
  endtask

  // An empty table takes 64 changes in entries 0 to 63, to lane 1 timeslots 128 to 191. These
  // have no signaling multiframe, so every strobe applies an armed change. Once a boundary has
  // armed them, the half from entry first applies and drains, and a second change to each
  // destination of the other half then waits in entry n ^ 32 for entry n. The blockers whose
  // low five index bits have the given parity apply and drain before the next boundary. Each
  // other waiting change has then seen the drain of every entry whose index differs from its
  // blocker's in one bit, and must stay staged at that boundary. A blocker is not strobed
  // while its change must stay armed.
  task automatic waits_across_halves(input int first, input int parity);
    int dests[$];
    int offsets[$];
    int early[$];
    int early_offsets[$];
    int blockers;
    int base;
    int previous_length;
    logic [15:0] value;
    previous_length = frame_length;
    frame_length = 300;
    blockers = first ^ 32;
    base = 4 * first;
    for (int n = 0; n < 64; n++) begin
      dests.push_back(128 + n);
      offsets.push_back(8 + 4 * n);
    end
    eg_set[1] = dests;
    eg_offsets[1] = offsets;
    eg_mode[1] = MODE_SCHEDULE;

    // staged changes leave every strobe on the old entry
    foreach (dests[n])
      connect(1024 + dests[n], {8'h80, 8'(base + n)});
    wait_idle_config();
    wait_frames(1);

    // one half applied and drained
    eg_set[1] = dests[first:first + 31];
    eg_offsets[1] = offsets[first:first + 31];
    boundaries_on = 1;
    wait_boundary();
    boundaries_on = 0;
    wait_frames(1);

    // each change waits for the entry 32 away from its own
    for (int n = blockers; n < blockers + 32; n++)
      connect(1024 + dests[n], {8'h80, 8'(base + 64 + n)});
    wait_idle_config();
    reg_read(16'h0001, value);

    // blockers of one parity applied and drained
    for (int n = blockers; n < blockers + 32; n++)
      if ($countones(n % 32) % 2 == parity) begin
        early.push_back(dests[n]);
        early_offsets.push_back(8 + 4 * early.size());
      end
    eg_set[1] = early;
    eg_offsets[1] = early_offsets;
    wait_frames(2);

    // the other blockers forced at the next boundary, their waiting changes armed at the one
    // after
    eg_set[1] = dests;
    eg_offsets[1] = offsets;
    boundaries_on = 1;
    wait_boundary();
    boundaries_on = 0;
    wait_frames(1);
    reg_read(16'h0001, value);
    if (value[14:8] != 7'(32 - early.size()))
      fail($sformatf("%0d pending entries after the boundary, expected the %0d changes still waiting", value[14:8], 32 - early.size()));
    boundaries_on = 1;
    wait_boundary();
    boundaries_on = 0;
    wait_frames(1);
    wait_cycles(DRAIN_WINDOW);
    reg_read(16'h0001, value);
    if (value[14:8] != 0)
      fail($sformatf("%0d pending entries left after the waiting changes drained", value[14:8]));
    read_channels(OP_CM_READ, '{1024 + dests[0], 1024 + dests[31], 1024 + dests[32], 1024 + dests[63]});
    eg_set[1].delete();
    eg_offsets[1].delete();
    frame_length = previous_length;
  endtask

  // SF tributaries of lane 1 in every multiframe phase keep the signaling queue busy, and
  // rst_n is asserted at a different delay after an update's byte each time. The sweep must
  // leave the channels of the updates cut there at 0, with freeze set only by the type none
  // bytes that follow it. Every line sends ABCD 0xF, but a trial is too short for two
  // multiframes, so no cut update can carry a new state.
  task automatic queue_resets();
    int recent[$];
    int cut[$];
    for (int t = 0; t < 12; t++)
      ig_phase[1][t] = t;
    ig_set[1].delete();
    for (int t = 0; t < 12; t++)
      for (int ts = 0; ts < 4; ts++) begin
        ig_set[1].push_back(24 * t + ts);
        script[1024 + 24 * t + ts] = 0;
        script_first[1024 + 24 * t + ts] = 4'hF;
      end
    ig_mode[1] = MODE_PERIODIC;
    ig_period[1] = 8;
    ig_offset[1] = 1;
    for (int trial = 0; trial < 24; trial++) begin
      for (int t = 0; t < 12; t++)
        set_trib(1, t, TYPE_SF, 0);
      wait_idle_config();
      wait_frames(1);
      recent.delete();
      do begin
        @(posedge clk);
        if (ig_valid[1] && ig_ts[1] < 10'd288)
          recent.push_back(1024 + int'(ig_ts[1]));
      end while (!(ig_valid[1] && ig_ts[1] < 10'd288 && (ig_mfp[1] == 5'd5 || ig_mfp[1] == 5'd11)));
      repeat (trial % 12) begin
        @(posedge clk);
        if (ig_valid[1] && ig_ts[1] < 10'd288)
          recent.push_back(1024 + int'(ig_ts[1]));
      end
      #(1.0);
      pulse_resets(1, 0, RESET_NS);
      cut.delete();
      for (int i = recent.size() > 4 ? recent.size() - 4 : 0; i < recent.size(); i++)
        cut.push_back(recent[i]);
      wait_core_ready();
      read_channels(OP_SIG_READ, cut);
    end
  endtask

  // Two destinations without a signaling multiframe share a connection word, one in each half.
  // They take turns: each boundary forces the armed change of one and arms the next change of
  // the other, which was sent in the frame before. A forced change is picked by the drain three
  // edges after the boundary edge and written three edges later (first_free), so its write is
  // latched at the marker cycle plus 7.
  localparam int WORD_PAIR [2] = '{3072 + 584, 3072 + 600};

  task automatic pair_start(inout int code);
    frame_length = 150;
    boundaries_on = 0;
    boundary_every = 1;
    traffic_on = 1;
    for (int k = 0; k < 4; k++) begin
      eg_set[k].delete();
      eg_offsets[k].delete();
      eg_shots[k].delete();
    end
    wait_frames(1);
    wait_cycles(DRAIN_WINDOW);
    code++;
    connect(WORD_PAIR[0], {8'h80, 8'(code)});
    wait_idle_config();
    boundaries_on = 1;
    wait_boundary();
  endtask

  task automatic pair_end();
    logic [15:0] value;
    wait_boundary();
    wait_boundary();
    boundaries_on = 0;
    wait_cycles(DRAIN_WINDOW);
    reg_read(16'h0001, value);
    if (value[14:8] != 0)
      fail($sformatf("%0d pending entries left after the changes of one connection word drained", value[14:8]));
    read_channels(OP_CM_READ, '{WORD_PAIR[0], WORD_PAIR[1]});
  endtask

  function automatic void check_boundary_at(input longint marker_at);
    if (boundary_edges.size() == 0 || boundary_edges[$] != marker_at + 1)
      fail($sformatf("bench: the marker planned at cycle %0d was not a boundary", marker_at));
  endfunction

  // The destination whose change is forced is strobed once in that frame, a cycle later in
  // each trial, so that its connection word is read from five edges before the drain's write
  // to three after it, for each half of the word.
  task automatic drain_strobe_sweep();
    int half;
    int offset;
    int code;
    longint marker_at;
    int reached [2][int];
    code = 8'h20;
    pair_start(code);
    code++;
    connect(WORD_PAIR[1], {8'h80, 8'(code)});
    wait_idle_config();
    for (int trial = 0; trial < 18; trial++) begin
      half = trial % 2;
      offset = 1 + trial / 2;
      marker_at = next_marker;
      eg_shots[3].push_back('{at: marker_at + offset, ts: WORD_PAIR[half] % 1024, mfp: 31});
      wait_boundary();
      check_boundary_at(marker_at);
      reached[half][offset - 6] = 1;
      wait_cycles(20);
      code++;
      connect(WORD_PAIR[half], {8'h80, 8'(code)});
      wait_idle_config();
    end
    pair_end();
    for (int h = 0; h < 2; h++)
      for (int d = -5; d <= 3; d++)
        if (!reached[h].exists(d))
          fail($sformatf("bench: no strobe of half %0d read its word %0d edges from the drain's write", h, d));
    $display("drain against egress read of the same word: both halves, read %0d to %0d edges from the write", -5, 3);
  endtask

  // A CM_READ is sent late in each frame, and the next marker is placed so that the forced
  // change drains d edges after the table takes the read (CONNECT response times). The read
  // returns the drained entry before or after the drain, and the entry of the other half
  // unchanged. The sweep grows d from 3 before until the drained entry has read as before the
  // drain twice in a row for both halves, each d taking four frames: the drained entry and the
  // other one, for each half. Egress reads another word of the same macro two edges after the
  // write, so the read-back never latches at that edge.
  task automatic drain_read_sweep();
    int half;
    int code;
    int d;
    int target;
    bit own;
    bit done;
    int seen;
    int distance;
    longint edge_ps;
    longint predicted;
    longint marker_at;
    longint arrival;
    logic [15:0] old_entry;
    logic [15:0] new_entry;
    command item;
    int outcome [2][2][int];
    int old_count [2];
    int new_count [2];
    int old_since [2];
    code = 8'h60;
    pair_start(code);
    d = -3;
    old_since = '{-100, -100};
    old_count = '{0, 0};
    new_count = '{0, 0};
    done = 0;
    for (int trial = 0; !done; trial++) begin
      half = trial % 2;
      own = trial % 4 < 2;
      target = own ? WORD_PAIR[half] : WORD_PAIR[1 - half];
      code++;
      connect(WORD_PAIR[1 - half], {8'h80, 8'(code)});
      wait_idle_config();

      while (cycle < frame_start + 110)
        @(posedge clk);
      @(negedge mclk);
      edge_ps = picoseconds($realtime);
      #(1.0);
      predicted = clk_edge_after(edge_ps + mclk_ps() * 17 / 2) + CONNECT_IN_CLK;
      marker_at = predicted + d - 7;
      next_marker = marker_at;
      eg_shots[3].push_back('{at: marker_at + 8, ts: 1000, mfp: 31});
      seen = boundaries_seen;
      old_entry = model.cm[target];
      item = post(payload2(OP_CM_READ, 16'(target)));
      await(item, 1);
      arrival = clk_edge_after(picoseconds(last_taken_time) + CONNECT_IN_MCLK * mclk_ps()) + CONNECT_IN_CLK;
      distance = int'(marker_at + 7 - arrival);
      while (boundaries_seen == seen)
        @(posedge clk);
      check_boundary_at(marker_at);
      new_entry = model.cm[target];
      await(item, 2);
      if (item.done && !item.voided) begin
        if (!own) begin
          outcome[half][1][distance] = 4;
        end else if (item.data == new_entry && new_entry != old_entry) begin
          outcome[half][0][distance] |= 2;
          new_count[half]++;
        end else if (item.data == old_entry) begin
          outcome[half][0][distance] |= 1;
          old_count[half]++;
          if (old_since[half] < 0)
            old_since[half] = d;
        end
        if (own && item.data != old_entry)
          old_since[half] = -100;
      end
      if (trial % 4 == 3) begin
        if (old_since[0] >= 0 && old_since[1] >= 0 && old_since[0] < d && old_since[1] < d)
          done = 1;
        d++;
        if (d > 40) begin
          fail("bench: no CM_READ was read before the drain's write within 40 edges");
          done = 1;
        end
      end
    end
    pair_end();
    for (int h = 0; h < 2; h++) begin
      if (old_count[h] == 0 || new_count[h] == 0)
        fail($sformatf("bench: CM_READ of half %0d did not meet the drain in both orders", h));
      for (int which = 0; which < 2; which++)
        for (int distance = -3; distance <= d - 2; distance++)
          if (!outcome[h][which].exists(distance))
            fail($sformatf("bench: no CM_READ of the %s entry of half %0d was taken %0d edges before the drain's write",
                           which == 0 ? "drained" : "other", h, distance));
      $display("drain against CM_READ, half %0d, by edges from the table taking the read to the write: drained entry%s; other entry%s",
               h, outcome_text(outcome[h][0]), outcome_text(outcome[h][1]));
    end
  endtask

  function automatic string outcome_text(input int outcome[int]);
    string text;
    text = "";
    for (int d = -8; d <= 32; d++)
      if (outcome.exists(d))
        text = {text, $sformatf(" %0d", d), outcome[d] == 1 ? " old" : outcome[d] == 2 ? " new" : outcome[d] == 3 ? " both" : " kept"};
    return text;
  endfunction

  function automatic void contention_modes();
    int mode;
    mode = (frame_no / 4) % 3;
    frame_length = 246 + frame_no % 9;
    for (int k = 0; k < 4; k++) begin
      ig_mode[k] = mode == 2 ? MODE_RANDOM : MODE_PERIODIC;
      eg_mode[k] = mode == 2 ? MODE_RANDOM : MODE_PERIODIC;
      ig_offset[k] = mode == 0 ? 0 : 2 * k;
      eg_offset[k] = mode == 0 ? 0 : k;
      ig_prob[k] = 230;
      eg_prob[k] = 200;
    end
    shuffle_plans = mode != 0;
    for (int k = 0; k < 4; k++) begin
      eg_set[k] = eg_base[k];
      if (frame_no % 4 == 0) begin
        eg_set[k].insert(10, 112);
        eg_set[k].insert(10, 80);
        eg_set[k].insert(10, 48);
      end
    end
  endfunction

  task automatic run_contention();
    int sources[$];
    int dests[$];
    int source;
    frame_length = 250;
    boundaries_on = 1;
    boundary_every = 1;
    random_phases();
    for (int k = 0; k < 4; k++) begin
      set_lane(k, 1);
      for (int t = 0; t < 4; t++)
        set_trib(k, t, TYPE_CAS, (k + t) % 2);
    end
    write_profile(0);
    write_profile(1);
    wait_idle_config();

    for (int k = 0; k < 4; k++) begin
      ig_set[k] = '{16, 48, 80, 112};
      eg_set[k].delete();
      for (int ts = 0; ts < 32; ts++) begin
        if (ts != 16) begin
          ig_set[k].push_back(ts);
          set_script(1024 * k + ts, below(2) == 0 ? 3 : below(5));
        end
      end
      for (int t = 1; t < 4; t++)
        for (int ts = 1; ts < 32; ts++)
          if (ts != 16)
            set_script(1024 * k + 32 * t + ts, 3);
      eg_base[k].delete();
      for (int ts = 33; ts < 96; ts++)
        if (ts % 32 != 0 && ts % 32 != 16)
          eg_base[k].push_back(ts);
    end
    for (int i = 0; i < 12; i++)
      sources.push_back(1024 * below(4) + 1 + below(31));
    traffic_on = 1;

    // timeslot m and m+16 of each destination take sources in one S word, in two words of one
    // macro, or in both macros
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 30; i++) begin
        source = 1024 * (2 * below(2) + below(2)) + 1 + below(15);
        dests.push_back(1024 * k + 32 * (1 + i / 15) + 1 + i % 15);
        dests.push_back(1024 * k + 32 * (1 + i / 15) + 17 + i % 15);
        sources.push_back(source);
        case (below(3))
          0: sources.push_back(source + 16);
          1: sources.push_back((source ^ 1024) + 16);
          default: sources.push_back((source ^ 2048) + 16);
        endcase
      end
    end
    for (int i = 0; i < dests.size(); i++) begin
      if (i % 5 == 4)
        source = sources[below(12)];
      else
        source = sources[12 + i];
      connect(dests[i], {1'b0, 1'(below(4) != 0), 2'(below(4)), 12'(source)});
      if (i % 60 == 59) begin
        wait_idle_config();
        wait_boundary();
        wait_boundary();
      end
    end
    wait_idle_config();
    wait_boundary();
    wait_boundary();
    boundaries_on = 0;
    while (frame_no < 110)
      wait_frames(1);
  endtask

  // one destination in each DS1 tributary; the three DS1 lanes take different groups of
  // eight of a tributary, so that every group of every tributary is strobed on one of them
  function automatic int profile_dest(input int lane, input int t);
    return 24 * t + 8 * ((t + (lane == 3 ? 1 : lane)) % 3) + t % 8;
  endfunction

  // every register of every profile written and read back, then a destination with
  // reinsertion in every DS1 tributary, each tributary on its own profile
  task automatic run_profiles();
    int sources[$];
    int dests[$];
    logic [15:0] entry;
    frame_length = 240;
    boundaries_on = 1;
    boundary_every = 1;
    random_phases();
    set_lane(1, 1);
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < (k == 1 ? 32 : 42); t++) begin
        if (k == 1)
          set_trib(k, t, below(3) == 0 ? TYPE_NONE : TYPE_CAS, t % 16);
        else
          set_trib(k, t, t % 3 == 2 ? below(4) : 1 + t % 3, t == 41 ? 16 + k : (t + k) % 16);
      end
    end
    for (int p = 0; p < PROFILES; p++)
      write_profile(p);
    for (int p = 0; p < PROFILES; p++)
      for (int r = 0; r < 37; r++)
        read_async(OP_REG_READ, 16'h1000 + 16'(64 * p + r));
    wait_idle_config();

    for (int k = 0; k < 4; k++) begin
      ig_set[k].delete();
      eg_set[k].delete();
      if (k == 1) begin
        ig_set[k] = '{16, 48, 1, 2, 17, 18, 33, 34, 49, 50};
        for (int ts = 1; ts < 64; ts++)
          if (ts % 16 != 0)
            set_script(1024 + ts, 3);
        sources = '{1025, 1026, 1041, 1042, 1057, 1058, 1073, 1074};
      end else begin
        for (int ts = 0; ts < 8; ts++) begin
          ig_set[k].push_back(ts);
          ig_set[k].push_back(24 + ts);
          set_script(1024 * k + ts, 3);
          set_script(1024 * k + 24 + ts, 3);
          sources.push_back(1024 * k + ts);
          sources.push_back(1024 * k + 24 + ts);
        end
        for (int t = 0; t < 42; t++)
          eg_set[k].push_back(profile_dest(k, t));
      end
    end
    shuffle_plans = 1;
    random_modes(180, 200);
    traffic_on = 1;

    for (int k = 0; k < 4; k++) begin
      foreach (eg_set[k][i]) begin
        case (below(6))
          0: entry = {2'b11, 6'(below(64)), random_byte()};
          1: entry = {2'b01, 2'(below(4)), 12'(1008 + below(16))};
          default: entry = {2'b01, 2'(below(4)), 12'(sources[below(sources.size())])};
        endcase
        connect(1024 * k + eg_set[k][i], entry);
      end
      if (k != 1) begin
        wait_idle_config();
        wait_boundary();
        wait_boundary();
      end
    end
    wait_frames(26);
    for (int k = 0; k < 4; k++) begin
      read_async(OP_REG_READ, 16'h0010 + 16'(k));
      for (int t = 0; t < 42; t++)
        read_async(OP_REG_READ, 16'h0100 + 16'(64 * k + t));
    end
    wait_idle_config();
    run_lookup_case();
  endtask

  // Profile reads back to back while the lanes keep the egress lookup busy: lanes 0, 2 and 3
  // strobe their SF and ESF tributaries, all in a signaling frame every sixth frame, and lane 1
  // strobes timeslot 16 of its CAS tributaries with mfp 1 to 15 in the same frames. Channels of lane 1 that are not connected keep their idle entries, whose signaling is
  // disabled, so those timeslot 16 bytes carry the conditioning code of the destination profile.
  task automatic run_lookup_case();
    int dests[$];
    int reads;
    int delayed;
    int ending;
    int channel;
    logic [15:0] entry;

    // signaling and voice connections into timeslot 16 bytes of lane 1
    for (int t = 2; t < 32; t++) begin
      if (line_type[1][t] == TYPE_CAS && dests.size() < 60) begin
        for (int i = 0; i < 3; i++) begin
          channel = 1024 + 32 * t + 1 + below(15) + 16 * below(2);
          if (!(channel inside {dests}))
            dests.push_back(channel);
        end
      end
    end
    foreach (dests[i]) begin
      case (below(3))
        0: entry = {2'b00, 2'(below(4)), 12'(24 * below(42) + below(24))};
        1: entry = {2'b11, 6'(below(64)), random_byte()};
        default: entry = {2'b01, 2'(below(4)), 12'(below(2) == 0 ? 1025 + below(15) : 24 * below(42) + below(24))};
      endcase
      connect(dests[i], entry);
    end
    wait_idle_config();
    wait_boundary();
    wait_boundary();

    // destination phases and schedules from the next frame on
    traffic_on = 0;
    wait_cycles(20);
    lookup_first_frame = frame_no + 1;
    for (int k = 0; k < 4; k++) begin
      eg_mode[k] = MODE_SCHEDULE;
      eg_set[k].delete();
      eg_offsets[k].delete();
      for (int t = 0; t < 42; t++) begin
        if (k == 1 && t < 32)
          eg_phase[k][t] = ((1 + below(3) - lookup_first_frame) % 4 + 4) % 4 + 4 * below(4);
        if (k != 1) begin
          eg_phase[k][t] = ((5 - lookup_first_frame) % 6 + 6) % 6 + 6 * below(4);
          if (line_type[k][t] == TYPE_SF || line_type[k][t] == TYPE_ESF) begin
            eg_offsets[k].push_back(8 + 4 * eg_set[k].size() + k);
            eg_set[k].push_back(profile_dest(k, t));
          end
        end
      end
    end
    lookup_case = 1;
    wait_frames(1);
    traffic_on = 1;

    // reads of random profile registers, one always waiting behind the one in flight
    ending = frame_no + 36;
    reads = 0;
    while (frame_no < ending) begin
      if (requests.size() == 0) begin
        read_async(OP_REG_READ, 16'h1000 + 16'(64 * below(PROFILES) + below(37)));
        reads++;
      end
      @(posedge mclk);
    end
    wait_idle_config();
    lookup_case = 0;

    delayed = 0;
    foreach (profile_read_latencies[i])
      if (profile_read_latencies[i] > profile_read_least + 8)
        delayed++;
    $display("profile reads under load: %0d, %0d of them waited more than 8 cycles for the lookup", reads, delayed);
    if (delayed == 0)
      fail("no profile read waited for the lookup");
  endtask

  // every tributary of every lane CAS, and bursts of 128 timeslot 16 strobes whose two
  // sources sit in one S macro or in both, against timeslot 16 bytes and freeze updates of
  // neighbouring channels on all lanes
  task automatic run_burst();
    int m;
    int updated;
    int source;
    frame_length = 400;
    boundaries_on = 1;
    boundary_every = 1;
    for (int k = 0; k < 4; k++) begin
      set_lane(k, 1);
      for (int t = 0; t < 32; t++) begin
        set_trib(k, t, TYPE_CAS, t % 2);
        ig_phase[k][t] = 0;
        eg_phase[k][t] = 5;
      end
    end
    write_profile(0);
    write_profile(1);
    wait_idle_config();
    for (int k = 0; k < 4; k++) begin
      ig_set[k].delete();
      eg_set[k].delete();
      for (int i = 0; i < 16; i++) begin
        ig_set[k].push_back(992 + 2 * i);
        ig_set[k].push_back(993 + 2 * i);
        ig_set[k].push_back(32 * i + 16);
      end
      ig_lost[k][31] = 1;
      for (int ts = 0; ts < 1024; ts++)
        if (ts % 32 != 16)
          set_script(1024 * k + ts, 3);
      for (int ts = 1; ts < 8; ts++)
        eg_set[k].push_back(ts);
    end
    for (int k = 0; k < 4; k++) begin
      ig_mode[k] = MODE_PERIODIC;
      ig_offset[k] = 0;
      eg_mode[k] = MODE_PERIODIC;
      eg_offset[k] = 0;
    end
    shuffle_plans = 0;
    traffic_on = 1;

    // the timeslot 16 strobes of the burst frames have mfp 9, so entries 9 and 25 of every
    // tributary get sources in two words of one S macro, in one word, or in both macros
    m = 9;
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < 32; t++) begin
        source = 1024 * (2 * below(2)) + 32 * below(32) + 1 + below(15);
        connect(1024 * k + 32 * t + m, {2'b01, 2'(below(4)), 12'(source)});
        case (below(4))
          0: source = source + 16;
          1: source = (source ^ 2048) + 16;
          default: source = (source ^ 1024) + 16;
        endcase
        connect(1024 * k + 32 * t + m + 16, {2'b01, 2'(below(4)), 12'(source)});
      end
      wait_idle_config();
      wait_boundary();
      wait_boundary();
    end

    // Strobes with mfp 3 read entries 3 and 19, whose sources lie on lane 0 or 1 and on lane 2
    // or 3, so in the S macros of different lanes, and make no second read. The lower nibble
    // comes from a channel that the timeslot 16 byte of tributary 0, 1 or 2 of lane 2 or 3
    // updates early in that frame (ingress mfp 14). The later strobes of the burst, and a
    // SIG_READ sent during it, must see those updates after the short window.
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < 32; t++) begin
        source = 1024 * below(2) + 32 * below(32) + 1 + below(15);
        connect(1024 * k + 32 * t + 3, {2'b01, 2'(below(4)), 12'(source)});
        source = 2048 + 1024 * below(2) + 32 * (t < 16 ? 0 : below(t < 22 ? 2 : 3)) + 14 + 16 * below(2);
        connect(1024 * k + 32 * t + 19, {2'b01, 2'(below(4)), 12'(source)});
      end
      wait_idle_config();
      wait_boundary();
      wait_boundary();
    end

    // four bursts, 9,720 cycles apart: two with mfp 9, one with mfp 3, and one with mfp 9 and
    // rst_n while the update queues are busy; every channel that it updated must then read back
    // cleared
    for (int burst = 0; burst < 4; burst++) begin
      m = burst == 2 ? 3 : 9;
      while ((frame_no + 1 + 5) % 16 != m || (burst == 2 && split_flags() < 6))
        wait_frames(1);
      for (int k = 0; k < 4; k++)
        for (int t = 0; t < 32; t++)
          eg_set[k].insert(0, 32 * (31 - t) + 16);
      wait_frames(1);
      if (burst < 2) begin
        for (int i = 0; i < 24; i++)
          read_async(OP_SIG_READ, 16'(1024 * below(4) + 32 * below(32) + 1 + below(31)));
      end else if (burst == 2) begin
        wait_cycles(50);
        read_async(OP_SIG_READ, 16'(2048 + 14));
      end else begin
        updated = frame_no % 16;
        wait_cycles(60);
        reset_soon(1, 0);
      end
      for (int k = 0; k < 4; k++)
        for (int t = 0; t < 32; t++)
          void'(eg_set[k].pop_front());
      if (burst < 3)
        wait_cycles(9720);
    end
    wait_core_ready();
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < 4; t++) begin
        read_async(OP_SIG_READ, 16'(1024 * k + 32 * t + updated));
        read_async(OP_SIG_READ, 16'(1024 * k + 32 * t + 16 + updated));
      end
      for (int ts = 992; ts < 1000; ts++)
        read_async(OP_SIG_READ, 16'(1024 * k + ts));
    end
    wait_idle_config();
    wait_frames(2);
  endtask

  // sources of the mfp 3 burst whose nibble in the next frame completes a second multiframe
  // with a new code, so that the burst frame's update changes their ABCD
  function automatic int split_flags();
    int count;
    int channel;
    count = 0;
    for (int lane = 2; lane < 4; lane++)
      for (int t = 0; t < 3; t++)
        for (int half = 0; half < 2; half++) begin
          channel = 1024 * lane + 32 * t + 14 + 16 * half;
          count += int'(model.takes_next(channel, line_abcd(channel, frame_no + 1)));
        end
    return count;
  endfunction

  function automatic void send_raw(input byte_queue bytes);
    void'(post(bytes));
  endfunction

  task automatic run_config();
    logic [15:0] value;
    logic [15:0] address;
    int taken;
    byte_queue bytes;
    logic [15:0] addresses[$];
    set_all_sets(8);
    traffic_on = 1;

    // registers
    reg_read(16'h0000, value);
    reg_read(16'h0001, value);
    for (int k = 0; k < 4; k++) begin
      reg_write_wait(16'h0010 + 16'(k), 16'hFFFE);
      reg_read(16'h0010 + 16'(k), value);
      reg_write_wait(16'h0010 + 16'(k), 16'hFFFF);
      reg_read(16'h0010 + 16'(k), value);
      reg_write_wait(16'h0010 + 16'(k), 16'(k % 2));
    end
    for (int i = 0; i < 24; i++) begin
      value = 16'h0100 + 16'(64 * below(4) + below(42));
      reg_write_wait(value, 16'(random32()));
      reg_read(value, value);
    end
    write_profile(3);
    for (int r = 0; r < 37; r++)
      read_async(OP_REG_READ, 16'h1000 + 16'(64 * 3 + r));
    reg_write_wait(16'h1000 + 16'(64 * (PROFILES - 1) + 36), 16'hFFFF);
    reg_read(16'h1000 + 16'(64 * (PROFILES - 1) + 36), value);
    reg_write_wait(16'h0000, 16'h1234);
    reg_read(16'h0000, value);
    wait_idle_config();

    // addresses out of range
    addresses = '{16'h0002, 16'h000F, 16'h0014, 16'h00FF, 16'h0100 + 16'd42, 16'h0100 + 16'd63, 16'h0200, 16'h0FFF,
                  16'h1000 + 16'(64 * PROFILES), 16'h1000 + 16'(64 * PROFILES + 1),
                  16'h1000 + 16'd37, 16'h1000 + 16'd63, 16'h1400, 16'h8000, 16'hFFFF};
    foreach (addresses[i]) begin
      read_async(OP_REG_READ, addresses[i]);
      reg_write(addresses[i], 16'h5A5A);
    end
    read_async(OP_CM_READ, 16'h1000);
    read_async(OP_SIG_READ, 16'hF001);
    connect(16'h2005, 16'h1234);
    read_async(OP_CM_READ, 16'h0FFF);
    read_async(OP_SIG_READ, 16'h0123);
    wait_idle_config();

    // unknown opcodes and lengths that do not fit the opcode
    bytes = '{8'h00};
    send_raw(packet(bytes));
    bytes = '{8'h07, 8'h00, 8'h01};
    send_raw(packet(bytes));
    bytes = '{8'hFF, 8'h12, 8'h34, 8'h56, 8'h78};
    send_raw(packet(bytes));
    bytes = '{8'h81};
    send_raw(packet(bytes));
    bytes = '{8'h01, 8'h00};
    send_raw(packet(bytes));
    bytes = '{8'h02, 8'h10, 8'h00};
    send_raw(packet(bytes));
    bytes = '{8'h03, 8'h00, 8'h00, 8'h00};
    send_raw(packet(bytes));
    bytes = '{8'h04, 8'h00, 8'h05, 8'h80};
    send_raw(packet(bytes));
    bytes = '{8'h05, 8'h01};
    send_raw(packet(bytes));
    bytes = '{8'h06, 8'h00, 8'h01, 8'h00, 8'h00};
    send_raw(packet(bytes));
    bytes = '{8'h03};
    send_raw(packet(bytes));
    status_read();

    // bad CRC at every length, and packets too short or too long
    for (int size = 3; size <= 7; size++) begin
      bytes = packet(payload4(OP_REG_WRITE, 16'h0011, 16'h0001)[0:size - 3]);
      bytes[size - 1] = bytes[size - 1] ^ 8'(1 << below(8));
      send_raw(bytes);
    end
    status_read();
    for (int size = 1; size <= 12; size++) begin
      if (size >= 3 && size <= 7)
        continue;
      bytes.delete();
      for (int i = 0; i < size; i++)
        bytes.push_back(random_byte());
      send_raw(bytes);
    end
    bytes = payload4(OP_CONNECT, 16'h0001, 16'h0002);
    bytes.push_back(8'h00);
    send_raw(bytes);
    status_read();

    // both counts saturate at 255
    for (int i = 0; i < 260; i++) begin
      bytes = '{8'h01, 8'h00, 8'h00};
      send_raw(bytes);
      bytes = '{8'h01, 8'h00};
      send_raw(bytes);
    end
    status_read();

    // back-pressure on both streams
    out_ready_prob = 40;
    for (int i = 0; i < 40; i++)
      read_async(i % 2 == 0 ? OP_CM_READ : OP_REG_READ, i % 2 == 0 ? 16'(below(4096)) : 16'h0010 + 16'(i % 4));
    wait_idle_config();
    out_ready_prob = 0;
    fork
      begin
        for (int i = 0; i < 6; i++)
          read_async(OP_REG_READ, 16'h0000);
      end
      begin
        repeat (300) @(posedge mclk);
        out_ready_prob = 128;
      end
    join
    wait_idle_config();
    out_ready_prob = 256;
    reg_read(16'h0001, value);

    // mrst_n two bytes into a packet whose remaining bytes form a whole REG_WRITE
    // cfg_in_valid stays high through the reset, and the receiver must drop every byte up to
    // the next cycle with it low, neither executing nor counting them
    address = 16'h1000 + 16'(64 * (PROFILES - 1) + 5);
    reg_write_wait(address, 16'h0000);
    bytes = '{random_byte(), random_byte()};
    bytes = {bytes, payload4(OP_REG_WRITE, address, 16'hA5A5)};
    hold_through_reset = 1;
    fork
      await(post(bytes), 1);
      begin
        taken = 0;
        while (taken < 2) begin
          @(posedge mclk);
          #(3.0);
          if (sender_busy && in_taken)
            taken++;
        end
        pulse_resets(0, 1, RESET_NS);
      end
    join
    hold_through_reset = 0;
    reg_read(address, value);
    if (value !== 16'h0000)
      fail($sformatf("the tail of a packet cut by mrst_n was executed: %h reads %h", address, value));
    status_read();

    // a packet that starts in the first cycle after mrst_n, with cfg_in_valid low all through it
    @(posedge mclk);
    #(3.0);
    pulse_resets(0, 1, RESET_NS);
    probe_mgmt_first = 1;
    probe_mgmt_seen = 0;
    do begin
      @(posedge mclk);
      #(1.0);
    end while (mgmt_state != CORE_UP);
    status_read();
    probe_mgmt_first = 0;
    if (!probe_mgmt_seen)
      fail("bench: the first-cycle packet after mrst_n was not checked");
  endtask

  // setup shared by the reset runs, so that a reset meets some state everywhere
  task automatic reset_setup();
    set_lane(2, 1);
    for (int t = 0; t < 4; t++) begin
      set_trib(0, t, TYPE_ESF, 0);
      set_trib(2, t, TYPE_CAS, 0);
    end
    write_profile(0);
    reg_write(16'h1000 + 16'(64 * (PROFILES - 1)), 16'h0000);
    wait_idle_config();
    for (int k = 0; k < 4; k++) begin
      ig_set[k].delete();
      eg_set[k].delete();
      for (int ts = 0; ts < 24; ts++) begin
        if (1024 * k + ts != probe_channel)
          ig_set[k].push_back(ts);
        eg_set[k].push_back(64 + ts);
        set_script(1024 * k + ts, 3);
      end
    end
    shuffle_plans = 1;
    random_modes(160, 128);
    traffic_on = 1;
  endtask

  task automatic reset_connect();
    for (int k = 0; k < 4; k++)
      for (int ts = 0; ts < 8; ts++)
        connect(1024 * k + 64 + ts, random_entry(1024 * below(4) + below(24)));
    connect(64 + 20, {4'h0, 12'(probe_channel)});
    wait_idle_config();
  endtask

  task automatic after_core_reset();
    logic [15:0] value;
    wait_core_ready();
    status_read();
    reg_read(16'h0012, value);
    reg_read(16'h0100, value);
    reg_read(16'h1000, value);
    read_async(OP_CM_READ, 16'(64 + 20));
    read_async(OP_SIG_READ, 16'h0001);
    reg_read(16'h0001, value);
    wait_idle_config();
    reset_setup_registers();
    wait_output_live();
    reset_connect();
    wait_boundary();
    wait_boundary();
    wait_cycles(DRAIN_WINDOW);
    for (int k = 0; k < 4; k++)
      read_async(OP_CM_READ, 16'(1024 * k + 64 + below(8)));
    read_async(OP_CM_READ, 16'(64 + 20));
    reg_read(16'h0001, value);
  endtask

  // traffic pauses while the registers that it uses are written, since it may see either value
  task automatic reset_setup_registers();
    traffic_on = 0;
    set_lane(2, 1);
    for (int t = 0; t < 4; t++) begin
      set_trib(0, t, TYPE_ESF, 0);
      set_trib(2, t, TYPE_CAS, 0);
    end
    wait_idle_config();
    traffic_on = 1;
  endtask

  // a reset at a random point inside a clock cycle
  task automatic reset_soon(input bit core, input bit mgmt, input real mgmt_delay_ns = 0.0);
    @(posedge clk);
    #(1.0 + (clk_period - 2.0) * real'(below(1000)) / 1000.0);
    pulse_resets(core, mgmt, RESET_NS, mgmt_delay_ns);
  endtask

  task automatic run_resets();
    byte_queue bytes;
    logic [15:0] value;
    int kind;
    frame_length = 300;
    boundaries_on = 1;
    boundary_every = 2;
    random_phases();
    probe_channel = 2;
    probe_byte = 8'h3C;
    reset_setup();
    wait_output_live();
    reset_connect();
    for (int i = 0; i < 3; i++) begin
      bytes = '{8'h01, 8'h00, 8'h00};
      send_raw(bytes);
    end
    bytes = '{8'h01};
    send_raw(bytes);
    send_raw(bytes);
    status_read();
    wait_frames(6);

    // rst_n alone in mid-traffic, with an access in the first cycle after it ends
    probe_core_first = 1;
    fork
      reset_soon(1, 0);
      begin
        repeat (2) @(negedge mclk);
        reg_write(16'h1000 + 16'(64 * (PROFILES - 1) + 1), 16'h1111);
      end
    join
    after_core_reset();
    if (!probe_done)
      fail("bench: the first-cycle access after rst_n was not made");
    wait_frames(8);
    if (probe_checked == 0)
      fail("bench: the byte taken in the first cycle after rst_n was never read back");

    // mrst_n alone, with a packet cut by it and a byte offered in the first cycle after it ends
    hold_through_reset = 1;
    fork
      begin
        bytes = payload4(OP_REG_WRITE, 16'h1000 + 16'(64 * (PROFILES - 1) + 2), 16'h2222);
        await(post(bytes), 1);
      end
      begin
        repeat (3) @(posedge mclk);
        #(3.0);
        pulse_resets(0, 1, RESET_NS);
      end
    join
    hold_through_reset = 0;
    reg_read(16'h1000 + 16'(64 * (PROFILES - 1) + 2), value);
    status_read();
    reg_write_wait(16'h1000 + 16'(64 * (PROFILES - 1) + 2), 16'h0000);
    fork
      reset_soon(0, 1);
      begin
        @(negedge mclk);
        read_async(OP_CM_READ, 16'(64 + 20));
      end
    join
    probe_mgmt_first = 1;
    probe_mgmt_seen = 0;
    while (mgmt_state != CORE_UP)
      @(posedge mclk);
    status_read();
    probe_mgmt_first = 0;
    if (!probe_mgmt_seen)
      fail("bench: the first-cycle access after mrst_n was not checked");
    reg_read(16'h1000 + 16'(64 * (PROFILES - 1) + 1), value);
    wait_frames(4);

    // both together, then one after the other
    reset_soon(1, 1);
    after_core_reset();
    wait_frames(4);
    reset_soon(1, 1, 60.0);
    after_core_reset();
    wait_frames(4);

    // rst_n in each of the first cycles after a boundary that forces changes, while they drain
    for (int delay = 1; delay <= 6; delay++) begin
      for (int k = 0; k < 4; k++)
        for (int ts = 0; ts < 8; ts++)
          connect(1024 * k + 64 + ts, random_entry(1024 * below(4) + below(24)));
      wait_idle_config();
      wait_boundary();
      wait_boundary();
      wait_cycles(delay - 1);
      reset_soon(1, 0);
      after_core_reset();
    end

    // from random states: resets of every kind at random points of traffic and configuration
    for (int i = 0; i < 6; i++) begin
      kind = below(3);
      fork
        begin
          wait_cycles(below(3000));
          reset_soon(kind != 1, kind != 0);
        end
        begin
          for (int j = 0; j < 12; j++) begin
            read_async(OP_REG_READ, 16'h1000 + 16'(64 * (PROFILES - 1) + below(37)));
            reg_write(16'h1000 + 16'(64 * (PROFILES - 1) + below(37)), 16'(random32()));
          end
        end
      join
      if (kind != 1) begin
        after_core_reset();
      end else begin
        while (mgmt_state != CORE_UP)
          @(posedge mclk);
        status_read();
      end
      for (int r = 0; r < 37; r++)
        read_async(OP_REG_READ, 16'h1000 + 16'(64 * (PROFILES - 1) + r));
      wait_idle_config();
      wait_frames(3);
    end
    sweep_reads();
  endtask

  // CM_READs offered while the initialization sweep runs are taken in its first free cycles,
  // while the lanes strobe, and reads follow one another across two boundaries whose changes
  // are forced and drain
  task automatic sweep_reads();
    command first;
    int target;
    reset_soon(1, 0);
    first = post(payload2(OP_CM_READ, 16'(64 + 20)));
    for (int k = 0; k < 4; k++)
      read_async(OP_CM_READ, 16'(1024 * k + 64 + k));
    await(first, 1);
    $display("CM_READ offered during the initialization sweep taken %0d cycles after its end", first.sent_cycle - model.sweep_end);
    wait_idle_config();
    reset_setup_registers();
    wait_output_live();
    reset_connect();
    target = boundaries_seen + 3;
    while (boundaries_seen < target) begin
      read_async(OP_CM_READ, 16'(1024 * below(4) + 64 + below(8)));
      wait_idle_config();
    end
  endtask

  // resets of each kind in every core cycle of one configuration transfer
  task automatic run_reset_transfer();
    logic [15:0] value;
    longint start;
    longint span;
    int kind;
    frame_length = 300;
    boundaries_on = 0;
    random_phases();
    probe_channel = -1;
    reset_setup();
    for (int r = 0; r < 8; r++)
      reg_write_wait(16'h1000 + 16'(64 * (PROFILES - 1) + r), 16'(r));

    // the length of one transfer, from its first byte to its response
    start = cycle;
    reg_write_wait(16'h1000 + 16'(64 * (PROFILES - 1)), 16'h00AA);
    span = cycle - start + 4;
    $display("transfer span %0d core cycles", span);

    for (int offset = 0; offset < span; offset++) begin
      for (kind = 0; kind < 3; kind++) begin
        fork
          begin
            reg_write(16'h1000 + 16'(64 * (PROFILES - 1) + offset % 8), 16'(random32()));
          end
          begin
            @(negedge mclk);
            wait_cycles(offset);
            #(1.0 + (clk_period - 2.0) * real'(below(1000)) / 1000.0);
            pulse_resets(kind != 1, kind != 0, RESET_NS);
          end
        join
        while (mgmt_state != CORE_UP || core_state != CORE_UP)
          @(posedge mclk);
        if (kind != 1)
          wait_core_ready();
        reg_read(16'h1000 + 16'(64 * (PROFILES - 1) + offset % 8), value);
        status_read();
      end
    end
  endtask

  // management reset against a command that the core holds

  function automatic byte_queue answer(input int opcode, input logic [15:0] data);
    byte_queue head;
    head = '{8'h80 | 8'(opcode), 8'h00, data[15:8], data[7:0]};
    return packet(head);
  endfunction

  function automatic bit same_bytes(input byte_queue first, input byte_queue second);
    if (first.size() != second.size())
      return 0;
    foreach (first[i])
      if (first[i] !== second[i])
        return 0;
    return 1;
  endfunction

  function automatic void watch_after_reset();
    after_reset.delete();
    after_reset_cycle = -1;
    after_reset_watch = 1;
  endfunction

  // a packet offered from the first mclk cycle in which the port may take it again
  task automatic post_first(input byte_queue bytes, output command item);
    do begin
      @(posedge mclk);
      #(1.0);
    end while (mgmt_state != CORE_UP);
    probe_mgmt_seen = 0;
    probe_mgmt_first = 1;
    item = post(bytes);
    repeat (3)
      @(posedge mclk);
    probe_mgmt_first = 0;
    if (!probe_mgmt_seen)
      fail("bench: the byte offered in the first cycle after mrst_n was not checked");
  endtask

  task automatic check_after_reset(input command probe, input byte_queue expected, input byte_queue cut, input string cut_name,
                                   input string probe_name);
    string whose;
    await(probe, 2);
    wait_idle_config();
    after_reset_watch = 0;
    if (after_reset_cycle < 0) begin
      fail($sformatf("no response after mrst_n cut a %s", cut_name));
    end else if (!same_bytes(after_reset, expected)) begin
      if (same_bytes(after_reset, cut))
        whose = {"the response of the ", cut_name, " cut by the reset"};
      else if (after_reset[2] === cut[2] && after_reset[3] === cut[3])
        whose = {"which carries the data of the ", cut_name, " cut by the reset"};
      else
        whose = "the response of neither command";
      fail($sformatf("first response after mrst_n, at cycle %0d, is %p, %s, where the %s sent after the reset expects %p",
                     after_reset_cycle, after_reset, whose, probe_name, expected));
    end
  endtask

  // A profile read waits while the egress request at the lookup uses profile data in every
  // cycle, and mrst_n cuts it. The lookup is freed during the reset, as it ends, while the
  // next packet arrives, or once the next command waits behind the read in the core.
  task automatic waiting_read_reset(input int trial);
    command cut;
    command probe;
    logic [15:0] address;
    byte_queue expected;
    address = 16'h1000 + 16'(64 * 2 + trial);
    traffic_on = 1;
    wait_cycles(24);
    cut = post(payload2(OP_REG_READ, address));
    await(cut, 1);
    wait_cycles(120);
    if (cut.done)
      fail($sformatf("REG_READ %h answered while every egress request used the lookup", address));
    watch_after_reset();
    @(posedge mclk);
    #(1.0 + 18.0 * real'(below(1000)) / 1000.0);
    fork
      begin
        pulse_resets(0, 1, RESET_NS);
        post_first(trial % 2 == 0 ? payload2(OP_CM_READ, 16'h0123) : payload2(OP_REG_READ, 16'h0000), probe);
      end
      begin
        if (trial == 0) begin
          #(RESET_NS / 2.0);
        end else begin
          #(RESET_NS);
          if (trial >= 2) begin
            do
              @(posedge mclk);
            while (mgmt_state != CORE_UP);
            if (trial == 2)
              repeat (3) @(posedge mclk);
            else
              wait_cycles(300);
          end
        end
        traffic_on = 0;
      end
    join
    expected = trial % 2 == 0 ? answer(OP_CM_READ, 16'h80FF) : answer(OP_REG_READ, 16'h7510);
    check_after_reset(probe, expected, answer(OP_REG_READ, model.profile[2][trial]), "REG_READ of a profile waiting for the lookup",
                      trial % 2 == 0 ? "CM_READ" : "REG_READ of ID");
  endtask

  // Sixty-four changes to destinations that are never strobed fill the pending table, staged or
  // armed, and a CONNECT waits for an entry when mrst_n cuts it. It enters the table once a
  // boundary has forced the others and they have drained.
  task automatic full_table_reset(input bit armed, input int base);
    command held;
    command probe;
    logic [15:0] value;
    byte_queue expected;
    int dest;
    dest = 1024 + base + 64;
    for (int n = 0; n < 64; n++)
      connect(1024 + base + n, {8'h80, 8'(n)});
    wait_idle_config();
    if (armed) begin
      boundaries_on = 1;
      wait_boundary();
      boundaries_on = 0;
    end
    reg_read(16'h0001, value);
    if (value[14:8] != 7'd64)
      fail($sformatf("%0d pending entries in use after 64 changes, expected a full table", value[14:8]));
    held = post(payload4(OP_CONNECT, 16'(dest), {8'h80, 8'hC0 + 8'(armed)}));
    await(held, 1);
    wait_cycles(150);
    if (held.done)
      fail("CONNECT answered while every pending entry was staged or armed");
    watch_after_reset();
    connect_cut_allowed = 1;
    @(posedge mclk);
    #(1.0 + 18.0 * real'(below(1000)) / 1000.0);
    pulse_resets(0, 1, RESET_NS);
    connect_cut_allowed = 0;
    if (connects_cut.size() != 1)
      fail($sformatf("%0d CONNECT commands cut by mrst_n, expected 1", connects_cut.size()));
    post_first(armed ? payload2(OP_CM_READ, 16'(dest)) : payload2(OP_REG_READ, 16'h0000), probe);

    boundaries_on = 1;
    repeat (armed ? 1 : 2)
      wait_boundary();
    boundaries_on = 0;
    foreach (connects_cut[i])
      model.execute(OP_CONNECT, connects_cut[i].first, connects_cut[i].second);
    connects_cut.delete();
    expected = armed ? answer(OP_CM_READ, 16'h80FF) : answer(OP_REG_READ, 16'h7510);
    check_after_reset(probe, expected, answer(OP_CONNECT, 16'h0000), "CONNECT waiting for a pending entry",
                      armed ? "CM_READ" : "REG_READ of ID");

    // the held change is armed at the next boundary and forced at the one after
    boundaries_on = 1;
    wait_boundary();
    wait_boundary();
    boundaries_on = 0;
    wait_cycles(DRAIN_WINDOW);
    read_channels(OP_CM_READ, '{dest});
    reg_read(16'h0001, value);
    if (value[14:8] != 0)
      fail($sformatf("%0d pending entries left after the held change drained", value[14:8]));
  endtask

  task automatic run_mreset_abort();
    command control;
    frame_length = 300;
    boundaries_on = 0;
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < 4; t++) begin
        set_trib(k, t, TYPE_ESF, 0);
        eg_force[k][t] = 5;
      end
    for (int r = 0; r < 5; r++)
      reg_write(16'h1000 + 16'(64 * 2 + r), 16'hC3A0 + 16'(r));
    wait_idle_config();

    // one lane strobes in every cycle, always in the ESF frame of A
    for (int k = 0; k < 4; k++) begin
      for (int ts = 0; ts < 96; ts++)
        eg_set[k].push_back(ts);
      eg_mode[k] = MODE_PERIODIC;
      eg_period[k] = 4;
      eg_offset[k] = k;
    end
    wait_output_live();

    // without a reset the read waits until the strobes stop
    traffic_on = 1;
    wait_frames(1);
    control = post(payload2(OP_REG_READ, 16'h1000 + 16'(64 * 2 + 4)));
    await(control, 1);
    wait_cycles(400);
    if (control.done)
      fail("REG_READ of a profile answered while every egress request used the lookup");
    traffic_on = 0;
    await(control, 2);

    for (int trial = 0; trial < 4; trial++)
      waiting_read_reset(trial);
    full_table_reset(0, 512);
    full_table_reset(1, 640);
    cm_read_resets();
  endtask

  // A CM_READ waits in the core while a request is registered in every cycle, and mrst_n cuts
  // it. The next command is offered in the first cycle after the reset and must be answered
  // alone and whole once the read is done. The strobes stop during the reset, as it ends,
  // once the next packet has arrived, or 300 cycles later.
  localparam int HELD_READS [3] = '{3072 + 700, 3072 + 701, 3072 + 702};

  task automatic waiting_cm_read_reset(input int trial);
    command cut;
    command probe;
    byte_queue bytes;
    byte_queue expected;
    string name;
    traffic_on = 1;
    wait_cycles(24);
    cut = post(payload2(OP_CM_READ, 16'(HELD_READS[0])));
    await(cut, 1);
    wait_cycles(120);
    if (cut.done)
      fail("CM_READ answered while an egress request was registered in every cycle");
    case (trial)
      1: begin
        bytes = payload2(OP_REG_READ, 16'h0000);
        expected = answer(OP_REG_READ, 16'h7510);
        name = "REG_READ of ID";
      end
      2: begin
        bytes = payload4(OP_CONNECT, 16'(HELD_READS[2]), 16'h80D2);
        expected = answer(OP_CONNECT, 16'h0000);
        name = "CONNECT";
      end
      default: begin
        bytes = payload2(OP_CM_READ, 16'(HELD_READS[1]));
        expected = answer(OP_CM_READ, model.cm[HELD_READS[1]]);
        name = "CM_READ of another channel";
      end
    endcase
    watch_after_reset();
    @(posedge mclk);
    #(1.0 + 18.0 * real'(below(1000)) / 1000.0);
    fork
      begin
        pulse_resets(0, 1, RESET_NS);
        post_first(bytes, probe);
      end
      begin
        if (trial == 0) begin
          #(RESET_NS / 2.0);
        end else begin
          #(RESET_NS);
          if (trial >= 2) begin
            do
              @(posedge mclk);
            while (mgmt_state != CORE_UP);
            if (trial == 2)
              repeat (3) @(posedge mclk);
            else
              wait_cycles(300);
          end
        end
        traffic_on = 0;
      end
    join
    check_after_reset(probe, expected, answer(OP_CM_READ, model.cm[HELD_READS[0]]), "CM_READ waiting for a cycle without requests", name);
  endtask

  task automatic cm_read_resets();
    logic [15:0] value;
    connect(HELD_READS[0], 16'h80C0);
    connect(HELD_READS[1], 16'h80C1);
    wait_idle_config();
    boundaries_on = 1;
    wait_boundary();
    wait_boundary();
    boundaries_on = 0;
    wait_cycles(DRAIN_WINDOW);
    for (int trial = 0; trial < 4; trial++)
      waiting_cm_read_reset(trial);

    // the CONNECT sent after a reset is executed once, with its own channel and entry
    boundaries_on = 1;
    wait_boundary();
    wait_boundary();
    boundaries_on = 0;
    wait_cycles(DRAIN_WINDOW);
    read_channels(OP_CM_READ, '{HELD_READS[0], HELD_READS[1], HELD_READS[2]});
    reg_read(16'h0001, value);
    if (value[14:8] != 0)
      fail($sformatf("%0d pending entries left after the change sent after mrst_n drained", value[14:8]));
  endtask

  // Around each boundary the four lanes strobe destinations with pending changes together in
  // three cycles four apart, so that their requests issue in four successive cycles. A trial
  // sets the first of those cycles, from 6 cycles before the boundary to 3 before, the lane of
  // a lone strobe 10 cycles earlier, which moves the round-robin pointer, and the mfp (0, then
  // 31). Destinations strobed before the boundary are strobed again after it, with mfp 1 after
  // 0, and the next boundary forces what is still armed. Byte latencies give the issue order.
  task automatic run_boundary_lanes();
    int signaling [4][$];
    int plain [4][$];
    int dests [$];
    logic [7:0] codes [$];
    bit issued [];
    logic [7:0] code;
    int index;
    longint boundary_at;
    int first;
    int lead;
    int mfp;
    int seen;
    int offset;
    int slot;
    int missing;
    frame_length = 500;
    boundaries_on = 0;
    set_lane(2, 1);
    set_lane(3, 1);
    for (int t = 0; t < 8; t++) begin
      set_trib(0, t, TYPE_ESF, 0);
      set_trib(1, t, TYPE_SF, 0);
      set_trib(2, t, TYPE_CAS, 0);
      set_trib(3, t, TYPE_CAS, 0);
    end
    wait_idle_config();

    // destinations in tributaries 0 to 7, which carry signaling, and in 10 to 17, which do not
    for (int k = 0; k < 4; k++)
      for (int ts = 0; ts < 256; ts++) begin
        if (k < 2 ? ts < 192 : ts % 32 != 16)
          signaling[k].push_back(ts);
        plain[k].push_back(k < 2 ? 240 + ts : 320 + ts);
      end

    // trial, group and lane in index order
    code = 8'h00;
    for (int i = 0; i < 32 * 12; i++) begin
      dests.push_back(1024 * (i % 4) + (i >= 16 * 12 && i / 4 % 3 == 1 ? plain[i % 4].pop_front() : signaling[i % 4].pop_front()));
      codes.push_back(code);
      code = code == 8'hFE ? 8'h00 : code + 8'h01;
    end

    // mfp, strobe offset, lane and issue slot in index order
    issued = new[2 * 12 * 4 * 4];

    wait_output_live();
    traffic_on = 1;
    serve_log_on = 1;
    for (int i = 0; i < 12; i++)
      connect(dests[i], {8'h80, codes[i]});
    wait_idle_config();

    for (int trial = 0; trial < 32; trial++) begin
      mfp = trial < 16 ? 0 : 31;
      lead = trial / 4 % 4;
      first = trial % 4 - 6;
      while (next_marker - cycle < 24)
        @(posedge clk);
      boundary_at = next_marker;
      eg_shots[lead].push_back('{at: boundary_at + first - 10, ts: lead < 2 ? 1010 : 640, mfp: 31});
      for (int i = 0; i < 12; i++)
        eg_shots[i % 4].push_back('{at: boundary_at + first + 4 * (i / 4), ts: dests[12 * trial + i] % 1024, mfp: mfp});
      seen = boundaries_seen;
      boundaries_on = 1;
      while (cycle < boundary_at + 1)
        @(posedge clk);
      boundaries_on = 0;
      #(1.0);
      if (boundaries_seen != seen + 1 || frame_start != boundary_at)
        fail($sformatf("bench: the marker of trial %0d at cycle %0d was not a boundary", trial, boundary_at));

      // changes of the next trial, and the destinations strobed before the boundary once more
      if (trial < 31)
        for (int i = 12 * (trial + 1); i < 12 * (trial + 2); i++)
          connect(dests[i], {8'h80, codes[i]});
      for (int i = 0; i < 12; i++)
        if (first + 4 * (i / 4) < 0)
          eg_shots[i % 4].push_back('{at: boundary_at + 20 + 4 * (i / 4), ts: dests[12 * trial + i] % 1024, mfp: mfp == 0 ? 1 : 31});
      wait_cycles(40);

      // issue slots of the strobes around the boundary
      foreach (served[i]) begin
        offset = int'(served[i].strobed - boundary_at);
        slot = served[i].latency - 6;
        index = 16 * (12 * (mfp == 0 ? 0 : 1) + offset + 6) + 4 * served[i].lane + slot;
        if (offset >= first && offset <= first + 8 && (offset - first) % 4 == 0 && slot >= 0 && slot < 4)
          issued[index] = 1;
      end
      served.delete();
      wait_idle_config();
    end
    wait_cycles(40);
    serve_log_on = 0;

    missing = 0;
    for (int i = 0; i < issued.size(); i++)
      if (!issued[i]) begin
        if (missing < 8)
          $display("lane %0d never issued in slot %0d of a strobe %0d cycles from a boundary with mfp %0d",
                   i / 4 % 4, i % 4, i / 16 % 12 - 6, i / 192 == 0 ? 0 : 31);
        missing++;
      end
    if (missing > 0)
      fail($sformatf("%0d of 384 combinations of mfp, strobe offset, lane and issue slot were not seen", missing));
    else
      $display("every lane issued in every slot at strobe offsets -6 to +5 from 32 boundaries, with mfp 0 and 31");

    serve_log_on = 1;
    armed_before_boundary();
    apply_then_compare();
    serve_log_on = 0;
  endtask

  // the lane served last of a group of strobes in one cycle, from the byte latencies
  function automatic int served_last(input longint strobed);
    foreach (served[i])
      if (served[i].strobed == strobed && served[i].latency == 9)
        return served[i].lane;
    return -1;
  endfunction

  // Each trial strobes four destinations together, one on each lane, in one of the last four
  // cycles before a boundary. Their changes were armed at the boundary before, so the boundary
  // edge forces them for the new epoch while the requests are still waiting, and the lane
  // served last compares after that edge when the strobe is in one of the last three cycles.
  // A strobe with mfp 0, or mfp 31 for a destination without a signaling multiframe, must still
  // apply the change, and the next frame's strobe must get it as well. A lone strobe ten cycles
  // earlier sets which lane is served last.
  task automatic armed_before_boundary();
    int dests [32][4];
    int seen;
    int offset;
    int last;
    int mfp;
    int lane;
    int next_ts;
    int missing;
    longint boundary_at;
    bit covered [2][4][4];
    frame_length = 240;
    for (int k = 0; k < 4; k++) begin
      next_ts = k < 2 ? 100 : 128;
      for (int trial = 0; trial < 16; trial++) begin
        if (k >= 2 && next_ts % 32 == 16)
          next_ts++;
        dests[trial][k] = 1024 * k + next_ts;
        dests[16 + trial][k] = 1024 * k + 400 + trial;
        next_ts++;
      end
    end
    foreach (covered[m, o, k])
      covered[m][o][k] = 0;

    for (int k = 0; k < 4; k++)
      connect(dests[0][k], {8'h80, 8'hC0});
    wait_idle_config();
    boundaries_on = 1;
    wait_boundary();
    boundaries_on = 0;
    for (int k = 0; k < 4; k++)
      connect(dests[1][k], {8'h80, 8'hC1});
    wait_idle_config();

    for (int trial = 0; trial < 32; trial++) begin
      mfp = trial < 16 ? 0 : 31;
      last = trial % 4;
      offset = trial / 4 % 4 - 4;
      while (next_marker - cycle < 24)
        @(posedge clk);
      boundary_at = next_marker;
      eg_shots[last].push_back('{at: boundary_at + offset - 10, ts: last < 2 ? 1010 : 640, mfp: 31});
      for (int k = 0; k < 4; k++)
        eg_shots[k].push_back('{at: boundary_at + offset, ts: dests[trial][k] % 1024, mfp: mfp});
      seen = boundaries_seen;
      boundaries_on = 1;
      while (cycle < boundary_at + 1)
        @(posedge clk);
      boundaries_on = 0;
      #(1.0);
      if (boundaries_seen != seen + 1 || frame_start != boundary_at)
        fail($sformatf("bench: the marker of trial %0d at cycle %0d was not a boundary", trial, boundary_at));

      for (int k = 0; k < 4; k++)
        eg_shots[k].push_back('{at: boundary_at + 20, ts: dests[trial][k] % 1024, mfp: mfp == 0 ? 1 : 31});
      if (trial + 2 < 32)
        for (int k = 0; k < 4; k++)
          connect(dests[trial + 2][k], {8'h80, 8'hC0 + 8'(trial + 2)});
      wait_cycles(40);
      lane = served_last(boundary_at + offset);
      if (lane >= 0)
        covered[mfp == 0 ? 0 : 1][offset + 4][lane] = 1;
      served.delete();
      wait_idle_config();
    end
    wait_cycles(40);

    missing = 0;
    foreach (covered[m, o, k])
      if (!covered[m][o][k]) begin
        fail($sformatf("bench: lane %0d was never served last of four strobes %0d cycles before a boundary with mfp %0d",
                       k, o - 4, m == 0 ? 0 : 31));
        missing++;
      end
    if (missing == 0)
      $display("each lane served last of four strobes of changes armed a boundary earlier, in each of the last 4 cycles before it, with mfp 0 and 31");
  endtask

  // A destination with an armed change is strobed with mfp 0 in one of the last four cycles of
  // a frame, served last of four lanes, and strobed again four cycles later, in the next frame,
  // with mfp 1. The first request issues in cycle n+5 and applies in cycle n+6, which is when
  // the second one, with no other lane waiting, issues and compares, so the second must count
  // the change as applied. On the CAS lanes the second strobe is also made timeslot 16 of the
  // tributary with mfp 1, which composes timeslot 1 from its applied entry.
  task automatic apply_then_compare();
    int lane;
    int dest;
    int follow;
    longint strobe_at;
    longint first_latency;
    longint second_latency;
    int missing;
    missing = 0;
    frame_length = 240;

    // profile 0 translates ABCD 0000 from ESF to CAS as 0101 and conditions CAS with 1010
    reg_write(16'h1000 + 16'(4 * 5), 16'h0005);
    reg_write(16'h1000 + 16'd36, 16'h0A00);
    for (int trial = 0; trial < 6; trial++) begin
      lane = trial < 4 ? trial : trial - 2;
      dest = trial < 4 ? 1024 * lane + (lane < 2 ? 150 : 200) + trial : 1024 * lane + 225;
      connect(dest, trial < 4 ? {8'h80, 8'hD0 + 8'(trial)} : {4'b0100, 12'd10});
    end
    wait_idle_config();
    boundaries_on = 1;
    wait_boundary();
    boundaries_on = 0;

    for (int trial = 0; trial < 6; trial++) begin
      lane = trial < 4 ? trial : trial - 2;
      dest = trial < 4 ? (lane < 2 ? 150 : 200) + trial : 225;
      follow = trial < 4 ? dest : 240;
      while (next_marker - cycle < 24)
        @(posedge clk);
      strobe_at = next_marker - 1 - trial % 4;
      eg_shots[lane].push_back('{at: strobe_at - 10, ts: lane < 2 ? 1010 : 640, mfp: 31});
      for (int k = 0; k < 4; k++)
        if (k != lane)
          eg_shots[k].push_back('{at: strobe_at, ts: k < 2 ? 1011 : 641, mfp: 31});
      eg_shots[lane].push_back('{at: strobe_at, ts: dest, mfp: 0});
      eg_shots[lane].push_back('{at: strobe_at + 4, ts: follow, mfp: 1});
      while (cycle < strobe_at + 20)
        @(posedge clk);
      first_latency = -1;
      second_latency = -1;
      foreach (served[i]) begin
        if (served[i].lane == lane && served[i].strobed == strobe_at)
          first_latency = served[i].latency;
        if (served[i].lane == lane && served[i].strobed == strobe_at + 4)
          second_latency = served[i].latency;
      end
      if (first_latency != 9 || second_latency != 6) begin
        fail($sformatf("bench: lane %0d strobes at cycles %0d and %0d answered after %0d and %0d cycles, not 9 and 6",
                       lane, strobe_at, strobe_at + 4, first_latency, second_latency));
        missing++;
      end
      served.delete();
    end
    wait_cycles(40);
    if (missing == 0)
      $display("each lane's mfp 0 strobe served last and the next strobe compared in its apply cycle, on lanes 2 and 3 also with timeslot 16");
  endtask

  // signaling cases, checked against the model and against the plan of each case

  function automatic logic [15:0] one(input logic [3:0] code);
    return 16'(1) << code;
  endfunction

  function automatic string code_list(input logic [15:0] codes);
    string text;
    text = "";
    for (int code = 0; code < 16; code++)
      if (codes[code])
        text = {text, text == "" ? "" : " or ", $sformatf("%b", 4'(code))};
    return text == "" ? "none" : text;
  endfunction

  function automatic void direct_set(input int channel, input logic [15:0] codes, input bit freeze, input longint at);
    if (codes == direct_codes[channel] && freeze == direct_freeze[channel])
      return;
    direct_codes_previous[channel] = direct_codes[channel];
    direct_freeze_previous[channel] = direct_freeze[channel];
    direct_changed_at[channel] = at;
    direct_codes[channel] = codes;
    direct_freeze[channel] = freeze;
    direct_confirmed[channel] = 0;
  endfunction

  function automatic void set_plan(input int channel, input logic [3:0] codes[$], input logic [15:0] states[$]);
    script[channel] = 5;
    plan_codes[channel] = codes;
    plan_states[channel] = states;
    plan_base[channel] = 1 << 30;
    watched[channel] = 1;
    watching = 1;
    direct_set(channel, states[0], direct_freeze[channel], cycle);
  endfunction

  // the multiframe that begins in this frame is index 1 of the plan
  function automatic void start_plan_at(input int channel, input int first_frame);
    int lane;
    int t;
    lane = channel / 1024;
    t = trib_of(lane, channel % 1024);
    plan_base[channel] = (first_frame + ig_phase[lane][t]) / line_length(line_type[lane][t]);
  endfunction

  function automatic int plan_frame_of(input int channel, input int index, input int mfp);
    int lane;
    int t;
    lane = channel / 1024;
    t = trib_of(lane, channel % 1024);
    return (plan_base[channel] - 1 + index) * line_length(line_type[lane][t]) + mfp - ig_phase[lane][t];
  endfunction

  // SF codes that change every two multiframes, one multiframe later for an odd shift, and
  // stay from multiframe 4 on
  localparam logic [3:0] PAIR_CODES [3] = '{4'b0100, 4'b1000, 4'b1100};

  function automatic void set_pair_plan(input int channel, input int shift);
    logic [3:0] codes[$];
    logic [15:0] states[$];
    codes.push_back(4'b0000);
    states.push_back(one(4'b0000));
    for (int index = 1; index < 6; index++) begin
      codes.push_back(PAIR_CODES[(index - 1 + shift) / 2 < 3 ? (index - 1 + shift) / 2 : 2]);
      if (index == 5)
        codes[index] = codes[4];
      states.push_back(index >= 2 && codes[index] == codes[index - 1] ? one(codes[index]) : states[index - 1]);
    end
    set_plan(channel, codes, states);
  endfunction

  function automatic void direct_complete(input int channel, input int lane, input int t, input longint at);
    int index;
    index = multiframe_count(lane, t) - plan_base[channel] + 1;
    if (index < 0)
      index = 0;
    if (index >= plan_states[channel].size())
      index = plan_states[channel].size() - 1;
    direct_set(channel, plan_states[channel][index], 1'b0, at);
  endfunction

  // what the Interface makes of a byte of a planned channel: mfp 31 (or 0 for type none)
  // sets freeze, a signaling bit clears it, and the last bit of a multiframe gives the state
  // that the plan lists for that multiframe
  function automatic void line_sent(input int lane, input int ts, input int mfp, input longint at);
    int t;
    int kind;
    int channel;
    int first;
    t = trib_of(lane, ts);
    if (!watching || t < 0)
      return;
    kind = line_type[lane][t];
    channel = 1024 * lane + ts;
    if (kind == TYPE_CAS && ts % 32 == 16) begin
      if (mfp >= 1 && mfp <= 15) begin
        first = channel - 16 + mfp;
        if (watched[first])
          direct_complete(first, lane, t, at);
        if (watched[first + 16])
          direct_complete(first + 16, lane, t, at);
      end
      return;
    end
    if (!watched[channel])
      return;
    if (kind == TYPE_NONE) begin
      if (mfp == 0 || mfp == 31)
        direct_set(channel, direct_codes[channel], 1'b1, at);
      return;
    end
    if (mfp >= line_length(kind)) begin
      direct_set(channel, direct_codes[channel], 1'b1, at);
      return;
    end
    if (kind == TYPE_CAS || !(mfp == 5 || mfp == 11 || (kind == TYPE_ESF && (mfp == 17 || mfp == 23))))
      return;
    if (mfp == (kind == TYPE_SF ? 11 : 23))
      direct_complete(channel, lane, t, at);
    else
      direct_set(channel, direct_codes[channel], 1'b0, at);
  endfunction

  // one failure for each channel, the rest counted
  function automatic void direct_miss(input int channel, input string text);
    if (direct_misses[channel] == 0)
      fail(text);
    direct_misses[channel]++;
  endfunction

  function automatic void check_state(input command item, input logic [15:0] data);
    int channel;
    channel = int'(item.first[11:0]);
    if (!watched[channel])
      return;
    if (!item.direct_codes[data[3:0]])
      direct_miss(channel, $sformatf("channel %0d: SIG_READ gives ABCD %b, expected %s (Interface, Ingress: the state takes a code when a complete multiframe carries it and so did the one before)",
                                     channel, data[3:0], code_list(item.direct_codes)));
    else if (!item.direct_freeze[data[4]])
      direct_miss(channel, $sformatf("channel %0d: SIG_READ gives freeze %b (Interface, Ingress: mfp 31, or mfp 0 or 31 of type none, sets freeze, and the next signaling bit or nibble clears it)",
                                     channel, data[4]));
    else if (item.sent_cycle - direct_changed_at[channel] > model.window(channel, direct_changed_at[channel]))
      direct_confirmed[channel] = 1;
  endfunction

  function automatic logic [15:0] direct_now(input int channel);
    if (cycle - direct_changed_at[channel] <= model.window(channel, direct_changed_at[channel]))
      return direct_codes[channel] | direct_codes_previous[channel];
    return direct_codes[channel];
  endfunction

  function automatic void check_nibble(input int dest, input logic [15:0] entry, input logic [3:0] code);
    int source;
    source = int'(entry[11:0]);
    if (entry[15] || !entry[14] || !watched[source])
      return;
    line_checked[dest]++;
    if (!direct_now(source)[code])
      direct_miss(dest, $sformatf("channel %0d: timeslot 16 carries ABCD %b of channel %0d, expected %s (Interface, Egress: the translated code of the source's state)",
                                  dest, code, source, code_list(direct_now(source))));
  endfunction

  // The profile is the identity in these runs, so the robbed bits of one multiframe must form
  // one code that the source held when the mfp 5 strobe read it. A strobe with mfp 0 or 31,
  // or one at mfp 5 that holds nothing, ends the multiframe.
  function automatic void check_line(input strobe_t request, input int frame, input logic [7:0] data);
    int dest;
    int source;
    int last;
    int normal;
    logic [15:0] allowed;
    string text;
    dest = 1024 * request.lane + request.ts;
    if (request.kind == OUT_TS16) begin
      check_nibble(dest - 16 + request.mfp, request.entry, data[7:4]);
      check_nibble(dest + request.mfp, request.entry_low, data[3:0]);
      return;
    end
    if (request.kind != OUT_SWITCHED || (request.dst_type != TYPE_SF && request.dst_type != TYPE_ESF))
      return;
    normal = model.normal_mfp(request.dst_type, request.mfp);
    if (normal == 0 || normal == 31)
      line_start[dest] = -1000000;
    if (request.position < 0)
      return;
    source = int'(request.entry[11:0]);
    if (request.position == 0) begin
      line_start[dest] = -1000000;
      if (request.entry[15] || !request.entry[14] || !watched[source] || request.other)
        return;
      allowed = 16'h0000;
      for (int code = 0; code < 16; code++)
        if (direct_now(source)[code])
          allowed[request.dst_type == TYPE_SF ? code & 12 : code] = 1'b1;
      line_allowed[dest] = allowed;
      line_start[dest] = frame;
      line_bits[dest] = {data[0], 3'b000};
      return;
    end
    if (frame - line_start[dest] != 6 * request.position)
      return;
    line_bits[dest][3 - request.position] = data[0];
    last = request.dst_type == TYPE_SF ? 1 : 3;
    if (request.position == last) begin
      line_checked[dest]++;
      if (request.dst_type == TYPE_SF)
        text = $sformatf("AB %b", line_bits[dest][3:2]);
      else
        text = $sformatf("ABCD %b", line_bits[dest]);
      if (!line_allowed[dest][line_bits[dest]])
        direct_miss(dest, $sformatf("channel %0d: the robbed bits of one multiframe give %s from channel %0d, which held %s at the mfp 5 strobe (Interface, Egress: the code is translated once, at mfp 5, and B, C and D are held)",
                                    dest, text, source, code_list(line_allowed[dest])));
    end
  endfunction

  // every planned channel must have been read after its last change settled
  function automatic void report_cases(input int sources[$], input int dests[$]);
    foreach (sources[i])
      if (!direct_confirmed[sources[i]])
        fail($sformatf("bench: channel %0d was not read after its state last changed", sources[i]));
    foreach (dests[i]) begin
      if (line_checked[dests[i]] == 0)
        fail($sformatf("bench: no multiframe of channel %0d was checked", dests[i]));
      else
        $display("channel %0d: %0d multiframes checked", dests[i], line_checked[dests[i]]);
    end
    for (int c = 0; c < 4096; c++)
      if (direct_misses[c] > 1)
        $display("channel %0d: %0d mismatches in all", c, direct_misses[c]);
  endfunction

  function automatic void add_event(input int frame, input int kind, input int lane, input int index, input int value);
    line_events.push_back('{frame: frame, kind: kind, lane: lane, index: index, value: value});
  endfunction

  function automatic bit planned_boundary(input int frame);
    foreach (boundary_frames[i]) begin
      if (boundary_frames[i] == frame) begin
        boundary_frames.delete(i);
        if (connect_outstanding > 0)
          fail($sformatf("bench: a CONNECT is in flight at the boundary planned for frame %0d", frame));
        return 1;
      end
    end
    return 0;
  endfunction

  // A type change is written ahead of the commands that wait, since the lines change with it
  // and the model follows once it is answered. The runs place it where no signaling frame
  // comes before it can be answered.
  function automatic void urgent_trib(input int lane, input int t, input int kind);
    set_trib(lane, t, kind, 0);
    requests.push_front(requests.pop_back());
  endfunction

  function automatic void frame_events();
    int index;
    int channel;
    foreach (boundary_frames[i])
      if (boundary_frames[i] < frame_no)
        fail($sformatf("bench: the boundary planned for frame %0d was not made", boundary_frames[i]));
    index = 0;
    while (index < line_events.size()) begin
      if (line_events[index].frame > frame_no) begin
        index++;
        continue;
      end
      if (line_events[index].frame < frame_no)
        fail($sformatf("bench: the line change planned for frame %0d was not made", line_events[index].frame));
      case (line_events[index].kind)
        EVENT_LOST: ig_lost[line_events[index].lane][line_events[index].index] = line_events[index].value != 0;
        EVENT_FORCE: ig_force[line_events[index].lane][line_events[index].index] = line_events[index].value;
        EVENT_SKIP:
          foreach (ig_plan[line_events[index].lane][i])
            if (ig_plan[line_events[index].lane][i] == line_events[index].index) begin
              ig_plan[line_events[index].lane].delete(i);
              break;
            end
        EVENT_COPY: begin
          shot_ts[line_events[index].lane] = line_events[index].index;
          shot_at[line_events[index].lane] = frame_start + COPY_AT;
          shot_bit[line_events[index].lane] = line_events[index].value;
        end
        EVENT_EGRESS_LOST: eg_lost[line_events[index].lane][line_events[index].index] = line_events[index].value != 0;
        EVENT_EGRESS_SKIP:
          foreach (eg_plan[line_events[index].lane][i])
            if (eg_plan[line_events[index].lane][i] == line_events[index].index) begin
              eg_plan[line_events[index].lane].delete(i);
              break;
            end
        EVENT_TRIB: urgent_trib(line_events[index].lane, line_events[index].index, line_events[index].value);
        EVENT_PLAN: begin
          channel = line_events[index].index;
          plan_codes[channel] = next_codes[channel];
          plan_states[channel] = next_states[channel];
          start_plan_at(channel, frame_no);
          direct_set(channel, next_states[channel][0], direct_freeze[channel], frame_start);
        end
        default: ;
      endcase
      line_events.delete(index);
    end
  endfunction

  // profile 0 translates every code to itself, with conditioning codes SF 0100, ESF 1010 and
  // CAS 0101
  localparam logic [15:0] COND_CODES = 16'h05A4;

  function automatic void identity_profile();
    for (int r = 0; r < 36; r++)
      reg_write(16'h1000 + 16'(r), {4'(4 * (r % 4) + 3), 4'(4 * (r % 4) + 2), 4'(4 * (r % 4) + 1), 4'(4 * (r % 4))});
    reg_write(16'h1000 + 16'd36, COND_CODES);
  endfunction

  function automatic void periodic_modes();
    for (int k = 0; k < 4; k++) begin
      ig_set[k].delete();
      eg_set[k].delete();
      ig_mode[k] = MODE_PERIODIC;
      eg_mode[k] = MODE_PERIODIC;
    end
  endfunction

  // each change armed at one boundary and forced at the next
  task automatic connect_sources(input int dests[$], input int sources[$]);
    foreach (dests[i])
      connect(dests[i], {2'b01, 2'b00, 12'(sources[i])});
    wait_idle_config();
    boundaries_on = 1;
    wait_boundary();
    wait_boundary();
    boundaries_on = 0;
    wait_cycles(DRAIN_WINDOW);
  endtask

  // Every ingress tributary starts a multiframe in the frame returned, three frames on, so
  // that SF, ESF and CAS multiframes begin together there.
  function automatic int align_ingress();
    int start;
    int phase;
    start = frame_no + 3;
    phase = (48 - start % 48) % 48;
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < 42; t++)
        ig_phase[k][t] = phase;
    return start;
  endfunction

  // the phase that gives a line this mfp in this frame
  function automatic int phase_for(input int frame, input int mfp, input int length);
    return ((mfp - frame) % length + length) % length;
  endfunction

  task automatic poll_until(input int last_frame, input int sources[$]);
    while (frame_no < last_frame)
      read_channels(OP_SIG_READ, sources);
  endtask

  function automatic void expect_robbed(input int dest, input int frame, input logic value, input string rule);
    bit found;
    found = 0;
    foreach (served[i]) begin
      if (1024 * served[i].lane + served[i].ts != dest || served[i].frame != frame)
        continue;
      found = 1;
      if (served[i].data[0] !== value)
        fail($sformatf("channel %0d: robbed bit %b at mfp %0d in frame %0d, expected %b (%s)", dest, served[i].data[0], served[i].mfp, frame, value, rule));
    end
    if (!found)
      fail($sformatf("bench: channel %0d was not strobed in frame %0d", dest, frame));
  endfunction

  // Ingress cases, each on its own tributary, all starting their multiframes in one frame.
  // Lane 0 is DS1 with SF and ESF tributaries, and lane 1 E1 with CAS tributaries. Lanes 2 and
  // 3 carry some of the sources to SF, ESF and timeslot 16 destinations.
  task automatic run_debounce_glitch();
    int start;
    int sources[$];
    int dests[$];
    sources = '{0, 27, 49, 74, 100, 125, 150, 175, 200, 225, 250, 1025, 1041, 1058, 1074, 1091, 1098};
    dests = '{2048, 2049, 2050, 2048 + 24, 2048 + 25, 2048 + 48, 3072 + 1, 3072 + 17};
    frame_length = 160;
    boundaries_on = 0;
    set_lane(1, 1);
    set_lane(3, 1);
    identity_profile();
    for (int t = 0; t < 11; t++)
      set_trib(0, t, (t == 0 || t == 3 || t == 7) ? TYPE_SF : TYPE_ESF, 0);
    for (int t = 0; t < 3; t++)
      set_trib(1, t, TYPE_CAS, 0);
    set_trib(2, 0, TYPE_ESF, 0);
    set_trib(2, 1, TYPE_SF, 0);
    set_trib(2, 2, TYPE_ESF, 0);
    set_trib(3, 0, TYPE_CAS, 0);
    wait_idle_config();
    connect_sources('{2048, 2049, 2050, 2048 + 24, 2048 + 25, 2048 + 48, 3072 + 1, 3072 + 17}, '{27, 49, 1025, 0, 1041, 100, 1025, 1041});

    // SF 00, 01, 11, 01, 01: 01 is taken with the second 01, and 11 never
    set_plan(0, '{4'b0000, 4'b0100, 4'b1100, 4'b0100, 4'b0100}, '{one(0), one(0), one(0), one(0), one(4'b0100)});
    // ESF 0000 to 1111 from frame 6: taken whole at the second D
    set_plan(27, '{4'b0000, 4'b1111}, '{one(0), one(0), one(4'b1111)});
    // ESF 0000, 0001, 0111, 0001, 0001
    set_plan(49, '{4'b0000, 4'b0001, 4'b0111, 4'b0001, 4'b0001}, '{one(0), one(0), one(0), one(0), one(4'b0001)});
    // SF A sent as 0 and again as 1 in multiframe 2: the copy replaces it, so multiframe 2
    // does not agree with multiframe 1 and 11 is taken in multiframe 3
    set_plan(74, '{4'b0000, 4'b1100, 4'b0100, 4'b1100}, '{one(0), one(0), one(0), one(4'b1100)});
    // ESF B not presented in multiframe 2, which is then not complete
    set_plan(100, '{4'b0000, 4'b1111}, '{one(0), one(0), one(0), one(0), one(4'b1111)});
    // ESF B presented with mfp 17 in multiframe 2
    set_plan(125, '{4'b0000, 4'b1111}, '{one(0), one(0), one(0), one(0), one(4'b1111)});
    // ESF alignment lost from mfp 13 of multiframe 1 to mfp 8 of multiframe 2, while the line
    // changes to 1111: B of multiframe 2 clears freeze, and multiframes 3 and 4 decide
    set_plan(150, '{4'b0000, 4'b0000, 4'b1111}, '{one(0), one(0), one(0), one(0), one(4'b1111)});
    // SF alignment lost from mfp 7 of multiframe 2 to mfp 8 of multiframe 3
    set_plan(175, '{4'b0000, 4'b0000, 4'b0000, 4'b1100}, '{one(0), one(0), one(0), one(0), one(0), one(4'b1100)});
    // ESF set to type none after A of multiframe 2 and back at mfp 7 of multiframe 3: the mfp 0
    // byte in between freezes the channel, so the run of multiframe 2 is never completed
    set_plan(200, '{4'b0000, 4'b1111}, '{one(0), one(0), one(0), one(0), one(0), one(4'b1111)});
    // ESF 0011 taken, then the tributary changed to SF sending 10
    set_plan(225, '{4'b0000, 4'b0011}, '{one(0), one(0), one(4'b0011)});
    next_codes[225] = '{4'b1000};
    next_states[225] = '{one(4'b0011) | one(0), one(4'b0011) | one(0), one(4'b1000)};
    // ESF D presented twice in multiframe 1, which is not a second multiframe
    set_plan(250, '{4'b0000, 4'b1111, 4'b0000}, '{one(0)});
    // CAS 0000, 0001, 0111, 0001, 0001 in the upper nibble and 0000 to 1111 in the lower
    set_plan(1025, '{4'b0000, 4'b0001, 4'b0111, 4'b0001, 4'b0001}, '{one(0), one(0), one(0), one(0), one(4'b0001)});
    set_plan(1041, '{4'b0000, 4'b1111}, '{one(0), one(0), one(4'b1111)});
    // the timeslot 16 byte of mfp 2 presented twice in multiframe 2
    set_plan(1058, '{4'b0000, 4'b0000, 4'b0001}, '{one(0), one(0), one(0), one(4'b0001)});
    set_plan(1074, '{4'b0000, 4'b0011}, '{one(0), one(0), one(4'b0011)});
    // CAS alignment lost from mfp 12 of multiframe 1 to mfp 8 of multiframe 2: the nibble of
    // mfp 10 clears freeze in multiframe 2, that of mfp 3 only in multiframe 3
    set_plan(1091, '{4'b0000, 4'b0000, 4'b1111}, '{one(0), one(0), one(0), one(0), one(4'b1111)});
    set_plan(1098, '{4'b0000, 4'b0000, 4'b1111}, '{one(0), one(0), one(0), one(4'b1111)});

    periodic_modes();
    ig_set[0] = '{74, 250, 0, 27, 49, 100, 125, 150, 175, 200, 225};
    ig_set[1] = '{48, 16, 80, 67, 74};
    eg_set[2] = '{0, 1, 2, 24, 25, 48};
    eg_set[3] = '{16};
    start = align_ingress();
    eg_phase[2][0] = ig_phase[2][0] + 9;
    eg_phase[2][1] = ig_phase[2][1] + 9;
    eg_phase[2][2] = ig_phase[2][2] + 21;
    foreach (sources[i])
      start_plan_at(sources[i], start);
    add_event(plan_frame_of(74, 2, 5), EVENT_COPY, 0, 74, 1);
    add_event(plan_frame_of(250, 1, 23), EVENT_COPY, 0, 250, -1);
    add_event(plan_frame_of(100, 2, 11), EVENT_SKIP, 0, 100, 0);
    add_event(plan_frame_of(125, 2, 11), EVENT_FORCE, 0, 5, 17);
    add_event(plan_frame_of(125, 2, 12), EVENT_FORCE, 0, 5, -1);
    add_event(plan_frame_of(150, 1, 13), EVENT_LOST, 0, 6, 1);
    add_event(plan_frame_of(150, 2, 8), EVENT_LOST, 0, 6, 0);
    add_event(plan_frame_of(175, 2, 7), EVENT_LOST, 0, 7, 1);
    add_event(plan_frame_of(175, 3, 8), EVENT_LOST, 0, 7, 0);
    add_event(plan_frame_of(200, 2, 6), EVENT_TRIB, 0, 8, TYPE_NONE);
    add_event(plan_frame_of(200, 3, 7), EVENT_TRIB, 0, 8, TYPE_ESF);
    add_event(plan_frame_of(225, 3, 0), EVENT_TRIB, 0, 9, TYPE_SF);
    add_event(plan_frame_of(225, 3, 0), EVENT_PLAN, 0, 225, 0);
    add_event(plan_frame_of(1058, 2, 2), EVENT_COPY, 1, 48, -1);
    add_event(plan_frame_of(1091, 1, 12), EVENT_LOST, 1, 2, 1);
    add_event(plan_frame_of(1091, 2, 8), EVENT_LOST, 1, 2, 0);
    traffic_on = 1;

    poll_until(start + 6 * 24 + 4, sources);
    report_cases(sources, dests);
  endtask

  // Sources change between the A frame of their destinations and a later robbed-bit frame:
  // an SF source (lane 0 timeslot 2), an ESF source (timeslot 26), a CAS source (channel 1029)
  // and an ESF source on the destinations' own lane (channel 2121), each taken in its
  // multiframe 2. Every destination must send one code in each multiframe. Timeslots 96 to
  // 111 of lane 0 are SF sources and destinations at once, each connected to the next one, and
  // lane 0 strobes them every 9 cycles against ingress bytes every 8, so that the update of a
  // channel's state and that of its held code come at every distance, adjacent cycles among
  // them.
  task automatic run_robbed_split();
    int start;
    int sources[$];
    int dests[$];
    int sets[$];
    sources = '{2, 26, 1029, 2121};
    dests = '{2048 + 5, 2048 + 25, 2048 + 50, 2048 + 99, 2048 + 124, 2048 + 149, 2048 + 174, 2048 + 199, 3072 + 1, 3072 + 5, 3072 + 17, 3072 + 21};
    frame_length = 200;
    boundaries_on = 0;
    set_lane(1, 1);
    set_lane(3, 1);
    identity_profile();
    set_trib(0, 0, TYPE_SF, 0);
    set_trib(0, 1, TYPE_ESF, 0);
    set_trib(0, 4, TYPE_SF, 0);
    set_trib(1, 0, TYPE_CAS, 0);
    set_trib(2, 0, TYPE_SF, 0);
    set_trib(2, 1, TYPE_ESF, 0);
    set_trib(2, 2, TYPE_ESF, 0);
    set_trib(2, 3, TYPE_ESF, 0);
    set_trib(2, 4, TYPE_SF, 0);
    set_trib(2, 5, TYPE_SF, 0);
    set_trib(2, 6, TYPE_ESF, 0);
    set_trib(2, 7, TYPE_ESF, 0);
    set_trib(2, 8, TYPE_ESF, 0);
    set_trib(3, 0, TYPE_CAS, 0);
    wait_idle_config();
    sets = '{2, 26, 26, 26, 1029, 2121, 1029, 2, 26, 2, 2121, 1029};
    for (int i = 0; i < 16; i++) begin
      dests.push_back(96 + i);
      sources.push_back(96 + i);
      sets.push_back(96 + (i + 1) % 16);
    end
    connect_sources('{2048 + 5, 2048 + 25, 2048 + 50, 2048 + 99, 2048 + 124, 2048 + 149, 2048 + 174, 2048 + 199,
                      3072 + 1, 3072 + 17, 3072 + 5, 3072 + 21,
                      96, 97, 98, 99, 100, 101, 102, 103, 104, 105, 106, 107, 108, 109, 110, 111}, sets);

    set_plan(2, '{4'b0000, 4'b1100}, '{one(0), one(0), one(4'b1100)});
    set_plan(26, '{4'b0000, 4'b1111}, '{one(0), one(0), one(4'b1111)});
    set_plan(1029, '{4'b0000, 4'b1111}, '{one(0), one(0), one(4'b1111)});
    set_plan(2121, '{4'b0000, 4'b1111}, '{one(0), one(0), one(4'b1111)});
    for (int i = 0; i < 16; i++)
      set_pair_plan(96 + i, i % 2);

    periodic_modes();
    ig_set[0] = '{2, 26};
    eg_set[2] = '{5, 25, 50, 99, 124, 149, 174, 199};
    eg_set[3] = '{16};
    for (int i = 0; i < 16; i++) begin
      ig_set[0].push_back(96 + i);
      eg_set[0].push_back(96 + i);
    end
    ig_set[1] = '{16};
    ig_set[2] = '{73};
    eg_period[0] = 9;
    start = align_ingress();
    foreach (sources[i])
      start_plan_at(sources[i], start);

    // SF takes in frame start + 23, ESF in start + 47 and CAS in start + 21; SF destinations
    // are then at mfp 8, ESF ones at mfp 8, 14 or 20
    eg_phase[2][0] = phase_for(start + 23, 8, 12);
    eg_phase[2][1] = phase_for(start + 47, 8, 24);
    eg_phase[2][2] = phase_for(start + 47, 20, 24);
    eg_phase[2][4] = phase_for(start + 47, 8, 12);
    eg_phase[2][5] = phase_for(start + 21, 8, 12);
    eg_phase[2][6] = phase_for(start + 47, 8, 24);
    eg_phase[2][7] = phase_for(start + 21, 20, 24);
    eg_phase[2][8] = phase_for(start + 23, 14, 24);
    eg_phase[0][4] = ig_phase[0][4];
    traffic_on = 1;

    poll_until(start + 76, sources);
    report_cases(sources, dests);
  endtask

  // Held codes of destinations with reinsertion, from SF sources X1 (lane 0 timeslot 50,
  // 1000) and X2 (timeslot 74, 0100), against the conditioning codes SF 0100 and ESF 1010.
  // ESF destination 2051: alignment lost at mfp 7 after its mfp 5 held X1, a change to X2
  // applied at that mfp 31 strobe, alignment back at mfp 8. ESF destination 2076: its
  // tributary set to type none at mfp 6 and back at mfp 12. SF destination 2101: reinsertion
  // switched off and on again by changes forced at boundaries, with no mfp 0 strobe between
  // the multiframes, so that only the mfp 5 strobe with bit [14] clear ends the held code.
  // Timeslots beyond the tributaries of lanes 0 and 2 come with mfp 0 and 31 in turn, and
  // must never read freeze.
  task automatic run_held_bits();
    int start;
    int first [3];
    int sources[$];
    int dests[$];
    int spares[$];
    string rule;
    sources = '{50, 74};
    dests = '{2048 + 3, 2048 + 28, 2048 + 53};
    spares = '{1008, 1015, 1023, 2048 + 1008, 2048 + 1016, 2048 + 1023};
    frame_length = 160;
    boundaries_on = 0;
    serve_log_on = 1;
    identity_profile();
    set_trib(0, 2, TYPE_SF, 0);
    set_trib(0, 3, TYPE_SF, 0);
    set_trib(2, 0, TYPE_ESF, 0);
    set_trib(2, 1, TYPE_ESF, 0);
    set_trib(2, 2, TYPE_SF, 0);
    wait_idle_config();
    connect_sources(dests, '{50, 50, 50});
    connect(2048 + 3, {4'b0100, 12'd74});
    wait_idle_config();

    set_plan(50, '{4'b0000, 4'b1000}, '{one(0), one(0), one(4'b1000)});
    set_plan(74, '{4'b0000, 4'b0100}, '{one(0), one(0), one(4'b0100)});
    periodic_modes();
    ig_set[0] = '{50, 74};
    foreach (spares[i])
      ig_set[spares[i] / 1024].push_back(spares[i] % 1024);
    eg_set[2] = '{3, 28, 53};
    start = align_ingress();
    foreach (sources[i])
      start_plan_at(sources[i], start);

    // the sources hold their codes from frame start + 23
    first[0] = start + 28;
    first[1] = start + 30;
    first[2] = start + 48;
    eg_phase[2][0] = phase_for(first[0], 0, 24);
    eg_phase[2][1] = phase_for(first[1], 0, 24);
    eg_phase[2][2] = phase_for(first[2], 0, 12);
    boundary_frames = '{first[0] + 6, first[2] + 11, first[2] + 14, first[2] + 18, first[2] + 20};
    add_event(first[0] + 7, EVENT_EGRESS_LOST, 2, 0, 1);
    add_event(first[0] + 8, EVENT_EGRESS_LOST, 2, 0, 0);
    add_event(first[1] + 6, EVENT_TRIB, 2, 1, TYPE_NONE);
    add_event(first[1] + 12, EVENT_TRIB, 2, 1, TYPE_ESF);
    add_event(first[2] + 12, EVENT_EGRESS_SKIP, 2, 53, 0);
    traffic_on = 1;

    poll_until(first[2] + 2, sources);
    connect(2048 + 53, {4'b0000, 12'd50});
    wait_idle_config();
    poll_until(first[2] + 15, sources);
    wait_cycles(DRAIN_WINDOW);
    connect(2048 + 53, {4'b0100, 12'd50});
    wait_idle_config();
    poll_until(first[2] + 38, sources);
    read_channels(OP_SIG_READ, spares);

    rule = "Interface, Egress: mfp 31 clears the held code, and with none held bit [14] gives the conditioning code";
    expect_robbed(2048 + 3, first[0] + 11, COND_CODES[6], rule);
    expect_robbed(2048 + 3, first[0] + 17, COND_CODES[5], rule);
    expect_robbed(2048 + 3, first[0] + 23, COND_CODES[4], rule);
    rule = "Interface, Egress: the new source's code is translated at the next mfp 5 and held";
    expect_robbed(2048 + 3, first[0] + 29, 1'b0, rule);
    expect_robbed(2048 + 3, first[0] + 35, 1'b1, rule);
    expect_robbed(2048 + 3, first[0] + 41, 1'b0, rule);
    expect_robbed(2048 + 3, first[0] + 47, 1'b0, rule);
    rule = "Interface, Egress: a type none destination is strobed with mfp 31, which clears the held code";
    expect_robbed(2048 + 28, first[1] + 17, COND_CODES[5], rule);
    expect_robbed(2048 + 28, first[1] + 23, COND_CODES[4], rule);
    rule = "Interface, Egress: the held B is sent while a change to bit [14] clear waits";
    expect_robbed(2048 + 53, first[2] + 11, 1'b0, rule);
    rule = "Interface, Egress: mfp 5 with bit [14] clear clears the held code, and with none held bit [14] gives the conditioning code";
    expect_robbed(2048 + 53, first[2] + 23, COND_CODES[2], rule);
    rule = "Interface, Egress: the code is translated at mfp 5 and held";
    expect_robbed(2048 + 53, first[2] + 29, 1'b1, rule);
    expect_robbed(2048 + 53, first[2] + 35, 1'b0, rule);
    report_cases(sources, dests);
  endtask

  // robbed-bit codes that a destination sent, one for each multiframe whose mfp 5 strobe came
  // before frame until_frame and whose later signaling strobes were all served
  function automatic int sent_code_count(input int dest, input int positions, input logic [3:0] code, input int until_frame);
    int count;
    int found;
    logic [3:0] bits;
    count = 0;
    foreach (served[i]) begin
      if (1024 * served[i].lane + served[i].ts != dest || served[i].mfp != 5 || served[i].frame >= until_frame)
        continue;
      bits = {served[i].data[0], 3'b000};
      found = 1;
      for (int p = 1; p < positions; p++)
        foreach (served[j])
          if (1024 * served[j].lane + served[j].ts == dest && served[j].frame == served[i].frame + 6 * p) begin
            bits[3 - p] = served[j].data[0];
            found++;
          end
      if (found == positions && bits == code)
        count++;
    end
    return count;
  endfunction

  // Skipped signaling bytes on lane 0, one case on each tributary, all multiframes starting in
  // one frame, and the first byte of every source at mfp 0 of multiframe 1 of its plan:
  //   0   SF 00, 11 without A, 01: the B of 11 has the other parity, so 01 is never taken
  //   24  ESF 0000, 1111 with D alone, 0001, 0001: the mix 0001 is taken only with the second
  //   48  SF 00, 01, 01 without B, 01, 01: the A after the missing B starts a run that cannot
  //       match, so 01 is taken one multiframe later than a copy would take it
  //   72  SF 00, 11 with B presented twice, 11: the repeat is a copy, so 11 is taken on time
  //   96  SF 00, 11, 11 with B repeated as 0 after the take, 10, 10: the state keeps 11, and the
  //       candidate 10 lets the next 10 be taken
  //   120 SF 00, 01, 00 without B, 11 without A, 11, 11: A 0 and B 1 never form a run
  //   144 SF 00, 01, 11 not presented, 11 without A, 01: a gap of three after B passes unseen,
  //       so the B of 11 is a copy and 01 is taken from two multiframes that are not successive
  // Lane 2 sends each source's code on a destination of the same type with reinsertion.
  task automatic run_skipped_bit();
    int start;
    int sources[$];
    int dests[$];
    int fours;
    int mixes;
    int last_frame;
    command items[$];
    sources = '{0, 24, 48, 72, 96, 120, 144};
    dests = '{2048 + 1, 2048 + 25, 2048 + 49, 2048 + 73, 2048 + 97, 2048 + 121, 2048 + 145};
    frame_length = 160;
    boundaries_on = 0;
    serve_log_on = 1;
    identity_profile();
    for (int t = 0; t < 7; t++) begin
      set_trib(0, t, t == 1 ? TYPE_ESF : TYPE_SF, 0);
      set_trib(2, t, t == 1 ? TYPE_ESF : TYPE_SF, 0);
    end
    wait_idle_config();
    connect_sources(dests, sources);

    set_plan(0, '{4'b0000, 4'b0000, 4'b1100, 4'b0100, 4'b1100, 4'b1100},
             '{one(0), one(0), one(0), one(0), one(0), one(4'b1100)});
    set_plan(24, '{4'b0000, 4'b0000, 4'b1111, 4'b0001, 4'b0001},
             '{one(0), one(0), one(0), one(0), one(4'b0001)});
    set_plan(48, '{4'b0000, 4'b0000, 4'b0100, 4'b0100, 4'b0100, 4'b0100},
             '{one(0), one(0), one(0), one(0), one(0), one(4'b0100)});
    set_plan(72, '{4'b0000, 4'b0000, 4'b1100, 4'b1100},
             '{one(0), one(0), one(0), one(4'b1100)});
    set_plan(96, '{4'b0000, 4'b0000, 4'b1100, 4'b1100, 4'b1000},
             '{one(0), one(0), one(0), one(4'b1100), one(4'b1000)});
    set_plan(120, '{4'b0000, 4'b0000, 4'b0100, 4'b0000, 4'b1100, 4'b1100},
             '{one(0), one(0), one(0), one(0), one(0), one(0), one(4'b1100)});
    set_plan(144, '{4'b0000, 4'b0000, 4'b0100, 4'b1100, 4'b1100, 4'b0100},
             '{one(0), one(0), one(0), one(0), one(0), one(4'b0100)});

    // every source reads 0x00 after the sweep
    read_channels(OP_SIG_READ, sources);

    periodic_modes();
    eg_set[2] = '{1, 25, 49, 73, 97, 121, 145};
    start = align_ingress();
    for (int t = 0; t < 7; t++)
      eg_phase[2][t] = ig_phase[0][t] + 9;

    // channel 24's destination translates in multiframe 4, after the mix but before the take
    eg_phase[2][1] = phase_for(start + 74, 5, 24);

    foreach (sources[i])
      start_plan_at(sources[i], start);
    add_event(plan_frame_of(0, 2, 5), EVENT_SKIP, 0, 0, 0);
    add_event(plan_frame_of(24, 2, 5), EVENT_SKIP, 0, 24, 0);
    add_event(plan_frame_of(24, 2, 11), EVENT_SKIP, 0, 24, 0);
    add_event(plan_frame_of(24, 2, 17), EVENT_SKIP, 0, 24, 0);
    add_event(plan_frame_of(48, 3, 11), EVENT_SKIP, 0, 48, 0);
    add_event(plan_frame_of(72, 2, 11), EVENT_COPY, 0, 72, -1);
    add_event(plan_frame_of(96, 3, 11), EVENT_COPY, 0, 96, 0);
    add_event(plan_frame_of(120, 3, 11), EVENT_SKIP, 0, 120, 0);
    add_event(plan_frame_of(120, 4, 5), EVENT_SKIP, 0, 120, 0);
    add_event(plan_frame_of(144, 3, 5), EVENT_SKIP, 0, 144, 0);
    add_event(plan_frame_of(144, 3, 11), EVENT_SKIP, 0, 144, 0);
    add_event(plan_frame_of(144, 4, 5), EVENT_SKIP, 0, 144, 0);
    traffic_on = 1;

    // lane 0 stays silent until the frame in which multiframe 1 starts
    while (frame_no < start - 1)
      @(posedge clk);
    ig_set[0] = sources;

    // SIG_READ of channel 0 must never give AB 01
    fours = 0;
    last_frame = plan_frame_of(24, 4, 23) + 4;
    while (frame_no < last_frame) begin
      items.delete();
      foreach (sources[i])
        items.push_back(post(payload2(OP_SIG_READ, 16'(sources[i]))));
      foreach (items[i])
        await(items[i], 2);
      if (items[0].done && items[0].data == 16'h0004)
        fours++;
    end
    if (fours > 0)
      fail($sformatf("channel 0: %0d SIG_READs gave 0x04, a code that only one complete multiframe carried (Interface, Ingress)", fours));

    // nor may the destinations send a mix that the state should not have taken
    mixes = sent_code_count(2048 + 1, 2, 4'b0100, last_frame);
    if (mixes > 0)
      fail($sformatf("channel %0d: %0d multiframes sent AB 01 from channel 0 (Interface, Ingress and Egress)", 2048 + 1, mixes));
    mixes = sent_code_count(2048 + 25, 4, 4'b0001, plan_frame_of(24, 4, 23));
    if (mixes > 0)
      fail($sformatf("channel %0d: %0d multiframes sent ABCD 0001 from channel 24 before its second complete multiframe (Interface, Ingress and Egress)",
                     2048 + 25, mixes));
    report_cases(sources, dests);
  endtask

  // A timeslot 16 strobe of a CAS tributary reads the C word {ts[9:5], mfp[3:0]}, whose halves
  // are the entries of timeslots m and m+16. The change of one half, or of both halves, is
  // forced at a boundary and drained, and the strobe comes one cycle later in each trial, so
  // that it reads the word from seven edges before the drain's write to five after it (the
  // write of the second half, when both drain). Each change turns its half from an idle entry
  // into a signaling one or back, and the two compose different nibbles.
  localparam int TS16_MFP = 8;
  localparam int TS16_PAIR [2] = '{3072 + 32 * 18 + TS16_MFP, 3072 + 32 * 18 + TS16_MFP + 16};
  localparam int TS16_FIRST = -1;
  localparam int TS16_LAST = 11;

  // lane 3 in E1 with tributaries 2 and 18 CAS, lane 0 tributary 0 ESF, and profile 0 turning
  // state 0000 from ESF into 0101 and from CAS into 0011, with the CAS conditioning code 1010
  localparam logic [15:0] TS16_SETUP [7][2] = '{'{16'h0013, 16'h0001}, '{16'h0100, 16'h0002}, '{16'h01C2, 16'h0003},
                                                '{16'h01D2, 16'h0003}, '{16'h1014, 16'h0005}, '{16'h1020, 16'h0003},
                                                '{16'h1024, 16'h0A00}};

  int ts16_changes [2];

  // the next change of each half in the mask
  function automatic void ts16_connect(input int mask);
    logic [15:0] entry;
    for (int h = 0; h < 2; h++)
      if (mask[h]) begin
        ts16_changes[h]++;
        entry = h == 0 ? {4'b0100, 12'd10} : {4'b0100, 12'(3072 + 64 + 5)};
        if (ts16_changes[h] % 2 == 0)
          entry = {8'h80, 8'(ts16_changes[h])};
        connect(TS16_PAIR[h], entry);
      end
  endfunction

  // A change sent after one boundary is armed at the next and forced at the one after, so
  // trial t sends the changes of trial t+2, and two trials in a row never share a half. The
  // trials of both halves therefore alternate with boundaries that force nothing.
  task automatic run_ts16_drain();
    int masks[$];
    int offsets[$];
    int reached [3][int];
    longint marker_at;
    frame_length = 150;
    boundaries_on = 0;
    ts16_changes = '{0, 0};
    foreach (TS16_SETUP[i])
      reg_write(TS16_SETUP[i][0], TS16_SETUP[i][1]);
    wait_idle_config();
    wait_output_live();
    traffic_on = 1;
    for (int i = 0; i < 2 * (TS16_LAST - TS16_FIRST + 1); i++) begin
      masks.push_back(1 + i % 2);
      offsets.push_back(TS16_FIRST + i / 2);
    end
    for (int offset = TS16_FIRST; offset <= TS16_LAST; offset++) begin
      masks.push_back(0);
      offsets.push_back(0);
      masks.push_back(3);
      offsets.push_back(offset);
    end

    ts16_connect(masks[0]);
    wait_idle_config();
    boundaries_on = 1;
    for (int t = -1; t < masks.size(); t++) begin
      while (next_marker - cycle < 8)
        @(posedge clk);
      marker_at = next_marker;
      if (t >= 0 && masks[t] != 0)
        eg_shots[3].push_back('{at: marker_at + offsets[t], ts: 32 * 18 + 16, mfp: TS16_MFP});
      wait_boundary();
      if (boundary_edges.size() == 0 || boundary_edges[$] != marker_at + 1)
        fail($sformatf("bench: the marker planned at cycle %0d was not a boundary", marker_at));
      else if (t >= 0 && masks[t] != 0)
        reached[masks[t] - 1][offsets[t] - 6 - masks[t] / 3] = 1;
      wait_cycles(20);
      if (t + 2 < masks.size())
        ts16_connect(masks[t + 2]);
      wait_idle_config();
    end
    boundaries_on = 0;
    wait_cycles(DRAIN_WINDOW);
    read_channels(OP_CM_READ, '{TS16_PAIR[0], TS16_PAIR[1]});

    for (int m = 0; m < 3; m++)
      for (int d = TS16_FIRST - 6 - m / 2; d <= TS16_LAST - 6 - m / 2; d++)
        if (!reached[m].exists(d))
          fail($sformatf("bench: no timeslot 16 strobe read its word %0d edges from the drain's write with halves %0d", d, m + 1));
    $display("timeslot 16 strobe against a drain of its C word: half 0, half 1 and both, read %0d to %0d edges from the write",
             TS16_FIRST - 6, TS16_LAST - 6);
  endtask

  // A channel's freeze and its next nibble arrive eight cycles apart, across a marker, while
  // timeslot 16 strobes on all four lanes take port 0 of the channel's S macro for second reads
  // in every cycle. Both updates then wait in the queue, and the nibble's update may read the
  // macro before the freeze is written. It must still start from the frozen channel, so a
  // nibble sent once before the freeze and once after it is not taken. A read that lost the
  // port is repeated, so a freeze sent after the strobes must show. Each lane takes a trial on
  // its own S macro.
  task automatic run_update_order();
    int lane;
    int channel;
    int mfp;
    longint start;
    frame_length = 400;
    boundaries_on = 0;
    for (int k = 0; k < 4; k++) begin
      set_lane(k, 1);
      for (int t = 0; t < 6; t++)
        if (t != 4)
          set_trib(k, t, TYPE_CAS, 0);
    end
    wait_idle_config();

    // with mfp 1 + L the sources are timeslots 40 and 42 of lane L, two words of its S macro,
    // in two batches that each fill the pending table
    for (int batch = 0; batch < 2; batch++) begin
      for (lane = 2 * batch; lane < 2 * batch + 2; lane++)
        for (int k = 0; k < 4; k++)
          for (int t = 0; t < 4; t++)
            for (int half = 0; half < 2; half++)
              connect(1024 * k + 32 * t + 1 + lane + 16 * half, {4'b0100, 12'(1024 * lane + 40 + 2 * half)});
      wait_idle_config();
      boundaries_on = 1;
      wait_boundary();
      wait_boundary();
      boundaries_on = 0;
      wait_cycles(DRAIN_WINDOW);
    end
    wait_output_live();
    traffic_on = 1;

    for (lane = 0; lane < 4; lane++) begin
      mfp = 1 + lane;
      channel = 1024 * lane + 32 * 5 + 3;
      script_first[channel] = 4'hA;
      script_first[channel + 16] = 4'h5;

      // the nibble sent once
      while (next_marker - cycle < 120 || cycle - frame_start < 40)
        @(posedge clk);
      ig_force[lane][5] = 3;
      shot_ts[lane] = 32 * 5 + 16;
      shot_at[lane] = cycle + 4;
      wait_cycles(60);

      // the freeze, the marker and the completion under the second reads
      start = cycle + 10;
      next_marker = start + 4;
      for (int j = 0; j < 4; j++)
        for (int k = 0; k < 4; k++)
          eg_shots[k].push_back('{at: start + k + 4 * j, ts: 32 * j + 16, mfp: mfp});
      ig_force[lane][5] = 31;
      shot_ts[lane] = 32 * 5 + 3;
      shot_at[lane] = start;
      while (cycle < start)
        @(posedge clk);
      ig_force[lane][5] = 3;
      shot_ts[lane] = 32 * 5 + 16;
      shot_at[lane] = start + 8;
      wait_cycles(80);
      read_channels(OP_SIG_READ, '{channel, channel + 16});

      // a freeze after the strobes, read once the long window has passed
      ig_force[lane][5] = 31;
      shot_ts[lane] = 32 * 5 + 3;
      shot_at[lane] = cycle + 4;
      wait_cycles(SIGNALING_WINDOW_TS16 + 8);
      ig_force[lane][5] = -1;
      read_channels(OP_SIG_READ, '{channel});
    end
  endtask

  // A CONNECT to a destination with a staged change replaces it in its own entry, whichever
  // entry that is. The first change takes entry 0 and is replaced there. It is then armed,
  // 63 staged changes fill entries 1 to 63, and it is applied and drained, so that a
  // replacement that missed its staged entry would take entry 0 and show in the count of
  // entries in use.
  task automatic run_staged_replace();
    logic [15:0] value;
    frame_length = 240;
    boundaries_on = 0;
    connect(2048, 16'h8010);
    connect(2048, 16'h8011);
    wait_idle_config();
    reg_read(16'h0001, value);
    boundaries_on = 1;
    wait_boundary();
    boundaries_on = 0;
    for (int i = 1; i < 64; i++)
      connect(2048 + i, {8'h80, 8'(i)});
    wait_idle_config();
    wait_output_live();
    traffic_on = 1;
    eg_shots[2].push_back('{at: cycle + 10, ts: 0, mfp: 31});
    wait_cycles(DRAIN_WINDOW + 20);
    for (int i = 1; i < 64; i++)
      connect(2048 + i, {8'h80, 8'(64 + i)});
    wait_idle_config();
    reg_read(16'h0001, value);
    if (value[14:8] != 63)
      fail($sformatf("%0d pending entries in use after 63 staged changes were replaced, not 63", value[14:8]));
  endtask

  // In test mode both resets reach the logic straight from their pins, which otherwise runs as
  // in functional operation. scan_mode rises under a reset of both domains, and falls under
  // another once traffic and a boundary have been checked.
  task automatic run_scan_mode();
    set_all_sets(32);
    random_modes(128, 64);
    for (int step = 0; step < 2; step++) begin
      fork
        #(RESET_NS / 2.0) scan_mode = step == 0;
      join_none
      pulse_resets(1, 1, RESET_NS);
      wait_core_ready();
      if (step == 1)
        break;
      traffic_on = 1;
      wait_output_live();
      for (int k = 0; k < 4; k++)
        for (int ts = 0; ts < 8; ts++)
          connect(1024 * k + ts, random_entry(1024 * ((k + 1) % 4) + below(32)));
      wait_idle_config();
      boundaries_on = 1;
      wait_boundary();
      wait_frames(2);
      boundaries_on = 0;
      read_channels(OP_CM_READ, '{0, 1024 + 3});
      traffic_on = 0;
      wait_cycles(20);
      wait_idle_config();
    end
  endtask

  // Each DS1 tributary takes the type that the signaling run does not give it (SF where that
  // run writes ESF, and ESF where it writes SF), so that every tributary is written with both.
  // A type copy in an ingress lane with a bit stuck then shows in the signaling byte of the
  // tributary's channel.
  task automatic run_trib_copies();
    int channels[$];
    int ts;
    frame_length = 360;
    boundaries_on = 0;
    for (int k = 0; k < 4; k++) begin
      ig_mode[k] = MODE_PERIODIC;
      ig_offset[k] = 2 * k;
      for (int t = 0; t < 42; t++) begin
        set_trib(k, t, (t + k) % 3 == 0 ? TYPE_ESF : TYPE_SF, t % 3);
        ts = 24 * t + (t + k) % 24;
        ig_set[k].push_back(ts);
        eg_set[k].push_back(ts);
        script_first[1024 * k + ts] = 4'hF;
        channels.push_back(1024 * k + ts);
      end
    end
    wait_idle_config();
    traffic_on = 1;
    wait_frames(30);
    read_channels(OP_SIG_READ, channels);
  endtask

  task automatic finish_run();
    traffic_on = 0;
    wait_cycles(20);
    wait_idle_config();
    for (int k = 0; k < 4; k++)
      if (lane_queue[k].size() > 0)
        fail($sformatf("lane %0d still waits for %0d bytes", k, lane_queue[k].size()));
    $display("checked %0d bytes and %0d responses", checked_bytes, checked_responses);
    if (profile_reads > 0)
      $display("profile reads %0d, latency %0d to %0d cycles", profile_reads, profile_read_least, profile_read_most);
    if (cm_reads > 0)
      $display("CM reads %0d, latency %0d to %0d cycles", cm_reads, cm_read_least, cm_read_most);
    if (timed_counts[TIMED_FREE] + timed_counts[TIMED_REPLACE] + timed_counts[TIMED_BOUNDARY] + timed_counts[TIMED_WAIT] > 0)
      $display("CONNECT response times checked: %0d to a free entry, %0d replacing a staged change, %0d with a boundary in the search, %0d waiting for the drain (longest %0d cycles)",
               timed_counts[TIMED_FREE], timed_counts[TIMED_REPLACE], timed_counts[TIMED_BOUNDARY], timed_counts[TIMED_WAIT], longest_wait);
    foreach (model.tally[what])
      $display("  %-28s %0d", what, model.tally[what]);
    if (checked_bytes == 0 && test != "config")
      fail("no byte was checked");
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // +test may name several runs, separated by commas, which follow one another in one
  // simulation with a reset of both domains between them
  function automatic void split_runs(input string text);
    int from;
    from = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        runs.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  task automatic restart();
    traffic_on = 0;
    wait_cycles(20);
    wait_idle_config();
    for (int k = 0; k < 4; k++)
      if (lane_queue[k].size() > 0)
        fail($sformatf("lane %0d still waits for %0d bytes", k, lane_queue[k].size()));
    bench_defaults();
    @(posedge clk);
    #(clk_period / 4.0);
    pulse_resets(1, 1, RESET_NS);
    wait_core_ready();
  endtask

  // each run's process waits for run_start with run_now at its number
  localparam string RUN_NAMES [21] = '{"workload", "signaling", "changes", "contention", "burst", "profiles", "config", "resets",
                                       "reset_transfer", "pending", "mreset_abort", "boundary_lanes", "debounce_glitch",
                                       "robbed_split", "ts16_drain", "update_order", "staged_replace", "scan_mode",
                                       "trib_copies", "held_bits", "skipped_bit"};
  int run_now = -1;
  event run_start;
  event run_end;

  initial begin : run_sequence
    wait (started);
    foreach (runs[i]) begin
      if (i > 0) begin
        test = "";
        restart();
      end
      test = runs[i];
      run_now = -1;
      foreach (RUN_NAMES[n])
        if (RUN_NAMES[n] == test)
          run_now = n;
      if (run_now < 0) begin
        fail({"unknown run ", test});
      end else begin
        -> run_start;
        @(run_end);
      end
    end
    finish_run();
  end

  initial begin : workload_process
    forever begin
      @(run_start);
      if (run_now == 0) begin
        run_workload();
        -> run_end;
      end
    end
  end

  initial begin : signaling_process
    forever begin
      @(run_start);
      if (run_now == 1) begin
        run_signaling();
        -> run_end;
      end
    end
  end

  initial begin : changes_process
    forever begin
      @(run_start);
      if (run_now == 2) begin
        run_changes();
        -> run_end;
      end
    end
  end

  initial begin : contention_process
    forever begin
      @(run_start);
      if (run_now == 3) begin
        run_contention();
        -> run_end;
      end
    end
  end

  initial begin : burst_process
    forever begin
      @(run_start);
      if (run_now == 4) begin
        run_burst();
        -> run_end;
      end
    end
  end

  initial begin : profiles_process
    forever begin
      @(run_start);
      if (run_now == 5) begin
        run_profiles();
        -> run_end;
      end
    end
  end

  initial begin : config_process
    forever begin
      @(run_start);
      if (run_now == 6) begin
        run_config();
        -> run_end;
      end
    end
  end

  initial begin : resets_process
    forever begin
      @(run_start);
      if (run_now == 7) begin
        run_resets();
        -> run_end;
      end
    end
  end

  initial begin : reset_transfer_process
    forever begin
      @(run_start);
      if (run_now == 8) begin
        run_reset_transfer();
        -> run_end;
      end
    end
  end

  initial begin : pending_process
    forever begin
      @(run_start);
      if (run_now == 9) begin
        run_pending();
        -> run_end;
      end
    end
  end

  initial begin : mreset_abort_process
    forever begin
      @(run_start);
      if (run_now == 10) begin
        run_mreset_abort();
        -> run_end;
      end
    end
  end

  initial begin : boundary_lanes_process
    forever begin
      @(run_start);
      if (run_now == 11) begin
        run_boundary_lanes();
        -> run_end;
      end
    end
  end

  initial begin : debounce_glitch_process
    forever begin
      @(run_start);
      if (run_now == 12) begin
        run_debounce_glitch();
        -> run_end;
      end
    end
  end

  initial begin : robbed_split_process
    forever begin
      @(run_start);
      if (run_now == 13) begin
        run_robbed_split();
        -> run_end;
      end
    end
  end

  initial begin : ts16_drain_process
    forever begin
      @(run_start);
      if (run_now == 14) begin
        run_ts16_drain();
        -> run_end;
      end
    end
  end

  initial begin : update_order_process
    forever begin
      @(run_start);
      if (run_now == 15) begin
        run_update_order();
        -> run_end;
      end
    end
  end

  initial begin : staged_replace_process
    forever begin
      @(run_start);
      if (run_now == 16) begin
        run_staged_replace();
        -> run_end;
      end
    end
  end

  initial begin : scan_mode_process
    forever begin
      @(run_start);
      if (run_now == 17) begin
        run_scan_mode();
        -> run_end;
      end
    end
  end

  initial begin : trib_copies_process
    forever begin
      @(run_start);
      if (run_now == 18) begin
        run_trib_copies();
        -> run_end;
      end
    end
  end

  initial begin : held_bits_process
    forever begin
      @(run_start);
      if (run_now == 19) begin
        run_held_bits();
        -> run_end;
      end
    end
  end

  initial begin : skipped_bit_process
    forever begin
      @(run_start);
      if (run_now == 20) begin
        run_skipped_bit();
        -> run_end;
      end
    end
  end

  initial begin
    string period_text;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    split_runs(test);
    test = runs[0];
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    clk_period = 12.86;
    if ($value$plusargs("period_ns=%s", period_text))
      clk_period = period_text.atoreal();
    mclk_period = 20.0;
    started_clocks = 1;
    generator = new();
    generator.state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    void'(random32());
    model = new();
    if (!g711_tables_consistent())
      fail("G.711 tables typed in the model are not consistent");
    errors = 0;
    cycle = 0;
    mcycle = 0;
    core_state = CORE_DOWN;
    mgmt_state = CORE_DOWN;
    core_down_since_mcycle = -1;
    void_until = -1;
    core_cut_until = -1;
    for (int k = 0; k < 4; k++) begin
      ig_last[k] = -100;
      eg_last[k] = -100;
      ig_seen[k] = -100;
      eg_seen[k] = -100;
      last_strobe[k] = -100;
    end
    marker_seen = -1000;
    for (int c = 0; c < 4096; c++)
      channel_strobed[c] = -100000;
    next_marker = 700;
    bench_defaults();
    cfg_in_valid = 1'b0;
    cfg_in_data = 8'h00;
    for (int k = 0; k < 4; k++) begin
      ig_valid[k] = 1'b0;
      eg_strobe[k] = 1'b0;
    end
    fr_frame = 1'b0;
    fr_mframe = 1'b0;
    power_up();
    started = 1;
  end

  // the limit holds for each run of a sequence
  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("error_limit=%d", error_limit));
    wait (started_clocks);
    #(real'(watchdog_us) * real'(runs.size()) * 1000.0);
    $display("ERROR watchdog: the run did not finish in %0d us", watchdog_us);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
