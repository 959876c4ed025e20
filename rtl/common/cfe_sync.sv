module cfe_sync #(
    parameter int WIDTH = 1,
    parameter int STAGES = 2
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    // first stage takes the foreign signal and is kept off the scan chains
    logic [WIDTH-1:0] stage1_reg;
    logic [STAGES-2:0][WIDTH-1:0] stage_reg;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_reg <= '0;
            stage_reg <= '0;
        end else begin
            stage1_reg <= d;
            stage_reg[0] <= stage1_reg;
            for (int stage = 1; stage < STAGES - 1; stage++) begin
                stage_reg[stage] <= stage_reg[stage-1];
            end
        end
    end

    assign q = stage_reg[STAGES-2];

endmodule
