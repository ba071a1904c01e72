// Sparse list banks and arbiter

module sparse_arbiter (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             sram_hold_n,
    input  logic             test_enable,

    // walker reads
    input  logic [1:0]       walker_request,
    input  logic [1:0][9:0]  walker_word,
    output logic [1:0]       walker_grant,
    output logic [1:0]       walker_data_valid,
    output logic [1:0][31:0] walker_data,

    // table access
    input  logic             sparse_access_valid,
    input  logic             sparse_access_write,
    input  logic [9:0]       sparse_access_word,
    input  logic [31:0]      sparse_access_write_data,
    output logic             sparse_access_done,
    output logic [31:0]      sparse_access_read_data
);

  logic [1:0][1:0]  bank_grant;
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][8:0]  bank_address;
  logic [1:0][31:0] bank_data;
  logic [1:0][31:0] capture;
  logic [1:0]       bank_read;
  logic [1:0][1:0]  read_owner;
  logic [1:0][1:0]  capture_owner;
  logic [1:0]       priority_walker;
  logic             access_active;
  logic             access_bank;
  logic             access_done_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        access_hit;
    logic [1:0]  want;
    logic        capture_clk;
    logic [31:0] captured;

    // Register access first, then the walkers in turn
    assign access_hit = sparse_access_valid & (sparse_access_word[0] == 1'(b));
    assign want[0]    = walker_request[0] & (walker_word[0][0] == 1'(b));
    assign want[1]    = walker_request[1] & (walker_word[1][0] == 1'(b));

    assign bank_grant[b][0] = ~access_hit & want[0] & (~want[1] | ~priority_walker[b]);
    assign bank_grant[b][1] = ~access_hit & want[1] & (~want[0] | priority_walker[b]);

    // Drive the bank in the cycle of the request
    // The enable and write come from logic, to read a new population's first
    // word in the cycle it is dealt. They are forced low while the SRAM hold
    // is asserted, one cycle before the reset reaches the logic behind them.
    assign bank_enable[b]  = sram_hold_n & (access_hit | (|want));
    assign bank_write[b]   = sram_hold_n & access_hit & sparse_access_write;
    assign bank_address[b] = access_hit ? sparse_access_word[9:1] : bank_grant[b][1] ? walker_word[1][9:1] : walker_word[0][9:1];

    sram_512x32 u_bank (
        .clk        (clk),
        .enable     (bank_enable[b]),
        .write      (bank_write[b]),
        .address    (bank_address[b]),
        .write_data (sparse_access_write_data),
        .read_data  (bank_data[b])
    );

    // Capture read data at the pins
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (bank_read[b]),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= bank_data[b];
    end

    assign capture[b] = captured;
  end

  // Deliver captured words to their walkers
  for (genvar w = 0; w < 2; w++) begin : g_walker
    assign walker_grant[w]      = bank_grant[0][w] | bank_grant[1][w];
    assign walker_data_valid[w] = capture_owner[0][w] | capture_owner[1][w];
    assign walker_data[w]       = capture_owner[1][w] ? capture[1] : capture[0];
  end

  assign sparse_access_read_data = capture[access_done_bank];

  // Control state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      priority_walker    <= '0;
      bank_read          <= '0;
      read_owner         <= '0;
      capture_owner      <= '0;
      access_active      <= 1'b0;
      access_bank        <= 1'b0;
      access_done_bank   <= 1'b0;
      sparse_access_done <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_grant[b] != '0) begin
          priority_walker[b] <= bank_grant[b][0];
        end
        bank_read[b] <= bank_enable[b] & ~bank_write[b];
      end
      read_owner         <= bank_grant;
      capture_owner      <= read_owner;
      access_active      <= sparse_access_valid & sram_hold_n;
      access_bank        <= sparse_access_word[0];
      sparse_access_done <= access_active;
      access_done_bank   <= access_bank;
    end
  end

endmodule
