module cfe_async_fifo #(
    parameter int WIDTH = 32,
    parameter int ADDR_BITS = 3
) (
    input  logic             write_clk,
    input  logic             write_rst_n,
    input  logic             write_enable,
    input  logic [WIDTH-1:0] write_data,
    output logic             write_full,

    input  logic             read_clk,
    input  logic             read_rst_n,
    input  logic             read_enable,
    output logic [WIDTH-1:0] read_data,
    output logic             read_empty,

    input  logic             scan_en
);

    localparam int DEPTH = 1 << ADDR_BITS;

    // far-side reset
    // each side sees the other side's reset through a synchronizer and clears itself synchronously,
    // so an asynchronous reset of one side never disturbs flops that the other side's logic reads.
    // the pointer synchronizers have one stage more, so a pointer cleared by the far reset arrives
    // no earlier than the reset itself and is masked.
    logic write_peer_up;
    logic read_peer_up;

    cfe_sync #(.WIDTH(1)) write_peer_sync (
        .clk(write_clk),
        .rst_n(write_rst_n),
        .d(read_rst_n),
        .q(write_peer_up)
    );

    cfe_sync #(.WIDTH(1)) read_peer_sync (
        .clk(read_clk),
        .rst_n(read_rst_n),
        .d(write_rst_n),
        .q(read_peer_up)
    );

    logic [ADDR_BITS:0] read_gray;

    // write pointer
    logic [ADDR_BITS:0] write_pointer;
    logic [ADDR_BITS:0] write_gray;
    logic [ADDR_BITS:0] write_pointer_next;
    logic [ADDR_BITS:0] read_gray_synced;
    logic               write_accept;

    assign write_pointer_next = write_pointer + 1'b1;
    assign write_full = !write_peer_up
                     || (write_gray == {~read_gray_synced[ADDR_BITS:ADDR_BITS-1], read_gray_synced[ADDR_BITS-2:0]});
    assign write_accept = write_enable && !write_full;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else if (!write_peer_up) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else if (write_accept) begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    cfe_sync #(.WIDTH(ADDR_BITS + 1), .STAGES(3)) read_gray_sync (
        .clk(write_clk),
        .rst_n(write_rst_n),
        .d(read_gray),
        .q(read_gray_synced)
    );

    // storage rows
    logic [DEPTH-1:0][WIDTH-1:0] rows;

    for (genvar row = 0; row < DEPTH; row++) begin : storage
        logic             row_clk;
        logic [WIDTH-1:0] row_data;

        cfe_clock_gate row_gate (
            .clk(write_clk),
            .enable(write_accept && (write_pointer[ADDR_BITS-1:0] == ADDR_BITS'(row))),
            .scan_en(scan_en),
            .gated_clk(row_clk)
        );

        always_ff @(posedge row_clk) begin
            row_data <= write_data;
        end

        assign rows[row] = row_data;
    end

    // read pointer
    logic [ADDR_BITS:0] read_pointer;
    logic [ADDR_BITS:0] read_pointer_next;
    logic [ADDR_BITS:0] write_gray_synced;

    assign read_pointer_next = read_pointer + 1'b1;
    assign read_empty = !read_peer_up || (read_gray == write_gray_synced);
    assign read_data = rows[read_pointer[ADDR_BITS-1:0]];

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else if (!read_peer_up) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else if (read_enable && !read_empty) begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    cfe_sync #(.WIDTH(ADDR_BITS + 1), .STAGES(3)) write_gray_sync (
        .clk(read_clk),
        .rst_n(read_rst_n),
        .d(write_gray),
        .q(write_gray_synced)
    );

endmodule
