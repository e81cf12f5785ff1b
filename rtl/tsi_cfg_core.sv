module tsi_cfg_core
  import tsi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_op,
  input  logic [15:0] cmd_addr,
  input  logic [15:0] cmd_data,
  output logic        rsp_valid,
  output logic        rsp_range,
  output logic [15:0] rsp_data,
  output logic        reg_wr,
  output logic        reg_rd,
  output logic [15:0] reg_addr,
  output logic [15:0] reg_wdata,
  input  logic        trib_hit,
  input  logic        prof_hit,
  input  logic [15:0] trib_rdata,
  output logic        prof_rd_req,
  input  logic        prof_rd_ack,
  input  logic [15:0] prof_rdata,
  output logic        cm_wr_req,
  output logic [11:0] cm_wr_chan,
  output logic [15:0] cm_wr_entry,
  input  logic        cm_wr_ack,
  output logic        cm_rd_req,
  output logic [11:0] cm_rd_chan,
  input  logic        cm_rd_ack,
  input  logic [15:0] cm_rd_entry,
  input  logic [6:0]  pending_count,
  output logic        sig_rd_req,
  output logic [11:0] sig_rd_chan,
  input  logic [3:0]  sig_rd_ack,
  input  logic [31:0] sig_rd_data,
  input  logic        init_busy,
  input  logic        idle_out
);

  logic id_hit;
  logic state_hit;
  logic bus_hit;
  logic register_write;
  logic register_read;
  logic read_capture;
  logic sig_ack;
  logic [7:0] sig_byte;
  logic [15:0] state_value;

  // the command fields stay in the crossing's capture register until the response
  assign reg_addr = cmd_addr;
  assign reg_wdata = cmd_data;
  assign cm_wr_chan = cmd_addr[11:0];
  assign cm_wr_entry = cmd_data;
  assign cm_rd_chan = cmd_addr[11:0];
  assign sig_rd_chan = cmd_addr[11:0];

  // register decode
  assign id_hit = cmd_addr == REG_ID;
  assign state_hit = cmd_addr == REG_STATE;
  assign bus_hit = trib_hit | prof_hit;
  assign register_write = cmd_valid & (cmd_op == OP_REG_WRITE[2:0]);
  assign register_read = cmd_valid & (cmd_op == OP_REG_READ[2:0]);
  assign state_value = {1'b0, pending_count, 6'd0, idle_out, init_busy};

  // signaling byte from the macro that holds the channel's lane
  assign sig_ack = sig_rd_ack[cmd_addr[11:10]];
  assign sig_byte = sig_rd_data[8*cmd_addr[11:10] +: 8];

  // bus strobes and memory requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_wr <= 1'b0;
      reg_rd <= 1'b0;
      read_capture <= 1'b0;
      prof_rd_req <= 1'b0;
      cm_wr_req <= 1'b0;
      cm_rd_req <= 1'b0;
      sig_rd_req <= 1'b0;
    end else begin
      reg_wr <= register_write & bus_hit & ~id_hit & ~state_hit;
      reg_rd <= register_read & trib_hit & ~id_hit & ~state_hit;
      read_capture <= reg_rd;
      if (register_read && prof_hit) begin
        prof_rd_req <= 1'b1;
      end else if (prof_rd_ack) begin
        prof_rd_req <= 1'b0;
      end
      if (cmd_valid && cmd_op == OP_CONNECT[2:0]) begin
        cm_wr_req <= 1'b1;
      end else if (cm_wr_ack) begin
        cm_wr_req <= 1'b0;
      end
      if (cmd_valid && cmd_op == OP_CM_READ[2:0]) begin
        cm_rd_req <= 1'b1;
      end else if (cm_rd_ack) begin
        cm_rd_req <= 1'b0;
      end
      if (cmd_valid && cmd_op == OP_SIG_READ[2:0]) begin
        sig_rd_req <= 1'b1;
      end else if (sig_ack) begin
        sig_rd_req <= 1'b0;
      end
    end
  end

  // response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= register_write
                 | (register_read & (id_hit | state_hit | ~bus_hit))
                 | read_capture
                 | (prof_rd_req & prof_rd_ack)
                 | (cm_wr_req & cm_wr_ack)
                 | (cm_rd_req & cm_rd_ack)
                 | (sig_rd_req & sig_ack);
    end
  end

  // the response fields have no reset, because the mclk side may be sampling them when
  // rst_n is asserted.
  always_ff @(posedge clk) begin
    if (register_write) begin
      rsp_range <= ~(id_hit | state_hit | bus_hit);
      rsp_data <= 16'h0000;
    end else if (register_read) begin
      rsp_range <= ~(id_hit | state_hit | bus_hit);
      if (id_hit) begin
        rsp_data <= ID_VALUE;
      end else if (state_hit) begin
        rsp_data <= state_value;
      end else begin
        rsp_data <= 16'h0000;
      end
    end else if (read_capture) begin
      rsp_range <= 1'b0;
      rsp_data <= trib_rdata;
    end else if (prof_rd_req && prof_rd_ack) begin
      rsp_range <= 1'b0;
      rsp_data <= prof_rdata;
    end else if (cm_wr_req && cm_wr_ack) begin
      rsp_range <= 1'b0;
      rsp_data <= 16'h0000;
    end else if (cm_rd_req && cm_rd_ack) begin
      rsp_range <= 1'b0;
      rsp_data <= cm_rd_entry;
    end else if (sig_rd_req && sig_ack) begin
      rsp_range <= 1'b0;
      rsp_data <= {8'h00, sig_byte};
    end
  end

endmodule
