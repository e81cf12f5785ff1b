module tsi_cfg_tx
  import tsi_pkg::*;
(
  input  logic        mclk,
  input  logic        rst_n,
  input  logic        core_open,
  input  logic        load,
  input  logic [7:0]  code,
  input  logic [7:0]  status,
  input  logic [15:0] data,
  output logic        idle,
  output logic [7:0]  out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  logic busy;
  logic [2:0] index;
  logic [31:0] message;
  logic [15:0] crc;
  logic take;

  assign take = busy & out_ready;
  assign idle = ~busy;
  assign out_valid = busy;
  assign out_data = index[2] ? crc[15:8] : message[31:24];

  // byte sequencing, cut off while the core side is closed
  always_ff @(posedge mclk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      index <= 3'd0;
    end else if (!core_open) begin
      busy <= 1'b0;
      index <= 3'd0;
    end else if (load) begin
      busy <= 1'b1;
      index <= 3'd0;
    end else if (take) begin
      busy <= index != 3'd5;
      index <= index + 3'd1;
    end
  end

  // message bytes and CRC, shifted out high byte first
  always_ff @(posedge mclk) begin
    if (load) begin
      message <= {code, status, data};
      crc <= CRC_INIT;
    end else if (take && !index[2]) begin
      message <= {message[23:0], 8'h00};
      crc <= crc16_byte(crc, message[31:24]);
    end else if (take) begin
      crc <= {crc[7:0], 8'h00};
    end
  end

endmodule
