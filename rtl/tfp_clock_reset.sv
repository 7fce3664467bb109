// Sample clock divider, test clock muxes and the reset synchronizers of every domain.
module tfp_clock_reset (
    input  logic clk_core,
    input  logic clk_apb,
    input  logic clk_ro,
    input  logic rst_core_n,
    input  logic rst_apb_n,
    input  logic rst_ro_n,
    input  logic test_mode,
    output logic clk_smp,
    output logic clk_apb_tree,
    output logic clk_ro_tree,
    output logic rst_core_sync_n,
    output logic rst_smp_n,
    output logic rst_apb_sync_n,
    output logic rst_ro_sync_n,
    output logic smp_phase,
    output logic adc_clk
);

    // CORE RESET
    tfp_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .test_mode (test_mode),
        .rst_n_out (rst_core_sync_n)
    );

    // SAMPLE CLOCK
    logic u_smp_divider;

    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
        if (!rst_core_sync_n) begin
            u_smp_divider <= 1'b0;
        end else begin
            u_smp_divider <= ~u_smp_divider;
        end
    end

    tfp_clock_mux u_smp_mux (
        .clk0    (u_smp_divider),
        .clk1    (clk_core),
        .select  (test_mode),
        .clk_out (clk_smp)
    );

    assign adc_clk = clk_smp;

    // The divider is low in the core cycle that ends on a sample edge, and
    // the first edge after reset is a sample edge, so the phase resets high.
    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
        if (!rst_core_sync_n) begin
            smp_phase <= 1'b1;
        end else begin
            smp_phase <= u_smp_divider;
        end
    end

    // SAMPLE RESET
    // Released by the first sample edge after the core reset, so the
    // partitions' counts and the top's counter first step together on the
    // second one. In test mode the raw pin drives it, as in tfp_reset_sync.
    // The register runs on clk_core and rises at the core edge between the
    // first two sample edges, because clk_smp stops while the core reset
    // holds the divider, and a release on a sample edge itself would race
    // the clk_smp registers in zero-delay simulation.
    logic smp_release;

    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
        if (!rst_core_sync_n) begin
            smp_release <= 1'b0;
        end else if (!smp_phase) begin
            smp_release <= 1'b1;
        end
    end

    assign rst_smp_n = test_mode ? rst_core_n : smp_release;

    // APB CLOCK AND RESET
    tfp_clock_mux u_apb_mux (
        .clk0    (clk_apb),
        .clk1    (clk_core),
        .select  (test_mode),
        .clk_out (clk_apb_tree)
    );

    tfp_reset_sync u_apb_reset_sync (
        .clk       (clk_apb_tree),
        .rst_n_in  (rst_apb_n),
        .test_mode (test_mode),
        .rst_n_out (rst_apb_sync_n)
    );

    // READOUT CLOCK AND RESET
    tfp_clock_mux u_ro_mux (
        .clk0    (clk_ro),
        .clk1    (clk_core),
        .select  (test_mode),
        .clk_out (clk_ro_tree)
    );

    tfp_reset_sync u_ro_reset_sync (
        .clk       (clk_ro_tree),
        .rst_n_in  (rst_ro_n),
        .test_mode (test_mode),
        .rst_n_out (rst_ro_sync_n)
    );

endmodule
