// The configuration port against the loader's rule: an SRAM access waits only while the engine uses that SRAM.
module loader_wait (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        smp_phase,
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [11:0] cfg_addr,
    input  logic [15:0] cfg_wdata,
    input  logic        queue_idle,
    input  logic        engine_busy,
    input  logic        results_empty,
    input  logic        sts_drop,
    input  logic        template_read_enable,
    input  logic [8:0]  template_address,
    input  logic        matrix_read_enable,
    input  logic [5:0]  matrix_address,
    input  logic [63:0] template_read_data,
    input  logic [63:0] matrix_read_data
);

    logic        cfg_ready;
    logic [15:0] cfg_rdata;
    logic        template_enable;
    logic        template_write_enable;
    logic [8:0]  template_sram_address;
    logic        matrix_enable;
    logic        matrix_write_enable;
    logic [5:0]  matrix_sram_address;

    tfp_config_port u_config_port (
        .clk_core              (clk_core),
        .rst_core_n            (rst_core_n),
        .scan_en               (1'b0),
        .smp_phase             (smp_phase),
        .cfg_valid             (cfg_valid),
        .cfg_write             (cfg_write),
        .cfg_addr              (cfg_addr),
        .cfg_wdata             (cfg_wdata),
        .cfg_ready             (cfg_ready),
        .cfg_rdata             (cfg_rdata),
        .queue_idle            (queue_idle),
        .engine_busy           (engine_busy),
        .results_empty         (results_empty),
        .sts_drop              (sts_drop),
        .template_read_enable  (template_read_enable),
        .template_address      (template_address),
        .matrix_read_enable    (matrix_read_enable),
        .matrix_address        (matrix_address),
        .template_enable       (template_enable),
        .template_write_enable (template_write_enable),
        .template_sram_address (template_sram_address),
        .template_read_data    (template_read_data),
        .matrix_enable         (matrix_enable),
        .matrix_write_enable   (matrix_write_enable),
        .matrix_sram_address   (matrix_sram_address),
        .matrix_read_data      (matrix_read_data),
        .sram_write_data       (),
        .channel_enable        (),
        .baseline_0            (),
        .baseline_1            (),
        .baseline_2            (),
        .baseline_3            (),
        .threshold_0           (),
        .threshold_1           (),
        .threshold_2           (),
        .threshold_3           (),
        .rearm_0               (),
        .rearm_1               (),
        .rearm_2               (),
        .rearm_3               (),
        .pretrigger            (),
        .overlap_enable        ()
    );

    // BUS RULE
    // A request holds its direction, address and data until cfg_ready.
    logic        started = 1'b0;
    logic        held_request;
    logic        held_write;
    logic [11:0] held_addr;
    logic [15:0] held_wdata;

    always_ff @(posedge clk_core) begin
        started <= 1'b1;
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            held_request <= 1'b0;
            held_write <= 1'b0;
            held_addr <= 12'd0;
            held_wdata <= 16'd0;
        end else begin
            held_request <= cfg_valid && !cfg_ready;
            held_write <= cfg_write;
            held_addr <= cfg_addr;
            held_wdata <= cfg_wdata;
        end
    end

    // ACCESS OWED
    // A read of lane 0 or a write of lane 3 of an SRAM word owes one access to
    // that SRAM from the cycle after the request's first cycle until it is made.
    logic       request_first;
    logic       template_request;
    logic       matrix_request;
    logic       sram_request;
    logic       owed;
    logic       owed_matrix;
    logic       owed_write;
    logic [8:0] owed_address;
    logic       engine_reads;
    logic       loader_enable;
    logic       loader_write_enable;
    logic [8:0] loader_sram_address;

    assign request_first = cfg_valid && !held_request;
    assign template_request = !cfg_addr[11];
    assign matrix_request = cfg_addr[11:8] == 4'h8;
    assign sram_request = (template_request || matrix_request) && (cfg_write ? cfg_addr[1:0] == 2'd3 : cfg_addr[1:0] == 2'd0);

    assign engine_reads = owed_matrix ? matrix_read_enable : template_read_enable;
    assign loader_enable = owed_matrix ? matrix_enable : template_enable;
    assign loader_write_enable = owed_matrix ? matrix_write_enable : template_write_enable;
    assign loader_sram_address = owed_matrix ? {3'd0, matrix_sram_address} : template_sram_address;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            owed <= 1'b0;
            owed_matrix <= 1'b0;
            owed_write <= 1'b0;
            owed_address <= 9'd0;
        end else if (request_first && sram_request) begin
            owed <= 1'b1;
            owed_matrix <= matrix_request;
            owed_write <= cfg_write;
            owed_address <= matrix_request ? {3'd0, cfg_addr[7:2]} : cfg_addr[10:2];
        end else if (owed && !engine_reads) begin
            owed <= 1'b0;
        end
    end

    // PROPERTIES
    always_comb begin
        if (!started) begin
            assume (!rst_core_n);
        end
        if (held_request) begin
            assume (cfg_valid && cfg_write == held_write && cfg_addr == held_addr && cfg_wdata == held_wdata);
        end

        // Engine first
        if (template_read_enable) begin
            assert (template_enable && !template_write_enable && template_sram_address == template_address);
        end
        if (matrix_read_enable) begin
            assert (matrix_enable && !matrix_write_enable && matrix_sram_address == matrix_address);
        end

        // Loader in the first free cycle
        if (owed && !engine_reads) begin
            assert (loader_enable && loader_write_enable == owed_write && loader_sram_address == owed_address);
        end

        // No other access
        if (!(owed && !owed_matrix) && !template_read_enable) begin
            assert (!template_enable);
        end
        if (!(owed && owed_matrix) && !matrix_read_enable) begin
            assert (!matrix_enable);
        end
    end

endmodule
