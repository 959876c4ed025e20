`timescale 1ns/1ps

module four_state_cfe_group_tb;

    logic        core_clk = 1'b0;
    logic        smp_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        smp_rst_n = 1'b0;
    logic        smp_run = 1'b0;
    logic [13:0] smp_time = '0;
    logic [95:0] adc_data = '0;
    logic        hit_valid;
    logic        hit_record;
    logic        ped_req;
    int          cycles = 2000;
    int          unknown = 0;
    bit          checking = 1'b0;

    always #3.75 core_clk = ~core_clk;

    initial begin
        #1.3;
        forever #12.5 smp_clk = ~smp_clk;
    end

    cfe_group dut (
        .smp_clk(smp_clk),
        .smp_rst_n(smp_rst_n),
        .smp_run(smp_run),
        .smp_time(smp_time),
        .smp_ped_req(1'b0),
        .adc_data(adc_data),
        .ped_req(ped_req),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .reg_valid(1'b0),
        .reg_addr(8'h00),
        .reg_data(16'h0000),
        .hit_valid(hit_valid),
        .hit_record(hit_record),
        .hit_data(),
        .hit_wm(),
        .hit_ready(1'b1),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(8'h00),
        .scan_out()
    );

    // sample stream of known words
    always @(negedge smp_clk) begin
        smp_time <= smp_time + 14'd1;
        for (int channel = 0; channel < 6; channel++) begin
            adc_data[16 * channel +: 16] <= 16'($urandom);
        end
    end

    // one check per core cycle, ahead of the edge
    always @(negedge core_clk) begin
        if (checking) begin
            if ($isunknown(hit_valid)) begin
                unknown++;
                if (unknown <= 10) $display("unknown hit_valid=%b at %0.2f ns", hit_valid, $realtime);
            end
            if ($isunknown(hit_record)) begin
                unknown++;
                if (unknown <= 10) $display("unknown hit_record=%b at %0.2f ns", hit_record, $realtime);
            end
            if ($isunknown(ped_req)) begin
                unknown++;
                if (unknown <= 10) $display("unknown ped_req=%b at %0.2f ns", ped_req, $realtime);
            end
        end
    end

    initial begin
        void'($value$plusargs("cycles=%d", cycles));
        repeat (8) @(posedge smp_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        @(negedge smp_clk);
        smp_rst_n = 1'b1;
        smp_run = 1'b1;
        repeat (8) @(posedge smp_clk);
        checking = 1'b1;
        repeat (cycles) @(posedge core_clk);
        checking = 1'b0;
        $display("checked hit_valid hit_record ped_req for %0d core cycles, %0d unknown", cycles, unknown);
        $display("FOUR-STATE %s", unknown == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
