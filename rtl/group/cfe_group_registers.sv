module cfe_group_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        reg_valid,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_data,

    input  logic        sample_up,
    input  logic        pedestal_acknowledge,
    output logic        pedestal_request,
    output logic [83:0] pedestal_transfer,

    output logic [5:0]  decon_window,
    output logic [5:0]  avg_window,
    output logic [7:0]  decon_coef,
    output logic [2:0]  cfd_delay,
    output logic [2:0]  cfd_fraction,
    output logic [15:0] threshold,
    output logic [2:0]  energy_shift,
    output logic [5:0]  channel_enable,
    output logic        window_write
);

    localparam logic [7:0] ADDR_DECON_WINDOW = 8'h08;
    localparam logic [7:0] ADDR_AVG_WINDOW = 8'h09;
    localparam logic [7:0] ADDR_DECON_COEF = 8'h0a;
    localparam logic [7:0] ADDR_CFD = 8'h0b;
    localparam logic [7:0] ADDR_THRESHOLD = 8'h0c;
    localparam logic [7:0] ADDR_ENERGY_SHIFT = 8'h0d;
    localparam logic [7:0] ADDR_CHANNEL_ENABLE = 8'h0e;

    // pin registers
    logic        valid_reg;
    logic [7:0]  addr_reg;
    logic [15:0] data_reg;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_reg <= 1'b0;
            addr_reg <= '0;
            data_reg <= '0;
        end else begin
            valid_reg <= reg_valid;
            addr_reg <= reg_addr;
            data_reg <= reg_data;
        end
    end

    // configuration registers
    logic [6:0] select;
    logic [6:0] config_clk;

    assign select[0] = valid_reg && addr_reg == ADDR_DECON_WINDOW;
    assign select[1] = valid_reg && addr_reg == ADDR_AVG_WINDOW;
    assign select[2] = valid_reg && addr_reg == ADDR_DECON_COEF;
    assign select[3] = valid_reg && addr_reg == ADDR_CFD;
    assign select[4] = valid_reg && addr_reg == ADDR_THRESHOLD;
    assign select[5] = valid_reg && addr_reg == ADDR_ENERGY_SHIFT;
    assign select[6] = valid_reg && addr_reg == ADDR_CHANNEL_ENABLE;

    for (genvar r = 0; r < 7; r++) begin : config_gate
        cfe_clock_gate gate (
            .clk(clk),
            .enable(select[r]),
            .scan_en(scan_en),
            .gated_clk(config_clk[r])
        );
    end

    always_ff @(posedge config_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            decon_window <= 6'd15;
        end else begin
            decon_window <= data_reg[5:0];
        end
    end

    always_ff @(posedge config_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            avg_window <= 6'd7;
        end else begin
            avg_window <= data_reg[5:0];
        end
    end

    always_ff @(posedge config_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            decon_coef <= 8'd0;
        end else begin
            decon_coef <= data_reg[7:0];
        end
    end

    always_ff @(posedge config_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            cfd_delay <= 3'd3;
            cfd_fraction <= 3'd4;
        end else begin
            cfd_delay <= data_reg[2:0];
            cfd_fraction <= data_reg[5:3];
        end
    end

    always_ff @(posedge config_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            threshold <= 16'd200;
        end else begin
            threshold <= data_reg;
        end
    end

    always_ff @(posedge config_clk[5] or negedge rst_n) begin
        if (!rst_n) begin
            energy_shift <= 3'd0;
        end else begin
            energy_shift <= data_reg[2:0];
        end
    end

    always_ff @(posedge config_clk[6] or negedge rst_n) begin
        if (!rst_n) begin
            channel_enable <= 6'h3f;
        end else begin
            channel_enable <= data_reg[5:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_write <= 1'b0;
        end else begin
            window_write <= select[0] || select[1];
        end
    end

    // pedestal staging copy
    logic [5:0]       staging_select;
    logic [5:0]       staging_clk;
    logic [5:0][13:0] staging;

    for (genvar k = 0; k < 6; k++) begin : staging_row
        assign staging_select[k] = valid_reg && addr_reg == 8'(k);

        cfe_clock_gate gate (
            .clk(clk),
            .enable(staging_select[k]),
            .scan_en(scan_en),
            .gated_clk(staging_clk[k])
        );

        logic [13:0] value;

        always_ff @(posedge staging_clk[k] or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= data_reg[13:0];
            end
        end

        assign staging[k] = value;
    end

    // pedestal request
    // the transfer copy only changes together with the request toggle and is held until the
    // acknowledge returns, so the sample side reads it as a qualified crossing
    logic pending;
    logic outstanding;
    logic send;
    logic transfer_clk;

    assign outstanding = pedestal_request != pedestal_acknowledge;
    assign send = pending && !outstanding && sample_up;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            pedestal_request <= 1'b0;
        end else begin
            if (!sample_up || (|staging_select)) begin
                pending <= 1'b1;
            end else if (send) begin
                pending <= 1'b0;
            end
            if (send) begin
                pedestal_request <= !pedestal_request;
            end
        end
    end

    cfe_clock_gate transfer_gate (
        .clk(clk),
        .enable(send),
        .scan_en(scan_en),
        .gated_clk(transfer_clk)
    );

    always_ff @(posedge transfer_clk or negedge rst_n) begin
        if (!rst_n) begin
            pedestal_transfer <= '0;
        end else begin
            pedestal_transfer <= staging;
        end
    end

endmodule
