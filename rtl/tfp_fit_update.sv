// Gauss-Newton update of amplitude and time offset, and the result fields.
module tfp_fit_update #(
    parameter int LANES = 2
) (
    input  logic                  clk_core,
    input  logic                  rst_core_n,
    input  logic                  scan_en,

    input  logic                  handover,
    input  logic [15:0]           previous_amplitude,
    input  logic [4:0]            previous_phase,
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

    always_comb begin
        template_total = 40'sd0;
        derivative_total = 40'sd0;
        for (int lane = 0; lane < LANES; lane++) begin
            template_total = template_total + $signed(template_sums[40*lane+:40]);
            derivative_total = derivative_total + $signed(derivative_sums[40*lane+:40]);
        end
    end

    always_ff @(posedge clk_core) begin
        if (update_step[0]) begin
            gradient_template <= saturate_24(49'(template_total >>> 14));
            gradient_derivative <= saturate_24(49'(derivative_total >>> 14));
        end
    end

    // MATRIX AND RECIPROCAL PRODUCTS
    // One 24x24 multiplier serves the four matrix products and u * R. It is
    // split into two 24x12 halves in one cycle and their sum in the next.
    // Steps 2 to 6 load the operands: m01*G0 and m11*G1 for u, m00*G0 and
    // m01*G1 for dA, then u and R.
    logic signed [23:0] operand_a;
    logic signed [23:0] operand_b;
    logic signed [36:0] part_low;
    logic signed [35:0] part_high;
    logic signed [48:0] product;
    logic signed [48:0] product_sum;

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
            operand_a <= saturate_24(product_sum >>> 16);
            operand_b <= {1'b0, reciprocal};
        end
    end

    always_ff @(posedge clk_core) begin
        part_low <= operand_a * $signed({1'b0, operand_b[11:0]});
        part_high <= operand_a * $signed(operand_b[23:12]);
    end

    assign product = (49'(part_high) <<< 12) + 49'(part_low);

    always_ff @(posedge clk_core) begin
        if (update_step[4] || update_step[6]) begin
            product_sum <= product_sum + product;
        end else if (update_step[3] || update_step[5] || update_step[7]) begin
            product_sum <= product;
        end
    end

    // AMPLITUDE AND TIME OFFSET
    logic signed [23:0] amplitude_step;
    logic signed [24:0] amplitude_next;
    logic signed [15:0] time_step;
    logic signed [16:0] time_next;
    logic signed [17:0] estimate_scaled;
    logic [9:0]         time_offset;

    assign amplitude_step = saturate_24(product_sum >>> 14);
    assign amplitude_next = $signed({9'd0, amplitude}) + 25'(amplitude_step);
    assign time_step = saturate_16(product_sum >>> 14);
    assign time_next = $signed({7'd0, time_offset}) + 17'(time_step);
    assign estimate_scaled = {window_maximum, 2'b00};

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            amplitude <= 16'd0;
            time_offset <= 10'd0;
        end else if (handover) begin
            amplitude <= previous_amplitude;
            time_offset <= {previous_phase, 5'd0};
        end else if (estimate) begin
            if (estimate_scaled < 18'sd16) begin
                amplitude <= 16'd16;
            end else if (estimate_scaled > 18'sd65535) begin
                amplitude <= 16'd65535;
            end else begin
                amplitude <= estimate_scaled[15:0];
            end
            time_offset <= 10'd512;
        end else if (update_step[7]) begin
            if (amplitude_next < 25'sd16) begin
                amplitude <= 16'd16;
            end else if (amplitude_next > 25'sd65535) begin
                amplitude <= 16'd65535;
            end else begin
                amplitude <= amplitude_next[15:0];
            end
        end else if (update_step[8]) begin
            if (time_next < 17'sd0) begin
                time_offset <= 10'd0;
            end else if (time_next > 17'sd1023) begin
                time_offset <= 10'd1023;
            end else begin
                time_offset <= time_next[9:0];
            end
        end
    end

    assign phase = time_offset[9:5];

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
        result_time <= {6'd0, time_offset} - {1'b0, window_offset, 10'd0};
    end

    always_ff @(posedge reciprocal_clk) begin
        result_reciprocal <= reciprocal;
    end

    // SATURATION
    function automatic logic signed [23:0] saturate_24(input logic signed [48:0] value);
        if (value > 49'sd8388607) begin
            return 24'sd8388607;
        end else if (value < -49'sd8388608) begin
            return -24'sd8388608;
        end
        return value[23:0];
    endfunction

    function automatic logic signed [15:0] saturate_16(input logic signed [48:0] value);
        if (value > 49'sd32767) begin
            return 16'sd32767;
        end else if (value < -49'sd32768) begin
            return -16'sd32768;
        end
        return value[15:0];
    endfunction

endmodule
