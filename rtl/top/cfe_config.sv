module cfe_config (
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        core_rst_n,
    input  logic [3:0]  smp_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic [7:0]  cfg_data,
    input  logic        cfg_frame,

    output logic [3:0]  run_stop,
    output logic        time_pulse,
    output logic [1:0]  time_orbit,

    input  logic        core_clk,
    input  logic        core_sync_rst_n,
    input  logic        write_pop,
    output logic        write_empty,
    output logic [2:0]  write_target,
    output logic [7:0]  write_addr,
    output logic [15:0] write_data
);

    // reset
    // a core reset also clears the write side, so a core reset too short for cfg_clk is not missed
    logic reset_in_n;
    logic rst_n;

    assign reset_in_n = cfg_rst_n & core_rst_n;

    cfe_reset_sync reset_sync (
        .clk(cfg_clk),
        .rst_n_in(reset_in_n),
        .test_mode(test_mode),
        .rst_n_out(rst_n)
    );

    // first byte
    logic       is_write;
    logic       is_stop;
    logic       is_restart;
    logic       is_time_reset;
    logic [1:0] command_group;

    assign is_write = cfg_frame && cfg_data[7] && (cfg_data[3:0] == 4'd0);
    assign is_stop = cfg_frame && (cfg_data[7:2] == 6'b000100);
    assign is_restart = cfg_frame && (cfg_data[7:2] == 6'b001000);
    assign is_time_reset = cfg_frame && (cfg_data[7:2] == 6'b001100);
    assign command_group = cfg_data[1:0];

    // write packet
    logic       write_active;
    logic [1:0] byte_index;
    logic [2:0] target_reg;
    logic [7:0] addr_reg;
    logic [7:0] data_high_reg;
    logic       write_push;
    logic       fifo_full;

    // a write that finds the fifo full is lost
    assign write_push = write_active && !cfg_frame && (byte_index == 2'd3) && !fifo_full;

    always_ff @(posedge cfg_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_active <= 1'b0;
            byte_index <= '0;
            target_reg <= '0;
            addr_reg <= '0;
            data_high_reg <= '0;
        end else if (cfg_frame) begin
            write_active <= is_write;
            byte_index <= 2'd1;
            target_reg <= cfg_data[6:4];
        end else if (write_active) begin
            byte_index <= byte_index + 1'b1;
            if (byte_index == 2'd1) begin
                addr_reg <= cfg_data;
            end
            if (byte_index == 2'd2) begin
                data_high_reg <= cfg_data;
            end
            if (byte_index == 2'd3) begin
                write_active <= 1'b0;
            end
        end
    end

    // stop and restart levels
    // each group's run level holds the last command for it until the next one, so a group whose sample clock the
    // adc holds takes that command when its clock runs again. the level follows the group reset alone, which sets
    // it and the run state of the group clock unit to running at once
    for (genvar group = 0; group < 4; group++) begin : run_command
        logic group_rst_n;
        logic command;
        logic command_taken;
        logic command_stop;

        cfe_reset_sync group_reset_sync (
            .clk(cfg_clk),
            .rst_n_in(smp_rst_n[group]),
            .test_mode(test_mode),
            .rst_n_out(group_rst_n)
        );

        assign command = (is_stop || is_restart) && (command_group == group);

        always_ff @(posedge cfg_clk or negedge rst_n) begin
            if (!rst_n) begin
                command_taken <= 1'b0;
                command_stop <= 1'b0;
            end else begin
                command_taken <= command;
                command_stop <= is_stop;
            end
        end

        always_ff @(posedge cfg_clk or negedge group_rst_n) begin
            if (!group_rst_n) begin
                run_stop[group] <= 1'b0;
            end else if (command_taken) begin
                run_stop[group] <= command_stop;
            end
        end
    end

    // time-counter reset pulse
    // a second time-counter reset while the pulse is still counting is ignored, so the orbit
    // never changes under the pulse
    logic [2:0] time_count;
    logic       time_busy;

    assign time_busy = (time_count != 3'd0) || time_pulse;

    always_ff @(posedge cfg_clk or negedge rst_n) begin
        if (!rst_n) begin
            time_count <= '0;
            time_pulse <= 1'b0;
            time_orbit <= '0;
        end else if (is_time_reset && !time_busy) begin
            time_count <= 3'd4;
            time_orbit <= cfg_data[1:0];
        end else if (time_count != 3'd0) begin
            time_count <= time_count - 1'b1;
            time_pulse <= 1'b1;
        end else begin
            time_pulse <= 1'b0;
        end
    end

    // register writes to the core domain
    logic [26:0] fifo_write_data;
    logic [26:0] fifo_read_data;

    assign fifo_write_data = {target_reg, addr_reg, data_high_reg, cfg_data};

    cfe_async_fifo #(.WIDTH(27), .ADDR_BITS(2)) write_fifo (
        .write_clk(cfg_clk),
        .write_rst_n(rst_n),
        .write_enable(write_push),
        .write_data(fifo_write_data),
        .write_full(fifo_full),
        .read_clk(core_clk),
        .read_rst_n(core_sync_rst_n),
        .read_enable(write_pop),
        .read_data(fifo_read_data),
        .read_empty(write_empty),
        .scan_en(scan_en)
    );

    assign write_target = fifo_read_data[26:24];
    assign write_addr = fifo_read_data[23:16];
    assign write_data = fifo_read_data[15:0];

endmodule
