// Four-state reset run: no control output may be unknown once the resets are released
`timescale 1ns/1ps

module xcheck_tb;

    localparam real CORE_PERIOD_NS = 0.709;
    localparam real FH_PERIOD_NS = 2.56;
    localparam real REG_PERIOD_NS = 10.0;
    localparam real RESET_NS = 200.0;
    localparam real WATCH_NS = 1000.0;
    localparam int OUTPUTS = 7;

    logic clk_core = 1'b0;
    logic clk_fh = 1'b0;
    logic clk_reg = 1'b0;
    logic rst_n = 1'b0;

    logic         sec_tready;
    logic         iq_ready;
    logic [255:0] ant_data;
    logic         ant_first;
    logic         ant_valid;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [15:0]  scan_out;

    // The clocks start out of phase, as they would on the chip.
    initial begin
        #0.13;
        forever #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
    end
    initial begin
        #0.71;
        forever #(FH_PERIOD_NS / 2) clk_fh = ~clk_fh;
    end
    initial begin
        #2.9;
        forever #(REG_PERIOD_NS / 2) clk_reg = ~clk_reg;
    end

    // Inputs idle: no valid and no request. Data and sideband inputs are left unknown, since
    // nothing may depend on them while their valid is low.
    bfw dut (
        .clk_core   (clk_core),
        .clk_fh     (clk_fh),
        .clk_reg    (clk_reg),
        .rst_core_n (rst_n),
        .rst_fh_n   (rst_n),
        .rst_reg_n  (rst_n),
        .sec_tdata  ('x),
        .sec_tlast  (1'bx),
        .sec_tvalid (1'b0),
        .sec_tready (sec_tready),
        .iq_data    ('x),
        .iq_first   (1'bx),
        .iq_symbol  ('x),
        .iq_valid   (1'b0),
        .iq_ready   (iq_ready),
        .ant_data   (ant_data),
        .ant_first  (ant_first),
        .ant_valid  (ant_valid),
        .reg_req    (1'b0),
        .reg_write  (1'bx),
        .reg_addr   ('x),
        .reg_wdata  ('x),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .scan_en    (1'b0),
        .scan_in    ('0),
        .scan_out   (scan_out)
    );

    // control outputs, scan_out as one, and the antenna mute register
    logic [OUTPUTS-1:0] control;
    string names [OUTPUTS] = '{"sec_tready", "iq_ready", "ant_valid", "ant_first", "reg_ack", "scan_out", "ANT_MUTE"};
    assign control = {sec_tready, iq_ready, ant_valid, ant_first, reg_ack, ^scan_out, ^dut.u_regs.config_ant_mute};

    bit    watching = 1'b0;
    bit    unknown [OUTPUTS];
    real   first_unknown [OUTPUTS];
    string first_value [OUTPUTS];
    real   known_since [OUTPUTS] = '{default: -1.0};

    function automatic string padded(string text, int width);
        while (text.len() < width) begin
            text = {text, " "};
        end
        return text;
    endfunction

    function automatic logic bit_of(int index);
        return control[OUTPUTS - 1 - index];
    endfunction

    task automatic look();
        for (int index = 0; index < OUTPUTS; index++) begin
            logic value = bit_of(index);
            if ($isunknown(value)) begin
                known_since[index] = -1.0;
                if (watching && !unknown[index]) begin
                    unknown[index] = 1'b1;
                    first_unknown[index] = $realtime;
                    first_value[index] = $sformatf("%b", value);
                end
            end else if (known_since[index] < 0.0) begin
                known_since[index] = $realtime;
            end
        end
    endtask

    always @(control) begin
        look();
    end

    always @(negedge clk_core) begin
        look();
    end

    initial begin
        int failures;

        #(RESET_NS);
        rst_n = 1'b1;
        watching = 1'b1;
        look();
        #(WATCH_NS);

        failures = 0;
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown[index]) begin
                $display("%s  FAIL  %s at %.3f ns", padded(names[index], 10), first_value[index], first_unknown[index]);
                failures++;
            end else begin
                $display("%s  pass  known from %.3f ns", padded(names[index], 10), known_since[index]);
            end
        end
        if (failures > 0) begin
            $display("xcheck: FAIL, %0d of %0d control outputs unknown after reset", failures, OUTPUTS);
            $error("control output unknown after reset");
        end else begin
            $display("xcheck: PASS, %0d control outputs known from the release at %.0f ns to %.0f ns",
                     OUTPUTS, RESET_NS, RESET_NS + WATCH_NS);
        end
        $finish;
    end

endmodule
