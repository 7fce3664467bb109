// Four-state check that no control output of the block is unknown after reset.
`timescale 1ns/1ps
module tfp_reset_x_tb;

    logic         clk_core = 1'b0;
    logic         clk_apb = 1'b0;
    logic         clk_ro = 1'b0;
    logic         rst_core_n;
    logic         rst_apb_n;
    logic         rst_ro_n;
    logic [191:0] adc_data = '0;
    logic         adc_clk;
    logic [63:0]  ro_data;
    logic         ro_valid;
    logic         ro_ready = 1'b1;
    logic [11:0]  apb_paddr = '0;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [31:0]  apb_pwdata = '0;
    logic [3:0]   apb_pstrb = '0;
    logic [2:0]   apb_pprot = '0;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         sync_in = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;
    integer       errors = 0;
    integer       cycle;

    always #4.1665 clk_core = ~clk_core;
    always #20.0 clk_apb = ~clk_apb;
    always #5.0 clk_ro = ~clk_ro;

    tfp_top dut (.*);

    // CHECKED OUTPUTS
    task automatic check_outputs(input string when);
        if ((^{ro_valid, apb_pready, apb_pslverr, adc_clk, scan_out}) === 1'bx) begin
            $display("FAIL %s at %0t: ro_valid=%b apb_pready=%b apb_pslverr=%b adc_clk=%b scan_out=%b",
                     when, $time, ro_valid, apb_pready, apb_pslverr, adc_clk, scan_out);
            errors = errors + 1;
        end
    endtask

    initial begin
        rst_core_n = 1'b0;
        rst_apb_n = 1'b0;
        rst_ro_n = 1'b0;
`ifdef SKIP_RESET
        // Bad input for the check itself: the resets are never asserted.
        rst_core_n = 1'b1;
        rst_apb_n = 1'b1;
        rst_ro_n = 1'b1;
`endif

        // DURING RESET
        #400;
        check_outputs("in reset");

        // AFTER RELEASE
        rst_core_n = 1'b1;
        rst_apb_n = 1'b1;
        rst_ro_n = 1'b1;
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(posedge clk_core);
            #1;
            check_outputs("after reset");
        end

        if (errors == 0) begin
            $display("RESET X CHECK PASS");
        end else begin
            $display("RESET X CHECK FAIL %0d", errors);
        end
        $finish;
    end

endmodule
