// Crossbar, output credits and wait rule

module crossbar #(
    parameter int OUT_DEPTH = 8
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             test_enable,
    input  logic [15:0]      routing_wait_limit,

    // walker entries
    input  logic [1:0]       walker_valid,
    input  logic [1:0][2:0]  walker_port,
    input  logic [1:0][39:0] walker_data,
    output logic [1:0]       walker_grant,
    output logic [1:0]       walker_drop,

    // default route
    input  logic             default_valid,
    input  logic [39:0]      default_packet,
    input  logic [2:0]       default_port,
    output logic             default_room,

    // output queues
    input  logic [7:0]       queue_pop,
    input  logic [7:0]       queue_full,
    output logic [7:0]       transport_valid,
    output logic [7:0][39:0] transport_data,

    // counter events
    output logic [1:0]       issued_events,
    output logic [1:0]       wait_drop_events
);

  localparam int DEFAULT_DEPTH = 6;
  localparam int BODY_DEPTH = DEFAULT_DEPTH - 1;
  localparam int DEFAULT_WIDTH = $clog2(DEFAULT_DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(OUT_DEPTH + 1);

  // Sources: walker 0, walker 1, default route
  logic [2:0]       source_valid;
  logic [2:0][2:0]  source_port;
  logic [2:0][39:0] source_data;
  logic [2:0][2:0]  source_first;
  logic [2:0]       source_credit;
  logic [2:0]       source_grant;
  logic [2:0]       source_counting;
  logic [2:0]       source_drop;
  logic [2:0]       source_done;
  logic [2:0][15:0] wait_count;

  // Queues
  logic [7:0][CREDIT_WIDTH-1:0] credit;
  logic [7:0]                   credit_ready;
  logic [7:0][2:0]              queue_first;
  logic [7:0][2:0]              queue_grant;
  logic [7:0]                   queue_granted;

  // Default route: head register and the queue behind it
  logic                        head_valid;
  logic [2:0]                  head_port;
  logic [39:0]                 head_packet;
  logic                        head_load;
  logic                        head_from_body;
  logic [BODY_DEPTH-1:0]       body_write_slot;
  logic [BODY_DEPTH-1:0]       body_read_slot;
  logic [DEFAULT_WIDTH-1:0]    body_count;
  logic [BODY_DEPTH-1:0][42:0] body_entry;
  logic [42:0]                 body_head;
  logic                        body_push;
  logic                        body_pop;
  logic [DEFAULT_WIDTH-1:0]    default_held;

  // Default route queue entries
  for (genvar i = 0; i < BODY_DEPTH; i++) begin : g_body
    logic        entry_clk;
    logic [42:0] value;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (body_push & body_write_slot[i]),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {default_port, default_packet};
    end

    assign body_entry[i] = value;
  end

  always_comb begin
    body_head = '0;
    for (int i = 0; i < BODY_DEPTH; i++) begin
      body_head = body_head | (body_entry[i] & {43{body_read_slot[i]}});
    end
  end

  // Refill the head from the queue, else straight from the input
  assign head_load      = ~head_valid | source_done[2];
  assign head_from_body = body_count != '0;
  assign body_pop       = head_load & head_from_body;
  assign body_push      = default_valid & ~(head_load & ~head_from_body);

  logic head_clk;

  clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (test_enable),
      .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_packet <= head_from_body ? body_head[39:0] : default_packet;
  end

  // Gather sources
  assign source_valid = {head_valid, walker_valid};
  assign source_port  = {head_port, walker_port};
  assign source_data  = {head_packet, walker_data};

  // Credit test with the returned pop bypassed
  for (genvar q = 0; q < 8; q++) begin : g_credit_ready
    assign credit_ready[q] = (credit[q] != '0) | queue_pop[q];
  end

  // Round robin per queue, worked out per source
  // A source is granted when its queue has a credit and no other source aimed
  // at the same queue is ahead of it. Only the credit comes late in the cycle.
  for (genvar s = 0; s < 3; s++) begin : g_source
    logic [2:0] rival;

    for (genvar t = 0; t < 3; t++) begin : g_rival
      if (t == s) begin : g_self
        assign rival[t] = 1'b0;
      end else begin : g_other
        logic ahead;

        // Rival t comes first in the order that starts at the queue's first source
        assign ahead    = source_first[s][t] | (~source_first[s][s] & source_first[s][(t + 2) % 3]);
        assign rival[t] = source_valid[t] & (source_port[t] == source_port[s]) & ahead;
      end
    end

    assign source_first[s]  = queue_first[source_port[s]];
    assign source_credit[s] = credit_ready[source_port[s]];
    assign source_grant[s]  = source_valid[s] & source_credit[s] & ~(|rival);

    // Wait rule for link entries
    // The count is compared with at least the limit, so that a limit lowered
    // during a wait still ends it.
    assign source_counting[s] = source_valid[s] & source_port[s][2] & ~source_credit[s] & queue_full[source_port[s]];
    assign source_drop[s]     = source_counting[s] & (wait_count[s] >= routing_wait_limit);
    assign source_done[s]     = source_grant[s] | source_drop[s];
  end

  assign walker_grant = source_grant[1:0];
  assign walker_drop  = source_drop[1:0];

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      for (int s = 0; s < 3; s++) begin
        queue_grant[q][s] = source_grant[s] & (source_port[s] == 3'(q));
      end
      queue_granted[q] = queue_grant[q] != '0;
    end
  end

  // Transport registers
  for (genvar q = 0; q < 8; q++) begin : g_transport
    logic        transport_clk;
    logic [39:0] selected;
    logic [39:0] value;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (queue_granted[q]),
        .test_enable (test_enable),
        .gated_clk   (transport_clk)
    );

    always_comb begin
      selected = '0;
      for (int s = 0; s < 3; s++) begin
        selected = selected | (source_data[s] & {40{queue_grant[q][s]}});
      end
    end

    always_ff @(posedge transport_clk) begin
      value <= selected;
    end

    assign transport_data[q] = value;
  end

  // Room is judged without this cycle's issue, to keep it off the grant path
  assign default_held = body_count + DEFAULT_WIDTH'(head_valid) + DEFAULT_WIDTH'(default_valid);

  // Credits, round-robin state, wait counters and events
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int q = 0; q < 8; q++) begin
        credit[q]      <= CREDIT_WIDTH'(OUT_DEPTH);
        queue_first[q] <= 3'b001;
      end
      wait_count       <= '0;
      transport_valid  <= '0;
      head_valid       <= 1'b0;
      head_port        <= '0;
      body_write_slot  <= BODY_DEPTH'(1);
      body_read_slot   <= BODY_DEPTH'(1);
      body_count       <= '0;
      default_room     <= 1'b1;
      issued_events    <= '0;
      wait_drop_events <= '0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        credit[q] <= credit[q] - CREDIT_WIDTH'(queue_granted[q]) + CREDIT_WIDTH'(queue_pop[q]);
        if (queue_granted[q]) begin
          queue_first[q] <= {queue_grant[q][1:0], queue_grant[q][2]};
        end
      end

      for (int s = 0; s < 3; s++) begin
        if (source_done[s]) begin
          wait_count[s] <= '0;
        end else if (source_counting[s]) begin
          wait_count[s] <= wait_count[s] + 1'b1;
        end
      end

      transport_valid <= queue_granted;

      if (head_load) begin
        head_valid <= head_from_body | default_valid;
        head_port  <= head_from_body ? body_head[42:40] : default_port;
      end
      if (body_push) begin
        body_write_slot <= {body_write_slot[BODY_DEPTH-2:0], body_write_slot[BODY_DEPTH-1]};
      end
      if (body_pop) begin
        body_read_slot <= {body_read_slot[BODY_DEPTH-2:0], body_read_slot[BODY_DEPTH-1]};
      end
      body_count   <= body_count + DEFAULT_WIDTH'(body_push) - DEFAULT_WIDTH'(body_pop);
      default_room <= default_held <= DEFAULT_WIDTH'(DEFAULT_DEPTH - 4);

      issued_events    <= 2'(source_grant[0]) + 2'(source_grant[1]) + 2'(source_grant[2]);
      wait_drop_events <= 2'(source_drop[0]) + 2'(source_drop[1]) + 2'(source_drop[2]);
    end
  end

endmodule
