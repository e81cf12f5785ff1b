module tsi_sig_update #(
  parameter int INDEX = 0,
  parameter int DEPTH = 36
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_busy,
  input  logic [8:0]  init_addr,
  input  logic        even_upd_valid,
  input  logic [8:0]  even_upd_addr,
  input  logic [1:0]  even_upd_sel,
  input  logic [2:0]  even_upd_op,
  input  logic [7:0]  even_upd_value,
  input  logic        odd_upd_valid,
  input  logic [8:0]  odd_upd_addr,
  input  logic [1:0]  odd_upd_sel,
  input  logic [2:0]  odd_upd_op,
  input  logic [7:0]  odd_upd_value,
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

  // signaling update operations, shared with tsi_ingress_lane
  localparam logic [2:0] UPD_FREEZE = 3'd0;
  localparam logic [2:0] UPD_PARTIAL = 3'd1;
  localparam logic [2:0] UPD_AB = 3'd2;
  localparam logic [2:0] UPD_AB_SF = 3'd3;
  localparam logic [2:0] UPD_CD = 3'd4;
  localparam logic [2:0] UPD_CAS = 3'd5;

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
    logic [1:0] sel;
    logic [2:0] op;
    logic [7:0] value;
  } entry_t;

  // lane input registers
  // Updates taken during the init sweep are dropped, because the sweep owns
  // every port 0 cycle and clears the words anyway.
  logic   even_pending;
  logic   odd_pending;
  entry_t even_entry;
  entry_t odd_entry;
  logic   push;
  logic   push_even;
  entry_t push_entry;

  assign push_even = even_pending;
  assign push = even_pending | odd_pending;
  assign push_entry = push_even ? even_entry : odd_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_pending <= 1'b0;
      odd_pending <= 1'b0;
    end else begin
      even_pending <= even_upd_valid & ~init_busy;
      odd_pending <= (odd_upd_valid & ~init_busy) | (odd_pending & push_even);
    end
  end

  always_ff @(posedge clk) begin
    if (even_upd_valid) begin
      even_entry <= '{even_upd_addr, even_upd_sel, even_upd_op, even_upd_value};
    end
    if (odd_upd_valid) begin
      odd_entry <= '{odd_upd_addr, odd_upd_sel, odd_upd_op, odd_upd_value};
    end
  end

  odd_update_overrun : assert property (@(posedge clk) disable iff (!rst_n) !(odd_upd_valid && odd_pending && push_even));

  // update queue
  // Second reads can hold port 0 for at most 128 cycles in a row, since the
  // mappers send at most 128 timeslot 16 strobes in any 9,720 cycles. In those
  // cycles, and in the 3 that follow before the first read (one configuration
  // read and two held writes), two lanes push at most 2 x 17 = 34 updates, and
  // one more can be waiting from before. 36 entries leave one spare.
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

  assign cfg_try = sig_rd_req & (sig_rd_chan[11] == INDEX[0]) & ~cfg_busy & ~init_busy;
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
      s_addr = {sig_rd_chan[10], sig_rd_chan[9:5], sig_rd_chan[3:1]};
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
  logic [7:0]  low_old;
  logic [7:0]  high_old;
  logic [7:0]  low_new;
  logic [7:0]  high_new;
  logic [3:0]  modify_mask;
  logic [31:0] modify_data;

  for (genvar b = 0; b < 4; b++) begin : g_base
    assign base_word[8*b +: 8] = (modify_forward && last_mask[b]) ? last_data[8*b +: 8] : s_rdata[8*b +: 8];
  end

  // byte {ts[4], ts[0]}: low is ts[4] = 0, high is ts[4] = 1
  assign low_old = modify_entry.sel[0] ? base_word[15:8] : base_word[7:0];
  assign high_old = modify_entry.sel[0] ? base_word[31:24] : base_word[23:16];
  assign low_new = update_byte(low_old, modify_entry.op, modify_entry.value[0], modify_entry.value[7:4]);
  assign high_new = update_byte(high_old, modify_entry.op, modify_entry.value[0], modify_entry.value[3:0]);
  assign modify_data = {high_new, high_new, low_new, low_new};

  always_comb begin
    modify_mask = 4'b0000;
    if (modify_entry.op == UPD_CAS) begin
      modify_mask[{1'b0, modify_entry.sel[0]}] = 1'b1;
      modify_mask[{1'b1, modify_entry.sel[0]}] = 1'b1;
    end else begin
      modify_mask[modify_entry.sel] = 1'b1;
    end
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
  logic cfg_read;
  logic cfg_capture;
  logic [1:0] cfg_byte;

  assign cfg_byte = {sig_rd_chan[4], sig_rd_chan[0]};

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
      sig_rd_data <= cfg_capture ? s_rdata[8*cfg_byte +: 8] : 8'h00;
    end
  end

  // debounce
  function automatic logic [2:0] debounce2(input logic [1:0] state, input logic [1:0] value, input logic flag);
    if (value == state) begin
      return {state, 1'b0};
    end
    if (!flag) begin
      return {state, 1'b1};
    end
    return {value, 1'b0};
  endfunction

  function automatic logic [4:0] debounce4(input logic [3:0] state, input logic [3:0] value, input logic flag);
    if (value == state) begin
      return {state, 1'b0};
    end
    if (!flag) begin
      return {state, 1'b1};
    end
    return {value, 1'b0};
  endfunction

  // signaling byte: [7] CD flag, [6] AB or CAS flag, [5] partial, [4] freeze, [3:0] ABCD
  function automatic logic [7:0] update_byte(input logic [7:0] old, input logic [2:0] op, input logic bit_value, input logic [3:0] nibble);
    logic [2:0] pair;
    logic [4:0] cas;
    pair = 3'b000;
    cas = 5'b00000;
    case (op)
      UPD_FREEZE: begin
        return {4'b0001, old[3:0]};
      end
      UPD_PARTIAL: begin
        return {old[7:6], bit_value, old[4:0]};
      end
      UPD_AB: begin
        pair = debounce2(old[3:2], {old[5], bit_value}, old[6]);
        return {old[7], pair[0], 2'b00, pair[2:1], old[1:0]};
      end
      UPD_AB_SF: begin
        pair = debounce2(old[3:2], {old[5], bit_value}, old[6]);
        return {1'b0, pair[0], 2'b00, pair[2:1], 2'b00};
      end
      UPD_CD: begin
        pair = debounce2(old[1:0], {old[5], bit_value}, old[7]);
        return {pair[0], old[6], 2'b00, old[3:2], pair[2:1]};
      end
      default: begin
        cas = debounce4(old[3:0], nibble, old[6]);
        return {old[7], cas[0], old[5], 1'b0, cas[4:1]};
      end
    endcase
  endfunction

endmodule
