// Gauss-Newton update of amplitude and time offset, and the result fields.
module tfp_fit_update #(
    parameter int LANES = 2
) (
    input  logic                  clk_core,
    input  logic                  rst_core_n,
    input  logic                  scan_en,

    input  logic                  handover,
    input  logic [15:0]           previous_amplitude,
    input  logic [6:0]            previous_position,
    input  logic                  estimate,
    input  logic signed [15:0]    window_maximum,

    input  logic                  matrix_capture_low,
    input  logic                  matrix_capture_high,
    input  logic [63:0]           matrix_read_data,

    input  logic [40*LANES-1:0]   template_sums,
    input  logic [40*LANES-1:0]   derivative_sums,
    input  logic [8:0]            update_step,
    input  logic [22:0]           reciprocal,
    output logic [15:0]           amplitude,
    output logic [4:0]            phase,
    output logic [1:0]            template_shift,
    output logic [6:0]            position,

    input  logic                  result_load,
    input  logic                  reciprocal_load,
    input  logic [1:0]            fit_channel,
    input  logic [15:0]           fit_count,
    input  logic [4:0]            window_offset,
    output logic [1:0]            result_channel,
    output logic [15:0]           result_count,
    output logic [15:0]           result_amplitude,
    output logic [15:0]           result_time,
    output logic [22:0]           result_reciprocal
);

    // MATRIX REGISTERS
    logic               matrix_low_clk;
    logic               matrix_high_clk;
    logic signed [23:0] m00;
    logic signed [23:0] m01;
    logic signed [23:0] m11;

    tfp_clock_gate u_matrix_low_gate (
        .clk         (clk_core),
        .enable      (matrix_capture_low),
        .test_enable (scan_en),
        .gated_clk   (matrix_low_clk)
    );

    tfp_clock_gate u_matrix_high_gate (
        .clk         (clk_core),
        .enable      (matrix_capture_high),
        .test_enable (scan_en),
        .gated_clk   (matrix_high_clk)
    );

    always_ff @(posedge matrix_low_clk) begin
        m00 <= matrix_read_data[23:0];
        m01 <= matrix_read_data[55:32];
    end

    always_ff @(posedge matrix_high_clk) begin
        m11 <= matrix_read_data[23:0];
    end

    // GRADIENT
    logic signed [39:0] template_total;
    logic signed [39:0] derivative_total;
    logic signed [23:0] gradient_template;
    logic signed [23:0] gradient_derivative;

    if (LANES == 2) begin : g_two_lanes
        assign template_total = add_lanes(template_sums[39:0], template_sums[79:40]);
        assign derivative_total = add_lanes(derivative_sums[39:0], derivative_sums[79:40]);
    end else begin : g_one_lane
        assign template_total = template_sums[39:0];
        assign derivative_total = derivative_sums[39:0];
    end

    always_ff @(posedge clk_core) begin
        if (update_step[0]) begin
            gradient_template <= gradient_fits(template_total) ? template_total[37:14] : saturate_sign(template_total[39]);
            gradient_derivative <= gradient_fits(derivative_total) ? derivative_total[37:14] : saturate_sign(derivative_total[39]);
        end
    end

    // MATRIX AND RECIPROCAL PRODUCTS
    // One 24x24 multiplier serves the four matrix products and u * R. It is
    // split into three 24x8 parts on the bytes of operand b in one cycle, and
    // the parts are added to the product sum in the next.
    // Steps 2 to 6 load the operands: m01*G0 and m11*G1 for u, m00*G0 and
    // m01*G1 for dA, then u and R.
    logic signed [23:0] operand_a;
    logic signed [23:0] operand_b;
    logic signed [31:0] part_low;
    logic signed [31:0] part_middle;
    logic signed [31:0] part_high;
    logic signed [48:0] product_base;
    logic signed [48:0] product_sum;
    logic               u_fits;
    logic signed [23:0] u_value;

    assign u_fits = &product_sum[48:39] || !(|product_sum[48:39]);
    assign u_value = u_fits ? product_sum[39:16] : saturate_sign(product_sum[48]);

    always_ff @(posedge clk_core) begin
        if (update_step[1]) begin
            operand_a <= m01;
            operand_b <= gradient_template;
        end else if (update_step[2]) begin
            operand_a <= m11;
            operand_b <= gradient_derivative;
        end else if (update_step[3]) begin
            operand_a <= m00;
            operand_b <= gradient_template;
        end else if (update_step[4]) begin
            operand_a <= m01;
            operand_b <= gradient_derivative;
        end else if (update_step[5]) begin
            operand_a <= u_value;
            operand_b <= {1'b0, reciprocal};
        end
    end

    always_ff @(posedge clk_core) begin
        part_low <= operand_a * $signed({1'b0, operand_b[7:0]});
        part_middle <= operand_a * $signed({1'b0, operand_b[15:8]});
        part_high <= operand_a * $signed(operand_b[23:16]);
    end

    assign product_base = update_step[4] || update_step[6] ? product_sum : 49'sd0;

    always_ff @(posedge clk_core) begin
        if (update_step[3] || update_step[4] || update_step[5] || update_step[6] || update_step[7]) begin
            product_sum <= add_parts(product_base, part_low, part_middle, part_high);
        end
    end

    // AMPLITUDE AND TIME OFFSET
    logic               amplitude_fits;
    logic signed [23:0] amplitude_step;
    logic signed [24:0] amplitude_next;
    logic               time_fits;
    logic signed [15:0] time_step;
    logic signed [16:0] time_next;
    logic signed [17:0] estimate_scaled;
    logic [12:0]        time_start;
    logic [12:0]        time_offset;

    assign amplitude_fits = &product_sum[48:37] || !(|product_sum[48:37]);
    assign amplitude_step = amplitude_fits ? product_sum[37:14] : saturate_sign(product_sum[48]);
    assign amplitude_next = $signed({9'd0, amplitude}) + 25'(amplitude_step);
    assign time_fits = &product_sum[48:29] || !(|product_sum[48:29]);
    assign time_step = time_fits ? product_sum[29:14] : {product_sum[48], {15{!product_sum[48]}}};
    // The step is measured from the phase's own delay, so it is added to tau
    // with its low six bits cleared.
    assign time_next = $signed({4'd0, time_offset[12:6], 6'd0}) + 17'(time_step);
    assign estimate_scaled = {window_maximum, 2'b00};

    // START OF TAU
    // Two samples before the trigger sample, whose place in the window is the
    // window offset (0 to 16).
    always_comb begin
        if (window_offset < 5'd2) begin
            time_start = 13'd0;
        end else if (window_offset >= 5'd10) begin
            time_start = 13'd8191;
        end else begin
            time_start = {window_offset[2:0] - 3'd2, 10'd0};
        end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            amplitude <= 16'd0;
            time_offset <= 13'd0;
        end else if (handover) begin
            amplitude <= previous_amplitude;
            time_offset <= {previous_position, 6'd0};
        end else if (estimate) begin
            if (estimate_scaled[17] || !(|estimate_scaled[16:4])) begin
                amplitude <= 16'd16;
            end else if (estimate_scaled[16]) begin
                amplitude <= 16'd65535;
            end else begin
                amplitude <= estimate_scaled[15:0];
            end
            time_offset <= time_start;
        end else if (update_step[7]) begin
            if (amplitude_next[24] || !(|amplitude_next[23:4])) begin
                amplitude <= 16'd16;
            end else if (|amplitude_next[23:16]) begin
                amplitude <= 16'd65535;
            end else begin
                amplitude <= amplitude_next[15:0];
            end
        end else if (update_step[8]) begin
            if (time_next[16]) begin
                time_offset <= 13'd0;
            end else if (|time_next[15:13]) begin
                time_offset <= 13'd8191;
            end else begin
                time_offset <= time_next[12:0];
            end
        end
    end

    assign phase = time_offset[10:6];
    assign template_shift = time_offset[12:11];
    assign position = time_offset[12:6];

    // RESULT
    logic result_clk;
    logic reciprocal_clk;

    tfp_clock_gate u_result_gate (
        .clk         (clk_core),
        .enable      (result_load),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    tfp_clock_gate u_reciprocal_gate (
        .clk         (clk_core),
        .enable      (reciprocal_load),
        .test_enable (scan_en),
        .gated_clk   (reciprocal_clk)
    );

    always_ff @(posedge result_clk) begin
        result_channel <= fit_channel;
        result_count <= fit_count;
        result_amplitude <= amplitude;
        result_time <= {3'd0, time_offset} - {1'b0, window_offset, 10'd0};
    end

    always_ff @(posedge reciprocal_clk) begin
        result_reciprocal <= reciprocal;
    end

    // WIDE ADDERS
    // Synthesis maps a plain wide sum to a ripple carry chain that misses the
    // cycle. These adders compress their terms to two, add the lower half, and
    // select the upper half by its carry. The selection is written as AND-OR so
    // that the two upper adders are not merged back into one.
    function automatic logic [39:0] add_lanes(input logic [39:0] first, input logic [39:0] second);
        logic [20:0] lower;
        logic [19:0] upper_zero;
        logic [19:0] upper_one;

        lower = {1'b0, first[19:0]} + {1'b0, second[19:0]};
        upper_zero = first[39:20] + second[39:20];
        upper_one = first[39:20] + second[39:20] + 20'd1;
        return {(upper_zero & {20{!lower[20]}}) | (upper_one & {20{lower[20]}}), lower[19:0]};
    endfunction

    function automatic logic [48:0] add_parts(input logic [48:0] base, input logic [31:0] low, input logic [31:0] middle, input logic [31:0] high);
        logic [48:0] low_term;
        logic [48:0] middle_term;
        logic [48:0] high_term;
        logic [48:0] sum_first;
        logic [48:0] carry_first;
        logic [48:0] sum_bits;
        logic [48:0] carry_bits;
        logic [25:0] lower;
        logic [23:0] upper_zero;
        logic [23:0] upper_one;

        low_term = 49'($signed(low));
        middle_term = {41'($signed(middle)), 8'd0};
        high_term = {33'($signed(high)), 16'd0};
        sum_first = base ^ low_term ^ middle_term;
        carry_first = {(base[47:0] & low_term[47:0]) | (base[47:0] & middle_term[47:0]) | (low_term[47:0] & middle_term[47:0]), 1'b0};
        sum_bits = sum_first ^ carry_first ^ high_term;
        carry_bits = {(sum_first[47:0] & carry_first[47:0]) | (sum_first[47:0] & high_term[47:0]) | (carry_first[47:0] & high_term[47:0]), 1'b0};
        lower = {1'b0, sum_bits[24:0]} + {1'b0, carry_bits[24:0]};
        upper_zero = sum_bits[48:25] + carry_bits[48:25];
        upper_one = sum_bits[48:25] + carry_bits[48:25] + 24'd1;
        return {(upper_zero & {24{!lower[25]}}) | (upper_one & {24{lower[25]}}), lower[24:0]};
    endfunction

    // SATURATION
    // A value fits sat_24(total >>> 14) when bits 39 to 37 agree.
    function automatic logic gradient_fits(input logic [39:0] total);
        return &total[39:37] || !(|total[39:37]);
    endfunction

    function automatic logic signed [23:0] saturate_sign(input logic negative);
        return negative ? -24'sd8388608 : 24'sd8388607;
    endfunction

endmodule
