module tsi_egress_pipe (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          iss_valid,
  input  logic [1:0]    iss_lane,
  input  logic [9:0]    iss_ts,
  input  logic [4:0]    iss_mfp,
  input  logic          iss_page,
  input  logic          iss_idle,
  input  logic          iss_ts16,
  input  logic [3:0]    lane_e1,
  input  logic [1:0]    dest_type,
  output logic [15:0]   src_entry,
  input  logic [3:0]    src_trib_type,
  input  logic [1:0]    byp_hit,
  input  logic [1:0]    byp_armed,
  input  logic [31:0]   byp_entry,
  input  logic [1:0]    forward_hit,
  input  logic [15:0]   forward_entry,
  output logic          apply_valid,
  output logic          apply_half,
  input  logic [127:0]  c_p1_rdata,
  output logic [3:0]    d_p1_en,
  output logic [35:0]   d_p1_addr,
  input  logic [127:0]  d_p1_rdata,
  output logic [3:0]    s_p1_en,
  output logic [35:0]   s_p1_addr,
  input  logic [127:0]  s_p1_rdata,
  output logic [3:0]    s2_req,
  output logic [8:0]    s2_addr,
  input  logic [127:0]  s_p0_rdata,
  output logic [3:0]    hold_valid,
  output logic [8:0]    hold_addr,
  output logic          hold_half,
  output logic [3:0]    hold_value,
  output logic          lookup_free,
  input  logic [191:0]  lookup_tables,
  input  logic [3:0]    lookup_cond,
  output logic [31:0]   eg_data,
  output logic [3:0]    eg_valid
);

  localparam logic [1:0] TYPE_NONE = 2'd0;
  localparam logic [1:0] TYPE_SF = 2'd1;
  localparam logic [1:0] TYPE_ESF = 2'd2;
  localparam logic [1:0] TYPE_CAS = 2'd3;

  localparam logic [1:0] LAW_MU_TO_A = 2'd1;
  localparam logic [1:0] LAW_A_TO_MU = 2'd2;

  // DS1 tributary of a group of eight timeslots (ts[9:3] / 3), 42 beyond timeslot 1,007
  function automatic logic [5:0] ds1_trib(input logic [6:0] group);
    case (group)
      7'd0, 7'd1, 7'd2: ds1_trib = 6'd0;
      7'd3, 7'd4, 7'd5: ds1_trib = 6'd1;
      7'd6, 7'd7, 7'd8: ds1_trib = 6'd2;
      7'd9, 7'd10, 7'd11: ds1_trib = 6'd3;
      7'd12, 7'd13, 7'd14: ds1_trib = 6'd4;
      7'd15, 7'd16, 7'd17: ds1_trib = 6'd5;
      7'd18, 7'd19, 7'd20: ds1_trib = 6'd6;
      7'd21, 7'd22, 7'd23: ds1_trib = 6'd7;
      7'd24, 7'd25, 7'd26: ds1_trib = 6'd8;
      7'd27, 7'd28, 7'd29: ds1_trib = 6'd9;
      7'd30, 7'd31, 7'd32: ds1_trib = 6'd10;
      7'd33, 7'd34, 7'd35: ds1_trib = 6'd11;
      7'd36, 7'd37, 7'd38: ds1_trib = 6'd12;
      7'd39, 7'd40, 7'd41: ds1_trib = 6'd13;
      7'd42, 7'd43, 7'd44: ds1_trib = 6'd14;
      7'd45, 7'd46, 7'd47: ds1_trib = 6'd15;
      7'd48, 7'd49, 7'd50: ds1_trib = 6'd16;
      7'd51, 7'd52, 7'd53: ds1_trib = 6'd17;
      7'd54, 7'd55, 7'd56: ds1_trib = 6'd18;
      7'd57, 7'd58, 7'd59: ds1_trib = 6'd19;
      7'd60, 7'd61, 7'd62: ds1_trib = 6'd20;
      7'd63, 7'd64, 7'd65: ds1_trib = 6'd21;
      7'd66, 7'd67, 7'd68: ds1_trib = 6'd22;
      7'd69, 7'd70, 7'd71: ds1_trib = 6'd23;
      7'd72, 7'd73, 7'd74: ds1_trib = 6'd24;
      7'd75, 7'd76, 7'd77: ds1_trib = 6'd25;
      7'd78, 7'd79, 7'd80: ds1_trib = 6'd26;
      7'd81, 7'd82, 7'd83: ds1_trib = 6'd27;
      7'd84, 7'd85, 7'd86: ds1_trib = 6'd28;
      7'd87, 7'd88, 7'd89: ds1_trib = 6'd29;
      7'd90, 7'd91, 7'd92: ds1_trib = 6'd30;
      7'd93, 7'd94, 7'd95: ds1_trib = 6'd31;
      7'd96, 7'd97, 7'd98: ds1_trib = 6'd32;
      7'd99, 7'd100, 7'd101: ds1_trib = 6'd33;
      7'd102, 7'd103, 7'd104: ds1_trib = 6'd34;
      7'd105, 7'd106, 7'd107: ds1_trib = 6'd35;
      7'd108, 7'd109, 7'd110: ds1_trib = 6'd36;
      7'd111, 7'd112, 7'd113: ds1_trib = 6'd37;
      7'd114, 7'd115, 7'd116: ds1_trib = 6'd38;
      7'd117, 7'd118, 7'd119: ds1_trib = 6'd39;
      7'd120, 7'd121, 7'd122: ds1_trib = 6'd40;
      7'd123, 7'd124, 7'd125: ds1_trib = 6'd41;
      default: ds1_trib = 6'd42;
    endcase
  endfunction

  function automatic logic [5:0] trib_of(input logic e1, input logic [9:0] ts);
    trib_of = e1 ? {1'b0, ts[9:5]} : ds1_trib(ts[9:3]);
  endfunction

  // Pulse code modulation (PCM) of voice frequencies (ITU-T G.711), Table 3, on the 7-bit
  // magnitude: mu-law decoder output value number in, A-law value number minus one out
  function automatic logic [6:0] mu_to_a_number(input logic [6:0] u);
    if (u < 7'd16)
      mu_to_a_number = {1'b0, u[6:1]};
    else if (u < 7'd32)
      mu_to_a_number = u - 7'd8;
    else if (u < 7'd37)
      mu_to_a_number = {u[5:0], 1'b0} - 7'd40;
    else if (u < 7'd48)
      mu_to_a_number = u - 7'd4;
    else if (u == 7'd48)
      mu_to_a_number = 7'd45;
    else if (u < 7'd64)
      mu_to_a_number = u - 7'd2;
    else if (u < 7'd80)
      mu_to_a_number = u - 7'd1;
    else
      mu_to_a_number = u;
  endfunction

  // Pulse code modulation (PCM) of voice frequencies (ITU-T G.711), Table 4, on the 7-bit
  // magnitude: A-law decoder output value number minus one in, mu-law value number out
  function automatic logic [6:0] a_to_mu_number(input logic [6:0] a);
    if (a < 7'd8)
      a_to_mu_number = {a[5:0], 1'b1};
    else if (a < 7'd24)
      a_to_mu_number = a + 7'd8;
    else if (a < 7'd32)
      a_to_mu_number = 7'd32 + {4'd0, a[2:0] >> 1};
    else if (a < 7'd45)
      a_to_mu_number = a + 7'd4;
    else if (a == 7'd45)
      a_to_mu_number = 7'd48;
    else if (a < 7'd48)
      a_to_mu_number = 7'd49;
    else if (a < 7'd63)
      a_to_mu_number = a + 7'd2;
    else if (a == 7'd63)
      a_to_mu_number = 7'd64;
    else if (a < 7'd79)
      a_to_mu_number = a + 7'd1;
    else
      a_to_mu_number = a;
  endfunction

  // characters as transmitted: mu-law inverts all bits, A-law inverts the even bits
  function automatic logic [7:0] mu_to_a(input logic [7:0] mu);
    mu_to_a = {mu[7], mu_to_a_number(~mu[6:0])} ^ 8'h55;
  endfunction

  function automatic logic [7:0] a_to_mu(input logic [7:0] a);
    logic [7:0] plain;
    plain = a ^ 8'h55;
    a_to_mu = {plain[7], ~a_to_mu_number(plain[6:0])};
  endfunction

  // Profile lookup free for a register read. It is decided from the issued request, a cycle
  // before stage 1, so that tsi_profiles can register its select. The destination type is not
  // known yet, so every request in a robbed-bit frame counts as busy, and so does a timeslot 16
  // byte with signaling disabled, which takes the conditioning code.
  logic issue_robbed;
  logic issue_nibbles;

  assign issue_robbed = (iss_mfp == 5'd5) || (iss_mfp == 5'd11) || (iss_mfp == 5'd17) || (iss_mfp == 5'd23);
  assign issue_nibbles = iss_ts16 && (iss_mfp != 5'd0) && (iss_mfp < 5'd16);
  assign lookup_free = !iss_valid || !(issue_robbed || issue_nibbles);

  // stage 1: destination tributary, CM read under way
  logic         s1_valid;
  logic [1:0]   s1_lane;
  logic [8:0]   s1_addr;
  logic         s1_half;
  logic [4:0]   s1_mfp;
  logic         s1_page;
  logic         s1_idle;
  logic         s1_ts16;
  logic [1:0]   s1_dtype;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= iss_valid;
  end

  always_ff @(posedge clk) begin
    s1_lane <= iss_lane;
    s1_addr <= {iss_ts[9:5], iss_ts[3:0]};
    s1_half <= iss_ts[4];
    s1_mfp <= iss_mfp;
    s1_page <= iss_page;
    s1_idle <= iss_idle;
    s1_ts16 <= iss_ts16;
  end

  // destination type, registered in the tributary table
  assign s1_dtype = dest_type;

  // stage 2: bypass, source addresses
  logic [31:0]  cm_word;
  logic         multiframe_start;
  logic [1:0]   use_table;
  logic [15:0]  entry [2];
  logic [15:0]  slot [2];
  logic [1:0]   need_s;
  logic         need_d;
  logic         nibbles;
  logic         reinsert;
  logic         translate;
  logic [1:0]   reinsert_bit;
  logic         need_hold;
  logic [8:0]   s_addr [2];
  logic         s_shared_word;
  logic         s_second_port;
  logic [5:0]   slot_trib [2];

  always_comb begin
    cm_word = c_p1_rdata[32*s1_lane +: 32];
    case (s1_dtype)
      TYPE_SF: multiframe_start = (s1_mfp == 5'd0) || (s1_mfp >= 5'd12);
      TYPE_ESF: multiframe_start = (s1_mfp == 5'd0) || (s1_mfp >= 5'd24);
      TYPE_CAS: multiframe_start = (s1_mfp == 5'd0) || (s1_mfp >= 5'd16);
      default: multiframe_start = (s1_mfp == 5'd0) || (s1_mfp == 5'd31);
    endcase
    for (int h = 0; h < 2; h++) begin
      use_table[h] = byp_hit[h] || (byp_armed[h] && multiframe_start);
      if (use_table[h])
        entry[h] = byp_entry[16*h +: 16];
      else if (forward_hit[h])
        entry[h] = forward_entry;
      else
        entry[h] = cm_word[16*h +: 16];
    end
    slot[0] = (s1_ts16 || !s1_half) ? entry[0] : entry[1];
    slot[1] = entry[1];
  end

  assign apply_valid = s1_valid && byp_armed[s1_half] && multiframe_start;
  assign apply_half = s1_half;

  always_comb begin
    nibbles = (s1_mfp != 5'd0) && (s1_mfp < 5'd16);
    reinsert = 1'b0;
    reinsert_bit = 2'd3;
    if ((s1_dtype == TYPE_SF) || (s1_dtype == TYPE_ESF)) begin
      case (s1_mfp)
        5'd5: reinsert = 1'b1;
        5'd11: reinsert = 1'b1;
        5'd17: reinsert = (s1_dtype == TYPE_ESF);
        5'd23: reinsert = (s1_dtype == TYPE_ESF);
        default: reinsert = 1'b0;
      endcase
    end
    case (s1_mfp)
      5'd11: reinsert_bit = 2'd2;
      5'd17: reinsert_bit = 2'd1;
      5'd23: reinsert_bit = 2'd0;
      default: reinsert_bit = 2'd3;
    endcase
    translate = reinsert && !s1_ts16 && (s1_mfp == 5'd5);
  end

  always_comb begin
    need_d = s1_valid && !s1_idle && !s1_ts16 && !slot[0][15];
    need_s[0] = s1_valid && !s1_idle && !slot[0][15] && slot[0][14] && (s1_ts16 ? nibbles : translate);
    need_s[1] = s1_valid && !s1_idle && s1_ts16 && nibbles && !slot[1][15] && slot[1][14];
    need_hold = s1_valid && !s1_idle && !s1_ts16 && reinsert && (s1_mfp != 5'd5);
    for (int h = 0; h < 2; h++) begin
      s_addr[h] = {slot[h][9:5], slot[h][3:0]};
      slot_trib[h] = trib_of(lane_e1[slot[h][11:10]], slot[h][9:0]);
      src_entry[8*h +: 8] = {slot[h][11:10], slot_trib[h]};
    end
    s_shared_word = need_s[0] && (slot[0][11:10] == slot[1][11:10]) && (s_addr[0] == s_addr[1]);
    s_second_port = need_s[0] && need_s[1] && (slot[0][11:10] == slot[1][11:10]) && (s_addr[0] != s_addr[1]);
  end

  // D port 1 of the source lane
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      d_p1_en[k] = need_d && (slot[0][11:10] == 2'(k));
      d_p1_addr[9*k +: 9] = {s1_page, slot[0][9:2]};
    end
  end

  // S port 1: the source at mfp 5, the destination's held bits at mfp 11, 17 and 23, or the
  // two timeslot 16 sources. Both timeslot 16 sources in one S macro but in different words:
  // the second source is read on port 0 through tsi_sig_update.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      s_p1_en[m] = (need_s[0] && (slot[0][11:10] == 2'(m))) || (need_hold && (s1_lane == 2'(m))) || (need_s[1] && (slot[1][11:10] == 2'(m)) && !s_shared_word && !s_second_port);
      if (need_s[0] && (slot[0][11:10] == 2'(m)))
        s_p1_addr[9*m +: 9] = s_addr[0];
      else if (need_hold)
        s_p1_addr[9*m +: 9] = s1_addr;
      else
        s_p1_addr[9*m +: 9] = s_addr[1];
      s2_req[m] = s_second_port && (slot[1][11:10] == 2'(m));
    end
    s2_addr = s_addr[1];
  end

  logic         s2_valid;
  logic [1:0]   s2_lane;
  logic [8:0]   s2_dest_addr;
  logic         s2_dest_half;
  logic         s2_new_multiframe;
  logic         s2_translate;
  logic         s2_held;
  logic         s2_idle;
  logic         s2_ts16;
  logic [4:0]   s2_mfp;
  logic [1:0]   s2_reinsert_bit;
  logic [1:0]   s2_law;
  logic [7:0]   s2_idle_byte;
  logic [1:0]   s2_d_lane;
  logic [1:0]   s2_d_byte;
  logic [1:0]   s2_entry_idle;
  logic [1:0]   s2_entry_sig;
  logic [1:0]   s2_s_macro [2];
  logic         s2_s1_port0;
  logic         s2_s_half [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_lane <= s1_lane;
    s2_dest_addr <= s1_addr;
    s2_dest_half <= s1_half;
    s2_new_multiframe <= multiframe_start;
    s2_translate <= translate;
    s2_held <= need_hold;
    s2_idle <= s1_idle;
    s2_ts16 <= s1_ts16;
    s2_mfp <= s1_mfp;
    s2_reinsert_bit <= reinsert_bit;
    s2_law <= slot[0][13:12];
    s2_idle_byte <= slot[0][7:0];
    s2_d_lane <= slot[0][11:10];
    s2_d_byte <= slot[0][1:0];
    s2_s1_port0 <= s_second_port;
    for (int h = 0; h < 2; h++) begin
      s2_entry_idle[h] <= slot[h][15];
      s2_entry_sig[h] <= slot[h][14];
      s2_s_macro[h] <= slot[h][11:10];
      s2_s_half[h] <= slot[h][4];
    end
    if (need_hold) begin
      s2_s_macro[0] <= s1_lane;
      s2_s_half[0] <= s1_half;
    end
  end

  // stage 3: source types, tables for the source and destination codes
  logic [1:0]   src_type [2];
  logic [1:0]   table_index [2];
  logic         s3_valid;
  logic [1:0]   s3_lane;
  logic [8:0]   s3_dest_addr;
  logic         s3_dest_half;
  logic         s3_new_multiframe;
  logic         s3_translate;
  logic         s3_held;
  logic         s3_idle;
  logic         s3_ts16;
  logic [4:0]   s3_mfp;
  logic [1:0]   s3_reinsert_bit;
  logic [1:0]   s3_law;
  logic [7:0]   s3_idle_byte;
  logic [1:0]   s3_d_lane;
  logic [1:0]   s3_d_byte;
  logic [1:0]   s3_entry_idle;
  logic [1:0]   s3_entry_sig;
  logic [1:0]   s3_s_macro [2];
  logic         s3_s1_port0;
  logic         s3_s_half [2];
  logic [1:0]   s3_src_none;
  logic [63:0]  s3_table [2];
  logic [3:0]   s3_cond;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      src_type[h] = src_trib_type[2*h +: 2];
      table_index[h] = (src_type[h] == TYPE_NONE) ? 2'd0 : src_type[h] - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    s3_lane <= s2_lane;
    s3_dest_addr <= s2_dest_addr;
    s3_dest_half <= s2_dest_half;
    s3_new_multiframe <= s2_new_multiframe;
    s3_translate <= s2_translate;
    s3_held <= s2_held;
    s3_idle <= s2_idle;
    s3_ts16 <= s2_ts16;
    s3_mfp <= s2_mfp;
    s3_reinsert_bit <= s2_reinsert_bit;
    s3_law <= s2_law;
    s3_idle_byte <= s2_idle_byte;
    s3_d_lane <= s2_d_lane;
    s3_d_byte <= s2_d_byte;
    s3_entry_idle <= s2_entry_idle;
    s3_entry_sig <= s2_entry_sig;
    s3_s1_port0 <= s2_s1_port0;
    s3_cond <= lookup_cond;
    for (int h = 0; h < 2; h++) begin
      s3_s_macro[h] <= s2_s_macro[h];
      s3_s_half[h] <= s2_s_half[h];
      s3_src_none[h] <= (src_type[h] == TYPE_NONE);
      s3_table[h] <= lookup_tables[64*table_index[h] +: 64];
    end
  end

  // stage 4: byte select, law conversion, signaling composition
  logic [7:0]   source_byte;
  logic [7:0]   voice_byte;
  logic [31:0]  s_word [2];
  logic [3:0]   held;
  logic [3:0]   abcd [2];
  logic [3:0]   code [2];
  logic [3:0]   nibble [2];
  logic [7:0]   out_byte;

  always_comb begin
    source_byte = d_p1_rdata[32*s3_d_lane + 8*s3_d_byte +: 8];
    case (s3_law)
      LAW_MU_TO_A: voice_byte = mu_to_a(source_byte);
      LAW_A_TO_MU: voice_byte = a_to_mu(source_byte);
      default: voice_byte = source_byte;
    endcase
    if (s3_entry_idle[0])
      voice_byte = s3_idle_byte;
    s_word[0] = s_p1_rdata[32*s3_s_macro[0] +: 32];
    s_word[1] = s3_s1_port0 ? s_p0_rdata[32*s3_s_macro[1] +: 32] : s_p1_rdata[32*s3_s_macro[1] +: 32];
    for (int h = 0; h < 2; h++) begin
      abcd[h] = s_word[h][16*s3_s_half[h] + tsi_pkg::SIG_STATE +: 4];
      code[h] = (s3_entry_idle[h] || s3_src_none[h]) ? s3_cond : s3_table[h][4*abcd[h] +: 4];
      nibble[h] = s3_entry_sig[h] ? code[h] : s3_cond;
    end
    held = s_word[0][16*s3_s_half[0] + tsi_pkg::SIG_HOLD +: 4];
    out_byte = voice_byte;
    if (s3_translate && s3_entry_sig[0])
      out_byte[0] = code[0][3];
    if (s3_held) begin
      if (held[3])
        out_byte[0] = held[s3_reinsert_bit];
      else if (s3_entry_sig[0])
        out_byte[0] = s3_cond[s3_reinsert_bit];
    end
    if (s3_ts16) begin
      if (s3_mfp == 5'd0)
        out_byte = 8'h0B;
      else if (s3_mfp < 5'd16)
        out_byte = {nibble[0], nibble[1]};
      else
        out_byte = 8'hFF;
    end
    if (s3_idle)
      out_byte = 8'hFF;
  end

  // lane pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_data <= '0;
      eg_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        eg_valid[k] <= s3_valid && (s3_lane == 2'(k));
        if (s3_valid && (s3_lane == 2'(k)))
          eg_data[8*k +: 8] <= out_byte;
      end
    end
  end

  // hold update to the engine of the destination's lane
  // The code translated at mfp 5 is held for the destination's later signaling frames, and
  // a strobe at a multiframe start or without alignment clears it.
  logic hold_send;
  logic hold_code;

  assign hold_send = s3_valid && (s3_new_multiframe || s3_translate);
  assign hold_code = s3_translate && s3_entry_sig[0] && !s3_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        hold_valid[k] <= hold_send && (s3_lane == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold_send) begin
      hold_addr <= s3_dest_addr;
      hold_half <= s3_dest_half;
      hold_value <= hold_code ? {1'b1, code[0][2:0]} : 4'b0000;
    end
  end

endmodule
