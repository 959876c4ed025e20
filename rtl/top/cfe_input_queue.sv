module cfe_input_queue #(
    parameter int GROUP = 0,
    parameter int DEPTH = 6,
    parameter int CREDITS = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        scan_en,

    input  logic        hit_valid,
    input  logic        hit_record,
    input  logic [47:0] hit_data,
    input  logic [13:0] hit_wm,
    output logic        hit_ready,

    output logic        out_valid,
    output logic        out_record,
    output logic [47:0] out_data,
    output logic [13:0] out_wm,
    input  logic        credit_return
);

    localparam int POINTER_BITS = $clog2(DEPTH);
    localparam int ENTRY_BITS = 1 + 48 + 14;
    localparam logic [4:0] CHANNEL_BASE = 5'(6 * GROUP);

    // write side
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS:0]   count;
    logic                    write_accept;
    logic                    send;
    logic [ENTRY_BITS-1:0]   write_entry;
    logic [47:0]             global_data;

    assign write_accept = hit_valid && !clear && (count != (POINTER_BITS+1)'(DEPTH));

    // channel 6N + k
    assign global_data = {hit_data[47:43] + CHANNEL_BASE, hit_data[42:0]};
    assign write_entry = {hit_record, global_data, hit_wm};

    // storage rows
    logic [DEPTH-1:0][ENTRY_BITS-1:0] rows;

    for (genvar row = 0; row < DEPTH; row++) begin : storage
        logic                  row_clk;
        logic                  row_enable;
        logic [ENTRY_BITS-1:0] row_data;

        assign row_enable = write_accept && (write_pointer == row);

        cfe_clock_gate row_gate (
            .clk(clk),
            .enable(row_enable),
            .scan_en(scan_en),
            .gated_clk(row_clk)
        );

        always_ff @(posedge row_clk) begin
            row_data <= write_entry;
        end

        assign rows[row] = row_data;
    end

    // credits for the prefetch beside the merge
    logic [2:0] credits;

    assign send = (count != '0) && (credits != 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits <= 3'(CREDITS);
        end else if (clear) begin
            credits <= 3'(CREDITS);
        end else begin
            credits <= credits - 3'(send) + 3'(credit_return);
        end
    end

    // pointers and space
    // hit_ready needs four free entries after this edge, since up to three entries are already
    // on their way when the partition sees it fall
    logic [POINTER_BITS:0] count_next;

    assign count_next = count + (POINTER_BITS+1)'(write_accept) - (POINTER_BITS+1)'(send);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            hit_ready <= 1'b0;
        end else if (clear) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            hit_ready <= 1'b0;
        end else begin
            if (write_accept) begin
                write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            end
            if (send) begin
                read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
            end
            count <= count_next;
            hit_ready <= (count_next <= (POINTER_BITS+1)'(DEPTH - 4));
        end
    end

    // long-wire stage toward the merge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_record <= 1'b0;
            out_data <= '0;
            out_wm <= '0;
        end else begin
            out_valid <= send && !clear;
            if (send) begin
                {out_record, out_data, out_wm} <= rows[read_pointer];
            end
        end
    end

endmodule
