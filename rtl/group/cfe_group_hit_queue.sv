module cfe_group_hit_queue #(
    parameter int PORTS = 2
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    flush,

    input  logic [PORTS-1:0]        write_valid,
    input  logic [PORTS-1:0][47:0]  write_record,
    input  logic [13:0]             accepted_time,

    input  logic                    hit_ready,
    output logic                    hit_valid,
    output logic                    hit_record,
    output logic [47:0]             hit_data,
    output logic [13:0]             hit_wm
);

    localparam int DEPTH = 16;

    // local clear
    logic clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear <= 1'b0;
        end else begin
            clear <= flush;
        end
    end

    // watermark
    // 80 samples back in real distance, so that the 532 unused counts at an orbit boundary
    // never lift the watermark above a record still in a peak window
    localparam logic [13:0] WATERMARK_RESET = 14'(-612);

    logic [13:0] watermark;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            watermark <= WATERMARK_RESET;
        end else if (accepted_time[11:0] >= 12'd80) begin
            watermark <= accepted_time - 14'd80;
        end else begin
            watermark <= accepted_time - 14'd612;
        end
    end

    // write side
    logic [3:0]       head;
    logic [3:0]       tail;
    logic [4:0]       space;
    logic [PORTS-1:0] written;
    logic             overflow_pending;
    logic [2:0]       written_count;

    always_comb begin
        written_count = '0;
        for (int port = 0; port < PORTS; port++) begin
            written[port] = write_valid[port] && 5'(port) < space;
            written_count = written_count + {2'd0, written[port]};
        end
    end

    // storage rows
    logic [61:0] rows [DEPTH];
    logic [46:0] port_record [PORTS];
    logic [PORTS-1:0] port_overflow;

    for (genvar port = 0; port < PORTS; port++) begin : record_port
        assign port_record[port] = write_record[port][47:1];
        assign port_overflow[port] = (port == 0) && overflow_pending;
    end

    for (genvar row = 0; row < DEPTH; row++) begin : storage
        logic             row_clk;
        logic             row_write;
        logic [61:0]      row_data;
        logic [61:0]      row_value;

        // the row clock runs only when a port writes it, so the data needs no default
        always_comb begin
            row_write = 1'b0;
            row_data = {watermark, port_record[0], port_overflow[0]};
            for (int port = 0; port < PORTS; port++) begin
                if (written[port] && tail + 4'(port) == 4'(row)) begin
                    row_write = 1'b1;
                end
                if (port > 0 && written[port] && tail + 4'(port) == 4'(row)) begin
                    row_data = {watermark, port_record[port], port_overflow[port]};
                end
            end
        end

        cfe_clock_gate row_gate (
            .clk(clk),
            .enable(row_write),
            .scan_en(scan_en),
            .gated_clk(row_clk)
        );

        always_ff @(posedge row_clk) begin
            row_value <= row_data;
        end

        assign rows[row] = row_value;
    end

    // read side
    logic        ready_reg;
    logic        empty;
    logic        send;
    logic [61:0] head_entry;
    logic [13:0] last_watermark;
    logic [4:0]  space_next;

    assign head_entry = rows[head];
    assign send = ready_reg && !clear && (!empty || watermark != last_watermark);

    always_comb begin
        if (clear) begin
            space_next = 5'(DEPTH);
        end else if (send && !empty) begin
            space_next = space - {2'd0, written_count} + 5'd1;
        end else begin
            space_next = space - {2'd0, written_count};
        end
    end

    // the empty flag is kept as its own register, so the output registers do not wait on the count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= '0;
            tail <= '0;
            space <= 5'(DEPTH);
            empty <= 1'b1;
            overflow_pending <= 1'b0;
            ready_reg <= 1'b0;
            last_watermark <= WATERMARK_RESET;
            hit_valid <= 1'b0;
            hit_record <= 1'b0;
            hit_data <= '0;
            hit_wm <= '0;
        end else begin
            ready_reg <= hit_ready;
            space <= space_next;
            empty <= space_next == 5'(DEPTH);

            if (clear) begin
                head <= tail;
                overflow_pending <= 1'b0;
            end else begin
                tail <= tail + {1'b0, written_count};
                if (send && !empty) begin
                    head <= head + 4'd1;
                end
                if ((write_valid & ~written) != '0) begin
                    overflow_pending <= 1'b1;
                end else if (written[0]) begin
                    overflow_pending <= 1'b0;
                end
            end

            hit_valid <= send;
            if (send) begin
                hit_record <= !empty;
                if (empty) begin
                    hit_data <= '0;
                    hit_wm <= watermark;
                    last_watermark <= watermark;
                end else begin
                    hit_data <= head_entry[47:0];
                    hit_wm <= head_entry[61:48];
                    last_watermark <= head_entry[61:48];
                end
            end
        end
    end

endmodule
