// Scan shift through every chain

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 20.0;
  localparam int PREAMBLE = 16;
  localparam int MARKER = 8;
  localparam int MARKER_SPACING = 12;
  localparam int TAIL = 16;
  localparam int MAX_CYCLES = 20000;

  // Start both clocks high so that the first sample precedes the first shift
  logic        clk_core = 1'b1;
  logic        clk_reg;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        age_tick = 1'b0;

  logic        core0_in_valid = 1'b0;
  logic [39:0] core0_in_data = '0;
  logic        core0_in_ready;
  logic        core1_in_valid = 1'b0;
  logic [39:0] core1_in_data = '0;
  logic        core1_in_ready;
  logic        core2_in_valid = 1'b0;
  logic [39:0] core2_in_data = '0;
  logic        core2_in_ready;
  logic        core3_in_valid = 1'b0;
  logic [39:0] core3_in_data = '0;
  logic        core3_in_ready;

  logic        core0_out_valid;
  logic [39:0] core0_out_data;
  logic        core0_out_ready = 1'b1;
  logic        core1_out_valid;
  logic [39:0] core1_out_data;
  logic        core1_out_ready = 1'b1;
  logic        core2_out_valid;
  logic [39:0] core2_out_data;
  logic        core2_out_ready = 1'b1;
  logic        core3_out_valid;
  logic [39:0] core3_out_data;
  logic        core3_out_ready = 1'b1;

  logic        link_n_in_valid = 1'b0;
  logic [39:0] link_n_in_data = '0;
  logic        link_n_in_ready;
  logic        link_s_in_valid = 1'b0;
  logic [39:0] link_s_in_data = '0;
  logic        link_s_in_ready;
  logic        link_e_in_valid = 1'b0;
  logic [39:0] link_e_in_data = '0;
  logic        link_e_in_ready;
  logic        link_w_in_valid = 1'b0;
  logic [39:0] link_w_in_data = '0;
  logic        link_w_in_ready;

  logic        link_n_out_valid;
  logic [39:0] link_n_out_data;
  logic        link_n_out_ready = 1'b1;
  logic        link_s_out_valid;
  logic [39:0] link_s_out_data;
  logic        link_s_out_ready = 1'b1;
  logic        link_e_out_valid;
  logic [39:0] link_e_out_data;
  logic        link_e_out_ready = 1'b1;
  logic        link_w_out_valid;
  logic [39:0] link_w_out_data;
  logic        link_w_out_ready = 1'b1;

  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  spike_router dut (.*);

  // Run both clocks in phase at 40 ns
  always #(HALF_PERIOD) clk_core = ~clk_core;
  assign clk_reg = clk_core;

  // Build the stream of one chain
  // Every chain gets 0011 repeated with eight ones as a marker. The marker
  // starts later on each chain, so two crossed chains can't pass.
  function automatic bit stream_bit(int chain, int cycle);
    int marker_start = PREAMBLE + MARKER_SPACING * chain;
    if (cycle >= marker_start && cycle < marker_start + MARKER) return 1'b1;
    return cycle % 4 >= 2;
  endfunction

  // Compare what left a chain with what entered it, at one lag
  logic observed[CHAINS][MAX_CYCLES];

  function automatic bit lag_fits(int chain, int lag, int cycles);
    for (int t = lag; t < cycles; t++) begin
      if (observed[chain][t] !== stream_bit(chain, t - lag)) return 1'b0;
    end
    return 1'b1;
  endfunction

  int passed = 0;
  int failed = 0;

  task automatic report(string name, bit ok, string detail);
    if (ok) passed++;
    else failed++;
    $display("scan: %s %s, %s", ok ? "PASS" : "FAIL", name, detail);
  endtask

  initial begin
    automatic int expected[CHAINS];
    automatic bit listed[CHAINS];
    automatic int longest = 0;
    automatic int total = 0;
    automatic int scan_flops = -1;
    automatic int cycles;

    // Read the expected lengths
    for (int k = 0; k < CHAINS; k++) begin
      listed[k] = $value$plusargs($sformatf("length%0d=%%d", k), expected[k]);
      if (listed[k]) begin
        total += expected[k];
        if (expected[k] > longest) longest = expected[k];
      end
    end
    void'($value$plusargs("scan_flops=%d", scan_flops));
    cycles = PREAMBLE + MARKER_SPACING * (CHAINS - 1) + MARKER + longest + TAIL;
    if (cycles > MAX_CYCLES) begin
      $display("scan: FAIL a chain of %0d flops is longer than this testbench takes", longest);
      $display("0 passed, 1 failed");
      $fatal(1, "scan: chains too long");
    end

    $display("scan: scan_en = test_mode = 1, resets released, %0d shifts at 40 ns", cycles);

    // Shift, sampling each output before the next input bit
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk_core);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][t] = scan_out[k];
        scan_in[k] = stream_bit(k, t);
      end
      if (t % 500 == 499) $display("scan: %0d of %0d shifts", t + 1, cycles);
    end

    // Find where the marker left each chain
    for (int k = 0; k < CHAINS; k++) begin
      automatic int marker_start = PREAMBLE + MARKER_SPACING * k;
      automatic int found = -1;
      automatic int matching = 0;
      for (int lag = 0; lag + marker_start + MARKER <= cycles; lag++) begin
        if (lag_fits(k, lag, cycles)) begin
          if (found < 0) found = lag;
          matching++;
        end
      end
      if (!listed[k]) begin
        report($sformatf("chain %0d", k), 1'b0,
               $sformatf("no expected length given, pattern arrived after %0d shifts", found));
      end else if (found < 0) begin
        report($sformatf("chain %0d", k), 1'b0,
               $sformatf("%0d flops expected, pattern never arrived intact at scan_out[%0d]", expected[k], k));
      end else begin
        report($sformatf("chain %0d", k), found == expected[k] && matching == 1,
               $sformatf("%0d flops expected, pattern arrived after %0d shifts", expected[k], found));
      end
    end

    // Every scan flop must sit on a chain
    report("scan flops", scan_flops == total,
           scan_flops < 0 ? "no count of scan flops given"
                          : $sformatf("%0d in the netlist, %0d on chains", scan_flops, total));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "scan: shift check failed");
    $finish;
  end

endmodule
