// Spike router top level

module spike_router #(
    parameter int OUT_DEPTH = 9
) (
    // clocks, resets, age
    input  logic        clk_core,
    input  logic        clk_reg,
    input  logic        rst_core_n,
    input  logic        rst_reg_n,
    input  logic        age_tick,

    // neuron-core inputs
    input  logic        core0_in_valid,
    input  logic [39:0] core0_in_data,
    output logic        core0_in_ready,
    input  logic        core1_in_valid,
    input  logic [39:0] core1_in_data,
    output logic        core1_in_ready,
    input  logic        core2_in_valid,
    input  logic [39:0] core2_in_data,
    output logic        core2_in_ready,
    input  logic        core3_in_valid,
    input  logic [39:0] core3_in_data,
    output logic        core3_in_ready,

    // neuron-core outputs
    output logic        core0_out_valid,
    output logic [39:0] core0_out_data,
    input  logic        core0_out_ready,
    output logic        core1_out_valid,
    output logic [39:0] core1_out_data,
    input  logic        core1_out_ready,
    output logic        core2_out_valid,
    output logic [39:0] core2_out_data,
    input  logic        core2_out_ready,
    output logic        core3_out_valid,
    output logic [39:0] core3_out_data,
    input  logic        core3_out_ready,

    // link inputs
    input  logic        link_n_in_valid,
    input  logic [39:0] link_n_in_data,
    output logic        link_n_in_ready,
    input  logic        link_s_in_valid,
    input  logic [39:0] link_s_in_data,
    output logic        link_s_in_ready,
    input  logic        link_e_in_valid,
    input  logic [39:0] link_e_in_data,
    output logic        link_e_in_ready,
    input  logic        link_w_in_valid,
    input  logic [39:0] link_w_in_data,
    output logic        link_w_in_ready,

    // link outputs
    output logic        link_n_out_valid,
    output logic [39:0] link_n_out_data,
    input  logic        link_n_out_ready,
    output logic        link_s_out_valid,
    output logic [39:0] link_s_out_data,
    input  logic        link_s_out_ready,
    output logic        link_e_out_valid,
    output logic [39:0] link_e_out_data,
    input  logic        link_e_out_ready,
    output logic        link_w_out_valid,
    output logic [39:0] link_w_out_data,
    input  logic        link_w_out_ready,

    // register port
    input  logic        reg_req,
    output logic        reg_ack,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic [31:0] reg_rdata,

    // test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

  // Ports by number: 0 to 3 core0 to core3, 4 link_n, 5 link_s, 6 link_e, 7 link_w
  logic [7:0]       in_valid;
  logic [7:0][39:0] in_data;
  logic [7:0]       in_ready;
  logic [7:0]       out_valid;
  logic [7:0][39:0] out_data;
  logic [7:0]       out_ready;

  logic             core_hold_n;
  logic             core_reset_n;
  logic             reg_hold_n;
  logic             reg_reset_n;
  logic             core_ports_on;
  logic             reg_port_on;

  logic [7:0]       head_valid;
  logic [7:0][39:0] head_data;
  logic [7:0]       pop;
  logic [1:0]       age;
  logic             select_valid;
  logic [9:0]       select_key;
  logic             packet_valid;
  logic [39:0]      packet;
  logic [2:0]       packet_port;
  logic             admitted_event;
  logic             age_drop_event;
  logic             unrouted_event;

  logic             lookup_valid;
  logic [39:0]      lookup_packet;
  logic [10:0]      lookup_pointer;
  logic [7:0]       lookup_count;
  logic             lookup_room;
  logic             default_valid;
  logic [39:0]      default_packet;
  logic [2:0]       default_port;
  logic             default_room;

  logic             request_level;
  logic             held_write;
  logic [15:0]      held_address;
  logic [31:0]      held_write_data;
  logic             acknowledge_level;
  logic [31:0]      core_read_data;
  logic             reg_ack_held;

  logic             routing_enable;
  logic [15:0]      routing_wait_limit;
  logic [9:0]       key_prefix;
  logic             age_write;
  logic [1:0]       age_write_data;

  logic             axon_access_valid;
  logic             axon_access_write;
  logic [9:0]       axon_access_index;
  logic [31:0]      axon_access_write_data;
  logic             axon_access_done;
  logic [31:0]      axon_access_read_data;
  logic             population_access_valid;
  logic             population_access_write;
  logic [10:0]      population_access_index;
  logic [63:0]      population_access_write_data;
  logic             population_access_done;
  logic [63:0]      population_access_read_data;
  logic             sparse_access_valid;
  logic             sparse_access_write;
  logic [9:0]       sparse_access_word;
  logic [31:0]      sparse_access_write_data;
  logic             sparse_access_done;
  logic [31:0]      sparse_access_read_data;

  logic [1:0]       walker_taken;
  logic [1:0][15:0] deal_rest;
  logic [1:0]       walker_started;
  logic [1:0]       deal_valid;
  logic [1:0][39:0] deal_packet;
  logic [1:0][51:0] deal_entry;
  logic [1:0]       sparse_request;
  logic [1:0][9:0]  sparse_word;
  logic [1:0]       sparse_grant;
  logic [1:0]       sparse_data_valid;
  logic [1:0][31:0] sparse_data;
  logic [1:0]       entry_valid;
  logic [1:0][2:0]  entry_port;
  logic [1:0][39:0] entry_data;
  logic [1:0]       entry_grant;
  logic [1:0]       entry_drop;

  logic [7:0]       queue_pop;
  logic [7:0]       queue_full;
  logic [7:0]       transport_valid;
  logic [7:0][39:0] transport_data;
  logic [1:0]       issued_events;
  logic [1:0]       wait_drop_events;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Synchronize each reset in its own domain
  reset_sync u_core_reset (
      .clk         (clk_core),
      .reset_pin_n (rst_core_n),
      .test_mode   (test_mode),
      .hold_n      (core_hold_n),
      .reset_n     (core_reset_n)
  );

  reset_sync u_reg_reset (
      .clk         (clk_reg),
      .reset_pin_n (rst_reg_n),
      .test_mode   (test_mode),
      .hold_n      (reg_hold_n),
      .reset_n     (reg_reset_n)
  );

  // Gather the input ports
  assign in_valid[0] = core0_in_valid;
  assign in_valid[1] = core1_in_valid;
  assign in_valid[2] = core2_in_valid;
  assign in_valid[3] = core3_in_valid;
  assign in_valid[4] = link_n_in_valid;
  assign in_valid[5] = link_s_in_valid;
  assign in_valid[6] = link_e_in_valid;
  assign in_valid[7] = link_w_in_valid;
  assign in_data[0]  = core0_in_data;
  assign in_data[1]  = core1_in_data;
  assign in_data[2]  = core2_in_data;
  assign in_data[3]  = core3_in_data;
  assign in_data[4]  = link_n_in_data;
  assign in_data[5]  = link_s_in_data;
  assign in_data[6]  = link_e_in_data;
  assign in_data[7]  = link_w_in_data;

  // Hold every handshake output low from the clock edge at which its domain's
  // hold output falls, one cycle before the logic behind it is reset, until
  // the edge at which that logic leaves reset. In functional mode both are
  // register outputs, so the handshake outputs change only on their own
  // clock's edges.
  assign core_ports_on = core_hold_n && core_reset_n;
  assign reg_port_on   = reg_hold_n && reg_reset_n;
  assign core0_in_ready = in_ready[0] && core_ports_on;
  assign core1_in_ready = in_ready[1] && core_ports_on;
  assign core2_in_ready = in_ready[2] && core_ports_on;
  assign core3_in_ready = in_ready[3] && core_ports_on;
  assign link_n_in_ready = in_ready[4] && core_ports_on;
  assign link_s_in_ready = in_ready[5] && core_ports_on;
  assign link_e_in_ready = in_ready[6] && core_ports_on;
  assign link_w_in_ready = in_ready[7] && core_ports_on;
  assign core0_out_valid = out_valid[0] && core_ports_on;
  assign core1_out_valid = out_valid[1] && core_ports_on;
  assign core2_out_valid = out_valid[2] && core_ports_on;
  assign core3_out_valid = out_valid[3] && core_ports_on;
  assign link_n_out_valid = out_valid[4] && core_ports_on;
  assign link_s_out_valid = out_valid[5] && core_ports_on;
  assign link_e_out_valid = out_valid[6] && core_ports_on;
  assign link_w_out_valid = out_valid[7] && core_ports_on;
  assign reg_ack = reg_ack_held && reg_port_on;

  // Drive the output ports
  assign core0_out_data = out_data[0];
  assign core1_out_data = out_data[1];
  assign core2_out_data = out_data[2];
  assign core3_out_data = out_data[3];
  assign link_n_out_data = out_data[4];
  assign link_s_out_data = out_data[5];
  assign link_e_out_data = out_data[6];
  assign link_w_out_data = out_data[7];
  assign out_ready[0] = core0_out_ready;
  assign out_ready[1] = core1_out_ready;
  assign out_ready[2] = core2_out_ready;
  assign out_ready[3] = core3_out_ready;
  assign out_ready[4] = link_n_out_ready;
  assign out_ready[5] = link_s_out_ready;
  assign out_ready[6] = link_e_out_ready;
  assign out_ready[7] = link_w_out_ready;

  // Input FIFOs
  for (genvar p = 0; p < 8; p++) begin : g_input
    input_fifo u_fifo (
        .clk            (clk_core),
        .reset_n        (core_reset_n),
        .test_enable    (scan_en),
        .routing_enable (routing_enable),
        .in_valid       (in_valid[p]),
        .in_data        (in_data[p]),
        .in_ready       (in_ready[p]),
        .head_valid     (head_valid[p]),
        .head_data      (head_data[p]),
        .pop            (pop[p])
    );
  end

  age_counter u_age (
      .clk        (clk_core),
      .reset_n    (core_reset_n),
      .age_tick   (age_tick),
      .write      (age_write),
      .write_data (age_write_data),
      .age        (age)
  );

  // A table access to the axon banks keeps the arbiter idle for its cycle
  input_arbiter u_arbiter (
      .clk            (clk_core),
      .reset_n        (core_reset_n),
      .test_enable    (scan_en),
      .head_valid     (head_valid),
      .head_data      (head_data),
      .pop            (pop),
      .lookup_room    (lookup_room),
      .table_stall    (axon_access_valid),
      .age            (age),
      .select_valid   (select_valid),
      .select_key     (select_key),
      .packet_valid   (packet_valid),
      .packet         (packet),
      .packet_port    (packet_port),
      .admitted_event (admitted_event),
      .age_drop_event (age_drop_event)
  );

  axon_lookup u_axon (
      .clk               (clk_core),
      .reset_n           (core_reset_n),
      .sram_hold_n       (core_hold_n),
      .test_enable       (scan_en),
      .key_prefix        (key_prefix),
      .select_valid      (select_valid),
      .select_key        (select_key),
      .packet_valid      (packet_valid),
      .packet            (packet),
      .packet_port       (packet_port),
      .access_valid      (axon_access_valid),
      .access_write      (axon_access_write),
      .access_index      (axon_access_index),
      .access_write_data (axon_access_write_data),
      .access_done       (axon_access_done),
      .access_read_data  (axon_access_read_data),
      .lookup_valid      (lookup_valid),
      .lookup_packet     (lookup_packet),
      .lookup_pointer    (lookup_pointer),
      .lookup_count      (lookup_count),
      .default_valid     (default_valid),
      .default_packet    (default_packet),
      .default_port      (default_port),
      .unrouted_event    (unrouted_event)
  );

  population_fetch u_population (
      .clk                          (clk_core),
      .reset_n                      (core_reset_n),
      .sram_hold_n                  (core_hold_n),
      .test_enable                  (scan_en),
      .lookup_valid                 (lookup_valid),
      .lookup_packet                (lookup_packet),
      .lookup_pointer               (lookup_pointer),
      .lookup_count                 (lookup_count),
      .default_room                 (default_room),
      .lookup_room                  (lookup_room),
      .population_access_valid      (population_access_valid),
      .population_access_write      (population_access_write),
      .population_access_index      (population_access_index),
      .population_access_write_data (population_access_write_data),
      .population_access_done       (population_access_done),
      .population_access_read_data  (population_access_read_data),
      .walker_taken                 (walker_taken),
      .walker_started               (walker_started),
      .deal_valid                   (deal_valid),
      .deal_packet                  (deal_packet),
      .deal_entry                   (deal_entry),
      .deal_rest                    (deal_rest)
  );

  // Fan-out walkers
  for (genvar w = 0; w < 2; w++) begin : g_walker
    fanout_walker u_walker (
        .clk                (clk_core),
        .reset_n            (core_reset_n),
        .test_enable        (scan_en),
        .population_valid   (deal_valid[w]),
        .population_packet  (deal_packet[w]),
        .population_entry   (deal_entry[w]),
        .population_rest    (deal_rest[w]),
        .population_started (walker_started[w]),
        .entry_taken        (walker_taken[w]),
        .sparse_request     (sparse_request[w]),
        .sparse_word        (sparse_word[w]),
        .sparse_grant       (sparse_grant[w]),
        .sparse_data_valid  (sparse_data_valid[w]),
        .sparse_data        (sparse_data[w]),
        .entry_valid        (entry_valid[w]),
        .entry_port         (entry_port[w]),
        .entry_data         (entry_data[w]),
        .entry_grant        (entry_grant[w]),
        .entry_drop         (entry_drop[w])
    );
  end

  sparse_arbiter u_sparse (
      .clk                      (clk_core),
      .reset_n                  (core_reset_n),
      .sram_hold_n              (core_hold_n),
      .test_enable              (scan_en),
      .walker_request           (sparse_request),
      .walker_word              (sparse_word),
      .walker_grant             (sparse_grant),
      .walker_data_valid        (sparse_data_valid),
      .walker_data              (sparse_data),
      .sparse_access_valid      (sparse_access_valid),
      .sparse_access_write      (sparse_access_write),
      .sparse_access_word       (sparse_access_word),
      .sparse_access_write_data (sparse_access_write_data),
      .sparse_access_done       (sparse_access_done),
      .sparse_access_read_data  (sparse_access_read_data)
  );

  crossbar #(
      .OUT_DEPTH (OUT_DEPTH)
  ) u_crossbar (
      .clk                (clk_core),
      .reset_n            (core_reset_n),
      .test_enable        (scan_en),
      .routing_wait_limit (routing_wait_limit),
      .walker_valid       (entry_valid),
      .walker_port        (entry_port),
      .walker_data        (entry_data),
      .walker_grant       (entry_grant),
      .walker_drop        (entry_drop),
      .default_valid      (default_valid),
      .default_packet     (default_packet),
      .default_port       (default_port),
      .default_room       (default_room),
      .queue_pop          (queue_pop),
      .queue_full         (queue_full),
      .transport_valid    (transport_valid),
      .transport_data     (transport_data),
      .issued_events      (issued_events),
      .wait_drop_events   (wait_drop_events)
  );

  // Output queues
  for (genvar p = 0; p < 8; p++) begin : g_output
    output_queue #(
        .OUT_DEPTH (OUT_DEPTH)
    ) u_queue (
        .clk         (clk_core),
        .reset_n     (core_reset_n),
        .test_enable (scan_en),
        .write_valid (transport_valid[p]),
        .write_data  (transport_data[p]),
        .out_valid   (out_valid[p]),
        .out_data    (out_data[p]),
        .out_ready   (out_ready[p]),
        .pop         (queue_pop[p]),
        .full        (queue_full[p])
    );
  end

  // Register port in its own clock domain
  reg_port u_reg_port (
      .clk               (clk_reg),
      .reset_n           (reg_reset_n),
      .test_enable       (scan_en),
      .reg_req           (reg_req),
      .reg_write         (reg_write),
      .reg_addr          (reg_addr),
      .reg_wdata         (reg_wdata),
      .reg_ack           (reg_ack_held),
      .reg_rdata         (reg_rdata),
      .request_level     (request_level),
      .held_write        (held_write),
      .held_address      (held_address),
      .held_write_data   (held_write_data),
      .acknowledge_level (acknowledge_level),
      .core_read_data    (core_read_data)
  );

  reg_file u_reg_file (
      .clk                          (clk_core),
      .reset_n                      (core_reset_n),
      .test_enable                  (scan_en),
      .request_level                (request_level),
      .held_write                   (held_write),
      .held_address                 (held_address),
      .held_write_data              (held_write_data),
      .acknowledge_level            (acknowledge_level),
      .read_data                    (core_read_data),
      .routing_enable               (routing_enable),
      .routing_wait_limit           (routing_wait_limit),
      .key_prefix                   (key_prefix),
      .age_write                    (age_write),
      .age_write_data               (age_write_data),
      .age                          (age),
      .admitted_event               (admitted_event),
      .age_drop_event               (age_drop_event),
      .unrouted_event               (unrouted_event),
      .issued_events                (issued_events),
      .wait_drop_events             (wait_drop_events),
      .axon_access_valid            (axon_access_valid),
      .axon_access_write            (axon_access_write),
      .axon_access_index            (axon_access_index),
      .axon_access_write_data       (axon_access_write_data),
      .axon_access_done             (axon_access_done),
      .axon_access_read_data        (axon_access_read_data),
      .population_access_valid      (population_access_valid),
      .population_access_write      (population_access_write),
      .population_access_index      (population_access_index),
      .population_access_write_data (population_access_write_data),
      .population_access_done       (population_access_done),
      .population_access_read_data  (population_access_read_data),
      .sparse_access_valid          (sparse_access_valid),
      .sparse_access_write          (sparse_access_write),
      .sparse_access_word           (sparse_access_word),
      .sparse_access_write_data     (sparse_access_write_data),
      .sparse_access_done           (sparse_access_done),
      .sparse_access_read_data      (sparse_access_read_data)
  );

endmodule
