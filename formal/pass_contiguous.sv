// The fit's sums are taken only after an unbroken accumulate run from its first cycle.
module pass_contiguous (
    input  logic               clk_core,
    input  logic               rst_core_n,

    // FIT CONTROL
    input  logic               trigger_valid,
    input  logic               trigger_stale,
    input  logic [15:0]        trigger_count,
    input  logic               overlap_active,
    input  logic signed [4:0]  overlap_shift,
    input  logic               reciprocal_busy,
    input  logic               result_ready,

    // UPDATE
    input  logic [15:0]        previous_amplitude,
    input  logic [6:0]         previous_position,
    input  logic signed [15:0] window_maximum,
    input  logic [63:0]        matrix_read_data,
    input  logic [79:0]        template_sums,
    input  logic [79:0]        derivative_sums,
    input  logic [22:0]        reciprocal,
    input  logic [1:0]         fit_channel,
    input  logic [4:0]         window_offset
);

    logic        handover;
    logic [15:0] fit_count;
    logic        matrix_capture_low;
    logic        matrix_capture_high;
    logic        accumulate_enable;
    logic        accumulate_first;
    logic        estimate;
    logic [8:0]  update_step;
    logic        result_load;
    logic        reciprocal_load;
    logic [4:0]  phase;
    logic [1:0]  template_shift;
    logic [15:0] result_count;

    tfp_fit_control #(
        .LANES (2)
    ) u_fit_control (
        .clk_core             (clk_core),
        .rst_core_n           (rst_core_n),
        .trigger_valid        (trigger_valid),
        .trigger_ready        (),
        .trigger_stale        (trigger_stale),
        .trigger_count        (trigger_count),
        .handover             (handover),
        .fit_count            (fit_count),
        .overlap_active       (overlap_active),
        .overlap_shift        (overlap_shift),
        .phase                (phase),
        .template_shift       (template_shift),
        .template_read_enable (),
        .template_address     (),
        .template_capture     (),
        .matrix_read_enable   (),
        .matrix_address       (),
        .matrix_capture_low   (matrix_capture_low),
        .matrix_capture_high  (matrix_capture_high),
        .ring_read            (),
        .ring_capture         (),
        .model_enable         (),
        .model_half           (),
        .sample_iterate       (),
        .sample_half          (),
        .window_rotate        (),
        .window_shift         (),
        .maximum_enable       (),
        .maximum_first        (),
        .accumulate_enable    (accumulate_enable),
        .accumulate_first     (accumulate_first),
        .estimate             (estimate),
        .update_step          (update_step),
        .reciprocal_start     (),
        .reciprocal_busy      (reciprocal_busy),
        .record_write         (),
        .result_load          (result_load),
        .reciprocal_load      (reciprocal_load),
        .result_valid         (),
        .result_ready         (result_ready),
        .result_count         (result_count),
        .engine_busy          (),
        .engine_count         ()
    );

    // The update holds tau, whose word delay sets the first accumulate.
    tfp_fit_update #(
        .LANES (2)
    ) u_fit_update (
        .clk_core            (clk_core),
        .rst_core_n          (rst_core_n),
        .scan_en             (1'b0),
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
        .amplitude           (),
        .phase               (phase),
        .template_shift      (template_shift),
        .position            (),
        .result_load         (result_load),
        .reciprocal_load     (reciprocal_load),
        .fit_channel         (fit_channel),
        .fit_count           (fit_count),
        .window_offset       (window_offset),
        .result_channel      (),
        .result_count        (result_count),
        .result_amplitude    (),
        .result_time         (),
        .result_reciprocal   ()
    );

    // PROPERTY
    logic tracked = 1'b0;
    logic started = 1'b0;

    always_ff @(posedge clk_core) begin
        tracked <= accumulate_enable && (accumulate_first || tracked);
        started <= 1'b1;
    end

    // The proof starts in reset, as the partition does.
    always_comb begin
        if (!started) begin
            assume (!rst_core_n);
        end
        if (update_step[0]) begin
            assert (tracked);
        end
    end

endmodule
