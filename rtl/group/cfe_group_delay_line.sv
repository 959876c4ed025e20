module cfe_group_delay_line (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        write_enable,
    input  logic [7:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [7:0]  read_addr,
    output logic [31:0] read_data
);

    logic [31:0] macro_read_data;

    cfe_sram_2p_256x32 memory (
        .clk(clk),
        .write_enable(write_enable),
        .write_addr(write_addr),
        .write_data(write_data),
        .read_enable(read_enable),
        .read_addr(read_addr),
        .read_data(macro_read_data)
    );

    // read data register at the macro pins, no logic in front of it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= macro_read_data;
        end
    end

    // the macro has no collision handling
    always @(posedge clk) begin
        if (rst_n) begin
            write_read_collision: assert (!(write_enable && read_enable && write_addr == read_addr));
        end
    end

endmodule
