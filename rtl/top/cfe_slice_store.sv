module cfe_slice_store (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        write_valid,
    input  logic        write_buffer,
    input  logic [7:0]  write_addr,
    input  logic [47:0] write_data,

    input  logic        read_valid,
    input  logic        read_buffer,
    input  logic [7:0]  read_addr,
    output logic [47:0] read_data0,
    output logic [47:0] read_data1
);

    // the merge writes the open buffer and clustering reads the closed one, never the same
    logic [1:0][47:0] macro_data;

    for (genvar buffer = 0; buffer < 2; buffer++) begin : slice_buffer
        logic       writing;
        logic       reading;
        logic [7:0] addr;

        assign writing = write_valid && (write_buffer == buffer);
        assign reading = read_valid && (read_buffer == buffer);
        assign addr = writing ? write_addr : read_addr;

        cfe_sram_1p_256x48 memory (
            .clk(clk),
            .enable(writing || reading),
            .write_enable(writing),
            .addr(addr),
            .write_data(write_data),
            .read_data(macro_data[buffer])
        );
    end

    // read data registered at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data0 <= '0;
            read_data1 <= '0;
        end else begin
            read_data0 <= macro_data[0];
            read_data1 <= macro_data[1];
        end
    end

endmodule
