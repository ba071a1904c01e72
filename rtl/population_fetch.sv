// Population fetch and deal

module population_fetch #(
    parameter int PREFETCH_DEPTH = 3
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             sram_hold_n,
    input  logic             test_enable,

    // lookups
    input  logic             lookup_valid,
    input  logic [39:0]      lookup_packet,
    input  logic [10:0]      lookup_pointer,
    input  logic [7:0]       lookup_count,
    input  logic             default_room,
    output logic             lookup_room,

    // table access
    input  logic             population_access_valid,
    input  logic             population_access_write,
    input  logic [10:0]      population_access_index,
    input  logic [63:0]      population_access_write_data,
    output logic             population_access_done,
    output logic [63:0]      population_access_read_data,

    // walkers
    input  logic [1:0]       walker_taken,
    input  logic [1:0]       walker_started,
    output logic [1:0]       deal_valid,
    output logic [1:0][39:0] deal_packet,
    output logic [1:0][51:0] deal_entry,
    output logic [1:0][15:0] deal_rest
);

  localparam int LOOKUP_DEPTH = 6;
  localparam int LOOKUP_WIDTH = $clog2(LOOKUP_DEPTH + 1);
  localparam int SLOT_WIDTH = $clog2(PREFETCH_DEPTH + 1);

  typedef struct packed {
    logic [39:0] packet;
    logic [10:0] pointer;
    logic [7:0]  left;
  } lookup_t;

  // Lookup queue
  lookup_t [LOOKUP_DEPTH-1:0] fifo_entry;
  lookup_t                    fifo_head;
  logic [LOOKUP_DEPTH-1:0]    fifo_write;
  logic [LOOKUP_DEPTH-1:0]    fifo_read;
  logic [LOOKUP_WIDTH-1:0]    fifo_count;
  logic [LOOKUP_WIDTH-1:0]    fifo_count_next;
  logic                       fifo_push;
  logic                       fifo_pop;
  logic                       input_taken;

  // Partly read lookup
  logic    part_valid;
  lookup_t part;
  lookup_t part_next;
  logic    part_load;

  // Head and next lookup
  lookup_t incoming;
  lookup_t head;
  lookup_t next;
  logic    head_valid;
  logic    head_from_fifo;
  logic    head_from_input;
  logic    next_valid;
  logic    next_from_fifo;
  logic    next_from_input;

  // Reads issued in this cycle
  logic [1:0]  walker_open;
  logic        lesser;
  logic        single_walker;
  logic        read_first;
  logic        read_second;
  logic        second_in_head;
  logic        second_in_next;
  logic [10:0] first_index;
  logic [10:0] second_index;
  logic [1:0]  head_used;
  logic        head_done;
  logic        next_done;
  logic [1:0]  reserve;

  // Banks
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][8:0]  bank_address;
  logic [3:0][63:0] bank_data;
  logic [3:0]       bank_read;
  logic [3:0][63:0] capture;

  // Read pipeline, slot 0 for the first read and slot 1 for the second
  logic [1:0]       read_valid;
  logic [1:0][1:0]  read_bank;
  logic [1:0][39:0] read_packet;
  logic             read_walker;
  logic [1:0]       deal_slot;
  logic [1:0][1:0]  deal_bank;
  logic [1:0][39:0] deal_slot_packet;
  logic             deal_walker;
  logic             access_active;
  logic [1:0]       access_bank;
  logic [1:0]       access_done_bank;

  // Deal
  logic [3:0][15:0] bank_work;
  logic [3:0][15:0] bank_rest;
  logic [3:0]       bank_discard;
  logic [3:0][3:0]  bank_larger;
  logic [1:0][63:0] population;
  logic [1:0][15:0] work;
  logic [1:0][15:0] rest;
  logic [1:0]       discard;
  logic             pair;
  logic             first_larger;
  logic             move;
  logic [1:0]       destination;
  logic [1:0]       deliver;
  logic [1:0]       pinned;

  // Deal state
  logic [1:0][SLOT_WIDTH-1:0] available;
  logic signed [18:0]         balance_held;
  logic signed [18:0]         balance_change;
  logic signed [18:0]         change_up;
  logic signed [18:0]         change_down;
  logic                       lookup_room_held;

  assign incoming = {lookup_packet, lookup_pointer, lookup_count};

  // Lookup queue entries
  for (genvar i = 0; i < LOOKUP_DEPTH; i++) begin : g_fifo
    logic    entry_clk;
    lookup_t value;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (fifo_push & fifo_write[i]),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= incoming;
    end

    assign fifo_entry[i] = value;
  end

  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < LOOKUP_DEPTH; i++) begin
      fifo_head = fifo_head | (fifo_entry[i] & {$bits(lookup_t){fifo_read[i]}});
    end
  end

  // Head: partly read lookup, else queue head, else the input
  assign head_from_fifo  = ~part_valid & (fifo_count != '0);
  assign head_from_input = ~part_valid & (fifo_count == '0);
  assign head_valid      = part_valid | (fifo_count != '0) | lookup_valid;
  assign head            = part_valid ? part : (fifo_count != '0) ? fifo_head : incoming;

  // Next: the lookup after the head, where it can be read in the same cycle
  assign next_from_fifo  = part_valid & (fifo_count != '0);
  assign next_from_input = lookup_valid & (part_valid ? (fifo_count == '0) : (fifo_count == LOOKUP_WIDTH'(1)));
  assign next_valid      = next_from_fifo | next_from_input;
  assign next            = next_from_fifo ? fifo_head : incoming;

  // Choose walkers for the reads
  // A walker is open while it has an unreserved prefetch slot. The balance is
  // the pending work of walker 1 less that of walker 0. It is kept as the
  // balance before the last deal and that deal's change negated, so that the
  // walker with less work comes from a compare of two registers and no adder
  // follows the deal.
  assign walker_open[0] = (available[0] != '0) | walker_started[0];
  assign walker_open[1] = (available[1] != '0) | walker_started[1];
  assign lesser         = balance_held < balance_change;
  assign single_walker  = (&walker_open) ? lesser : ~walker_open[0];

  // Issue up to two reads in different banks
  // A table access takes the whole cycle, so the fetch waits.
  assign second_in_head = head.left != 8'd1;
  assign second_in_next = (head.left == 8'd1) & next_valid & (next.pointer[1:0] != head.pointer[1:0]);
  assign read_first     = head_valid & (|walker_open) & ~population_access_valid;
  assign read_second    = read_first & (&walker_open) & (second_in_head | second_in_next);
  assign first_index    = head.pointer;
  assign second_index   = second_in_head ? head.pointer + 11'd1 : next.pointer;
  assign head_used      = (read_second && second_in_head) ? 2'd2 : 2'd1;
  assign head_done      = read_first & (head.left == 8'(head_used));
  assign next_done      = read_second & ~second_in_head & (next.left == 8'd1);

  // Reserve a slot in each walker for a pair, else in the chosen walker
  assign reserve[0] = read_second | (read_first & ~single_walker);
  assign reserve[1] = read_second | (read_first & single_walker);

  // Keep the remainder of a partly read lookup
  always_comb begin
    part_next = head;
    part_load = 1'b0;
    if (read_first && !head_done) begin
      part_next.pointer = head.pointer + 11'(head_used);
      part_next.left    = head.left - 8'(head_used);
      part_load         = 1'b1;
    end else if (read_second && !second_in_head && !next_done) begin
      part_next         = next;
      part_next.pointer = next.pointer + 11'd1;
      part_next.left    = next.left - 8'd1;
      part_load         = 1'b1;
    end
  end

  logic part_clk;

  clock_gate u_part_gate (
      .clk         (clk),
      .enable      (part_load),
      .test_enable (test_enable),
      .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part <= part_next;
  end

  // Queue movement
  assign input_taken = (head_from_input & read_first) | (next_from_input & read_second & ~second_in_head);
  assign fifo_pop    = (head_from_fifo & read_first) | (next_from_fifo & read_second & ~second_in_head);
  assign fifo_push   = lookup_valid & ~input_taken;

  always_comb begin
    fifo_count_next = fifo_count;
    if (fifo_push && !fifo_pop) begin
      fifo_count_next = fifo_count + 1'b1;
    end else if (!fifo_push && fifo_pop) begin
      fifo_count_next = fifo_count - 1'b1;
    end
  end

  // Population banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        access_hit;
    logic        first_hit;
    logic        second_hit;
    logic        capture_clk;
    logic [63:0] captured;

    assign access_hit = population_access_valid & (population_access_index[1:0] == 2'(b));
    assign first_hit  = read_first & (first_index[1:0] == 2'(b));
    assign second_hit = read_second & (second_index[1:0] == 2'(b));

    // Drive the bank in the cycle of the lookup
    // The enable and write come from logic, not from registers, to meet the
    // lookup latency. They are forced low while the SRAM hold is asserted,
    // one cycle before the reset reaches the registers behind them.
    assign bank_enable[b]  = sram_hold_n & (access_hit | first_hit | second_hit);
    assign bank_write[b]   = sram_hold_n & access_hit & population_access_write;
    assign bank_address[b] = access_hit ? population_access_index[10:2] : first_hit ? first_index[10:2] : second_index[10:2];

    sram_512x64 u_bank (
        .clk        (clk),
        .enable     (bank_enable[b]),
        .write      (bank_write[b]),
        .address    (bank_address[b]),
        .write_data (population_access_write_data),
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

  // Read pipeline data
  logic read_clk;
  logic deal_clk;

  clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_first),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
  );

  clock_gate u_deal_gate (
      .clk         (clk),
      .enable      (read_valid[0]),
      .test_enable (test_enable),
      .gated_clk   (deal_clk)
  );

  always_ff @(posedge read_clk) begin
    read_bank[0]   <= first_index[1:0];
    read_bank[1]   <= second_index[1:0];
    read_packet[0] <= head.packet;
    read_packet[1] <= second_in_head ? head.packet : next.packet;
  end

  always_ff @(posedge deal_clk) begin
    deal_bank        <= read_bank;
    deal_slot_packet <= read_packet;
  end

  // Work, count less one and discard of every bank
  // They are formed from the capture flops before the slots are selected, and
  // the work of every pair of banks is compared, to shorten the deal path. The
  // count less one spares the walker a subtraction after the deal.
  for (genvar b = 0; b < 4; b++) begin : g_bank_work
    assign bank_work[b]    = capture[b][50] ? 16'd1 : capture[b][47:32];
    assign bank_rest[b]    = capture[b][47:32] - 16'd1;
    assign bank_discard[b] = ~capture[b][50] & (capture[b][47:32] == 16'd0);

    for (genvar c = 0; c < 4; c++) begin : g_larger
      assign bank_larger[b][c] = bank_work[b] >= bank_work[c];
    end
  end

  // Deal each population to the walker with less pending work
  // Two populations in one cycle go one to each walker, the larger to the
  // walker with less work. A single population goes to its reserved walker
  // unless the other walker has less work and at least two free slots, so
  // that the move cannot take a slot reserved in this cycle.
  for (genvar r = 0; r < 2; r++) begin : g_population
    assign population[r] = capture[deal_bank[r]];
    assign discard[r]    = bank_discard[deal_bank[r]];
    assign work[r]       = bank_work[deal_bank[r]];
    assign rest[r]       = bank_rest[deal_bank[r]];
  end

  assign pair           = deal_slot[0] & deal_slot[1];
  assign first_larger   = bank_larger[deal_bank[0]][deal_bank[1]];
  assign move           = (lesser != deal_walker) & (available[lesser] >= SLOT_WIDTH'(2));
  assign destination[0] = pair ? (first_larger ? lesser : ~lesser) : (move ? lesser : deal_walker);
  assign destination[1] = ~destination[0];
  assign deliver[0]     = deal_slot[0] & ~discard[0];
  assign deliver[1]     = pair & ~discard[1];

  // Negated balance change of this deal, for either walker taking slot 0
  // A discarded population has a work of 0, so it needs no mask here.
  assign change_up   = pair ? 19'(work[1]) - 19'(work[0]) : deal_slot[0] ? -19'(work[0]) : 19'd0;
  assign change_down = pair ? 19'(work[0]) - 19'(work[1]) : deal_slot[0] ? 19'(work[0]) : 19'd0;

  for (genvar w = 0; w < 2; w++) begin : g_deal
    logic from_first;

    assign from_first     = deliver[0] & (destination[0] == 1'(w));
    assign deal_valid[w]  = from_first | (deliver[1] & (destination[1] == 1'(w)));
    assign deal_packet[w] = from_first ? deal_slot_packet[0] : deal_slot_packet[1];
    assign deal_entry[w]  = from_first ? population[0][51:0] : population[1][51:0];
    assign deal_rest[w]   = from_first ? rest[0] : rest[1];
    assign pinned[w]      = (deal_slot[0] & (deal_walker == 1'(w))) | (deal_slot[1] & 1'(w));
  end

  // Table access answer
  assign population_access_read_data = capture[access_done_bank];

  // Control state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fifo_write             <= LOOKUP_DEPTH'(1);
      fifo_read              <= LOOKUP_DEPTH'(1);
      fifo_count             <= '0;
      part_valid             <= 1'b0;
      lookup_room_held       <= 1'b1;
      read_valid             <= '0;
      read_walker            <= '0;
      deal_slot              <= '0;
      deal_walker            <= '0;
      bank_read              <= '0;
      access_active          <= 1'b0;
      access_bank            <= '0;
      access_done_bank       <= '0;
      population_access_done <= 1'b0;
      balance_held           <= '0;
      balance_change         <= '0;
      for (int w = 0; w < 2; w++) begin
        available[w] <= SLOT_WIDTH'(PREFETCH_DEPTH);
      end
    end else begin
      if (fifo_push) begin
        fifo_write <= {fifo_write[LOOKUP_DEPTH-2:0], fifo_write[LOOKUP_DEPTH-1]};
      end
      if (fifo_pop) begin
        fifo_read <= {fifo_read[LOOKUP_DEPTH-2:0], fifo_read[LOOKUP_DEPTH-1]};
      end
      fifo_count       <= fifo_count_next;
      lookup_room_held <= fifo_count_next <= LOOKUP_WIDTH'(LOOKUP_DEPTH - 4);

      if (part_load) begin
        part_valid <= 1'b1;
      end else if (read_first) begin
        part_valid <= 1'b0;
      end

      read_valid  <= {read_second, read_first};
      read_walker <= read_second ? 1'b0 : single_walker;
      deal_slot   <= read_valid;
      deal_walker <= read_walker;

      for (int b = 0; b < 4; b++) begin
        bank_read[b] <= bank_enable[b] & ~bank_write[b];
      end
      access_active          <= population_access_valid & sram_hold_n;
      access_bank            <= population_access_index[1:0];
      population_access_done <= access_active;
      access_done_bank       <= access_bank;

      balance_held   <= balance_held - balance_change + 19'(walker_taken[0]) - 19'(walker_taken[1]);
      balance_change <= destination[0] ? change_up : change_down;
      for (int w = 0; w < 2; w++) begin
        available[w] <= available[w] + SLOT_WIDTH'(walker_started[w]) + SLOT_WIDTH'(pinned[w])
                        - SLOT_WIDTH'(deal_valid[w]) - SLOT_WIDTH'(reserve[w]);
      end
    end
  end

  // Room for four more lookups in both queues
  assign lookup_room = lookup_room_held & default_room;

endmodule
