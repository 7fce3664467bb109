// APB4 slave with the register image and the request side of the core bridge.
module tfp_apb_regs (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    // APB
    input  logic [11:0]        paddr,
    input  logic               psel,
    input  logic               penable,
    input  logic               pwrite,
    input  logic [31:0]        pwdata,
    input  logic [3:0]         pstrb,
    output logic [31:0]        prdata,
    output logic               pready,
    output logic               pslverr,

    // IMAGE
    output logic [15:0]        channel_enable,
    output logic [3:0]         pretrigger,
    output logic               overlap_enable,
    output logic [15:0][11:0]  baseline,
    output logic [15:0][11:0]  threshold,
    output logic [15:0][7:0]   rearm,
    output logic [15:0][15:0]  gain,
    output logic [15:0][15:0]  energy_offset,
    output logic [15:0][15:0]  time_offset,
    output logic [15:0][15:0]  walk,

    // LOADER
    output logic [8:0]         load_word,
    output logic               load_matrix,
    output logic [2:0]         load_partition,
    output logic [63:0]        load_data,

    // CORE REQUEST
    input  logic               core_rst_n,
    output logic               request,
    output logic [5:0]         request_address,
    input  logic               acknowledge,
    input  logic [63:0]        response_data,
    input  logic               response_error,

    // READOUT LOSS COUNT
    input  logic               ro_lost_toggle,
    input  logic [31:0]        ro_lost_held,
    output logic               ro_lost_acknowledge
);

    localparam logic [31:0] BLOCK_ID = 32'h5446_0001;

    // WORD INDEX OF THE GLOBAL REGISTERS
    localparam logic [5:0] ID          = 6'h00;
    localparam logic [5:0] ENABLE      = 6'h01;
    localparam logic [5:0] CONTROL     = 6'h02;
    localparam logic [5:0] APPLY       = 6'h03;
    localparam logic [5:0] STATUS      = 6'h04;
    localparam logic [5:0] CORE_LOST   = 6'h08;
    localparam logic [5:0] RO_LOST     = 6'h09;
    localparam logic [5:0] TIME_LOW    = 6'h0A;
    localparam logic [5:0] ORIGIN_HIGH = 6'h0D;
    localparam logic [5:0] LOAD_ADDR   = 6'h10;
    localparam logic [5:0] LOAD_DATA0  = 6'h11;
    localparam logic [5:0] LOAD_DATA1  = 6'h12;
    localparam logic [5:0] LOAD_WRITE  = 6'h13;
    localparam logic [5:0] LOAD_READ   = 6'h14;

    function automatic logic [31:0] merge_strobe(
        input logic [31:0] old_value,
        input logic [31:0] new_value,
        input logic [3:0]  strobe
    );
        logic [31:0] result;
        for (int b = 0; b < 4; b++) begin
            result[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
        end
        return result;
    endfunction

    // CROSSINGS
    logic core_alive;
    logic acknowledge_sync;
    logic ro_lost_toggle_sync;

    // Reset high, so that an access in the first cycles after an APB reset is
    // not refused. A core domain that is in reset is seen two cycles later,
    // and a pending access then ends with an error.
    tfp_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_core_alive_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (core_rst_n),
        .data_out (core_alive)
    );

    tfp_sync u_acknowledge_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    tfp_sync u_ro_lost_toggle_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (ro_lost_toggle),
        .data_out (ro_lost_toggle_sync)
    );

    // DECODE
    logic       global_area;
    logic       channel_area;
    logic [5:0] word_index;
    logic [3:0] channel_index;
    logic [2:0] field_index;

    assign global_area = (paddr[11:8] == 4'h0);
    assign channel_area = (paddr[11:8] == 4'h1) || (paddr[11:8] == 4'h2);
    assign word_index = paddr[7:2];
    assign channel_index = {paddr[9], paddr[7:5]};
    assign field_index = paddr[4:2];

    logic mapped;
    logic read_only;
    logic write_only;
    logic core_read;
    logic core_write;

    always_comb begin
        mapped = 1'b0;
        read_only = 1'b0;
        write_only = 1'b0;
        core_read = 1'b0;
        core_write = 1'b0;
        if (channel_area) begin
            mapped = (field_index != 3'd7);
        end else if (global_area) begin
            case (word_index)
                ID, RO_LOST: begin
                    mapped = 1'b1;
                    read_only = 1'b1;
                end
                ENABLE, CONTROL, LOAD_ADDR, LOAD_DATA0, LOAD_DATA1: begin
                    mapped = 1'b1;
                end
                APPLY, LOAD_WRITE, LOAD_READ: begin
                    mapped = 1'b1;
                    write_only = 1'b1;
                    core_write = 1'b1;
                end
                default: begin
                    if ((word_index >= STATUS && word_index <= CORE_LOST) ||
                        (word_index >= TIME_LOW && word_index <= ORIGIN_HIGH)) begin
                        mapped = 1'b1;
                        read_only = 1'b1;
                        core_read = 1'b1;
                    end
                end
            endcase
        end
    end

    logic access_error;
    logic core_access;

    assign access_error = !mapped || (pwrite && read_only);
    assign core_access = pwrite ? core_write : core_read;

    // LOCAL READ DATA
    logic [31:0] ro_lost_copy;
    logic [31:0] channel_read;
    logic [31:0] local_read;

    always_comb begin
        case (field_index)
            3'd0: channel_read = {20'd0, baseline[channel_index]};
            3'd1: channel_read = {20'd0, threshold[channel_index]};
            3'd2: channel_read = {24'd0, rearm[channel_index]};
            3'd3: channel_read = {16'd0, gain[channel_index]};
            3'd4: channel_read = {16'd0, energy_offset[channel_index]};
            3'd5: channel_read = {16'd0, time_offset[channel_index]};
            3'd6: channel_read = {16'd0, walk[channel_index]};
            default: channel_read = 32'd0;
        endcase
    end

    always_comb begin
        local_read = 32'd0;
        if (channel_area) begin
            local_read = channel_read;
        end else if (!write_only) begin
            case (word_index)
                ID: local_read = BLOCK_ID;
                ENABLE: local_read = {16'd0, channel_enable};
                CONTROL: local_read = {23'd0, overlap_enable, 4'd0, pretrigger};
                RO_LOST: local_read = ro_lost_copy;
                LOAD_ADDR: local_read = {13'd0, load_partition, 3'd0, load_matrix, 3'd0, load_word};
                LOAD_DATA0: local_read = load_data[31:0];
                LOAD_DATA1: local_read = load_data[63:32];
                default: local_read = 32'd0;
            endcase
        end
    end

    // TRANSFER CONTROL
    // A transfer starts on psel alone, not on its setup phase, because the
    // slave can leave reset with a transfer already in its access phase.
    // It is under way while the core is awaited or pready is high.
    logic transfer_start;
    logic write_strobe;
    logic core_wait;
    logic core_done;
    logic load_read_wait;

    assign transfer_start = psel && !core_wait && !pready;
    assign write_strobe = psel && penable && pwrite && pready && !pslverr;
    assign core_done = core_wait && core_alive && request && acknowledge_sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;
            core_wait <= 1'b0;
            load_read_wait <= 1'b0;
            request <= 1'b0;
            request_address <= 6'd0;
        end else begin
            pready <= 1'b0;
            pslverr <= 1'b0;

            if (transfer_start) begin
                prdata <= 32'd0;
                if (access_error) begin
                    pready <= 1'b1;
                    pslverr <= 1'b1;
                end else if (core_access && !core_alive) begin
                    pready <= 1'b1;
                    pslverr <= 1'b1;
                end else if (core_access) begin
                    core_wait <= 1'b1;
                    load_read_wait <= (word_index == LOAD_READ);
                    request_address <= word_index;
                end else begin
                    pready <= 1'b1;
                    prdata <= pwrite ? 32'd0 : local_read;
                end
            end

            // A request waits for the previous acknowledge to fall, and the
            // access ends with an error if the core domain enters reset.
            if (core_wait) begin
                if (!core_alive) begin
                    core_wait <= 1'b0;
                    request <= 1'b0;
                    pready <= 1'b1;
                    pslverr <= 1'b1;
                end else if (!request && !acknowledge_sync) begin
                    request <= 1'b1;
                end else if (core_done) begin
                    core_wait <= 1'b0;
                    request <= 1'b0;
                    pready <= 1'b1;
                    pslverr <= response_error;
                    prdata <= load_read_wait ? 32'd0 : response_data[31:0];
                end
            end
        end
    end

    // GLOBAL REGISTERS
    logic [31:0] enable_next;
    logic [31:0] load_address_next;

    assign enable_next = merge_strobe({16'd0, channel_enable}, pwdata, pstrb);
    assign load_address_next = merge_strobe({13'd0, load_partition, 3'd0, load_matrix, 3'd0, load_word}, pwdata, pstrb);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_enable <= 16'd0;
            pretrigger <= 4'd8;
            overlap_enable <= 1'b0;
            load_word <= 9'd0;
            load_matrix <= 1'b0;
            load_partition <= 3'd0;
            load_data <= 64'd0;
        end else begin
            if (write_strobe && global_area) begin
                case (word_index)
                    ENABLE: begin
                        channel_enable <= enable_next[15:0];
                    end
                    CONTROL: begin
                        pretrigger <= pstrb[0] ? pwdata[3:0] : pretrigger;
                        overlap_enable <= pstrb[1] ? pwdata[8] : overlap_enable;
                    end
                    LOAD_ADDR: begin
                        load_word <= load_address_next[8:0];
                        load_matrix <= load_address_next[12];
                        load_partition <= load_address_next[18:16];
                    end
                    LOAD_DATA0: begin
                        load_data[31:0] <= merge_strobe(load_data[31:0], pwdata, pstrb);
                    end
                    LOAD_DATA1: begin
                        load_data[63:32] <= merge_strobe(load_data[63:32], pwdata, pstrb);
                    end
                    default: begin
                    end
                endcase
            end
            if (core_done && load_read_wait && !response_error) begin
                load_data <= response_data;
            end
        end
    end

    // CHANNEL REGISTERS
    logic channel_clk;
    logic [31:0] channel_next;

    assign channel_next = merge_strobe(channel_read, pwdata, pstrb);

    // The gated clock also runs during reset, so that the bank takes its
    // reset values in simulation when the reset is low from the start.
    tfp_clock_gate u_channel_gate (
        .clk         (clk),
        .enable      ((write_strobe && channel_area) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (channel_clk)
    );

    always_ff @(posedge channel_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 16; c++) begin
                baseline[c] <= 12'h000;
                threshold[c] <= 12'hFFF;
                rearm[c] <= 8'h04;
                gain[c] <= 16'h1000;
                energy_offset[c] <= 16'h0000;
                time_offset[c] <= 16'h0000;
                walk[c] <= 16'h0000;
            end
        end else if (write_strobe && channel_area) begin
            case (field_index)
                3'd0: baseline[channel_index] <= channel_next[11:0];
                3'd1: threshold[channel_index] <= channel_next[11:0];
                3'd2: rearm[channel_index] <= channel_next[7:0];
                3'd3: gain[channel_index] <= channel_next[15:0];
                3'd4: energy_offset[channel_index] <= channel_next[15:0];
                3'd5: time_offset[channel_index] <= channel_next[15:0];
                3'd6: walk[channel_index] <= channel_next[15:0];
                default: begin
                end
            endcase
        end
    end

    // READOUT LOSS COUNT
    // The readout side holds its copy until this acknowledge comes back, so
    // the copy is stable whenever the synchronized toggle differs.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ro_lost_acknowledge <= 1'b0;
            ro_lost_copy <= 32'd0;
        end else if (ro_lost_toggle_sync != ro_lost_acknowledge) begin
            ro_lost_acknowledge <= ro_lost_toggle_sync;
            ro_lost_copy <= ro_lost_held;
        end
    end

endmodule
