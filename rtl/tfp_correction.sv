// Per-channel energy and time correction and assembly of the event word.
module tfp_correction (
    input  logic              clk,
    input  logic              rst_n,

    // MERGED EVENT
    input  logic              event_valid,
    input  logic [3:0]        event_channel,
    input  logic [15:0]       event_amplitude,
    input  logic [15:0]       event_time,
    input  logic [22:0]       event_reciprocal,
    input  logic [31:0]       stamp,

    // CHANNEL VALUES
    input  logic [15:0][15:0] gain,
    input  logic [15:0][15:0] energy_offset,
    input  logic [15:0][15:0] time_offset,
    input  logic [15:0][15:0] walk,

    // EVENT WORD
    output logic              word_valid,
    output logic [63:0]       word
);

    // PIPELINE VALID
    logic [3:0] valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 4'd0;
        end else begin
            valid <= {valid[2:0], event_valid};
        end
    end

    assign word_valid = valid[3];

    // CHANNEL SELECT
    logic [3:0]  channel_1;
    logic [15:0] amplitude_1;
    logic [15:0] time_1;
    logic [22:0] reciprocal_1;
    logic [15:0] gain_1;
    logic [15:0] energy_offset_1;
    logic [15:0] time_offset_1;
    logic [15:0] walk_1;

    always_ff @(posedge clk) begin
        channel_1 <= event_channel;
        amplitude_1 <= event_amplitude;
        time_1 <= event_time;
        reciprocal_1 <= event_reciprocal;
        gain_1 <= gain[event_channel];
        energy_offset_1 <= energy_offset[event_channel];
        time_offset_1 <= time_offset[event_channel];
        walk_1 <= walk[event_channel];
    end

    // PRODUCTS
    // The 16x23 walk product is split at bit 12 of R, so each part is
    // a 16x12 product and the sum takes the next cycle.
    logic [31:0]        energy_product;
    logic [3:0]         channel_2;
    logic [17:0]        energy_product_2;
    logic signed [15:0] energy_offset_2;
    logic [27:0]        walk_low_2;
    logic [26:0]        walk_high_2;
    logic signed [16:0] time_sum_2;

    assign energy_product = amplitude_1 * gain_1;

    always_ff @(posedge clk) begin
        channel_2 <= channel_1;
        energy_product_2 <= energy_product[31:14];
        energy_offset_2 <= energy_offset_1;
        walk_low_2 <= walk_1 * reciprocal_1[11:0];
        walk_high_2 <= walk_1 * reciprocal_1[22:12];
        time_sum_2 <= $signed(time_1) + $signed(time_offset_1);
    end

    // ENERGY AND WALK
    logic signed [19:0] energy_sum;
    logic [38:0]        walk_product;
    logic [3:0]         channel_3;
    logic [15:0]        energy_3;
    logic [22:0]        walk_3;
    logic signed [16:0] time_sum_3;

    assign energy_sum = $signed({2'b0, energy_product_2}) + 20'(energy_offset_2);
    assign walk_product = {11'd0, walk_low_2} + {walk_high_2, 12'd0};

    always_ff @(posedge clk) begin
        channel_3 <= channel_2;
        if (energy_sum < 0) begin
            energy_3 <= 16'd0;
        end else if (energy_sum > 20'sd65535) begin
            energy_3 <= 16'hFFFF;
        end else begin
            energy_3 <= energy_sum[15:0];
        end
        walk_3 <= walk_product[38:16];
        time_sum_3 <= time_sum_2;
    end

    // FINE TIME AND WORD
    logic signed [23:0] corrected_time;
    logic signed [19:0] fine_wide;
    logic [11:0]        fine;

    assign corrected_time = 24'(time_sum_3) - $signed({1'b0, walk_3});
    assign fine_wide = corrected_time[23:4];

    always_comb begin
        if (fine_wide > 20'sd2047) begin
            fine = 12'h7FF;
        end else if (fine_wide < -20'sd2048) begin
            fine = 12'h800;
        end else begin
            fine = fine_wide[11:0];
        end
    end

    always_ff @(posedge clk) begin
        word <= {channel_3, energy_3, fine, stamp};
    end

endmodule
