module tsi_ingress_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ig_valid,
  input  logic [7:0]   ig_data,
  input  logic [9:0]   ig_ts,
  input  logic [4:0]   ig_mfp,
  input  logic         page,
  input  logic         frame_start,
  input  logic [3:0]   lane_e1,
  input  logic         copy_wr,
  input  logic [5:0]   copy_trib,
  input  logic [1:0]   copy_type,
  output logic         d_en,
  output logic [3:0]   d_mask,
  output logic [8:0]   d_addr,
  output logic [31:0]  d_wdata,
  output logic         upd_valid,
  output logic [8:0]   upd_addr,
  output logic         upd_half,
  output logic [1:0]   upd_kind,
  output logic [8:0]   upd_value
);

  import tsi_pkg::*;

  logic       byte_valid;
  logic [7:0] byte_data;
  logic [9:0] byte_ts;
  logic [4:0] byte_mfp;

  // pin registers
  // The byte registers load only with valid, so they hold each byte for at
  // least 8 cycles. They serve as the hold register around the page swap and
  // feed the signaling stages below without another copy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
    end else begin
      byte_valid <= ig_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ig_valid) begin
      byte_data <= ig_data;
      byte_ts <= ig_ts;
      byte_mfp <= ig_mfp;
    end
  end

  // page swap hold
  // A strobe registered at the edge before the marker can be issued 3 cycles
  // late and then latches its data address at the fifth edge after the marker
  // edge. New-frame writes are held in the five cycles from frame_start, so
  // the macro latches them at the sixth edge at the earliest.
  logic [2:0] swap_count;
  logic       swap_hold;
  logic       write_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_count <= 3'd0;
    end else if (frame_start) begin
      swap_count <= 3'd4;
    end else if (swap_count != 3'd0) begin
      swap_count <= swap_count - 3'd1;
    end
  end

  assign swap_hold = frame_start | (swap_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= (byte_valid | write_pending) & swap_hold;
    end
  end

  // data buffer write
  assign d_en = (byte_valid | write_pending) & ~swap_hold;
  assign d_addr = {page, byte_ts[9:2]};
  assign d_wdata = {4{byte_data}};

  always_comb begin
    d_mask = 4'b0000;
    d_mask[byte_ts[1:0]] = 1'b1;
  end

  held_byte_overrun : assert property (@(posedge clk) disable iff (!rst_n) !(byte_valid && write_pending));
  held_byte_in_frame : assert property (@(posedge clk) disable iff (!rst_n) !(frame_start && write_pending));

  // tributary
  logic       trib_valid;
  logic       trib_e1;
  logic [5:0] trib_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trib_valid <= 1'b0;
    end else begin
      trib_valid <= byte_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (byte_valid) begin
      trib_e1 <= lane_e1[LANE];
      trib_index <= trib_of(lane_e1[LANE], byte_ts);
    end
  end

  byte_spacing : assert property (@(posedge clk) disable iff (!rst_n) !(byte_valid && trib_valid));

  // copy of this lane's tributary types, written with the tributary table
  localparam int TRIBS = 42;

  logic [1:0] trib_type [TRIBS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TRIBS; t++) begin
        trib_type[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TRIBS; t++) begin
        if (copy_wr && (copy_trib == 6'(t)))
          trib_type[t] <= copy_type;
      end
    end
  end

  // signaling type, honoured only where the lane mode allows it
  logic       trib_exists;
  logic [1:0] type_raw;
  logic [1:0] sig_type;

  assign trib_exists = trib_index < 6'(TRIBS);

  always_comb begin
    type_raw = TYPE_NONE;
    if (trib_exists)
      type_raw = trib_type[trib_index];
  end

  always_comb begin
    sig_type = TYPE_NONE;
    if (trib_e1 && type_raw == TYPE_CAS) begin
      sig_type = TYPE_CAS;
    end else if (!trib_e1 && (type_raw == TYPE_SF || type_raw == TYPE_ESF)) begin
      sig_type = type_raw;
    end
  end

  // multiframe parity of each CAS tributary
  // A repeated alignment byte must not toggle the parity again, so the first timeslot 16
  // byte with mfp 0 after one with another mfp toggles it.
  logic        ts16_byte;
  logic [31:0] cas_parity;
  logic [31:0] cas_frame_zero;

  assign ts16_byte = trib_valid && sig_type == TYPE_CAS && byte_ts[4:0] == 5'd16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cas_parity <= '0;
      cas_frame_zero <= '0;
    end else if (ts16_byte) begin
      cas_frame_zero[byte_ts[9:5]] <= byte_mfp == 5'd0;
      if (byte_mfp == 5'd0 && !cas_frame_zero[byte_ts[9:5]])
        cas_parity[byte_ts[9:5]] <= ~cas_parity[byte_ts[9:5]];
    end
  end

  // multiframe parity of each SF or ESF tributary
  // Halves rather than mfp 0 decide, so that a deleted frame 0 (a controlled slip) still
  // toggles the parity. The bit of the byte that toggles it carries the new value. The
  // store is written a cycle after its read, to keep the type lookup off the write enables,
  // and the next byte comes 8 cycles later at the earliest.
  logic             robbed_byte;
  logic             first_half;
  logic             second_half;
  logic             bit_parity;
  logic             store_write;
  logic [5:0]       store_index;
  logic             store_parity;
  logic             store_second_half;
  logic [TRIBS-1:0] robbed_parity;
  logic [TRIBS-1:0] robbed_second_half;

  assign robbed_byte = trib_valid && (sig_type == TYPE_SF || sig_type == TYPE_ESF);

  always_comb begin
    if (sig_type == TYPE_SF) begin
      first_half = byte_mfp < 5'd6;
      second_half = byte_mfp >= 5'd6 && byte_mfp < 5'd12;
    end else begin
      first_half = byte_mfp < 5'd12;
      second_half = byte_mfp >= 5'd12 && byte_mfp < 5'd24;
    end
  end

  assign bit_parity = robbed_parity[trib_index] ^ (first_half && robbed_second_half[trib_index]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= 1'b0;
    end else begin
      store_write <= robbed_byte;
    end
  end

  always_ff @(posedge clk) begin
    if (trib_valid) begin
      store_index <= trib_index;
      store_parity <= bit_parity;
      store_second_half <= second_half;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      robbed_parity <= '0;
      robbed_second_half <= '0;
    end else begin
      for (int t = 0; t < TRIBS; t++) begin
        if (store_write && (store_index == 6'(t))) begin
          robbed_parity[t] <= store_parity;
          robbed_second_half[t] <= store_second_half;
        end
      end
    end
  end

  // update decode
  // A channel of a tributary without signaling is frozen at each multiframe start, so that
  // a run it kept from an earlier type never completes later.
  logic       mfp_aligned;
  logic       freeze;
  logic       next_valid;
  logic [8:0] next_addr;
  logic [1:0] next_kind;
  logic [8:0] next_value;

  always_comb begin
    case (sig_type)
      TYPE_SF: mfp_aligned = byte_mfp < 5'd12;
      TYPE_ESF: mfp_aligned = byte_mfp < 5'd24;
      default: mfp_aligned = byte_mfp < 5'd16;
    endcase
  end

  always_comb begin
    if (sig_type == TYPE_NONE)
      freeze = trib_exists && ((byte_mfp == 5'd0) || (byte_mfp == 5'd31));
    else
      freeze = !mfp_aligned;
  end

  always_comb begin
    next_valid = 1'b0;
    next_addr = {byte_ts[9:5], byte_ts[3:0]};
    next_kind = UPD_FREEZE;
    next_value = 9'd0;
    if (freeze) begin
      next_valid = 1'b1;
    end else if (sig_type == TYPE_CAS) begin
      if (byte_ts[4:0] == 5'd16 && byte_mfp != 5'd0) begin
        next_valid = 1'b1;
        next_addr = {byte_ts[9:5], byte_mfp[3:0]};
        next_kind = UPD_NIBBLES;
        next_value = {cas_parity[byte_ts[9:5]], byte_data};
      end
    end else if (sig_type == TYPE_SF || sig_type == TYPE_ESF) begin
      next_kind = UPD_BIT;
      case (byte_mfp)
        5'd5: begin
          next_valid = 1'b1;
          next_value = {3'd0, bit_parity, sig_type == TYPE_SF, 1'b0, 2'd0, byte_data[0]};
        end
        5'd11: begin
          next_valid = 1'b1;
          next_value = {3'd0, bit_parity, sig_type == TYPE_SF, sig_type == TYPE_SF, 2'd1, byte_data[0]};
        end
        5'd17: begin
          next_valid = 1'b1;
          next_value = {3'd0, bit_parity, 1'b0, 1'b0, 2'd2, byte_data[0]};
        end
        5'd23: begin
          next_valid = 1'b1;
          next_value = {3'd0, bit_parity, 1'b0, 1'b1, 2'd3, byte_data[0]};
        end
        default: begin
          next_valid = 1'b0;
        end
      endcase
    end
  end

  // update request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= trib_valid & next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (trib_valid) begin
      upd_addr <= next_addr;
      upd_half <= byte_ts[4];
      upd_kind <= next_kind;
      upd_value <= next_value;
    end
  end

endmodule
