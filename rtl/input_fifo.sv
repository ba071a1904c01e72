// Input FIFO

module input_fifo (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_enable,
    input  logic        routing_enable,
    input  logic        in_valid,
    input  logic [39:0] in_data,
    output logic        in_ready,
    output logic        head_valid,
    output logic [39:0] head_data,
    input  logic        pop
);

  // Three stored entries feed a head register, four entries in all. A packet
  // reaches the head one edge after its transfer, and the head register drives
  // the long wires to the arbiter straight from flops.
  logic [39:0] entry [3];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  stored;
  logic        push;
  logic        head_load;
  logic        head_clock;
  logic [2:0]  next_total;

  function automatic logic [1:0] next_pointer(input logic [1:0] pointer);
    return (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
  endfunction

  // Accept a packet
  assign push = in_valid && in_ready;

  // Write the addressed entry
  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic        entry_clock;
    logic [39:0] data;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_pointer == 2'(i)),
        .test_enable (test_enable),
        .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= in_data;
    end

    assign entry[i] = data;
  end

  // Refill the head
  assign head_load = stored != 2'd0 && (!head_valid || pop);

  clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (test_enable),
      .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    case (read_pointer)
      2'd0:    head_data <= entry[0];
      2'd1:    head_data <= entry[1];
      default: head_data <= entry[2];
    endcase
  end

  // Count what stays after this edge
  assign next_total = 3'(stored) + 3'(head_valid) + 3'(push) - 3'(pop);

  // Track pointers and occupancy
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      stored        <= 2'd0;
      head_valid    <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (head_load) begin
        read_pointer <= next_pointer(read_pointer);
      end
      stored     <= stored + 2'(push) - 2'(head_load);
      head_valid <= head_load || (head_valid && !pop);
      in_ready   <= routing_enable && next_total != 3'd4;
    end
  end

endmodule
