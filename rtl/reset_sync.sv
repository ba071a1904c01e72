// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic reset_pin_n,
    input  logic test_mode,
    output logic hold_n,
    output logic reset_n
);

  logic [2:0] stage;

  // Assertion is synchronized as well as release, so that no register that
  // drives an SRAM input changes between clock edges. hold_n falls one cycle
  // ahead of reset_n and blocks SRAM enables before the logic clears.
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], reset_pin_n};
  end

  // Take the reset straight from the pin in test mode
  assign hold_n  = test_mode ? reset_pin_n : stage[1];
  assign reset_n = test_mode ? reset_pin_n : stage[2];

endmodule
