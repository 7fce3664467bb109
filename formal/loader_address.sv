// The configuration port with the loader address taken in every cycle, under the configuration bus rule.
module loader_address (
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

    // OUTPUTS OF BOTH PORTS
    // Element 0 is the port as written, element 1 the mutant.
    logic        cfg_ready [2];
    logic [15:0] cfg_rdata [2];
    logic        template_enable [2];
    logic        template_write_enable [2];
    logic [8:0]  template_sram_address [2];
    logic        matrix_enable [2];
    logic        matrix_write_enable [2];
    logic [5:0]  matrix_sram_address [2];
    logic [63:0] sram_write_data [2];
    logic [3:0]  channel_enable [2];
    logic [47:0] baseline [2];
    logic [47:0] threshold [2];
    logic [31:0] rearm [2];
    logic [3:0]  pretrigger [2];
    logic        overlap_enable [2];

    tfp_config_port u_config_port (
        .clk_core              (clk_core),
        .rst_core_n            (rst_core_n),
        .scan_en               (1'b0),
        .smp_phase             (smp_phase),
        .cfg_valid             (cfg_valid),
        .cfg_write             (cfg_write),
        .cfg_addr              (cfg_addr),
        .cfg_wdata             (cfg_wdata),
        .cfg_ready             (cfg_ready[0]),
        .cfg_rdata             (cfg_rdata[0]),
        .queue_idle            (queue_idle),
        .engine_busy           (engine_busy),
        .results_empty         (results_empty),
        .sts_drop              (sts_drop),
        .template_read_enable  (template_read_enable),
        .template_address      (template_address),
        .matrix_read_enable    (matrix_read_enable),
        .matrix_address        (matrix_address),
        .template_enable       (template_enable[0]),
        .template_write_enable (template_write_enable[0]),
        .template_sram_address (template_sram_address[0]),
        .template_read_data    (template_read_data),
        .matrix_enable         (matrix_enable[0]),
        .matrix_write_enable   (matrix_write_enable[0]),
        .matrix_sram_address   (matrix_sram_address[0]),
        .matrix_read_data      (matrix_read_data),
        .sram_write_data       (sram_write_data[0]),
        .channel_enable        (channel_enable[0]),
        .baseline_0            (baseline[0][11:0]),
        .baseline_1            (baseline[0][23:12]),
        .baseline_2            (baseline[0][35:24]),
        .baseline_3            (baseline[0][47:36]),
        .threshold_0           (threshold[0][11:0]),
        .threshold_1           (threshold[0][23:12]),
        .threshold_2           (threshold[0][35:24]),
        .threshold_3           (threshold[0][47:36]),
        .rearm_0               (rearm[0][7:0]),
        .rearm_1               (rearm[0][15:8]),
        .rearm_2               (rearm[0][23:16]),
        .rearm_3               (rearm[0][31:24]),
        .pretrigger            (pretrigger[0]),
        .overlap_enable        (overlap_enable[0])
    );

    tfp_config_port_mutant u_config_port_mutant (
        .clk_core              (clk_core),
        .rst_core_n            (rst_core_n),
        .scan_en               (1'b0),
        .smp_phase             (smp_phase),
        .cfg_valid             (cfg_valid),
        .cfg_write             (cfg_write),
        .cfg_addr              (cfg_addr),
        .cfg_wdata             (cfg_wdata),
        .cfg_ready             (cfg_ready[1]),
        .cfg_rdata             (cfg_rdata[1]),
        .queue_idle            (queue_idle),
        .engine_busy           (engine_busy),
        .results_empty         (results_empty),
        .sts_drop              (sts_drop),
        .template_read_enable  (template_read_enable),
        .template_address      (template_address),
        .matrix_read_enable    (matrix_read_enable),
        .matrix_address        (matrix_address),
        .template_enable       (template_enable[1]),
        .template_write_enable (template_write_enable[1]),
        .template_sram_address (template_sram_address[1]),
        .template_read_data    (template_read_data),
        .matrix_enable         (matrix_enable[1]),
        .matrix_write_enable   (matrix_write_enable[1]),
        .matrix_sram_address   (matrix_sram_address[1]),
        .matrix_read_data      (matrix_read_data),
        .sram_write_data       (sram_write_data[1]),
        .channel_enable        (channel_enable[1]),
        .baseline_0            (baseline[1][11:0]),
        .baseline_1            (baseline[1][23:12]),
        .baseline_2            (baseline[1][35:24]),
        .baseline_3            (baseline[1][47:36]),
        .threshold_0           (threshold[1][11:0]),
        .threshold_1           (threshold[1][23:12]),
        .threshold_2           (threshold[1][35:24]),
        .threshold_3           (threshold[1][47:36]),
        .rearm_0               (rearm[1][7:0]),
        .rearm_1               (rearm[1][15:8]),
        .rearm_2               (rearm[1][23:16]),
        .rearm_3               (rearm[1][31:24]),
        .pretrigger            (pretrigger[1]),
        .overlap_enable        (overlap_enable[1])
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
            held_request <= cfg_valid && !cfg_ready[0];
            held_write <= cfg_write;
            held_addr <= cfg_addr;
            held_wdata <= cfg_wdata;
        end
    end

    // PROPERTIES
    // An SRAM address counts only while its SRAM is enabled.
    always_comb begin
        if (!started) begin
            assume (!rst_core_n);
        end
        if (held_request) begin
            assume (cfg_valid && cfg_write == held_write && cfg_addr == held_addr && cfg_wdata == held_wdata);
        end
        assert (cfg_ready[0] == cfg_ready[1] && cfg_rdata[0] == cfg_rdata[1]);
        assert (template_enable[0] == template_enable[1] && template_write_enable[0] == template_write_enable[1]);
        assert (matrix_enable[0] == matrix_enable[1] && matrix_write_enable[0] == matrix_write_enable[1]);
        assert (sram_write_data[0] == sram_write_data[1] && channel_enable[0] == channel_enable[1]);
        assert (baseline[0] == baseline[1] && threshold[0] == threshold[1] && rearm[0] == rearm[1]);
        assert (pretrigger[0] == pretrigger[1] && overlap_enable[0] == overlap_enable[1]);
        if (template_enable[0]) begin
            assert (template_sram_address[0] == template_sram_address[1]);
        end
        if (matrix_enable[0]) begin
            assert (matrix_sram_address[0] == matrix_sram_address[1]);
        end
    end

endmodule
