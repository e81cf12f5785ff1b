module tsi_trib_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_wr,
  input  logic        reg_rd,
  input  logic [15:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        trib_hit,
  output logic [15:0] trib_rdata,
  output logic [3:0]  lane_e1,
  output logic [3:0]  copy_wr,
  output logic [5:0]  copy_trib,
  output logic [1:0]  copy_type,
  input  logic [1:0]  dest_lane,
  input  logic [5:0]  dest_trib,
  output logic [1:0]  dest_type,
  output logic [1:0]  lookup_type,
  output logic [4:0]  lookup_profile,
  input  logic [15:0] src_entry,
  output logic [3:0]  src_type
);

  import tsi_pkg::*;

  localparam int TRIBS = 42;

  // signaling type as honoured by the lane mode
  function automatic logic [1:0] honoured(input logic e1, input logic [1:0] code);
    if (e1)
      honoured = (code == TYPE_CAS) ? TYPE_CAS : TYPE_NONE;
    else
      honoured = (code == TYPE_CAS) ? TYPE_NONE : code;
  endfunction

  logic [1:0] type_field [4][64];
  logic [4:0] profile_field [4][64];
  logic       mode_hit;
  logic       entry_hit;
  logic [1:0] lane;
  logic [5:0] trib;

  // register decode
  assign lane = reg_addr[7:6];
  assign trib = reg_addr[5:0];
  assign mode_hit = (reg_addr[15:2] == 14'h0004);
  assign entry_hit = (reg_addr[15:8] == 8'h01) && (trib < 6'(TRIBS));
  assign trib_hit = mode_hit || entry_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_e1 <= '0;
    end else if (reg_wr && mode_hit) begin
      lane_e1[reg_addr[1:0]] <= reg_wdata[0];
    end
  end

  // entry write, also taken by the type copies in the ingress lanes and the arbiter
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      copy_wr[k] = reg_wr && entry_hit && (lane == 2'(k));
    end
  end

  assign copy_trib = trib;
  assign copy_type = reg_wdata[1:0];

  // One clock gate per entry, so its flip-flops take the write data without a hold
  // multiplexer. The reset stays because every entry reads 0 after rst_n.
  for (genvar k = 0; k < 4; k++) begin : g_lane
    for (genvar t = 0; t < TRIBS; t++) begin : g_trib
      logic       entry_clk;
      logic [6:0] entry_q;

      tsi_clock_gate u_gate (
        .clk(clk),
        .enable(copy_wr[k] && (trib == 6'(t))),
        .test_enable(scan_en),
        .gclk(entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n)
          entry_q <= '0;
        else
          entry_q <= {reg_wdata[8:4], reg_wdata[1:0]};
      end

      assign type_field[k][t] = entry_q[1:0];
      assign profile_field[k][t] = entry_q[6:2];
    end

    // tributaries 42 to 63 read as type none and profile 0
    for (genvar t = TRIBS; t < 64; t++) begin : g_none
      assign type_field[k][t] = '0;
      assign profile_field[k][t] = '0;
    end
  end

  // register read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      trib_rdata <= '0;
    else if (reg_rd && mode_hit)
      trib_rdata <= {15'd0, lane_e1[reg_addr[1:0]]};
    else if (reg_rd && entry_hit)
      trib_rdata <= {7'd0, profile_field[lane][trib], 2'd0, type_field[lane][trib]};
  end

  // Destination port. The type is registered here for the egress pipeline, and tsi_profiles
  // registers the type and profile behind its own select between egress and register read.
  assign lookup_type = honoured(lane_e1[dest_lane], type_field[dest_lane][dest_trib]);
  assign lookup_profile = profile_field[dest_lane][dest_trib];

  always_ff @(posedge clk) begin
    dest_type <= lookup_type;
  end

  // source ports, index registered
  logic [1:0] src_lane [2];
  logic [5:0] src_trib [2];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      src_lane[h] <= src_entry[8*h + 6 +: 2];
      src_trib[h] <= src_entry[8*h +: 6];
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      src_type[2*h +: 2] = honoured(lane_e1[src_lane[h]], type_field[src_lane[h]][src_trib[h]]);
    end
  end

endmodule
