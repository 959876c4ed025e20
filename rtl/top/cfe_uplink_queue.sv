module cfe_uplink_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        push,
    input  logic [31:0] push_word,
    output logic        space,

    output logic [31:0] up_data,
    output logic        up_valid,
    input  logic        up_ready
);

    // three rows behind the output register, written by push alone
    logic [2:0][31:0] rows;
    logic [1:0]       write_pointer;
    logic [1:0]       read_pointer;
    logic [1:0]       count;
    logic [31:0]      head;
    logic             stored;

    assign head = rows[read_pointer];
    assign stored = (count != 2'd0);
    assign space = (count != 2'd3);

    for (genvar row = 0; row < 3; row++) begin : storage
        logic        row_clk;
        logic        row_enable;
        logic [31:0] row_data;

        assign row_enable = push && (write_pointer == 2'(row));

        cfe_clock_gate row_gate (
            .clk(clk),
            .enable(row_enable),
            .scan_en(scan_en),
            .gated_clk(row_clk)
        );

        always_ff @(posedge row_clk) begin
            row_data <= push_word;
        end

        assign rows[row] = row_data;
    end

    // next values with and without up_ready, so up_ready only selects between registered choices
    logic        refill_ready;
    logic        refill_idle;
    logic [31:0] data_ready;
    logic [31:0] data_idle;
    logic        valid_ready;
    logic        valid_idle;
    logic [1:0]  read_next;
    logic [1:0]  count_pushed;
    logic [1:0]  count_popped;

    assign refill_ready = stored;
    assign refill_idle = stored && !up_valid;
    assign data_ready = stored ? head : up_data;
    assign data_idle = up_valid ? up_data : head;
    assign valid_ready = stored;
    assign valid_idle = stored || up_valid;
    assign read_next = (read_pointer == 2'd2) ? 2'd0 : read_pointer + 1'b1;
    assign count_pushed = count + 2'(push);
    assign count_popped = count_pushed - 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            up_data <= '0;
            up_valid <= 1'b0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            up_data <= up_ready ? data_ready : data_idle;
            up_valid <= up_ready ? valid_ready : valid_idle;
            read_pointer <= (up_ready ? refill_ready : refill_idle) ? read_next : read_pointer;
            count <= (up_ready ? refill_ready : refill_idle) ? count_popped : count_pushed;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else if (push) begin
            write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 1'b1;
        end
    end

endmodule
