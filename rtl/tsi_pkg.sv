package tsi_pkg;

  // configuration opcodes
  localparam logic [7:0] OP_STATUS = 8'h01;
  localparam logic [7:0] OP_REG_WRITE = 8'h02;
  localparam logic [7:0] OP_REG_READ = 8'h03;
  localparam logic [7:0] OP_CONNECT = 8'h04;
  localparam logic [7:0] OP_CM_READ = 8'h05;
  localparam logic [7:0] OP_SIG_READ = 8'h06;

  // packet lengths with CRC
  localparam int PACKET_MIN = 3;
  localparam int PACKET_MAX = 7;

  // response status
  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_OPCODE = 8'h01;
  localparam logic [7:0] STATUS_LENGTH = 8'h02;
  localparam logic [7:0] STATUS_RANGE = 8'h03;
  localparam logic [7:0] RESPONSE_FLAG = 8'h80;

  // tributary signaling types
  localparam logic [1:0] TYPE_NONE = 2'd0;
  localparam logic [1:0] TYPE_SF = 2'd1;
  localparam logic [1:0] TYPE_ESF = 2'd2;
  localparam logic [1:0] TYPE_CAS = 2'd3;

  // registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATE = 16'h0001;
  localparam logic [15:0] REG_LANE_MODE = 16'h0010;
  localparam logic [15:0] REG_TRIB = 16'h0100;
  localparam logic [15:0] REG_PROFILE = 16'h1000;
  localparam int PROFILE_COND = 36;
  localparam logic [15:0] ID_VALUE = 16'h7510;
  localparam int PROFILES = 8;

  // connection entry
  localparam logic [15:0] ENTRY_IDLE = 16'h80FF;

  // signaling word of a channel, one half of an S macro word
  typedef struct packed {
    logic       hold_valid;
    logic [2:0] hold_bcd;
    logic [3:0] candidate;
    logic [3:0] status;
    logic [3:0] state;
  } sig_word_t;

  // field positions in sig_word_t, for selects from a macro word
  localparam int SIG_STATE = 0;
  localparam int SIG_STATUS = 4;
  localparam int SIG_HOLD = 12;

  // signaling update kinds, with the value of each
  // bit: {parity, SF, last, position, bit}, position 0 to 3 for A to D
  // nibbles: {parity, nibble of timeslot m, nibble of timeslot m+16}
  // hold: {valid, B, C, D}
  localparam logic [1:0] UPD_FREEZE = 2'd0;
  localparam logic [1:0] UPD_BIT = 2'd1;
  localparam logic [1:0] UPD_NIBBLES = 2'd2;
  localparam logic [1:0] UPD_HOLD = 2'd3;

  // CRC-16 CCITT, polynomial 0x1021, no reflection
  localparam logic [15:0] CRC_INIT = 16'hFFFF;
  localparam logic [15:0] CRC_POLY = 16'h1021;

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    logic feedback;
    value = crc;
    for (int i = 7; i >= 0; i--) begin
      feedback = value[15] ^ data[i];
      value = {value[14:0], 1'b0};
      if (feedback) begin
        value = value ^ CRC_POLY;
      end
    end
    return value;
  endfunction

  // tributary of a timeslot, 63 outside the DS1 tributaries
  // ts / 24 is computed as (ts[9:3] * 43) >> 7, exact for every ts below 1,008.
  function automatic logic [5:0] trib_of(input logic e1, input logic [9:0] ts);
    logic [5:0] quotient;
    quotient = 6'((13'(ts[9:3]) * 13'd43) >> 7);
    if (e1) begin
      return {1'b0, ts[9:5]};
    end
    if (ts >= 10'd1008) begin
      return 6'd63;
    end
    return quotient;
  endfunction

endpackage
