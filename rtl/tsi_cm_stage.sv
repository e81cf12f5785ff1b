module tsi_cm_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         boundary,
  input  logic         init_busy,
  input  logic [8:0]   init_addr,
  input  logic         cm_wr_req,
  input  logic [11:0]  cm_wr_chan,
  input  logic [15:0]  cm_wr_entry,
  output logic         cm_wr_ack,
  input  logic         cm_rd_req,
  input  logic [11:0]  cm_rd_chan,
  output logic         cm_rd_ack,
  output logic [15:0]  cm_rd_entry,
  output logic [6:0]   pending_count,
  output logic         epoch,
  input  logic         cmp_valid,
  input  logic [1:0]   cmp_lane,
  input  logic [9:0]   cmp_ts,
  input  logic [4:0]   cmp_mfp,
  input  logic         cmp_ts16,
  input  logic         cmp_epoch,
  output logic [1:0]   byp_hit,
  output logic [1:0]   byp_armed,
  output logic [31:0]  byp_entry,
  output logic [11:0]  byp_index,
  input  logic         apply_valid,
  input  logic [5:0]   apply_index,
  output logic [3:0]   c_p0_en,
  output logic [3:0]   c_p0_we,
  output logic [15:0]  c_p0_mask,
  output logic [35:0]  c_p0_addr,
  output logic [127:0] c_p0_wdata,
  input  logic [127:0] c_p0_rdata
);

  localparam int ENTRIES = 64;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] STAGED = 2'd1;
  localparam logic [1:0] ARMED = 2'd2;
  localparam logic [1:0] APPLIED = 2'd3;

  localparam logic [1:0] WR_IDLE = 2'd0;
  localparam logic [1:0] WR_WRITE = 2'd1;
  localparam logic [1:0] WR_ACK = 2'd2;

  localparam logic [1:0] RD_IDLE = 2'd0;
  localparam logic [1:0] RD_WAIT = 2'd1;
  localparam logic [1:0] RD_DATA = 2'd2;
  localparam logic [1:0] RD_ACK = 2'd3;

  function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
    first_of_eight = '0;
    for (int b = 7; b >= 0; b--) begin
      if (bits[b])
        first_of_eight = 3'(b);
    end
  endfunction

  // a destination has at most one staged change, so its match is one-hot
  function automatic logic [5:0] one_hot_index(input logic [ENTRIES-1:0] bits);
    one_hot_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      one_hot_index = one_hot_index | (bits[i] ? 6'(i) : 6'd0);
    end
  endfunction

  // lowest set bit in two levels of eight
  function automatic logic [5:0] first_of(input logic [ENTRIES-1:0] bits);
    logic [7:0] group_any;
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
    end
    group = first_of_eight(group_any);
    first_of = {group, first_of_eight(bits[8*group +: 8])};
  endfunction

  logic [1:0]  state [ENTRIES];
  logic [ENTRIES-1:0] forced;
  logic [ENTRIES-1:0] forced_epoch;
  logic [ENTRIES-1:0] blocked;
  logic [11:0] dest [ENTRIES];
  logic [15:0] data [ENTRIES];

  logic [1:0]  hold;
  logic        drain_fetch;
  logic [5:0]  fetch_index;
  logic        drain_busy;
  logic [5:0]  drain_index;
  logic [ENTRIES-1:0] draining;
  logic [11:0] drain_dest;
  logic [15:0] drain_data;
  logic        drain_start;
  logic        drain_found;
  logic [5:0]  drain_pick;

  logic [1:0]  wr_phase;
  logic        wr_write;
  logic        wr_replace;
  logic [5:0]  wr_index;
  logic        wr_blocked;
  logic [11:0] wr_chan;
  logic [15:0] wr_entry;
  logic        count_up;
  logic        count_down;
  logic        wr_start;
  logic [11:0] match_chan;
  logic [ENTRIES-1:0] chan_match;
  logic [ENTRIES-1:0] staged_match;
  logic [ENTRIES-1:0] active_match;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] applied;
  logic        staged_found;
  logic [5:0]  staged_pick;
  logic        free_found;
  logic [5:0]  free_pick;
  logic        active_found;

  logic [1:0]  rd_state;
  logic        rd_start;
  logic [1:0]  rd_lane;
  logic        rd_half;

  logic [3:0]  word_low;
  logic        request_new;
  logic [ENTRIES-1:0] word_match;
  logic [1:0]  hit_next;
  logic [1:0]  armed_next;
  logic [31:0] entry_next;
  logic [11:0] index_next;

  // Egress compare, one cycle after the issue. A request carries the epoch in force when it
  // was registered, so one registered before a boundary neither applies a change armed there
  // nor sees a change forced there. One bit suffices because a request is at most four cycles
  // old, boundaries are a frame apart and forced changes drain within a few hundred cycles.
  always_comb begin
    word_low = cmp_ts16 ? cmp_mfp[3:0] : cmp_ts[3:0];
    request_new = (cmp_epoch == epoch);
    hit_next = '0;
    armed_next = '0;
    entry_next = '0;
    index_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      word_match[i] = (dest[i][11:5] == {cmp_lane, cmp_ts[9:5]}) && (dest[i][3:0] == word_low);
      for (int h = 0; h < 2; h++) begin
        if (cmp_valid && word_match[i] && (dest[i][4] == h[0])) begin
          if ((state[i] == APPLIED) && (!forced[i] || (cmp_epoch == forced_epoch[i]))) begin
            hit_next[h] = 1'b1;
            entry_next[16*h +: 16] = entry_next[16*h +: 16] | data[i];
            index_next[6*h +: 6] = index_next[6*h +: 6] | 6'(i);
          end
          if ((state[i] == ARMED) && request_new && !cmp_ts16) begin
            armed_next[h] = 1'b1;
            entry_next[16*h +: 16] = entry_next[16*h +: 16] | data[i];
            index_next[6*h +: 6] = index_next[6*h +: 6] | 6'(i);
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byp_hit <= '0;
      byp_armed <= '0;
    end else begin
      byp_hit <= hit_next;
      byp_armed <= armed_next;
    end
  end

  always_ff @(posedge clk) begin
    byp_entry <= entry_next;
    byp_index <= index_next;
  end

  // boundary bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= 1'b0;
      hold <= '0;
    end else if (boundary) begin
      epoch <= ~epoch;
      hold <= 2'd3;
    end else if (hold != 2'd0) begin
      hold <= hold - 2'd1;
    end
  end

  // drain selection, one entry a cycle through pick, fetch and write
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      applied[i] = (state[i] == APPLIED) && !draining[i];
    end
    drain_found = |applied;
    drain_pick = first_of(applied);
  end

  assign drain_start = drain_found && !init_busy && (hold == 2'd0);

  // Same-word hazard: an entry is freed at the edge that latches its CM write. An egress read
  // latched at an earlier edge makes its table compare in the following cycle, which ends no
  // later than the freeing edge, so the compare still finds the entry. A read latched at the
  // freeing edge takes the written bytes by the wrapper's forwarding, and a later one from the
  // array. Drains also wait three cycles after a boundary, so that requests registered before
  // it, which must not see the changes forced there, have read the CM before such a write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_fetch <= 1'b0;
      drain_busy <= 1'b0;
    end else begin
      drain_fetch <= drain_start;
      drain_busy <= drain_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start)
      fetch_index <= drain_pick;
    if (drain_fetch) begin
      drain_index <= fetch_index;
      drain_dest <= dest[fetch_index];
      drain_data <= data[fetch_index];
    end
  end

  // channel compare for CONNECT, borrowed by the drain to release a waiting change
  always_comb begin
    match_chan = drain_busy ? drain_dest : cm_wr_chan;
    for (int i = 0; i < ENTRIES; i++) begin
      chan_match[i] = (state[i] != FREE) && (dest[i] == match_chan);
      staged_match[i] = chan_match[i] && (state[i] == STAGED);
      active_match[i] = chan_match[i] && state[i][1];
      free[i] = (state[i] == FREE);
    end
    staged_found = |staged_match;
    staged_pick = one_hot_index(staged_match);
    active_found = |active_match;
    free_found = |free;
    free_pick = first_of(free);
  end

  // A CONNECT is looked up in one cycle and written in the next. The lookup is skipped in a
  // boundary cycle, which could arm the staged entry it found, and while a drain is fetching
  // or writing, so that no entry is freed between the lookup and the write.
  assign wr_start = cm_wr_req && (wr_phase == WR_IDLE) && !init_busy && !drain_fetch && !drain_busy && !boundary && (staged_found || free_found);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_phase <= WR_IDLE;
      cm_wr_ack <= 1'b0;
    end else begin
      cm_wr_ack <= (wr_phase == WR_WRITE);
      case (wr_phase)
        WR_IDLE: wr_phase <= wr_start ? WR_WRITE : WR_IDLE;
        WR_WRITE: wr_phase <= WR_ACK;
        default: wr_phase <= WR_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (wr_start) begin
      wr_replace <= staged_found;
      wr_index <= staged_found ? staged_pick : free_pick;
      wr_blocked <= active_found;
      wr_chan <= cm_wr_chan;
      wr_entry <= cm_wr_entry;
    end
  end

  assign wr_write = (wr_phase == WR_WRITE);

  // table entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        state[i] <= FREE;
      end
      forced <= '0;
      forced_epoch <= '0;
      blocked <= '0;
      draining <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (boundary && (state[i] == ARMED)) begin
          state[i] <= APPLIED;
          forced[i] <= 1'b1;
          forced_epoch[i] <= ~epoch;
        end
        if (boundary && (state[i] == STAGED) && !blocked[i]) begin
          state[i] <= ARMED;
        end
        if (apply_valid && (apply_index == 6'(i)) && state[i][1]) begin
          state[i] <= APPLIED;
          forced[i] <= 1'b0;
        end
        if (drain_start && (drain_pick == 6'(i))) begin
          draining[i] <= 1'b1;
        end
        if (drain_busy && (drain_index == 6'(i))) begin
          state[i] <= FREE;
          draining[i] <= 1'b0;
        end
        if (drain_busy && chan_match[i] && (state[i] == STAGED)) begin
          blocked[i] <= 1'b0;
        end
        if (wr_write && !wr_replace && (wr_index == 6'(i))) begin
          state[i] <= STAGED;
          forced[i] <= 1'b0;
          blocked[i] <= wr_blocked;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (wr_write && (wr_index == 6'(i))) begin
        dest[i] <= wr_chan;
        data[i] <= wr_entry;
      end
    end
  end

  // the count follows the table one cycle late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_up <= 1'b0;
      count_down <= 1'b0;
      pending_count <= '0;
    end else begin
      count_up <= wr_write && !wr_replace;
      count_down <= drain_busy;
      if (count_up)
        pending_count <= pending_count + 7'd1;
      else if (count_down)
        pending_count <= pending_count - 7'd1;
    end
  end

  // CM read-back on port 0
  assign rd_start = cm_rd_req && (rd_state == RD_IDLE) && !init_busy && !drain_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_state <= RD_IDLE;
      cm_rd_ack <= 1'b0;
    end else begin
      cm_rd_ack <= (rd_state == RD_DATA);
      case (rd_state)
        RD_IDLE: rd_state <= rd_start ? RD_WAIT : RD_IDLE;
        RD_WAIT: rd_state <= RD_DATA;
        RD_DATA: rd_state <= RD_ACK;
        default: rd_state <= RD_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rd_start) begin
      rd_lane <= cm_rd_chan[11:10];
      rd_half <= cm_rd_chan[4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cm_rd_entry <= '0;
    else if (rd_state == RD_DATA)
      cm_rd_entry <= c_p0_rdata[32*rd_lane + 16*rd_half +: 16];
  end

  // port 0: sweep, then drain, then read-back
  always_comb begin
    c_p0_en = '0;
    c_p0_we = '0;
    for (int k = 0; k < 4; k++) begin
      c_p0_mask[4*k +: 4] = 4'b1111;
      c_p0_addr[9*k +: 9] = {cm_rd_chan[9:5], cm_rd_chan[3:0]};
      c_p0_wdata[32*k +: 32] = {drain_data, drain_data};
      if (init_busy) begin
        c_p0_en[k] = 1'b1;
        c_p0_we[k] = 1'b1;
        c_p0_addr[9*k +: 9] = init_addr;
        c_p0_wdata[32*k +: 32] = 32'h80FF80FF;
      end else if (drain_busy) begin
        c_p0_en[k] = (drain_dest[11:10] == 2'(k));
        c_p0_we[k] = 1'b1;
        c_p0_mask[4*k +: 4] = drain_dest[4] ? 4'b1100 : 4'b0011;
        c_p0_addr[9*k +: 9] = {drain_dest[9:5], drain_dest[3:0]};
      end else begin
        c_p0_en[k] = rd_start && (cm_rd_chan[11:10] == 2'(k));
      end
    end
  end

endmodule
