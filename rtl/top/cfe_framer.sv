module cfe_framer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        cluster_valid,
    input  logic [63:0] cluster_data,
    output logic        ring_full,
    output logic        ring_almost_full,

    input  logic        frame_valid,
    input  logic [5:0]  frame_slice,
    input  logic [8:0]  frame_clusters,
    input  logic [8:0]  frame_hits,
    input  logic [15:0] frame_drops,
    output logic        frame_ready,

    output logic        push,
    output logic [31:0] push_word,
    input  logic        space
);

    localparam logic [7:0] HEADER_MARK = 8'hC5;

    // crc-16/ccitt over one 32-bit word, most significant bit first
    function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [31:0] word);
        logic [15:0] value;
        logic        feedback;
        value = crc;
        for (int i = 31; i >= 0; i--) begin
            feedback = value[15] ^ word[i];
            value = {value[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
        end
        return value;
    endfunction

    // frame descriptors
    // three rows, so that the frames of slices 13, 14 and 15 can wait together and slice 0 of the
    // next orbit is clustered from its close
    logic [2:0][39:0] descriptors;
    logic [1:0]       descriptor_write;
    logic [1:0]       descriptor_read;
    logic [1:0]       descriptor_count;
    logic             descriptor_pop;
    logic [5:0]       current_slice;
    logic [8:0]       current_clusters;
    logic [8:0]       current_hits;
    logic [15:0]      current_drops;

    assign frame_ready = (descriptor_count != 2'd3);
    assign {current_slice, current_clusters, current_hits, current_drops} = descriptors[descriptor_read];

    for (genvar row = 0; row < 3; row++) begin : descriptor_storage
        logic        row_clk;
        logic        row_enable;
        logic [39:0] row_data;

        assign row_enable = frame_valid && (descriptor_write == 2'(row));

        cfe_clock_gate row_gate (
            .clk(clk),
            .enable(row_enable),
            .scan_en(scan_en),
            .gated_clk(row_clk)
        );

        always_ff @(posedge row_clk) begin
            row_data <= {frame_slice, frame_clusters, frame_hits, frame_drops};
        end

        assign descriptors[row] = row_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            descriptor_write <= '0;
            descriptor_read <= '0;
            descriptor_count <= '0;
        end else begin
            if (frame_valid) begin
                descriptor_write <= (descriptor_write == 2'd2) ? 2'd0 : descriptor_write + 1'b1;
            end
            if (descriptor_pop) begin
                descriptor_read <= (descriptor_read == 2'd2) ? 2'd0 : descriptor_read + 1'b1;
            end
            descriptor_count <= descriptor_count + 2'(frame_valid) - 2'(descriptor_pop);
        end
    end

    // cluster ring; writes from clustering take the port first
    logic [8:0]  ring_write;
    logic [8:0]  ring_read;
    logic        read_issue;
    logic [63:0] macro_data;
    logic [63:0] read_data;
    logic [8:0]  ring_used_next;

    cfe_sram_1p_256x64 cluster_buffer (
        .clk(clk),
        .enable(cluster_valid || read_issue),
        .write_enable(cluster_valid),
        .addr(cluster_valid ? ring_write[7:0] : ring_read[7:0]),
        .write_data(cluster_data),
        .read_data(macro_data)
    );

    // clustering decides a write a cycle before it arrives, so it takes the last free row only
    // while no other write is on its way
    assign ring_used_next = (ring_write + 9'(cluster_valid)) - (ring_read + 9'(read_issue));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_write <= '0;
            ring_read <= '0;
            ring_full <= 1'b0;
            ring_almost_full <= 1'b0;
            read_data <= '0;
        end else begin
            if (cluster_valid) begin
                ring_write <= ring_write + 1'b1;
            end
            if (read_issue) begin
                ring_read <= ring_read + 1'b1;
            end
            ring_full <= (ring_used_next == 9'd256);
            ring_almost_full <= (ring_used_next == 9'd255);
            read_data <= macro_data;
        end
    end

    // no write lands on a full ring
    always @(posedge clk) begin
        if (rst_n) begin
            ring_room: assert (!cluster_valid || ((ring_write - ring_read) != 9'd256));
        end
    end

    // read-ahead into two staged clusters
    logic             landing1;
    logic             landing2;
    logic [1:0][63:0] staged;
    logic             staged_write;
    logic             staged_read;
    logic [1:0]       staged_count;
    logic             staged_half;
    logic             staged_pop;
    logic [63:0]      staged_head;
    logic [8:0]       to_read;
    logic [8:0]       to_push;
    logic [2:0]       in_flight;

    assign in_flight = 3'(landing1) + 3'(landing2) + 3'(staged_count);
    assign read_issue = (to_read != '0) && (in_flight < 3'd2) && !cluster_valid;
    assign staged_head = staged[staged_read];

    for (genvar row = 0; row < 2; row++) begin : staged_storage
        logic        row_clk;
        logic        row_enable;
        logic [63:0] row_data;

        assign row_enable = landing2 && (staged_write == row);

        cfe_clock_gate row_gate (
            .clk(clk),
            .enable(row_enable),
            .scan_en(scan_en),
            .gated_clk(row_clk)
        );

        always_ff @(posedge row_clk) begin
            row_data <= read_data;
        end

        assign staged[row] = row_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            landing1 <= 1'b0;
            landing2 <= 1'b0;
            staged_write <= 1'b0;
            staged_read <= 1'b0;
            staged_count <= '0;
        end else begin
            landing1 <= read_issue;
            landing2 <= landing1;
            if (landing2) begin
                staged_write <= !staged_write;
            end
            if (staged_pop) begin
                staged_read <= !staged_read;
            end
            staged_count <= staged_count + 2'(landing2) - 2'(staged_pop);
        end
    end

    // frame sequence
    typedef enum logic [1:0] {
        IDLE,
        BODY,
        TRAILER
    } state_t;

    state_t      state;
    logic [15:0] crc;
    logic        crc_pending;
    logic        crc_restart;
    logic [31:0] crc_word;
    logic [31:0] header;
    logic        push_header;
    logic        push_cluster;
    logic        push_trailer;

    assign header = {HEADER_MARK, current_slice, current_clusters, current_hits};
    assign push_header = (state == IDLE) && (descriptor_count != 2'd0) && space;
    assign push_cluster = (state == BODY) && (staged_count != 2'd0) && space;
    // the crc takes each word a cycle after its push, so the trailer waits for the last one
    assign push_trailer = (state == TRAILER) && space && !crc_pending;
    assign staged_pop = push_cluster && staged_half;
    assign descriptor_pop = push_trailer;

    assign push = push_header || push_cluster || push_trailer;

    always_comb begin
        if (push_header) begin
            push_word = header;
        end else if (push_trailer) begin
            push_word = {current_drops, crc};
        end else if (staged_half) begin
            push_word = staged_head[31:0];
        end else begin
            push_word = staged_head[63:32];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            crc <= 16'hFFFF;
            crc_pending <= 1'b0;
            crc_restart <= 1'b0;
            crc_word <= '0;
            staged_half <= 1'b0;
            to_read <= '0;
            to_push <= '0;
        end else begin
            if (read_issue) begin
                to_read <= to_read - 1'b1;
            end
            crc_pending <= push_header || push_cluster;
            if (push_header || push_cluster) begin
                crc_restart <= push_header;
                crc_word <= push_word;
            end
            if (crc_pending) begin
                crc <= crc_step(crc_restart ? 16'hFFFF : crc, crc_word);
            end
            if (push_cluster) begin
                staged_half <= !staged_half;
            end
            if (staged_pop) begin
                to_push <= to_push - 1'b1;
            end

            case (state)
                IDLE: begin
                    if (push_header && (current_clusters == '0)) begin
                        state <= TRAILER;
                    end else if (push_header) begin
                        state <= BODY;
                        to_read <= current_clusters;
                        to_push <= current_clusters;
                    end
                end
                BODY: begin
                    if (staged_pop && (to_push == 9'd1)) begin
                        state <= TRAILER;
                    end
                end
                default: begin
                    if (push_trailer) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
