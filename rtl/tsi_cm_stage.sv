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

  localparam int GROUPS = 8;
  localparam int SLOTS = ENTRIES / GROUPS;

  localparam logic [1:0] WR_IDLE = 2'd0;
  localparam logic [1:0] WR_SEARCH = 2'd1;
  localparam logic [1:0] WR_WRITE = 2'd2;
  localparam logic [1:0] WR_ACK = 2'd3;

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
  // Packed, because Yosys merged the 64 write ports of the unpacked array into two 192-bit
  // words, whose register names no longer give the entry.
  logic [ENTRIES-1:0][5:0] blocker;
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
  logic [2:0]  search_group;
  logic        wr_write;
  logic        wr_found;
  logic        wr_replace;
  logic [5:0]  wr_index;
  logic        wr_blocked;
  logic [5:0]  wr_blocker;
  logic [11:0] wr_chan;
  logic [15:0] wr_entry;
  logic        count_up;
  logic        count_down;
  logic [ENTRIES-1:0] applied;
  logic [2:0]  scan_group;
  logic [1:0]  slot_state [SLOTS];
  logic [11:0] slot_dest [SLOTS];
  logic [SLOTS-1:0] slot_staged;
  logic [SLOTS-1:0] slot_active;
  logic [SLOTS-1:0] slot_free;
  logic        restart;
  logic        chosen_ok;

  logic [1:0]  rd_state;
  logic        rd_start;
  logic [1:0]  rd_lane;
  logic        rd_half;

  logic [3:0]  word_low;
  logic        request_new;
  logic [ENTRIES-1:0] word_match;
  logic [1:0]  applied_hit [ENTRIES];
  logic [1:0]  armed_hit [ENTRIES];
  logic [1:0]  hit_next;
  logic [1:0]  armed_next;
  logic [31:0] entry_next;
  logic [11:0] index_next;

  // Egress compare, one cycle after the issue. A request carries the epoch in force when it
  // was registered, so one registered before a boundary neither applies a change armed there
  // nor sees a change forced there. One bit suffices because a request is at most four cycles
  // old, boundaries are a frame apart and forced changes drain within a few hundred cycles.
  // The index is only used to apply an armed entry, and a destination never has an armed and
  // an applied entry at once, so applied entries leave it out.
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
        applied_hit[i][h] = cmp_valid && word_match[i] && (dest[i][4] == h[0]) && (state[i] == APPLIED) && (!forced[i] || (cmp_epoch == forced_epoch[i]));
        armed_hit[i][h] = cmp_valid && word_match[i] && (dest[i][4] == h[0]) && (state[i] == ARMED) && request_new && !cmp_ts16;
        hit_next[h] = hit_next[h] | applied_hit[i][h];
        armed_next[h] = armed_next[h] | armed_hit[i][h];
        entry_next[16*h +: 16] = entry_next[16*h +: 16] | ({16{applied_hit[i][h] | armed_hit[i][h]}} & data[i]);
        index_next[6*h +: 6] = index_next[6*h +: 6] | ({6{armed_hit[i][h]}} & 6'(i));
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

  // CONNECT search, one group of eight entries a cycle
  always_comb begin
    scan_group = (wr_phase == WR_WRITE) ? wr_index[5:3] : search_group;
    for (int s = 0; s < SLOTS; s++) begin
      slot_state[s] = state[SLOTS*scan_group + s];
      slot_dest[s] = dest[SLOTS*scan_group + s];
      slot_staged[s] = (slot_state[s] == STAGED) && (slot_dest[s] == wr_chan);
      slot_free[s] = (slot_state[s] == FREE);

      // an entry freed at the end of this cycle no longer holds a change back
      slot_active[s] = slot_state[s][1] && (slot_dest[s] == wr_chan) && !(drain_busy && (drain_index == {scan_group, 3'(s)}));
    end
  end

  // A drain that frees the active entry the new change would wait for restarts the search.
  // The chosen entry is checked again in the write cycle, and the search restarts when a
  // boundary has armed it in the meantime. An apply leaves its entry active, so it needs no
  // restart.
  assign restart = wr_blocked && drain_busy && (drain_index == wr_blocker);
  assign chosen_ok = wr_replace ? slot_staged[wr_index[2:0]] : slot_free[wr_index[2:0]];
  assign wr_write = (wr_phase == WR_WRITE) && chosen_ok && !restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_phase <= WR_IDLE;
      search_group <= '0;
      wr_found <= 1'b0;
      wr_replace <= 1'b0;
      wr_blocked <= 1'b0;
      cm_wr_ack <= 1'b0;
    end else begin
      cm_wr_ack <= wr_write;
      case (wr_phase)
        WR_IDLE: begin
          if (cm_wr_req && !init_busy)
            wr_phase <= WR_SEARCH;
        end
        WR_SEARCH: begin
          search_group <= search_group + 3'd1;
          if (restart) begin
            search_group <= '0;
            wr_found <= 1'b0;
            wr_replace <= 1'b0;
            wr_blocked <= 1'b0;
          end else begin
            if (|slot_staged) begin
              wr_found <= 1'b1;
              wr_replace <= 1'b1;
            end else if (|slot_free) begin
              wr_found <= 1'b1;
            end
            if (|slot_active)
              wr_blocked <= 1'b1;

            // a full table is searched again until an entry drains
            if (search_group == 3'(GROUPS - 1)) begin
              if (wr_found || (|slot_staged) || (|slot_free)) begin
                wr_phase <= WR_WRITE;
              end else begin
                wr_blocked <= 1'b0;
              end
            end
          end
        end
        WR_WRITE: begin
          search_group <= '0;
          wr_found <= 1'b0;
          wr_replace <= 1'b0;
          wr_blocked <= 1'b0;
          wr_phase <= wr_write ? WR_ACK : WR_SEARCH;
        end
        default: wr_phase <= WR_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((wr_phase == WR_IDLE) && cm_wr_req) begin
      wr_chan <= cm_wr_chan;
      wr_entry <= cm_wr_entry;
    end
    if ((wr_phase == WR_SEARCH) && !restart) begin
      if (|slot_staged)
        wr_index <= {search_group, first_of_eight(slot_staged)};
      else if ((|slot_free) && !wr_found)
        wr_index <= {search_group, first_of_eight(slot_free)};
      if (|slot_active)
        wr_blocker <= {search_group, first_of_eight(slot_active)};
    end
  end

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
        if (drain_busy && (blocker[i] == drain_index)) begin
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
      if (wr_write && !wr_replace && (wr_index == 6'(i))) begin
        blocker[i] <= wr_blocker;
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
      if (count_up && !count_down)
        pending_count <= pending_count + 7'd1;
      else if (count_down && !count_up)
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
