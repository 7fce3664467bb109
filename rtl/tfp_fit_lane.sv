// One sample lane of the fit: residual against the model and its sums with the template and derivative.
module tfp_fit_lane #(
    parameter int WORD_SAMPLES = 1
) (
    input  logic                          clk_core,
    input  logic                          scan_en,
    input  logic                          template_capture,
    input  logic [32*WORD_SAMPLES-1:0]    template_data,
    input  logic                          model_half,
    input  logic                          model_enable,
    input  logic [15:0]                   amplitude,
    input  logic signed [15:0]            sample,
    input  logic                          accumulate_enable,
    input  logic                          accumulate_first,
    output logic signed [17:0]            residual,
    output logic signed [39:0]            template_sum,
    output logic signed [39:0]            derivative_sum
);

    // TEMPLATE REGISTER
    logic                       template_clk;
    logic [32*WORD_SAMPLES-1:0] template_word;

    tfp_clock_gate u_template_gate (
        .clk         (clk_core),
        .enable      (template_capture),
        .test_enable (scan_en),
        .gated_clk   (template_clk)
    );

    always_ff @(posedge template_clk) begin
        template_word <= template_data;
    end

    // SAMPLE OF THE WORD
    logic [31:0]        lane_word;
    logic signed [15:0] template_value;
    logic signed [15:0] derivative_value;

    if (WORD_SAMPLES == 2) begin : g_word_half
        assign lane_word = model_half ? template_word[63:32] : template_word[31:0];
    end else begin : g_word_whole
        assign lane_word = template_word;
    end

    assign template_value = lane_word[15:0];
    assign derivative_value = lane_word[31:16];

    // MODEL
    logic signed [32:0] model_product;
    logic signed [16:0] model;
    logic signed [15:0] template_model_stage;
    logic signed [15:0] derivative_model_stage;

    assign model_product = $signed({1'b0, amplitude}) * template_value;

    always_ff @(posedge clk_core) begin
        model <= model_enable ? model_product[32:16] : 17'sd0;
        template_model_stage <= template_value;
        derivative_model_stage <= derivative_value;
    end

    // RESIDUAL
    logic signed [15:0] template_residual_stage;
    logic signed [15:0] derivative_residual_stage;

    always_ff @(posedge clk_core) begin
        residual <= 18'(sample) - 18'(model);
        template_residual_stage <= template_model_stage;
        derivative_residual_stage <= derivative_model_stage;
    end

    // PRODUCTS
    logic signed [33:0] template_product;
    logic signed [33:0] derivative_product;

    always_ff @(posedge clk_core) begin
        template_product <= residual * template_residual_stage;
        derivative_product <= residual * derivative_residual_stage;
    end

    // SUMS
    always_ff @(posedge clk_core) begin
        if (accumulate_enable) begin
            template_sum <= accumulate_first ? 40'(template_product) : template_sum + 40'(template_product);
            derivative_sum <= accumulate_first ? 40'(derivative_product) : derivative_sum + 40'(derivative_product);
        end
    end

endmodule
