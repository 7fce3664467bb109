// Core side of the register bridge: image capture, configuration buses, loader and status reads.
module tfp_config_bridge (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               apb_rst_n,

    // REQUEST FROM THE APB DOMAIN
    input  logic               request,
    input  logic [5:0]         request_address,
    input  logic [15:0]        channel_enable,
    input  logic [3:0]         pretrigger,
    input  logic               overlap_enable,
    input  logic [15:0][11:0]  baseline,
    input  logic [15:0][11:0]  threshold,
    input  logic [15:0][7:0]   rearm,
    input  logic [15:0][15:0]  gain,
    input  logic [15:0][15:0]  energy_offset,
    input  logic [15:0][15:0]  time_offset,
    input  logic [15:0][15:0]  walk,
    input  logic [8:0]         load_word,
    input  logic               load_matrix,
    input  logic [2:0]         load_partition,
    input  logic [63:0]        load_data,
    output logic               acknowledge,
    output logic [63:0]        response_data,
    output logic               response_error,

    // CONFIGURATION BUSES
    output logic [3:0]         cfg_valid,
    output logic               cfg_write,
    output logic [11:0]        cfg_addr,
    output logic [3:0][15:0]   cfg_wdata,
    input  logic [3:0]         cfg_ready,
    input  logic [3:0][15:0]   cfg_rdata,

    // STATUS SOURCES
    input  logic [3:0]         partition_trigger,
    input  logic [3:0]         partition_drop,
    input  logic [8:0]         fifo_fill,
    input  logic [31:0]        stale_count,
    input  logic [31:0]        core_lost_count,
    input  logic [47:0]        time_counter,
    input  logic [47:0]        origin,

    // ACTIVE CORRECTION VALUES
    output logic [15:0][15:0]  active_gain,
    output logic [15:0][15:0]  active_energy_offset,
    output logic [15:0][15:0]  active_time_offset,
    output logic [15:0][15:0]  active_walk
);

    // WORD INDEX OF THE CORE REGISTERS
    localparam logic [5:0] APPLY       = 6'h03;
    localparam logic [5:0] STATUS      = 6'h04;
    localparam logic [5:0] TRIGGERS    = 6'h05;
    localparam logic [5:0] DROPS       = 6'h06;
    localparam logic [5:0] STALE       = 6'h07;
    localparam logic [5:0] CORE_LOST   = 6'h08;
    localparam logic [5:0] TIME_LOW    = 6'h0A;
    localparam logic [5:0] TIME_HIGH   = 6'h0B;
    localparam logic [5:0] ORIGIN_LOW  = 6'h0C;
    localparam logic [5:0] ORIGIN_HIGH = 6'h0D;
    localparam logic [5:0] LOAD_WRITE  = 6'h13;
    localparam logic [5:0] LOAD_READ   = 6'h14;

    // BUS OPERATIONS
    localparam logic [2:0] OP_APPLY      = 3'd0;
    localparam logic [2:0] OP_DISABLE    = 3'd1;
    localparam logic [2:0] OP_STATUS     = 3'd2;
    localparam logic [2:0] OP_LOAD_WRITE = 3'd3;
    localparam logic [2:0] OP_LOAD_READ  = 3'd4;

    // Partition word addresses below 0x920 are taken from the step number.
    localparam logic [4:0] STEP_LAST_SHADOW = 5'h0E;
    localparam logic [4:0] STEP_CONTROL     = 5'h10;
    localparam logic [4:0] STEP_COMMIT      = 5'h11;
    localparam logic [4:0] STEP_STATUS      = 5'h12;
    localparam logic [4:0] STEP_LANE_0      = 5'h04;
    localparam logic [4:0] STEP_LANE_3      = 5'h07;

    typedef enum logic [2:0] {
        IDLE,
        CAPTURE,
        VALIDATE,
        BUS_ISSUE,
        BUS_WAIT,
        RESPOND
    } state_t;

    // CROSSINGS
    logic request_seen;
    logic apb_alive;
    logic apb_alive_previous;
    logic apb_reset_seen;

    tfp_sync u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request),
        .data_out (request_seen)
    );

    tfp_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_apb_alive_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (apb_rst_n),
        .data_out (apb_alive)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            apb_alive_previous <= 1'b1;
        end else begin
            apb_alive_previous <= apb_alive;
        end
    end

    assign apb_reset_seen = apb_alive_previous && !apb_alive;

    // SEQUENCER STATE
    state_t     state;
    logic [2:0] operation;
    logic [4:0] step;
    logic [1:0] validate_count;
    logic [3:0] bus_mask;
    logic [3:0] bus_done;
    logic       disable_pending;
    logic       applied;
    logic       start_request;
    logic       start_disable;

    assign start_disable = (state == IDLE) && disable_pending;
    assign start_request = (state == IDLE) && !disable_pending && request_seen;

    // REQUEST CAPTURE
    logic        command_clk;
    logic [5:0]  command_address;
    logic [8:0]  command_word;
    logic        command_matrix;
    logic [2:0]  command_partition;
    logic [63:0] command_data;

    tfp_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (start_request),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
        command_address <= request_address;
        command_word <= load_word;
        command_matrix <= load_matrix;
        command_partition <= load_partition;
        command_data <= load_data;
    end

    // CORE IMAGE
    // The image is taken on one edge and used only after the validation
    // window shows no APB reset, because a reset that lands on the capture
    // edge leaves a mix of old values and defaults. Baseline, threshold and
    // re-arm are not copied. The bus steps read them from the register file,
    // which holds them while APPLY keeps the APB transfer waiting.
    logic                image_clk;
    logic                image_capture;
    logic [15:0]         image_enable;
    logic [3:0]          image_pretrigger;
    logic                image_overlap;
    logic [15:0][15:0]   image_gain;
    logic [15:0][15:0]   image_energy_offset;
    logic [15:0][15:0]   image_time_offset;
    logic [15:0][15:0]   image_walk;

    assign image_capture = (state == CAPTURE) && (command_address == APPLY);

    tfp_clock_gate u_image_gate (
        .clk         (clk),
        .enable      (image_capture),
        .test_enable (scan_en),
        .gated_clk   (image_clk)
    );

    always_ff @(posedge image_clk) begin
        image_pretrigger <= pretrigger;
        image_overlap <= overlap_enable;
        image_gain <= gain;
        image_energy_offset <= energy_offset;
        image_time_offset <= time_offset;
        image_walk <= walk;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            image_enable <= 16'd0;
        end else if (apb_reset_seen) begin
            image_enable <= 16'd0;
        end else if (image_capture) begin
            image_enable <= channel_enable;
        end
    end

    // ACTIVE VALUES
    logic       apply_accepted;
    logic       active_clk;
    logic [3:0] applied_pretrigger;
    logic       applied_overlap;

    assign apply_accepted = (state == VALIDATE) && (validate_count == 2'd0) && apb_alive && request_seen &&
                            (command_address == APPLY);

    tfp_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (apply_accepted),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
        active_gain <= image_gain;
        active_energy_offset <= image_energy_offset;
        active_time_offset <= image_time_offset;
        active_walk <= image_walk;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            applied_pretrigger <= 4'd0;
            applied_overlap <= 1'b0;
        end else if (apply_accepted) begin
            applied_pretrigger <= image_pretrigger;
            applied_overlap <= image_overlap;
        end
    end

    // STEP DECODE
    logic            step_write;
    logic [11:0]     step_address;
    logic [3:0][15:0] step_data;
    logic [4:0]      step_next;
    logic            step_last;
    logic [1:0]      lane;
    logic [3:0]      load_mask;

    assign lane = step[1:0];
    assign load_mask = command_partition[2] ? 4'b1111 : (4'b0001 << command_partition[1:0]);

    always_comb begin
        step_write = 1'b1;
        step_address = {7'h48, step};
        step_next = step + 5'd1;
        step_last = 1'b0;
        for (int k = 0; k < 4; k++) begin
            step_data[k] = 16'd0;
        end
        case (operation)
            OP_APPLY, OP_DISABLE: begin
                for (int k = 0; k < 4; k++) begin
                    if (step == STEP_CONTROL) begin
                        step_data[k] = {7'd0, applied_overlap, applied_pretrigger,
                                        (operation == OP_APPLY) ? image_enable[4*k +: 4] : 4'd0};
                    end else if (!step[4]) begin
                        case (lane)
                            2'd0: step_data[k] = {4'd0, baseline[{k[1:0], step[3:2]}]};
                            2'd1: step_data[k] = {4'd0, threshold[{k[1:0], step[3:2]}]};
                            default: step_data[k] = {8'd0, rearm[{k[1:0], step[3:2]}]};
                        endcase
                    end
                end
                if (step == STEP_LAST_SHADOW) begin
                    step_next = STEP_CONTROL;
                end else if (lane == 2'd2) begin
                    step_next = step + 5'd2;
                end
                step_last = (step == STEP_COMMIT);
            end
            OP_STATUS: begin
                step_write = 1'b0;
                step_address = {7'h48, STEP_STATUS};
                step_last = 1'b1;
            end
            default: begin
                // Loader: one status check before a write, then four lanes.
                step_write = (operation == OP_LOAD_WRITE) && step[2];
                if (!step[2]) begin
                    step_address = {7'h48, STEP_STATUS};
                    step_next = STEP_LANE_0;
                end else if (command_matrix) begin
                    step_address = {4'h8, command_word[5:0], lane};
                end else begin
                    step_address = {1'b0, command_word, lane};
                end
                for (int k = 0; k < 4; k++) begin
                    step_data[k] = command_data[16*lane +: 16];
                end
                step_last = (step == STEP_LANE_3);
            end
        endcase
    end

    // STATUS WORDS
    logic [3:0][4:0] status_word;
    logic [3:0]      partition_idle;
    logic [3:0]      partition_free;
    logic            load_refused;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            partition_idle[k] = status_word[k][0];
            partition_free[k] = status_word[k][0] && (status_word[k][4:1] == 4'd0);
        end
    end

    assign load_refused = |(bus_mask & ~partition_free);

    // COUNTERS
    logic [3:0]  trigger_pulse;
    logic [3:0]  drop_pulse;
    logic [31:0] trigger_count;
    logic [31:0] drop_count;

    function automatic logic [31:0] count_ones(input logic [3:0] pulses);
        return {31'd0, pulses[0]} + {31'd0, pulses[1]} + {31'd0, pulses[2]} + {31'd0, pulses[3]};
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger_pulse <= 4'd0;
            drop_pulse <= 4'd0;
            trigger_count <= 32'd0;
            drop_count <= 32'd0;
        end else begin
            trigger_pulse <= partition_trigger;
            drop_pulse <= partition_drop;
            trigger_count <= trigger_count + count_ones(trigger_pulse);
            drop_count <= drop_count + count_ones(drop_pulse);
        end
    end

    // DIRECT READS
    logic [15:0] time_high_held;
    logic [31:0] direct_read;

    always_comb begin
        case (command_address)
            TRIGGERS: direct_read = trigger_count;
            DROPS: direct_read = drop_count;
            STALE: direct_read = stale_count;
            CORE_LOST: direct_read = core_lost_count;
            TIME_LOW: direct_read = time_counter[31:0];
            TIME_HIGH: direct_read = {16'd0, time_high_held};
            ORIGIN_LOW: direct_read = origin[31:0];
            ORIGIN_HIGH: direct_read = {16'd0, origin[47:32]};
            default: direct_read = 32'd0;
        endcase
    end

    // SEQUENCER
    logic bus_finished;
    logic abandon;
    logic bus_command;
    logic direct_response;
    logic status_response;

    assign bus_finished = (bus_done == 4'b1111);
    assign abandon = !apb_alive || disable_pending || !request_seen;
    assign bus_command = (command_address == APPLY) || (command_address == STATUS) ||
                         (command_address == LOAD_WRITE) || (command_address == LOAD_READ);
    assign direct_response = (state == VALIDATE) && (validate_count == 2'd0) && apb_alive && request_seen &&
                             !bus_command;
    assign status_response = (state == BUS_WAIT) && bus_finished && !abandon && (operation == OP_STATUS);

    // BUS DATA AND RESPONSE
    always_ff @(posedge clk) begin
        if (state == BUS_ISSUE) begin
            cfg_wdata <= step_data;
        end
        for (int k = 0; k < 4; k++) begin
            if ((state == BUS_WAIT) && cfg_valid[k] && cfg_ready[k] && !cfg_write) begin
                status_word[k] <= cfg_rdata[k][4:0];
                // Lanes are written by a constant select, because a part-select
                // at a variable offset is translated into an out-of-range shift
                // that some simulators read as zero.
                for (int l = 0; l < 4; l++) begin
                    if ((operation == OP_LOAD_READ) && (lane == 2'(l))) begin
                        response_data[16*l +: 16] <= cfg_rdata[k];
                    end
                end
            end
        end
        if (direct_response) begin
            response_data <= {32'd0, direct_read};
        end
        if (status_response) begin
            response_data <= {32'd0, 15'd0, applied, 3'd0, fifo_fill, partition_idle};
        end
    end

    // The APB domain takes the error with the synchronized acknowledge,
    // which outlasts a core reset by two of its cycles, so the core reset
    // leaves the error alone. Every request clears it in VALIDATE.
    logic load_refusal;

    assign load_refusal = (state == BUS_WAIT) && bus_finished && !(operation != OP_DISABLE && abandon) &&
                          (operation == OP_LOAD_WRITE) && !step[2] && load_refused;

    always_ff @(posedge clk) begin
        if (state == VALIDATE) begin
            response_error <= 1'b0;
        end else if (load_refusal) begin
            response_error <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            operation <= OP_STATUS;
            step <= 5'd0;
            validate_count <= 2'd0;
            bus_mask <= 4'd0;
            bus_done <= 4'd0;
            disable_pending <= 1'b0;
            applied <= 1'b0;
            acknowledge <= 1'b0;
            time_high_held <= 16'd0;
            cfg_valid <= 4'd0;
            cfg_write <= 1'b0;
            cfg_addr <= 12'd0;
        end else begin
            if (apb_reset_seen) begin
                disable_pending <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (start_disable) begin
                        disable_pending <= 1'b0;
                        operation <= OP_DISABLE;
                        step <= STEP_CONTROL;
                        bus_mask <= 4'b1111;
                        state <= BUS_ISSUE;
                    end else if (start_request) begin
                        state <= CAPTURE;
                    end
                end

                // A request that falls before its acknowledge was given up
                // by the APB side, so it is dropped here and never answered.
                CAPTURE: begin
                    validate_count <= 2'd3;
                    state <= (apb_alive && request_seen) ? VALIDATE : IDLE;
                end

                VALIDATE: begin
                    validate_count <= validate_count - 2'd1;
                    if (!apb_alive || !request_seen) begin
                        state <= IDLE;
                    end else if (validate_count == 2'd0) begin
                        step <= 5'd0;
                        bus_mask <= 4'b1111;
                        state <= BUS_ISSUE;
                        case (command_address)
                            APPLY: begin
                                operation <= OP_APPLY;
                            end
                            STATUS: begin
                                operation <= OP_STATUS;
                            end
                            LOAD_WRITE: begin
                                operation <= OP_LOAD_WRITE;
                                bus_mask <= load_mask;
                            end
                            LOAD_READ: begin
                                operation <= OP_LOAD_READ;
                                step <= STEP_LANE_0;
                                bus_mask <= command_partition[2] ? 4'b0001 : load_mask;
                            end
                            default: begin
                                if (command_address == TIME_LOW) begin
                                    time_high_held <= time_counter[47:32];
                                end
                                state <= RESPOND;
                            end
                        endcase
                    end
                end

                BUS_ISSUE: begin
                    cfg_valid <= bus_mask;
                    cfg_write <= step_write;
                    cfg_addr <= step_address;
                    bus_done <= ~bus_mask;
                    state <= BUS_WAIT;
                end

                BUS_WAIT: begin
                    for (int k = 0; k < 4; k++) begin
                        if (cfg_valid[k] && cfg_ready[k]) begin
                            cfg_valid[k] <= 1'b0;
                            bus_done[k] <= 1'b1;
                        end
                    end

                    // An APB reset stops a sequence between two steps. The
                    // disable sequence that follows commits enable 0.
                    if (bus_finished) begin
                        if (operation != OP_DISABLE && abandon) begin
                            state <= IDLE;
                        end else if (load_refusal) begin
                            state <= RESPOND;
                        end else if (!step_last) begin
                            step <= step_next;
                            state <= BUS_ISSUE;
                        end else begin
                            if (operation == OP_APPLY) begin
                                applied <= 1'b1;
                            end
                            state <= (operation == OP_DISABLE) ? IDLE : RESPOND;
                        end
                    end
                end

                RESPOND: begin
                    acknowledge <= request_seen;
                    if (!request_seen) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
