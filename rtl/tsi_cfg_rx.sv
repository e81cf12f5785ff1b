module tsi_cfg_rx
  import tsi_pkg::*;
(
  input  logic        mclk,
  input  logic        rst_n,
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        core_open,
  output logic        cmd_valid,
  output logic [2:0]  cmd_op,
  output logic [15:0] cmd_addr,
  output logic [15:0] cmd_data,
  input  logic        rsp_valid,
  input  logic        rsp_range,
  input  logic [15:0] rsp_data,
  input  logic        tx_idle,
  output logic        tx_load,
  output logic [7:0]  tx_code,
  output logic [7:0]  tx_status,
  output logic [15:0] tx_data
);

  typedef enum logic [2:0] {
    DISCARD,
    RECEIVE,
    JUDGE,
    CORE,
    SEND
  } state_t;

  state_t state;
  state_t state_next;
  logic accept;
  logic accept_next;
  logic live;
  logic gap;
  logic take;
  logic [3:0] count;
  logic [15:0] crc;
  logic [7:0] opcode;
  logic [7:0] arg1;
  logic [7:0] arg2;
  logic [7:0] arg3;
  logic [7:0] arg4;
  logic [7:0] crc_errors;
  logic [7:0] length_errors;
  logic [1:0] status;
  logic from_core;
  logic length_error;
  logic crc_error;
  logic opcode_known;
  logic length_match;
  logic channel_command;
  logic channel_range;
  logic [1:0] local_status;
  logic local_answer;
  logic held;
  logic receiving;

  assign held = ~core_open;

  // accept comes out of reset high and is gated by the reset itself, so that a byte can be
  // taken in the first cycle after the mclk domain leaves reset
  assign in_ready = accept & core_open & rst_n;
  assign take = in_valid & in_ready;

  // packet boundary seen while in reset
  // gap has no reset because it must watch in_valid during mclk reset, so that a packet
  // started while ready was low is not mistaken for the tail of an interrupted one.
  always_ff @(posedge mclk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  always_ff @(posedge mclk) begin
    gap <= ~in_valid | (gap & ~live);
  end

  assign receiving = (state == RECEIVE) | ((state == DISCARD) & gap);

  // judgement of a finished packet
  assign length_error = (count < 4'(PACKET_MIN)) | (count > 4'(PACKET_MAX));
  assign crc_error = crc != 16'h0000;
  assign opcode_known = (opcode >= OP_STATUS) & (opcode <= OP_SIG_READ);
  assign channel_command = (opcode == OP_CONNECT) | (opcode == OP_CM_READ) | (opcode == OP_SIG_READ);
  assign channel_range = channel_command & (arg1[7:4] != 4'h0);

  always_comb begin
    case (opcode)
      OP_STATUS: length_match = count == 4'd3;
      OP_REG_WRITE: length_match = count == 4'd7;
      OP_CONNECT: length_match = count == 4'd7;
      default: length_match = count == 4'd5;
    endcase
  end

  always_comb begin
    if (!opcode_known) begin
      local_status = STATUS_OPCODE[1:0];
    end else if (!length_match) begin
      local_status = STATUS_LENGTH[1:0];
    end else if (channel_range) begin
      local_status = STATUS_RANGE[1:0];
    end else begin
      local_status = STATUS_OK[1:0];
    end
  end

  assign local_answer = (local_status != STATUS_OK[1:0]) | (opcode == OP_STATUS);

  // receiver state
  always_comb begin
    state_next = state;
    case (state)
      DISCARD: begin
        if (!in_valid || gap) begin
          state_next = RECEIVE;
        end
      end
      RECEIVE: begin
        if (held && count != 4'd0) begin
          state_next = DISCARD;
        end else if (!in_valid && count != 4'd0) begin
          state_next = JUDGE;
        end
      end
      JUDGE: begin
        if (length_error || crc_error || held) begin
          state_next = RECEIVE;
        end else if (local_answer) begin
          state_next = SEND;
        end else begin
          state_next = CORE;
        end
      end
      CORE: begin
        if (held) begin
          state_next = RECEIVE;
        end else if (rsp_valid) begin
          state_next = SEND;
        end
      end
      default: begin
        if (held || tx_idle) begin
          state_next = RECEIVE;
        end
      end
    endcase
  end

  assign accept_next = (state_next == RECEIVE) | (state_next == DISCARD);

  always_ff @(posedge mclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DISCARD;
      accept <= 1'b1;
    end else begin
      state <= state_next;
      accept <= accept_next;
    end
  end

  // byte count, saturating above the longest packet
  always_ff @(posedge mclk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 4'd0;
    end else if (!receiving || held) begin
      count <= 4'd0;
    end else if (take && count != 4'd8) begin
      count <= count + 4'd1;
    end
  end

  // running CRC, zero after a good CRC field
  always_ff @(posedge mclk) begin
    if (take && receiving) begin
      crc <= crc16_byte(crc, in_data);
    end else if (state != RECEIVE) begin
      crc <= CRC_INIT;
    end
  end

  // command bytes
  // these hold the command for the core domain and have no reset, because an mclk reset must
  // not change them while the core may be sampling them.
  always_ff @(posedge mclk) begin
    if (take && receiving && count == 4'd0) begin
      opcode <= in_data;
    end
    if (take && receiving && count == 4'd1) begin
      arg1 <= in_data;
    end
    if (take && receiving && count == 4'd2) begin
      arg2 <= in_data;
    end
    if (take && receiving && count == 4'd3) begin
      arg3 <= in_data;
    end
    if (take && receiving && count == 4'd4) begin
      arg4 <= in_data;
    end
  end

  assign cmd_valid = state == CORE;
  assign cmd_op = opcode[2:0];
  assign cmd_addr = {arg1, arg2};
  assign cmd_data = {arg3, arg4};

  // error counters, saturating
  always_ff @(posedge mclk or negedge rst_n) begin
    if (!rst_n) begin
      length_errors <= 8'd0;
      crc_errors <= 8'd0;
    end else if (state == JUDGE) begin
      if (length_error) begin
        if (length_errors != 8'hFF) begin
          length_errors <= length_errors + 8'd1;
        end
      end else if (crc_error) begin
        if (crc_errors != 8'hFF) begin
          crc_errors <= crc_errors + 8'd1;
        end
      end
    end
  end

  // response source
  always_ff @(posedge mclk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 2'd0;
      from_core <= 1'b0;
    end else if (state == JUDGE) begin
      status <= local_status;
      from_core <= ~local_answer;
    end
  end

  assign tx_load = (state == SEND) & tx_idle & ~held;
  assign tx_code = RESPONSE_FLAG | opcode;

  always_comb begin
    if (!from_core) begin
      tx_status = {6'd0, status};
    end else if (rsp_range) begin
      tx_status = STATUS_RANGE;
    end else begin
      tx_status = STATUS_OK;
    end
  end

  always_comb begin
    if (from_core) begin
      tx_data = rsp_data;
    end else if (opcode == OP_STATUS && status == STATUS_OK[1:0]) begin
      tx_data = {crc_errors, length_errors};
    end else begin
      tx_data = 16'h0000;
    end
  end

endmodule
