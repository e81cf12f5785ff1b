module tsi_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic release_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      release_q <= 1'b0;
    end else begin
      meta <= 1'b1;
      release_q <= meta;
    end
  end

  // scan drives the reset straight from the pin so that it is controllable
  assign rst_n_out = scan_mode ? rst_n_in : release_q;

endmodule
