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
    logic [15:0] remainder;
    logic [3:0]  steps_left;

    // TWO RESTORING STEPS
    logic [16:0] trial_first;
    logic        bit_first;
    logic [15:0] remainder_first;
    logic [16:0] trial_second;
    logic        bit_second;
    logic [15:0] remainder_second;

    always_comb begin
        trial_first = {remainder, 1'b0};
        bit_first = trial_first >= {1'b0, divisor_held};
        remainder_first = bit_first ? 16'(trial_first - {1'b0, divisor_held}) : trial_first[15:0];
        trial_second = {remainder_first, 1'b0};
        bit_second = trial_second >= {1'b0, divisor_held};
        remainder_second = bit_second ? 16'(trial_second - {1'b0, divisor_held}) : trial_second[15:0];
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
            remainder <= 16'd0;
            quotient <= 23'd0;
        end else if (start) begin
            busy <= 1'b1;
            steps_left <= 4'd11;
            divisor_held <= divisor;
            remainder <= 16'd4;
        end else if (busy) begin
            remainder <= remainder_second;
            quotient <= {quotient[20:0], bit_first, bit_second};
            steps_left <= steps_left - 4'd1;
            if (steps_left == 4'd0) begin
                busy <= 1'b0;
            end
        end
    end

endmodule
