// Baseline subtraction and leading-edge trigger of one channel.
module tfp_capture (
    input  logic        clk_smp,
    input  logic        rst_smp_n,
    input  logic [11:0] adc_data,
    input  logic        enable,
    input  logic [11:0] baseline,
    input  logic [11:0] threshold,
    input  logic [7:0]  rearm,
    output logic [15:0] sample,
    output logic        trigger,
    output logic [5:0]  trigger_dist
);

    // INPUT REGISTER
    logic [11:0] adc_word;

    always_ff @(posedge clk_smp) begin
        adc_word <= adc_data;
    end

    // COMPARE
    logic [15:0] difference;
    logic        above;
    logic [7:0]  rearm_length;
    logic [7:0]  below_run;
    logic        fire;

    assign difference = {4'd0, adc_word} - {4'd0, baseline};
    assign above = $signed(difference) >= $signed({4'd0, threshold});

    // A re-arm count of 0 acts as 1, so a trigger always needs one sample below.
    assign rearm_length = (rearm == 8'd0) ? 8'd1 : rearm;

    assign fire = enable && above && (below_run >= rearm_length);

    // COMPARE STAGE
    always_ff @(posedge clk_smp) begin
        sample <= difference;
    end

    always_ff @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            trigger <= 1'b0;
        end else begin
            trigger <= fire;
        end
    end

    // RE-ARM RUN
    always_ff @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            below_run <= 8'd0;
        end else if (!enable || above) begin
            below_run <= 8'd0;
        end else if (below_run != 8'd255) begin
            below_run <= below_run + 8'd1;
        end
    end

    // TRIGGER DISTANCE
    // The distance is that of the sample in the compare stage, so it restarts
    // at 1 on the sample after a trigger.
    always_ff @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            trigger_dist <= 6'd63;
        end else if (trigger) begin
            trigger_dist <= 6'd1;
        end else if (trigger_dist != 6'd63) begin
            trigger_dist <= trigger_dist + 6'd1;
        end
    end

endmodule
