// Fan-out walker

module fanout_walker #(
    parameter int PREFETCH_DEPTH = 3
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_enable,

    // populations from the fetch
    input  logic        population_valid,
    input  logic [39:0] population_packet,
    input  logic [51:0] population_entry,
    input  logic [15:0] population_rest,
    output logic        population_started,
    output logic        entry_taken,

    // sparse list reads
    output logic        sparse_request,
    output logic [9:0]  sparse_word,
    input  logic        sparse_grant,
    input  logic        sparse_data_valid,
    input  logic [31:0] sparse_data,

    // entries to the crossbar
    output logic        entry_valid,
    output logic [2:0]  entry_port,
    output logic [39:0] entry_data,
    input  logic        entry_grant,
    input  logic        entry_drop
);

  localparam int WORD_DEPTH = 4;
  localparam int SLOT_WIDTH = $clog2(PREFETCH_DEPTH + 1);
  localparam int WORD_WIDTH = $clog2(WORD_DEPTH + 1);

  typedef struct packed {
    logic [39:0] packet;
    logic        kind;
    logic [2:0]  port;
    logic [15:0] count;
    logic [15:0] stride;
    logic [15:0] base;
  } population_t;

  typedef struct packed {
    logic [15:0] count;
    logic [10:0] first;
  } job_t;

  // Prefetch queue
  population_t [PREFETCH_DEPTH-1:0] slot_data;
  population_t                      slot_head;
  logic [PREFETCH_DEPTH-1:0]        slot_write;
  logic [PREFETCH_DEPTH-1:0]        slot_read;
  logic [SLOT_WIDTH-1:0]            slot_count;
  logic                             slot_push;
  logic                             slot_pop;

  // Next population to start
  population_t incoming;
  population_t next_population;
  logic        next_from_slot;
  logic        next_valid;
  logic        next_link;
  logic        next_sparse;
  logic        incoming_link;
  logic        incoming_sparse;
  logic        population_take;

  // Cursor over the population being expanded
  logic [15:0] cursor_left;
  logic        cursor_fresh;
  logic        cursor_sparse;
  logic [2:0]  cursor_port;
  logic [15:0] cursor_value;
  logic [15:0] cursor_step;
  logic [39:0] cursor_packet;
  logic [15:0] cursor_target;
  logic        cursor_busy;
  logic        cursor_last;
  logic        cursor_load_whole;
  logic        cursor_load_rest;
  logic        cursor_advance;
  logic        cursor_update;

  // Source of the next entry
  logic        source_ready;
  logic        source_sparse;
  logic        source_link;
  logic [2:0]  source_port;
  logic [39:0] source_packet;
  logic [15:0] source_value;
  logic [15:0] entry_target;
  logic [39:0] entry_next;
  logic        entry_done;
  logic        entry_free;
  logic        entry_load;

  // Sparse word buffer
  logic [WORD_DEPTH-1:0][31:0] word_entry;
  logic [31:0]                 word_buffer_head;
  logic [31:0]                 word_head;
  logic [WORD_DEPTH-1:0]       word_write;
  logic [WORD_DEPTH-1:0]       word_read;
  logic [WORD_WIDTH-1:0]       word_count;
  logic                        word_ready;
  logic                        word_take;
  logic                        word_push;
  logic                        word_pop;

  // Sparse fetch jobs
  job_t [PREFETCH_DEPTH-1:0] job_entry;
  job_t                      job_head;
  logic [PREFETCH_DEPTH-1:0] job_write;
  logic [PREFETCH_DEPTH-1:0] job_read;
  logic [SLOT_WIDTH-1:0]     job_count;
  logic                      incoming_job;
  logic                      job_push;

  // Sparse fetch cursor
  logic        fetch_active;
  logic        fetch_word_sent;
  logic [10:0] fetch_index_held;
  logic [15:0] fetch_left_held;
  logic [10:0] held_index;
  logic [15:0] held_left;
  logic [10:0] stored_index;
  logic [15:0] stored_left;
  logic        fetch_from_job;
  logic        fetch_from_input;
  logic        fetch_valid;
  logic [10:0] fetch_index;
  logic [15:0] fetch_left;
  logic        fetch_last;
  logic        fetch_sent;
  logic        fetch_load;
  logic        buffer_space;
  logic        word_requested;

  // Queue storage
  assign incoming  = {population_packet, population_entry};
  assign slot_pop  = population_take & next_from_slot;
  assign slot_push = population_valid & ~(population_take & ~next_from_slot);

  for (genvar i = 0; i < PREFETCH_DEPTH; i++) begin : g_slot
    logic        slot_clk;
    population_t value;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_push & slot_write[i]),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= incoming;
    end

    assign slot_data[i] = value;
  end

  always_comb begin
    slot_head = '0;
    for (int i = 0; i < PREFETCH_DEPTH; i++) begin
      slot_head = slot_head | (slot_data[i] & {$bits(population_t){slot_read[i]}});
    end
  end

  // Pick the next population for the cursor
  assign next_from_slot  = slot_count != '0;
  assign next_valid      = next_from_slot | population_valid;
  assign next_population = next_from_slot ? slot_head : incoming;
  assign next_link       = next_population.port[2];
  assign next_sparse     = next_population.kind & ~next_link;

  // Pick the source of the next entry
  // The queue holds populations only while the cursor is busy, so with the
  // cursor idle the entry comes straight from the deal, with its count less
  // one. A sparse population from the deal has no word yet and goes to the
  // cursor first.
  assign incoming_link   = population_entry[50];
  assign incoming_sparse = population_entry[51] & ~population_entry[50];
  assign cursor_busy     = cursor_left != '0;
  assign cursor_last     = cursor_left == 16'd1;
  assign cursor_target   = cursor_fresh ? cursor_value : cursor_value + cursor_step;

  assign source_sparse = cursor_busy & cursor_sparse;
  assign source_link   = cursor_busy ? cursor_port[2] : incoming_link;
  assign source_port   = cursor_busy ? cursor_port : population_entry[50:48];
  assign source_packet = cursor_busy ? cursor_packet : population_packet;
  assign source_value  = cursor_busy ? cursor_target : population_entry[15:0];
  assign source_ready  = cursor_busy ? ~cursor_sparse | word_ready : population_valid & ~incoming_sparse;

  // Form the entry
  assign word_ready   = (word_count != '0) | sparse_data_valid;
  assign word_head    = (word_count != '0) ? word_buffer_head : sparse_data;
  assign entry_target = !source_sparse ? source_value : source_value[0] ? word_head[31:16] : word_head[15:0];
  assign entry_next   = source_link ? source_packet : {source_packet[39:32], entry_target, source_packet[15:0]};

  // Step the walker on issue or drop
  assign entry_done = entry_grant | entry_drop;
  assign entry_free = ~entry_valid | entry_done;
  assign entry_load = entry_free & source_ready;

  // Use up a word at an odd index or at the last entry of a population
  assign word_take = entry_free & source_sparse & word_ready & (cursor_target[0] | cursor_last);

  // Start a population when the cursor is empty or empties now
  assign population_take   = next_valid & (~cursor_busy | (entry_load & cursor_last));
  assign cursor_load_rest  = entry_load & ~cursor_busy;
  assign cursor_load_whole = population_take & ~cursor_load_rest;
  assign cursor_advance    = entry_load & cursor_busy & ~cursor_last;
  assign cursor_update     = cursor_load_whole | cursor_load_rest | cursor_advance;

  // Entry register
  logic entry_clk;

  clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_data <= entry_next;
  end

  // Cursor data
  logic cursor_clk;

  clock_gate u_cursor_gate (
      .clk         (clk),
      .enable      (cursor_update),
      .test_enable (test_enable),
      .gated_clk   (cursor_clk)
  );

  always_ff @(posedge cursor_clk) begin
    if (cursor_advance) begin
      cursor_value <= cursor_target;
    end else begin
      cursor_value  <= next_population.base;
      cursor_step   <= next_sparse ? 16'd1 : next_population.stride;
      cursor_packet <= next_population.packet;
    end
  end

  // Sparse word buffer
  assign word_pop  = word_take & (word_count != '0);
  assign word_push = sparse_data_valid & ~(word_take & (word_count == '0));

  for (genvar i = 0; i < WORD_DEPTH; i++) begin : g_word
    logic        word_clk;
    logic [31:0] value;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (word_push & word_write[i]),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= sparse_data;
    end

    assign word_entry[i] = value;
  end

  always_comb begin
    word_buffer_head = '0;
    for (int i = 0; i < WORD_DEPTH; i++) begin
      word_buffer_head = word_buffer_head | (word_entry[i] & {32{word_read[i]}});
    end
  end

  // Sparse fetch jobs in population order
  assign incoming_job = population_valid & population_entry[51] & ~population_entry[50];
  assign job_push     = incoming_job & ~fetch_from_input;

  for (genvar i = 0; i < PREFETCH_DEPTH; i++) begin : g_job
    logic job_clk;
    job_t value;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (job_push & job_write[i]),
        .test_enable (test_enable),
        .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
      value <= {population_entry[47:32], population_entry[10:0]};
    end

    assign job_entry[i] = value;
  end

  always_comb begin
    job_head = '0;
    for (int i = 0; i < PREFETCH_DEPTH; i++) begin
      job_head = job_head | (job_entry[i] & {$bits(job_t){job_read[i]}});
    end
  end

  // Step the held job past a word already sent
  // A job taken straight from the deal is held as it came, with its first word
  // marked as sent, so that no subtraction follows the deal.
  assign held_index = fetch_word_sent ? {fetch_index_held[10:1] + 10'd1, 1'b0} : fetch_index_held;
  assign held_left  = fetch_word_sent ? fetch_left_held - (fetch_index_held[0] ? 16'd1 : 16'd2) : fetch_left_held;

  // Request sparse words ahead of use
  // A granted word arrives two cycles later. The space test counts the words
  // held, arriving and still in the bank, and uses only registered terms to
  // keep the request path short, so a word taken now frees its place later.
  assign fetch_from_job   = ~fetch_active & (job_count != '0);
  assign fetch_from_input = ~fetch_active & (job_count == '0) & incoming_job;
  assign fetch_valid      = fetch_active | (job_count != '0) | incoming_job;
  assign stored_index     = fetch_active ? held_index : job_head.first;
  assign stored_left      = fetch_active ? held_left : job_head.count;
  assign fetch_index      = fetch_from_input ? population_entry[10:0] : stored_index;
  assign fetch_left       = fetch_from_input ? population_entry[47:32] : stored_left;
  assign fetch_last       = (fetch_left == 16'd1) | ((fetch_left == 16'd2) & ~fetch_index[0]);
  assign buffer_space     = (word_count + WORD_WIDTH'(sparse_data_valid) + WORD_WIDTH'(word_requested)) < WORD_WIDTH'(WORD_DEPTH);
  assign sparse_request   = fetch_valid & buffer_space;
  assign sparse_word      = fetch_index[10:1];
  assign fetch_sent       = sparse_request & sparse_grant;
  assign fetch_load       = fetch_sent | fetch_from_job | fetch_from_input;

  logic fetch_clk;

  clock_gate u_fetch_gate (
      .clk         (clk),
      .enable      (fetch_load),
      .test_enable (test_enable),
      .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (fetch_from_input) begin
      fetch_index_held <= population_entry[10:0];
      fetch_left_held  <= population_entry[47:32];
    end else if (fetch_sent) begin
      fetch_index_held <= {stored_index[10:1] + 10'd1, 1'b0};
      fetch_left_held  <= stored_left - (stored_index[0] ? 16'd1 : 16'd2);
    end else begin
      fetch_index_held <= stored_index;
      fetch_left_held  <= stored_left;
    end
  end

  // Control state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_write         <= PREFETCH_DEPTH'(1);
      slot_read          <= PREFETCH_DEPTH'(1);
      slot_count         <= '0;
      cursor_left        <= '0;
      cursor_fresh       <= 1'b0;
      cursor_sparse      <= 1'b0;
      cursor_port        <= '0;
      entry_valid        <= 1'b0;
      entry_port         <= '0;
      word_write         <= WORD_DEPTH'(1);
      word_read          <= WORD_DEPTH'(1);
      word_count         <= '0;
      job_write          <= PREFETCH_DEPTH'(1);
      job_read           <= PREFETCH_DEPTH'(1);
      job_count          <= '0;
      fetch_active       <= 1'b0;
      fetch_word_sent    <= 1'b0;
      word_requested     <= 1'b0;
      entry_taken        <= 1'b0;
      population_started <= 1'b0;
    end else begin
      if (slot_push) begin
        slot_write <= {slot_write[PREFETCH_DEPTH-2:0], slot_write[PREFETCH_DEPTH-1]};
      end
      if (slot_pop) begin
        slot_read <= {slot_read[PREFETCH_DEPTH-2:0], slot_read[PREFETCH_DEPTH-1]};
      end
      slot_count <= slot_count + SLOT_WIDTH'(slot_push) - SLOT_WIDTH'(slot_pop);

      if (cursor_load_whole) begin
        cursor_left   <= next_link ? 16'd1 : next_population.count;
        cursor_fresh  <= 1'b1;
        cursor_sparse <= next_sparse;
        cursor_port   <= next_population.port;
      end else if (cursor_load_rest) begin
        cursor_left   <= incoming_link ? 16'd0 : population_rest;
        cursor_fresh  <= 1'b0;
        cursor_sparse <= next_sparse;
        cursor_port   <= next_population.port;
      end else if (entry_load && cursor_busy) begin
        cursor_left  <= cursor_left - 16'd1;
        cursor_fresh <= 1'b0;
      end

      entry_valid <= entry_load | (entry_valid & ~entry_done);
      if (entry_load) begin
        entry_port <= source_port;
      end

      if (word_push) begin
        word_write <= {word_write[WORD_DEPTH-2:0], word_write[WORD_DEPTH-1]};
      end
      if (word_pop) begin
        word_read <= {word_read[WORD_DEPTH-2:0], word_read[WORD_DEPTH-1]};
      end
      word_count <= word_count + WORD_WIDTH'(word_push) - WORD_WIDTH'(word_pop);

      if (job_push) begin
        job_write <= {job_write[PREFETCH_DEPTH-2:0], job_write[PREFETCH_DEPTH-1]};
      end
      if (fetch_from_job) begin
        job_read <= {job_read[PREFETCH_DEPTH-2:0], job_read[PREFETCH_DEPTH-1]};
      end
      job_count <= job_count + SLOT_WIDTH'(job_push) - SLOT_WIDTH'(fetch_from_job);

      word_requested <= fetch_sent;
      if (fetch_from_input) begin
        fetch_active    <= ~(sparse_grant & fetch_last);
        fetch_word_sent <= sparse_grant;
      end else if (fetch_sent) begin
        fetch_active    <= ~fetch_last;
        fetch_word_sent <= 1'b0;
      end else if (fetch_from_job) begin
        fetch_active    <= 1'b1;
        fetch_word_sent <= 1'b0;
      end

      entry_taken        <= entry_done;
      population_started <= population_take;
    end
  end

endmodule
