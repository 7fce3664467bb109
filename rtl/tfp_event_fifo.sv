// Event FIFO of 256 words of 64 bits between the core and readout clocks.
module tfp_event_fifo (
    // WRITE SIDE
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        reserve,
    input  logic        push,
    input  logic [63:0] push_data,
    output logic        stop,
    output logic [8:0]  fill,
    output logic [31:0] core_lost_count,

    // READ SIDE
    input  logic        clk_ro,
    input  logic        rst_ro_n,
    output logic        out_valid,
    output logic [63:0] out_data,
    input  logic        out_ready,
    input  logic        delivered,
    output logic        flush,

    // READOUT LOSS COUNT
    output logic        ro_lost_toggle,
    output logic [31:0] ro_lost_held,
    input  logic        ro_lost_acknowledge
);

    localparam logic [8:0] READS_IN_FLIGHT = 9'd3;

    function automatic logic [8:0] binary_to_gray(input logic [8:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [8:0] gray_to_binary(input logic [8:0] value);
        logic [8:0] result;
        for (int i = 0; i < 9; i++) begin
            result[i] = ^(value >> i);
        end
        return result;
    endfunction

    // MEMORY
    logic       write_enable;
    logic [8:0] write_pointer;
    logic       read_enable;
    logic [8:0] read_pointer;
    logic [31:0] read_data_low;
    logic [31:0] read_data_high;

    tfp_sram_2p256x32 u_fifo_sram_low (
        .write_clk     (clk_core),
        .write_enable  (write_enable),
        .write_address (write_pointer[7:0]),
        .write_data    (push_data[31:0]),
        .read_clk      (clk_ro),
        .read_enable   (read_enable),
        .read_address  (read_pointer[7:0]),
        .read_data     (read_data_low)
    );

    tfp_sram_2p256x32 u_fifo_sram_high (
        .write_clk     (clk_core),
        .write_enable  (write_enable),
        .write_address (write_pointer[7:0]),
        .write_data    (push_data[63:32]),
        .read_clk      (clk_ro),
        .read_enable   (read_enable),
        .read_address  (read_pointer[7:0]),
        .read_data     (read_data_high)
    );

    // WRITE CREDITS
    // An event takes its word when it leaves the merge, so the merge stops
    // once the fill and the events still in the correction pipeline reach
    // the depth. The leave itself enters only the last gate of the stop.
    logic [2:0] reserved;
    logic [9:0] occupancy;
    logic       full;
    logic       almost_full;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            reserved <= 3'd0;
        end else begin
            reserved <= reserved + {2'd0, reserve} - {2'd0, push};
        end
    end

    // WRITE SIDE CROSSINGS
    logic       ro_alive;
    logic [8:0] release_gray;
    logic [8:0] release_gray_sync;
    logic [8:0] delivered_gray;
    logic [8:0] delivered_gray_sync;
    logic [8:0] written_gray;

    tfp_sync u_ro_alive_sync (
        .clk      (clk_core),
        .rst_n    (rst_core_n),
        .data_in  (rst_ro_n),
        .data_out (ro_alive)
    );

    tfp_sync #(
        .WIDTH (9)
    ) u_release_pointer_sync (
        .clk      (clk_core),
        .rst_n    (rst_core_n),
        .data_in  (release_gray),
        .data_out (release_gray_sync)
    );

    tfp_sync #(
        .WIDTH (9)
    ) u_delivered_sync (
        .clk      (clk_core),
        .rst_n    (rst_core_n),
        .data_in  (delivered_gray),
        .data_out (delivered_gray_sync)
    );

    // WRITE SIDE
    // The read pointer is used two cycles after its synchronizer, so a
    // pointer cleared by a readout reset is never used before ro_alive
    // falls. The delay holds still from then until the side is cleared.
    // The loss count uses delivered_gray instead, which a readout reset
    // leaves alone, so that it includes every event handed out before it.
    logic       write_hold;
    logic       write_hold_previous;
    logic [8:0] release_gray_delay_1;
    logic [8:0] release_gray_delay_2;
    logic [8:0] released;
    logic [8:0] write_gray;
    logic       event_lost;

    assign released = gray_to_binary(release_gray_delay_2);
    assign fill = write_pointer - released;
    assign occupancy = {1'b0, fill} + {7'd0, reserved};
    assign full = (occupancy >= 10'd256);
    assign almost_full = (occupancy == 10'd255);
    assign write_enable = push && ro_alive && !write_hold && !fill[8];
    assign event_lost = push && !write_enable;

    logic [8:0] write_held;

    assign write_held = (write_hold && !write_hold_previous) ? write_pointer - gray_to_binary(delivered_gray_sync) : 9'd0;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            write_hold <= 1'b1;
            write_hold_previous <= 1'b1;
            release_gray_delay_1 <= 9'd0;
            release_gray_delay_2 <= 9'd0;
            write_pointer <= 9'd0;
            write_gray <= 9'd0;
            stop <= 1'b1;
            core_lost_count <= 32'd0;
        end else begin
            write_hold <= !ro_alive;
            write_hold_previous <= write_hold;
            stop <= !ro_alive || write_hold || full || (almost_full && reserve);
            core_lost_count <= core_lost_count + {23'd0, write_held} + {31'd0, event_lost};
            if (write_hold) begin
                release_gray_delay_1 <= 9'd0;
                release_gray_delay_2 <= 9'd0;
                write_pointer <= 9'd0;
                write_gray <= 9'd0;
            end else begin
                if (ro_alive) begin
                    release_gray_delay_1 <= release_gray_sync;
                    release_gray_delay_2 <= release_gray_delay_1;
                end
                if (write_enable) begin
                    write_pointer <= write_pointer + 9'd1;
                    write_gray <= binary_to_gray(write_pointer + 9'd1);
                end
            end
        end
    end

    // These copies have no reset and keep their value through their own
    // side's reset, so the other side can take its loss count from them.
    // They are cleared while their side holds after the reset has ended.
    always_ff @(posedge clk_core) begin
        if (write_hold && rst_core_n) begin
            written_gray <= 9'd0;
        end else if (write_enable) begin
            written_gray <= binary_to_gray(write_pointer + 9'd1);
        end
    end

    // READ SIDE CROSSINGS
    logic       core_alive;
    logic [8:0] write_gray_sync;
    logic [8:0] written_gray_sync;
    logic       ro_lost_acknowledge_sync;

    tfp_sync u_core_alive_sync (
        .clk      (clk_ro),
        .rst_n    (rst_ro_n),
        .data_in  (rst_core_n),
        .data_out (core_alive)
    );

    tfp_sync #(
        .WIDTH (9)
    ) u_write_pointer_sync (
        .clk      (clk_ro),
        .rst_n    (rst_ro_n),
        .data_in  (write_gray),
        .data_out (write_gray_sync)
    );

    tfp_sync #(
        .WIDTH (9)
    ) u_written_sync (
        .clk      (clk_ro),
        .rst_n    (rst_ro_n),
        .data_in  (written_gray),
        .data_out (written_gray_sync)
    );

    tfp_sync u_ro_lost_acknowledge_sync (
        .clk      (clk_ro),
        .rst_n    (rst_ro_n),
        .data_in  (ro_lost_acknowledge),
        .data_out (ro_lost_acknowledge_sync)
    );

    // READ SIDE
    // The release pointer moves only when the readout stage hands an event
    // out, so a word counts as held until it has left the block.
    logic       read_hold;
    logic       read_hold_previous;
    logic [8:0] read_held;
    logic [8:0] write_gray_delay_1;
    logic [8:0] write_gray_delay_2;
    logic [8:0] written;
    logic [8:0] release_pointer;
    logic [8:0] in_flight;
    logic       read_pending;
    logic [31:0] ro_lost_count;

    assign written = gray_to_binary(write_gray_delay_2);
    assign in_flight = read_pointer - release_pointer;
    assign read_enable = core_alive && !read_hold && (written != read_pointer) && (in_flight < READS_IN_FLIGHT);
    assign flush = !core_alive || read_hold;
    assign read_held = (read_hold && !read_hold_previous) ? gray_to_binary(written_gray_sync) - release_pointer : 9'd0;

    always_ff @(posedge clk_ro or negedge rst_ro_n) begin
        if (!rst_ro_n) begin
            read_hold <= 1'b1;
            read_hold_previous <= 1'b1;
            write_gray_delay_1 <= 9'd0;
            write_gray_delay_2 <= 9'd0;
            read_pointer <= 9'd0;
            release_pointer <= 9'd0;
            release_gray <= 9'd0;
            read_pending <= 1'b0;
            out_valid <= 1'b0;
            ro_lost_count <= 32'd0;
        end else begin
            read_hold <= !core_alive;
            read_hold_previous <= read_hold;
            read_pending <= read_enable;
            ro_lost_count <= ro_lost_count + {23'd0, read_held};
            if (flush) begin
                out_valid <= 1'b0;
            end else if (read_pending) begin
                out_valid <= 1'b1;
            end else if (out_ready) begin
                out_valid <= 1'b0;
            end
            if (read_hold) begin
                write_gray_delay_1 <= 9'd0;
                write_gray_delay_2 <= 9'd0;
                read_pointer <= 9'd0;
                release_pointer <= 9'd0;
                release_gray <= 9'd0;
            end else begin
                if (core_alive) begin
                    write_gray_delay_1 <= write_gray_sync;
                    write_gray_delay_2 <= write_gray_delay_1;
                end
                if (read_enable) begin
                    read_pointer <= read_pointer + 9'd1;
                end
                if (delivered) begin
                    release_pointer <= release_pointer + 9'd1;
                    release_gray <= binary_to_gray(release_pointer + 9'd1);
                end
            end
        end
    end

    always_ff @(posedge clk_ro) begin
        if (read_hold && rst_ro_n) begin
            delivered_gray <= 9'd0;
        end else if (delivered) begin
            delivered_gray <= binary_to_gray(release_pointer + 9'd1);
        end
    end

    // SRAM outputs go straight into this register.
    always_ff @(posedge clk_ro) begin
        if (read_pending) begin
            out_data <= {read_data_high, read_data_low};
        end
    end

    // READOUT LOSS COUNT
    // The APB domain copies the held count while its synchronized toggle
    // differs from its acknowledge, so the count changes only when the
    // acknowledge has come back, and a readout reset leaves it alone. After
    // the reset the acknowledge synchronizer holds its reset value for two
    // cycles, so the handshake waits until it has taken the real one.
    logic ro_lost_ready;
    logic ro_lost_update;

    tfp_sync u_ro_lost_ready_sync (
        .clk      (clk_ro),
        .rst_n    (rst_ro_n),
        .data_in  (1'b1),
        .data_out (ro_lost_ready)
    );

    assign ro_lost_update = ro_lost_ready && (ro_lost_acknowledge_sync == ro_lost_toggle);

    always_ff @(posedge clk_ro or negedge rst_ro_n) begin
        if (!rst_ro_n) begin
            ro_lost_toggle <= 1'b0;
        end else if (ro_lost_update) begin
            ro_lost_toggle <= !ro_lost_toggle;
        end
    end

    always_ff @(posedge clk_ro) begin
        if (ro_lost_update) begin
            ro_lost_held <= ro_lost_count;
        end
    end

endmodule
