// Four-way merge of partition results in order of trigger count.
module tfp_merge (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic [15:0]       sample_count,
    input  logic              stop,

    // RESULT BEATS
    input  logic [3:0]        res_valid,
    input  logic [3:0]        res_last,
    input  logic [3:0][15:0]  res_data,
    input  logic [3:0][15:0]  res_horizon,
    output logic [3:0]        res_ready,

    // MERGED EVENTS
    output logic              event_leave,
    output logic              event_valid,
    output logic [3:0]        event_channel,
    output logic [15:0]       event_count,
    output logic [15:0]       event_amplitude,
    output logic [15:0]       event_time,
    output logic [22:0]       event_reciprocal,
    output logic [31:0]       stale_count
);

    localparam logic [15:0] STALE_AGE = 16'h8000;

    // BEAT INPUT REGISTERS
    logic [3:0]       beat_valid;
    logic [3:0]       beat_last;
    logic [3:0][15:0] beat_data;
    logic [3:0][15:0] horizon;
    logic [3:0]       head_valid;
    logic [3:0]       head_free;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 4'd0;
            beat_last <= 4'd0;
            res_ready <= 4'b1111;
            horizon <= '0;
        end else begin
            horizon <= res_horizon;
            for (int k = 0; k < 4; k++) begin
                beat_valid[k] <= res_valid[k] && res_ready[k];
                beat_last[k] <= res_valid[k] && res_ready[k] && res_last[k];
                if (res_valid[k] && res_ready[k] && res_last[k]) begin
                    res_ready[k] <= 1'b0;
                end else if (head_free[k]) begin
                    res_ready[k] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        beat_data <= res_data;
    end

    // HEAD REGISTERS
    // Beats 0 to 3 shift into the head words, and the last beat fills the tail.
    logic [3:0][63:0] head_words;
    logic [3:0][8:0]  head_tail;
    logic [3:0]       head_clk;

    for (genvar k = 0; k < 4; k++) begin : g_head
        tfp_clock_gate u_head_gate (
            .clk         (clk),
            .enable      (beat_valid[k] && !beat_last[k]),
            .test_enable (scan_en),
            .gated_clk   (head_clk[k])
        );

        logic [63:0] words;

        always_ff @(posedge head_clk[k]) begin
            words <= {beat_data[k], words[63:16]};
        end

        assign head_words[k] = words;

        always_ff @(posedge clk) begin
            if (beat_last[k]) begin
                head_tail[k] <= {beat_data[k][15:14], beat_data[k][6:0]};
            end
        end
    end

    // AGES
    // Ages are registered, so a decision uses ages one cycle old. A head
    // takes part only once its own age has been computed from it, and the
    // stale age of a head that just left only makes the others wait.
    logic [3:0][15:0] effective_horizon;
    logic [3:0][15:0] age;
    logic [3:0]       head_aged;
    logic [3:0]       leave;
    logic [3:0]       drop;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            effective_horizon[k] = head_valid[k] ? head_words[k][15:0] : horizon[k];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age <= '0;
            head_aged <= 4'd0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                age[k] <= sample_count - effective_horizon[k];
                head_aged[k] <= head_valid[k] && !leave[k] && !drop[k];
            end
        end
    end

    // LEAVE RULE
    logic [3:0] oldest;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            oldest[i] = 1'b1;
            for (int j = 0; j < 4; j++) begin
                if (j < i && age[j] >= age[i]) begin
                    oldest[i] = 1'b0;
                end
                if (j > i && age[j] > age[i]) begin
                    oldest[i] = 1'b0;
                end
            end
            drop[i] = head_aged[i] && (age[i] > STALE_AGE);
            leave[i] = head_aged[i] && !drop[i] && oldest[i] && !stop;
        end
    end

    assign head_free = leave | drop;
    assign event_leave = |leave;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 4'd0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                if (beat_last[k]) begin
                    head_valid[k] <= 1'b1;
                end else if (head_free[k]) begin
                    head_valid[k] <= 1'b0;
                end
            end
        end
    end

    // OUTPUT
    logic [1:0] leave_index;

    always_comb begin
        leave_index = 2'd0;
        for (int k = 1; k < 4; k++) begin
            if (leave[k]) begin
                leave_index = k[1:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
        end else begin
            event_valid <= event_leave;
        end
    end

    always_ff @(posedge clk) begin
        if (|leave) begin
            event_channel <= {leave_index, head_tail[leave_index][8:7]};
            event_count <= head_words[leave_index][15:0];
            event_amplitude <= head_words[leave_index][31:16];
            event_time <= head_words[leave_index][47:32];
            event_reciprocal <= {head_tail[leave_index][6:0], head_words[leave_index][63:48]};
        end
    end

    // STALE COUNT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stale_count <= 32'd0;
        end else begin
            stale_count <= stale_count + {31'd0, drop[0]} + {31'd0, drop[1]} +
                           {31'd0, drop[2]} + {31'd0, drop[3]};
        end
    end

endmodule
