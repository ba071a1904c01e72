// Age counter

module age_counter (
    input  logic       clk,
    input  logic       reset_n,
    input  logic       age_tick,
    input  logic       write,
    input  logic [1:0] write_data,
    output logic [1:0] age
);

  logic       tick_level;
  logic       reference_level;
  logic [1:0] settle;
  logic       settled;

  sync_2ff u_tick_sync (
      .clk      (clk),
      .reset_n  (reset_n),
      .async_in (age_tick),
      .sync_out (tick_level)
  );

  // The synchronizer reads 0 for two cycles after reset. Counting starts on
  // the third, once the reference holds a real sample, so a high age_tick at
  // release is not taken as an edge.
  assign settled = settle == 2'd3;

  // Advance on each level change, a write wins
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reference_level <= 1'b0;
      settle          <= 2'd0;
      age             <= 2'd0;
    end else begin
      reference_level <= tick_level;
      if (!settled) begin
        settle <= settle + 2'd1;
      end
      if (write) begin
        age <= write_data;
      end else if (settled && tick_level != reference_level) begin
        age <= age + 2'd1;
      end
    end
  end

endmodule
