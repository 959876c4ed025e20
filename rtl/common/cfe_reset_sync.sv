module cfe_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage1_reg;
    logic stage2_reg;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1_reg <= 1'b0;
            stage2_reg <= 1'b0;
        end else begin
            stage1_reg <= 1'b1;
            stage2_reg <= stage1_reg;
        end
    end

    // the port drives the reset directly in test mode, so it is controllable in shift
    assign rst_n_out = test_mode ? rst_n_in : stage2_reg;

endmodule
