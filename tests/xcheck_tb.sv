// Control outputs after reset

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_HALF_PERIOD = 4.25;
  localparam real REG_HALF_PERIOD = 20.0;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int ENABLED_CYCLES = 200;
  localparam int ACK_TIMEOUT = 40;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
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

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  spike_router dut (.*);

  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;
  always #(REG_HALF_PERIOD) clk_reg = ~clk_reg;

  // Group the control outputs
  localparam int CONTROL_COUNT = 17;
  logic [CONTROL_COUNT-1:0] control;
  assign control = {reg_ack,
                    link_w_out_valid, link_e_out_valid, link_s_out_valid, link_n_out_valid,
                    core3_out_valid, core2_out_valid, core1_out_valid, core0_out_valid,
                    link_w_in_ready, link_e_in_ready, link_s_in_ready, link_n_in_ready,
                    core3_in_ready, core2_in_ready, core1_in_ready, core0_in_ready};

  string control_names[CONTROL_COUNT] = '{
      "core0_in_ready", "core1_in_ready", "core2_in_ready", "core3_in_ready",
      "link_n_in_ready", "link_s_in_ready", "link_e_in_ready", "link_w_in_ready",
      "core0_out_valid", "core1_out_valid", "core2_out_valid", "core3_out_valid",
      "link_n_out_valid", "link_s_out_valid", "link_e_out_valid", "link_w_out_valid",
      "reg_ack"};

  // Sample each output at the falling edge of its own clock
  bit watching = 1'b0;
  int unknown_count[CONTROL_COUNT];
  realtime first_unknown[CONTROL_COUNT];
  int core_samples = 0;
  int reg_samples = 0;

  task automatic note_unknown(int index);
    if (unknown_count[index] == 0) begin
      first_unknown[index] = $realtime;
      $display("xcheck: %s is %b at %0.2f ns", control_names[index], control[index], $realtime);
    end
    unknown_count[index]++;
  endtask

  always @(negedge clk_core) begin
    if (watching) begin
      core_samples++;
      for (int i = 0; i < CONTROL_COUNT - 1; i++) begin
        if ($isunknown(control[i])) note_unknown(i);
      end
    end
  end

  always @(negedge clk_reg) begin
    if (watching) begin
      reg_samples++;
      if ($isunknown(reg_ack)) note_unknown(CONTROL_COUNT - 1);
    end
  end

  // Register access on clk_reg
  task automatic register_access(input bit write, input logic [15:0] address,
                                 input logic [31:0] data, output bit acknowledged,
                                 output logic [31:0] read_data);
    int waited;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    acknowledged = reg_ack === 1'b1;
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    acknowledged = acknowledged && reg_ack === 1'b0;
  endtask

  // Results
  int passed = 0;
  int failed = 0;

  task automatic report(string name, bit ok, string detail);
    if (ok) passed++;
    else failed++;
    $display("xcheck: %s %s, %s", ok ? "PASS" : "FAIL", name, detail);
  endtask

  initial begin
    bit acknowledged;
    logic [31:0] read_data;

    $display("xcheck: both resets low, all inputs defined, scan_en = test_mode = 0");
    fork
      repeat (RESET_CYCLES) @(posedge clk_core);
      repeat (RESET_CYCLES) @(posedge clk_reg);
    join

    // Release both resets away from their edges
    fork
      @(negedge clk_core) rst_core_n = 1'b1;
      @(negedge clk_reg) rst_reg_n = 1'b1;
    join
    watching = 1'b1;
    $display("xcheck: resets released at %0.2f ns", $realtime);

    // Watch the idle block
    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("xcheck: %0d idle cycles of clk_core watched", IDLE_CYCLES);

    // Set CONTROL.enable and read it back
    register_access(1'b1, 16'h4000, 32'h1, acknowledged, read_data);
    report("enable write", acknowledged, acknowledged ? "acknowledged" : "no acknowledge");
    register_access(1'b0, 16'h4000, 32'h0, acknowledged, read_data);
    report("enable read", acknowledged && read_data === 32'h1,
           $sformatf("CONTROL reads %h", read_data));

    // Watch the enabled block
    repeat (ENABLED_CYCLES) @(posedge clk_core);
    $display("xcheck: %0d enabled cycles of clk_core watched, control outputs %b", ENABLED_CYCLES, control);
    watching = 1'b0;

    // Report every control output
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      report(control_names[i], unknown_count[i] == 0,
             unknown_count[i] == 0
                 ? $sformatf("known in %0d samples", i < CONTROL_COUNT - 1 ? core_samples : reg_samples)
                 : $sformatf("unknown in %0d samples from %0.2f ns", unknown_count[i], first_unknown[i]));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "xcheck: control outputs unknown after reset");
    $finish;
  end

endmodule
