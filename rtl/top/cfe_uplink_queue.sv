module cfe_uplink_queue (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        push,
    input  logic [31:0] push_word,
    output logic        space,

    output logic [31:0] up_data,
    output logic        up_valid,
    input  logic        up_ready
);

    // up_ready selects between two next values prepared from registers, so it passes one mux
    // on its way to every register of the queue
    logic [3:0][31:0] words;
    logic [2:0]       count;
    logic             pop;

    assign pop = up_ready && up_valid;
    assign up_data = words[0];
    assign space = (count != 3'd4);

    for (genvar k = 0; k < 4; k++) begin : slot
        logic [31:0] shifted;
        logic [31:0] held;

        if (k < 3) begin : inner
            assign shifted = (count > 3'(k + 1)) ? words[k+1]
                           : ((push && (count == 3'(k + 1))) ? push_word : words[k]);
        end else begin : last
            assign shifted = words[k];
        end

        assign held = (push && (count == 3'(k))) ? push_word : words[k];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                words[k] <= '0;
            end else begin
                words[k] <= pop ? shifted : held;
            end
        end
    end

    logic [2:0] count_pushed;
    logic [2:0] count_popped;

    assign count_pushed = count + 3'(push);
    assign count_popped = count_pushed - 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
            up_valid <= 1'b0;
        end else begin
            count <= pop ? count_popped : count_pushed;
            up_valid <= pop ? (count_popped != 3'd0) : (count_pushed != 3'd0);
        end
    end

endmodule
