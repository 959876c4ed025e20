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

    // local clear and slot
    // the lanes' slot runs freely in the rotation, so the slot of the next cycle is known one cycle ahead
    logic       clear;
    logic [2:0] slot_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear <= 1'b0;
            slot_now <= 3'b001;
        end else begin
            clear <= flush;
            slot_now <= {slot == 2'd1, slot == 2'd0, slot == 2'd2};
        end
    end

    // candidates
    // candidate 3 lane + slot is the channel number, so the candidate index breaks ties
    logic [LANES-1:0][41:0] incoming;
    logic [HITS-1:0]        arriving;
    logic [HITS-1:0]        held;
    logic [HITS-1:0]        present;
    logic [4:0]             fine [HITS];
    logic [41:0]            held_record [HITS];
    logic [HITS-1:0]        held_valid;
    logic [4:0]             held_fine [HITS];

    for (genvar lane = 0; lane < LANES; lane++) begin : incoming_lane
        assign incoming[lane] = {hit_coarse[lane], hit_fine[lane], hit_energy[lane], hit_flags[lane]};
    end

    for (genvar i = 0; i < HITS; i++) begin : candidate
        localparam int LANE = i / 3;
        localparam int SLOT = i % 3;

        assign arriving[i] = slot_now[SLOT] && hit_valid[LANE] && !clear;

        if (SLOT == 0) begin : older_two
            assign held[i] = (slot_now[1] || slot_now[2]) && held_valid[i];
        end else if (SLOT == 1) begin : older_one
            assign held[i] = slot_now[2] && held_valid[i];
        end else begin : newest
            assign held[i] = 1'b0;
        end

        assign present[i] = arriving[i] || held[i];

        if (SLOT == 2) begin : direct
            assign fine[i] = hit_fine[LANE];
            assign held_valid[i] = 1'b0;
            assign held_fine[i] = '0;
            assign held_record[i] = '0;
        end else begin : collected
            logic        collect_clk;
            logic        collect_valid;
            logic [41:0] collect_record;

            assign fine[i] = slot_now[SLOT] ? hit_fine[LANE] : collect_record[27:23];

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    collect_valid <= 1'b0;
                end else if (slot_now[SLOT]) begin
                    collect_valid <= arriving[i];
                end
            end

            // record rows hold data only behind their valid bit
            cfe_clock_gate collect_gate (
                .clk(clk),
                .enable(slot_now[SLOT] && hit_valid[LANE]),
                .scan_en(scan_en),
                .gated_clk(collect_clk)
            );

            always_ff @(posedge collect_clk) begin
                collect_record <= incoming[LANE];
            end

            assign held_valid[i] = collect_valid;
            assign held_fine[i] = collect_record[27:23];
            assign held_record[i] = collect_record;
        end
    end

    // rank insertion
    // each arriving hit counts the present hits ahead of it, and each held hit adds the arrivals ahead of it,
    // so the ranks are complete when the last slot of the rotation arrives
    logic [HITS-1:0]           ahead [HITS];
    logic [2:0]                rank [HITS];
    logic [2:0]                rank_next [HITS];

    always_comb begin
        for (int i = 0; i < HITS; i++) begin
            for (int j = 0; j < HITS; j++) begin
                if (j < i) begin
                    ahead[i][j] = fine[j] <= fine[i];
                end else begin
                    ahead[i][j] = fine[j] < fine[i];
                end
            end
        end
    end

    always_comb begin
        for (int i = 0; i < HITS; i++) begin
            if (arriving[i]) begin
                rank_next[i] = '0;
            end else begin
                rank_next[i] = rank[i];
            end
            for (int j = 0; j < HITS; j++) begin
                if (j != i && ahead[i][j] && (arriving[j] || (arriving[i] && held[j]))) begin
                    rank_next[i] = rank_next[i] + 3'd1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < HITS; i++) begin
                rank[i] <= '0;
            end
        end else begin
            for (int i = 0; i < HITS; i++) begin
                rank[i] <= rank_next[i];
            end
        end
    end

    // sorted batch
    // the rotation's records are kept in candidate order with a one-hot choice per output position,
    // and leave over the next rotation, LANES a cycle
    logic                      batch_clk;
    logic [41:0]               batch_record [HITS];
    logic [HITS-1:0]           batch_choice [HITS];

    cfe_clock_gate batch_gate (
        .clk(clk),
        .enable(slot_now[2]),
        .scan_en(scan_en),
        .gated_clk(batch_clk)
    );

    always_ff @(posedge batch_clk) begin
        for (int i = 0; i < HITS; i++) begin
            if (i % 3 == 2) begin
                batch_record[i] <= incoming[i / 3];
            end else begin
                batch_record[i] <= held_record[i];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int position = 0; position < HITS; position++) begin
                batch_choice[position] <= '0;
            end
        end else if (clear) begin
            for (int position = 0; position < HITS; position++) begin
                batch_choice[position] <= '0;
            end
        end else if (slot_now[2]) begin
            for (int position = 0; position < HITS; position++) begin
                for (int i = 0; i < HITS; i++) begin
                    batch_choice[position][i] <= present[i] && rank_next[i] == 3'(position);
                end
            end
        end
    end

    // output registers
    logic [HITS-1:0]            step_choice [LANES];
    logic [LANES-1:0]           step_valid;
    logic [LANES-1:0][47:0]     step_record;

    always_comb begin
        for (int port = 0; port < LANES; port++) begin
            step_choice[port] = '0;
            for (int step = 0; step < 3; step++) begin
                if (slot_now[step]) begin
                    step_choice[port] = step_choice[port] | batch_choice[step*LANES + port];
                end
            end
            step_valid[port] = step_choice[port] != '0;
            step_record[port] = '0;
            for (int i = 0; i < HITS; i++) begin
                if (step_choice[port][i]) begin
                    step_record[port] = step_record[port] | {5'(i), batch_record[i], 1'b0};
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= '0;
            write_record <= '0;
        end else begin
            write_valid <= step_valid & {LANES{!clear}};
            write_record <= step_record;
        end
    end

endmodule
