module cfe_group_capture (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    input  logic          run,
    input  logic [13:0]   time_count,
    input  logic [95:0]   adc_data,

    input  logic          pedestal_request,
    output logic          pedestal_acknowledge,
    input  logic [83:0]   pedestal_transfer,

    output logic          write_enable,
    output logic [122:0]  write_data,
    input  logic          write_full
);

    // pin registers
    logic [95:0] adc_reg;
    logic        run_reg;
    logic [13:0] time_reg;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_reg <= '0;
            run_reg <= 1'b0;
            time_reg <= '0;
        end else begin
            adc_reg <= adc_data;
            run_reg <= run;
            time_reg <= time_count;
        end
    end

    // pedestal load
    // the request is compared at the port, so a request synchronized while the clock was stopped
    // loads the pedestals at the first gated edge, ahead of the sample captured at that edge
    logic        pedestal_load;
    logic        pedestal_clk;
    logic [83:0] pedestal;

    assign pedestal_load = pedestal_request != pedestal_acknowledge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pedestal_acknowledge <= 1'b0;
        end else begin
            pedestal_acknowledge <= pedestal_request;
        end
    end

    cfe_clock_gate pedestal_gate (
        .clk(clk),
        .enable(pedestal_load),
        .scan_en(scan_en),
        .gated_clk(pedestal_clk)
    );

    always_ff @(posedge pedestal_clk or negedge rst_n) begin
        if (!rst_n) begin
            pedestal <= '0;
        end else begin
            pedestal <= pedestal_transfer;
        end
    end

    // sample checks and pedestal subtraction
    logic [5:0]      gain;
    logic [5:0]      parity_error;
    logic [5:0]      saturated;
    logic [5:0][14:0] sample;

    for (genvar k = 0; k < 6; k++) begin : channel
        logic [15:0] word;
        assign word = adc_reg[16*k +: 16];
        assign gain[k] = word[14];
        assign parity_error[k] = ^word;
        assign saturated[k] = word[13:0] == 14'h3fff;
        assign sample[k] = {1'b0, word[13:0]} - {1'b0, pedestal[14*k +: 14]};
    end

    // start marker
    // a sample lost to a full fifo (far side in reset) also starts a new history
    logic start_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_pending <= 1'b1;
        end else if (!run_reg || write_full) begin
            start_pending <= 1'b1;
        end else begin
            start_pending <= 1'b0;
        end
    end

    assign write_enable = run_reg;
    assign write_data = {start_pending, time_reg, saturated, parity_error, gain, sample};

endmodule
