// Sequencer of one fit: window load, initial estimate, three iterations and the result handshake.
module tfp_fit_control #(
    parameter int LANES = 2
) (
    input  logic        clk_core,
    input  logic        rst_core_n,

    input  logic        trigger_valid,
    output logic        trigger_ready,
    input  logic        trigger_stale,
    input  logic [15:0] trigger_count,
    output logic        handover,
    output logic [15:0] fit_count,

    input  logic        overlap_active,
    input  logic signed [4:0] overlap_shift,
    input  logic [4:0]  phase,
    input  logic [1:0]  template_shift,

    output logic        template_read_enable,
    output logic [8:0]  template_address,
    output logic        template_capture,
    output logic        matrix_read_enable,
    output logic [5:0]  matrix_address,
    output logic        matrix_capture_low,
    output logic        matrix_capture_high,
    output logic        ring_read,
    output logic        ring_capture,

    output logic        model_enable,
    output logic        model_half,
    output logic        sample_iterate,
    output logic        sample_half,
    output logic        window_rotate,
    output logic        window_shift,
    output logic        maximum_enable,
    output logic        maximum_first,
    output logic        accumulate_enable,
    output logic        accumulate_first,

    output logic        estimate,
    output logic [8:0]  update_step,
    output logic        reciprocal_start,
    input  logic        reciprocal_busy,

    output logic        record_write,
    output logic        result_load,
    output logic        reciprocal_load,
    output logic        result_valid,
    input  logic        result_ready,
    input  logic [15:0] result_count,
    output logic        engine_busy,
    output logic [15:0] engine_count
);

    // Cycles of one iteration with two lanes, counted from its first
    // template read (step 0 of the pass). A step with one lane is one sample,
    // so a pass has 32 steps and an iteration 46 cycles.
    //
    //   cycle  work
    //   0-15   template reads of words 0 to 15, matrix reads in 0 and 1
    //          (steps before tau[12:11] read nothing, and the sums restart
    //          at step tau[12:11])
    //   1-16   template data registered in the lanes
    //   2-17   A * t as two byte partial products
    //   3-18   residual r, window buffer rotates
    //   4-19   r * t and r * d as byte partial products (19 is the last product)
    //   5-20   lane sums
    //   21     G0 and G1 (update step 1)
    //   22     operands m01, G0
    //   23     operands m11, G1; partial products of m01 * G0
    //   24     operands m00, G0; m01 * G0 summed
    //   25     operands m01, G1; u sum complete
    //   26     operands sat(u), R; m00 * G0 summed
    //   27     dA sum complete
    //   28     A updated; u * R summed
    //   29     tau updated, reciprocal of the new A started
    //   30     next template read
    //
    // The last product is registered in cycle 19 and the next template read
    // follows in cycle 30, 11 cycles later.

    localparam int STEPS = 32 / LANES;

    typedef enum logic [1:0] {
        IDLE,
        RUN,
        FINISH
    } state_t;

    state_t state;

    // TRIGGER HANDOVER
    logic finish_now;
    logic collecting;
    logic slot_busy;

    assign handover = trigger_valid && trigger_ready;
    assign slot_busy = collecting || result_valid;
    assign finish_now = state == FINISH && !slot_busy;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            trigger_ready <= 1'b0;
            fit_count <= 16'd0;
        end else begin
            if (handover && !trigger_stale) begin
                trigger_ready <= 1'b0;
                fit_count <= trigger_count;
            end else if (state == IDLE || finish_now) begin
                trigger_ready <= 1'b1;
            end
        end
    end

    // PASS ISSUE
    logic       issue_active;
    logic       issue_iterate;
    logic [4:0] issue_count;
    logic [3:0] issue_word;
    logic       issue_half;
    logic       issue_first;
    logic       issue_last;
    logic [4:0] first_count;
    logic [3:0] template_word;
    logic [5:0] overlap_word;
    logic       issue_model;
    logic [1:0] iteration;
    logic       next_iteration;

    if (LANES == 1) begin : g_one_lane
        assign issue_word = issue_count[4:1];
        assign issue_half = issue_count[0];
        assign first_count = {2'd0, template_shift, 1'b0};
    end else begin : g_two_lanes
        assign issue_word = issue_count[3:0];
        assign issue_half = 1'b0;
        assign first_count = {3'd0, template_shift};
    end

    // TEMPLATE WORDS
    // An iteration reads the template tau[12:11] words late. During the load
    // the previous pulse's words are offset by the signed overlap shift, and
    // only words 0 to 15 exist.
    assign template_word = issue_word - {2'd0, template_shift};
    assign overlap_word = {2'd0, issue_word} + {overlap_shift[4], overlap_shift};
    assign issue_first = issue_count == (issue_iterate ? first_count : 5'd0);
    assign issue_last = issue_count == 5'(STEPS - 1);
    assign issue_model = issue_iterate ? issue_word >= {2'd0, template_shift} : overlap_active && overlap_word[5:4] == 2'd0;
    assign next_iteration = update_step[8] && iteration != 2'd2;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            issue_active <= 1'b0;
            issue_iterate <= 1'b0;
            issue_count <= 5'd0;
            iteration <= 2'd0;
        end else if (handover && !trigger_stale) begin
            issue_active <= 1'b1;
            issue_iterate <= 1'b0;
            issue_count <= 5'd0;
        end else if (estimate || next_iteration) begin
            issue_active <= 1'b1;
            issue_iterate <= 1'b1;
            issue_count <= 5'd0;
            iteration <= estimate ? 2'd0 : iteration + 2'd1;
        end else if (issue_active) begin
            issue_active <= !issue_last;
            issue_count <= issue_count + 5'd1;
        end
    end

    // SRAM REQUESTS
    // During the load the template is read at the previous pulse's phase,
    // which the update unit holds in tau.
    assign template_read_enable = issue_active && !issue_half && issue_model;
    assign template_address = {phase, issue_iterate ? template_word : overlap_word[3:0]};
    assign matrix_read_enable = issue_active && issue_iterate && issue_count < 5'd2;
    assign matrix_address = {phase, issue_count[0]};

    // STAGE FLAGS
    logic [5:1] stage_valid;
    logic [5:1] stage_iterate;
    logic [5:1] stage_first;
    logic [5:1] stage_last;
    logic [3:1] stage_half;
    logic [2:1] stage_model;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            stage_valid <= '0;
            stage_iterate <= '0;
            stage_first <= '0;
            stage_last <= '0;
            stage_half <= '0;
            stage_model <= '0;
            template_capture <= 1'b0;
            ring_capture <= 1'b0;
            matrix_capture_low <= 1'b0;
            matrix_capture_high <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[4:1], issue_active};
            stage_iterate <= {stage_iterate[4:1], issue_iterate};
            stage_first <= {stage_first[4:1], issue_first};
            stage_last <= {stage_last[4:1], issue_last};
            stage_half <= {stage_half[2:1], issue_half};
            stage_model <= {stage_model[1], issue_model};
            template_capture <= template_read_enable;
            ring_capture <= ring_read;
            matrix_capture_low <= matrix_read_enable && !issue_count[0];
            matrix_capture_high <= matrix_read_enable && issue_count[0];
        end
    end

    assign ring_read = stage_valid[1] && !stage_iterate[1] && !stage_half[1];
    assign model_enable = stage_valid[2] && stage_model[2];
    assign model_half = stage_half[2];
    assign sample_iterate = stage_iterate[3];
    assign sample_half = stage_half[3];
    assign window_rotate = stage_valid[3] && stage_iterate[3];
    assign window_shift = stage_valid[4] && !stage_iterate[4];
    assign maximum_enable = stage_valid[5] && !stage_iterate[5];
    assign maximum_first = stage_first[5];
    assign accumulate_enable = stage_valid[5] && stage_iterate[5];
    assign accumulate_first = stage_first[5];

    // ESTIMATE AND UPDATE STEPS
    logic estimate_done;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            estimate <= 1'b0;
            estimate_done <= 1'b0;
            update_step <= 9'd0;
        end else begin
            estimate <= maximum_enable && stage_last[5];
            estimate_done <= estimate;
            update_step <= {update_step[7:0], accumulate_enable && stage_last[5]};
        end
    end

    assign reciprocal_start = estimate_done || update_step[8];

    // FIT STATE
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (handover && !trigger_stale) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (update_step[8] && iteration == 2'd2) begin
                        state <= FINISH;
                    end
                end
                FINISH: begin
                    if (!slot_busy) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign record_write = finish_now;
    assign result_load = finish_now;

    // RESULT HANDSHAKE
    // The final reciprocal was started with the last update, so the result
    // waits for the divider before it is offered.
    assign reciprocal_load = collecting && !reciprocal_busy;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            collecting <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            if (finish_now) begin
                collecting <= 1'b1;
            end else if (reciprocal_load) begin
                collecting <= 1'b0;
            end
            if (reciprocal_load) begin
                result_valid <= 1'b1;
            end else if (result_ready) begin
                result_valid <= 1'b0;
            end
        end
    end

    // ENGINE STATUS
    assign engine_busy = state != IDLE || slot_busy;
    assign engine_count = slot_busy ? result_count : fit_count;

endmodule
