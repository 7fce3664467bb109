// Configuration bus, shadow and active settings, and template and matrix access.
module tfp_config_port (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        scan_en,
    input  logic        smp_phase,

    // CONFIGURATION BUS
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [11:0] cfg_addr,
    input  logic [15:0] cfg_wdata,
    output logic        cfg_ready,
    output logic [15:0] cfg_rdata,

    // PARTITION STATUS
    input  logic        queue_idle,
    input  logic        engine_busy,
    input  logic        results_empty,
    input  logic        sts_drop,

    // ENGINE REQUESTS
    input  logic        template_read_enable,
    input  logic [8:0]  template_address,
    input  logic        matrix_read_enable,
    input  logic [5:0]  matrix_address,

    // SRAM WRAPPERS
    output logic        template_enable,
    output logic        template_write_enable,
    output logic [8:0]  template_sram_address,
    input  logic [63:0] template_read_data,
    output logic        matrix_enable,
    output logic        matrix_write_enable,
    output logic [5:0]  matrix_sram_address,
    input  logic [63:0] matrix_read_data,
    output logic [63:0] sram_write_data,

    // ACTIVE SETTINGS
    output logic [3:0]  channel_enable,
    output logic [11:0] baseline_0,
    output logic [11:0] baseline_1,
    output logic [11:0] baseline_2,
    output logic [11:0] baseline_3,
    output logic [11:0] threshold_0,
    output logic [11:0] threshold_1,
    output logic [11:0] threshold_2,
    output logic [11:0] threshold_3,
    output logic [7:0]  rearm_0,
    output logic [7:0]  rearm_1,
    output logic [7:0]  rearm_2,
    output logic [7:0]  rearm_3,
    output logic [3:0]  pretrigger,
    output logic        overlap_enable
);

    // ADDRESS DECODE
    logic       loader_busy;
    logic       request_open;
    logic       memory_access;
    logic       matrix_access;
    logic       channel_access;
    logic [1:0] lane;
    logic [1:0] channel;
    logic       control_access;
    logic       commit_access;
    logic       status_access;
    logic       drops_access;

    assign request_open = cfg_valid && !cfg_ready && !loader_busy;

    assign matrix_access = (cfg_addr[11:8] == 4'h8);
    assign memory_access = !cfg_addr[11] || matrix_access;
    assign lane = cfg_addr[1:0];
    assign channel = cfg_addr[3:2];
    assign channel_access = (cfg_addr[11:4] == 8'h90) && (lane != 2'd3);
    assign control_access = (cfg_addr == 12'h910);
    assign commit_access = (cfg_addr == 12'h911);
    assign status_access = (cfg_addr == 12'h912);
    assign drops_access = (cfg_addr == 12'h913);

    // REQUEST ACTIONS
    logic shadow_write;
    logic staging_write;
    logic loader_start;
    logic commit;
    logic respond;

    assign shadow_write = request_open && cfg_write && (channel_access || control_access);
    assign staging_write = request_open && cfg_write && memory_access;
    assign loader_start = request_open && memory_access && (cfg_write ? (lane == 2'd3) : (lane == 2'd0));

    // A commit waits for the core cycle that ends on a sample edge, so every
    // active setting changes on one sample edge.
    assign commit = request_open && cfg_write && commit_access && smp_phase;

    assign respond = request_open && !loader_start && !(cfg_write && commit_access && !smp_phase);

    // SHADOW REGISTERS
    logic        shadow_clk;
    logic [11:0] shadow_baseline [4];
    logic [11:0] shadow_threshold [4];
    logic [7:0]  shadow_rearm [4];
    logic [3:0]  shadow_enable;
    logic [3:0]  shadow_pretrigger;
    logic        shadow_overlap;

    tfp_clock_gate u_shadow_gate (
        .clk         (clk_core),
        .enable      (shadow_write),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            for (int c = 0; c < 4; c++) begin
                shadow_baseline[c] <= 12'd0;
                shadow_threshold[c] <= 12'd0;
                shadow_rearm[c] <= 8'd0;
            end
            shadow_enable <= 4'd0;
            shadow_pretrigger <= 4'd0;
            shadow_overlap <= 1'b0;
        end else begin
            for (int c = 0; c < 4; c++) begin
                if (channel_access && (channel == 2'(c)) && (lane == 2'd0)) begin
                    shadow_baseline[c] <= cfg_wdata[11:0];
                end
                if (channel_access && (channel == 2'(c)) && (lane == 2'd1)) begin
                    shadow_threshold[c] <= cfg_wdata[11:0];
                end
                if (channel_access && (channel == 2'(c)) && (lane == 2'd2)) begin
                    shadow_rearm[c] <= cfg_wdata[7:0];
                end
            end
            if (control_access) begin
                shadow_enable <= cfg_wdata[3:0];
                shadow_pretrigger <= cfg_wdata[7:4];
                shadow_overlap <= cfg_wdata[8];
            end
        end
    end

    // ACTIVE SETTINGS
    logic        active_clk;
    logic [11:0] active_baseline [4];
    logic [11:0] active_threshold [4];
    logic [7:0]  active_rearm [4];

    tfp_clock_gate u_active_gate (
        .clk         (clk_core),
        .enable      (commit),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            for (int c = 0; c < 4; c++) begin
                active_baseline[c] <= 12'd0;
                active_threshold[c] <= 12'd0;
                active_rearm[c] <= 8'd0;
            end
            channel_enable <= 4'd0;
            pretrigger <= 4'd0;
            overlap_enable <= 1'b0;
        end else begin
            for (int c = 0; c < 4; c++) begin
                active_baseline[c] <= shadow_baseline[c];
                active_threshold[c] <= shadow_threshold[c];
                active_rearm[c] <= shadow_rearm[c];
            end
            channel_enable <= shadow_enable;
            pretrigger <= shadow_pretrigger;
            overlap_enable <= shadow_overlap;
        end
    end

    assign baseline_0 = active_baseline[0];
    assign baseline_1 = active_baseline[1];
    assign baseline_2 = active_baseline[2];
    assign baseline_3 = active_baseline[3];
    assign threshold_0 = active_threshold[0];
    assign threshold_1 = active_threshold[1];
    assign threshold_2 = active_threshold[2];
    assign threshold_3 = active_threshold[3];
    assign rearm_0 = active_rearm[0];
    assign rearm_1 = active_rearm[1];
    assign rearm_2 = active_rearm[2];
    assign rearm_3 = active_rearm[3];

    // STAGING REGISTER
    // Lane 3 is kept with the others, so the SRAM write data come from one
    // register.
    logic staging_clk;

    tfp_clock_gate u_staging_gate (
        .clk         (clk_core),
        .enable      (staging_write),
        .test_enable (scan_en),
        .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
        for (int l = 0; l < 4; l++) begin
            if (lane == 2'(l)) begin
                sram_write_data[16*l +: 16] <= cfg_wdata;
            end
        end
    end

    // LOADER ACCESS
    logic       loader_pending;
    logic       loader_write;
    logic       loader_matrix;
    logic [8:0] loader_address;
    logic       template_go;
    logic       matrix_go;
    logic       read_capture;
    logic       read_respond;
    logic       last_read_matrix;

    assign loader_busy = loader_pending || read_capture || read_respond;

    // The engine's requests are served first. A loader access takes the
    // next cycle in which the engine leaves that SRAM free.
    assign template_go = loader_pending && !loader_matrix && !template_read_enable;
    assign matrix_go = loader_pending && loader_matrix && !matrix_read_enable;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            loader_pending <= 1'b0;
            loader_write <= 1'b0;
            loader_matrix <= 1'b0;
            loader_address <= 9'd0;
            read_capture <= 1'b0;
            read_respond <= 1'b0;
            last_read_matrix <= 1'b0;
        end else begin
            if (loader_start) begin
                loader_pending <= 1'b1;
                loader_write <= cfg_write;
                loader_matrix <= matrix_access;
                loader_address <= matrix_access ? {3'd0, cfg_addr[7:2]} : cfg_addr[10:2];
            end else if (template_go || matrix_go) begin
                loader_pending <= 1'b0;
            end
            read_capture <= (template_go || matrix_go) && !loader_write;
            read_respond <= read_capture;
            if (read_capture) begin
                last_read_matrix <= loader_matrix;
            end
        end
    end

    // SRAM PORTS
    assign template_enable = template_read_enable || template_go;
    assign template_write_enable = template_go && loader_write;
    assign template_sram_address = template_read_enable ? template_address : loader_address;

    assign matrix_enable = matrix_read_enable || matrix_go;
    assign matrix_write_enable = matrix_go && loader_write;
    assign matrix_sram_address = matrix_read_enable ? matrix_address : loader_address[5:0];

    // READ REGISTERS
    // Each SRAM output goes straight into its own register, because the
    // template read leaves no time for a select in front of a flop.
    logic        template_word_clk;
    logic        matrix_word_clk;
    logic [63:0] template_word;
    logic [63:0] matrix_word;
    logic [63:0] read_word;

    tfp_clock_gate u_template_word_gate (
        .clk         (clk_core),
        .enable      (read_capture && !loader_matrix),
        .test_enable (scan_en),
        .gated_clk   (template_word_clk)
    );

    tfp_clock_gate u_matrix_word_gate (
        .clk         (clk_core),
        .enable      (read_capture && loader_matrix),
        .test_enable (scan_en),
        .gated_clk   (matrix_word_clk)
    );

    always_ff @(posedge template_word_clk) begin
        template_word <= template_read_data;
    end

    always_ff @(posedge matrix_word_clk) begin
        matrix_word <= matrix_read_data;
    end

    assign read_word = last_read_matrix ? matrix_word : template_word;

    // DROP COUNTER
    logic [15:0] drop_count;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            drop_count <= 16'd0;
        end else if (sts_drop) begin
            drop_count <= drop_count + 16'd1;
        end
    end

    // READ DATA
    logic        partition_idle;
    logic [15:0] read_value;

    assign partition_idle = queue_idle && !engine_busy && results_empty;

    always_comb begin
        read_value = 16'd0;
        if (memory_access) begin
            read_value = read_word[16*lane +: 16];
        end else if (channel_access) begin
            case (lane)
                2'd0: read_value = {4'd0, shadow_baseline[channel]};
                2'd1: read_value = {4'd0, shadow_threshold[channel]};
                default: read_value = {8'd0, shadow_rearm[channel]};
            endcase
        end else if (control_access) begin
            read_value = {7'd0, shadow_overlap, shadow_pretrigger, shadow_enable};
        end else if (status_access) begin
            read_value = {11'd0, channel_enable, partition_idle};
        end else if (drops_access) begin
            read_value = drop_count;
        end
    end

    // RESPONSE
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            cfg_ready <= 1'b0;
            cfg_rdata <= 16'd0;
        end else begin
            cfg_ready <= respond || (loader_pending && loader_write && (template_go || matrix_go)) || read_respond;
            if (read_respond) begin
                cfg_rdata <= read_word[15:0];
            end else if (respond && !cfg_write) begin
                cfg_rdata <= read_value;
            end
        end
    end

endmodule
