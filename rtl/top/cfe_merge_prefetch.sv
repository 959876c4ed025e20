module cfe_merge_prefetch #(
    parameter int DEPTH = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        scan_en,

    input  logic        in_valid,
    input  logic        in_record,
    input  logic [47:0] in_data,
    input  logic [13:0] in_wm,
    output logic        credit_return,

    output logic        head_valid,
    output logic        head_record,
    output logic [47:0] head_data,
    output logic [13:0] head_wm,
    input  logic        pop
);

    // the head is a register of its own in front of DEPTH - 1 rows, so the merge compares
    // straight from flops
    localparam int ROWS = DEPTH - 1;
    localparam int POINTER_BITS = $clog2(ROWS);
    localparam int ENTRY_BITS = 1 + 48 + 14;

    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS:0]   count;
    logic                    read_accept;
    logic                    head_free;
    logic                    head_load;
    logic                    bypass;
    logic                    row_write;
    logic                    row_read;

    // the queue sends only against credits, so there is always room
    assign read_accept = pop && head_valid && !clear;
    assign head_free = !head_valid || read_accept;
    assign bypass = (count == '0);
    assign head_load = head_free && !clear && (!bypass || in_valid);
    assign row_read = head_free && !bypass && !clear;
    assign row_write = in_valid && !clear && !(head_free && bypass);

    // storage rows
    logic [ROWS-1:0][ENTRY_BITS-1:0] rows;

    for (genvar row = 0; row < ROWS; row++) begin : storage
        logic                  row_clk;
        logic                  row_enable;
        logic [ENTRY_BITS-1:0] row_data;

        assign row_enable = row_write && (write_pointer == row);

        cfe_clock_gate row_gate (
            .clk(clk),
            .enable(row_enable),
            .scan_en(scan_en),
            .gated_clk(row_clk)
        );

        always_ff @(posedge row_clk) begin
            row_data <= {in_record, in_data, in_wm};
        end

        assign rows[row] = row_data;
    end

    // head register
    logic                  head_clk;
    logic [ENTRY_BITS-1:0] head_entry;

    cfe_clock_gate head_gate (
        .clk(clk),
        .enable(head_load),
        .scan_en(scan_en),
        .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_entry <= bypass ? {in_record, in_data, in_wm} : rows[read_pointer];
    end

    assign {head_record, head_data, head_wm} = head_entry;

    // pointers
    function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
        return (pointer == POINTER_BITS'(ROWS - 1)) ? '0 : pointer + 1'b1;
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            head_valid <= 1'b0;
            credit_return <= 1'b0;
        end else if (clear) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            head_valid <= 1'b0;
            credit_return <= 1'b0;
        end else begin
            if (row_write) begin
                write_pointer <= advance(write_pointer);
            end
            if (row_read) begin
                read_pointer <= advance(read_pointer);
            end
            count <= count + (POINTER_BITS+1)'(row_write) - (POINTER_BITS+1)'(row_read);
            if (head_free) begin
                head_valid <= !bypass || in_valid;
            end
            credit_return <= read_accept;
        end
    end

endmodule
