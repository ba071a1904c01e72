// Axon table lookup

module axon_lookup (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        sram_hold_n,
    input  logic        test_enable,
    input  logic [9:0]  key_prefix,

    // arbiter
    input  logic        select_valid,
    input  logic [9:0]  select_key,
    input  logic        packet_valid,
    input  logic [39:0] packet,
    input  logic [2:0]  packet_port,

    // register access
    input  logic        access_valid,
    input  logic        access_write,
    input  logic [9:0]  access_index,
    input  logic [31:0] access_write_data,
    output logic        access_done,
    output logic [31:0] access_read_data,

    // population fetch and default route
    output logic        lookup_valid,
    output logic [39:0] lookup_packet,
    output logic [10:0] lookup_pointer,
    output logic [7:0]  lookup_count,
    output logic        default_valid,
    output logic [39:0] default_packet,
    output logic [2:0]  default_port,
    output logic        unrouted_event
);

  logic [1:0]  bank_enable;
  logic        bank_write;
  logic [8:0]  bank_address;
  logic [31:0] bank_write_data;
  logic        bank_access;
  logic        write_data_clock;
  logic [31:0] bank_read_data [2];
  logic [31:0] captured [2];

  logic        read_valid;
  logic [39:0] read_packet;
  logic [2:0]  read_port;
  logic [1:0]  read_capture;
  logic        read_bank;
  logic        read_access;
  logic        read_packet_clock;

  logic        capture_valid;
  logic [39:0] capture_packet;
  logic [2:0]  capture_port;
  logic        capture_bank;
  logic        capture_access;
  logic        capture_packet_clock;

  logic [31:0] entry;
  logic        hit;

  // Select the bank for an access or an admitted packet
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_enable <= 2'b00;
      bank_write  <= 1'b0;
    end else if (!sram_hold_n) begin
      bank_enable <= 2'b00;
      bank_write  <= 1'b0;
    end else if (access_valid) begin
      bank_enable <= access_index[9] ? 2'b10 : 2'b01;
      bank_write  <= access_write;
    end else begin
      bank_enable <= select_valid ? (select_key[9] ? 2'b10 : 2'b01) : 2'b00;
      bank_write  <= 1'b0;
    end
  end

  // Address and data have no reset so that a reset never moves them inside
  // the macro's hold window
  always_ff @(posedge clk) begin
    bank_address <= access_valid ? access_index[8:0] : select_key[8:0];
  end

  clock_gate u_write_data_gate (
      .clk         (clk),
      .enable      (access_valid && access_write),
      .test_enable (test_enable),
      .gated_clk   (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    bank_write_data <= access_write_data;
  end

  // Banks, bank = key bit 9
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        capture_clock;
    logic [31:0] capture_data;

    sram_512x32 u_sram (
        .clk        (clk),
        .enable     (bank_enable[b]),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[b])
    );

    // Capture straight from the macro pins
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_capture[b]),
        .test_enable (test_enable),
        .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      capture_data <= bank_read_data[b];
    end

    assign captured[b] = capture_data;
  end

  // Carry the packet past the bank read
  clock_gate u_packet_b_gate (
      .clk         (clk),
      .enable      (packet_valid),
      .test_enable (test_enable),
      .gated_clk   (read_packet_clock)
  );

  always_ff @(posedge read_packet_clock) begin
    read_packet <= packet;
    read_port   <= packet_port;
  end

  clock_gate u_packet_c_gate (
      .clk         (clk),
      .enable      (read_valid),
      .test_enable (test_enable),
      .gated_clk   (capture_packet_clock)
  );

  always_ff @(posedge capture_packet_clock) begin
    capture_packet <= read_packet;
    capture_port   <= read_port;
  end

  // Track packets, reads and register accesses
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_access    <= 1'b0;
      read_valid     <= 1'b0;
      read_capture   <= 2'b00;
      read_bank      <= 1'b0;
      read_access    <= 1'b0;
      capture_valid  <= 1'b0;
      capture_bank   <= 1'b0;
      capture_access <= 1'b0;
      unrouted_event <= 1'b0;
    end else begin
      bank_access    <= access_valid;
      read_valid     <= packet_valid;
      read_capture   <= bank_write ? 2'b00 : bank_enable;
      read_bank      <= bank_enable[1];
      read_access    <= bank_access;
      capture_valid  <= read_valid;
      capture_bank   <= read_bank;
      capture_access <= read_access;
      unrouted_event <= capture_valid && (hit ? lookup_count == 8'd0 : !capture_port[2]);
    end
  end

  // Compare valid bit, tag and key prefix
  assign entry = capture_bank ? captured[1] : captured[0];
  assign hit   = entry[31] && entry[30:19] == capture_packet[21:10] && key_prefix == capture_packet[31:22];

  assign lookup_pointer = entry[18:8];
  assign lookup_count   = entry[7:0];
  assign lookup_packet  = capture_packet;
  assign lookup_valid   = capture_valid && hit && lookup_count != 8'd0;

  // Send link misses to the opposite link
  assign default_packet = capture_packet;
  assign default_port   = {capture_port[2:1], !capture_port[0]};
  assign default_valid  = capture_valid && !hit && capture_port[2];

  assign access_done      = capture_access;
  assign access_read_data = entry;

endmodule
