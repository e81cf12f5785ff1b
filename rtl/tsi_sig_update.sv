module tsi_sig_update
  import tsi_pkg::*;
#(
  parameter int INDEX = 0,
  parameter int DEPTH = 56
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_busy,
  input  logic [8:0]  init_addr,
  input  logic        upd_valid,
  input  logic [8:0]  upd_addr,
  input  logic        upd_half,
  input  logic [1:0]  upd_kind,
  input  logic [8:0]  upd_value,
  input  logic        hold_valid,
  input  logic [8:0]  hold_addr,
  input  logic        hold_half,
  input  logic [3:0]  hold_value,
  input  logic        s2_req,
  input  logic [8:0]  s2_addr,
  input  logic        sig_rd_req,
  input  logic [11:0] sig_rd_chan,
  output logic        sig_rd_ack,
  output logic [7:0]  sig_rd_data,
  output logic        s_en,
  output logic        s_we,
  output logic [3:0]  s_mask,
  output logic [8:0]  s_addr,
  output logic [31:0] s_wdata,
  input  logic [31:0] s_rdata
);

  function automatic int bits_for(input int values);
    int width;
    width = 1;
    while ((1 << width) < values) begin
      width++;
    end
    return width;
  endfunction

  localparam int COUNT_BITS = bits_for(DEPTH);
  localparam int POINTER_BITS = bits_for(DEPTH - 1);

  typedef struct packed {
    logic [8:0] addr;
    logic       half;
    logic [1:0] kind;
    logic [8:0] value;
  } entry_t;

  // debounce status
  // A robbed-bit run is ready when the candidate is a complete multiframe's code, matches
  // while every bit of the open multiframe equals the candidate's, and expects position A
  // when no multiframe is open. A run that is not ready never matches, so the codes with
  // match set and ready clear are free for freeze and the CAS parity. With no multiframe
  // open the match bit keeps the parity of the completed one, and an SF run, which only
  // expects B, keeps its own parity in the position field as 01 or 10.
  typedef struct packed {
    logic       ready;
    logic       match;
    logic [1:0] expected;
  } run_t;

  localparam logic [3:0] STATUS_IDLE = 4'b0000;
  localparam logic [3:0] STATUS_COMPLETE = 4'b1000;
  localparam logic [3:0] STATUS_FROZEN = 4'b0100;
  localparam logic [2:0] STATUS_NIBBLE = 3'b011;
  localparam logic [1:0] POSITION_A = 2'd0;
  localparam logic [1:0] POSITION_B = 2'd1;

  // lane input registers
  // Updates taken during the init sweep are dropped, because the sweep owns
  // every port 0 cycle and clears the words anyway. Two strobes of one egress lane can
  // issue in adjacent cycles, so hold updates go first and an ingress update waits for
  // them, at most two cycles.
  logic   hold_pending;
  logic   ingress_pending;
  entry_t hold_entry;
  entry_t ingress_entry;
  logic   push;
  entry_t push_entry;

  assign push = hold_pending | ingress_pending;
  assign push_entry = hold_pending ? hold_entry : ingress_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_pending <= 1'b0;
      ingress_pending <= 1'b0;
    end else begin
      hold_pending <= hold_valid & ~init_busy;
      ingress_pending <= (upd_valid & ~init_busy) | (ingress_pending & hold_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_valid) begin
      hold_entry <= '{hold_addr, hold_half, UPD_HOLD, {5'd0, hold_value}};
    end
    if (upd_valid) begin
      ingress_entry <= '{upd_addr, upd_half, upd_kind, upd_value};
    end
  end

  ingress_update_overrun : assert property (@(posedge clk) disable iff (!rst_n) !(upd_valid && ingress_pending && hold_pending));

  // update queue
  // The deepest backlog builds while three egress lanes run timeslot 16 second reads on
  // this macro, three port 0 cycles in four for 171 cycles, and the lane's own hold
  // updates arrive every 4 cycles besides its ingress updates. It stays below 56 entries.
  // The oldest entry waits in a register of its own, so the macro address and
  // the hazard compare start from flip-flops rather than the storage mux.
  entry_t                  queue [DEPTH-1];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic                    head_valid;
  entry_t                  head;
  logic                    pop;
  logic                    head_load;
  logic                    store_read;
  logic                    store_write;

  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [COUNT_BITS-1:0]   stored_up;
  logic [COUNT_BITS-1:0]   stored_down;

  // pointer and count steps
  assign write_pointer_next = (write_pointer == POINTER_BITS'(DEPTH - 2)) ? '0 : write_pointer + 1'b1;
  assign read_pointer_next = (read_pointer == POINTER_BITS'(DEPTH - 2)) ? '0 : read_pointer + 1'b1;
  assign stored_up = stored + 1'b1;
  assign stored_down = stored - 1'b1;

  assign head_load = ~head_valid | pop;
  assign store_read = head_load & (stored != '0);
  assign store_write = push & ~(head_load & (stored == '0));

  always_ff @(posedge clk) begin
    if (store_write) begin
      queue[write_pointer] <= push_entry;
    end
    if (head_load) begin
      head <= (stored != '0) ? queue[read_pointer] : push_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      head_valid <= 1'b0;
    end else begin
      if (store_write) begin
        write_pointer <= write_pointer_next;
      end
      if (store_read) begin
        read_pointer <= read_pointer_next;
      end
      if (store_write && !store_read) begin
        stored <= stored_up;
      end else if (store_read && !store_write) begin
        stored <= stored_down;
      end
      if (head_load) begin
        head_valid <= (stored != '0) | push;
      end
    end
  end

  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(store_write && !store_read && stored == COUNT_BITS'(DEPTH - 1)));

  // read-modify-write stages
  // Writes carry only the bytes of their own update, so a stale read never
  // overwrites the other bytes of a word. At most two updates are between
  // their read and their write, and an update whose word the other one has
  // still to write takes that one's new bytes at its modify stage, so two
  // updates of one byte apply in queue order.
  logic       read_valid;
  logic       read_lost;
  logic       read_waiting;
  entry_t     read_entry;
  logic       read_forward;
  logic       modify_valid;
  entry_t     modify_entry;
  logic       modify_forward;
  logic [1:0] write_valid;
  logic [8:0] write_addr [2];
  logic [3:0] write_mask [2];
  logic [31:0] write_data [2];
  logic [3:0] last_mask;
  logic [31:0] last_data;
  logic       head_forward;

  // a read needs an empty write buffer, so only the two stages can hold an older update
  assign head_forward = (read_valid && read_entry.addr == head.addr) | (modify_valid && modify_entry.addr == head.addr);

  // port 0 priority: sweep, egress second read, configuration read, write, read
  // The second read arrives late in the cycle, so the queue does not wait for
  // it. A read that loses the port to it stays in the read stage and is
  // repeated, ahead of any newer update.
  logic cfg_busy;
  logic cfg_try;
  logic cfg_issue;
  logic write_issue;
  logic read_free;
  logic replay;

  assign cfg_try = sig_rd_req & (sig_rd_chan[11:10] == 2'(INDEX)) & ~cfg_busy & ~init_busy;
  assign cfg_issue = cfg_try & ~s2_req;
  assign write_issue = write_valid[0] & ~init_busy & ~s2_req & ~cfg_try;
  assign read_waiting = read_valid & read_lost;
  assign read_free = ~write_valid[0] & ~init_busy & ~cfg_try;
  assign replay = read_waiting & read_free;
  assign pop = head_valid & ~read_waiting & ~(read_valid & modify_valid) & read_free;

  always_comb begin
    s_en = 1'b1;
    s_we = 1'b0;
    s_mask = 4'b1111;
    s_addr = head.addr;
    s_wdata = 32'h0000_0000;
    if (init_busy) begin
      s_we = 1'b1;
      s_addr = init_addr;
    end else if (s2_req) begin
      s_addr = s2_addr;
    end else if (cfg_try) begin
      s_addr = {sig_rd_chan[9:5], sig_rd_chan[3:0]};
    end else if (write_valid[0]) begin
      s_we = 1'b1;
      s_addr = write_addr[0];
      s_mask = write_mask[0];
      s_wdata = write_data[0];
    end else if (replay) begin
      s_addr = read_entry.addr;
    end else if (!pop) begin
      s_en = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_lost <= 1'b0;
      modify_valid <= 1'b0;
    end else begin
      read_valid <= pop | read_waiting;
      if (pop || replay) begin
        read_lost <= s2_req;
      end
      modify_valid <= read_valid & ~read_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      read_entry <= head;
      read_forward <= head_forward;
    end
    if (read_valid) begin
      modify_entry <= read_entry;
      modify_forward <= read_forward;
    end
  end

  // modify
  logic [31:0] base_word;
  sig_word_t   word_old;
  sig_word_t   word_new;
  sig_word_t   nibble_new [2];
  logic [3:0]  modify_mask;
  logic [31:0] modify_data;

  for (genvar b = 0; b < 4; b++) begin : g_base
    assign base_word[8*b +: 8] = (modify_forward && last_mask[b]) ? last_data[8*b +: 8] : s_rdata[8*b +: 8];
  end

  // half ts[4], or both halves for a timeslot 16 byte
  assign word_old = modify_entry.half ? base_word[31:16] : base_word[15:0];
  assign word_new = update_word(word_old, modify_entry.kind, modify_entry.value[5:0]);
  assign nibble_new[0] = take_nibble(base_word[15:0], modify_entry.value[7:4], modify_entry.value[8]);
  assign nibble_new[1] = take_nibble(base_word[31:16], modify_entry.value[3:0], modify_entry.value[8]);

  always_comb begin
    modify_data = {word_new, word_new};
    case (modify_entry.kind)
      UPD_NIBBLES: begin
        modify_mask = 4'b1111;
        modify_data = {nibble_new[1], nibble_new[0]};
      end
      UPD_FREEZE: begin
        modify_mask = modify_entry.half ? 4'b0100 : 4'b0001;
      end
      UPD_HOLD: begin
        modify_mask = modify_entry.half ? 4'b1000 : 4'b0010;
      end
      default: begin
        modify_mask = modify_entry.half ? 4'b1100 : 4'b0011;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (modify_valid) begin
      last_mask <= modify_mask;
      last_data <= modify_data;
    end
  end

  // write buffer, oldest in slot 0
  logic [1:0] write_valid_next;

  always_comb begin
    write_valid_next = write_valid;
    if (write_issue) begin
      write_valid_next = {1'b0, write_valid[1]};
    end
    if (modify_valid) begin
      write_valid_next[write_valid_next[0]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 2'b00;
    end else begin
      write_valid <= write_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue) begin
      write_addr[0] <= write_addr[1];
      write_mask[0] <= write_mask[1];
      write_data[0] <= write_data[1];
    end
    if (modify_valid && !write_valid_next[1]) begin
      write_addr[0] <= modify_entry.addr;
      write_mask[0] <= modify_mask;
      write_data[0] <= modify_data;
    end
    if (modify_valid && write_valid_next[1]) begin
      write_addr[1] <= modify_entry.addr;
      write_mask[1] <= modify_mask;
      write_data[1] <= modify_data;
    end
  end

  write_buffer_overrun : assert property (@(posedge clk) disable iff (!rst_n) !(modify_valid && write_valid[1] && !write_issue));

  // configuration read
  logic       cfg_read;
  logic       cfg_capture;
  logic [3:0] cfg_state;
  logic [3:0] cfg_status;

  assign cfg_state = s_rdata[16*sig_rd_chan[4] + SIG_STATE +: 4];
  assign cfg_status = s_rdata[16*sig_rd_chan[4] + SIG_STATUS +: 4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_busy <= 1'b0;
      cfg_read <= 1'b0;
      cfg_capture <= 1'b0;
      sig_rd_ack <= 1'b0;
      sig_rd_data <= 8'h00;
    end else begin
      cfg_busy <= cfg_issue | (cfg_busy & ~sig_rd_ack);
      cfg_read <= cfg_issue;
      cfg_capture <= cfg_read;
      sig_rd_ack <= cfg_capture;
      sig_rd_data <= cfg_capture ? {3'b000, cfg_status == STATUS_FROZEN, cfg_state} : 8'h00;
    end
  end

  // debounce
  function automatic run_t run_of(input logic [3:0] status);
    if (status[3] || !status[2]) begin
      return run_t'(status);
    end
    return run_t'(STATUS_IDLE);
  endfunction

  // robbed bit: value is {parity, SF, last, position, bit}
  function automatic sig_word_t take_bit(input sig_word_t old, input logic [5:0] value);
    sig_word_t  word;
    run_t       run;
    logic [3:0] candidate;
    logic       bit_value;
    logic [1:0] position;
    logic       last;
    logic       sf;
    logic       parity;
    logic [1:0] index;
    logic       agree;
    logic       open;
    logic [1:0] expected;
    logic       kept_parity;
    logic       same_parity;
    logic       in_step;
    logic       repeated;

    word = old;
    run = run_of(old.status);
    candidate = old.candidate;
    bit_value = value[0];
    position = value[2:1];
    last = value[3];
    sf = value[4];
    parity = value[5];
    index = ~position;
    agree = bit_value == candidate[index];
    candidate[index] = bit_value;

    // position expected and parity kept
    open = run.expected != POSITION_A;
    expected = run.expected;
    kept_parity = run.match;
    if (sf && open) begin
      expected = POSITION_B;
      kept_parity = run.expected[1];
    end
    same_parity = parity == kept_parity;
    in_step = !sf || same_parity;

    // a copy of the bit taken last
    if (open) begin
      repeated = position == expected - 2'd1 && in_step;
    end else begin
      repeated = run.ready && last && same_parity;
    end

    if (repeated) begin
      word.candidate = candidate;
      if (open) begin
        run.match = run.match && agree;
      end
    end else if ((position == expected && in_step) || position == POSITION_A) begin
      if (position == POSITION_A) begin
        run.ready = run.ready && !open;
        run.match = run.ready && !same_parity;
      end
      run.match = run.match && agree;
      if (last) begin
        // SF compares and keeps C and D as zero
        if (position == POSITION_B) begin
          run.match = run.match && (candidate[1:0] == 2'b00);
          candidate[1:0] = 2'b00;
        end
        if (run.match) begin
          word.state = candidate;
        end
        run = run_t'(STATUS_COMPLETE);
        run.match = parity;
      end else if (sf) begin
        run.expected = {parity, !parity};
      end else begin
        run.expected = position + 2'd1;
      end
      word.candidate = candidate;
    end else begin
      run = run_t'(STATUS_IDLE);
    end

    word.status = run;
    return word;
  endfunction

  // CAS nibble: a copy in the same multiframe replaces the candidate and never the state
  function automatic sig_word_t take_nibble(input sig_word_t old, input logic [3:0] nibble, input logic parity);
    sig_word_t word;
    logic      taken;

    word = old;
    taken = old.status[3:1] == STATUS_NIBBLE;
    if (!taken || old.status[0] != parity) begin
      if (taken && nibble == old.candidate) begin
        word.state = nibble;
      end
      word.status = {STATUS_NIBBLE, parity};
    end
    word.candidate = nibble;
    return word;
  endfunction

  function automatic sig_word_t update_word(input sig_word_t old, input logic [1:0] kind, input logic [5:0] value);
    sig_word_t word;

    word = old;
    case (kind)
      UPD_FREEZE: begin
        word.status = STATUS_FROZEN;
      end
      UPD_HOLD: begin
        {word.hold_valid, word.hold_bcd} = value[3:0];
      end
      default: begin
        word = take_bit(old, value);
      end
    endcase
    return word;
  endfunction

endmodule
