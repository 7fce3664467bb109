// Wakarusa-TFP block: four fit partitions with the shared top-level units.
module tfp_top (
    input  logic         clk_core,
    input  logic         clk_apb,
    input  logic         clk_ro,
    input  logic         rst_core_n,
    input  logic         rst_apb_n,
    input  logic         rst_ro_n,

    // ADC
    input  logic [191:0] adc_data,
    output logic         adc_clk,

    // READOUT
    output logic [63:0]  ro_data,
    output logic         ro_valid,
    input  logic         ro_ready,

    // APB
    input  logic [11:0]  apb_paddr,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [31:0]  apb_pwdata,
    input  logic [3:0]   apb_pstrb,
    input  logic [2:0]   apb_pprot,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // TIME SYNC
    input  logic         sync_in,

    // TEST
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Chains are stitched after placement.
    assign scan_out = 8'd0;

    // CLOCKS AND RESETS
    logic clk_smp;
    logic clk_apb_tree;
    logic clk_ro_tree;
    logic rst_core_sync_n;
    logic rst_smp_n;
    logic rst_apb_sync_n;
    logic rst_ro_sync_n;
    logic smp_phase;

    tfp_clock_reset u_clock_reset (
        .clk_core        (clk_core),
        .clk_apb         (clk_apb),
        .clk_ro          (clk_ro),
        .rst_core_n      (rst_core_n),
        .rst_apb_n       (rst_apb_n),
        .rst_ro_n        (rst_ro_n),
        .test_mode       (test_mode),
        .clk_smp         (clk_smp),
        .clk_apb_tree    (clk_apb_tree),
        .clk_ro_tree     (clk_ro_tree),
        .rst_core_sync_n (rst_core_sync_n),
        .rst_smp_n       (rst_smp_n),
        .rst_apb_sync_n  (rst_apb_sync_n),
        .rst_ro_sync_n   (rst_ro_sync_n),
        .smp_phase       (smp_phase),
        .adc_clk         (adc_clk)
    );

    // REGISTER FILE
    logic [15:0]       channel_enable;
    logic [3:0]        pretrigger;
    logic              overlap_enable;
    logic [15:0][11:0] baseline;
    logic [15:0][11:0] threshold;
    logic [15:0][7:0]  rearm;
    logic [15:0][15:0] gain;
    logic [15:0][15:0] energy_offset;
    logic [15:0][15:0] time_offset;
    logic [15:0][15:0] walk;
    logic [8:0]        load_word;
    logic              load_matrix;
    logic [2:0]        load_partition;
    logic [63:0]       load_data;
    logic              bridge_request;
    logic [5:0]        bridge_request_address;
    logic              bridge_acknowledge;
    logic [63:0]       bridge_response_data;
    logic              bridge_response_error;
    logic              ro_lost_toggle;
    logic [31:0]       ro_lost_held;
    logic              ro_lost_acknowledge;

    tfp_apb_regs u_apb_regs (
        .clk                 (clk_apb_tree),
        .rst_n               (rst_apb_sync_n),
        .scan_en             (scan_en),
        .paddr               (apb_paddr),
        .psel                (apb_psel),
        .penable             (apb_penable),
        .pwrite              (apb_pwrite),
        .pwdata              (apb_pwdata),
        .pstrb               (apb_pstrb),
        .prdata              (apb_prdata),
        .pready              (apb_pready),
        .pslverr             (apb_pslverr),
        .channel_enable      (channel_enable),
        .pretrigger          (pretrigger),
        .overlap_enable      (overlap_enable),
        .baseline            (baseline),
        .threshold           (threshold),
        .rearm               (rearm),
        .gain                (gain),
        .energy_offset       (energy_offset),
        .time_offset         (time_offset),
        .walk                (walk),
        .load_word           (load_word),
        .load_matrix         (load_matrix),
        .load_partition      (load_partition),
        .load_data           (load_data),
        .core_rst_n          (rst_core_sync_n),
        .request             (bridge_request),
        .request_address     (bridge_request_address),
        .acknowledge         (bridge_acknowledge),
        .response_data       (bridge_response_data),
        .response_error      (bridge_response_error),
        .ro_lost_toggle      (ro_lost_toggle),
        .ro_lost_held        (ro_lost_held),
        .ro_lost_acknowledge (ro_lost_acknowledge)
    );

    // CONFIGURATION BRIDGE
    logic [3:0]        cfg_valid;
    logic              cfg_write;
    logic [11:0]       cfg_addr;
    logic [3:0][15:0]  cfg_wdata;
    logic [3:0]        cfg_ready;
    logic [3:0][15:0]  cfg_rdata;
    logic [3:0]        sts_trigger;
    logic [3:0]        sts_drop;
    logic [8:0]        fifo_fill;
    logic [31:0]       stale_count;
    logic [31:0]       core_lost_count;
    logic [47:0]       time_counter;
    logic [47:0]       time_origin;
    logic [15:0][15:0] active_gain;
    logic [15:0][15:0] active_energy_offset;
    logic [15:0][15:0] active_time_offset;
    logic [15:0][15:0] active_walk;

    tfp_config_bridge u_config_bridge (
        .clk                  (clk_core),
        .rst_n                (rst_core_sync_n),
        .scan_en              (scan_en),
        .apb_rst_n            (rst_apb_sync_n),
        .request              (bridge_request),
        .request_address      (bridge_request_address),
        .channel_enable       (channel_enable),
        .pretrigger           (pretrigger),
        .overlap_enable       (overlap_enable),
        .baseline             (baseline),
        .threshold            (threshold),
        .rearm                (rearm),
        .gain                 (gain),
        .energy_offset        (energy_offset),
        .time_offset          (time_offset),
        .walk                 (walk),
        .load_word            (load_word),
        .load_matrix          (load_matrix),
        .load_partition       (load_partition),
        .load_data            (load_data),
        .acknowledge          (bridge_acknowledge),
        .response_data        (bridge_response_data),
        .response_error       (bridge_response_error),
        .cfg_valid            (cfg_valid),
        .cfg_write            (cfg_write),
        .cfg_addr             (cfg_addr),
        .cfg_wdata            (cfg_wdata),
        .cfg_ready            (cfg_ready),
        .cfg_rdata            (cfg_rdata),
        .partition_trigger    (sts_trigger),
        .partition_drop       (sts_drop),
        .fifo_fill            (fifo_fill),
        .stale_count          (stale_count),
        .core_lost_count      (core_lost_count),
        .time_counter         (time_counter),
        .origin               (time_origin),
        .active_gain          (active_gain),
        .active_energy_offset (active_energy_offset),
        .active_time_offset   (active_time_offset),
        .active_walk          (active_walk)
    );

    // PARTITIONS
    logic [3:0]       res_valid;
    logic [3:0]       res_ready;
    logic [3:0]       res_last;
    logic [3:0][15:0] res_data;
    logic [3:0][15:0] res_horizon;

    tfp_partition u_partition_0 (
        .clk_core    (clk_core),
        .clk_smp     (clk_smp),
        .rst_core_n  (rst_core_sync_n),
        .rst_smp_n   (rst_smp_n),
        .adc_data    (adc_data[47:0]),
        .cfg_valid   (cfg_valid[0]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata[0]),
        .cfg_ready   (cfg_ready[0]),
        .cfg_rdata   (cfg_rdata[0]),
        .res_valid   (res_valid[0]),
        .res_ready   (res_ready[0]),
        .res_last    (res_last[0]),
        .res_data    (res_data[0]),
        .res_horizon (res_horizon[0]),
        .sts_drop    (sts_drop[0]),
        .sts_trigger (sts_trigger[0]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (2'b00),
        .scan_out    ()
    );

    tfp_partition u_partition_1 (
        .clk_core    (clk_core),
        .clk_smp     (clk_smp),
        .rst_core_n  (rst_core_sync_n),
        .rst_smp_n   (rst_smp_n),
        .adc_data    (adc_data[95:48]),
        .cfg_valid   (cfg_valid[1]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata[1]),
        .cfg_ready   (cfg_ready[1]),
        .cfg_rdata   (cfg_rdata[1]),
        .res_valid   (res_valid[1]),
        .res_ready   (res_ready[1]),
        .res_last    (res_last[1]),
        .res_data    (res_data[1]),
        .res_horizon (res_horizon[1]),
        .sts_drop    (sts_drop[1]),
        .sts_trigger (sts_trigger[1]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (2'b00),
        .scan_out    ()
    );

    tfp_partition u_partition_2 (
        .clk_core    (clk_core),
        .clk_smp     (clk_smp),
        .rst_core_n  (rst_core_sync_n),
        .rst_smp_n   (rst_smp_n),
        .adc_data    (adc_data[143:96]),
        .cfg_valid   (cfg_valid[2]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata[2]),
        .cfg_ready   (cfg_ready[2]),
        .cfg_rdata   (cfg_rdata[2]),
        .res_valid   (res_valid[2]),
        .res_ready   (res_ready[2]),
        .res_last    (res_last[2]),
        .res_data    (res_data[2]),
        .res_horizon (res_horizon[2]),
        .sts_drop    (sts_drop[2]),
        .sts_trigger (sts_trigger[2]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (2'b00),
        .scan_out    ()
    );

    tfp_partition u_partition_3 (
        .clk_core    (clk_core),
        .clk_smp     (clk_smp),
        .rst_core_n  (rst_core_sync_n),
        .rst_smp_n   (rst_smp_n),
        .adc_data    (adc_data[191:144]),
        .cfg_valid   (cfg_valid[3]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata[3]),
        .cfg_ready   (cfg_ready[3]),
        .cfg_rdata   (cfg_rdata[3]),
        .res_valid   (res_valid[3]),
        .res_ready   (res_ready[3]),
        .res_last    (res_last[3]),
        .res_data    (res_data[3]),
        .res_horizon (res_horizon[3]),
        .sts_drop    (sts_drop[3]),
        .sts_trigger (sts_trigger[3]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (2'b00),
        .scan_out    ()
    );

    // TIMESTAMP
    logic        merge_leave;
    logic        merge_valid;
    logic [3:0]  merge_channel;
    logic [15:0] merge_count;
    logic [15:0] merge_amplitude;
    logic [15:0] merge_time;
    logic [22:0] merge_reciprocal;
    logic [31:0] stamp;

    tfp_timestamp u_timestamp (
        .clk         (clk_core),
        .rst_n       (rst_core_sync_n),
        .scan_en     (scan_en),
        .smp_phase   (smp_phase),
        .smp_running (rst_smp_n),
        .sync_in     (sync_in),
        .counter     (time_counter),
        .origin      (time_origin),
        .event_count (merge_count),
        .stamp       (stamp)
    );

    // MERGE
    logic fifo_stop;

    tfp_merge u_merge (
        .clk              (clk_core),
        .rst_n            (rst_core_sync_n),
        .scan_en          (scan_en),
        .sample_count     (time_counter[15:0]),
        .stop             (fifo_stop),
        .res_valid        (res_valid),
        .res_last         (res_last),
        .res_data         (res_data),
        .res_horizon      (res_horizon),
        .res_ready        (res_ready),
        .event_leave      (merge_leave),
        .event_valid      (merge_valid),
        .event_channel    (merge_channel),
        .event_count      (merge_count),
        .event_amplitude  (merge_amplitude),
        .event_time       (merge_time),
        .event_reciprocal (merge_reciprocal),
        .stale_count      (stale_count)
    );

    // CORRECTION
    logic        word_valid;
    logic [63:0] word;

    tfp_correction u_correction (
        .clk              (clk_core),
        .rst_n            (rst_core_sync_n),
        .event_valid      (merge_valid),
        .event_channel    (merge_channel),
        .event_amplitude  (merge_amplitude),
        .event_time       (merge_time),
        .event_reciprocal (merge_reciprocal),
        .stamp            (stamp),
        .gain             (active_gain),
        .energy_offset    (active_energy_offset),
        .time_offset      (active_time_offset),
        .walk             (active_walk),
        .word_valid       (word_valid),
        .word             (word)
    );

    // EVENT FIFO
    logic        fifo_valid;
    logic [63:0] fifo_data;
    logic        fifo_ready;
    logic        fifo_delivered;
    logic        fifo_flush;

    tfp_event_fifo u_event_fifo (
        .clk_core            (clk_core),
        .rst_core_n          (rst_core_sync_n),
        .reserve             (merge_leave),
        .push                (word_valid),
        .push_data           (word),
        .stop                (fifo_stop),
        .fill                (fifo_fill),
        .core_lost_count     (core_lost_count),
        .clk_ro              (clk_ro_tree),
        .rst_ro_n            (rst_ro_sync_n),
        .out_valid           (fifo_valid),
        .out_data            (fifo_data),
        .out_ready           (fifo_ready),
        .delivered           (fifo_delivered),
        .flush               (fifo_flush),
        .ro_lost_toggle      (ro_lost_toggle),
        .ro_lost_held        (ro_lost_held),
        .ro_lost_acknowledge (ro_lost_acknowledge)
    );

    // READOUT
    tfp_readout u_readout (
        .clk       (clk_ro_tree),
        .rst_n     (rst_ro_sync_n),
        .flush     (fifo_flush),
        .in_valid  (fifo_valid),
        .in_data   (fifo_data),
        .in_ready  (fifo_ready),
        .delivered (fifo_delivered),
        .ro_data   (ro_data),
        .ro_valid  (ro_valid),
        .ro_ready  (ro_ready)
    );

endmodule
