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

    localparam int POINTER_BITS = $clog2(DEPTH);
    localparam int ENTRY_BITS = 1 + 48 + 14;

    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS:0]   count;
    logic                    write_accept;
    logic                    read_accept;

    // the queue sends only against credits, so there is always room
    assign write_accept = in_valid && !clear;
    assign read_accept = pop && head_valid && !clear;
    assign head_valid = (count != '0);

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
            row_data <= {in_record, in_data, in_wm};
        end

        assign rows[row] = row_data;
    end

    assign {head_record, head_data, head_wm} = rows[read_pointer];

    // pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            credit_return <= 1'b0;
        end else if (clear) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            credit_return <= 1'b0;
        end else begin
            if (write_accept) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (read_accept) begin
                read_pointer <= read_pointer + 1'b1;
            end
            count <= count + (POINTER_BITS+1)'(write_accept) - (POINTER_BITS+1)'(read_accept);
            credit_return <= read_accept;
        end
    end

endmodule
