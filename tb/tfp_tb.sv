`timescale 1ns / 1ps

module tfp_tb;

    import tfp_bench_pkg::*;

    localparam int MAX_OPS      = 4096;
    localparam int MAX_PULSES   = 4096;
    localparam int MAX_TRIGGERS = 4096;
    localparam int MAX_VARIANTS = 8192;
    localparam int MAX_IMAGES   = 64;
    localparam int MAX_APPLIES  = 64;
    localparam int QUIET        = 64;   // samples without an event before a drain looks at STATUS
    localparam int POLL         = 16;   // samples between two looks of a drain

    // PORTS
    logic         clk_core = 1'b0;
    logic         clk_apb = 1'b0;
    logic         clk_ro = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         rst_apb_n = 1'b0;
    logic         rst_ro_n = 1'b0;
    logic [191:0] adc_data = '0;
    wire          adc_clk;
    wire  [63:0]  ro_data;
    wire          ro_valid;
    logic         ro_ready = 1'b0;
    logic [11:0]  apb_paddr = '0;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [31:0]  apb_pwdata = '0;
    logic [3:0]   apb_pstrb = '0;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    logic         sync_in = 1'b0;
    wire  [7:0]   scan_out;

    tfp_top dut (
        .clk_core    (clk_core),
        .clk_apb     (clk_apb),
        .clk_ro      (clk_ro),
        .rst_core_n  (rst_core_n),
        .rst_apb_n   (rst_apb_n),
        .rst_ro_n    (rst_ro_n),
        .adc_data    (adc_data),
        .adc_clk     (adc_clk),
        .ro_data     (ro_data),
        .ro_valid    (ro_valid),
        .ro_ready    (ro_ready),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_pstrb   (apb_pstrb),
        .apb_pprot   (3'b000),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .sync_in     (sync_in),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (8'h00),
        .scan_out    (scan_out)
    );

    // RUN STATE
    string       test_name;
    int          op_index = 0;
    int          errors = 0;
    bit          keep_going = 0;
    bit          verbose = 0;
    bit          started = 0;
    int unsigned random_state = 1;
    real         core_period = 8.333;
    real         apb_phase = 3.0;
    real         ro_phase = 1.0;

    // $finish takes effect when the calling process next waits, so later
    // failures of the same time step are not printed.
    bit finishing = 0;

    function automatic void fail(string message);
        if (finishing)
            return;
        errors++;
        $display("BENCH FAIL %s (at %0.3f ns, script op %0d)", message, $realtime, op_index);
        if (!keep_going) begin
            finishing = 1;
            $finish;
        end
    endfunction

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    // CASE FILES
    logic [127:0] script_words  [0:MAX_OPS];
    logic [63:0]  pulse_words   [0:MAX_PULSES];
    logic [127:0] trigger_words [0:MAX_TRIGGERS];
    logic [63:0]  variant_words [0:MAX_VARIANTS];
    logic [63:0]  template_words [0:512];
    logic [63:0]  matrix_words  [0:64];
    int           op_count = 0;
    int           trigger_count = 0;

    // Expected triggers in stream order
    int          trigger_channel [MAX_TRIGGERS];
    int          trigger_rel     [MAX_TRIGGERS];
    int          trigger_nvar    [MAX_TRIGGERS];
    int          trigger_first   [MAX_TRIGGERS];
    logic [27:0] trigger_nominal [MAX_TRIGGERS];
    int          trigger_probe   [MAX_TRIGGERS];    // number of the APPLY whose commit the trigger's window spans
    int          trigger_switch  [MAX_TRIGGERS];    // count at which variant 0 takes the new settings
    int          variant_amplitude  [MAX_VARIANTS];
    logic [15:0] variant_time       [MAX_VARIANTS];
    int          variant_reciprocal [MAX_VARIANTS];

    // Template and matrix in each partition
    logic [63:0] template_image [4][512];
    logic [63:0] matrix_image   [4][64];

    // ADC STIMULUS
    int          shape_table [512];
    int          pulse_start  [16][$];
    int          pulse_height [16][$];
    int          pulse_first  [16];
    int          pedestal  [16];
    int          noise_amplitude [16];
    int unsigned adc_seed = 0;
    real         adc_delay = 1.2;
    longint      stim_base = 0;
    bit          stim_active = 0;
    longint      smp_count = 0;         // adc_clk rising edges since the core reset ended
    real         adc_rise_time = 0.0;
    longint      gsample = 0;           // adc_clk rising edges since the start
    int          core_edges = 0;

    function automatic logic [11:0] adc_value(int channel, longint count);
        int rel;
        int total;
        int x;
        rel = int'(count - stim_base);
        total = pedestal[channel] + adc_noise(channel, rel, adc_seed, noise_amplitude[channel]);
        if (stim_active) begin
            while (pulse_first[channel] < pulse_start[channel].size()
                   && rel * 16 - pulse_start[channel][pulse_first[channel]] >= 512)
                pulse_first[channel]++;
            for (int k = pulse_first[channel]; k < pulse_start[channel].size(); k++) begin
                x = rel * 16 - pulse_start[channel][k];
                if (x < 0)
                    break;
                if (x < 512)
                    total += (pulse_height[channel][k] * shape_table[x] + 8192) >>> 14;
            end
        end
        if (total < 0)
            total = 0;
        if (total > 4095)
            total = 4095;
        return 12'(total);
    endfunction

    // The word launched after adc_clk rise m is the sample of count m + 1, as
    // the ring-margin arithmetic of the specification implies.
    always @(posedge adc_clk) begin
        logic [191:0] word;
        if (started && !rst_core_n)
            fail("adc_clk rose while rst_core_n was low");
        if (started && smp_count > 0 && core_edges != 2)
            fail($sformatf("adc_clk period was %0d clk_core cycles", core_edges));
        core_edges = 0;
        smp_count++;
        gsample++;
        adc_rise_time = $realtime;
        for (int channel = 0; channel < 16; channel++)
            word[12 * channel +: 12] = adc_value(channel, smp_count + 1);
        #(adc_delay);
        adc_data = word;
    end

    always @(posedge clk_core)
        core_edges++;

    function automatic longint rel_now();
        return smp_count + 1 - stim_base;
    endfunction

    // CORRECTION IMAGES
    // Every APPLY adds an image. An image is definite once its APPLY has ended
    // without error, and every event triggered after that uses it or a later one.
    logic [15:0] image_gain        [MAX_IMAGES][16];
    logic [15:0] image_offset      [MAX_IMAGES][16];
    logic [15:0] image_time_offset [MAX_IMAGES][16];
    logic [15:0] image_walk        [MAX_IMAGES][16];
    longint      image_definite    [MAX_IMAGES];
    int          image_count = 0;
    int          image_current = 0;

    // APB MIRROR
    logic [31:0] mirror [logic [11:0]];

    function automatic void mirror_defaults();
        mirror.delete();
        for (int address = 0; address < 'h300; address += 4)
            if (is_read_write(12'(address)))
                mirror[12'(address)] = register_default(12'(address));
    endfunction

    function automatic void push_image();
        if (image_count >= MAX_IMAGES)
            fail("too many APPLY images");
        for (int channel = 0; channel < 16; channel++) begin
            image_gain[image_count][channel]        = 16'(mirror[channel_register(channel, FIELD_GAIN)]);
            image_offset[image_count][channel]      = 16'(mirror[channel_register(channel, FIELD_OFFSET)]);
            image_time_offset[image_count][channel] = 16'(mirror[channel_register(channel, FIELD_TIME_OFFSET)]);
            image_walk[image_count][channel]        = 16'(mirror[channel_register(channel, FIELD_WALK)]);
        end
        image_definite[image_count] = 64'h7FFF_FFFF_FFFF_FFFF;
        image_count++;
    endfunction

    // COMMIT PROBES
    // A probe is a trigger whose window spans the commit of an APPLY. Its
    // event tells between which counts the first sample on the new settings
    // lies, and the probes of one APPLY must all agree.
    localparam longint NO_LIMIT = 64'h7FFF_FFFF_FFFF_FFFF;
    int          apply_number = 0;
    real         apply_position [MAX_APPLIES];
    longint      probe_low      [MAX_APPLIES];
    longint      probe_high     [MAX_APPLIES];
    int          probe_count    [MAX_APPLIES];

    function automatic void probe_commit(int number, int channel, longint low, longint high);
        if (number >= MAX_APPLIES) begin
            fail($sformatf("probe of APPLY %0d beyond the bench's table", number));
            return;
        end
        if (low > probe_high[number] || high < probe_low[number])
            fail($sformatf("channel %0d puts the commit of APPLY %0d at counts %0d to %0d, the channels before it at %0d to %0d",
                           channel, number, low, high, probe_low[number], probe_high[number]));
        if (low > probe_low[number])
            probe_low[number] = low;
        if (high < probe_high[number])
            probe_high[number] = high;
        probe_count[number]++;
    endfunction

    // Every probed commit must lie the same time after its APPLY's setup
    // edge, rounded up to a sample edge.
    function automatic void check_commits();
        real latest_early;
        real earliest_late;
        int probed;
        probed = 0;
        latest_early = -1.0e9;
        earliest_late = 1.0e9;
        for (int number = 1; number <= apply_number && number < MAX_APPLIES; number++) begin
            if (probe_count[number] == 0)
                continue;
            if (probe_low[number] == -NO_LIMIT || probe_high[number] == NO_LIMIT) begin
                fail($sformatf("the %0d probes of APPLY %0d do not bracket its commit (counts %0d to %0d)",
                               probe_count[number], number, probe_low[number], probe_high[number]));
                return;
            end
            probed++;
            if (real'(probe_low[number]) - apply_position[number] > latest_early)
                latest_early = real'(probe_low[number]) - apply_position[number];
            if (real'(probe_high[number]) - apply_position[number] < earliest_late)
                earliest_late = real'(probe_high[number]) - apply_position[number];
            $display("commit of APPLY %0d: first sample on the new settings %0d to %0d, setup edge at %0.2f, %0d probes",
                     number, probe_low[number], probe_high[number], apply_position[number], probe_count[number]);
        end
        if (probed == 0)
            return;
        $display("commit delay after the setup edge: %0.2f to %0.2f samples over %0d APPLYs",
                 earliest_late, latest_early, probed);
        if (latest_early - earliest_late >= 1.02)
            fail($sformatf("commit delay after the setup edge spans %0.2f samples over %0d APPLYs",
                           latest_early - earliest_late, probed));
    endfunction

    // REPLAY CONTEXT
    longint ctx_base = 0;
    longint ctx_g0 = 0;                 // gsample of count 0 of the core epoch
    longint ctx_origins [$];
    int     ctx_pointer = 0;
    bit     ctx_received [MAX_TRIGGERS];
    int     ctx_chain [16];
    bit     ctx_uncertain [16];
    bit     ctx_strict = 0;
    bit     ctx_losses = 0;
    bit     ctx_truncated = 0;
    longint ctx_truncated_at = 0;
    int     ctx_received_count = 0;
    int     ctx_missing = 0;
    bit     ctx_open = 0;
    logic [31:0] snap_triggers = 0;
    logic [31:0] snap_drops = 0;
    logic [31:0] snap_stale = 0;
    logic [31:0] snap_core_lost = 0;
    logic [31:0] snap_ro_lost = 0;
    longint next_g0 = 0;
    bit     core_reset_pending = 0;
    bit     applied_since_core_reset = 0;
    int     events_checked = 0;
    real    last_event_time = 0.0;
    longint watchdog_us = 0;

    function automatic longint origin_for(longint count);
        longint origin = 0;
        foreach (ctx_origins[index])
            if (ctx_origins[index] <= count)
                origin = ctx_origins[index];
        return origin;
    endfunction

    function automatic logic [31:0] expected_timestamp(int index);
        longint count = ctx_base + trigger_rel[index];
        return 32'(count - origin_for(count));
    endfunction

    // THROUGHPUT
    bit     measure_active = 0;
    int     measure_count [4];
    real    measure_first [4];
    real    measure_last  [4];

    // EVENT CHECK
    function automatic void check_event(logic [63:0] word);
        int channel;
        int found;
        int chain;
        int low;
        int high;
        int image_low;
        int probe;
        int match_low;
        int match_high;
        longint trigger_g;
        bit matched;
        logic [27:0] value;
        channel = int'(word[63:60]);
        found = -1;
        events_checked++;
        last_event_time = $realtime;
        if (measure_active) begin
            if (measure_count[channel / 4] == 0)
                measure_first[channel / 4] = $realtime;
            measure_last[channel / 4] = $realtime;
            measure_count[channel / 4]++;
        end
        if (!ctx_open) begin
            fail($sformatf("event %h arrived with no case running", word));
            return;
        end
        for (int index = ctx_pointer; index < trigger_count; index++)
            if (trigger_channel[index] == channel && expected_timestamp(index) == word[31:0]) begin
                found = index;
                break;
            end
        if (found < 0) begin
            if (ctx_pointer < trigger_count)
                fail($sformatf("unexpected event %h (channel %0d, timestamp %0d); next expected channel %0d timestamp %0d",
                               word, channel, word[31:0], trigger_channel[ctx_pointer],
                               expected_timestamp(ctx_pointer)));
            else
                fail($sformatf("unexpected event %h after every expected event", word));
            return;
        end
        for (int index = ctx_pointer; index < found; index++) begin
            if (ctx_strict)
                fail($sformatf("event of channel %0d, count %0d missing before channel %0d, count %0d",
                               trigger_channel[index], ctx_base + trigger_rel[index], channel,
                               ctx_base + trigger_rel[found]));
            ctx_chain[trigger_channel[index]] = 0;
            ctx_missing++;
            if (ctx_losses)
                ctx_uncertain[trigger_channel[index]] = 1;
        end
        trigger_g = ctx_g0 + ctx_base + trigger_rel[found];
        if (ctx_truncated && trigger_g > ctx_truncated_at + 100)
            fail($sformatf("event of channel %0d, count %0d was triggered after a reset had disabled the channels",
                           channel, ctx_base + trigger_rel[found]));
        chain = ctx_chain[channel];
        low = chain < trigger_nvar[found] - 1 ? chain : trigger_nvar[found] - 1;
        high = ctx_uncertain[channel] ? trigger_nvar[found] - 1 : low;
        probe = trigger_probe[found];
        if (probe != 0) begin
            low = 0;
            high = trigger_nvar[found] - 1;
        end
        image_low = image_current;
        for (int image = image_current; image < image_count; image++)
            if (image_definite[image] <= trigger_g)
                image_low = image;
        matched = 0;
        match_low = -1;
        match_high = -1;
        // A probe keeps looking, since every variant that matches is a count
        // at which the commit may lie.
        for (int image = image_low; image < image_count && (!matched || probe != 0); image++)
            for (int variant = low; variant <= high && (!matched || probe != 0); variant++) begin
                value = correct(variant_amplitude[trigger_first[found] + variant],
                                variant_time[trigger_first[found] + variant],
                                variant_reciprocal[trigger_first[found] + variant],
                                image_gain[image][channel], image_offset[image][channel],
                                image_time_offset[image][channel], image_walk[image][channel]);
                if (value == word[59:32]) begin
                    if (!matched)
                        image_current = image;
                    matched = 1;
                    if (match_low < 0 || variant < match_low)
                        match_low = variant;
                    if (variant > match_high)
                        match_high = variant;
                end
            end
        if (matched && probe != 0)
            probe_commit(probe, channel,
                         match_low == 0 ? -NO_LIMIT : ctx_base + trigger_switch[found] + match_low,
                         match_high == trigger_nvar[found] - 1 ? NO_LIMIT : ctx_base + trigger_switch[found] + match_high);
        if (!matched) begin
            value = image_low < image_count
                  ? correct(variant_amplitude[trigger_first[found] + low], variant_time[trigger_first[found] + low],
                            variant_reciprocal[trigger_first[found] + low], image_gain[image_low][channel],
                            image_offset[image_low][channel], image_time_offset[image_low][channel],
                            image_walk[image_low][channel])
                  : '0;
            fail($sformatf("channel %0d count %0d: energy %0d fine time %0d, expected energy %0d fine time %0d (fit A %0d ft %0d R %0d, chain %0d)",
                           channel, ctx_base + trigger_rel[found], word[59:44], $signed(word[43:32]),
                           value[27:12], $signed(value[11:0]), variant_amplitude[trigger_first[found] + low],
                           $signed(variant_time[trigger_first[found] + low]),
                           variant_reciprocal[trigger_first[found] + low], chain));
        end
        ctx_chain[channel] = chain + 1;
        ctx_received[found] = 1;
        ctx_received_count++;
        ctx_pointer = found + 1;
        if (verbose)
            $display("event %h channel %0d count %0d", word, channel, ctx_base + trigger_rel[found]);
    endfunction

    // READOUT
    int          ready_mode = 0;
    int          ready_percent = 100;
    int          ready_force = 0;
    bit          sample_valid = 0;
    bit          sample_ready = 0;
    logic [63:0] sample_data = '0;
    bit          held_valid = 0;
    logic [63:0] held_data = '0;
    bit          transfer_pending = 0;
    logic [63:0] transfer_data = '0;
    int          ro_edges_since_release = 0;
    int          ro_edges_since_core_reset = 1000;
    bit          core_flush_window = 0;

    // ro_ready changes on the falling edge, which the clock makes anyway, so that
    // the readout adds no time step of its own to the simulation.
    always @(negedge clk_ro) begin
        if (ready_force > 0) begin
            ready_force--;
            ro_ready = 1'b1;
        end else begin
            case (ready_mode)
                READY_HIGH: ro_ready = 1'b1;
                READY_LOW:  ro_ready = 1'b0;
                default:    ro_ready = (next_random() % 100) < ready_percent;
            endcase
        end
        sample_valid = ro_valid;
        sample_ready = ro_ready;
        sample_data = ro_data;
        if (started) begin
            if ((!rst_ro_n || ro_edges_since_release < 3) && sample_valid)
                fail("ro_valid high during a readout reset or the 3 clk_ro cycles after it");
            if (core_flush_window && ro_edges_since_core_reset >= 4 && !rst_core_n && sample_valid)
                fail("ro_valid still high 4 clk_ro cycles into a core reset");
            if (held_valid && rst_ro_n && !core_flush_window) begin
                if (!sample_valid)
                    fail("ro_valid fell without a transfer");
                else if (sample_data != held_data)
                    fail($sformatf("ro_data changed from %h to %h while ro_ready was low", held_data, sample_data));
            end
        end
        transfer_pending = started && rst_ro_n && sample_valid && sample_ready;
        transfer_data = sample_data;
        held_valid = started && rst_ro_n && sample_valid && !sample_ready;
        held_data = sample_data;
    end

    always @(posedge clk_ro) begin
        if (rst_ro_n && ro_edges_since_release < 1000)
            ro_edges_since_release++;
        if (ro_edges_since_core_reset < 1000)
            ro_edges_since_core_reset++;
        if (transfer_pending && rst_ro_n)
            check_event(transfer_data);
        transfer_pending = 0;
    end

    always @(ro_valid)
        if (started && rst_ro_n && ($realtime - ro_phase) - 10.0 * $floor(($realtime - ro_phase) / 10.0 + 0.0001) > 0.001)
            fail($sformatf("ro_valid changed to %0d between clk_ro edges (clk_ro %0d, rising at %0.3f + 10k ns)", ro_valid, clk_ro, ro_phase));

    // APB MASTER
    real apb_last_end = 0.0;
    real apb_setup_position = 0.0;     // sample count at the setup edge of the last transfer
    real apb_setup_time = 0.0;         // time of that edge
    real apb_stretch = 0.0;            // added once to a low phase of clk_apb

    // A transfer cut off by rst_apb_n returns with aborted set.
    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, output logic [31:0] read_data,
                                output bit error, output int waits, output bit aborted,
                                input int limit = 80);
        aborted = 0;
        waits = 0;
        error = 0;
        read_data = '0;
        // A transfer that follows the last one without a gap is set up 1 ns
        // after the edge that ended it.
        if ($realtime != apb_last_end) begin
            @(posedge clk_apb);
            apb_setup_time = $realtime;
        end else
            apb_setup_time = $realtime - 1.0;
        #1;
        apb_setup_position = real'(smp_count + 1) + ($realtime - 1.0 - adc_rise_time) / (2.0 * core_period);
        if (!rst_apb_n) begin
            aborted = 1;
            return;
        end
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write ? data : 32'h0;
        apb_pstrb = write ? strobe : 4'h0;
        @(posedge clk_apb);
        #1;
        apb_penable = 1'b1;
        forever begin
            @(negedge clk_apb);
            if (!rst_apb_n) begin
                aborted = 1;
                break;
            end
            if (apb_pready)
                break;
            waits++;
            if (waits > limit) begin
                fail($sformatf("APB %s of %h held apb_pready low for %0d cycles", write ? "write" : "read",
                               address, waits));
                break;
            end
        end
        if (!aborted) begin
            read_data = apb_prdata;
            error = apb_pslverr;
        end
        @(posedge clk_apb);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_last_end = $realtime;
        if (!aborted && is_apb_domain(address) && waits != 0 && !error)
            fail($sformatf("APB access of %h took %0d wait cycles in the APB domain", address, waits));
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe = 4'hF, input bit expect_error = 0);
        logic [31:0] unused;
        bit error;
        bit aborted;
        int waits;
        apb_transfer(1, address, data, strobe, unused, error, waits, aborted);
        if (aborted)
            return;
        if (error != expect_error)
            fail($sformatf("APB write of %h to %h: apb_pslverr %0d, expected %0d", data, address, error, expect_error));
        if (!error && mirror.exists(address))
            for (int lane = 0; lane < 4; lane++)
                if (strobe[lane])
                    mirror[address][8 * lane +: 8] = data[8 * lane +: 8] & register_mask(address)[8 * lane +: 8];
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error,
                            input int limit = 80);
        bit aborted;
        int waits;
        apb_transfer(0, address, 32'h0, 4'h0, data, error, waits, aborted, limit);
    endtask

    task automatic apb_read_ok(input logic [11:0] address, output logic [31:0] data);
        bit error;
        apb_read(address, data, error);
        if (error)
            fail($sformatf("APB read of %h ended with apb_pslverr", address));
    endtask

    task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        apb_read_ok(address, data);
        if (data !== expected)
            fail($sformatf("%s (%h) read %h, expected %h", what, address, data, expected));
    endtask

    // REGISTER CHECKS
    task automatic register_check();
        logic [31:0] data;
        read_check(REG_ID, BLOCK_ID, "ID");
        foreach (mirror[address])
            read_check(address, mirror[address], "register");
        read_check(REG_ORIGIN_LOW, 32'(ctx_origins[$]), "ORIGIN_LOW");
        read_check(REG_ORIGIN_HIGH, 32'(ctx_origins[$] >> 32), "ORIGIN_HIGH");
    endtask

    task automatic time_check();
        logic [31:0] low;
        logic [31:0] high;
        longint count_before;
        longint value;
        count_before = smp_count;
        apb_read_ok(REG_TIME_LOW, low);
        apb_read_ok(REG_TIME_HIGH, high);
        value = {high[15:0], low};
        if (value < count_before || value > smp_count)
            fail($sformatf("TIME_HIGH:TIME_LOW read %0d while the sample count ran from %0d to %0d",
                           value, count_before, smp_count));
        if (high[31:16] != 0)
            fail("TIME_HIGH bits 31:16 not zero");
    endtask

    task automatic read_counters(output logic [31:0] triggers, output logic [31:0] drops,
                                 output logic [31:0] stale, output logic [31:0] core_lost,
                                 output logic [31:0] ro_lost);
        apb_read_ok(REG_TRIGGERS, triggers);
        apb_read_ok(REG_DROPS, drops);
        apb_read_ok(REG_STALE, stale);
        apb_read_ok(REG_CORE_LOST, core_lost);
        apb_read_ok(REG_RO_LOST, ro_lost);
    endtask

    task automatic read_status(output logic [31:0] status);
        apb_read_ok(REG_STATUS, status);
        if (status & ~32'h0001_1FFF)
            fail($sformatf("STATUS %h has unused bits set", status));
    endtask

    // LOADER
    int load_read_idle = 0;

    task automatic load_write(input int partition, input bit matrix, input int address,
                              input logic [63:0] data, input bit expect_error);
        logic [31:0] status;
        apb_write(REG_LOAD_ADDR, (partition << 16) | (int'(matrix) << 12) | address);
        apb_write(REG_LOAD_DATA0, data[31:0]);
        apb_write(REG_LOAD_DATA1, data[63:32]);
        apb_write(REG_LOAD_WRITE, 32'h1, 4'hF, expect_error);
        if (expect_error)
            return;
        for (int target = 0; target < 4; target++)
            if (partition == 4 || partition == target) begin
                if (matrix)
                    matrix_image[target][address % 64] = data;
                else
                    template_image[target][address % 512] = data;
            end
    endtask

    task automatic load_read(input int partition, input bit matrix, input int address, input bit timed);
        logic [31:0] low;
        logic [31:0] high;
        logic [63:0] expected;
        logic [31:0] unused;
        bit error;
        bit aborted;
        int waits;
        int source;
        source = partition == 4 ? 0 : partition;
        expected = matrix ? matrix_image[source][address % 64] : template_image[source][address % 512];
        apb_write(REG_LOAD_ADDR, (partition << 16) | (int'(matrix) << 12) | address);
        apb_transfer(1, REG_LOAD_READ, 32'h1, 4'hF, unused, error, waits, aborted);
        if (error)
            fail("LOAD_READ ended with apb_pslverr");
        if (timed && waits > load_read_idle + 7)
            fail($sformatf("LOAD_READ under load took %0d wait cycles, %0d when idle", waits, load_read_idle));
        if (!timed && waits > load_read_idle)
            load_read_idle = waits;
        if (verbose)
            $display("LOAD_READ partition %0d memory %0d address %0d: %0d wait cycles", partition, matrix, address, waits);
        apb_read_ok(REG_LOAD_DATA0, low);
        apb_read_ok(REG_LOAD_DATA1, high);
        mirror[REG_LOAD_DATA0] = low;
        mirror[REG_LOAD_DATA1] = high;
        if ({high, low} !== expected)
            fail($sformatf("LOAD_READ of partition %0d %s word %0d gave %h, expected %h", partition,
                           matrix ? "matrix" : "template", address, {high, low}, expected));
    endtask

    // Only the phases that the case's fits read are loaded, to keep the run short.
    task automatic load_all(input logic [31:0] phases);
        int loaded;
        for (int phase = 0; phase < 32; phase++)
            if (phases[phase]) begin
                for (int word = 0; word < 16; word++)
                    load_write(4, 0, phase * 16 + word, template_words[phase * 16 + word + 1], 0);
                load_write(4, 1, 2 * phase, matrix_words[2 * phase + 1], 0);
                load_write(4, 1, 2 * phase + 1, matrix_words[2 * phase + 2], 0);
            end
        loaded = 0;
        for (int phase = 0; phase < 32; phase++)
            if (phases[phase]) begin
                if (loaded < 4) begin
                    load_read(loaded, 0, phase * 16 + (5 * loaded + 3) % 16, 0);
                    load_read(loaded, 1, 2 * phase + loaded % 2, 0);
                end
                loaded++;
            end
    endtask

    // APPLY
    // With phased set, the transfer's setup edge falls phase samples after
    // an even sample count. clk_apb is asynchronous, so its low phase is
    // stretched once to place that edge.
    task automatic apply(input bit expect_error, output bit error, output bit aborted,
                         input bit phased = 0, input real phase = 0.0);
        logic [31:0] unused;
        int waits;
        real position;
        push_image();
        apply_number++;
        if (phased) begin
            @(negedge clk_apb);
            position = real'(smp_count + 1) + ($realtime + 20.0 - adc_rise_time) / (2.0 * core_period);
            apb_stretch = (phase - position - 2.0 * $floor((phase - position) / 2.0)) * 2.0 * core_period;
        end
        apb_transfer(1, REG_APPLY, 32'h1, 4'hF, unused, error, waits, aborted, 200);
        if (apply_number < MAX_APPLIES)
            apply_position[apply_number] = apb_setup_position;
        if (aborted)
            return;
        if (error) begin
            image_count--;
            if (!expect_error)
                fail("APPLY ended with apb_pslverr");
            return;
        end
        if (expect_error)
            fail("APPLY was accepted where an error was expected");
        image_definite[image_count - 1] = gsample;
        applied_since_core_reset = 1;
    endtask

    task automatic self_check();
        logic [27:0] value;
        for (int index = 0; index < trigger_count; index++) begin
            value = correct(variant_amplitude[trigger_first[index]], variant_time[trigger_first[index]],
                            variant_reciprocal[trigger_first[index]],
                            image_gain[0][trigger_channel[index]], image_offset[0][trigger_channel[index]],
                            image_time_offset[0][trigger_channel[index]], image_walk[0][trigger_channel[index]]);
            if (value != trigger_nominal[index])
                fail($sformatf("bench correction of expected trigger %0d differs from the model", index));
        end
    endtask

    // RESETS
    task automatic assert_resets(input int mask);
        if (mask & RESET_CORE) begin
            rst_core_n = 1'b0;
            smp_count = 0;
            stim_active = 0;
            core_reset_pending = 1;
            applied_since_core_reset = 0;
            core_flush_window = 1;
            ro_edges_since_core_reset = 0;
        end
        if (mask & RESET_APB) begin
            rst_apb_n = 1'b0;
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            mirror_defaults();
        end
        if (mask & RESET_RO) begin
            rst_ro_n = 1'b0;
            ro_edges_since_release = 0;
        end
        if (mask & (RESET_CORE | RESET_APB)) begin
            if (!ctx_truncated)
                ctx_truncated_at = gsample;
            ctx_truncated = 1;
        end
    endtask

    task automatic release_resets(input int mask);
        if (mask & RESET_CORE) begin
            rst_core_n = 1'b1;
            smp_count = 0;
            next_g0 = gsample;
        end
        if (mask & RESET_APB)
            rst_apb_n = 1'b1;
        if (mask & RESET_RO)
            rst_ro_n = 1'b1;
    endtask

    task automatic first_access(input int mask);
        logic [31:0] data;
        bit error;
        ready_force = 20;
        if (mask == RESET_RO)
            return;
        apb_read(REG_TIME_LOW, data, error);
        if (error && !(mask & RESET_CORE))
            fail("core access in the first cycle after a reset ended with apb_pslverr");
        if (!error && data > smp_count)
            fail($sformatf("TIME_LOW read %0d in the first cycle after a reset, sample count %0d", data, smp_count));
    endtask

    task automatic after_core_reset();
        logic [31:0] triggers;
        logic [31:0] drops;
        logic [31:0] stale;
        logic [31:0] core_lost;
        logic [31:0] ro_lost;
        logic [31:0] status;
        repeat (4) @(posedge clk_apb);
        read_counters(triggers, drops, stale, core_lost, ro_lost);
        if (triggers != 0 || drops != 0 || stale != 0 || core_lost != 0)
            fail($sformatf("core counters not cleared by rst_core_n: %0d %0d %0d %0d", triggers, drops, stale, core_lost));
        read_status(status);
        if (status[16] || status[3:0] != 4'hF || status[12:4] != 0)
            fail($sformatf("STATUS %h after a core reset", status));
    endtask

    task automatic do_reset(input int mask, input int flags, input longint length_ps, input longint delay_ps);
        logic [31:0] data;
        logic [31:0] ro_lost;
        bit error;
        int unreceived;
        if (verbose && rst_apb_n && rst_core_n) begin
            read_status(data);
            apb_read_ok(REG_TRIGGERS, ro_lost);
            $display("before the reset: STATUS %h, TRIGGERS %0d, %0d events read", data, ro_lost, ctx_received_count);
        end
        #(real'(delay_ps + next_random() % 1000) / 1000.0);
        assert_resets(mask);
        fork
            if (flags & RESET_PROBE) begin
                #120;
                if ((mask & RESET_CORE) && !(mask & RESET_APB)) begin
                    apb_read(REG_STATUS, data, error);
                    if (!error)
                        fail("core access during a core reset did not end with apb_pslverr");
                end
                if (mask == RESET_RO) begin
                    apb_read(REG_TIME_LOW, data, error);
                    if (error)
                        fail("core access during a readout reset ended with apb_pslverr");
                end
            end
            begin
                #(real'(length_ps) / 1000.0);
                release_resets(mask);
                if (flags & RESET_FIRST_ACCESS)
                    first_access(mask);
            end
        join
        if (mask & RESET_CORE) begin
            #200;
            core_flush_window = 0;
        end
        if (mask & RESET_RO)
            snap_ro_lost = 0;
        if ((mask & RESET_CORE) && rst_apb_n)
            after_core_reset();
        if ((flags & RESET_FIFO_EXACT) && (mask & RESET_CORE)) begin
            #2000;
            apb_read_ok(REG_RO_LOST, ro_lost);
            unreceived = trigger_count - ctx_received_count;
            if (ro_lost - snap_ro_lost != unreceived)
                fail($sformatf("RO_LOST rose by %0d on a core reset, %0d events were not read",
                               ro_lost - snap_ro_lost, unreceived));
            ctx_open = 0;
        end
        if (mask & RESET_RO) begin
            #2000;
            apb_read_ok(REG_RO_LOST, ro_lost);
            if (ro_lost != 0)
                fail($sformatf("RO_LOST %0d after a readout reset", ro_lost));
        end
    endtask

    task automatic reset_during(input int kind, input int mask, input longint delay_ps, input longint length_ps);
        logic [31:0] data;
        bit error;
        bit aborted;
        int waits;
        longint count_at_reset;
        count_at_reset = smp_count;
        fork
            begin
                if (kind == 0) begin
                    apb_transfer(0, REG_TIME_LOW, 0, 0, data, error, waits, aborted);
                    if (!aborted && !error && data > count_at_reset + 1 && data > smp_count + 1)
                        fail($sformatf("TIME_LOW read %0d across a reset", data));
                end else begin
                    apply(0, error, aborted);
                    if (error && !(mask & RESET_CORE) && !(mask & RESET_APB))
                        fail("APPLY ended with apb_pslverr");
                end
            end
            begin
                #(real'(delay_ps) / 1000.0);
                count_at_reset = smp_count;
                assert_resets(mask);
                #(real'(length_ps) / 1000.0);
                release_resets(mask);
            end
        join
        if (mask & RESET_CORE) begin
            #200;
            core_flush_window = 0;
            if (rst_apb_n)
                after_core_reset();
        end
        #500;
    endtask

    // LOADER WRITE CUT BY A CORE RESET
    // The refused write is made once without a reset, which gives the clk_apb
    // edge that raises apb_pready. The cut write starts a multiple of five
    // clk_apb cycles later, where clk_core has the same phase (24 core periods
    // are 199.99 ns), so its edge is the same, and rst_core_n falls offset_ps
    // from that edge.
    localparam real APB_PERIOD        = 40.0;
    localparam int  CORE_PHASE_CYCLES = 5;
    localparam real RESET_LENGTH      = 320.0;
    int load_refused_edge = 0;

    task automatic load_cut(input int partition, input bit matrix, input int address, input longint offset_ps);
        logic [63:0] word;
        logic [31:0] unused;
        real uncut_setup;
        real cut_time;
        real periods;
        bit error;
        bit aborted;
        int waits;
        int cut_waits;
        int ready_edge;
        int gap;
        word = ~(matrix ? matrix_image[partition][address % 64] : template_image[partition][address % 512]);
        apb_write(REG_LOAD_ADDR, (partition << 16) | (int'(matrix) << 12) | address);
        apb_write(REG_LOAD_DATA0, word[31:0]);
        apb_write(REG_LOAD_DATA1, word[63:32]);

        // Uncut write
        apb_transfer(1, REG_LOAD_WRITE, 32'h1, 4'hF, unused, error, waits, aborted);
        if (!error) begin
            fail("LOAD_WRITE to a partition with a channel enabled ended without apb_pslverr");
            return;
        end
        uncut_setup = apb_setup_time;
        ready_edge = waits + 1;
        if (load_refused_edge != ready_edge)
            $display("refused LOAD_WRITE: apb_pready and apb_pslverr at clk_apb edge %0d after the setup edge",
                     ready_edge);
        load_refused_edge = ready_edge;

        // Cut write
        // The uncut write ended on the edge after its apb_pready edge. The cut
        // write is set up gap edges later, on the first edge that keeps the phase.
        gap = CORE_PHASE_CYCLES * ((ready_edge + CORE_PHASE_CYCLES) / CORE_PHASE_CYCLES) - (ready_edge + 1);
        if (gap > 0) begin
            apb_last_end = -1.0;    // no start on the edge that ended the last transfer
            repeat (gap - 1) @(posedge clk_apb);
        end
        fork
            apb_transfer(1, REG_LOAD_WRITE, 32'h1, 4'hF, unused, error, cut_waits, aborted);
            begin
                @(posedge apb_psel);
                cut_time = apb_setup_time + APB_PERIOD * ready_edge + real'(offset_ps) / 1000.0;
                if (cut_time < $realtime)
                    fail($sformatf("core reset %0d ps from the apb_pready edge falls before the setup edge", offset_ps));
                #(cut_time - $realtime);
                assert_resets(RESET_CORE);
                #(RESET_LENGTH);
                release_resets(RESET_CORE);
            end
        join
        periods = (apb_setup_time - uncut_setup) / (APB_PERIOD * CORE_PHASE_CYCLES);
        if (periods - $floor(periods + 0.5) > 0.001 || periods - $floor(periods + 0.5) < -0.001)
            fail($sformatf("cut LOAD_WRITE set up %0.3f ns after the uncut one", apb_setup_time - uncut_setup));
        if (offset_ps > 0 && cut_waits != waits)
            fail($sformatf("cut LOAD_WRITE took %0d wait cycles before its reset, the uncut one %0d", cut_waits, waits));
        if (!error)
            fail($sformatf("refused LOAD_WRITE cut by rst_core_n %0d ps from its apb_pready edge ended without apb_pslverr (%0d wait cycles)",
                           offset_ps, cut_waits));
        if (verbose)
            $display("LOAD_WRITE cut %0d ps from edge %0d: %0d wait cycles, apb_pslverr %0d", offset_ps, ready_edge,
                     cut_waits, error);
        #200;
        core_flush_window = 0;
        after_core_reset();
    endtask

    // DRAIN
    task automatic drain(input int flags, input int limit);
        logic [31:0] triggers;
        logic [31:0] drops;
        logic [31:0] stale;
        logic [31:0] core_lost;
        logic [31:0] ro_lost;
        logic [31:0] status;
        longint start;
        int missing;
        bit done;
        if (!(flags & DRAIN_CHECKPOINT) && ctx_open && !ctx_truncated && trigger_count > 0)
            while (rel_now() < trigger_rel[trigger_count - 1] + 64)
                @(posedge adc_clk);
        start = gsample;
        done = 0;
        while (!done) begin
            if (flags & DRAIN_CHECKPOINT) begin
                done = ctx_pointer >= trigger_count || trigger_rel[ctx_pointer] >= limit;
                if (!done && rel_now() > limit + 2000)
                    fail("checkpoint not reached");
            end else begin
                if (ctx_pointer >= trigger_count && !ctx_truncated && ctx_open)
                    done = 1;
                else if ($realtime - last_event_time > QUIET * 16.667 && gsample - start > QUIET) begin
                    read_status(status);
                    done = status[3:0] == 4'hF && status[12:4] == 0;
                end
                if (!done && gsample - start > limit)
                    fail($sformatf("drain timed out with %0d of %0d events read", ctx_received_count, trigger_count));
            end
            if (!done)
                repeat (POLL) @(posedge adc_clk);
        end
        if (ctx_truncated || !ctx_open) begin
            stim_active = 0;
            return;
        end
        read_counters(triggers, drops, stale, core_lost, ro_lost);
        missing = (flags & DRAIN_CHECKPOINT) ? 0 : trigger_count - ctx_received_count;
        for (int index = ctx_pointer; index < trigger_count && !(flags & DRAIN_CHECKPOINT); index++)
            if (ctx_strict)
                fail($sformatf("event of channel %0d, count %0d never arrived", trigger_channel[index],
                               ctx_base + trigger_rel[index]));
        $display("drain: %0d events read, %0d missing; TRIGGERS +%0d DROPS +%0d STALE +%0d CORE_LOST +%0d RO_LOST +%0d",
                 ctx_received_count, missing, triggers - snap_triggers, drops - snap_drops, stale - snap_stale,
                 core_lost - snap_core_lost, ro_lost - snap_ro_lost);
        if (flags & DRAIN_CHECKPOINT) begin
            if (ctx_missing != 0)
                fail($sformatf("%0d events missing before the checkpoint", ctx_missing));
            if (drops != snap_drops || stale != snap_stale)
                fail($sformatf("%0d triggers dropped and %0d results stale before the checkpoint",
                               drops - snap_drops, stale - snap_stale));
            return;
        end
        if (missing != int'(drops - snap_drops + stale - snap_stale + core_lost - snap_core_lost + ro_lost - snap_ro_lost))
            fail($sformatf("%0d events missing but the counters explain %0d", missing,
                           drops - snap_drops + stale - snap_stale + core_lost - snap_core_lost + ro_lost - snap_ro_lost));
        if (int'(triggers - snap_triggers) != trigger_count - int'(drops - snap_drops))
            fail($sformatf("TRIGGERS rose by %0d, expected %0d of %0d triggers less %0d drops",
                           triggers - snap_triggers, trigger_count - int'(drops - snap_drops), trigger_count,
                           drops - snap_drops));
        if ((flags & DRAIN_DROPS) && drops == snap_drops)
            fail("no trigger was dropped");
        if ((flags & DRAIN_STALE) && stale == snap_stale)
            fail("no result was dropped as stale");
        if ((flags & DRAIN_CORE_LOST) && core_lost == snap_core_lost)
            fail("no event was counted in CORE_LOST");
        read_status(status);
        if (status != {15'h0, applied_since_core_reset, 3'h0, 9'h0, 4'hF})
            fail($sformatf("STATUS %h after the drain", status));
        stim_active = 0;
    endtask

    // EPOCH
    task automatic epoch(input int flags, input longint margin);
        if (flags & EPOCH_ABSOLUTE) begin
            if (margin < smp_count + 1 + 100)
                fail($sformatf("case starts at count %0d but the count is already %0d", margin, smp_count + 1));
            ctx_base = margin;
        end else
            ctx_base = (smp_count + 1 + margin + 1) & ~64'h1;
        if (core_reset_pending) begin
            ctx_origins.delete();
            ctx_origins.push_back(0);
            ctx_g0 = next_g0;
            core_reset_pending = 0;
        end
        ctx_pointer = 0;
        ctx_received_count = 0;
        ctx_missing = 0;
        for (int index = 0; index < trigger_count; index++)
            ctx_received[index] = 0;
        for (int channel = 0; channel < 16; channel++) begin
            ctx_chain[channel] = 0;
            ctx_uncertain[channel] = 0;
            pulse_first[channel] = 0;
        end
        ctx_strict = (flags & EPOCH_STRICT) != 0;
        ctx_losses = (flags & EPOCH_LOSSES) != 0;
        ctx_truncated = 0;
        ctx_open = 1;
        stim_base = ctx_base;
        stim_active = 1;
        read_counters(snap_triggers, snap_drops, snap_stale, snap_core_lost, snap_ro_lost);
        if (verbose)
            $display("case starts at count %0d", ctx_base);
    endtask

    // SYNC
    task automatic strobe(input int width);
        logic [31:0] low;
        logic [31:0] high;
        longint at;
        longint origin;
        @(posedge clk_core);
        #1;
        sync_in = 1'b1;
        at = smp_count;
        repeat (width) @(posedge clk_core);
        #1;
        sync_in = 1'b0;
        repeat (8) @(posedge clk_core);
        apb_read_ok(REG_ORIGIN_LOW, low);
        apb_read_ok(REG_ORIGIN_HIGH, high);
        origin = {high[15:0], low};
        if (high[31:16] != 0)
            fail("ORIGIN_HIGH bits 31:16 not zero");
        if (origin < at || origin > at + 3)
            fail($sformatf("origin %0d after sync_in rose at sample count %0d", origin, at));
        ctx_origins.push_back(origin);
        if (verbose)
            $display("origin %0d, strobe at %0d", origin, at);
    endtask

    // MEASURE
    task automatic measure(input int stop);
        real worst;
        real cycles;
        if (!stop) begin
            measure_active = 1;
            for (int partition = 0; partition < 4; partition++)
                measure_count[partition] = 0;
            return;
        end
        measure_active = 0;
        worst = 0.0;
        for (int partition = 0; partition < 4; partition++) begin
            if (measure_count[partition] < 20) begin
                fail($sformatf("partition %0d sent %0d events in the measured window", partition,
                               measure_count[partition]));
                continue;
            end
            cycles = (measure_last[partition] - measure_first[partition]) / core_period
                   / real'(measure_count[partition] - 1);
            $display("partition %0d: %0d events, %0.2f core cycles per fit", partition, measure_count[partition], cycles);
            if (cycles > worst)
                worst = cycles;
        end
        $display("FIGURE fit_cycles %0d", int'($ceil(worst)));
    endtask

    // SCRIPT
    task automatic run_script();
        int code;
        int x;
        longint a;
        logic [63:0] d;
        logic [31:0] data;
        logic [31:0] status;
        bit error;
        bit aborted;
        bit first_apply;
        first_apply = 1;
        for (op_index = 1; op_index <= op_count; op_index++) begin
            code = int'(script_words[op_index][127:112]);
            x = int'(script_words[op_index][111:96]);
            a = longint'(script_words[op_index][95:64]);
            d = script_words[op_index][63:0];
            if (verbose)
                $display("%0.1f ns op %0d: %h %h %h %h", $realtime, op_index, code, x, a, d);
            case (code)
                OP_WATCHDOG: begin
                    watchdog_us = a;
                    fork
                        begin
                            #(real'(watchdog_us) * 1000.0);
                            fail("watchdog expired");
                            finishing = 1;
                            $finish;
                        end
                    join_none
                end
                OP_ADC: begin
                    pedestal[x] = int'(a);
                    noise_amplitude[x] = int'(d[31:0]);
                    adc_seed = d[63:32];
                end
                OP_ADC_DELAY: adc_delay = real'(a) / 1000.0;
                OP_READY: begin
                    ready_mode = x;
                    ready_percent = int'(a);
                end
                OP_WAIT: begin
                    if (x[0] && rel_now() > a + 16)
                        fail($sformatf("schedule overrun: count %0d reached at %0d", a, rel_now()));
                    while (rel_now() < a)
                        @(posedge adc_clk);
                end
                OP_WRITE: apb_write(a[11:0], d[31:0], x[3:0], x[8]);
                OP_READ: begin
                    apb_read(a[11:0], data, error);
                    case (x)
                        0: begin
                            if (error)
                                fail($sformatf("read of %h ended with apb_pslverr", a[11:0]));
                            else if (mirror.exists(a[11:0]) && data !== mirror[a[11:0]])
                                fail($sformatf("register %h read %h, expected %h", a[11:0], data, mirror[a[11:0]]));
                        end
                        1: if (error || data !== d[31:0])
                            fail($sformatf("register %h read %h (error %0d), expected %h", a[11:0], data, error, d[31:0]));
                        2: if (!error)
                            fail($sformatf("read of unmapped %h did not end with apb_pslverr", a[11:0]));
                        default: ;
                    endcase
                    if (x == 2 && data != 0 && verbose)
                        $display("unmapped read of %h returned %h", a[11:0], data);
                end
                OP_APPLY: begin
                    apply(x[8], error, aborted, x[9], real'(a) / 16.0);
                    if (!error && !aborted) begin
                        read_status(status);
                        if (!status[16])
                            fail("STATUS bit 16 low after an APPLY");
                        if (first_apply)
                            self_check();
                        first_apply = 0;
                    end
                end
                OP_LOAD_ALL: load_all(d[31:0]);
                OP_REGCHECK: register_check();
                OP_TIMECHECK: time_check();
                OP_SYNC: strobe(x);
                OP_RESET: do_reset(x & 7, x, a, longint'(d));
                OP_RESET_DURING: reset_during(x & 15, (x >> 8) & 7, a, longint'(d));
                OP_EPOCH: epoch(x, a);
                OP_DRAIN: drain(x, int'(a));
                OP_MEASURE: measure(x);
                OP_LOAD_WRITE: begin
                    if (x & 'h800)
                        load_write(x & 7, x[4], int'(a),
                                   x[4] ? matrix_words[(a % 64) + 1] : template_words[(a % 512) + 1], 0);
                    else
                        load_write(x & 7, x[4], int'(a), d, x[8]);
                end
                OP_LOAD_READ: load_read(x & 7, x[4], int'(a), x[9]);
                OP_LOAD_CUT: load_cut(x & 7, x[4], int'(a), longint'(d));
                OP_WAIT_IDLE: begin
                    data = '0;
                    for (int poll = 0; (data[3:0] & a[3:0]) != a[3:0]; poll++) begin
                        read_status(data);
                        if (poll * 20 > int'(d))
                            fail($sformatf("partitions %b not idle, STATUS %h", a[3:0], data));
                    end
                end
                OP_FIFO_FILL: begin
                    read_status(status);
                    if (x[0] ? status[12:4] != a : status[12:4] < a)
                        fail($sformatf("FIFO fill %0d, expected %0d", status[12:4], a));
                end
                OP_END: begin
                    check_commits();
                    if (errors == 0 && events_checked > 0)
                        $display("%0d events checked", events_checked);
                    if (errors == 0 && events_checked == 0)
                        fail("no event was checked");
                    if (errors == 0)
                        $display("BENCH PASS");
                    else
                        $display("BENCH FAIL %0d errors", errors);
                    finishing = 1;
                    $finish;
                    return;
                end
                default: fail($sformatf("unknown script op %h", code));
            endcase
        end
        fail("script ended without END");
    endtask

    // LOADING
    // A missing file fails the run at once. $readmemh would only warn, and leave
    // the tables at their start values, which are random in gate simulation.
    task automatic load_case();
        string folder;
        string files [6];
        int handle;
        int pulse_count;
        int variant_count;
        logic [63:0] word;
        folder = {"tests/cases/", test_name, "/"};
        files = '{{folder, "script.hex"}, {folder, "pulses.hex"}, {folder, "triggers.hex"}, {folder, "variants.hex"},
                  "tests/cases/template.hex", "tests/cases/matrix.hex"};
        foreach (files[index]) begin
            handle = $fopen(files[index], "r");
            if (handle == 0) begin
                fail({"case file ", files[index], " is missing"});
                return;
            end
            $fclose(handle);
        end
        $readmemh({folder, "script.hex"}, script_words);
        $readmemh({folder, "pulses.hex"}, pulse_words);
        $readmemh({folder, "triggers.hex"}, trigger_words);
        $readmemh({folder, "variants.hex"}, variant_words);
        $readmemh("tests/cases/template.hex", template_words);
        $readmemh("tests/cases/matrix.hex", matrix_words);
        op_count = int'(script_words[0]);
        pulse_count = int'(pulse_words[0]);
        trigger_count = int'(trigger_words[0]);
        variant_count = int'(variant_words[0]);
        if (op_count == 0 || template_words[0] != 512 || matrix_words[0] != 64)
            fail({"case files of ", test_name, " empty"});
        if (op_count > MAX_OPS || pulse_count > MAX_PULSES || trigger_count > MAX_TRIGGERS
            || variant_count > MAX_VARIANTS)
            fail({"case files of ", test_name, " hold more entries than the bench's tables"});
        if (finishing)
            return;
        for (int index = 1; index <= pulse_count; index++) begin
            word = pulse_words[index];
            pulse_start[word[63:60]].push_back(int'($signed(word[31:0])));
            pulse_height[word[63:60]].push_back(int'(word[47:32]));
        end
        for (int index = 0; index < trigger_count; index++) begin
            trigger_channel[index] = int'(trigger_words[index + 1][127:124]);
            trigger_nvar[index] = int'(trigger_words[index + 1][119:112]);
            trigger_first[index] = int'(trigger_words[index + 1][95:64]);
            trigger_rel[index] = int'(trigger_words[index + 1][63:32]);
            trigger_nominal[index] = {trigger_words[index + 1][31:16], trigger_words[index + 1][11:0]};
            trigger_probe[index] = int'(trigger_words[index + 1][111:104]);
            trigger_switch[index] = trigger_rel[index] + int'($signed(trigger_words[index + 1][103:96]));
        end
        for (int index = 0; index < variant_count; index++) begin
            variant_amplitude[index] = int'(variant_words[index + 1][63:48]);
            variant_time[index] = variant_words[index + 1][47:32];
            variant_reciprocal[index] = int'(variant_words[index + 1][22:0]);
        end
        for (int x = 0; x < 512; x++) begin
            int k;
            int phase;
            k = (x + 15) >> 4;
            phase = 16 * k - x;
            shape_table[x] = 0;
            if (k < 32)
                shape_table[x] = int'($signed(template_words[phase * 16 + k / 2 + 1][(k % 2) * 32 +: 16]));
        end
    endtask

    // MAIN
    initial begin
        real period;
        int seed;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if ($value$plusargs("period_ns=%f", period))
            core_period = period;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        keep_going = $test$plusargs("keep_going");
        verbose = $test$plusargs("verbose");
        random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
        for (int index = 0; index < test_name.len(); index++)
            random_state = random_state * 33 + test_name[index];
        if (random_state == 0)
            random_state = 1;
        apb_phase = 3.0 + real'(next_random() % 17000) / 1000.0;
        ro_phase = 1.0 + real'(next_random() % 4000) / 1000.0;
        for (int channel = 0; channel < 16; channel++) begin
            pulse_first[channel] = 0;
            pedestal[channel] = 0;
            noise_amplitude[channel] = 0;
            ctx_chain[channel] = 0;
            ctx_uncertain[channel] = 0;
        end
        for (int partition = 0; partition < 4; partition++) begin
            measure_count[partition] = 0;
            measure_first[partition] = 0.0;
            measure_last[partition] = 0.0;
        end
        for (int index = 0; index < MAX_TRIGGERS; index++)
            ctx_received[index] = 0;
        for (int number = 0; number < MAX_APPLIES; number++) begin
            apply_position[number] = 0.0;
            probe_low[number] = -NO_LIMIT;
            probe_high[number] = NO_LIMIT;
            probe_count[number] = 0;
        end
        ctx_origins.push_back(0);
        mirror_defaults();
        load_case();
        fork
            forever #(core_period / 2.0) clk_core = ~clk_core;
            begin
                #(apb_phase);
                forever begin
                    #20.0;
                    if (apb_stretch > 0.0) begin
                        #(apb_stretch);
                        apb_stretch = 0.0;
                    end
                    clk_apb = 1'b1;
                    #20.0;
                    clk_apb = 1'b0;
                end
            end
            begin
                #(ro_phase);
                forever begin
                    clk_ro = 1'b1;
                    #5.0;
                    clk_ro = 1'b0;
                    #5.0;
                end
            end
            begin
                #400.3;
                rst_core_n = 1'b1;
                smp_count = 0;
                next_g0 = gsample;
                core_reset_pending = 1;
                #21.1;
                rst_apb_n = 1'b1;
                #13.7;
                rst_ro_n = 1'b1;
                #200;
                started = 1;
                run_script();
            end
        join_none
    end

endmodule
