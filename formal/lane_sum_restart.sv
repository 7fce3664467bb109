// Lane 1's derivative sum with and without its accumulate enable, under any accumulate sequence.
module lane_sum_restart (
    input  logic               clk_core,
    input  logic               template_capture,
    input  logic [31:0]        template_data,
    input  logic               model_half,
    input  logic               model_enable,
    input  logic [15:0]        amplitude,
    input  logic signed [15:0] sample,
    input  logic               accumulate_enable,
    input  logic               accumulate_first
);

    logic signed [39:0] derivative_sum;
    logic signed [39:0] derivative_sum_mutant;

    tfp_fit_lane #(
        .WORD_SAMPLES (1)
    ) u_fit_lane_1 (
        .clk_core          (clk_core),
        .scan_en           (1'b0),
        .template_capture  (template_capture),
        .template_data     (template_data),
        .model_half        (model_half),
        .model_enable      (model_enable),
        .amplitude         (amplitude),
        .sample            (sample),
        .accumulate_enable (accumulate_enable),
        .accumulate_first  (accumulate_first),
        .residual          (),
        .template_sum      (),
        .derivative_sum    (derivative_sum)
    );

    tfp_fit_lane_mutant #(
        .WORD_SAMPLES (1)
    ) u_fit_lane_1_mutant (
        .clk_core          (clk_core),
        .scan_en           (1'b0),
        .template_capture  (template_capture),
        .template_data     (template_data),
        .model_half        (model_half),
        .model_enable      (model_enable),
        .amplitude         (amplitude),
        .sample            (sample),
        .accumulate_enable (accumulate_enable),
        .accumulate_first  (accumulate_first),
        .residual          (),
        .template_sum      (),
        .derivative_sum    (derivative_sum_mutant)
    );

    // PROPERTY
    // tracked is high after a first accumulate and every accumulate since.
    logic tracked = 1'b0;

    always_ff @(posedge clk_core) begin
        tracked <= accumulate_enable && (accumulate_first || tracked);
    end

    always_comb begin
        if (tracked) begin
            assert (derivative_sum_mutant == derivative_sum);
        end
    end

endmodule
