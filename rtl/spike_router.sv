// Spike router top level

module spike_router (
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

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule
