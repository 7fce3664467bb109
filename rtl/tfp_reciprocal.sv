// Sequential divider for the amplitude reciprocal floor(2^26 / A), two quotient bits a cycle.
module tfp_reciprocal (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        start,
    input  logic [15:0] divisor,
    output logic        busy,
    output logic [22:0] quotient
);

    logic [15:0] divisor_held;
    logic [17:0] divisor_triple;
    logic [15:0] remainder;
    logic [3:0]  steps_left;

    // TWO RESTORING STEPS
    // Both steps are decided from three differences formed in parallel,
    // 2r - D, 4r - D and 4r - 3D, so a cycle holds one subtraction and the
    // selection. 3D is formed once at the start.
    logic signed [18:0] double_less_divisor;
    logic signed [18:0] quadruple_less_divisor;
    logic signed [18:0] quadruple_less_triple;
    logic               bit_first;
    logic               bit_second;
    logic [15:0]        remainder_next;

    assign double_less_divisor = $signed({2'b00, remainder, 1'b0}) - $signed({3'b000, divisor_held});
    assign quadruple_less_divisor = $signed({1'b0, remainder, 2'b00}) - $signed({3'b000, divisor_held});
    assign quadruple_less_triple = $signed({1'b0, remainder, 2'b00}) - $signed({1'b0, divisor_triple});
    assign bit_first = !double_less_divisor[18];

    always_comb begin
        if (bit_first) begin
            bit_second = !quadruple_less_triple[18];
            remainder_next = bit_second ? quadruple_less_triple[15:0] : {double_less_divisor[14:0], 1'b0};
        end else begin
            bit_second = !quadruple_less_divisor[18];
            remainder_next = bit_second ? quadruple_less_divisor[15:0] : {remainder[13:0], 2'b00};
        end
    end

    // SEQUENCE
    // The remainder starts at 2^26 >> 24 = 4, so 12 cycles give quotient bits
    // 23 to 0. Bit 23 is always 0 because A is at least 16, and it falls off
    // the top of the register.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            busy <= 1'b0;
            steps_left <= 4'd0;
            divisor_held <= 16'd0;
            divisor_triple <= 18'd0;
            remainder <= 16'd0;
            quotient <= 23'd0;
        end else if (start) begin
            busy <= 1'b1;
            steps_left <= 4'd11;
            divisor_held <= divisor;
            divisor_triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
            remainder <= 16'd4;
        end else if (busy) begin
            remainder <= remainder_next;
            quotient <= {quotient[20:0], bit_first, bit_second};
            steps_left <= steps_left - 4'd1;
            if (steps_left == 4'd0) begin
                busy <= 1'b0;
            end
        end
    end

endmodule
