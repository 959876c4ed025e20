module cfe_group_hit_order #(
    parameter int LANES = 2
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    flush,

    input  logic [1:0]              slot,
    input  logic [LANES-1:0]        hit_valid,
    input  logic [LANES-1:0][13:0]  hit_coarse,
    input  logic [LANES-1:0][4:0]   hit_fine,
    input  logic [LANES-1:0][17:0]  hit_energy,
    input  logic [LANES-1:0][4:0]   hit_flags,

    output logic [LANES-1:0]        write_valid,
    output logic [LANES-1:0][47:0]  write_record
);

    localparam int HITS = 3 * LANES;

    // records as they leave the lanes, overflow bit still clear
    logic [LANES-1:0][47:0] incoming;

    for (genvar lane = 0; lane < LANES; lane++) begin : record
        logic [4:0] channel;
        assign channel = 5'(3 * lane) + {3'd0, slot};
        assign incoming[lane] = {channel, hit_coarse[lane], hit_fine[lane], hit_energy[lane], hit_flags[lane], 1'b0};
    end

    // collect slots 0 and 1 of the rotation
    logic [1:0]                    collect_clk;
    logic [1:0][LANES-1:0]         collect_valid;
    logic [1:0][LANES-1:0][47:0]   collect_record;

    for (genvar s = 0; s < 2; s++) begin : collect
        cfe_clock_gate gate (
            .clk(clk),
            .enable(slot == 2'(s)),
            .scan_en(scan_en),
            .gated_clk(collect_clk[s])
        );

        logic [LANES-1:0]       slot_valid;
        logic [LANES-1:0][47:0] slot_record;

        always_ff @(posedge collect_clk[s] or negedge rst_n) begin
            if (!rst_n) begin
                slot_valid <= '0;
                slot_record <= '0;
            end else begin
                slot_valid <= hit_valid & {LANES{!flush}};
                slot_record <= incoming;
            end
        end

        assign collect_valid[s] = slot_valid;
        assign collect_record[s] = slot_record;
    end

    // rank sort by fine time, then channel
    // all hits of one rotation share the coarse time, so fine time and channel order them;
    // candidate 3 lane + slot is the channel number, which breaks ties
    logic [HITS-1:0]        candidate_valid;
    logic [HITS-1:0][47:0]  candidate_record;
    logic [HITS-1:0][3:0]   rank;
    logic [4:0]             candidate_fine [HITS];

    for (genvar lane = 0; lane < LANES; lane++) begin : candidate
        assign candidate_valid[3*lane] = collect_valid[0][lane];
        assign candidate_valid[3*lane+1] = collect_valid[1][lane];
        assign candidate_valid[3*lane+2] = hit_valid[lane];
        assign candidate_record[3*lane] = collect_record[0][lane];
        assign candidate_record[3*lane+1] = collect_record[1][lane];
        assign candidate_record[3*lane+2] = incoming[lane];
        assign candidate_fine[3*lane] = collect_record[0][lane][28:24];
        assign candidate_fine[3*lane+1] = collect_record[1][lane][28:24];
        assign candidate_fine[3*lane+2] = hit_fine[lane];
    end

    always_comb begin
        for (int i = 0; i < HITS; i++) begin
            rank[i] = '0;
            for (int j = 0; j < HITS; j++) begin
                if (j != i && candidate_valid[j]) begin
                    if (candidate_fine[j] < candidate_fine[i]) begin
                        rank[i] = rank[i] + 4'd1;
                    end else if (candidate_fine[j] == candidate_fine[i] && j < i) begin
                        rank[i] = rank[i] + 4'd1;
                    end
                end
            end
        end
    end

    logic [HITS-1:0]        placed_valid;
    logic [HITS-1:0][47:0]  placed_record;

    always_comb begin
        placed_valid = '0;
        placed_record = '0;
        for (int position = 0; position < HITS; position++) begin
            for (int i = 0; i < HITS; i++) begin
                if (candidate_valid[i] && rank[i] == 4'(position)) begin
                    placed_valid[position] = 1'b1;
                    placed_record[position] = placed_record[position] | candidate_record[i];
                end
            end
        end
    end

    // sorted batch, written to the queue over the next rotation, LANES records a cycle
    logic                   sorted_clk;
    logic [HITS-1:0]        sorted_valid;
    logic [HITS-1:0][47:0]  sorted_record;

    cfe_clock_gate sorted_gate (
        .clk(clk),
        .enable(slot == 2'd2),
        .scan_en(scan_en),
        .gated_clk(sorted_clk)
    );

    always_ff @(posedge sorted_clk or negedge rst_n) begin
        if (!rst_n) begin
            sorted_valid <= '0;
            sorted_record <= '0;
        end else begin
            sorted_valid <= placed_valid & {HITS{!flush}};
            sorted_record <= placed_record;
        end
    end

    always_comb begin
        for (int port = 0; port < LANES; port++) begin
            write_valid[port] = 1'b0;
            write_record[port] = '0;
            for (int step = 0; step < 3; step++) begin
                if (slot == 2'(step)) begin
                    write_valid[port] = sorted_valid[step*LANES + port] && !flush;
                    write_record[port] = sorted_record[step*LANES + port];
                end
            end
        end
    end

endmodule
