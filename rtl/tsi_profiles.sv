module tsi_profiles #(
  parameter int PROFILES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reg_wr,
  input  logic [15:0]  reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         prof_hit,
  input  logic         prof_rd_req,
  output logic         prof_rd_ack,
  output logic [15:0]  prof_rdata,
  input  logic         lookup_free,
  input  logic [4:0]   lookup_profile,
  input  logic [1:0]   lookup_type,
  output logic [191:0] lookup_tables,
  output logic [3:0]   lookup_cond
);

  localparam int TABLE_WORDS = 36;
  localparam int COND_WORD = 36;

  logic [15:0] table_word [PROFILES][TABLE_WORDS];
  logic [11:0] cond_word [PROFILES];
  logic [PROFILES-1:0] profile_write;
  logic [COND_WORD:0] word_write;

  // register decode
  assign prof_hit = (reg_addr[15:12] == 4'h1) && (reg_addr[11:6] < 6'(PROFILES)) && (reg_addr[5:0] <= 6'(COND_WORD));

  always_comb begin
    for (int p = 0; p < PROFILES; p++) begin
      profile_write[p] = reg_wr && prof_hit && (reg_addr[11:6] == 6'(p));
    end
    for (int w = 0; w <= COND_WORD; w++) begin
      word_write[w] = (reg_addr[5:0] == 6'(w));
    end
  end

  // One clock gate per register word, so every profile flip-flop takes the write data
  // directly and needs neither reset nor a hold multiplexer.
  for (genvar p = 0; p < PROFILES; p++) begin : g_profile
    for (genvar w = 0; w < TABLE_WORDS; w++) begin : g_word
      logic        word_clk;
      logic [15:0] word_q;

      tsi_clock_gate u_gate (
        .clk(clk),
        .enable(profile_write[p] && word_write[w]),
        .test_enable(scan_en),
        .gclk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= reg_wdata;
      end

      assign table_word[p][w] = word_q;
    end

    logic        cond_clk;
    logic [11:0] cond_q;

    tsi_clock_gate u_cond_gate (
      .clk(clk),
      .enable(profile_write[p] && word_write[COND_WORD]),
      .test_enable(scan_en),
      .gclk(cond_clk)
    );

    always_ff @(posedge cond_clk) begin
      cond_q <= reg_wdata[11:0];
    end

    assign cond_word[p] = cond_q;
  end

  // A register read borrows the egress lookup in a cycle whose request uses no profile
  // data, and holds its request until then. The read and the lookup's profile and
  // destination code are registered from the issue cycle, so the select over the profile
  // words starts at flip-flops. The lookup then registers the three tables of the read
  // word's destination code, and the word is picked from those registers in the next cycle.
  localparam int INDEX_BITS = $clog2(PROFILES);

  logic                  read_take;
  logic                  read_lookup;
  logic                  read_select;
  logic [INDEX_BITS-1:0] read_profile;
  logic [INDEX_BITS-1:0] issue_profile;
  logic [INDEX_BITS-1:0] selected_profile;
  logic [3:0]            read_table;
  logic [1:0]            read_source;
  logic [1:0]            read_dest;
  logic [1:0]            lookup_dest;
  logic [1:0]            dest_code;
  logic [15:0]           profile_words [TABLE_WORDS];
  logic [11:0]           profile_cond;
  logic [191:0]          tables_next;
  logic [11:0]           held_cond;
  logic [1:0]            held_dest;
  logic [15:0]           read_value;

  assign read_take = prof_rd_req && lookup_free && !read_lookup && !read_select && !prof_rd_ack;

  // source and destination codes of the read word
  assign read_table = reg_addr[5:2];

  always_comb begin
    case (read_table)
      4'd0, 4'd1, 4'd2: read_source = 2'd0;
      4'd3, 4'd4, 4'd5: read_source = 2'd1;
      default: read_source = 2'd2;
    endcase
    case (read_table)
      4'd1, 4'd4, 4'd7: read_dest = 2'd1;
      4'd2, 4'd5, 4'd8: read_dest = 2'd2;
      default: read_dest = 2'd0;
    endcase
  end

  // a profile number beyond the built profiles acts as profile 0
  assign read_profile = reg_addr[6 +: INDEX_BITS];
  assign issue_profile = (lookup_profile < 5'(PROFILES)) ? lookup_profile[INDEX_BITS-1:0] : '0;
  assign lookup_dest = (lookup_type == 2'd0) ? 2'd0 : lookup_type - 2'd1;

  // lookup select
  always_ff @(posedge clk) begin
    selected_profile <= read_take ? read_profile : issue_profile;
    dest_code <= read_take ? read_dest : lookup_dest;
  end

  // egress lookup: the three source tables and the conditioning codes of one profile
  always_comb begin
    for (int w = 0; w < TABLE_WORDS; w++) begin
      profile_words[w] = '0;
    end
    profile_cond = '0;
    for (int p = 0; p < PROFILES; p++) begin
      if (selected_profile == INDEX_BITS'(p)) begin
        for (int w = 0; w < TABLE_WORDS; w++) begin
          profile_words[w] = table_word[p][w];
        end
        profile_cond = cond_word[p];
      end
    end
    for (int s = 0; s < 3; s++) begin
      for (int q = 0; q < 4; q++) begin
        case (dest_code)
          2'd1: tables_next[64*s + 16*q +: 16] = profile_words[4*(3*s + 1) + q];
          2'd2: tables_next[64*s + 16*q +: 16] = profile_words[4*(3*s + 2) + q];
          default: tables_next[64*s + 16*q +: 16] = profile_words[4*(3*s) + q];
        endcase
      end
    end
  end

  // All 12 conditioning bits are registered, so that a read of COND finds them. The
  // egress takes the 4 bits of its destination code after the register.
  always_ff @(posedge clk) begin
    lookup_tables <= tables_next;
    held_cond <= profile_cond;
    held_dest <= dest_code;
  end

  always_comb begin
    case (held_dest)
      2'd1: lookup_cond = held_cond[7:4];
      2'd2: lookup_cond = held_cond[11:8];
      default: lookup_cond = held_cond[3:0];
    endcase
  end

  // register read word, from the lookup registers
  always_comb begin
    read_value = lookup_tables[64*read_source + 16*reg_addr[1:0] +: 16];
    if (reg_addr[5:0] == 6'(COND_WORD))
      read_value = {4'h0, held_cond};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_lookup <= 1'b0;
      read_select <= 1'b0;
      prof_rd_ack <= 1'b0;
      prof_rdata <= '0;
    end else begin
      read_lookup <= read_take;
      read_select <= read_lookup;
      prof_rd_ack <= read_select;
      if (read_select)
        prof_rdata <= read_value;
    end
  end

endmodule
