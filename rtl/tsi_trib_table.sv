module tsi_trib_table (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_wr,
  input  logic          reg_rd,
  input  logic [15:0]   reg_addr,
  input  logic [15:0]   reg_wdata,
  output logic          trib_hit,
  output logic [15:0]   trib_rdata,
  output logic [3:0]    lane_e1,
  output logic [511:0]  trib_type,
  output logic [1279:0] trib_profile
);

  localparam int TRIBS = 42;

  logic [1:0] type_field [4][TRIBS];
  logic [4:0] profile_field [4][TRIBS];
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        for (int t = 0; t < TRIBS; t++) begin
          type_field[k][t] <= '0;
          profile_field[k][t] <= '0;
        end
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        for (int t = 0; t < TRIBS; t++) begin
          if (reg_wr && entry_hit && (lane == 2'(k)) && (trib == 6'(t))) begin
            type_field[k][t] <= reg_wdata[1:0];
            profile_field[k][t] <= reg_wdata[8:4];
          end
        end
      end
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

  // exported tables, entry 64 * lane + tributary
  always_comb begin
    trib_type = '0;
    trib_profile = '0;
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < TRIBS; t++) begin
        trib_type[2*(64*k + t) +: 2] = type_field[k][t];
        trib_profile[5*(64*k + t) +: 5] = profile_field[k][t];
      end
    end
  end

endmodule
