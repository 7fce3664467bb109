// Fit engine of one partition, grouping the loader, lanes, update, reciprocal and control.
module tfp_fit_engine #(
    parameter int LANES = 2
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        scan_en,

    input  logic        trigger_valid,
    output logic        trigger_ready,
    input  logic [1:0]  trigger_channel,
    input  logic [15:0] trigger_count,
    input  logic [5:0]  trigger_dist,
    input  logic        trigger_stale,
    input  logic        trigger_prev_lost,

    output logic        ring_read_enable,
    output logic        ring_read_select,
    output logic [7:0]  ring_read_address,
    input  logic [31:0] ring_read_data_0,
    input  logic [31:0] ring_read_data_1,

    output logic        template_read_enable,
    output logic [8:0]  template_address,
    input  logic [63:0] template_read_data,

    output logic        matrix_read_enable,
    output logic [5:0]  matrix_address,
    input  logic [63:0] matrix_read_data,

    output logic        result_valid,
    input  logic        result_ready,
    output logic [1:0]  result_channel,
    output logic [15:0] result_count,
    output logic [15:0] result_amplitude,
    output logic [15:0] result_time,
    output logic [22:0] result_reciprocal,

    output logic        engine_busy,
    output logic [15:0] engine_count,

    input  logic [3:0]  pretrigger,
    input  logic        overlap_enable
);

    // CONTROL TO DATAPATH
    logic                handover;
    logic [15:0]         fit_count;
    logic                template_capture;
    logic                matrix_capture_low;
    logic                matrix_capture_high;
    logic                ring_read;
    logic                ring_capture;
    logic                model_enable;
    logic                model_half;
    logic                sample_iterate;
    logic                sample_half;
    logic                window_rotate;
    logic                window_shift;
    logic                maximum_enable;
    logic                maximum_first;
    logic                accumulate_enable;
    logic                accumulate_first;
    logic                estimate;
    logic [8:0]          update_step;
    logic                reciprocal_start;
    logic                reciprocal_busy;
    logic                record_write;
    logic                result_load;
    logic                reciprocal_load;

    // DATAPATH
    logic [1:0]          fit_channel;
    logic                overlap_active;
    logic signed [4:0]   overlap_shift;
    logic [4:0]          window_offset;
    logic [15:0]         previous_amplitude;
    logic [6:0]          previous_position;
    logic [16*LANES-1:0] window_sample;
    logic [18*LANES-1:0] residual;
    logic [15:0]         window_maximum;
    logic [40*LANES-1:0] template_sums;
    logic [40*LANES-1:0] derivative_sums;
    logic [15:0]         amplitude;
    logic [4:0]          phase;
    logic [1:0]          template_shift;
    logic [6:0]          position;
    logic [22:0]         reciprocal;

    tfp_fit_control #(
        .LANES (LANES)
    ) u_fit_control (
        .clk_core             (clk_core),
        .rst_core_n           (rst_core_n),
        .trigger_valid        (trigger_valid),
        .trigger_ready        (trigger_ready),
        .trigger_stale        (trigger_stale),
        .trigger_count        (trigger_count),
        .handover             (handover),
        .fit_count            (fit_count),
        .overlap_active       (overlap_active),
        .overlap_shift        (overlap_shift),
        .phase                (phase),
        .template_shift       (template_shift),
        .template_read_enable (template_read_enable),
        .template_address     (template_address),
        .template_capture     (template_capture),
        .matrix_read_enable   (matrix_read_enable),
        .matrix_address       (matrix_address),
        .matrix_capture_low   (matrix_capture_low),
        .matrix_capture_high  (matrix_capture_high),
        .ring_read            (ring_read),
        .ring_capture         (ring_capture),
        .model_enable         (model_enable),
        .model_half           (model_half),
        .sample_iterate       (sample_iterate),
        .sample_half          (sample_half),
        .window_rotate        (window_rotate),
        .window_shift         (window_shift),
        .maximum_enable       (maximum_enable),
        .maximum_first        (maximum_first),
        .accumulate_enable    (accumulate_enable),
        .accumulate_first     (accumulate_first),
        .estimate             (estimate),
        .update_step          (update_step),
        .reciprocal_start     (reciprocal_start),
        .reciprocal_busy      (reciprocal_busy),
        .record_write         (record_write),
        .result_load          (result_load),
        .reciprocal_load      (reciprocal_load),
        .result_valid         (result_valid),
        .result_ready         (result_ready),
        .result_count         (result_count),
        .engine_busy          (engine_busy),
        .engine_count         (engine_count)
    );

    tfp_window_loader #(
        .LANES (LANES)
    ) u_window_loader (
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_n),
        .scan_en            (scan_en),
        .handover           (handover),
        .trigger_channel    (trigger_channel),
        .trigger_count      (trigger_count),
        .trigger_dist       (trigger_dist),
        .trigger_stale      (trigger_stale),
        .trigger_prev_lost  (trigger_prev_lost),
        .pretrigger         (pretrigger),
        .overlap_enable     (overlap_enable),
        .fit_channel        (fit_channel),
        .overlap_active     (overlap_active),
        .overlap_shift      (overlap_shift),
        .window_offset      (window_offset),
        .previous_amplitude (previous_amplitude),
        .previous_position  (previous_position),
        .ring_read          (ring_read),
        .ring_capture       (ring_capture),
        .ring_read_enable   (ring_read_enable),
        .ring_read_select   (ring_read_select),
        .ring_read_address  (ring_read_address),
        .ring_read_data_0   (ring_read_data_0),
        .ring_read_data_1   (ring_read_data_1),
        .sample_iterate     (sample_iterate),
        .sample_half        (sample_half),
        .window_sample      (window_sample),
        .residual           (residual),
        .window_shift       (window_shift),
        .window_rotate      (window_rotate),
        .maximum_enable     (maximum_enable),
        .maximum_first      (maximum_first),
        .window_maximum     (window_maximum),
        .record_write       (record_write),
        .record_amplitude   (amplitude),
        .record_position    (position)
    );

    // LANES
    // With two lanes each takes one sample of a template word. With one lane
    // the lane takes the whole word and its two samples in turn.
    tfp_fit_lane #(
        .WORD_SAMPLES (3 - LANES)
    ) u_fit_lane_0 (
        .clk_core          (clk_core),
        .scan_en           (scan_en),
        .template_capture  (template_capture),
        .template_data     (template_read_data[32*(3-LANES)-1:0]),
        .model_half        (model_half),
        .model_enable      (model_enable),
        .amplitude         (amplitude),
        .sample            (window_sample[15:0]),
        .accumulate_enable (accumulate_enable),
        .accumulate_first  (accumulate_first),
        .residual          (residual[17:0]),
        .template_sum      (template_sums[39:0]),
        .derivative_sum    (derivative_sums[39:0])
    );

    if (LANES == 2) begin : g_lane_1
        tfp_fit_lane #(
            .WORD_SAMPLES (1)
        ) u_fit_lane_1 (
            .clk_core          (clk_core),
            .scan_en           (scan_en),
            .template_capture  (template_capture),
            .template_data     (template_read_data[63:32]),
            .model_half        (model_half),
            .model_enable      (model_enable),
            .amplitude         (amplitude),
            .sample            (window_sample[31:16]),
            .accumulate_enable (accumulate_enable),
            .accumulate_first  (accumulate_first),
            .residual          (residual[35:18]),
            .template_sum      (template_sums[79:40]),
            .derivative_sum    (derivative_sums[79:40])
        );
    end

    tfp_fit_update #(
        .LANES (LANES)
    ) u_fit_update (
        .clk_core            (clk_core),
        .rst_core_n          (rst_core_n),
        .scan_en             (scan_en),
        .handover            (handover),
        .previous_amplitude  (previous_amplitude),
        .previous_position   (previous_position),
        .estimate            (estimate),
        .window_maximum      (window_maximum),
        .matrix_capture_low  (matrix_capture_low),
        .matrix_capture_high (matrix_capture_high),
        .matrix_read_data    (matrix_read_data),
        .template_sums       (template_sums),
        .derivative_sums     (derivative_sums),
        .update_step         (update_step),
        .reciprocal          (reciprocal),
        .amplitude           (amplitude),
        .phase               (phase),
        .template_shift      (template_shift),
        .position            (position),
        .result_load         (result_load),
        .reciprocal_load     (reciprocal_load),
        .fit_channel         (fit_channel),
        .fit_count           (fit_count),
        .window_offset       (window_offset),
        .result_channel      (result_channel),
        .result_count        (result_count),
        .result_amplitude    (result_amplitude),
        .result_time         (result_time),
        .result_reciprocal   (result_reciprocal)
    );

    tfp_reciprocal u_reciprocal (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .start      (reciprocal_start),
        .divisor    (amplitude),
        .busy       (reciprocal_busy),
        .quotient   (reciprocal)
    );

endmodule
