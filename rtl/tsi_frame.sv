module tsi_frame (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fr_frame,
  input  logic       fr_mframe,
  output logic       frame_start,
  output logic       boundary,
  output logic       page,
  output logic       init_busy,
  output logic [8:0] init_addr,
  output logic       idle_out
);

  logic mframe_q;
  logic idle_q;
  logic first_frame_seen;

  // marker pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      mframe_q <= 1'b0;
    end else begin
      frame_start <= fr_frame;
      mframe_q <= fr_mframe;
    end
  end

  assign boundary = frame_start & mframe_q;

  // write page
  // The page toggles from the pin at the marker's own edge, so that bytes
  // registered at that edge already see the new page in the frame_start cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page <= 1'b0;
    end else if (fr_frame) begin
      page <= ~page;
    end
  end

  // init sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_addr <= 9'd0;
    end else if (init_busy) begin
      init_addr <= init_addr + 9'd1;
      if (init_addr == 9'd511) begin
        init_busy <= 1'b0;
      end
    end
  end

  // idle output until the second marker after the sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_q <= 1'b1;
      first_frame_seen <= 1'b0;
    end else if (frame_start && !init_busy) begin
      first_frame_seen <= 1'b1;
      if (first_frame_seen) begin
        idle_q <= 1'b0;
      end
    end
  end

  assign idle_out = idle_q & ~(frame_start & ~init_busy & first_frame_seen);

endmodule
