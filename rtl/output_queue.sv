// Output queue

module output_queue #(
    parameter int OUT_DEPTH = 8
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_enable,

    // entries from the transport register
    input  logic        write_valid,
    input  logic [39:0] write_data,

    // output port
    output logic        out_valid,
    output logic [39:0] out_data,
    input  logic        out_ready,

    // credit return and full flag
    output logic        pop,
    output logic        full
);

  localparam int COUNT_WIDTH = $clog2(OUT_DEPTH + 1);
  localparam logic [COUNT_WIDTH-1:0] DEPTH_COUNT = COUNT_WIDTH'(OUT_DEPTH);

  logic [OUT_DEPTH-1:0]   write_slot;
  logic [OUT_DEPTH-1:0]   read_slot;
  logic [COUNT_WIDTH-1:0] occupancy;
  logic [COUNT_WIDTH-1:0] occupancy_next;
  logic [OUT_DEPTH-1:0][39:0] entry;
  logic                   transfer;

  assign transfer = out_valid & out_ready;

  // Entry registers
  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [39:0] value;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (write_valid & write_slot[i]),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[i] = value;
  end

  // Select the head entry
  always_comb begin
    out_data = '0;
    for (int i = 0; i < OUT_DEPTH; i++) begin
      out_data = out_data | (entry[i] & {40{read_slot[i]}});
    end
  end

  // Occupancy
  always_comb begin
    occupancy_next = occupancy;
    if (write_valid && !transfer) begin
      occupancy_next = occupancy + 1'b1;
    end else if (!write_valid && transfer) begin
      occupancy_next = occupancy - 1'b1;
    end
  end

  // Pointers and flags
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_slot <= OUT_DEPTH'(1);
      read_slot  <= OUT_DEPTH'(1);
      occupancy  <= '0;
      out_valid  <= 1'b0;
      pop        <= 1'b0;
      full       <= 1'b0;
    end else begin
      if (write_valid) begin
        write_slot <= {write_slot[OUT_DEPTH-2:0], write_slot[OUT_DEPTH-1]};
      end
      if (transfer) begin
        read_slot <= {read_slot[OUT_DEPTH-2:0], read_slot[OUT_DEPTH-1]};
      end
      occupancy <= occupancy_next;
      out_valid <= occupancy_next != '0;
      pop       <= transfer;
      full      <= occupancy == DEPTH_COUNT;
    end
  end

endmodule
