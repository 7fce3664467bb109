`timescale 1ns/10ps
module tfp_scan_shift_tb;

`ifdef LEVEL_TOP
    localparam int CHAINS = 8;
    localparam string LEVEL = "tfp_top";
`else
    localparam int CHAINS = 2;
    localparam string LEVEL = "tfp_partition";
`endif
    localparam real PERIOD = 40.0;                  // 25 MHz test clock
    localparam int GAP = 16;
    localparam int PATTERN = 512;

    logic              clk_core = 1'b0;
    logic              test_mode = 1'b1;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // DESIGN IN SHIFT MODE
`ifdef LEVEL_TOP
    tfp_top dut (
        .clk_core    (clk_core),
        .clk_apb     (1'b0),
        .clk_ro      (1'b0),
        .rst_core_n  (1'b1),
        .rst_apb_n   (1'b1),
        .rst_ro_n    (1'b1),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .adc_data    (192'd0),
        .adc_clk     (),
        .apb_paddr   (12'd0),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_pwdata  (32'd0),
        .apb_pstrb   (4'd0),
        .apb_pprot   (3'd0),
        .apb_prdata  (),
        .apb_pready  (),
        .apb_pslverr (),
        .ro_data     (),
        .ro_valid    (),
        .ro_ready    (1'b0),
        .sync_in     (1'b0)
    );
`else
    tfp_partition dut (
        .clk_core    (clk_core),
        .clk_smp     (clk_core),
        .rst_core_n  (1'b1),
        .rst_smp_n   (1'b1),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .adc_data    (48'd0),
        .cfg_valid   (1'b0),
        .cfg_write   (1'b0),
        .cfg_addr    (12'd0),
        .cfg_wdata   (16'd0),
        .cfg_ready   (),
        .cfg_rdata   (),
        .res_ready   (1'b0),
        .res_valid   (),
        .res_last    (),
        .res_data    (),
        .res_horizon (),
        .sts_drop    (),
        .sts_trigger ()
    );
`endif

    // STIMULUS
    // Zeros flush the chains, a single one measures each delay, and a run of
    // eight ones, eight zeros and a 16-bit LFSR sequence follows.
    int length [CHAINS];
    int longest;
    int flush;
    int cycles;
    logic stream [];

    function automatic logic [15:0] lfsr_step(logic [15:0] state);
        return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    endfunction

    task automatic build_stream();
        logic [15:0] state = 16'hace1;
        flush = longest + GAP;
        cycles = flush + GAP + PATTERN + longest + GAP;
        stream = new[cycles];
        foreach (stream[index]) begin
            stream[index] = 1'b0;
        end
        stream[flush] = 1'b1;
        for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
            if (bit_index < 8) begin
                stream[flush + GAP + bit_index] = 1'b1;
            end else if (bit_index >= 16) begin
                stream[flush + GAP + bit_index] = state[0];
                state = lfsr_step(state);
            end
        end
    endtask

    // CHECK
    function automatic string marker(int delay);
        if (delay < 0) begin
            return "marker never seen";
        end
        return $sformatf("marker after %0d cycles", delay);
    endfunction

    int errors [CHAINS];
    int first_error [CHAINS];
    int measured [CHAINS];

    initial begin
        int failed;
        int value;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = -1;
            if ($value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                length[chain] = value;
            end
            longest = (length[chain] > longest) ? length[chain] : longest;
            errors[chain] = 0;
            first_error[chain] = -1;
            measured[chain] = -1;
        end
        build_stream();
        $display("%s: shifting %0d cycles at %0.1f ns", LEVEL, cycles, PERIOD);

        // Input changes a quarter period after the rising edge, and the output
        // is strobed an eighth of a period before the next one.
        #(PERIOD / 2);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            clk_core = 1'b1;
            #(PERIOD / 4);
            scan_in = {CHAINS{stream[cycle]}};
            #(PERIOD / 4);
            clk_core = 1'b0;
            #(PERIOD * 3 / 8);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (measured[chain] < 0 && cycle > flush && scan_out[chain] === 1'b1) begin
                    measured[chain] = cycle - flush;
                end
                if (length[chain] >= 0 && cycle >= length[chain]
                    && scan_out[chain] !== stream[cycle - length[chain]]) begin
                    if (errors[chain] == 0) begin
                        first_error[chain] = cycle;
                    end
                    errors[chain]++;
                end
            end
            #(PERIOD / 8);
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] < 0) begin
                $display("%s chain %0d: FAIL, no traced length, %s", LEVEL, chain, marker(measured[chain]));
                failed++;
            end else if (errors[chain] > 0 || measured[chain] != length[chain]) begin
                $display("%s chain %0d: FAIL, length %0d, %s, %0d of %0d bits wrong from cycle %0d",
                         LEVEL, chain, length[chain], marker(measured[chain]), errors[chain], cycles - length[chain],
                         first_error[chain]);
                failed++;
            end else begin
                $display("%s chain %0d: pass, length %0d, %0d bits compared", LEVEL, chain, length[chain],
                         cycles - length[chain]);
            end
        end
        if (failed == 0) begin
            $display("SCAN SHIFT PASS %s: %0d chains", LEVEL, CHAINS);
        end else begin
            $display("SCAN SHIFT FAIL %s: %0d of %0d chains", LEVEL, failed, CHAINS);
        end
        $finish;
    end

endmodule
