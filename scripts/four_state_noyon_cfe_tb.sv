`timescale 1ns/1ps

module four_state_noyon_cfe_tb;

    logic        core_clk = 1'b0;
    logic [3:0]  smp_clk = '0;
    logic        cfg_clk = 1'b0;
    logic        resets_n = 1'b0;
    logic [95:0] adc_data [4];
    logic        up_valid;
    int          cycles = 2000;
    int          unknown = 0;
    bit          checking = 1'b0;

    always #3.75 core_clk = ~core_clk;

    initial begin
        #2.1;
        forever #12.5 cfg_clk = ~cfg_clk;
    end

    // sample clocks in four phases
    for (genvar group = 0; group < 4; group++) begin : sample
        initial begin
            #(1.0 + 5.3 * group);
            forever #12.5 smp_clk[group] = ~smp_clk[group];
        end

        always @(negedge smp_clk[group]) begin
            for (int channel = 0; channel < 6; channel++) begin
                adc_data[group][16 * channel +: 16] <= 16'($urandom);
            end
        end
    end

    noyon_cfe dut (
        .core_clk(core_clk),
        .core_rst_n(resets_n),
        .smp_clk0(smp_clk[0]),
        .smp_clk1(smp_clk[1]),
        .smp_clk2(smp_clk[2]),
        .smp_clk3(smp_clk[3]),
        .smp_rst_n0(resets_n),
        .smp_rst_n1(resets_n),
        .smp_rst_n2(resets_n),
        .smp_rst_n3(resets_n),
        .adc0_data(adc_data[0]),
        .adc1_data(adc_data[1]),
        .adc2_data(adc_data[2]),
        .adc3_data(adc_data[3]),
        .cfg_clk(cfg_clk),
        .cfg_rst_n(resets_n),
        .cfg_data(8'h00),
        .cfg_frame(1'b0),
        .up_data(),
        .up_valid(up_valid),
        .up_ready(1'b1),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in('0),
        .scan_out()
    );

    // one check per core cycle, ahead of the edge
    always @(negedge core_clk) begin
        if (checking && $isunknown(up_valid)) begin
            unknown++;
            if (unknown <= 10) $display("unknown up_valid=%b at %0.2f ns", up_valid, $realtime);
        end
    end

    initial begin
        void'($value$plusargs("cycles=%d", cycles));
        for (int group = 0; group < 4; group++) begin
            adc_data[group] = '0;
        end
        repeat (10) @(posedge cfg_clk);
        #1.7;
        resets_n = 1'b1;
        repeat (8) @(posedge cfg_clk);
        checking = 1'b1;
        repeat (cycles) @(posedge core_clk);
        checking = 1'b0;
        $display("checked up_valid for %0d core cycles, %0d unknown", cycles, unknown);
        $display("FOUR-STATE %s", unknown == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
