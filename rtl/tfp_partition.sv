// Four-channel partition: capture, sample ring, trigger queue, fit engine and ports.
module tfp_partition #(
    parameter int LANES = 2
) (
    input  logic        clk_core,
    input  logic        clk_smp,
    input  logic        rst_core_n,
    input  logic        rst_smp_n,

    // ADC
    input  logic [47:0] adc_data,

    // CONFIGURATION BUS
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [11:0] cfg_addr,
    input  logic [15:0] cfg_wdata,
    output logic        cfg_ready,
    output logic [15:0] cfg_rdata,

    // RESULTS
    output logic        res_valid,
    input  logic        res_ready,
    output logic        res_last,
    output logic [15:0] res_data,
    output logic [15:0] res_horizon,

    // STATUS
    output logic        sts_drop,
    output logic        sts_trigger,

    // TEST
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out
);

    // ACTIVE SETTINGS
    logic [3:0]  channel_enable;
    logic [11:0] baseline [4];
    logic [11:0] threshold [4];
    logic [7:0]  rearm [4];
    logic [3:0]  pretrigger;
    logic        overlap_enable;

    // CAPTURE
    logic [15:0] sample [4];
    logic [3:0]  capture_trigger;
    logic [5:0]  capture_dist [4];

    tfp_capture u_capture_0 (
        .clk_smp      (clk_smp),
        .rst_smp_n    (rst_smp_n),
        .adc_data     (adc_data[11:0]),
        .enable       (channel_enable[0]),
        .baseline     (baseline[0]),
        .threshold    (threshold[0]),
        .rearm        (rearm[0]),
        .sample       (sample[0]),
        .trigger      (capture_trigger[0]),
        .trigger_dist (capture_dist[0])
    );

    tfp_capture u_capture_1 (
        .clk_smp      (clk_smp),
        .rst_smp_n    (rst_smp_n),
        .adc_data     (adc_data[23:12]),
        .enable       (channel_enable[1]),
        .baseline     (baseline[1]),
        .threshold    (threshold[1]),
        .rearm        (rearm[1]),
        .sample       (sample[1]),
        .trigger      (capture_trigger[1]),
        .trigger_dist (capture_dist[1])
    );

    tfp_capture u_capture_2 (
        .clk_smp      (clk_smp),
        .rst_smp_n    (rst_smp_n),
        .adc_data     (adc_data[35:24]),
        .enable       (channel_enable[2]),
        .baseline     (baseline[2]),
        .threshold    (threshold[2]),
        .rearm        (rearm[2]),
        .sample       (sample[2]),
        .trigger      (capture_trigger[2]),
        .trigger_dist (capture_dist[2])
    );

    tfp_capture u_capture_3 (
        .clk_smp      (clk_smp),
        .rst_smp_n    (rst_smp_n),
        .adc_data     (adc_data[47:36]),
        .enable       (channel_enable[3]),
        .baseline     (baseline[3]),
        .threshold    (threshold[3]),
        .rearm        (rearm[3]),
        .sample       (sample[3]),
        .trigger      (capture_trigger[3]),
        .trigger_dist (capture_dist[3])
    );

    // SAMPLE RING
    logic [15:0] sample_count;
    logic        ring_write_enable;
    logic [7:0]  ring_write_address;
    logic [31:0] ring_write_data_0;
    logic [31:0] ring_write_data_1;
    logic        ring_read_enable;
    logic        ring_read_select;
    logic [7:0]  ring_read_address;
    logic [31:0] ring_read_data_0;
    logic [31:0] ring_read_data_1;

    tfp_ring_writer u_ring_writer (
        .clk_smp            (clk_smp),
        .rst_smp_n          (rst_smp_n),
        .sample_0           (sample[0]),
        .sample_1           (sample[1]),
        .sample_2           (sample[2]),
        .sample_3           (sample[3]),
        .sample_count       (sample_count),
        .ring_write_enable  (ring_write_enable),
        .ring_write_address (ring_write_address),
        .ring_write_data_0  (ring_write_data_0),
        .ring_write_data_1  (ring_write_data_1)
    );

    tfp_sram_2p256x32 u_ring_sram_0 (
        .write_clk     (clk_smp),
        .write_enable  (ring_write_enable),
        .write_address (ring_write_address),
        .write_data    (ring_write_data_0),
        .read_clk      (clk_core),
        .read_enable   (ring_read_enable && !ring_read_select),
        .read_address  (ring_read_address),
        .read_data     (ring_read_data_0)
    );

    tfp_sram_2p256x32 u_ring_sram_1 (
        .write_clk     (clk_smp),
        .write_enable  (ring_write_enable),
        .write_address (ring_write_address),
        .write_data    (ring_write_data_1),
        .read_clk      (clk_core),
        .read_enable   (ring_read_enable && ring_read_select),
        .read_address  (ring_read_address),
        .read_data     (ring_read_data_1)
    );

    // TRIGGER QUEUE
    logic        smp_phase;
    logic        trigger_valid;
    logic        trigger_ready;
    logic [1:0]  trigger_channel;
    logic [15:0] trigger_count;
    logic [5:0]  trigger_dist;
    logic        trigger_stale;
    logic        trigger_prev_lost;
    logic        queue_empty;
    logic        queue_idle;

    tfp_trigger_queue u_trigger_queue (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .scan_en           (scan_en),
        .sample_count      (sample_count),
        .capture_trigger   (capture_trigger),
        .capture_dist_0    (capture_dist[0]),
        .capture_dist_1    (capture_dist[1]),
        .capture_dist_2    (capture_dist[2]),
        .capture_dist_3    (capture_dist[3]),
        .smp_phase         (smp_phase),
        .trigger_valid     (trigger_valid),
        .trigger_ready     (trigger_ready),
        .trigger_channel   (trigger_channel),
        .trigger_count     (trigger_count),
        .trigger_dist      (trigger_dist),
        .trigger_stale     (trigger_stale),
        .trigger_prev_lost (trigger_prev_lost),
        .queue_empty       (queue_empty),
        .queue_idle        (queue_idle),
        .sts_drop          (sts_drop),
        .sts_trigger       (sts_trigger)
    );

    // FIT ENGINE
    logic        template_read_enable;
    logic [8:0]  template_address;
    logic [63:0] template_read_data;
    logic        matrix_read_enable;
    logic [5:0]  matrix_address;
    logic [63:0] matrix_read_data;
    logic        result_valid;
    logic        result_ready;
    logic [1:0]  result_channel;
    logic [15:0] result_count;
    logic [15:0] result_amplitude;
    logic [15:0] result_time;
    logic [22:0] result_reciprocal;
    logic        engine_busy;
    logic [15:0] engine_count;

    tfp_fit_engine #(
        .LANES (LANES)
    ) u_fit_engine (
        .clk_core             (clk_core),
        .rst_core_n           (rst_core_n),
        .scan_en              (scan_en),
        .trigger_valid        (trigger_valid),
        .trigger_ready        (trigger_ready),
        .trigger_channel      (trigger_channel),
        .trigger_count        (trigger_count),
        .trigger_dist         (trigger_dist),
        .trigger_stale        (trigger_stale),
        .trigger_prev_lost    (trigger_prev_lost),
        .ring_read_enable     (ring_read_enable),
        .ring_read_select     (ring_read_select),
        .ring_read_address    (ring_read_address),
        .ring_read_data_0     (ring_read_data_0),
        .ring_read_data_1     (ring_read_data_1),
        .template_read_enable (template_read_enable),
        .template_address     (template_address),
        .template_read_data   (template_read_data),
        .matrix_read_enable   (matrix_read_enable),
        .matrix_address       (matrix_address),
        .matrix_read_data     (matrix_read_data),
        .result_valid         (result_valid),
        .result_ready         (result_ready),
        .result_channel       (result_channel),
        .result_count         (result_count),
        .result_amplitude     (result_amplitude),
        .result_time          (result_time),
        .result_reciprocal    (result_reciprocal),
        .engine_busy          (engine_busy),
        .engine_count         (engine_count),
        .pretrigger           (pretrigger),
        .overlap_enable       (overlap_enable)
    );

    // TEMPLATE AND MATRIX SRAMS
    logic        template_enable;
    logic        template_write_enable;
    logic [8:0]  template_sram_address;
    logic        matrix_enable;
    logic        matrix_write_enable;
    logic [5:0]  matrix_sram_address;
    logic [63:0] sram_write_data;

    tfp_sram_1p512x64 u_template_sram (
        .clk          (clk_core),
        .enable       (template_enable),
        .write_enable (template_write_enable),
        .address      (template_sram_address),
        .write_data   (sram_write_data),
        .read_data    (template_read_data)
    );

    tfp_sram_1p64x64 u_matrix_sram (
        .clk          (clk_core),
        .enable       (matrix_enable),
        .write_enable (matrix_write_enable),
        .address      (matrix_sram_address),
        .write_data   (sram_write_data),
        .read_data    (matrix_read_data)
    );

    // RESULT PORT
    logic results_empty;

    tfp_result_port u_result_port (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .scan_en           (scan_en),
        .result_valid      (result_valid),
        .result_ready      (result_ready),
        .result_channel    (result_channel),
        .result_count      (result_count),
        .result_amplitude  (result_amplitude),
        .result_time       (result_time),
        .result_reciprocal (result_reciprocal),
        .engine_busy       (engine_busy),
        .engine_count      (engine_count),
        .queue_empty       (queue_empty),
        .queue_count       (trigger_count),
        .sample_count      (sample_count),
        .results_empty     (results_empty),
        .res_valid         (res_valid),
        .res_ready         (res_ready),
        .res_last          (res_last),
        .res_data          (res_data),
        .res_horizon       (res_horizon)
    );

    // CONFIGURATION PORT
    tfp_config_port u_config_port (
        .clk_core              (clk_core),
        .rst_core_n            (rst_core_n),
        .scan_en               (scan_en),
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
        .sram_write_data       (sram_write_data),
        .channel_enable        (channel_enable),
        .baseline_0            (baseline[0]),
        .baseline_1            (baseline[1]),
        .baseline_2            (baseline[2]),
        .baseline_3            (baseline[3]),
        .threshold_0           (threshold[0]),
        .threshold_1           (threshold[1]),
        .threshold_2           (threshold[2]),
        .threshold_3           (threshold[3]),
        .rearm_0               (rearm[0]),
        .rearm_1               (rearm[1]),
        .rearm_2               (rearm[2]),
        .rearm_3               (rearm[3]),
        .pretrigger            (pretrigger),
        .overlap_enable        (overlap_enable)
    );

    // SCAN
    // Chains are stitched after placement, and test_mode is not needed in the
    // partition because its resets come synchronized from the top.
    assign scan_out = 2'b00;

endmodule
