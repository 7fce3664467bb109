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
    // A * t is registered as two partial products on the low and the high
    // byte of t, which keeps the multiply short. They are added in the
    // residual stage.
    logic [23:0]        model_low;
    logic signed [24:0] model_high;
    logic signed [15:0] template_model_stage;
    logic signed [15:0] derivative_model_stage;

    always_ff @(posedge clk_core) begin
        model_low <= model_enable ? amplitude * template_value[7:0] : 24'd0;
        model_high <= model_enable ? $signed({1'b0, amplitude}) * $signed(template_value[15:8]) : 25'sd0;
        template_model_stage <= template_value;
        derivative_model_stage <= derivative_value;
    end

    // RESIDUAL
    logic signed [32:0] model_product;
    logic signed [15:0] template_residual_stage;
    logic signed [15:0] derivative_residual_stage;

    assign model_product = (33'(model_high) <<< 8) + $signed({9'd0, model_low});

    always_ff @(posedge clk_core) begin
        residual <= 18'(sample) - 18'($signed(model_product[32:16]));
        template_residual_stage <= template_model_stage;
        derivative_residual_stage <= derivative_model_stage;
    end

    // PRODUCTS
    // The products are also kept as byte partial products, and the sums
    // below add both parts.
    logic signed [25:0] template_product_low;
    logic signed [25:0] template_product_high;
    logic signed [25:0] derivative_product_low;
    logic signed [25:0] derivative_product_high;

    always_ff @(posedge clk_core) begin
        template_product_low <= residual * $signed({1'b0, template_residual_stage[7:0]});
        template_product_high <= residual * $signed(template_residual_stage[15:8]);
        derivative_product_low <= residual * $signed({1'b0, derivative_residual_stage[7:0]});
        derivative_product_high <= residual * $signed(derivative_residual_stage[15:8]);
    end

    // SUMS
    logic [39:0] template_base;
    logic [39:0] derivative_base;

    assign template_base = accumulate_first ? 40'd0 : template_sum;
    assign derivative_base = accumulate_first ? 40'd0 : derivative_sum;

    always_ff @(posedge clk_core) begin
        if (accumulate_enable) begin
            template_sum <= accumulate(template_base, template_product_low, template_product_high);
            derivative_sum <= accumulate(derivative_base, derivative_product_low, derivative_product_high);
        end
    end

    // ACCUMULATOR ADDER
    // The three terms are compressed to two, and the two are added with the
    // upper half selected by the carry of the lower half. Synthesis maps a
    // plain 40-bit sum to a ripple carry chain that misses the cycle. The
    // selection is written as AND-OR so that the two upper adders are not
    // merged back into one.
    function automatic logic [39:0] accumulate(input logic [39:0] base, input logic [25:0] low, input logic [25:0] high);
        logic [39:0] low_term;
        logic [39:0] high_term;
        logic [39:0] sum_bits;
        logic [39:0] carry_bits;
        logic [20:0] lower;
        logic [19:0] upper_zero;
        logic [19:0] upper_one;

        low_term = 40'($signed(low));
        high_term = {32'($signed(high)), 8'd0};
        sum_bits = base ^ low_term ^ high_term;
        carry_bits = {(base[38:0] & low_term[38:0]) | (base[38:0] & high_term[38:0]) | (low_term[38:0] & high_term[38:0]), 1'b0};
        lower = {1'b0, sum_bits[19:0]} + {1'b0, carry_bits[19:0]};
        upper_zero = sum_bits[39:20] + carry_bits[39:20];
        upper_one = sum_bits[39:20] + carry_bits[39:20] + 20'd1;
        return {(upper_zero & {20{!lower[20]}}) | (upper_one & {20{lower[20]}}), lower[19:0]};
    endfunction

endmodule
