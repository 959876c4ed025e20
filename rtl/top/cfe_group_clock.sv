module cfe_group_clock (
    input  logic        smp_clk,
    input  logic        smp_rst_n,
    input  logic        core_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic        run_stop,
    input  logic        time_pulse,
    input  logic [1:0]  time_orbit,

    input  logic        ped_req,

    output logic        group_clk,
    output logic        group_rst_n,
    output logic        partition_rst_n,
    output logic        smp_run,
    output logic [13:0] smp_time,
    output logic        smp_ped_req,
    output logic        clock_toggle,
    output logic        time_reset_toggle,
    output logic [1:0]  time_reset_orbit
);

    // resets
    // the counter and the run state follow the group reset alone; the partition's sample side
    // also follows the core reset
    logic combined_rst_n;

    assign combined_rst_n = smp_rst_n & core_rst_n;

    cfe_reset_sync group_reset_sync (
        .clk(smp_clk),
        .rst_n_in(smp_rst_n),
        .test_mode(test_mode),
        .rst_n_out(group_rst_n)
    );

    cfe_reset_sync partition_reset_sync (
        .clk(smp_clk),
        .rst_n_in(combined_rst_n),
        .test_mode(test_mode),
        .rst_n_out(partition_rst_n)
    );

    // command synchronizers
    // the orbit settles one cfg cycle before its pulse rises, so both pass the same two stages without a
    // skew hazard
    logic       run_stop_synced;
    logic       time_pulse_synced;
    logic [1:0] time_orbit_synced;

    cfe_sync #(.WIDTH(1)) stop_sync (
        .clk(smp_clk),
        .rst_n(group_rst_n),
        .d(run_stop),
        .q(run_stop_synced)
    );

    cfe_sync #(.WIDTH(3)) time_sync (
        .clk(smp_clk),
        .rst_n(group_rst_n),
        .d({time_pulse, time_orbit}),
        .q({time_pulse_synced, time_orbit_synced})
    );

    // time-counter reset edge
    logic time_pulse_seen;
    logic time_apply;

    assign time_apply = time_pulse_synced && !time_pulse_seen;

    always_ff @(posedge smp_clk or negedge group_rst_n) begin
        if (!group_rst_n) begin
            time_pulse_seen <= 1'b0;
        end else begin
            time_pulse_seen <= time_pulse_synced;
        end
    end

    // coarse time counter
    logic [13:0] time_counter;

    always_ff @(posedge smp_clk or negedge group_rst_n) begin
        if (!group_rst_n) begin
            time_counter <= '0;
        end else if (time_apply) begin
            time_counter <= {time_orbit_synced, 12'd0};
        end else begin
            time_counter <= time_counter + 1'b1;
        end
    end

    assign smp_time = time_counter;

    // applied time-counter resets, as a toggle for the core domain
    // the loaded orbit changes with the toggle and holds until the next load, so the core domain
    // samples it unsynchronized once it has seen the synchronized toggle move
    always_ff @(posedge smp_clk or negedge group_rst_n) begin
        if (!group_rst_n) begin
            time_reset_toggle <= 1'b0;
            time_reset_orbit <= '0;
        end else if (time_apply) begin
            time_reset_toggle <= !time_reset_toggle;
            time_reset_orbit <= time_orbit_synced;
        end
    end

    // stop and restart sequencer
    logic run_next;
    logic run_state;
    logic gate_enable;

    assign run_next = !run_stop_synced;

    always_ff @(posedge smp_clk or negedge group_rst_n) begin
        if (!group_rst_n) begin
            run_state <= 1'b1;
            gate_enable <= 1'b1;
        end else begin
            run_state <= run_next;
            gate_enable <= run_next || run_state;
        end
    end

    assign smp_run = run_state;

    // glitch-free gate
    cfe_clock_gate group_gate (
        .clk(smp_clk),
        .enable(gate_enable),
        .scan_en(scan_en),
        .gated_clk(group_clk)
    );

    // pedestal request, synchronized on the free-running clock so it waits out a stop
    cfe_sync #(.WIDTH(1)) pedestal_sync (
        .clk(smp_clk),
        .rst_n(partition_rst_n),
        .d(ped_req),
        .q(smp_ped_req)
    );

    // clock-loss detection
    always_ff @(posedge smp_clk or negedge group_rst_n) begin
        if (!group_rst_n) begin
            clock_toggle <= 1'b0;
        end else begin
            clock_toggle <= !clock_toggle;
        end
    end

endmodule
