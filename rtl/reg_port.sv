// Register port front end

module reg_port (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_enable,

    // port
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // core domain
    output logic        request_level,
    output logic        held_write,
    output logic [15:0] held_address,
    output logic [31:0] held_write_data,
    input  logic        acknowledge_level,
    input  logic [31:0] core_read_data
);

  logic acknowledge_seen;
  logic start;
  logic capture;
  logic hold_clock;
  logic read_clock;

  sync_2ff u_acknowledge_sync (
      .clk      (clk),
      .reset_n  (reset_n),
      .async_in (acknowledge_level),
      .sync_out (acknowledge_seen)
  );

  // Start only from idle with the returned acknowledge low
  assign start   = reg_req && !request_level && !reg_ack && !acknowledge_seen;
  assign capture = request_level && acknowledge_seen && !reg_ack;

  // Hold the request for the core domain
  clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (start),
      .test_enable (test_enable),
      .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    held_write      <= reg_write;
    held_address    <= reg_addr;
    held_write_data <= reg_wdata;
  end

  // Take the read data as the acknowledge arrives. The core side holds it
  // stable from before its acknowledge rises until its next access.
  clock_gate u_read_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (test_enable),
      .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    reg_rdata <= core_read_data;
  end

  // Run the four phases. The request level falls as the acknowledge is taken,
  // so a core reset after that point finds no request to perform again.
  // reg_ack falls once reg_req, the request level and the returned
  // acknowledge are all low.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
    end else begin
      if (start) begin
        request_level <= 1'b1;
      end else if (capture) begin
        request_level <= 1'b0;
      end
      if (capture) begin
        reg_ack <= 1'b1;
      end else if (!reg_req && !request_level && !acknowledge_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

endmodule
