module tsi_cfg_cdc (
  input  logic        mclk,
  input  logic        mrst_n,
  input  logic        m_cmd_valid,
  input  logic [2:0]  m_cmd_op,
  input  logic [15:0] m_cmd_addr,
  input  logic [15:0] m_cmd_data,
  output logic        m_rsp_valid,
  output logic        m_rsp_range,
  output logic [15:0] m_rsp_data,
  output logic        m_core_open,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_busy,
  output logic        c_cmd_valid,
  output logic [2:0]  c_cmd_op,
  output logic [15:0] c_cmd_addr,
  output logic [15:0] c_cmd_data,
  input  logic        c_rsp_valid,
  input  logic        c_rsp_range,
  input  logic [15:0] c_rsp_data
);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    ACKNOWLEDGE
  } core_state_t;

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic mgmt_live;
  logic mgmt_open;
  logic core_open;
  logic discard;
  logic accept;
  core_state_t core_state;

  // management half

  always_ff @(posedge mclk or negedge mrst_n) begin
    if (!mrst_n) begin
      mgmt_live <= 1'b0;
    end else begin
      mgmt_live <= 1'b1;
    end
  end

  tsi_sync u_ack_sync (
    .clk   (mclk),
    .rst_n (mrst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // the open flag is synchronized without the mclk reset, so that it is already valid in the
  // first cycle after mrst_n is released.
  tsi_sync u_open_sync (
    .clk   (mclk),
    .rst_n (1'b1),
    .d     (core_open),
    .q     (m_core_open)
  );

  always_ff @(posedge mclk or negedge mrst_n) begin
    if (!mrst_n) begin
      request <= 1'b0;
    end else if (!m_core_open) begin
      request <= 1'b0;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end else if (!request && !acknowledge_seen && m_cmd_valid) begin
      request <= 1'b1;
    end
  end

  assign m_rsp_valid = request & acknowledge_seen;

  // response capture, qualified by the synchronized acknowledge
  always_ff @(posedge mclk) begin
    if (m_rsp_valid) begin
      m_rsp_range <= c_rsp_range;
      m_rsp_data <= c_rsp_data;
    end
  end

  // core half

  tsi_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  tsi_sync u_mgmt_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mgmt_live),
    .q     (mgmt_open)
  );

  // open once the initialization sweep is over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_open <= 1'b0;
    end else begin
      core_open <= ~init_busy;
    end
  end

  assign accept = (core_state == IDLE) & request_seen & mgmt_open & core_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= IDLE;
      acknowledge <= 1'b0;
      discard <= 1'b0;
      c_cmd_valid <= 1'b0;
    end else begin
      c_cmd_valid <= accept;
      case (core_state)
        IDLE: begin
          discard <= 1'b0;
          if (accept) begin
            core_state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (!mgmt_open) begin
            discard <= 1'b1;
          end
          if (c_rsp_valid && (discard || !mgmt_open)) begin
            core_state <= IDLE;
          end else if (c_rsp_valid) begin
            core_state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen || !mgmt_open) begin
            core_state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // command capture, qualified by the synchronized request
  always_ff @(posedge clk) begin
    if (accept) begin
      c_cmd_op <= m_cmd_op;
      c_cmd_addr <= m_cmd_addr;
      c_cmd_data <= m_cmd_data;
    end
  end

endmodule
