// Input arbiter

module input_arbiter (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             test_enable,
    input  logic [7:0]       head_valid,
    input  logic [7:0][39:0] head_data,
    output logic [7:0]       pop,
    input  logic             lookup_room,
    input  logic             table_stall,
    input  logic [1:0]       age,
    output logic             select_valid,
    output logic [9:0]       select_key,
    output logic             packet_valid,
    output logic [39:0]      packet,
    output logic [2:0]       packet_port,
    output logic             admitted_event,
    output logic             age_drop_event
);

  logic [2:0]  last_port;
  logic        found;
  logic [2:0]  chosen;
  logic [39:0] chosen_data;
  logic        take;
  logic [1:0]  age_behind;
  logic        too_old;
  logic [39:0] stamped;
  logic        packet_clock;

  // Search from the port after the last grant
  always_comb begin
    found  = 1'b0;
    chosen = last_port;
    for (int step = 1; step <= 8; step++) begin
      if (!found && head_valid[3'(32'(last_port) + step)]) begin
        found  = 1'b1;
        chosen = 3'(32'(last_port) + step);
      end
    end
  end

  // Grant while the back end has room and no table access holds the bank
  assign take        = found && lookup_room && !table_stall;
  assign pop         = take ? 8'(1) << chosen : 8'd0;
  assign chosen_data = head_data[chosen];

  // Drop link packets two or more ages behind
  assign age_behind = age - chosen_data[33:32];
  assign too_old    = chosen[2] && age_behind >= 2'd2;

  // Stamp core packets with the current age
  assign stamped = chosen[2] ? chosen_data : {chosen_data[39:34], age, chosen_data[31:0]};

  assign select_valid = take && !too_old;
  assign select_key   = chosen_data[9:0];

  // Register the admitted packet
  clock_gate u_packet_gate (
      .clk         (clk),
      .enable      (select_valid),
      .test_enable (test_enable),
      .gated_clk   (packet_clock)
  );

  always_ff @(posedge packet_clock) begin
    packet      <= stamped;
    packet_port <= chosen;
  end

  // Update the grant pointer and events
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      last_port      <= 3'd7;
      packet_valid   <= 1'b0;
      admitted_event <= 1'b0;
      age_drop_event <= 1'b0;
    end else begin
      if (take) begin
        last_port <= chosen;
      end
      packet_valid   <= select_valid;
      admitted_event <= select_valid;
      age_drop_event <= take && too_old;
    end
  end

endmodule
