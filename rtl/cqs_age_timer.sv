module cqs_age_timer (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       tick_1us,
  output logic [9:0] tick_count,
  output logic       scrub_valid
);

  logic tick_seen;

  // scrub_valid comes with the new count, whose low byte is the row to scrub
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tick_seen <= 1'b0;
      scrub_valid <= 1'b0;
      tick_count <= '0;
    end else begin
      tick_seen <= tick_1us;
      scrub_valid <= tick_seen;
      if (tick_seen)
        tick_count <= tick_count + 1'b1;
    end
  end

endmodule
