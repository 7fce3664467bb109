// The configuration port of one partition with and without a mutant, on the bus of the top's bridge.
module bridge_port #(
    parameter int LANE = 3
) (
    input  logic               clk_core,
    input  logic               rst_core_n,
    input  logic               apb_rst_n,

    // REQUEST FROM THE APB DOMAIN
    input  logic               request,
    input  logic [5:0]         request_address,
    input  logic [15:0]        channel_enable_image,
    input  logic [3:0]         pretrigger_image,
    input  logic               overlap_enable_image,
    input  logic [8:0]         load_word,
    input  logic               load_matrix,
    input  logic [2:0]         load_partition,

    // OTHER PARTITIONS
    input  logic [3:0]         other_ready,
    input  logic [3:0][15:0]   other_rdata,

    // PARTITION SIDE OF THE PORT
    input  logic               smp_phase,
    input  logic               queue_idle,
    input  logic               engine_busy,
    input  logic               results_empty,
    input  logic               sts_drop,
    input  logic               template_read_enable,
    input  logic [8:0]         template_address,
    input  logic               matrix_read_enable,
    input  logic [5:0]         matrix_address,
    input  logic [63:0]        template_read_data,
    input  logic [63:0]        matrix_read_data
);

    // BRIDGE
    logic [3:0]       cfg_valid;
    logic             cfg_write;
    logic [11:0]      cfg_addr;
    logic [3:0][15:0] cfg_wdata;
    logic [3:0]       bus_ready;
    logic [3:0][15:0] bus_rdata;

    tfp_config_bridge u_config_bridge (
        .clk                  (clk_core),
        .rst_n                (rst_core_n),
        .scan_en              (1'b0),
        .apb_rst_n            (apb_rst_n),
        .request              (request),
        .request_address      (request_address),
        .channel_enable       (channel_enable_image),
        .pretrigger           (pretrigger_image),
        .overlap_enable       (overlap_enable_image),
        .baseline             ('0),
        .threshold            ('0),
        .rearm                ('0),
        .gain                 ('0),
        .energy_offset        ('0),
        .time_offset          ('0),
        .walk                 ('0),
        .load_word            (load_word),
        .load_matrix          (load_matrix),
        .load_partition       (load_partition),
        .load_data            ('0),
        .acknowledge          (),
        .response_data        (),
        .response_error       (),
        .cfg_valid            (cfg_valid),
        .cfg_write            (cfg_write),
        .cfg_addr             (cfg_addr),
        .cfg_wdata            (cfg_wdata),
        .cfg_ready            (bus_ready),
        .cfg_rdata            (bus_rdata),
        .partition_trigger    (4'd0),
        .partition_drop       (4'd0),
        .fifo_fill            (9'd0),
        .stale_count          (32'd0),
        .core_lost_count      (32'd0),
        .time_counter         (48'd0),
        .origin               (48'd0),
        .active_gain          (),
        .active_energy_offset (),
        .active_time_offset   (),
        .active_walk          ()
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
        .cfg_valid             (cfg_valid[LANE]),
        .cfg_write             (cfg_write),
        .cfg_addr              (cfg_addr),
        .cfg_wdata             (cfg_wdata[LANE]),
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
        .cfg_valid             (cfg_valid[LANE]),
        .cfg_write             (cfg_write),
        .cfg_addr              (cfg_addr),
        .cfg_wdata             (cfg_wdata[LANE]),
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

    // The bridge hears the port as written.
    always_comb begin
        bus_ready = other_ready;
        bus_rdata = other_rdata;
        bus_ready[LANE] = cfg_ready[0];
        bus_rdata[LANE] = cfg_rdata[0];
    end

    // PROPERTIES
    logic started = 1'b0;

    always_ff @(posedge clk_core) begin
        started <= 1'b1;
    end

    // The proof starts in reset, as the block does.
    always_comb begin
        if (!started) begin
            assume (!rst_core_n);
        end
        assert (cfg_ready[0] == cfg_ready[1] && cfg_rdata[0] == cfg_rdata[1]);
        assert (template_enable[0] == template_enable[1] && template_write_enable[0] == template_write_enable[1]);
        assert (matrix_enable[0] == matrix_enable[1] && matrix_write_enable[0] == matrix_write_enable[1]);
        assert (template_sram_address[0] == template_sram_address[1]);
        assert (matrix_sram_address[0] == matrix_sram_address[1]);
        assert (sram_write_data[0] == sram_write_data[1] && channel_enable[0] == channel_enable[1]);
        assert (baseline[0] == baseline[1] && threshold[0] == threshold[1] && rearm[0] == rearm[1]);
        assert (pretrigger[0] == pretrigger[1] && overlap_enable[0] == overlap_enable[1]);
    end

endmodule
