// Free-running 48-bit sample counter, time origin and event timestamps.
module tfp_timestamp (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        smp_phase,
    input  logic        smp_running,
    input  logic        sync_in,

    // COUNTER AND ORIGIN
    output logic [47:0] counter,
    output logic [47:0] origin,

    // STAMP PIPELINE
    input  logic [15:0] event_count,
    output logic [31:0] stamp
);

    // COUNTER
    logic sample_edge;
    logic counter_clk;

    assign sample_edge = smp_phase && smp_running;

    // The gated clock also runs during reset, as in the register file.
    tfp_clock_gate u_counter_gate (
        .clk         (clk),
        .enable      (sample_edge || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
            counter <= 48'd0;
        end else begin
            counter <= counter + 48'd1;
        end
    end

    // SYNC STROBE
    logic sync_in_q;
    logic sync_in_previous;
    logic sync_rise;
    logic origin_pending;
    logic origin_take;

    assign sync_rise = sync_in_q && !sync_in_previous;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_in_q <= 1'b0;
            sync_in_previous <= 1'b0;
            origin_pending <= 1'b0;
            origin_take <= 1'b0;
        end else begin
            sync_in_q <= sync_in;
            sync_in_previous <= sync_in_q;
            origin_pending <= (origin_pending || sync_rise) && !sample_edge;
            origin_take <= (origin_pending || sync_rise) && sample_edge;
        end
    end

    // ORIGIN
    // The origin is loaded one cycle after since_switch clears, because the
    // stamp pipeline reads since_switch one cycle before it reads the
    // origin. The counter still holds the value of the sample edge then.
    logic        origin_load;
    logic [31:0] previous_origin;
    logic [16:0] since_switch;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            origin_load <= 1'b0;
            origin <= 48'd0;
            previous_origin <= 32'd0;
        end else begin
            origin_load <= origin_take;
            if (origin_load) begin
                origin <= counter;
                previous_origin <= origin[31:0];
            end
        end
    end

    // Samples since the origin was taken, saturating above the oldest age
    // that an event can have.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_switch <= 17'h10000;
        end else if (origin_take) begin
            since_switch <= 17'd0;
        end else if (sample_edge && !since_switch[16]) begin
            since_switch <= since_switch + 17'd1;
        end
    end

    // STAMP PIPELINE
    // An event uses the new origin when its age is within the samples since
    // the switch, that is, when its count is at or after the switch.
    logic [15:0] event_age;
    logic        count_wrapped;
    logic        new_origin;
    logic [31:0] full_count;
    logic [31:0] stamp_early;

    assign event_age = counter[15:0] - event_count;
    assign count_wrapped = event_count > counter[15:0];

    always_ff @(posedge clk) begin
        new_origin <= {1'b0, event_age} <= since_switch;
        full_count <= {counter[31:16] - {15'd0, count_wrapped}, event_count};
        stamp_early <= full_count - (new_origin ? origin[31:0] : previous_origin);
        stamp <= stamp_early;
    end

endmodule
