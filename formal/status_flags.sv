// Properties of the sticky event flags of STATUS, on the register block alone

// One flag against its event, a write of STATUS and the core reset, a cycle later
module status_flag_properties (
    input logic clock,
    input logic core_reset,
    input logic counted,
    input logic status_write,
    input logic write_bit,
    input logic counter_full,
    input logic counter_write,
    input logic flag
);

    logic checking = 1'b0;
    logic was_reset;
    logic was_counted;
    logic was_clear;
    logic was_zero_write;
    logic was_full;
    logic was_counter_write;
    logic was_flag;

    // last cycle's view
    always_ff @(posedge clock) begin
        checking <= 1'b1;
        was_reset <= core_reset;
        was_counted <= counted;
        was_clear <= status_write && write_bit;
        was_zero_write <= status_write && !write_bit;
        was_full <= counter_full;
        was_counter_write <= counter_write;
        was_flag <= flag;
    end

    always_ff @(posedge clock) begin
        if (checking) begin
            // set by every event, whatever its counter does
            if (!was_reset && was_counted)
                set_by_event: assert (flag);
            if (!was_reset && was_counted && was_full)
                set_when_saturated: assert (flag);
            if (!was_reset && was_counted && was_counter_write)
                set_when_counter_cleared: assert (flag);

            // event and clear together
            if (!was_reset && was_counted && was_clear)
                set_despite_clear: assert (flag);

            // write of 0 to the bit
            if (!was_reset && was_zero_write)
                kept_by_zero_write: assert (flag == (was_flag || was_counted));

            // core reset
            if (was_reset)
                cleared_by_reset: assert (!flag);

            // clear alone
            if (!was_reset && was_clear && !was_counted)
                cleared_by_write: assert (!flag);

            // nothing happens
            if (!was_reset && !was_counted && !was_clear)
                kept_when_idle: assert (flag == was_flag);
        end
    end

endmodule

// Both clocks of the block are driven by one clock that changes at every solver step, and the proof
// starts from any state of the block, reset or not. The core-side access registers can therefore hold
// any access in the first cycle, so tying the clocks together removes no case from these one-cycle
// properties.
module status_flags_check (
    input logic        scan_en,
    input logic        reg_reset_request,
    input logic        core_reset_request,
    input logic        core_reset,
    input logic        reg_req,
    input logic        reg_write,
    input logic [15:0] reg_addr,
    input logic [31:0] reg_wdata,
    input logic [1:0]  late_increment,
    input logic        missing_increment,
    input logic        drop_increment,
    input logic        reset_increment,
    input logic        beam_done,
    input logic [31:0] beam_read_data
);

    localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
    localparam logic [15:0] ADDRESS_LATE = 16'h0008;
    localparam logic [15:0] ADDRESS_MISSING = 16'h0009;
    localparam logic [15:0] ADDRESS_DROP = 16'h000a;
    localparam logic [15:0] ADDRESS_RESET = 16'h000b;

    // The front end reaches no enum constant through the hierarchy, so the state is given by value.
    localparam logic [1:0] BRIDGE_ACCESS = 2'd1;

    logic clock;

    step_clock u_clock (
        .clock (clock)
    );

    logic        reg_acknowledge;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic [3:0]  config_layers;
    logic [8:0]  config_num_prb;
    logic [4:0]  config_bundle_prb;
    logic [4:0]  config_out_shift;
    logic [7:0]  config_ant_mute;
    logic        beam_start;
    logic        beam_write;
    logic [7:0]  beam_number;
    logic [2:0]  beam_antenna;
    logic [31:0] beam_data;

    bfw_regs #(
        .N_ANT (8)
    ) dut (
        .clk_reg            (clock),
        .clk_core           (clock),
        .scan_en            (scan_en),
        .reg_reset_request  (reg_reset_request),
        .core_reset_request (core_reset_request),
        .core_reset         (core_reset),
        .reg_acknowledge    (reg_acknowledge),
        .reg_req            (reg_req),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata),
        .config_layers      (config_layers),
        .config_num_prb     (config_num_prb),
        .config_bundle_prb  (config_bundle_prb),
        .config_out_shift   (config_out_shift),
        .config_ant_mute    (config_ant_mute),
        .late_increment     (late_increment),
        .missing_increment  (missing_increment),
        .drop_increment     (drop_increment),
        .reset_increment    (reset_increment),
        .beam_start         (beam_start),
        .beam_write         (beam_write),
        .beam_number        (beam_number),
        .beam_antenna       (beam_antenna),
        .beam_data          (beam_data),
        .beam_done          (beam_done),
        .beam_read_data     (beam_read_data)
    );

    // register writes as the core takes them
    logic       register_write;
    logic       status_write;
    logic [4:1] counted;
    logic [4:1] counter_full;
    logic [4:1] counter_write;

    assign register_write = dut.register_write;
    assign status_write = register_write && dut.access_address == ADDRESS_STATUS;
    assign counted = {reset_increment, drop_increment, missing_increment, late_increment != 2'd0};
    assign counter_full = {dut.reset_count == 16'hffff, dut.drop_count == 16'hffff,
                           dut.missing_count == 16'hffff, dut.late_count == 16'hffff};
    assign counter_write = {register_write && dut.access_address == ADDRESS_RESET,
                            register_write && dut.access_address == ADDRESS_DROP,
                            register_write && dut.access_address == ADDRESS_MISSING,
                            register_write && dut.access_address == ADDRESS_LATE};

    // one checker per flag
    status_flag_properties flag_late (
        .clock         (clock),
        .core_reset    (core_reset),
        .counted       (counted[1]),
        .status_write  (status_write),
        .write_bit     (dut.access_data[1]),
        .counter_full  (counter_full[1]),
        .counter_write (counter_write[1]),
        .flag          (dut.status_flags[1])
    );

    status_flag_properties flag_missing (
        .clock         (clock),
        .core_reset    (core_reset),
        .counted       (counted[2]),
        .status_write  (status_write),
        .write_bit     (dut.access_data[2]),
        .counter_full  (counter_full[2]),
        .counter_write (counter_write[2]),
        .flag          (dut.status_flags[2])
    );

    status_flag_properties flag_drop (
        .clock         (clock),
        .core_reset    (core_reset),
        .counted       (counted[3]),
        .status_write  (status_write),
        .write_bit     (dut.access_data[3]),
        .counter_full  (counter_full[3]),
        .counter_write (counter_write[3]),
        .flag          (dut.status_flags[3])
    );

    status_flag_properties flag_reset (
        .clock         (clock),
        .core_reset    (core_reset),
        .counted       (counted[4]),
        .status_write  (status_write),
        .write_bit     (dut.access_data[4]),
        .counter_full  (counter_full[4]),
        .counter_write (counter_write[4]),
        .flag          (dut.status_flags[4])
    );

    // read path: a STATUS read answers with the flags of the cycle that takes it
    logic        checking = 1'b0;
    logic        was_status_read;
    logic [31:0] was_status;

    always_ff @(posedge clock) begin
        checking <= 1'b1;
        was_status_read <= dut.bridge_state == BRIDGE_ACCESS && !dut.access_beam && !dut.access_write
                        && dut.access_address == ADDRESS_STATUS;
        was_status <= {27'd0, dut.status_flags, dut.status_refused};
    end

    always_ff @(posedge clock) begin
        if (checking && was_status_read)
            status_read: assert (dut.response_data == was_status);
    end

endmodule
