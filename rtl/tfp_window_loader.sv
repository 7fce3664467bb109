// Window load from the sample ring, with the overlap records and the window buffer.
module tfp_window_loader #(
    parameter int LANES = 2
) (
    input  logic                     clk_core,
    input  logic                     rst_core_n,
    input  logic                     scan_en,

    input  logic                     handover,
    input  logic [1:0]               trigger_channel,
    input  logic [15:0]              trigger_count,
    input  logic [5:0]               trigger_dist,
    input  logic                     trigger_stale,
    input  logic                     trigger_prev_lost,
    input  logic [3:0]               pretrigger,
    input  logic                     overlap_enable,
    output logic [1:0]               fit_channel,
    output logic                     overlap_active,
    output logic signed [4:0]        overlap_shift,
    output logic [4:0]               window_offset,
    output logic [15:0]              previous_amplitude,
    output logic [6:0]               previous_position,

    input  logic                     ring_read,
    input  logic                     ring_capture,
    output logic                     ring_read_enable,
    output logic                     ring_read_select,
    output logic [7:0]               ring_read_address,
    input  logic [31:0]              ring_read_data_0,
    input  logic [31:0]              ring_read_data_1,

    input  logic                     sample_iterate,
    input  logic                     sample_half,
    output logic [16*LANES-1:0]      window_sample,
    input  logic [18*LANES-1:0]      residual,
    input  logic                     window_shift,
    input  logic                     window_rotate,
    input  logic                     maximum_enable,
    input  logic                     maximum_first,
    output logic signed [15:0]       window_maximum,

    input  logic                     record_write,
    input  logic [15:0]              record_amplitude,
    input  logic [6:0]               record_position
);

    // WINDOW POSITION
    // The first sample is n_trig - pretrigger - a0, on the channel's pair
    // boundary, so the window starts pretrigger + a0 samples before the
    // trigger. D is the offset from the previous window of this channel,
    // whose own start the overlap record keeps in the same form.
    logic [15:0]       window_start;
    logic              start_parity;
    logic [4:0]        start_back;
    logic [15:0]       word_start;
    logic [4:0]        previous_back;
    logic signed [7:0] previous_offset;

    assign window_start = trigger_count - {12'd0, pretrigger};
    assign start_parity = window_start[0] ^ trigger_channel[0];
    assign start_back = {1'b0, pretrigger} + {4'd0, start_parity};
    assign word_start = window_start - {15'd0, trigger_channel[0]};
    assign previous_offset = $signed({2'd0, trigger_dist}) + $signed({3'd0, previous_back}) - $signed({3'd0, start_back});

    // OVERLAP RECORDS
    // A record keeps how far its window started before its trigger, which
    // window_offset holds from the handover until the fit ends.
    logic [3:0]  record_valid;
    logic [15:0] record_amplitudes [4];
    logic [6:0]  record_positions [4];
    logic [4:0]  record_backs [4];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            record_valid <= 4'd0;
            for (int channel = 0; channel < 4; channel++) begin
                record_amplitudes[channel] <= 16'd0;
                record_positions[channel] <= 7'd0;
                record_backs[channel] <= 5'd0;
            end
        end else begin
            for (int channel = 0; channel < 4; channel++) begin
                if (handover && trigger_channel == 2'(channel) && (trigger_stale || trigger_prev_lost)) begin
                    record_valid[channel] <= 1'b0;
                end
                if (record_write && fit_channel == 2'(channel)) begin
                    record_valid[channel] <= 1'b1;
                    record_amplitudes[channel] <= record_amplitude;
                    record_positions[channel] <= record_position;
                    record_backs[channel] <= window_offset;
                end
            end
        end
    end

    assign previous_amplitude = record_amplitudes[trigger_channel];
    assign previous_position = record_positions[trigger_channel];
    assign previous_back = record_backs[trigger_channel];

    // OVERLAP OFFSET
    // The previous pulse's template starts tau[12:11] words into its own
    // window, so the offset in words is D/2 less those words, from -10 to 39.
    // D is even below dist 63, since both windows start on the channel's
    // pair boundary; at dist 63 it is at least 47 and nothing is subtracted.
    logic signed [6:0] previous_words;

    assign previous_words = $signed(previous_offset[7:1]) - $signed({5'd0, previous_position[6:5]});

    // FIT SETTINGS
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            fit_channel <= 2'd0;
            overlap_active <= 1'b0;
            overlap_shift <= 5'sd0;
            window_offset <= 5'd0;
        end else if (handover) begin
            fit_channel <= trigger_channel;
            overlap_active <= overlap_enable && record_valid[trigger_channel] && !trigger_prev_lost && previous_words < 7'sd16;
            overlap_shift <= previous_words[4:0];
            window_offset <= start_back;
        end
    end

    // RING READ
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ring_read_address <= 8'd0;
        end else if (handover) begin
            ring_read_address <= {trigger_channel[0], word_start[7:1]};
        end else if (ring_read) begin
            ring_read_address[6:0] <= ring_read_address[6:0] + 7'd1;
        end
    end

    assign ring_read_enable = ring_read;
    assign ring_read_select = fit_channel[1];

    // RING DATA
    logic        ring_clk;
    logic [31:0] ring_word_0;
    logic [31:0] ring_word_1;
    logic [31:0] ring_word;

    tfp_clock_gate u_ring_gate (
        .clk         (clk_core),
        .enable      (ring_capture),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
        ring_word_0 <= ring_read_data_0;
        ring_word_1 <= ring_read_data_1;
    end

    assign ring_word = fit_channel[1] ? ring_word_1 : ring_word_0;

    // WINDOW BUFFER
    // Samples enter at the top during the load. During an iteration the
    // buffer rotates by LANES samples a step, so lane l always reads entry l.
    logic               window_clk;
    logic signed [15:0] window [32];
    logic signed [15:0] saturated [LANES];

    tfp_clock_gate u_window_gate (
        .clk         (clk_core),
        .enable      (window_shift || window_rotate),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_saturate
        logic signed [17:0] lane_residual;

        assign lane_residual = residual[18*lane+:18];

        always_comb begin
            if (lane_residual > 18'sd32767) begin
                saturated[lane] = 16'sd32767;
            end else if (lane_residual < -18'sd32768) begin
                saturated[lane] = -16'sd32768;
            end else begin
                saturated[lane] = lane_residual[15:0];
            end
        end
    end

    always_ff @(posedge window_clk) begin
        for (int entry = 0; entry < 32 - LANES; entry++) begin
            window[entry] <= window[entry+LANES];
        end
        for (int lane = 0; lane < LANES; lane++) begin
            window[32-LANES+lane] <= window_shift ? saturated[lane] : window[lane];
        end
    end

    // LANE SAMPLES
    if (LANES == 1) begin : g_one_lane
        assign window_sample = sample_iterate ? window[0] : (sample_half ? ring_word[31:16] : ring_word[15:0]);
    end else begin : g_two_lanes
        assign window_sample = sample_iterate ? {window[1], window[0]} : ring_word;
    end

    // WINDOW MAXIMUM
    logic signed [15:0] step_maximum;

    always_comb begin
        step_maximum = window[32-LANES];
        for (int lane = 1; lane < LANES; lane++) begin
            if (window[32-LANES+lane] > step_maximum) begin
                step_maximum = window[32-LANES+lane];
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (maximum_enable && (maximum_first || step_maximum > window_maximum)) begin
            window_maximum <= step_maximum;
        end
    end

endmodule
