// Result slots, the beat sender and the horizon of the partition.
module tfp_result_port (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        scan_en,
    input  logic        result_valid,
    output logic        result_ready,
    input  logic [1:0]  result_channel,
    input  logic [15:0] result_count,
    input  logic [15:0] result_amplitude,
    input  logic [15:0] result_time,
    input  logic [22:0] result_reciprocal,
    input  logic        engine_busy,
    input  logic [15:0] engine_count,
    input  logic        queue_empty,
    input  logic [15:0] queue_count,
    input  logic [15:0] sample_count,
    output logic        results_empty,
    output logic        res_valid,
    input  logic        res_ready,
    output logic        res_last,
    output logic [15:0] res_data,
    output logic [15:0] res_horizon
);

    localparam int SLOTS = 4;

    // SLOT POINTERS
    logic [2:0] write_pointer;
    logic [2:0] read_pointer;
    logic [2:0] held;
    logic       store;

    assign held = write_pointer - read_pointer;
    assign result_ready = (held != 3'(SLOTS));
    assign results_empty = (held == 3'd0);
    assign store = result_valid && result_ready;

    // SLOTS
    logic [1:0]  slot_channel [SLOTS];
    logic [15:0] slot_count [SLOTS];
    logic [15:0] slot_amplitude [SLOTS];
    logic [15:0] slot_time [SLOTS];
    logic [22:0] slot_reciprocal [SLOTS];

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        logic        slot_clk;
        logic [1:0]  channel;
        logic [15:0] count;
        logic [15:0] amplitude;
        logic [15:0] time_offset;
        logic [22:0] reciprocal;

        tfp_clock_gate u_slot_gate (
            .clk         (clk_core),
            .enable      (store && (write_pointer[1:0] == 2'(s))),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            channel <= result_channel;
            count <= result_count;
            amplitude <= result_amplitude;
            time_offset <= result_time;
            reciprocal <= result_reciprocal;
        end

        assign slot_channel[s] = channel;
        assign slot_count[s] = count;
        assign slot_amplitude[s] = amplitude;
        assign slot_time[s] = time_offset;
        assign slot_reciprocal[s] = reciprocal;
    end

    // BEAT SELECT
    logic       beat_move;
    logic [2:0] beat;
    logic       load;
    logic [1:0] next_slot;
    logic [2:0] next_beat;
    logic [15:0] next_data;

    assign beat_move = res_valid && res_ready;

    always_comb begin
        load = 1'b0;
        next_slot = read_pointer[1:0];
        next_beat = 3'd0;
        if (!res_valid) begin
            load = (held != 3'd0);
        end else if (beat_move && !res_last) begin
            load = 1'b1;
            next_beat = beat + 3'd1;
        end else if (beat_move) begin
            load = (held > 3'd1);
            next_slot = read_pointer[1:0] + 2'd1;
        end
    end

    always_comb begin
        case (next_beat)
            3'd0: next_data = slot_count[next_slot];
            3'd1: next_data = slot_amplitude[next_slot];
            3'd2: next_data = slot_time[next_slot];
            3'd3: next_data = slot_reciprocal[next_slot][15:0];
            default: next_data = {slot_channel[next_slot], 7'd0, slot_reciprocal[next_slot][22:16]};
        endcase
    end

    // BEAT REGISTER
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            beat <= 3'd0;
            res_valid <= 1'b0;
            res_last <= 1'b0;
            res_data <= 16'd0;
        end else begin
            write_pointer <= write_pointer + {2'd0, store};
            read_pointer <= read_pointer + {2'd0, beat_move && res_last};
            if (load) begin
                beat <= next_beat;
                res_valid <= 1'b1;
                res_last <= (next_beat == 3'd4);
                res_data <= next_data;
            end else if (beat_move) begin
                beat <= 3'd0;
                res_valid <= 1'b0;
                res_last <= 1'b0;
            end
        end
    end

    // HORIZON
    // Results leave the engine in queue order, so the first place that holds
    // a count also holds the oldest one.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            res_horizon <= 16'd0;
        end else if (held != 3'd0) begin
            res_horizon <= slot_count[read_pointer[1:0]];
        end else if (engine_busy) begin
            res_horizon <= engine_count;
        end else if (!queue_empty) begin
            res_horizon <= queue_count;
        end else begin
            res_horizon <= sample_count;
        end
    end

endmodule
