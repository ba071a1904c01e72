// Register file and table access

module reg_file (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_enable,

    // register port
    input  logic        request_level,
    input  logic        held_write,
    input  logic [15:0] held_address,
    input  logic [31:0] held_write_data,
    output logic        acknowledge_level,
    output logic [31:0] read_data,

    // routing control
    output logic        routing_enable,
    output logic [15:0] routing_wait_limit,
    output logic [9:0]  key_prefix,
    output logic        age_write,
    output logic [1:0]  age_write_data,
    input  logic [1:0]  age,

    // events
    input  logic        admitted_event,
    input  logic        age_drop_event,
    input  logic        unrouted_event,
    input  logic [1:0]  issued_events,
    input  logic [1:0]  wait_drop_events,

    // axon table
    output logic        axon_access_valid,
    output logic        axon_access_write,
    output logic [9:0]  axon_access_index,
    output logic [31:0] axon_access_write_data,
    input  logic        axon_access_done,
    input  logic [31:0] axon_access_read_data,

    // population table
    output logic        population_access_valid,
    output logic        population_access_write,
    output logic [10:0] population_access_index,
    output logic [63:0] population_access_write_data,
    input  logic        population_access_done,
    input  logic [63:0] population_access_read_data,

    // sparse list
    output logic        sparse_access_valid,
    output logic        sparse_access_write,
    output logic [9:0]  sparse_access_word,
    output logic [31:0] sparse_access_write_data,
    input  logic        sparse_access_done,
    input  logic [31:0] sparse_access_read_data
);

  localparam logic [15:0] CONTROL        = 16'h4000;
  localparam logic [15:0] WAIT           = 16'h4001;
  localparam logic [15:0] KEY_PREFIX     = 16'h4002;
  localparam logic [15:0] AGE            = 16'h4003;
  localparam logic [15:0] ADMITTED       = 16'h4008;
  localparam logic [15:0] ISSUED         = 16'h4009;
  localparam logic [15:0] AGE_DROPS      = 16'h400A;
  localparam logic [15:0] WAIT_DROPS     = 16'h400B;
  localparam logic [15:0] UNROUTED_DROPS = 16'h400C;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT_TABLE,
    ACKNOWLEDGE
  } access_state_t;

  access_state_t state;

  logic        request_seen;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        access_clock;

  logic        in_axon;
  logic        in_population;
  logic        in_sparse;
  logic        high_word;
  logic        decode;
  logic        register_write;
  logic        staged_valid;
  logic [10:0] staged_index;
  logic [31:0] staged_low;
  logic        stage_low;
  logic        commit;
  logic        stage_clock;
  logic        table_access;
  logic        table_done;

  logic [31:0] table_value;
  logic [31:0] register_value;
  logic        load_read;
  logic [31:0] read_value;
  logic        read_clock;

  logic [4:0][1:0] counter_events;
  logic [31:0]     counter_value [5];

  // Count events after a clear in the same cycle, and saturate
  function automatic logic [31:0] counted(input logic [31:0] count, input logic [1:0] events,
                                          input logic clear);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(events);
    if (clear) begin
      return 32'(events);
    end
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  sync_2ff u_request_sync (
      .clk      (clk),
      .reset_n  (reset_n),
      .async_in (request_level),
      .sync_out (request_seen)
  );

  // Copy the held request once it is seen
  clock_gate u_access_gate (
      .clk         (clk),
      .enable      (state == IDLE && request_seen),
      .test_enable (test_enable),
      .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_write   <= held_write;
    access_address <= held_address;
    access_data    <= held_write_data;
  end

  // Decode the address
  assign decode         = state == DECODE;
  assign in_axon        = access_address[15:10] == 6'b000000;
  assign in_population  = access_address[15:12] == 4'h1;
  assign in_sparse      = access_address[15:10] == 6'b001000;
  assign high_word      = access_address[0];
  assign register_write = decode && access_write;

  // Stage a low word, commit on the matching high word
  assign stage_low = register_write && in_population && !high_word;
  assign commit    = register_write && in_population && high_word && staged_valid
                     && staged_index == access_address[11:1];

  clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_low),
      .test_enable (test_enable),
      .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    staged_index <= access_address[11:1];
    staged_low   <= access_data;
  end

  // Start a table access, or finish in this cycle
  assign table_access = decode && (in_axon || in_sparse || (in_population && (!access_write || commit)));
  assign table_done   = axon_access_done || population_access_done || sparse_access_done;

  // Run the access
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state                   <= IDLE;
      acknowledge_level       <= 1'b0;
      axon_access_valid       <= 1'b0;
      population_access_valid <= 1'b0;
      sparse_access_valid     <= 1'b0;
      staged_valid            <= 1'b0;
    end else begin
      axon_access_valid       <= table_access && in_axon;
      population_access_valid <= table_access && in_population;
      sparse_access_valid     <= table_access && in_sparse;
      if (stage_low) begin
        staged_valid <= 1'b1;
      end else if (commit) begin
        staged_valid <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (table_access) begin
            state <= WAIT_TABLE;
          end else begin
            state             <= ACKNOWLEDGE;
            acknowledge_level <= 1'b1;
          end
        end
        WAIT_TABLE: begin
          if (table_done) begin
            state             <= ACKNOWLEDGE;
            acknowledge_level <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state             <= IDLE;
            acknowledge_level <= 1'b0;
          end
        end
      endcase
    end
  end

  // Table access outputs come from the copied request
  assign axon_access_write            = access_write;
  assign axon_access_index            = access_address[9:0];
  assign axon_access_write_data       = access_data;
  assign population_access_write      = access_write;
  assign population_access_index      = access_address[11:1];
  assign population_access_write_data = {access_data, staged_low};
  assign sparse_access_write          = access_write;
  assign sparse_access_word           = access_address[9:0];
  assign sparse_access_write_data     = access_data;

  // Write control registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      routing_enable     <= 1'b0;
      routing_wait_limit <= 16'h0010;
      key_prefix         <= 10'd0;
    end else if (register_write) begin
      if (access_address == CONTROL) begin
        routing_enable <= access_data[0];
      end
      if (access_address == WAIT) begin
        routing_wait_limit <= access_data[15:0];
      end
      if (access_address == KEY_PREFIX) begin
        key_prefix <= access_data[9:0];
      end
    end
  end

  assign age_write      = register_write && access_address == AGE;
  assign age_write_data = access_data[1:0];

  // Count events
  assign counter_events[0] = {1'b0, admitted_event};
  assign counter_events[1] = issued_events;
  assign counter_events[2] = {1'b0, age_drop_event};
  assign counter_events[3] = wait_drop_events;
  assign counter_events[4] = {1'b0, unrouted_event};

  for (genvar i = 0; i < 5; i++) begin : g_counter
    logic        clear;
    logic        count_clock;
    logic [31:0] count;

    assign clear = register_write && access_address == ADMITTED + 16'(i);

    // Keep the gate open during reset. A reset that starts low and never
    // falls would otherwise not reach these flops in simulation.
    clock_gate u_gate (
        .clk         (clk),
        .enable      (clear || counter_events[i] != 2'd0 || !reset_n),
        .test_enable (test_enable),
        .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock or negedge reset_n) begin
      if (!reset_n) begin
        count <= 32'd0;
      end else begin
        count <= counted(count, counter_events[i], clear);
      end
    end

    assign counter_value[i] = count;
  end

  // Read registers (CORE_DISABLE and unmapped addresses read 0)
  always_comb begin
    case (access_address)
      CONTROL:        register_value = {31'd0, routing_enable};
      WAIT:           register_value = {16'd0, routing_wait_limit};
      KEY_PREFIX:     register_value = {22'd0, key_prefix};
      AGE:            register_value = {30'd0, age};
      ADMITTED:       register_value = counter_value[0];
      ISSUED:         register_value = counter_value[1];
      AGE_DROPS:      register_value = counter_value[2];
      WAIT_DROPS:     register_value = counter_value[3];
      UNROUTED_DROPS: register_value = counter_value[4];
      default:        register_value = 32'd0;
    endcase
  end

  // Pick the word of the table that answered
  always_comb begin
    if (in_axon) begin
      table_value = axon_access_read_data;
    end else if (in_sparse) begin
      table_value = sparse_access_read_data;
    end else if (high_word) begin
      table_value = population_access_read_data[63:32];
    end else begin
      table_value = population_access_read_data[31:0];
    end
  end

  // Hold the read data for the register port
  assign load_read  = !access_write && ((decode && !table_access) || (state == WAIT_TABLE && table_done));
  assign read_value = (state == WAIT_TABLE) ? table_value : register_value;

  clock_gate u_read_gate (
      .clk         (clk),
      .enable      (load_read),
      .test_enable (test_enable),
      .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= read_value;
  end

endmodule
