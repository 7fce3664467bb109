// Eight-entry queue of trigger records between the captures and the fit engine.
module tfp_trigger_queue (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        scan_en,
    input  logic [15:0] sample_count,
    input  logic [3:0]  capture_trigger,
    input  logic [5:0]  capture_dist_0,
    input  logic [5:0]  capture_dist_1,
    input  logic [5:0]  capture_dist_2,
    input  logic [5:0]  capture_dist_3,
    output logic        smp_phase,
    output logic        trigger_valid,
    input  logic        trigger_ready,
    output logic [1:0]  trigger_channel,
    output logic [15:0] trigger_count,
    output logic [5:0]  trigger_dist,
    output logic        trigger_stale,
    output logic        trigger_prev_lost,
    output logic        queue_empty,
    output logic        queue_idle,
    output logic        sts_drop,
    output logic        sts_trigger
);

    localparam int DEPTH = 8;
    localparam logic [15:0] OFFER_AGE = 16'd40;
    localparam logic [15:0] STALE_AGE = 16'd232;

    // SAMPLE PHASE
    // The sample count is a clk_smp register, and its bit 0 toggles on every
    // sample edge. Comparing it with a clk_core copy gives a register that is
    // high in the core cycle that ends on a sample edge.
    logic count_bit_seen;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            count_bit_seen <= 1'b0;
            smp_phase <= 1'b0;
        end else begin
            count_bit_seen <= sample_count[0];
            smp_phase <= sample_count[0] ^ count_bit_seen;
        end
    end

    // POINTERS
    logic [3:0] write_pointer;
    logic [3:0] read_pointer;
    logic [3:0] occupancy;
    logic       handover;
    logic [3:0] free_places;

    assign occupancy = write_pointer - read_pointer;
    assign queue_empty = (occupancy == 4'd0);
    assign handover = trigger_valid && trigger_ready;

    // A place freed by a handover in the same cycle is not offered to the
    // records arriving on that sample edge, which keeps the engine's ready
    // signal out of the arrival logic.
    assign free_places = 4'(DEPTH) - occupancy;

    // ARRIVALS
    logic [5:0] capture_dist [4];
    logic [2:0] arrival_rank [4];
    logic [2:0] arrival_slot [4];
    logic [3:0] accepted;
    logic [3:0] refused;
    logic [2:0] accepted_count;
    logic [2:0] refused_count;
    logic [3:0] lost;

    assign capture_dist[0] = capture_dist_0;
    assign capture_dist[1] = capture_dist_1;
    assign capture_dist[2] = capture_dist_2;
    assign capture_dist[3] = capture_dist_3;

    always_comb begin
        arrival_rank[0] = 3'd0;
        for (int c = 1; c < 4; c++) begin
            arrival_rank[c] = arrival_rank[c-1] + {2'd0, capture_trigger[c-1]};
        end
        for (int c = 0; c < 4; c++) begin
            arrival_slot[c] = write_pointer[2:0] + arrival_rank[c];
        end
        accepted_count = 3'd0;
        refused_count = 3'd0;
        for (int c = 0; c < 4; c++) begin
            accepted[c] = smp_phase && capture_trigger[c] && ({1'b0, arrival_rank[c]} < free_places);
            refused[c] = smp_phase && capture_trigger[c] && !accepted[c];
            accepted_count = accepted_count + {2'd0, accepted[c]};
            refused_count = refused_count + {2'd0, refused[c]};
        end
    end

    // ENTRIES
    logic        entry_clk;
    logic [1:0]  entry_channel [DEPTH];
    logic [15:0] entry_count [DEPTH];
    logic [5:0]  entry_dist [DEPTH];
    logic        entry_prev_lost [DEPTH];

    tfp_clock_gate u_entry_gate (
        .clk         (clk_core),
        .enable      (|accepted),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        for (int e = 0; e < DEPTH; e++) begin
            for (int c = 0; c < 4; c++) begin
                if (accepted[c] && (arrival_slot[c] == 3'(e))) begin
                    entry_channel[e] <= 2'(c);
                    entry_count[e] <= sample_count;
                    entry_dist[e] <= capture_dist[c];
                    entry_prev_lost[e] <= lost[c];
                end
            end
        end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
        end else begin
            write_pointer <= write_pointer + {1'b0, accepted_count};
            read_pointer <= read_pointer + {3'd0, handover};
        end
    end

    // LOST RECORD FLAGS
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            lost <= 4'd0;
        end else begin
            lost <= (lost | refused) & ~accepted;
        end
    end

    // HEAD OFFER
    logic [15:0] head_age;

    assign trigger_channel = entry_channel[read_pointer[2:0]];
    assign trigger_count = entry_count[read_pointer[2:0]];
    assign trigger_dist = entry_dist[read_pointer[2:0]];
    assign trigger_prev_lost = entry_prev_lost[read_pointer[2:0]];

    assign head_age = sample_count - trigger_count;
    assign trigger_valid = !queue_empty && (head_age >= OFFER_AGE);
    assign trigger_stale = head_age > STALE_AGE;

    assign queue_idle = queue_empty && (capture_trigger == 4'd0);

    // STATUS PULSES
    // Up to four records can be refused on one sample edge, so drops wait in
    // a counter and leave one per cycle. Five bits cover the worst burst,
    // because every drop belongs to a trigger and a channel triggers at most
    // every second sample.
    logic [2:0] new_drops;
    logic [4:0] drops_waiting;
    logic       drop_emit;

    assign drop_emit = (drops_waiting != 5'd0);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            new_drops <= 3'd0;
            drops_waiting <= 5'd0;
            sts_drop <= 1'b0;
            sts_trigger <= 1'b0;
        end else begin
            new_drops <= refused_count + {2'd0, handover && trigger_stale};
            drops_waiting <= drops_waiting + {2'd0, new_drops} - {4'd0, drop_emit};
            sts_drop <= drop_emit;
            sts_trigger <= handover && !trigger_stale;
        end
    end

endmodule
